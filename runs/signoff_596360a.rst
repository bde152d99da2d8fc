Whole sign-off from a clean checkout, release 1.1 with gated SRAM ports
=======================================================================

``make signoff THREADS=9 SIGNOFF_ARGS="--record -j 12"`` ran once, without a break, in a fresh clone of commit 596360a beside the project's checkout, with an empty build folder, from 03:01 to 04:35. No step ran outside make. ``runs/signoff.csv`` holds the figures that it recorded.

Against the run of 602ecd0 (``signoff_602ecd0.rst``) it changes the RTL after the freeze in one place, for the power report of that run: each SRAM port is clocked through a gate of its own with a release edge after each access (commit 47a8a70, design plan section Macro clock gates, review G1 to G8 in the design review). The flow places each gate beside its macro clock pin and hangs it on the trunk in place of the pin's repeater (1f3488d), holds the core at the outline of the freeze (e1b2765), leaves registers in place when nets across macros move to the side channels (b854ef4), and repairs in the ECO stage instead of keeping the routed database (0fe7aae).

Verdict
-------

::

    SIGNOFF FAIL sumbawa_dbe (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record

Every goal of release 1.1 was met::

    power_mw         pass  125.27 (at most 130)
    wire_length_um   pass  1.7132e+06 (at most 1.745e+06)
    setup_slack_ns   pass  0.44531 (at least 0.2)
    hold_slack_ns    pass  0.071331 (at least 0.05)

``electrical`` failed on one pin at the slow corner, in each of the three modes::

    fail slew/func/ss_100C_1v60: 1 pins over; worst u_subband_path.u_buffer_usb.u_sram.u_macro/addr1[1] 1.502 ns (at most 1.5)

The pin is driven by ``u_buffer_usb.read_address[1]_reg`` (``sdfrtp_1``), whose net also reaches a ``buf_12`` about 200 um away that the global-route stage put in for the wire length. The ECO stage found the pin at 1.50 ns on the flow's own extraction, put a buffer on it and one more on a pin within its 10% margin, and resized ``u_histogram_usb_im.stored[7]_reg`` to ``sdfxtp_2``. Its route was clean, but the full check found one marker that the routed database did not have, so the stage rejected the ECO and passed the routed database on::

    eco rejected: 1 design-rule violations that the routed database did not have

The marker is li1 spacing inside the resized flop, 2.475 um from its left edge, the spot where the checker marks 41 of the 45 markers of the routed database inside ``sdfxtp`` flops and where sign-off finds nothing. The old ``sdfxtp_1`` had no such marker, so the stage did not carry one with the cell. Commit 7ff0f3d makes the stage note the markers inside every master in the routed database and carry them with each cell that takes that master. Run by itself on the routed database of this run, the stage then ended ``eco kept: 3 cells changed (2 new, 1 resized, 0 removed; placed at most 5.44 um from where the repair put them), 9 nets rerouted, 0 router violations, no new design-rule violation``, and the pin's slew on the flow's slow extraction fell from 1.502 to 0.261 ns. Release 1.1 is still not signed off: the fix needs one more clean-checkout record run and a release run, which did not fit in this session.

``lock`` compared the lock, since the clone lay beside the project's checkout. ``faults`` is judged only at a release, and ``record`` wrote the figures instead of comparing them.

What the checks left out, in their own notes:

* The SRAM macros have typical-corner views only: paths through them, their power and the IR drop are estimates, and drc and lvs take them as the kit's black boxes. drc did not check density.
* ``rtl`` and ``equiv`` compare with ``scan_en`` and ``test_mode`` at 0 and leave out the scan outputs.
* The bench toggles no ``scan_clk``, and ``crossings`` did not search the shift mode.
* Power comes from a run without cell delays, so glitch power is left out.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.0 (9ea1d78)
     - 602ecd0
     - 596360a
   * - power on the sustained workload
     - 140.05 mW
     - 136.35 mW
     - 125.27 mW
   * - of it ``macro_mw`` of the limits
     - 68.00 mW
     - 68.00 mW
     - 68.00 mW
   * - SRAM clock pins (Liberty power of the macros)
     - 22.76 mW
     - 22.76 mW
     - 12.19 mW
   * - clock network
     - 15.11 mW
     - 12.12 mW
     - 11.54 mW
   * - sequential cells
     - not recorded
     - 17.19 mW
     - 17.26 mW
   * - combinational cells
     - not recorded
     - 16.28 mW
     - 16.28 mW
   * - setup slack, slow corner
     - +0.418 ns
     - +0.388 ns
     - +0.445 ns (func and capture), +4.226 ns (shift)
   * - hold slack, fast corner
     - +0.094 ns
     - +0.097 ns (every mode)
     - +0.071 ns (func), +0.104 ns (shift), +0.109 ns (capture)
   * - routed wire, vias
     - 1,937,828 um
     - 1,712,586 um, 318,505
     - 1,713,238 um, 317,840
   * - wire capacitance, typical corner
     - 311.8 pF
     - 280.1 pF
     - 279.7 pF
   * - synthesized cells, placed cells, cell area
     - 36,904, 42,375, 430,764 um\ :sup:`2`
     - 36,904, 40,916, 414,335 um\ :sup:`2`
     - 36,956, 40,686, 413,296 um\ :sup:`2`
   * - macro inputs buffered beside the pin (own figure)
     - 269 of 444
     - 17 of 444
     - 14 of 444
   * - antenna diodes, nets over 600 um with ten or more (own figure)
     - 2,097, 59
     - 1,269, 8
     - 1,017, 4
   * - farthest read register from its data pin (own figure)
     - not measured
     - 93.0 um
     - 91.0 um
   * - clock edge at the registers, worst at typical
     - 140 ps
     - 146 ps
     - 103 ps
   * - skew clk_samp, clk_sub
     - 0.215 ns, 0.289 ns
     - 0.266 ns, 0.280 ns
     - 0.254 ns, 0.292 ns
   * - insertion delay, worst
     - 2.841 ns (shift)
     - 2.734 ns (shift), 2.631 ns (func)
     - 2.771 ns (shift), 2.640 ns (func, ``clk_sub``)
   * - capture insertion against functional
     - 0.000 ns
     - 0.000 ns
     - 0.000 ns
   * - static IR drop, VPWR
     - 0.10%
     - 0.10%
     - 0.08%
   * - detailed route
     - 2,066 s
     - 1,273 s
     - 1,990 s, 3 antenna rounds

The own figures come from ``scripts/layout_figures.tcl`` and ``scripts/clock_report.tcl`` on the final layout, and the rest from sign-off. The die is 3,003.80 x 1,512.32 um (4,542,707 um\ :sup:`2`), as at the freeze. Coverage is 98.6% of lines and 98.3% of branches (97.2% and 96.1% by the design's own bench), and the throughput 64 subband samples per 75 inputs.

Macro clock gates
-----------------

Sign-off timed each gate's enable against the gate's clock pin in every mode at both corners (``slack`` passed, 72 of 72 items). ``make macro-read-slack`` on the final layout with the slow SPEF, in ``func``, gives the worst setup slack of each macro's reads and of each gate's enable (602ecd0 from the same script on its final layout):

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Macro
     - read, 602ecd0
     - read, 596360a
     - gate enables, 596360a
   * - coefficient bank 0, 1
     - 4.786, 3.937 ns
     - 4.571, 4.513 ns
     - 5.650 to 11.208 ns
   * - output buffer USB, LSB
     - 5.426, 5.327 ns
     - 5.436, 5.313 ns
     - 5.886 to 10.188 ns
   * - histograms
     - 6.277 to 6.372 ns
     - 6.168 to 6.314 ns
     - 12.521 to 13.046 ns

The histogram's half-cycle read and the coefficient read register keep their margins. The clock report puts the latest macro clock pin within the insertion of the registers of its clock (2.539 ns for ``clk_samp``, 2.640 ns for ``clk_sub`` in func), and the four-state reset simulation of the final netlist found every macro clock pin known (``own_xcheck_sim``).

Register clock gating
---------------------

``scripts/register_groups.py`` on the power run's instances and activity lists the register groups by unit. A flop holds its value when its output toggles on at most 1% of its clock edges:

.. list-table::
   :header-rows: 1
   :widths: 46 14 14 26

   * - Unit
     - Flops
     - Power
     - Flops holding their value
   * - ``u_sample_path.u_resampler``
     - 602
     - 2.861 mW
     - 0%
   * - ``u_sample_fifo``
     - 856
     - 2.721 mW
     - 32% (its entries are written in turn)
   * - ``u_sample_path.u_separator``
     - 300
     - 1.698 mW
     - 3%
   * - ``u_sample_path.u_usb_rotator``, ``u_lsb_rotator``
     - 262, 256
     - 1.165, 1.148 mW
     - 10%, 9%
   * - ``u_sample_path.u_sample_config``
     - 321
     - 1.136 mW
     - 100%
   * - ``u_axi_regs``
     - 623
     - 0.968 mW
     - 97%

The power goal is met with the macro gates alone. ``u_sample_config`` (the active configuration, loaded at an epoch in three enable groups of 56, 128 and 128 flops) holds its value and costs more than 1 mW, so by the rule of release 1.1 it should be gated, and was not. Each gate would need a test enable (``sdlclkp``) tied to ``scan_en``, a leaf tree of its own under the designed trunk, and balancing through the gate; that work was not started. The crossing FIFO's entries hold their value between writes in turn, although most of their bits toggle when written, and are not counted as holding by the 1% rule.

Mutants
-------

``mutants`` passed: 96.7% of the 30 drawn over all modules and 95% of the 20 in control logic (96.7% and 90% by the design's own bench). The draw of the gated RTL differs from that of 602ecd0. Two survived:

* 109, ``u_subband_path.cleared`` never reset, proven equivalent at the ports by ``tests/cases/mutant109/prove.sh`` (which now reads ``rtl/clock_gate.sv``).
* 23, ``u_fifo_read_reset.stage2`` never reset. It passes one more stored sample to the ``clk_sub`` path when ``samp_rst_n`` is asserted alone, which can add one correct word to the second that the reset cuts. The interface specification leaves the number of samples lost at that reset open, so no test at the ports can fail on it, and it is not equivalent at the ports. ``scripts/reset_sync_sim.sh``, a unit test of the reset synchronizer that runs in CI, fails on it (fault ``tests/faults/reset_sync_stage2_unreset.patch``).

Eighteen mutants that change only a RAM's idle pins, unused reads, the order of words or scan mode were set aside by the tool's rule and redrawn. A gate enable forced high is equivalent at the ports, and the models of the macros stop a run whose release edges are missing (section Macro clock gates of the design plan).

``aclk`` phase window
---------------------

``make own-aclk-window`` (``scripts/aclk_window.tcl``), which ``make own-final`` runs, measured on this final layout, one corner a session, how far the ``aclk`` pin edge may move against ``clk_samp`` with every transfer between them met::

    slow early 0.503 ns, hold from aclk to clk_samp: u_axi_regs.coef_mask[1]_reg/Q to u_sample_path.u_coef_bank.u_bank1.u_macro/wmask0[1]
    slow late 0.617 ns, hold from clk_samp to aclk: u_sample_path.u_sample_config.copied[2]_reg/Q to u_axi_regs.copied_seen[2]_reg/D
    fast early 0.166 ns, hold from aclk to clk_samp: u_axi_regs.lsb_rate[46]_reg/Q to u_sample_path.u_sample_config.active_lsb_rate[46]_reg/D
    fast late 0.138 ns, hold from clk_samp to aclk: u_sample_path.u_sample_config.copied[0]_reg/Q to u_axi_regs.copied_seen[0]_reg/D
    window 0.166 ns early (fast) to 0.138 ns late (fast)

Both limits are hold checks at the fast corner. Setup, recovery and removal do not bind.

ECO
---

The ECO stage repairs the routed database on the flow's own extraction, with margins at the goals plus 0.05 ns (setup) and 0.02 ns (hold) and 10% on slew and capacitance. In the runs of 4d36e20 and 895d6f5 it stopped, with RSZ-0074 and with DPL-0036, and kept the routed database. Commit 6da872b fixes both causes and no longer keeps a database when a step stops:

* RSZ-0074: ``global_route -start_incremental`` loads no global routes on a database that has detailed routes, so ``repair_timing`` found every net's route empty and stopped on the first net that it tried to buffer. The database's own guides did not serve either, since some pins lie outside the gcells that their guides cover. The stage now makes guides from each routed wire and its pins, and gives the nets that it does not change their own guides back at the end. (The earlier explanation, guides that miss the diodes, was wrong: every diode pin lies on its net's guides.)
* DPL-0036: the repair had put a buffer over an SRAM, and the locked cells left it no room. Each new or resized cell now takes the nearest stretch of fill clear of kept met1 wires within 100 um (``ECO_FILL_WINDOW``), and the stage fails when legalization moves it from there.
* The route rewired nets that the ECO had not changed, 38 of them clock trunks, which the guard then rejected. Every unchanged net is now held as fixed wiring while the router works and put back afterwards, and a full design-rule check of the result is compared with one of the routed database.

On the routed databases of 4d36e20 and 895d6f5 the stage now ends ``eco kept``: 11 cells changed and 32 nets rerouted (setup +0.106 to +0.262 ns, hold +0.045 to +0.096 ns on the flow's extraction), and 5 cells and 14 nets (timing unchanged), each with 0 router violations, 0 rewired nets and no new design-rule violation. On P9 it changed 2 cells and 4 nets. In this run it was rejected on the marker of the resized flop (section Verdict). A stop in any step now fails the stage (``eco failed: ...``), and a route that is not clean still falls back to the routed database with ``eco rejected: ...``. The stage takes about 10 minutes where it took one.

Development builds
------------------

The change was judged at the clock tree and at global route against the run of 602ecd0 before any detailed route, in builds of the project's checkout (``build/g2``, ``build/g3``), and then once through the whole sign-off in a clean clone (P9).

G2, the gated RTL of 47a8a70 with the flow of 1f3488d, placed the sixteen gates beside their pins and balanced them into the trunk. Its synthesized area grew by 876 um\ :sup:`2` (334,681 um\ :sup:`2`), and the floorplan, which sized the core from that area, grew the core to 2,984.02 x 1,493.28 um. The die would then have been 4,551,571 um\ :sup:`2`, over the 4,543,000 um\ :sup:`2` of the outline, and the moved rows and macros raised the wire length of global placement by 5.6% (1.1124e6 to 1.1746e6 um) and of global route by 5.2% (2,365,444 to 2,487,381 um), which would have missed the wire goal. Commit e1b2765 holds the core at the outline of the freeze (``CORE_SIZE``). G3 then placed at 1.1124e6 um and routed globally at 2,366,858 um with no overflow, setup +0.032 ns and hold +0.103 ns after the repair (602ecd0: +0.053 and +0.112 ns).

Power at the clock tree
~~~~~~~~~~~~~~~~~~~~~~~

``make placement-power`` (``scripts/placement_power.tcl``) times the database after the clock tree with placement parasitics at the typical corner and annotates every pin with the workload activity of the same netlist. That activity comes from the workload simulation of ``signoff run --only power`` on the same database, which wrote its activity and then stopped, since the database has no routed net to extract. The figures leave out the 68 mW of ``macro_mw``:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Instance
     - 602ecd0 (mW)
     - G3 (mW)
     - G3 gates (mW)
   * - ``u_sample_path.u_coef_bank.u_bank0.u_macro``
     - 2.886
     - 0.921
     - 0.008
   * - ``u_sample_path.u_coef_bank.u_bank1.u_macro``
     - 2.886
     - 0.562
     - 0.007
   * - ``u_subband_path.u_buffer_usb.u_sram.u_macro``
     - 3.553
     - 0.828
     - 0.006
   * - ``u_subband_path.u_buffer_lsb.u_sram.u_macro``
     - 3.553
     - 0.828
     - 0.006
   * - each of the four histogram macros
     - 2.464
     - 2.256
     - 0.014
   * - eight macros
     - 22.736
     - 12.164
     - 0.083
   * - whole block
     - 68.811
     - 57.719
     -

The gates column is the two gates of each macro. The histograms save little, because the workload keeps their ports enabled in 91.5% of its cycles, and a stream without gaps would leave them nothing to save. The estimate predicted 136.35 - 11.09 = 125.26 mW at sign-off.

P9, a whole sign-off of 6ba4302
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff THREADS=8 SIGNOFF_ARGS="-j 8"`` in a fresh clone of 6ba4302 met every goal of release 1.1 (power 125.37 mW, wire 1,715,159 um, setup +0.403 ns, hold +0.071 ns) and every own check, and failed three checks:

* ``clocks``: ten clock pins at 184.76 ps against 150 ps at typical, on one leaf net of ``u_buffer_usb``. After the tree, the stage that moves both cells of a two-pin net across a macro into a side channel had moved ``credit_reg`` 349 um away from its leaf buffer, and four more registers by 99 to 350 um. Commit b854ef4 leaves a net with a register at either end in place (94 cells moved, against 104).
* ``electrical``: one macro pin, ``u_buffer_usb.u_sram.u_macro/addr1[1]``, at 1.535 ns against 1.5 ns at the slow corner, driven by ``read_address[1]_reg`` (``sdfrtp_1``) that also drove a ``buf_12`` 200 um away. The ECO found it and one more pin and added two buffers, but the route rewired 45 nets that the ECO had not changed, so the stage rejected it and kept the routed database.
* ``goals``: the pending row of the power goal, under which nothing failed any more. It is removed.

The ECO stage of commit 0fe7aae (section ECO) ran on the routed database of P9 and ended ``eco kept: 2 cells changed (2 new, 0 resized, 0 removed; placed at most 2.39 um from where the repair put them), 4 nets rerouted, 0 router violations, no new design-rule violation``.

Own checks
----------

``make own-final`` ran beside the sign-off and ended ``own_final: 0 failed``: the clock controller simulation with zero delay and with the layout's delays at both corners, the four-state reset simulation with the macro clock pins, the scan flush, the clock report (insertion 2.771 ns worst, skew within 0.6 ns, capture against functional 0.000 ns), the floorplan check, the layout figures (14 macro inputs buffered, 4 long nets with ten diodes or more, every read register within 91.0 um of its pin) and the ``aclk`` window.

Not run: the release run, since the record run failed; the faults of the configuration were therefore not planted on this layout.
