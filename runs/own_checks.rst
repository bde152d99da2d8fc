Own checks
==========

The project's own scripts cover what ``signoff`` does not measure. Each was run on the design as it stands and seen to fail once on a bad input. The bad inputs of the checks on the final layout are now faults of the sign-off configuration (section Faults below), so you can repeat them. The others lived under ``build/`` only, and the table names the change to make.

.. list-table::
   :header-rows: 1

   * - Script
     - On the design
     - Bad input and result
   * - ``scripts/occ_sim.sh``
     - RTL, 4 seeds of 10 rounds: ``4 passed, 0 failed``. Synthesized netlist at ``TAPS`` = 4, 2 seeds of 6 rounds: ``2 passed, 0 failed``.
     - Gate of the fast controllers open for counts 2 to 4: ``samp root capture pulses: 3 pulses, expected 2``. Select of the aclk controller driven straight from ``test_mode``: ``aclk root fast pulse cut short or stretched``.
   * - ``scripts/xcheck_sim.sh``
     - RTL: 15,580 checks, no unknown control output or clock root. With the gated SRAM ports of release 1.1 it also checks the sixteen macro clock pins, and with the register clock gates the twenty gated clocks of ``sample_config``: 15,580 checks, no error.
     - Fast controller's ``gate_open`` and ``select_scan`` without reset: 11,685 errors, ``unknown control output``. The output buffers' credit count without reset (``tests/faults/xcheck_macro_clock_unreset.patch``): 22,822 errors, ``unknown macro clock 1000111111110x0x``. The copy flops of ``sample_config`` without reset and holding their power-up value (``tests/faults/xcheck_register_gate_unreset.patch``): 7,789 errors, ``unknown register clock``.
   * - held-row check of the SRAM models (``models/``)
     - Every run of the bench, the gate-level runs and the four-state simulation, with the release flops of release 1.1: no stop (``bench`` 18 of 18 items).
     - Port 1 of the 256x32 wrapper gated by its enable alone: every one of the twelve bench runs stops (``%Fatal: sky130_sram_1kbyte_1rw1r_32x256_8.v:78: Assertion failed in sumbawa_dbe_tb.dut.u_sample_path.u_coef_bank.u_bank1.u_macro``). Both ports of the 512x32 wrapper without release flops (``tests/faults/sram_release_removed.patch``): ``ERROR: xcheck_tb.dut.u_subband_path.u_buffer_usb.u_sram.u_macro: write to row 0, which port 1 still selects``.
   * - ``scripts/reset_sync_sim.sh``
     - ``rtl/reset_synchronizer.sv``: assertion between edges, a pulse between edges, release on the second edge and the test-mode bypass, ``1 passed, 0 failed``.
     - Mutant 23 of the sign-off draw, the second stage without its reset (``tests/faults/reset_sync_stage2_unreset.patch``): ``FAIL ... assertion waited for a clock edge`` and two more errors, ``0 passed, 1 failed``. The draw of the register clock gates numbers it 25.
   * - ``scripts/sample_config_sim.sh``
     - ``sample_config`` with its gated registers: reset, a copy at an epoch, hold while the shadow values change, a second copy after the arm is cleared and set, and the gates open while ``scan_en`` is high, ``1 passed, 0 failed``.
     - The lowest bit of every gated word loaded inverted (``tests/faults/gated_register_bit_inverted.patch``, as mutant 24 of the new draw does to ``u_usb_phase``): ``FAIL ... first copy, active differs`` and three more errors, ``0 passed, 1 failed``.
   * - read register distance in ``scripts/layout_figures.tcl``
     - Final layout of the clean-checkout run of 602ecd0: 192 used read data pins, the farthest register 93.0 um from its pin (``u_bank1.u_macro/dout0[29]`` to ``coefficient_even[29]_reg``), none over 150 um.
     - The same layout with ``stored[0]_reg`` of ``u_histogram_lsb_re`` moved 400 um (``tests/faults/move_read_register.tcl``): ``FAIL 1 read data pins with a register over 150 um, worst 422.6 um``. A read pin joined to a scan input instead of D: ``FAIL 1 read data pins reach no register``.
   * - ``scripts/aclk_window.tcl`` (``make own-aclk-window``)
     - Final layout of the clean-checkout run of 602ecd0: 0.116 ns early to 0.168 ns late at the fast corner, 0.489 ns early to 0.676 ns late at the slow corner, each limit a hold check, and the worst slack 0 within 1 ps with ``aclk`` moved to either limit.
     - Constraints that make the two clocks asynchronous (``tests/cases/aclk_window/func_asynchronous.sdc``): ``FAIL slow: no max path from aclk to clk_samp``. A build without the fast SPEF: ``FAIL ... 6_final_fast.spef not found``.
   * - goal of the ``aclk`` phase window in ``scripts/aclk_window.tcl`` (``WINDOW_MIN``, 0.25 ns for release 1.2)
     - Not yet run on a layout of release 1.2, which has not routed.
     - The routed database of release 1.1, rebuilt as the start of release 1.2 (``make own-aclk-window FLOW_OUT=build/start/build/flow``): ``FAIL the window is below its goal of 0.250 ns on a side`` (0.095 ns early to 0.134 ns late).
   * - ``scripts/list_spares.tcl``
     - Edits of release 1.2 on the start: ``list_spares: PASS 411 spares, 411 free, 0 used``.
     - ``tests/cases/spares/run.sh`` makes bad copies of a placed database with spares at run time: an open spare input, a spare without dont_touch and a deleted tie cell each fail with their reason, a truncated database fails to read, and the good copy and one with a spare put to use pass (0 of 6 cases wrong).
   * - spare flops in ``scripts/scan_sim.sh``
     - Finished edits of release 1.2 on the start (unrouted): ``scan_sim: 8 passed, 0 failed`` with 4,823 chained flops; the 48 spare flops (``spare_*``) are left out of the netlist's count.
     - Before they were left out, the same netlist failed: ``the chains list 4823 flops, the netlist has 4871``.
   * - ``scripts/scan_sim.sh``
     - Stitched placement at ``TAPS`` = 4: eight chains of 644 flops and two lockup latches, ``8 passed, 0 failed``.
     - Scan inputs of two chain elements swapped: ``6 passed, 2 failed``. Four flops moved between two chains in the list: ``6 passed, 2 failed``. A chain header that disagrees with its list: stops before simulating.
   * - ``scripts/check_floorplan.tcl`` (``make check-floorplan``)
     - Detailed placement: all 11 items pass.
     - One histogram macro turned to R180: 6 failures (orientation, four channels at 0 um, blockage coverage).
   * - ``scripts/check_floorplan.tcl`` with the plan of release 1.1
     - Stitched placement of the development run P of ``placement_dataflow.rst``: all 12 items pass.
     - The stitched placement of release 1.0 (clean-checkout run of 9ea1d78): 9 failures (bank 1 in column 2 and the north row, four macros R0 where the plan has MX, blockages reaching 852 points 16 um in front of the pin edges).
   * - ``scripts/layout_figures.tcl`` (``make own-layout-figures``)
     - Final layout of the clean-checkout run of 602ecd0: 17 of 444 macro inputs buffered beside the pin, 8 of 58 nets over 600 um with ten or more diodes, pass.
     - The final layout of release 1.0 (clean-checkout run of 9ea1d78): ``FAIL 269 macro input buffers, limit 60`` and ``FAIL 59 long nets with ten diodes or more, limit 20``, exit code 1.
   * - ``tests/cases/mutant109/prove.sh``
     - Proves that mutant 109 changes no output of ``sumbawa_dbe`` once ``sub_rst_n`` has been asserted: ``PASS`` in about 2 minutes.
     - Without the input rule of its first step (an epoch first after each reset), the unit-level proof gives an 8-step counterexample. Its second step fails without the initial reset and without the term for the epoch seen. Each was a harness edit in a scratch copy.
   * - CI checks of the flow (``make ci-checks``)
     - Stitched placement: no unconstrained endpoint, no SDC warning, legal macros, connected supplies.
     - An SDC with one unmatched ``get_ports``: fails with the SDC warning. An SDC without the formatter output delays: 69 unconstrained endpoints.

Final layout
------------

Every own check passed on the final layout of release 1.1, in the clean-checkout run of 602ecd0, and ``signoff_602ecd0.rst`` gives their figures. The rest of this section is the history of release 1.0.

The own checks of the clean-checkout run of 29abfd9 all passed on its final layout, and ``signoff_29abfd9.rst`` gives their figures. This section gives those of the run before it. ``make own-final`` ran after the whole sign-off of ``signoff_fae96df.rst`` in the same clean checkout of fae96df, on its final netlist and on its layout extracted with maximum RC at the slow corner. The floorplan check ran there on the final database and stopped in its chain trace, because repair after placement puts buffers on long chain links and the trace follows only scan pins. ``scripts/own_final.sh`` now runs that check on the stitched placement, where it passed on the same run's database.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - clock controller simulation, 8 seeds of 20 rounds
     - ``occ_sim: 8 passed, 0 failed``, 39 triggers a seed, every root pulse full width
   * - four-state reset simulation
     - fails: ``scan_out[2]`` and ``scan_out[6]`` stay unknown after reset in functional mode, because chains 2 and 6 end on data flops without reset. Every control output and clock root is known. The check stays as it is and the miss is listed.
   * - scan shift simulation
     - ``scan_sim: 8 passed, 0 failed``, eight chains of 592 or 593 flops flushed
   * - insertion delay, worst of each mode
     - func 3.235 ns (clk_sub, at an SRAM clock pin), shift 3.352 ns (scan_clk), capture 3.235 ns, all within 3.5 ns
   * - skew within a fast domain
     - clk_samp 0.202 ns; clk_sub 0.815 ns, over the 0.6 ns limit (2.420 to 3.235 ns, the latest at ``u_subband_path.u_buffer_lsb.u_sram.u_macro/clk0``)
   * - capture insertion against functional
     - 0.000 ns for both fast domains
   * - floorplan and scan check, stitched placement
     - all 11 items pass: 46.03% starting utilization, core 2983.56 x 1490.56 um (2.002)


Timed clock controller simulation
---------------------------------

The zero-delay runs above show the protocol, but a root pulse can also be cut by the delays of the gate and select cells. ``make own-occ-timed-slow`` and ``make own-occ-timed-fast`` therefore run the clock controller testbench on the final netlist with the delays of the final layout. ``flow/write_sdf.tcl`` writes one SDF per corner with OpenSTA, each in a session of its own: ``ss_100C_1v60`` with ``6_final_slow.spef`` (maximum RC) and ``ff_n40C_1v95`` with ``6_final_fast.spef`` (minimum RC), the SRAM views at their typical corner. No SDC is read, because the case analysis of ``func`` would drop the scan paths of the selects. ``scripts/occ_sim.sh`` then compiles the kit's cell models with their specify blocks (no ``FUNCTIONAL``), annotates the SDF with ``$sdf_annotate`` and runs the same 8 seeds of 20 rounds, with the clock periods of the specification.

A root pulse passes when its rise and its fall trail one source pulse by at most 3 ns and its width is that pulse's width within 0.2 ns. Every root must also show a latency above zero, so that a root left untimed fails, and any annotation error or warning fails the seed.

The run used the final layout of commit fae96df (the worktree's ``build/flow``, a full flow build of that commit), with the scripts of commit c85601b. Both corners passed: ``occ_sim: 8 passed, 0 failed``, 39 triggers a seed. Cell delays are fixed in the simulation, so each root gives one width and one latency for every pulse of a kind.

.. list-table::
   :header-rows: 1

   * - Root pulse
     - Source high time
     - Slow corner width
     - Slow latency
     - Fast corner width
     - Fast latency
   * - ``clk_samp`` root, own clock
     - 6.667 ns
     - 6.616 ns
     - 0.920 ns
     - 6.658 ns
     - 0.327 ns
   * - ``clk_sub`` root, own clock
     - 7.813 ns
     - 7.769 ns
     - 0.870 ns
     - 7.815 ns
     - 0.302 ns
   * - ``aclk`` root, own clock
     - 13.333 ns
     - 13.295 ns
     - 0.840 ns
     - 13.338 ns
     - 0.290 ns
   * - ``clk_samp`` root, ``scan_clk``
     - 20.000 ns
     - 20.011 ns
     - 0.817 ns
     - 19.992 ns
     - 0.329 ns
   * - ``clk_sub`` root, ``scan_clk``
     - 20.000 ns
     - 20.024 ns
     - 0.793 ns
     - 20.008 ns
     - 0.319 ns
   * - ``aclk`` root, ``scan_clk``
     - 20.000 ns
     - 20.022 ns
     - 0.752 ns
     - 20.005 ns
     - 0.300 ns

The own-clock rows include both capture pulses of every trigger. The largest change of width is 0.050 ns, at the slow corner on the ``clk_samp`` root.

Icarus 13 could not take the whole delay file, so the check annotates less than the layout has:

* Icarus splits every SDF path at its dots, even escaped ones, and so finds no flat instance such as ``\occ_samp.u_gate.u_cell``. ``scripts/occ_sdf.py`` gives the netlist and the SDF the same plain names (a dot becomes ``__``) and stops if two names clash.
* Icarus searches the flat top scope for every name of the file. The whole file of 39,901 cells and 109,980 wires had not finished annotating after 9 minutes, so only the 96 cells that reach a root select through any input are annotated (90 with delays, 6 tie cells) with the 212 wires into them. The cells after the roots run at zero delay, and no root sees them. ``write_sdf.tcl`` lists the 96 cells from the database.
* The SRAM models have no specify block, and none is in the roots' fan-in.
* Icarus ignores the ``TIMINGCHECK`` entries (267 checks in 31 cells) and the ``$setuphold`` and ``$width`` of the cell models, which makes their delayed inputs plain copies. Setup and hold of the controller registers are left to the timing check of ``signoff``. The bench measures every root pulse width itself.

With the rise of the ``clk_samp`` gate stretched from 0.364 ns to 2 ns in the slow SDF (fault ``occ_timed_gate_stretched``), every ``clk_samp`` pulse lost about 1.6 ns and the check failed on every seed, while the other roots kept the widths above::

    occ: FAIL at 14.203 ns: samp root fast pulse cut short or stretched
    occ: FAIL at 27.537 ns: samp root fast pulse cut short or stretched
    occ_sim: 0 passed, 8 failed

``make own-final`` then ran every own check on the same layout, the timed simulation at both corners included, in 34 minutes on two cores. The clock controller simulations, the scan shift simulation and the floorplan check passed. The four-state simulation and the clock report failed as in the table above, on ``scan_out[2]`` and ``scan_out[6]`` and on the ``clk_sub`` skew of 0.815 ns.

Faults
------

Each own check on the final layout has a ``[[fault]]`` entry in ``signoff/sumbawa_dbe.toml``. The patch under ``tests/faults/`` plants the bad input in a copy of the project and its build, and the command is the make target that ``make own-final`` runs for that check. A fault passes when the command passes on a clean copy, fails on the planted one and prints the ``says`` line. Every entry is ``release = true``. A release run includes every check, so each entry was run with ``signoff run ... --only faults -v`` from a copy of the configuration without the ``release`` key, on the build of fae96df. ``signoff`` ran with ``taskset`` on one core.

.. list-table::
   :header-rows: 1

   * - Fault
     - Command
     - Bad input
     - Result
   * - ``occ_gate_open``
     - ``make own-occ-sim``
     - final netlist with the enable of the ``clk_samp`` gate tied high
     - caught: ``occ_sim: 0 passed, 8 failed``, ``samp root capture pulses: 16 pulses, expected 2``
   * - ``occ_timed_gate_stretched``
     - ``make own-occ-timed-slow``
     - ``write_sdf.tcl`` stretches the ``clk_samp`` gate's rise to 2 ns
     - caught: ``occ_sim: 0 passed, 8 failed``, ``samp root fast pulse cut short or stretched``
   * - ``xcheck_controller_unreset``
     - ``make own-xcheck-sim``
     - final netlist with ``gate_open`` and ``select_scan`` of the ``clk_samp`` controller on flops without set or reset
     - not judged: the clean copy fails already, because ``scan_out[2]`` and ``scan_out[6]`` stay unknown, so ``signoff`` reports an error and plants nothing
   * - ``xcheck_rtl_unreset``
     - ``scripts/xcheck_sim.sh rtl``
     - RTL of the fast controllers with ``gate_open`` and ``select_scan`` without reset
     - caught: 11,685 errors, ``unknown control output``
   * - ``scan_chain_list_moved``
     - ``make own-scan-sim``
     - chain list with the last flop of chain 0 moved to chain 1
     - caught: ``scan_sim: 6 passed, 2 failed``, with 317 and 319 bits wrong in chains 0 and 1
   * - ``clock_capture_on_scan``
     - ``make own-clock-report``
     - ``capture.sdc`` holds the ``clk_samp`` select on ``scan_clk``
     - not judged: the clean copy fails already on the ``clk_sub`` skew of 0.815 ns, so ``signoff`` reports an error and plants nothing. Planted in a copy of the build outside ``signoff``, it gives ``FAIL capture: 2913 register clock pins have no clock``, a line that the clean copy does not print
   * - ``floorplan_pin_layer``
     - ``make own-floorplan``
     - the settings put the south pins on met4, where the stitched placement has met2
     - caught: 226 failures, ``in_i_valid is on met2, not on the south edge on met4``

The patches of ``build/flow/6_final.v`` apply only while the lines around them are unchanged, so a new layout may need them made again. The chain list changes with every layout, so the scan fault is a script since commit c6726d8 (``tests/faults/move_chain_flop.py``, a ``build`` command in place of a patch) that moves the last flop of chain 0 to the start of chain 1 in whatever list the build holds. The rows above ran on the build of fae96df with the patch that came before it.

On the final layout of the clean-checkout run of 29abfd9 (finished at fdff80a), where every own check passes, all seven entries were run again the same way, from a copy of the configuration without the ``release`` keys (``signoff run ... --only faults -v -j 4``), and every fault was caught::

    PASS  faults       7 of 7 items passed, 1196 s
            pass xcheck_rtl_unreset: the command exited with 1 and printed 'unknown control output'
            pass xcheck_controller_unreset: the command exited with 2 and printed 'unknown control output'
            pass occ_gate_open: the command exited with 2 and printed 'samp root capture pulses'
            pass scan_chain_list_moved: the command exited with 2 and printed 'scan_sim: 6 passed, 2 failed'
            pass floorplan_pin_layer: the command exited with 2 and printed 'not on the south edge on met4'
            pass clock_capture_on_scan: the command exited with 2 and printed 'register clock pins have no clock'
            pass occ_timed_gate_stretched: the command exited with 2 and printed 'samp root fast pulse cut short or stretched'

Both netlist patches applied with an offset of 389 lines, one with fuzz 1. The release run of d0118cf, on the layout of the clean-checkout run of 9ea1d78, planted all seven with ``signoff run --release`` and every one was caught (``signoff_9ea1d78.rst``, section Release run).

Capture pulse placement
-----------------------

Mutant 107 of the release draw (the capture count of both fast controllers restarted at 1 in place of 0 after each shift) survived the release run of 4930a7a, whose mutant check counts the design's own bench alone. It opens the gate one edge early, so the two capture pulses come on edges 5 and 6 after ``scan_en`` falls, with one settling cycle where the design plan asks for two. The clock controller testbench counted the pulses and their widths but not where they came, and passed on it. The record run's draw caught it only in the test-mode bench (``sumbawa_dbe_test_tb``, run ``test_resets``).

``tests/occ/occ_tb.sv`` now counts the rising edges of each fast source and places each capture pair among them: the first pulse must come on the sixth edge after the fall and the second on the next, or on the seventh and eighth when the fall comes less than ``CLOSE_NS`` before an edge, as the interface specification allows (section Test modes). With zero delay ``CLOSE_NS`` is 0.001 ns, so only a fall at the very time of an edge may be taken late, and such a fall may also show one edge early, since the count already holds that edge. With the layout's delays (``make own-occ-timed-slow``, ``-fast``) it is the specification's 5 ns. Each seed prints the edges of the first pulses and, for the falls taken on time and one edge late, the least and the most time from the fall to the next edge.

Runs, with the testbench and scripts of 2e59e10:

- RTL, ``scripts/occ_sim.sh rtl 4 10`` (the CI run) and ``rtl 8 20``: every seed passed, every first pulse on edge 6.
- Final netlist of the record run of 44911f0 (its build, unchanged), zero delay, 8 seeds of 20 rounds: ``occ_sim: 8 passed, 0 failed``.
- Same netlist with the layout's delays, 8 seeds of 20 rounds, 312 falls a root: ``occ_sim: 8 passed, 0 failed`` at both corners. The fall of ``scan_en`` reaches the first synchronizer flop after the clock edge does, so a fall shortly before an edge is taken by the next one:

.. list-table::
   :header-rows: 1

   * - Root, corner
     - First pulse on edge 6, 7
     - Latest fall taken late, before the edge
     - Earliest fall taken on time, before the edge
   * - ``clk_samp``, slow
     - 286, 26
     - 1.219 ns
     - 1.481 ns
   * - ``clk_sub``, slow
     - 244, 68
     - 3.884 ns
     - 3.918 ns
   * - ``clk_samp``, fast
     - 294, 18
     - 0.538 ns
     - 0.747 ns
   * - ``clk_sub``, fast
     - 287, 25
     - 1.595 ns
     - 1.798 ns

A first version of the check allowed the later edge only within 0.001 ns of an edge in the timed runs too, and failed them on every seed with ``capture pulses on edges 7 and 8``. The interface specification said "one edge later when the fall is close to an edge" with no figure; it now says less than 5 ns before an edge, and the design plan's protocol window (section Test protocol) allows 5 ns for each change.

The bad input is the mutant itself, as the new fault ``occ_capture_early`` (``tests/faults/occ_capture_early.patch``, command ``scripts/occ_sim.sh rtl 4 10``). Applied by hand in a scratch copy, every seed failed (``occ: FAIL at 1459.518 ns: samp root capture pulses on edges 5 and 6 after scan_en falls 10.542 ns before an edge, expected 6 and 7``, ``occ_sim: 0 passed, 4 failed``). From a copy of the configuration with this fault alone and without the ``release`` key::

    PASS  faults       1 of 1 items passed, 10 s
            pass occ_capture_early: the command exited with 1 and printed 'capture pulses on edges 5 and 6'

The release run of bd83be2 planted it with the other 14 and caught it (``pass occ_capture_early: the command exited with 1 and printed 'capture pulses on edges 5 and 6'``), and its ``make own-final`` ran the placement check on the final netlist with zero delay and at both corners (``occ_sim: 8 passed, 0 failed`` each).
