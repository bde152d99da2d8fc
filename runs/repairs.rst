Five repairs and a new layout (release 1.3)
===========================================

Five defects were found in the design as delivered for release 1.2, that is the frozen RTL with the threshold readback patch applied. Each was run at rated clocks with inputs that the interface specification allows. The repairs change ``output_buffer``, ``subband_path``, ``axi_regs``, ``coef_bank`` and ``sumbawa_dbe``, and the model. They were made in one step, together with the threshold readback, which is now part of ``rtl/``. The block was laid out again by a new run of the flow from synthesis, because the epoch flags add about 1,500 cells and a metal-only change had no spare cells to use. The ECO of release 1.2 (``eco/``, ``flow/eco/``, ``signoff/sumbawa_dbe_eco.toml``) stays in the tree outside the build and CI, and runs at commit d2aa1b9.

Each repair has a test in a bench of its own. The test was committed first and seen to fail on the design as delivered, then to pass after the repair.

Epoch flags in the output buffers
---------------------------------

The output buffer kept the epoch marks as addresses in a queue of four, and a fifth buffered epoch word was written without a mark. Drops and ``clk_samp`` resets leave seconds of fewer than 128 words in the buffer, so five or more epoch words can be held at once. Every entry now has a flag. A first trial gave each of the 512 flags an enable. At global route that cost 4,288 synthesized cells and 274,633 um of global-route wire over the design without the flags (run of the patched RTL, below). Entries are written in address order, so the flags of 16 consecutive entries were made a shift register behind a test-enabled clock gate that opens on writes into the bank. That cost 1,489 cells and 141,788 um of global-route wire, and 101,468 um of routed wire (1,820,860 um against 1,719,392 um). The names of the generated banks carry escaped brackets, and ``clock_tree_synthesis -clk_nets`` did not find them in a Tcl list (CTS-0056), so the CTS stage now passes the names as plain text.

``bench/epoch_marks_tb.sv`` runs input A of the fault (drops up to epoch words 640 and 896 with 200 credits and then one) and input B (seven ``clk_samp`` resets that cut seconds to 200 to 300 samples while the formatter takes nothing), on both sidebands. On the design as delivered::

    [   222.774 us] ERROR USB: 8 epoch words delivered since the clk_sub reset, expected 9
    BENCH FAIL (4 errors in drops)
    [   213.695 us] USB: 4 epoch words delivered since the formatter stopped, 7 expected
    BENCH FAIL (364 errors in short_seconds)

Input B first cut seconds to as many as 350 samples. Once the read-out window repair was in, that run failed on the data of word 33 of a 330-sample second, because the locked reference of the testbench restarts the read-out window at every epoch and so applies other thresholds from s = 264 of such a second. The run now keeps every second below s = 264, where both agree, and the window bench covers the rest against the mended model.

Threshold update at an epoch in the read-out window
---------------------------------------------------

With epochs 75 x (1000 + j) accepted samples apart (j = 1 to 4), the epoch falls 64 j subband samples after the wrap of s, inside the read-out window of the integration just counted. The epoch set the index back to 0 and opened the window a second time, whose start discarded the pending update. The window now has its own counter and runs to its end across the epoch, and the update applies from s = 264 of the new second. The model had the same defect and was mended with it. Its three new tests failed before. The readback vectors were generated again from the mended model, and only the ``resets`` case changed.

``bench/threshold_window_tb.sv`` (runs ``late_64``, ``late_256``, ``hold`` and ``samp_reset``) checks the readback and the first formatter words of each second against the model. Before the repair::

    ERROR second 1: USB word 33 is 0x0_04cff28e, the model has 0x0_15dee29e
    ERROR second 1, line 76075: THRESH_ACTIVE_USB 0x005a0046 response 0, the model has 0x00680134
    BENCH FAIL (134 errors in late_64)
    BENCH FAIL (66 errors in samp_reset)

``hold`` passed before the repair as well and guards the ``HOLD`` rule.

COEF writes at a clk_samp reset
-------------------------------

A ``COEF`` write waited three ``aclk`` cycles after the echo of its toggle and answered SLVERR if the retimed ``clk_samp`` reset fell meanwhile, although the word had been written. The reset is now judged once, when the write is issued, two ``aclk`` edges after the handshake, and an issued word is always written, in reset too. ``bench/register_resets_tb.sv`` run ``coef_reset`` sweeps the fall of ``samp_rst_n`` from two cycles before to 4.5 cycles after the handshake and compares the resampler output with the model for the old and the new word. Before the repair::

    ERROR fall 67.565 ns after the handshake: SLVERR, yet the resampler shows word 70 written

Write and re-arm in one cycle
-----------------------------

The re-arm of a clean group at a domain reset was formed from the registered ``DIRTY``, which a write taken in the same cycle sets only at the next edge, so the write and the re-arm both took effect. The re-arm now leaves out every group written in that cycle. Run ``rearm`` writes four registers of a clean group back to back from 0.22 to 3.22 ``aclk`` cycles after the fall, for groups 1 and 4 over the whole window and groups 0, 2 and 3 around its middle. Before the repair::

    ERROR group 1, handshake 45.766 ns after the fall: responses OKAY SLVERR SLVERR SLVERR
    ERROR group 1 taken 45.766 ns after the fall, yet ARM 0x0000020f

Drop counts at a clk_sub reset
------------------------------

The drop synchronizers and detectors were cleared by the synchronized ``clk_sub`` reset, which asserts with no relation to ``aclk``. An event in flight was lost, and the clear could meet the edge at which the event enables the 32-bit counter. The first repair took the drop toggles into ``aclk`` with no reset, and left out of the count the fall of the toggle that the reset itself caused, for two edges after the reset was seen to end. The aclk side cannot tell that fall from a drop just before the reset, so a drop in the last two ``aclk`` cycles before the fall could still be lost. The output buffers now keep their drop toggles through a ``clk_sub`` reset, and clear them only while the ``aclk`` reset holds as well, so every change of a toggle is a drop. No asynchronous clear reaches a flop that enables a drop counter.

Runs ``drop_reset`` (two ``clk_sub`` phases) reset the subband side 0.5 to 98 ns after a dropped word, at six ``aclk`` phases, with pulses of 500 ns and 6 ns, and require every drop to be counted once. Before the repair::

    ERROR USB: reset 86.37 ns after a drop: 2 drops counted, 3 made

The path from the synchronized ``aclk`` reset to the drop toggles' reset pins was at first unconstrained, and was timed as a recovery check from ``aclk`` to ``clk_sub``. The repair at global route then stalled on it at -1.269 ns until the router stopped with GRT-0228. It is now bounded by one ``clk_sub`` period in ``constraints/crossings.sdc``, with a crossing entry and its reason in the sign-off configuration.

Interface figures
-----------------

The figures that the interface specification gives for reset, FIFO and register timing come from the probe ``tests/cases/interface_figures/run.sh``, a zero-delay simulation at four ``clk_sub`` phases, with one edge added for each synchronizer that carries an asynchronous change. The probe printed, on the RTL of this record:

.. list-table::
   :header-rows: 1

   * - Figure
     - Probe result
     - Specified
   * - accepted samples lost at a ``samp_rst_n`` fall
     - 20 to 23
     - at most 23
   * - ``clk_samp`` cycles from the ports to the crossing FIFO
     - 11
     - 11
   * - ``samp_rst_n`` pulse that restores every clean group at the next epoch (40 trials each)
     - 40.0 ns: 23 of 40; 53.4 ns and more: 40 of 40
     - at least 107 ns (with the synchronizer allowance, 80 ns is the worst case)
   * - ``aclk`` edges from a copy of groups 0 to 3 to ``ARM``, ``DIRTY`` and ``BANK_ACTIVE``
     - 1 to 2
     - 2
   * - ``aclk`` edges from the group 4 copy to ``ARM`` bit 4
     - 6
     - 9
   * - ``aclk`` edges from a clk_sub event to ``STATUS`` and ``DROP_COUNT``
     - 4
     - 5
   * - ``aclk`` edges to ``VALID_MISMATCH`` and ``FIFO_OVERFLOW``
     - 3 and 2
     - 3 and 2
   * - ``aclk`` edges to ``SAMP_IN_RESET`` and ``SUB_IN_RESET``, set and cleared
     - 2 and 2 set, 5 and 4 to 6 cleared
     - 3 and 3, 6 and 8
   * - time from ``aresetn`` falling to the last copy of an armed group
     - 53 to 80 ns
     - 8 ``clk_samp`` cycles (106.7 ns)

Layout runs
-----------

Three development builds came first, each in a build folder of the project's checkout with 8 threads. The layout of the readback alone (the RTL of 32d5008) passed every sign-off check but ``rtl``, which had already moved on to the repaired RTL, and ``record``. It gave 1,719,392 um of routed wire and 123.85 mW. The epoch flag trials (section Epoch flags above) were run to global route, and the banks to detailed route.

The development run of all five repairs (layout of 1c7db2f, sign-off configuration of ebe5240) ended ``SIGNOFF FAIL`` on ``electrical`` and ``record``. One chain of two buffers that the ECO stage had put on a long net in the row channel read over its limits at the slow corner::

    fail slew/func/ss_100C_1v60: 2 pins over; worst wire553/A 1.613 ns (at most 1.5), wire554/X 1.611 ns (at most 1.5)
    fail capacitance/func/ss_100C_1v60: 1 pins over; worst wire554/X 87.43 fF (at most 81.49)

The ECO's repair had put a ``buf_1`` on a new net of 410 um, which it had estimated within its 10% margin. The flow was not changed for it, since the next layout, of other netlist names, did not meet it: its ECO ended with no violation before or after (``eco kept: 3 cells changed``). A buffer chosen on an estimated new net stays a weakness of the ECO stage. Its figures were 1,835,412 um of wire, 124.26 mW, setup +0.487 ns and hold +0.067 ns, with every goal met.

The first clean-checkout record run, of ebe5240, stopped after ``gatesim`` failed on the final netlist from one random start::

    ERROR: sumbawa_dbe_tb.dut.u_u_subband_path.u_histogram_lsb_im.u_sram.u_macro: write to row 112, which port 1 still selects
    [8000] %Fatal: sky130_sram_1kbyte_1rw1r_32x256_8.v:78: Assertion failed

The write came at the first ``clk_sub`` edge, 8 ns after time 0, from flops whose reset had been low since time 0 but had had no event yet, so they still held their random start. The held-row check of the SRAM models now leaves out the first edge of port 0 (bbfb8cc). On that run's final netlist, ``gatesim`` then passed 24 of 24, and the planted fault ``sram_release_removed`` still stops the four-state simulation.

Record run
----------

``make signoff THREADS=9 SIGNOFF_ARGS="--record -j 12"`` ran once, without a break, in a fresh clone of commit bbfb8cc beside the project's checkout, with an empty build folder, from 11:58 to 13:08. ``runs/signoff.csv`` holds the figures that it wrote. The sign-off ended::

    SIGNOFF PASS sumbawa_dbe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

    power_mw         124.36 (at most 130)
    wire_length_um   1,816,925 (at most 1,850,000)
    setup_slack_ns   0.300 (at least 0.2)
    hold_slack_ns    0.078 (at least 0.05)

``make own-final`` beside it ended ``own_final: 2 failed``, so ``make signoff`` failed and the release is not signed off::

    FAIL func_clk_sub_skew_ns 0.843 > 0.600
    FAIL capture_clk_sub_skew_ns 0.843 > 0.600
    FAIL shift_scan_clk_insertion_max_ns 3.591 > 3.500
    xcheck: FAIL at 1840.592 ns: unknown control output 1100010000000101 0 01x00010
    ERROR: xcheck_tb.dut.u_subband_path.u_buffer_lsb.u_sram.u_macro: write to row 0, which port 1 still selects

The skew and the insertion come from the 64 clock gates of the flag banks in ``clk_sub``, which the tree builder balances against the free leaves only coarsely, as it does the register gates in ``clk_samp`` (design plan, section Clock skew of the gated registers). The four-state failure was not traced in the time of this run. The RTL's four-state simulation passes, and sign-off's gate simulation of the same netlist passes from three random starts and from all ones. The occ simulations, the scan flush (eight chains of 721 to 722 flops), the floorplan check, the layout figures (14 macro inputs buffered, 4 long nets with ten diodes, farthest read register 93.5 um) and the ``aclk`` window (0.089 ns early, 0.132 ns late, fast corner) passed.

The record was not committed as a release, and no ``--release`` run was made. The independent review of the repairs (design review, section Repairs of release 1.3) left T1 and T2 open in this layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (1152f1c)
     - Readback alone (32d5008)
     - Release 1.3 (bbfb8cc)
   * - power
     - 123.96 mW
     - 123.85 mW
     - 124.36 mW
   * - routed wire
     - 1,712,216 um
     - 1,719,392 um
     - 1,816,925 um
   * - setup, hold
     - +0.400 ns, +0.067 ns
     - +0.479 ns, +0.075 ns
     - +0.300 ns, +0.078 ns
   * - synthesized cells
     - 36,664
     - 36,980
     - 38,491
   * - clk_sub skew
     - 0.295 ns
     - not measured
     - 0.843 ns

Review faults T1 and T2 and the second layout
---------------------------------------------

The layout of bbfb8cc left two faults of the review open (design review, section Repairs of release 1.3) and missed three own checks. All five were mended in one step and the block was laid out again from synthesis.

T1, a phantom drop at the end of ``aresetn``. A ``clk_sub`` reset that overlaps the end of the ``aclk`` reset clears a drop toggle at 1, and the change reached the reset-free compare after the counters had left reset. The counts and the ``DROP_*`` bits now ignore changes for five ``aclk`` edges after the ``aclk`` reset (2dd84cf), which covers the bounded reset path (one ``clk_sub`` period), the two synchronizer stages with one late resolution, and the compare. Run ``drop_guard`` of ``bench/register_resets_tb.sv`` holds ``aresetn`` low for 20 cycles with both toggles at 1 and drops ``sub_rst_n`` from 1.0 cycle before to 1.5 cycles after its rise, at two ``aresetn`` phases, and adds two one-cycle pulses inside a ``sub_rst_n`` pulse. It also checks that a word dropped 10 cycles after ``aresetn`` rises is counted once. On the RTL before the repair, 22 of 24 resets failed::

    ERROR sub_rst_n -1.00 aclk cycles after aresetn: DROP_COUNT_USB 1, DROP_COUNT_LSB 1, STATUS 0x00218 with no word dropped
    BENCH FAIL (69 errors in drop_guard)

The guard leaves uncounted a word dropped up to the fourth ``aclk`` edge after ``aresetn`` rises, which the interface specification now states (section Resets of one domain). A scratch sweep on the repaired RTL counted no drop 0.5 to 3.5 cycles after the rise and every drop from 4.0 cycles on.

T2, a ``COEF`` write into the bank that goes live again. With bank 1 active and group 3 clean, a ``clk_samp`` reset makes bank 0 active and arms group 3 again, so bank 1 returns at the next epoch. A write taken just before the fall went into bank 1. ``coef_bank`` now holds the write's bank in a flop without reset. The first fix (2dd84cf) took it while no request waited, and run ``coef_clean`` still failed on it for falls from 0.3 to 52.96 ns after the handshake, because the request reaches ``clk_samp`` two ``aclk`` edges after the handshake, after the reset has already made bank 0 active. The flop now follows the bank only out of reset and holds through it (ddf0f96). The run sweeps the fall in quarter cycles from 13 ns before to 66.3 ns after the handshake and requires bank 1 unchanged after the epoch that restores it, and bank 0 to hold the new word exactly when the write answered OKAY. Before the repair::

    ERROR fall 0.300 ns after the handshake: OKAY, yet bank 1 shows word 70 written
    BENCH FAIL (24 errors in coef_clean)

Clock skew of the flag gates. The 64 flag gates hung on the input of one ``clk_sub`` hub, sat about 0.4 ns early there and slowed that hub, to which every other tap was padded. They now share a branch from the root for each output buffer, balanced like a tap (``runs/clock_flag_gates.rst``).

Four-state simulation of the final netlist. The stop on the held row was a zero-delay race in the clock tree, and the unknown ``scan_out[5]`` came from a chain that ended on a register of SRAM read data. The netlist is now simulated at 1 ns from clock to output, and every chain ends on a flop whose value a reset defines (``runs/xcheck_release13.rst``).

ECO placement beside tie cells. On the first development layout of these changes (RTL of 2dd84cf) the ECO stage stopped::

    ECO failed in detailed_placement: legalization moved wire1941 from where it fitted clear of the kept wires

The ECO placed a new buffer on fill that abutted a ``conb_1``, whose padding legalization applies, and legalization moved the buffer one site. The ECO now keeps a site clear beside every tie cell that stays (11d4d3b). Run again on the same routed database, it ended ``eco kept: 5 cells changed (3 new, 2 resized, 0 removed; placed at most 39.79 um from where the repair put them), 13 nets rerouted, 0 router violations, no new design-rule violation``.

Mutants. Survivor 110 of one draw (``u_usb_rotator.out_valid`` never reset) holds the valid through a ``clk_samp`` reset, so that one stale sample enters the resampler history at the release. It shows at the ports when the restart epoch comes within ``TAPS`` - 1 samples of the release. Run ``history_reset`` loads a delay filter into both banks and releases ``samp_rst_n`` 2.5, 3.5, 8.5 and 30.5 cycles before an epoch. On a copy of the RTL with the mutant, at ``TAPS`` = 2, 3 and 4::

    ERROR epoch 4, samp_rst_n rose 2.5 cycles before: USB word 0 is 0x1ffffffff, expected 0x1fffffffa
    BENCH FAIL (8 errors in history_reset)

The sign-off draw after that run did not include mutant 110, so sign-off has not shown it caught. The proof of the ``cleared`` mutant (``tests/cases/mutant109/prove.sh``, mutant 108 of the current draw) had stopped at elaboration since the flag banks, because it did not read ``test_clock_gate.sv``. With that file it passed again.

Record run of the second layout
-------------------------------

The development build of these changes in the project's checkout (8 threads) gave the same clock report and ECO timing as the record run below. ``make signoff THREADS=8 SIGNOFF_ARGS="--record -j 8"`` then ran once, without a break, in a fresh clone of commit 11d4d3b beside the project's checkout, with an empty build folder, from 18:04 to 19:40, beside the development build. ``runs/signoff.csv`` holds the figures that it wrote. The sign-off ended::

    SIGNOFF PASS sumbawa_dbe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

    power_mw         124.16 (at most 130)
    wire_length_um   1,807,904 (at most 1,850,000)
    setup_slack_ns   0.427 (at least 0.2)
    hold_slack_ns    0.074 (at least 0.05)

``make own-final`` beside it passed eight of nine checks, among them the four-state simulation of the final netlist and the scan flush, and ended ``own_final: 1 failed`` on the clock report::

    FIGURE func_clk_sub_insertion_max_ns 3.218
      latest sink u_subband_path.counted[7]_reg/CLK
    FIGURE func_clk_sub_insertion_min_ns 2.521
    FAIL func_clk_sub_skew_ns 0.697 > 0.600
    FIGURE shift_scan_clk_insertion_max_ns 3.325

The insertion limit is now met in every mode. The skew comes from one tap. The rebalance stage after global route put two ``clkinv_2`` delay cells (``clock_rebalance_delay_631`` and ``_633``) in front of the driver of tap ``clk_sub_trunk_123`` and left every ``clk_sub`` tap within 2.745 to 2.930 ns on the global-route estimate. On the extracted layout, that tap's registers (``counted``, ``target``, ``sample_index`` and the read registers of ``u_histogram_lsb_re``) sit at 3.20 to 3.22 ns, behind a leaf tree of two levels, while the earliest taps (leaf buffers under hubs 139 and 141) start at 2.52 ns. The tap balance thus holds to about 0.19 ns on its estimate and opens to 0.70 ns once the leaf trees are extracted. The helper run of the same branch change on the bbfb8cc placement had read 0.391 ns. No further change was made in the time of this run. Balancing on extracted leaf trees, or an ECO that takes the two delay cells out of that tap on the routed database, is the next step.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3, run of bbfb8cc
     - Release 1.3, run of 11d4d3b
   * - power, clock network
     - 124.36 mW, 11.53 mW
     - 124.16 mW, 11.45 mW
   * - routed wire
     - 1,816,925 um
     - 1,807,904 um
   * - setup, hold (func, shift, capture)
     - +0.300 ns; +0.091, +0.078, +0.104 ns
     - +0.427 ns; +0.074, +0.090, +0.090 ns
   * - synthesized and placed cells, cell area
     - 38,491, 42,901, 455,428 um\ :sup:`2`
     - 38,533, 43,029, 454,209 um\ :sup:`2`
   * - skew clk_samp, clk_sub; insertion worst
     - 0.493 ns, 0.843 ns; 3.591 ns (shift)
     - 0.508 ns, 0.697 ns; 3.325 ns (shift)
   * - four-state simulation of the final netlist
     - failed
     - passed
   * - macro inputs buffered, long nets with ten diodes
     - 14, 4
     - 17, 4
   * - ``aclk`` window, fast corner
     - 0.089 ns early, 0.132 ns late
     - 0.078 ns early, 0.158 ns late
   * - static IR drop, VPWR
     - 0.08%
     - 0.08%
   * - mutants, all and control
     - 93.3%, 95%
     - 93.3%, 95% (survivors 25, 26 and 108)

The record was not committed as a release, and no ``--release`` run was made.

Four interface statements corrected
-----------------------------------

Four statements of the interface specification did not hold for the RTL of 11d4d3b, unchanged since. Only the documents changed; the figures were taken from the RTL, for the worst phase, with one edge for each synchronizer whose first flop resolves late, as the table of edges counts.

- ``ARM`` of groups 0 to 3 after a copy before ``SAMP_IN_RESET`` has cleared. ``axi_regs`` clears ``samp_arm`` only at the edge after ``samp_running`` is 1, and ``samp_copied`` falls at the next ``clk_samp`` edge. ``samp_running`` is 1 from edge 4 after ``samp_rst_n`` rises with zero delay and from edge 6 with both synchronizers late (the figure of ``SAMP_IN_RESET`` cleared), so ``ARM`` reads 0 from edge 6 with zero delay and from edge 8 at worst.
- Samples lost at a ``samp_rst_n`` fall. An entry read from the crossing FIFO at the last ``clk_sub`` edge is still in its read register, whose valid the reset clears, so it is lost too. The probe ``tests/cases/interface_figures/run.sh`` now tags each FIFO entry with the accepted sample that made it, restarts at an epoch 1 to 75 samples after each release, and judges the loss both at the FIFO and by the words that come out. It runs 32 ``clk_sub`` phases and three seeds with zero delay, and again with the read side's start held one ``clk_sub`` edge, as when a bit of the write pointer's synchronizer resolves late, which leaves one entry more in the FIFO. Run on the working tree of this change (96 runs of 200 falls each, per setting)::

      PROBE unread_at_samp_reset late_start=0 over all runs 20 23
      PROBE lost_at_samp_reset late_start=0 over all runs 12 23
      PROBE unread_at_samp_reset late_start=1 over all runs 21 24
      PROBE lost_at_samp_reset late_start=1 over all runs 13 24

  The specification now gives at most the last 24 accepted. An earlier version of the probe that let a second epoch come within 75 samples of the restart, a spacing that the specification does not allow, also read 24 with zero delay.
- The bank of a ``COEF`` write whose request reaches ``clk_samp`` during a reset. ``coef_bank`` takes ``write_bank`` only out of reset while no request waits, so such a write goes to the bank that was inactive before the reset, the bank that software was filling. The specification said the bank inactive when the request arrives, which is bank 1 in reset.
- ``STATUS`` events just before a reset of their domain. The toggle detectors and synchronizers of ``VALID_MISMATCH``, ``FIFO_OVERFLOW``, ``FIFO_UNDERFLOW`` and ``CREDIT_OVERFLOW_*`` are cleared by the reset pins of the domains that drive them, so an event is lost unless the sticky bit has taken it before the fall. The sticky bit takes ``VALID_MISMATCH`` at most 66.7 ns after the ``clk_samp`` edge of the mismatch (the toggle one ``clk_samp`` cycle later, then the detector's two ``aclk`` edges), ``FIFO_OVERFLOW`` at most 53.3 ns after its edge, ``FIFO_UNDERFLOW`` at most five ``aclk`` edges (133.3 ns) after its ``clk_sub`` edge, and ``CREDIT_OVERFLOW_*`` at most 149.0 ns after the ``clk_sub`` edge that takes the lost credit (the toggle one ``clk_sub`` cycle later, then five ``aclk`` edges). The specification gives 67, 54, 134 and 149 ns. These four figures were worked from the RTL and not simulated.

The other figures of the probe were unchanged by this run.

Record run of the third layout
------------------------------

The third layout carries the clock tap trim of the ECO stage (``runs/clock_trim.rst``) on the RTL of 11d4d3b. ``make signoff THREADS=8 SIGNOFF_ARGS="--record -j 8"`` ran once, without a break, from 01:20 to 04:17, in a fresh clone beside the project's checkout with an empty build folder. The clone was made at 062c089, whose ECO stage stopped on the trim's moves in the development build, and was fast-forwarded to 44911f0 while detailed routing ran, before the ECO stage; 44911f0 changes only ``flow/eco.tcl``, an input of the ECO stage alone, and every stage rebuilds when the content of its inputs changes. The development build of the same flow gave the same trim moves, the same ECO result and the same clock report. ``runs/signoff.csv`` holds the figures that the run wrote. The sign-off ended::

    SIGNOFF PASS sumbawa_dbe: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

    power_mw         124.20 (at most 130)
    wire_length_um   1,807,858 (at most 1,850,000)
    setup_slack_ns   0.427 (at least 0.2)
    hold_slack_ns    0.069 (at least 0.05), in func, shift and capture

The lock check said ``there is no ../shared/lock, so nothing was compared`` in that clone; in the project's checkout ``signoff run signoff/sumbawa_dbe.toml --only lock`` passed 3 of 3 items at 04:19. ``make own-final`` beside it ended ``own_final: 0 failed``. The ECO kept its route (``eco kept: 27 cells changed (12 new, 4 resized, 11 removed ...), 35 nets rerouted, 0 router violations``), and the clock report read at both corners::

    PASS slow_func_clk_sub_skew_ns 0.494 <= 0.600
    PASS slow_func_clk_samp_skew_ns 0.508 <= 0.600
    PASS fast_func_clk_sub_skew_ns 0.229 <= 0.600
    PASS fast_func_clk_samp_skew_ns 0.169 <= 0.600
    PASS slow_shift_scan_clk_insertion_max_ns 3.226 <= 3.500
    PASS slow_func_clk_sub_insertion_max_ns 3.119 <= 3.500

with the same skew in capture, and capture against functional insertion 0.000 ns at both corners.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3, run of 11d4d3b
     - Release 1.3, run of 44911f0
   * - power, clock network
     - 124.16 mW, 11.45 mW
     - 124.20 mW, 11.50 mW
   * - routed wire
     - 1,807,904 um
     - 1,807,858 um
   * - setup, hold
     - +0.427 ns, +0.074 ns
     - +0.427 ns, +0.069 ns
   * - placed cells, cell area
     - 43,029, 454,209 um\ :sup:`2`
     - 43,027, 454,317 um\ :sup:`2`
   * - skew clk_samp, clk_sub (slow corner); insertion worst
     - 0.508 ns, 0.697 ns; 3.325 ns (shift)
     - 0.508 ns, 0.494 ns; 3.226 ns (shift)
   * - macro inputs buffered, long nets with ten diodes
     - 17, 4
     - 17, 4
   * - ``aclk`` window, fast corner
     - 0.078 ns early, 0.158 ns late
     - 0.078 ns early, 0.158 ns late
   * - mutants, all and control
     - 93.3%, 95% (survivors 25, 26 and 108)
     - 93.3%, 95% (survivors 25, 26 and 108)

The record run itself made no ``--release`` run. The release run came later, in the same build (section Release runs of the third layout).

Two statements corrected after the third layout
-----------------------------------------------

Two statements of the documents did not hold for the design at dede600 (RTL of 11d4d3b, unchanged since). Only the documents changed, and no new run was made for them.

- ``CREDIT_OVERFLOW_*`` in the table of edges. The row of ``FIFO_UNDERFLOW`` and ``DROP_*`` gave edge 5 after the ``clk_sub`` edge of the event for ``CREDIT_OVERFLOW_*`` too. In ``output_buffer`` the credit is registered at the ``clk_sub`` edge that takes it at the ports, and ``credit_toggle`` changes one ``clk_sub`` cycle later. The toggle then crosses ``u_credit_usb_sync`` (or ``u_credit_lsb_sync``) and the toggle detector of ``axi_regs`` into the sticky bit, so edge 5 after the port edge is the figure with no late flop, and a read at edge 5 can miss the bit when the synchronizer's first flop resolves late. ``CREDIT_OVERFLOW_*`` now has a row of its own: edge 6 after the ``clk_sub`` edge at which the lost credit is taken at the ports. The sentence on ``STATUS`` events lost before a reset (section Resets of one domain) counts from that event, as the table now gives it, and its own clause for ``CREDIT_OVERFLOW_*`` was taken out; its figure of 149 ns is unchanged.
- The synthesized cell count in the README's closed list. It gave 38,491 cells, the figure of the first layout of release 1.3 (bbfb8cc). The record run of 44911f0 synthesized 38,533 cells, as its table and ``runs/signoff.csv`` give, and the closed list now says so.

Release runs of the third layout
--------------------------------

With the record of 44911f0 committed (dede600) and the two statements above corrected (4930a7a), a fresh clone of 4930a7a beside the project's checkout took the build folder of the record run as its own, and ``make signoff THREADS=9 SIGNOFF_ARGS="--release -j 12" SIGNOFF_OUT=build/signoff/release`` ran from 04:54 to 06:05. The flow's inputs are those of 44911f0, so no stage of the flow was rebuilt: the views were checked again, the hand-off SDCs took 454 s, and then the sign-off and ``make own-final`` ran side by side. The own checks ended ``own_final: 0 failed``, and sign-off ended::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 623 s
    PASS  drc          3 of 3 items passed, 2222 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       14 of 14 items passed, 1224 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS sumbawa_dbe: 31 passed; not applicable: frozen, rebuilt, levels

Every one of the 14 faults of the configuration was planted in a copy of the project and its build and caught, ``clock_tap_delayed`` with ``FAIL slow_func_clk_sub_skew_ns``. The recorded figures were met exactly, since the build is the record's: power 124.20 mW, routed wire 1,807,858 um, setup +0.427 ns, hold +0.069 ns, 38,533 synthesized cells.

At a release, sign-off counts the design's own bench alone for coverage and mutants, and not the project's extra benches. Coverage read 97.4% of lines and 96.1% of branches (99.2% and 98.9% with the extra benches in the record run). Of the same draw, 27 of 30 mutants were caught (90%, bar 85%) and 18 of 20 in control logic (90%, bar 70%). The survivors were 25, 26 and 108, as in the record run, and two that the extra benches had caught there:

- 23, bit 12 of the ``usb_im`` threshold stuck at 1 in the readback's copy: the record run's draw caught it in ``threshold_readback_tb``, run ``updates`` at ``sub_phase_ps=14000``.
- 107, the capture count restarted at 1 after a shift: caught there in ``sumbawa_dbe_test_tb``, run ``test_resets``. The clock controller testbench did not catch it, and now places the capture pulses among the clock's edges (``own_checks.rst``, section Capture pulse placement), with the new fault ``occ_capture_early``, which no release run has planted yet.

A second release run was made after the clock controller testbench began to place the capture pulses and the fault ``occ_capture_early`` was added (2e59e10). A fresh clone of bd83be2 took the same build folder and ran the same command, with ``SIGNOFF_OUT=build/signoff/release2``, from 06:41 to 07:42. Again no stage was rebuilt, ``make own-final`` ended ``own_final: 0 failed``, and sign-off ended::

    PASS  faults       15 of 15 items passed, 933 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS sumbawa_dbe: 31 passed; not applicable: frozen, rebuilt, levels

with ``pass occ_capture_early: the command exited with 1 and printed 'capture pulses on edges 5 and 6'``. Its mutant and coverage figures equal those of the first release run. Release 1.3 is the build of bd83be2.
