Whole sign-off from a clean checkout, release 1.1
=================================================

``make signoff THREADS=9 SIGNOFF_ARGS="--record -j 12"`` ran once, without a break, in a fresh clone of commit 1152f1c beside the project's checkout, with an empty build folder, from 14:01 to 15:16. The record was committed on top (1d2a6fd), and ``make signoff THREADS=9 SIGNOFF_ARGS="--release -j 12" SIGNOFF_OUT=build/signoff/release`` then ran in the same build from 15:29 to 16:01. No step ran outside make. ``runs/signoff.csv`` holds the figures that the record run wrote.

Commit 1152f1c holds the design and flow of 30467e4 and changes only the run records. Against the run of f6da2be (``signoff_f6da2be.rst``), which signed off release 1.1 without them, it gates the clocks of the configuration registers of ``sample_config`` (commit 7ab31f4, design plan section Register clock gates) and checks the ECO's placement once the routed nets are released (30467e4, section ECO below). The macro clock gates and the rest of the flow are those of the run of 596360a (``signoff_596360a.rst``).

Verdict
-------

::

    SIGNOFF PASS sumbawa_dbe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS sumbawa_dbe: 31 passed; not applicable: frozen, rebuilt, levels

The first line is the record run, the second the release run, which planted the thirteen faults of the configuration (``faults``) and compared the recorded figures (``record``). ``make own-final`` ended ``own_final: 0 failed`` in both. Every goal of release 1.1 was met::

    power_mw         pass  123.96 (at most 130)
    wire_length_um   pass  1.7122e+06 (at most 1.745e+06)
    setup_slack_ns   pass  0.400498 (at least 0.2)
    hold_slack_ns    pass  0.06659 (at least 0.05)

``lock`` compared the lock, since the clone lay beside the project's checkout.

What the checks left out, in their own notes:

* The SRAM macros have typical-corner views only: paths through them, their power and the IR drop are estimates, and drc and lvs take them as the kit's black boxes. drc did not check density.
* ``rtl`` and ``equiv`` compare with ``scan_en`` and ``test_mode`` at 0 and leave out the scan outputs.
* The bench toggles no ``scan_clk``, and ``crossings`` did not search the shift mode.
* Power comes from a run without cell delays, so glitch power is left out.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - Figure
     - Release 1.0 (9ea1d78)
     - 602ecd0
     - f6da2be
     - 1152f1c
   * - power on the sustained workload
     - 140.05 mW
     - 136.35 mW
     - 125.27 mW
     - 123.96 mW
   * - of it ``macro_mw`` of the limits
     - 68.00 mW
     - 68.00 mW
     - 68.00 mW
     - 68.00 mW
   * - SRAM clock pins (Liberty power of the macros)
     - 22.76 mW
     - 22.76 mW
     - 12.19 mW
     - 12.19 mW
   * - clock network
     - 15.11 mW
     - 12.12 mW
     - 11.54 mW
     - 11.40 mW
   * - sequential cells
     - not recorded
     - 17.19 mW
     - 17.26 mW
     - 16.19 mW
   * - combinational cells
     - not recorded
     - 16.28 mW
     - 16.28 mW
     - 16.19 mW
   * - ``u_sample_config`` (power report's instances)
     - not recorded
     - not recorded
     - 1.136 mW (596360a)
     - 0.073 mW
   * - setup slack, slow corner
     - +0.418 ns
     - +0.388 ns
     - +0.445 ns
     - +0.400 ns (func and capture), +3.457 ns (shift)
   * - hold slack, fast corner
     - +0.094 ns
     - +0.097 ns (every mode)
     - +0.071 ns (func)
     - +0.082 ns (func), +0.067 ns (shift), +0.079 ns (capture)
   * - routed wire, vias
     - 1,937,828 um
     - 1,712,586 um, 318,505
     - 1,713,264 um, 317,841
     - 1,712,216 um, 316,382
   * - wire capacitance, typical corner
     - 311.8 pF
     - 280.1 pF
     - 279.7 pF (596360a)
     - 280.6 pF
   * - synthesized cells, placed cells, cell area
     - 36,904, 42,375, 430,764 um\ :sup:`2`
     - 36,904, 40,916, 414,335 um\ :sup:`2`
     - 36,956, 40,688, 413,313 um\ :sup:`2`
     - 36,664, 40,599, 411,876 um\ :sup:`2`
   * - macro inputs buffered beside the pin (own figure)
     - 269 of 444
     - 17 of 444
     - 14 of 444
     - 14 of 444
   * - antenna diodes, nets over 600 um with ten or more (own figure)
     - 2,097, 59
     - 1,269, 8
     - 1,017, 4 (596360a)
     - 1,155, 7
   * - farthest read register from its data pin (own figure)
     - not measured
     - 93.0 um
     - 91.0 um (596360a)
     - 87.6 um
   * - clock edge at the registers, worst at typical
     - 140 ps
     - 146 ps
     - 103 ps
     - 101 ps
   * - skew clk_samp, clk_sub
     - 0.215 ns, 0.289 ns
     - 0.266 ns, 0.280 ns
     - 0.254 ns, 0.292 ns (596360a)
     - 0.484 ns, 0.295 ns
   * - insertion delay, worst
     - 2.841 ns (shift)
     - 2.734 ns (shift)
     - 2.771 ns (shift, 596360a)
     - 2.954 ns (shift, ``scan_clk``), 2.881 ns (func, ``clk_samp``)
   * - capture insertion against functional
     - 0.000 ns
     - 0.000 ns
     - 0.000 ns (596360a)
     - 0.000 ns
   * - static IR drop, VPWR
     - 0.10%
     - 0.10%
     - 0.08%
     - 0.08%
   * - detailed route
     - 2,066 s
     - 1,273 s
     - 2,201 s
     - 1,527 s

The own figures come from ``scripts/layout_figures.tcl`` and ``scripts/clock_report.tcl`` on the final layout, and the rest from sign-off. The die is 3,003.80 x 1,512.32 um (4,542,707 um\ :sup:`2`), as at the freeze. Coverage is 98.5% of lines and 98.3% of branches (97.2% and 96.0% by the design's own bench), and the throughput 64 subband samples per 75 inputs.

Register clock gates
--------------------

Item 5 of release 1.1 asks for a clock gate on a group of registers that holds its value for most of the workload and costs more than 1 mW. In the power report of the run of 596360a (``signoff_596360a.rst``, section Register clock gating), ``scripts/register_groups.py`` found one such group: the 321 flops of ``u_sample_path.u_sample_config``, 1.136 mW, none of them toggling on more than 1% of its clock edges. ``u_axi_regs`` (623 flops, 0.968 mW, 97% holding) stays under 1 mW and is not gated. The design plan, section Register clock gates, gives the design: twenty ``sky130_fd_sc_hd__sdlclkp_4`` gates, two for each of ten configuration words, each driving at most 16 flops, enabled by the group's copy flop and held open by ``scan_en`` in ``shift``.

The gates were judged at the clock tree and at global route in development builds of the project's checkout, on the clock report with placement parasitics, before any detailed route:

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Build
     - ``clk_samp`` skew
     - ``shift`` insertion
     - Result
   * - f6da2be, no register gates (reference)
     - 0.205 ns
     - 3.147 ns
     -
   * - one gate for each enable group (three gates, up to 128 flops each)
     -
     - 3.55 ns
     - the tree builder put three levels of buffers behind each gate; over the 3.5 ns limit
   * - ten gates, one a word, each behind an inverter pair of its own
     - 0.380 ns
     - 3.500 ns
     - gated registers 0.58 ns after the other taps at global route, every other tap padded to them
   * - ten gates on the input of the nearest last-level hub
     - 0.480 ns
     - 3.414 ns
     - the gates' leaf trees two buffers deep
   * - twenty gates of at most 16 flops on the hub input (7ab31f4)
     - 0.436 ns
     - 3.168 ns
     - kept; global route without overflow, setup +0.097 ns and hold +0.105 ns after the repair

``make placement-power`` (``scripts/placement_power.tcl``, method in ``signoff_596360a.rst``, section Power at the clock tree) on the database after the clock tree gave, without the 68 mW of ``macro_mw``, 57.719 mW for f6da2be and 56.332 mW for 7ab31f4: ``u_sample_config`` fell from 1.136 to 0.073 mW, and the clock cells that balance the gated branches rose from 0.924 to 1.177 mW. In this run's power report ``u_sample_config`` took 0.073 mW, against 1.136 mW in the report of 596360a. The message of commit 7ab31f4 gives 0.052 mW and a fall of 1.09 mW at the clock tree; the build that gave those figures was not kept, they do not match the measurement above, and they are not used. Power at sign-off fell from 125.27 mW (f6da2be) to 123.96 mW.

The gates cost clock skew. The gated registers see a gate and a leaf tree where the other registers see an inverter pair and a leaf tree, and ``clk_samp`` skew on the final layout rose from 0.254 ns (596360a) to 0.484 ns (section Figures), within the 0.6 ns limit. Sign-off timed each gate's enable against its clock pin in every mode at both corners (``slack`` passed), the four-state reset simulation of the final netlist found the twenty gated clocks known after reset (``own_xcheck_sim``), and the scan flush of the final netlist passed with the gated flops on their chains.

Mutants
-------

``mutants`` passed: 93.3% of the 30 drawn over all modules (28 of 30) and 95% of the 20 in control logic. The draw of the gated RTL differs from that of 596360a. Three survived:

* 109, ``u_subband_path.cleared`` never reset, proven equivalent at the ports by ``tests/cases/mutant109/prove.sh``.
* 24, the lowest bit of ``u_usb_phase`` in ``gated_register`` loaded inverted. It is the least significant bit of the 32-bit phase offset, and the rotator looks up only the top 10 bits of the accumulated phase; in the bench's runs the offset of one step changed no output, so the sign-off benches did not fail on it. It has not been proven equivalent at the ports. ``scripts/sample_config_sim.sh``, a unit test of the configuration copy that runs in CI, fails on it (fault ``tests/faults/gated_register_bit_inverted.patch``).
* 25, ``u_fifo_read_reset.stage2`` never reset (mutant 23 of the draw of 596360a). The interface specification leaves the number of samples lost at a ``samp_rst_n`` open, so no test at the ports can fail on it. ``scripts/reset_sync_sim.sh`` fails on it (fault ``tests/faults/reset_sync_stage2_unreset.patch``).

``aclk`` phase window
---------------------

``make own-aclk-window`` (``scripts/aclk_window.tcl``), which ``make own-final`` runs, measured on this final layout, one corner a session, how far the ``aclk`` pin edge may move against ``clk_samp`` with every transfer between them met::

    slow early 0.360 ns, hold from aclk to clk_samp: u_axi_regs.lsb_rate[26]_reg/Q to u_sample_path.u_sample_config.u_lsb_rate_low.q[26]_reg/D
    slow late 0.453 ns, removal from clk_samp to aclk: u_samp_reset.stage2_reg/Q to u_axi_regs.u_mismatch_detector.seen_reg/RESET_B
    fast early 0.095 ns, hold from aclk to clk_samp: u_axi_regs.lsb_rate[26]_reg/Q to u_sample_path.u_sample_config.u_lsb_rate_low.q[26]_reg/D
    fast late 0.134 ns, hold from clk_samp to aclk: u_sample_path.u_sample_config.copied[2]_reg/Q to u_axi_regs.copied_seen[2]_reg/D
    window 0.095 ns early (fast) to 0.134 ns late (fast)

Both limits are hold checks at the fast corner, between the configuration registers of ``u_axi_regs`` and ``u_sample_config``. The early limit is narrower than the 0.166 ns of the run of 596360a, because the gated registers of ``u_sample_config`` now take their edge through a gate and a leaf tree. At the slow corner a removal check binds the late side. Setup and recovery do not bind.

ECO
---

The ECO stage repairs the routed database on the flow's own extraction (method in ``signoff_596360a.rst``, section ECO). In the first clean-checkout run of 7ab31f4 it stopped in its antenna round::

    [ERROR DPL-0033] detailed placement checks failed

While the ECO routes, every net that it did not change is held as special wiring, so that the router leaves it alone. The antenna round's fill step checked the placement in that state, and the check took the held wires for blockages and every cell under them for one placed under a strap. Commit 30467e4 skips the fill's check while the nets are held and checks the placement once they are released. Run by itself on the routed database of that run, the stage then ended ``eco kept: 5 cells, 16 nets, 0 violations``. In this run it ended::

    eco kept: 5 cells changed (2 new, 3 resized, 0 removed; placed at most 6.07 um from where the repair put them), 16 nets rerouted, 0 router violations, no new design-rule violation

Own checks
----------

``make own-final`` ran beside the sign-off and ended ``own_final: 0 failed``: the clock controller simulation with zero delay and with the layout's delays at both corners, the four-state reset simulation with the macro clock pins and the twenty gated register clocks, the scan flush, the clock report (insertion 2.954 ns worst, skew within 0.6 ns, capture against functional 0.000 ns), the floorplan check, the layout figures (14 macro inputs buffered, 7 of 43 long nets with ten diodes or more, every read register within 87.6 um of its pin) and the ``aclk`` window. The release run ran them again and planted each fault of the configuration.

The run took 74 minutes, its detailed route 1,527 s and its ECO 487 s.
