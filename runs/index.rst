Runs
====

Releases are named by commit, and the repository holds no tags:

.. list-table::
   :header-rows: 1

   * - Release
     - Build from commit
     - Record run
     - Run record
   * - 1.0
     - d0118cf
     - clean checkout of 9ea1d78
     - ``signoff_9ea1d78.rst``
   * - 1.1
     - 1d2a6fd
     - clean checkout of 1152f1c
     - ``signoff.rst``
   * - 1.2
     - not released, set aside for the repairs
     - none
     - ``eco_release12.rst`` (ECO trials)
   * - 1.3
     - bd83be2
     - record run of 44911f0 (earlier 11d4d3b, bbfb8cc); release runs of 4930a7a and bd83be2 in its build
     - ``repairs.rst``, ``clock_trim.rst``

Each run that decided something has a record in this folder. Slack is at the slow corner for setup and the fast corner for hold, with ideal clocks and placement parasitics until the clock tree exists.

.. list-table::
   :header-rows: 1

   * - Record
     - Commit
     - Stage reached
     - Setup WNS (clk_samp)
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Cell area
   * - ``placement_first.rst``
     - 42a3e08
     - detailed placement
     - -1.385 ns
     - not recorded
     - +0.044 ns
     - not recorded
     - not routed
     - 396,896 um\ :sup:`2` synthesized (``TAPS`` = 4)
   * - ``placement_taps2.rst``
     - 75f54c7
     - detailed placement
     - -1.822 ns
     - -27.506 ns
     - +0.049 ns
     - 0.0987 (global placement)
     - not routed
     - 333,805 um\ :sup:`2` synthesized
   * - ``placement_repair.rst``
     - this record's commit
     - detailed placement
     - -0.063 ns
     - -0.098 ns
     - +0.049 ns
     - 0.0987 (global placement)
     - not routed
     - 397,295 um\ :sup:`2` placed
   * - ``clock_tree.rst``
     - e14b12e
     - clock tree, repaired
     - +0.052 ns
     - 0 ns
     - +0.050 ns
     - not routed
     - not routed
     - 49% utilization after the tree
   * - ``route_trial.rst``
     - 5317c49
     - detailed route, fill, GDS (trial)
     - -0.027 ns (global route)
     - -0.027 ns
     - +0.053 ns
     - 0
     - 0 router violations, 34 antenna nets
     - not recorded
   * - ``route_flow.rst``
     - ecd3582 to b73e9d2 (development build)
     - detailed route, ECO, whole sign-off
     - +0.291 ns (extracted, before the ECO)
     - 0 ns
     - +0.042 ns
     - 0
     - 0 router violations before the ECO; 212 after it
     - 425,500 um\ :sup:`2` placed (sign-off figure)
   * - ``signoff_fae96df.rst``
     - fae96df (clean checkout)
     - GDS, whole sign-off, own checks
     - +0.349 ns (sign-off)
     - 0 ns
     - +0.003 ns (shift), +0.046 ns (func)
     - 0
     - 0 router violations; deck: npc.2 in 22 places
     - 426,010 um\ :sup:`2` placed (sign-off figure)
   * - ``placement_fence.rst``
     - 12e70c0 (development build)
     - global route, failed with congestion
     - not recorded
     - not recorded
     - not recorded
     - 40
     - not routed
     - 2,165,248 um\ :sup:`2` placed (core and macros, detailed placement)
   * - ``eco_route.rst``
     - 1ffc3a2 to a234acc, on the routed database of fae96df
     - ECO route
     - +0.351 ns (extracted, after the repair, before its route)
     - 0 ns
     - +0.046 ns
     - 0
     - 0 router violations; 2 antenna nets
     - not recorded
   * - ``signoff_29abfd9.rst``
     - 29abfd9, finished at fdff80a (clean checkout)
     - GDS, whole sign-off, own checks
     - +0.463 ns (sign-off)
     - 0 ns
     - +0.026 ns (shift), +0.115 ns (func)
     - 0
     - 0 router violations; deck: m3.6 in 14 and m4.4a in 2 places, 10 open nets, all from the ECO's route
     - 428,640 um\ :sup:`2` placed (sign-off figure)
   * - ``route_resistance.rst``
     - a87c905 to f0d8b1f, on the clock-rebalanced database of 29abfd9
     - global route (trials)
     - -0.054 ns (global route, calibrated resistance)
     - -0.089 ns
     - +0.103 ns
     - 0
     - not routed
     - not recorded
   * - ``signoff_32d9b61.rst``
     - 32d9b61 (clean checkout)
     - GDS, whole sign-off, own checks
     - +0.409 ns (sign-off)
     - 0 ns
     - +0.089 ns (shift), +0.106 ns (func)
     - 0
     - 0 router violations, deck clean; 1 antenna net (``net115``, 33 diodes); SIGNOFF FAIL on it and on four stale pending rows
     - 428,711 um\ :sup:`2` placed (sign-off figure)
   * - ``signoff_9ea1d78.rst``
     - 9ea1d78 (clean checkout)
     - GDS, whole sign-off, own checks
     - +0.418 ns (sign-off)
     - 0 ns
     - +0.094 ns (shift), +0.103 ns (func)
     - 0
     - 0 router violations, deck clean, no antenna net; SIGNOFF PASS
     - 430,764 um\ :sup:`2` placed (sign-off figure)
   * - ``signoff_9ea1d78.rst``, section Release run
     - d0118cf (release 1.0), on the build of 9ea1d78
     - whole sign-off with ``--release``, faults, own checks
     - +0.418 ns (sign-off)
     - 0 ns
     - +0.094 ns (shift), +0.103 ns (func)
     - 0
     - deck clean; 7 of 7 faults caught; SIGNOFF PASS
     - 430,764 um\ :sup:`2` placed (sign-off figure)
   * - ``handoff_sdc.rst``
     - bc045ae, on a build of the flow inputs of 9ea1d78
     - hand-off SDCs written and checked
     - +0.419 ns (own extraction, register paths)
     - not recorded
     - +0.068 ns (shift, own SDC), +0.103 ns (func)
     - not recorded
     - not recorded
     - not recorded
   * - ``placement_dataflow.rst``
     - 9ea1d78 (diagnosis); trials B to S8 and R6 on working copies of the flow of dea17b3 to 1a3c58a
     - global placement and global route (trials)
     - -0.059 to -0.430 ns (global route)
     - not recorded
     - +0.061 to +0.104 ns (global route)
     - 0
     - not routed
     - wire of the route guides 1,670,883 to 1,753,297 um
   * - ``signoff_4d36e20.rst``
     - 4d36e20 (clean checkout)
     - detailed route; stopped in the ECO stage (RSZ-0074)
     - +0.106 ns (own extraction)
     - 0 ns
     - +0.045 ns (own extraction, func)
     - 0
     - 0 router violations, no antenna net; no sign-off
     - routed wire 1,712,159 um
   * - ``signoff_602ecd0.rst``
     - 895d6f5, resumed at 602ecd0 (clean checkout)
     - GDS, whole sign-off, own checks
     - +0.388 ns (sign-off)
     - 0 ns
     - +0.097 ns (every mode)
     - 0
     - 0 router violations, deck clean, no antenna net; SIGNOFF FAIL on the power goal (136.35 mW), listed as pending
     - 414,335 um\ :sup:`2` placed (sign-off figure)
   * - ``signoff_602ecd0.rst``, section Release run
     - 3e34a5e, on the build of 602ecd0
     - whole sign-off with ``--release``, faults, own checks
     - +0.388 ns (sign-off)
     - 0 ns
     - +0.097 ns (every mode)
     - 0
     - 7 of 7 faults caught, record compared; SIGNOFF FAIL on the pending power goal
     - 414,335 um\ :sup:`2` placed (sign-off figure)
   * - ``signoff_596360a.rst``, section Development builds (G2)
     - 47a8a70 with the flow of 1f3488d (development build)
     - global route
     - +0.031 ns (global route)
     - 0 ns
     - +0.113 ns (global route)
     - 0
     - not routed; the core grew to 2,984.02 x 1,493.28 um, over the outline
     - 334,681 um\ :sup:`2` synthesized
   * - ``signoff_596360a.rst``, section Development builds (G3)
     - e1b2765 (development build)
     - global route; placement power
     - +0.032 ns (global route)
     - 0 ns
     - +0.103 ns (global route)
     - 0
     - not routed; 57.72 mW at the clock tree without ``macro_mw``, against 68.81 mW for 602ecd0
     - 334,681 um\ :sup:`2` synthesized
   * - ``signoff_596360a.rst``, section Development builds (P9)
     - 6ba4302 (clean clone, development)
     - GDS, whole sign-off without ``--record``, own checks
     - +0.403 ns (sign-off)
     - 0 ns
     - +0.071 ns (func)
     - 0
     - SIGNOFF FAIL on clocks (185 ps on ten clock pins), electrical (one macro pin at 1.535 ns, the ECO route rejected) and the stale pending row; power 125.37 mW
     - 413,303 um\ :sup:`2` placed (sign-off figure)
   * - ``signoff_596360a.rst``
     - 596360a (clean checkout, one run)
     - GDS, whole sign-off with ``--record``, own checks
     - +0.445 ns (sign-off)
     - 0 ns
     - +0.071 ns (func)
     - 0
     - SIGNOFF FAIL on electrical: one SRAM address pin at 1.502 ns of 1.5 ns, the ECO rejected on a marker inside a resized flop; every goal met, power 125.27 mW
     - 413,296 um\ :sup:`2` placed (sign-off figure)
   * - ``signoff_596360a.rst``, section Verdict
     - 7ff0f3d, ECO stage alone on the routed database of 596360a
     - ECO
     - +0.445 ns (own extraction)
     - 0 ns
     - +0.071 ns (own extraction)
     - 0
     - eco kept, 0 router violations, no new design-rule violation; the pin at 0.261 ns
     - not measured
   * - ``signoff_f6da2be.rst``
     - f6da2be (clean checkout, one run), record 9e93360
     - GDS, whole sign-off with ``--record``, then ``--release``, own checks
     - +0.445 ns (sign-off)
     - 0 ns
     - +0.071 ns (func)
     - 0
     - SIGNOFF PASS, 29 passed (record) and 31 passed (release, 11 faults); eco kept; power 125.27 mW
     - 413,313 um\ :sup:`2` placed (sign-off figure)
   * - ``signoff.rst``, section Register clock gates
     - 7ab31f4 and three earlier drafts (development builds)
     - global route; clock report and placement power
     - +0.097 ns (global route)
     - 0 ns
     - +0.105 ns (global route)
     - 0
     - not routed; ``clk_samp`` skew 0.436 ns and ``shift`` insertion 3.168 ns on placement parasitics; 56.33 mW at the clock tree without ``macro_mw``, against 57.72 mW for f6da2be
     - 331,618 um\ :sup:`2` synthesized
   * - ``signoff.rst``, section ECO
     - 7ab31f4 (clean checkout, one run)
     - ECO, stopped
     - +0.401 ns (own extraction)
     - 0 ns
     - +0.084 ns (own extraction)
     - 0
     - the ECO's antenna round stopped on DPL-0033 while the routed nets were held; fixed in 30467e4, whose ECO stage then ended ``eco kept`` on this routed database
     - not measured
   * - ``signoff.rst``
     - 1152f1c (clean checkout, one run), record 1d2a6fd
     - GDS, whole sign-off with ``--record``, own checks
     - +0.400 ns (sign-off)
     - 0 ns
     - +0.067 ns (shift)
     - 0
     - SIGNOFF PASS, 29 passed; eco kept (5 cells, 16 nets); power 123.96 mW
     - 411,876 um\ :sup:`2` placed (sign-off figure)
   * - ``signoff.rst``
     - 1d2a6fd, release run in the build of the record run
     - sign-off with ``--release``, own checks
     - +0.400 ns (sign-off)
     - 0 ns
     - +0.067 ns (shift)
     - 0
     - SIGNOFF PASS, 31 passed (faults 13 of 13, record 16 of 16)
     - 411,876 um\ :sup:`2` placed (sign-off figure)
   * - ``eco_release12.rst``, section Start database
     - 1d2a6fd, rebuilt by ``make start`` (9 threads)
     - GDS of release 1.1, ``--only placement,routing``
     - not timed
     - not timed
     - not timed
     - 0
     - 40,599 cells, 1,712,216 um, 316,382 vias, as the record
     - 411,876 um\ :sup:`2` placed (sign-off figure)
   * - ``eco_release12.rst``, sections Edits and Routes
     - 37bef65, 6b29b07, 51190ca, 14319b4, 87446e0 and 3449ce8, the last two with the named freed nets (development trials on the start)
     - ECO edits and route; routed clean in trials 6 and 7
     - -1.258 ns (own extraction, trial 7)
     - -5.005 ns
     - -0.026 ns (own extraction, trial 7)
     - 0
     - 937 cells added, none moved; trials 1 to 5 left 3 to 27 met1 shorts at the register file's read multiplexer, trials 6 and 7 none
     - not measured
   * - ``repairs.rst``, trials
     - 32d5008 (readback alone), development build
     - GDS, whole sign-off
     - +0.479 ns (sign-off)
     - 0 ns
     - +0.075 ns
     - 0
     - SIGNOFF FAIL only on ``rtl`` (the RTL had moved on) and ``record``; wire 1,719,392 um, power 123.85 mW
     - 415,880 um\ :sup:`2` placed (sign-off figure)
   * - ``repairs.rst``, trials
     - eca4340 (epoch flag banks alone), development build
     - detailed route
     - not timed
     - not timed
     - not timed
     - 0
     - 0 router violations; wire 1,820,860 um
     - 361,562 um\ :sup:`2` synthesized
   * - ``repairs.rst``, development run
     - layout of 1c7db2f, sign-off configuration of ebe5240, development build
     - GDS, whole sign-off
     - +0.487 ns (sign-off)
     - 0 ns
     - +0.067 ns
     - 0
     - SIGNOFF FAIL on ``electrical`` (two pins of one ECO buffer chain at 1.613 ns) and ``record``; wire 1,835,412 um, power 124.26 mW
     - 454,393 um\ :sup:`2` placed (sign-off figure)
   * - ``repairs.rst``, first record run
     - ebe5240 (clean checkout), stopped
     - GDS, sign-off up to ``rtl``
     - not recorded
     - not recorded
     - not recorded
     - 0
     - ``gatesim`` failed on the held-row check of the SRAM model at the first edge; run stopped
     - not recorded
   * - ``repairs.rst``, record run
     - bbfb8cc (clean checkout)
     - GDS, whole sign-off with ``--record``, own checks
     - +0.300 ns (sign-off)
     - 0 ns
     - +0.078 ns (shift)
     - 0
     - SIGNOFF PASS, 29 passed; own checks 2 of 9 failed (clock report: clk_sub skew 0.843 ns, scan_clk insertion 3.591 ns; four-state simulation of the final netlist); power 124.36 mW, wire 1,816,925 um
     - 455,428 um\ :sup:`2` placed (sign-off figure)
   * - ``clock_flag_gates.rst``
     - 950294a on the placement of bbfb8cc
     - clock tree, then routed database without the ECO
     - +0.092 ns (global route)
     - 0 ns
     - +0.116 ns (global route)
     - 0
     - clock report met every limit (clk_sub skew 0.391 ns, shift insertion 3.011 ns); the ECO was rejected on 2 new design-rule violations
     - not measured
   * - ``repairs.rst``, second record run
     - 11d4d3b (clean checkout)
     - GDS, whole sign-off with ``--record``, own checks
     - +0.427 ns (sign-off)
     - 0 ns
     - +0.074 ns (func)
     - 0
     - SIGNOFF PASS, 29 passed; own checks 1 of 9 failed (clock report: clk_sub skew 0.697 ns); power 124.16 mW, wire 1,807,904 um
     - 454,209 um\ :sup:`2` placed (sign-off figure)
   * - ``repairs.rst``, four interface statements corrected
     - RTL of 11d4d3b, probe of this change
     - zero-delay simulation of the RTL (probe ``tests/cases/interface_figures/run.sh``)
     - not timed
     - not timed
     - not timed
     - not routed
     - samples lost at a ``samp_rst_n`` fall: at most 23 with zero delay, 24 with the FIFO's start held one edge
     - not measured
   * - ``clock_trim.rst``
     - cbd3e0a to detailed route, ECO of 44911f0 (development build)
     - GDS, extraction, clock report
     - +0.420 ns (flow's extraction)
     - 0 ns
     - +0.071 ns (flow's extraction)
     - 0
     - ECO kept, 0 router violations; clock report met every limit at both corners (clk_sub skew 0.494 ns slow, 0.229 ns fast; first trim version 0.733 ns)
     - not measured
   * - ``repairs.rst``, third record run
     - 44911f0 (clone of 062c089 fast-forwarded before the ECO stage)
     - GDS, whole sign-off with ``--record``, own checks
     - +0.427 ns (sign-off)
     - 0 ns
     - +0.069 ns (func, shift and capture)
     - 0
     - SIGNOFF PASS, 28 passed (lock not applicable in the clone); own checks 9 of 9 passed (clk_sub skew 0.494 ns slow, 0.229 ns fast); power 124.20 mW, wire 1,807,858 um
     - 454,317 um\ :sup:`2` placed (sign-off figure)
   * - ``repairs.rst``, section Release runs of the third layout
     - 4930a7a, on the build of 44911f0
     - whole sign-off with ``--release``, faults, own checks
     - +0.427 ns (sign-off)
     - 0 ns
     - +0.069 ns (func, shift and capture)
     - 0
     - SIGNOFF PASS, 31 passed; 14 of 14 faults caught, record compared; own checks 9 of 9 passed; mutants 90% and 90% on the design's own bench
     - 454,317 um\ :sup:`2` placed (sign-off figure)
   * - ``repairs.rst``, section Release runs of the third layout
     - bd83be2 (release 1.3), on the build of 44911f0
     - whole sign-off with ``--release``, faults, own checks
     - +0.427 ns (sign-off)
     - 0 ns
     - +0.069 ns (func, shift and capture)
     - 0
     - SIGNOFF PASS, 31 passed; 15 of 15 faults caught, ``occ_capture_early`` among them; own checks 9 of 9 passed with the capture pulses placed
     - 454,317 um\ :sup:`2` placed (sign-off figure)
   * - ``own_checks.rst``, section Capture pulse placement
     - 2e59e10, on the final netlist and delays of 44911f0
     - clock controller simulation, RTL and final netlist
     - not timed
     - not timed
     - not timed
     - not routed
     - capture pulses on edge 6, or 7 for falls up to 3.884 ns before a ``clk_sub`` edge (slow corner); mutant 107 fails the check
     - not measured
   * - ``xcheck_release13.rst``
     - c5cd95a on the placement of bbfb8cc
     - scan stitch only, four-state simulation of the bbfb8cc final netlist
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not measured
