Whole sign-off from a clean checkout, commit 9ea1d78
====================================================

``make signoff THREADS=9 SIGNOFF_ARGS="--record -j 12"`` ran in a fresh clone of commit 9ea1d78 beside the project's checkout, with an empty build folder, from 13:00 to 14:29. No step was run outside make. It built every stage from synthesis to the GDS, the extraction at both corners, the hand-off views and the delay files, then ran ``signoff run`` and ``make own-final`` side by side. ``runs/signoff.csv`` holds the figures that it recorded (committed in d0118cf).

Against the run of 32d9b61 (``signoff_32d9b61.rst``) it changes two things: nets over 1000 um are buffered in the first repair at global route, and five antenna rounds are allowed after detailed route (commit 3c59393); and the pending rows of routing, lvs, parasitics and drc are gone (commit 9ea1d78).

Verdict
-------

::

    SIGNOFF PASS sumbawa_dbe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Passed: lock, design, size, structure, equiv, bench, crossings, coverage, grid, antenna, parasitics, electrical, slack, placement, routing, macros, power, corners, gatesim, clocks, constrained, exceptions, sdc, ir, mutants, rtl, lvs, drc and goals. ``lock`` compared the lock, since the clone lay beside the project's checkout. ``faults`` is judged only at a release, and ``record`` wrote the figures instead of comparing them. The signoff/pending list is empty.

What the checks left out, in their own notes:

* The SRAM macros have typical-corner views only: paths through them, their power and the IR drop are estimates, and drc and lvs take them as the kit's black boxes.
* ``rtl`` and ``equiv`` compare with ``scan_en`` and ``test_mode`` at 0 and leave out the scan outputs; 502 of 14,941 compare points of ``rtl`` rest on 20,000 random cycles, not on a proof. The scan outputs are judged by the scan shift simulation of the own checks.
* drc did not check density. The router's checker skips some LEF58_ENCLOSURE rules, and holds nets with a non-default rule to the LEF's spacing.
* Power takes its activity from a simulation without cell delays, so glitch power is left out; the IR drop is static with ideal supplies at the met5 pins.
* crossings did not search the ``shift`` mode and takes Gray coding and pulse widths from the bench.
* At a release, coverage and mutants bind by the design's own bench alone: 97.2% of lines, 96.0% of branches, 29 of 30 mutants and 18 of 20 control mutants.

Figures
-------

From ``report.json`` of the run, the own clock report and the flow's reports:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, slow corner (func and capture; shift)
     - +0.418 ns; +8.702 ns
   * - hold slack, fast corner (func, capture, shift)
     - +0.103, +0.103, +0.094 ns
   * - hold slack, slow corner (every mode)
     - +0.338 ns
   * - slowest register clock edge, typical corner
     - 140 ps at ``u_subband_path.u_buffer_usb.fmt_data[20]_reg/CLK`` (limit 150 ps)
   * - worst slew and capacitance, slow corner
     - 0.858 ns at ``u_subband_path.u_histogram_lsb_re.u_sram.u_macro/addr0[0]`` (limit 1.5 ns); 5.9 fF of 10.1 fF
   * - skew within clk_samp and clk_sub (own clock report, slow corner)
     - 0.215 and 0.289 ns
   * - insertion delay, worst of each mode
     - func 2.719 ns (clk_sub), shift 2.841 ns (scan_clk), capture 2.719 ns
   * - capture insertion against functional
     - 0.000 ns in clk_samp and clk_sub
   * - skew among the port registers, slow corner (aclk, clk_samp, clk_sub)
     - 0.139, 0.044, 0.139 ns
   * - power, functional workload at 13.333 ns
     - 140.1 mW, of which the SRAM macros 90.8 mW and the clock network 15.1 mW (estimates, typical-only SRAM view)
   * - static IR drop
     - 0.10% (1.85 mV)
   * - cells
     - 36,904 synthesized, 42,375 placed
   * - cell area, placed
     - 430,764 um\ :sup:`2`, 49.2% of the core with the macros
   * - routed wirelength
     - 1,937,828 um (met1 730,237, met2 779,868, met3 295,881, met4 131,843), 323,024 vias
   * - router violations, deck violations, antenna nets
     - 0, 0, 0
   * - antenna diodes in the final netlist
     - 2,097 (2,632 in the run of 32d9b61)
   * - macro inputs buffered beside their pins
     - 269
   * - coverage
     - 98.5% lines, 98.3% branches (97.2% and 96.0% by the design's own bench alone)
   * - mutants caught
     - 30 of 30, 19 of 20 control (29 and 18 by the design's own bench alone)
   * - throughput, smaller sideband
     - 64 subband samples per 75 inputs

The ECO stage said ``eco made no edits``: on the flow's own extraction of the routed database no pin was over its slew or capacitance limit and no path was short of its margin (setup +0.419 ns at the slow corner, hold +0.103 ns at the fast corner, in ``func``). The signed layout is therefore the detailed route's, passed on unchanged.

The detailed route ended with no router violation and no antenna net after three antenna rounds (27, 6, 1 and then 0 nets), so the two further rounds that 3c59393 allows were not used. Its global route had no antenna net left. Of the 438 signal nets over 600 um between their farthest pins, 59 still carry ten diodes or more, the most 55 on ``net2665``, a two-pin net of 925 um (85 nets and 54 diodes at most in the run of 32d9b61).

Own checks
----------

``make own-final`` ran beside the sign-off on the final netlist and layout::

    occ_sim pass
    occ_timed_slow pass
    occ_timed_fast pass
    xcheck_sim pass
    scan_sim pass
    clock_report pass
    floorplan pass
    own_final: 0 failed

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - clock controller simulation, zero delay, 8 seeds of 20 rounds
     - ``occ_sim: 8 passed, 0 failed``
   * - clock controller simulation with the layout's delays (write_sdf), slow and fast corners
     - 8 passed, 0 failed at each corner; ``aclk`` root fast pulses 13.294 ns wide at the slow corner and 13.336 ns at the fast one
   * - four-state reset simulation
     - ``xcheck: 15580 checks, 0 errors``: every control output, clock root and scan output known after reset
   * - scan shift simulation
     - ``scan_sim: 8 passed, 0 failed``, eight chains of 592 or 593 flops
   * - clock report: insertion, skew and capture insertion
     - ``Clock report: every limit met`` (figures above)
   * - floorplan and scan check, stitched placement
     - passes

Release run
-----------

With ``runs/signoff.csv`` committed in d0118cf, the same clone was brought to that commit and ``make signoff THREADS=9 SIGNOFF_ARGS="--release -j 12" SIGNOFF_OUT=build/signoff/release`` ran from 14:29 to 15:13. No stage was rebuilt, since d0118cf changes no input of the flow. The sign-off ran every check again, planted each ``[[fault]]`` of ``signoff/sumbawa_dbe.toml`` in a copy of the project and its build, and compared the figures with the record::

    PASS  faults       7 of 7 items passed, 928 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS sumbawa_dbe: 31 passed; not applicable: frozen, rebuilt, levels

Every fault was caught by its own check:

.. list-table::
   :header-rows: 1

   * - Fault
     - Result
   * - ``occ_gate_open``
     - the command exited with 2 and printed 'samp root capture pulses'
   * - ``occ_timed_gate_stretched``
     - the command exited with 2 and printed 'samp root fast pulse cut short or stretched'
   * - ``xcheck_controller_unreset``
     - the command exited with 2 and printed 'unknown control output'
   * - ``xcheck_rtl_unreset``
     - the command exited with 1 and printed 'unknown control output'
   * - ``scan_chain_list_moved``
     - the command exited with 2 and printed 'scan_sim: 6 passed, 2 failed'
   * - ``clock_capture_on_scan``
     - the command exited with 2 and printed 'register clock pins have no clock'
   * - ``floorplan_pin_layer``
     - the command exited with 2 and printed 'not on the south edge on met4'

``make own-final`` ran beside it on the same layout and passed again (``own_final: 0 failed``). Commit d0118cf is release 1.0.

Run times
---------

Stage times in seconds from ``reports/runtime.txt`` on 9 threads, with one development run on 6 threads beside it until the detailed route: synthesis 48, floorplan to power grid 17, global placement 43, scan stitch 2, detailed placement 377, clock tree 196, hold in shift and capture 60, tap balancing 220, global route 279, detailed route 2,066, extraction 30, ECO 78, finishing and GDS 19, extraction 29, views 149, delay files 32. The sign-off took 1,766 s, most of it in drc, and the own checks ran beside it.
