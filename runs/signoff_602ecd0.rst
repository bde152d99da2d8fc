Whole sign-off from a clean checkout, release 1.1
=================================================

``make signoff THREADS=9 SIGNOFF_ARGS="--record -j 12"`` ran in a fresh clone of commit 895d6f5 beside the project's checkout, with an empty build folder, from 21:40. Its ECO stage stopped at 22:17 with DPL-0036, when it could not legalize one buffer among the locked cells. Commit 602ecd0 changes only the ECO stage (``flow/eco.tcl`` and ``scripts/eco_stage.sh``), so that such a stop keeps the routed database. It was pulled into the same clone, and the same command ran again from 22:23 to 22:52. The stage hashes of every earlier stage matched, so it rebuilt the ECO stage and what follows and nothing before it. No step ran outside make. ``runs/signoff.csv`` holds the figures that it recorded (committed in 3e34a5e).

Against release 1.0 (``signoff_9ea1d78.rst``) it changes the placement and the flow around it, as ``placement_dataflow.rst`` records: the macro plan, the pin-edge blockages, the registers on macro pins, the scan order, the placement density, the leaf clock buffers, the repairs at global route (nets over 600 um buffered, power recovery, setup and hold repaired again after the antenna round, hold repaired in every mode) and the ECO margins. The first clean-checkout run of these changes, of 4d36e20, stopped in the ECO stage (``signoff_4d36e20.rst``).

Verdict
-------

::

    SIGNOFF FAIL sumbawa_dbe (not signed off): 28 passed; failed: goals; not applicable: frozen, rebuilt, levels, faults, record

Every check passed but ``goals``, where one goal of release 1.1 failed::

    power_mw         fail  136.35 (at most 135)
    wire_length_um   pass  1.7126e+06 (at most 1.745e+06)
    setup_slack_ns   pass  0.38811 (at least 0.2)
    hold_slack_ns    pass  0.096639 (at least 0.05)

The power goal was missed after three attempts (section Power below), so ``signoff/pending`` now lists it (commit 3e34a5e). With that row a run ends SIGNOFF OPEN, and a release run, which allows nothing open, cannot pass. ``lock`` compared the lock, since the clone lay beside the project's checkout. ``faults`` is judged only at a release, and ``record`` wrote the figures instead of comparing them.

What the checks left out, in their own notes:

* The SRAM macros have typical-corner views only: paths through them, their power and the IR drop are estimates, and drc and lvs take them as the kit's black boxes. drc did not check density.
* ``rtl`` and ``equiv`` compare with ``scan_en`` and ``test_mode`` at 0 and leave out the scan outputs. 504 of 14,941 compare points of ``rtl`` rest on 20,000 random cycles, not on a proof. The scan outputs are judged by the scan shift simulation of the own checks.
* The bench toggles no ``scan_clk``, and ``crossings`` did not search the shift mode.
* Power comes from a run without cell delays, so glitch power is left out.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0 (9ea1d78)
     - Release 1.1 (602ecd0)
   * - setup slack, slow corner, every mode
     - +0.418 ns (func and capture)
     - +0.388 ns (func and capture), +4.265 ns (shift)
   * - hold slack, fast corner
     - +0.094 ns (shift), +0.103 ns (func, capture)
     - +0.097 ns in every mode
   * - power on the sustained workload
     - 140.05 mW
     - 136.35 mW
   * - of it the clock network, the SRAM macros
     - 15.11 mW, 90.76 mW
     - 12.12 mW, 90.76 mW
   * - routed wire
     - 1,937,828 um
     - 1,712,586 um
   * - vias
     - 323,024
     - 318,505
   * - wire capacitance, typical corner
     - 311.8 pF
     - 280.1 pF
   * - placed cells, cell area
     - 42,375, 430,764 um\ :sup:`2`
     - 40,916, 414,335 um\ :sup:`2`
   * - macro inputs buffered beside the pin
     - 269 of 444
     - 17 of 444
   * - antenna diodes, nets over 600 um with ten or more
     - 2,097, 59
     - 1,269, 8
   * - scan chains between flops (placement)
     - 146.7 mm
     - 73.2 mm
   * - clock edge at the registers, worst at typical
     - 140 ps
     - 146 ps (``u_buffer_usb.credit_reg``)
   * - skew clk_samp, clk_sub
     - 0.215 ns, 0.289 ns
     - 0.266 ns, 0.280 ns
   * - insertion delay, worst
     - 2.841 ns (shift)
     - 2.734 ns (shift), 2.631 ns (func)
   * - static IR drop, VPWR
     - 0.10%
     - 0.10%
   * - worst slew at the slow corner
     - 0.858 ns
     - 1.362 ns (``u_bank1.u_macro/wmask0[0]``, limit 1.5 ns)
   * - detailed route
     - 2,066 s, 3 antenna rounds
     - 1,273 s, 2 antenna rounds (40 and 4 nets)

The own figures come from ``scripts/layout_figures.tcl`` and ``scripts/clock_report.tcl`` on the final layout, the scan chain length from the chain list, and the rest from sign-off.

Layout
------

The routed layout is ``routed.png``. Bank 1 stands under bank 0, the middle row is mirrored, the resampler fills column 2, and the update pipelines of the histograms and the packers sit in the channel between the rows. The detailed route ended with no router violation and no antenna net. Global route had no overflow. ``placement_dataflow_v11.png`` and ``placement_dataflow_congestion_v11.png`` show the placement and the route demand of this run, drawn as for release 1.0.

At global route the first setup repair left one endpoint at -0.165 ns, and the second repair, after the antenna round, ended at +0.053 ns with the platform's wire values and hold at +0.112 ns. The flow's own extraction of the routed layout then gave +0.389 ns and +0.097 ns, so the estimate at global route was again pessimistic by about 0.34 ns (section Global-route estimate against sign-off of ``placement_dataflow.rst``).

The ECO stage found no pin over its slew or capacitance limit and no setup or hold path under its margins of 0.25 and 0.07 ns, but five pins within 10% of the slew limit. Its repair added two buffers for them, and legalization found no room for one (``wire2045``) among the locked cells::

    eco made no edits: it stopped (DPL-0036)

The routed database therefore went to sign-off unchanged, and sign-off found no pin over its limit (worst 1.362 ns of 1.5 ns).

Power
-----

Three attempts took power from 140.05 to 136.35 mW, 1.35 mW short of the goal:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Attempt
     - Effect
   * - placement: shorter wires and fewer repair buffers
     - wire capacitance 311.8 to 280.1 pF at typical, 269 to 17 macro input buffers, 1,359 to 960 ``wire`` buffers
   * - leaf clock trees of ``clkbuf_8`` in place of the tree builder's ``clkbuf_16``
     - clock network 15.11 to 12.12 mW
   * - power recovery at global route on paths with 0.5 ns of slack
     - 1,623 cells resized, worst path unchanged

Of the 136.35 mW, the SRAM macros take 90.76 mW (68 mW that the limits' ``macro_mw`` gives them and 22.76 mW of their clock pins' Liberty power, fixed by the clock rates) and the scan flops 16.5 mW, which the layout does not change. The 1.35 mW left is about 5% of the rest. Smaller leaf buffers would take more, but the worst clock edge at the registers is already 146 ps against the 150 ps limit.

Own checks
----------

``make own-final`` ran beside the sign-off and ended ``own_final: 0 failed``:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - clock controller simulation, zero delay and the layout's delays at the slow and fast corners
     - ``occ_sim: 8 passed, 0 failed`` in each
   * - four-state reset simulation
     - 15,580 checks, no error
   * - scan shift simulation
     - ``scan_sim: 8 passed, 0 failed``, chains of 592 and 593 flops
   * - clock report
     - insertion 2.734 ns worst (shift), skew 0.266 and 0.280 ns, capture offset 0.000 ns, every limit met
   * - floorplan and scan check, stitched placement
     - passed against the plan's macro table
   * - layout figures
     - 17 macro inputs buffered beside the pin (at most 60), 8 nets over 600 um with ten or more diodes (at most 20)

Release run
-----------

With the record and the pending row committed (3e34a5e) and pulled into the same clone, ``make signoff THREADS=9 SIGNOFF_ARGS="--release -j 12" SIGNOFF_OUT=build/signoff/release`` ran from 22:54 to 23:29. It rebuilt no stage of the flow. The hand-off SDCs were checked again and ``make own-final`` ended ``own_final: 0 failed``::

    PASS  faults       7 of 7 items passed, 548 s
    PASS  record       16 of 16 items passed, 0 s
    FAIL  goals        5 of 6 items passed, 0 s
            fail power_mw: 136.35 (at most 135) [open: ...]
    SIGNOFF FAIL sumbawa_dbe (not signed off): 30 passed; failed: goals; not applicable: frozen, rebuilt, levels

Each of the seven faults was planted in a copy of the project and caught, the two netlist faults by ``tests/faults/netlist_fault.py`` on the release 1.1 netlist. A release allows nothing open, so the pending power goal fails it, and release 1.1 was not released from it.

Run time
--------

Synthesis to global route took 15 minutes, detailed routing 21, the ECO, finish, extraction and the views 4, the check of the hand-off SDCs 4, the own checks 13 and the sign-off 17, on 15 cores.
