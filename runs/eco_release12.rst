ECO of release 1.2, trials
==========================

Release 1.2 is one ECO on the routed database of release 1.1: the threshold readback as a functional patch, padding of the transfers between ``aclk`` and ``clk_samp`` for the phase window, and spare cells. This record covers the trials of the ECO on the start database. No clean-checkout record run of release 1.2 has been made, and the release is not signed off.

Start database
--------------

``make start`` rebuilt the routed database of release 1.1 from commit 1d2a6fd with 9 threads in ``build/start``, in 54 minutes. Its own ECO stage ended as in the record (``eco kept: 5 cells changed (2 new, 3 resized, 0 removed ...), 16 nets rerouted``). The sign-off of release 1.1, run in that folder with ``--only placement,routing`` (``make start-figures``), read the same figures as the record of 1d2a6fd:

.. list-table::
   :header-rows: 1

   * - Figure
     - Record of 1d2a6fd
     - Rebuilt start
   * - Placed cells
     - 40,599
     - 40,599
   * - Routed wire
     - 1,712,216 um
     - 1,712,215.895 um
   * - Vias
     - 316,382
     - 316,382

``make own-aclk-window`` on the start gave the window of release 1.1, 0.095 ns early to 0.134 ns late at the fast corner and 0.360 ns to 0.453 ns at the slow one. At the fast corner 188 of the 416 hold ends from ``aclk`` to ``clk_samp`` and 9 of the 476 from ``clk_samp`` to ``aclk`` had less than 0.25 ns, and 92 more from ``aclk`` to ``clk_samp`` had less than 0.30 ns.

Edits
-----

The edits ran in the ECO stage of ``flow/eco.tcl`` on the start, in place of its repair (``flow/eco/edits.tcl``). Figures are from the third trial (``reports/eco_edits.txt``, ``eco_added.txt``, ``eco_patch_cells.txt`` and ``eco_window.txt`` of ``build/eco_try``):

.. list-table::
   :header-rows: 1

   * - Added cells
     - Count
     - What
   * - Patch
     - 188
     - 68 scan flops (67 ``sdfxtp_1`` in ``aclk``, one ``sdfrtp_1`` toggle in ``clk_sub``), 96 AND-OR gates into the copy and the read data, the decode of both words and one scan enable buffer. The test of the write state for equivalence (section Checks on the unrouted edits) adds two cells, 190 in all
   * - Spares
     - 429
     - 411 spares and 18 tie cells in 18 clusters (``doc/plan.rst``, section Spare cells)
   * - Repair
     - 10
     - design-rule and setup buffers on the patch's nets, with every start cell held
   * - Padding
     - 309
     - hold buffers on the transfers between ``aclk`` and ``clk_samp``, against a hold uncertainty of 0.32 ns between the two clocks

Every new cell took fill clear of the kept met1 wires, at most 248.5 um from where it was wanted, with a free site on each side. No start cell was moved, resized or removed (``moved_cells 0``, ``resized_cells 0``, ``removed_cells 0``). The scan stitching put the 68 new flops into the chains of their domains and cut the chains again to 603 flops each and one of 602, with 99 scan pins rewired. The repair's estimate of the window after the padding, with the routed parasitics of the start and estimates for the new wires, was 0.340 ns early and 0.400 ns late at the fast corner. The worst setup slack stayed at +0.401 ns and the worst hold slack was +0.084 ns.

Routes
------

The route held every unchanged net as special wiring and routed the changed ones. The stage fails on any router or new design-rule violation in release 1.2. The first five trials did not route clean, and the sixth did:

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Result
   * - 1
     - margin 0.35 ns (330 padding buffers), 20 iterations, no new start
     - 5 met1 shorts left after 20 iterations, at pins of the read multiplexer of ``u_axi_regs`` (``_32625_``, an ``a222oi_1``, between ``u_axi_regs.usb_phase[27]`` and the held ``net457``, and ``_32725_`` between ``usb_rate[49]`` and ``_22556_``)
   * - 2
     - one scan enable buffer for the new ``aclk`` flops in place of several enable nets of about 100 pins, a free site beside each new cell, two new starts
     - 5 shorts after the first route, 7 after the new starts, then worse in the antenna rounds
   * - 3
     - margin 0.32 ns (309 padding buffers), held nets named by a stalled short freed with the guides of the start
     - 27 shorts after three antenna rounds; the freed nets stopped the router with DRT-0218, since the start's guides miss pins that the start's antenna repair added
   * - 4
     - freeing ahead of the antenna repair, guides made by an incremental global route
     - 3 shorts after the first route, 9 after a new start; OpenROAD crashed in ``GlobalRouter::addDirtyNet`` when the route session reconnected a freed net's pin
   * - 5
     - the edits session strips, besides the changed nets, every other input net of a start cell with four inputs or more that a changed net reaches (1,397 nets, 1,887 stripped in all), so that the incremental global route gives them guides
     - the route stopped at once on DRT-0155: a guide of ``net1256`` on met5, outside the signal layers met1 to met4, which the guides made from the start's wires carry for nets routed on met5
   * - 6
     - six named nets of the start freed in the edits session (below)
     - routed clean: 0 router violations, 0 antenna nets, 0 rewired nets, 0 new design-rule violations; timing short (below)
   * - 7
     - as trial 6, with design rules repaired again after the padding is placed and the scan links repaired against 0.1 ns
     - routed clean again after three antenna rounds; one scan hold buffer added, none by the second repair of design rules; timing short (below)

Every short lies at a pin of the register file's read multiplexer. Each padded net is the output of a shadow register, which also drives that multiplexer, so the padding reroutes the whole net, and its new access to the multiplexer's pin meets the held wire of the neighbouring pin. Trial 5 would also have rerouted 1,397 nets that the ECO does not change, against the rule that unchanged nets keep their wires.

Trial 6 freed only six nets of the start, those that the stalled shorts of trials 1 to 4 named (``_22556_``, ``net457``, ``_01240_``, ``_22865_``, ``net225`` and ``net527``, the setting ``ECO_FREE_NETS``). In the edits session a pin of each is connected again, so that the incremental global route makes it guides on the signal layers, and it is stripped with the changed nets (496 in all). The route then ended with 0 router violations after the first route and two antenna rounds, 0 antenna nets, 0 rewired nets that the ECO had not changed and 0 new design-rule violations against the start (``eco_violations.txt``). The ECO's own extraction of that layout timed it short, though:

.. list-table::
   :header-rows: 1

   * - Corner
     - Before the ECO
     - After the route of trial 6
   * - slow, setup
     - +0.401 ns
     - -1.709 ns (TNS -3.407 ns), at ``u_sample_config.u_usb_phase.q[14]_reg/D``
   * - fast, hold
     - +0.095 ns
     - -0.057 ns, at ``u_threshold_readback.u_toggle_sync.stage1_reg/SCD``

The setup miss is a padding delay cell (``hold2101``, ``dlygate4sd3_1``) that the placer put far from its load, where it drove 0.72 pF with a 10.6 ns edge. The hold miss is the new scan link into the toggle synchronizer, which the repair estimated above the 0.05 ns margin of the scan pass. Trial 7 therefore repaired design rules again after the padding was placed, and repaired the scan links against the flow's hold margin of 0.1 ns. It routed clean too, with setup at -1.258 ns (TNS -5.005 ns) and hold at -0.026 ns by the ECO's own extraction. The second repair of design rules added nothing: in the ECO session the new nets carry no parasitics until they are routed, so the long net behind a distant delay cell shows neither its load nor its slew. The next attempt is to estimate the new nets from their placement before that repair, or to keep each padding cell within a short distance of its load, and to repeat the scan repair on the extracted layout. No further trial was run in this session, and release 1.2 has no sign-off run.
 Trials 3 and 4 freed such neighbours in the route session, where the global route is not set up. Trial 6 frees them in the edits session instead, where the incremental global route runs.

Checks on the unrouted edits
----------------------------

The edits were finished without a route (``flow/finish.tcl`` on the edits database) and judged by the release's sign-off configuration with ``-D flow=build/eco_try``, in three rounds:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - structure
     - pass, 7 of 7, the spares and their ties included
   * - crossings
     - pass, 17 of 17, the toggle as a synchronizer and the thresholds as qualified data
   * - gatesim
     - pass, 24 of 24: the twelve runs of the release 1.1 bench on the resynthesized netlist and on the patched one. The readback bench is an extra bench, which gatesim does not run, so it has run on the RTL alone
   * - rtl
     - pass, 7 of 7 in 315 s
   * - frozen
     - failed first on the 48 spare flops as new clock sinks and on ``FILLER_*`` in ``except``, which matched no change. With the spare flops listed in ``except`` in place of the fill, it passed, 9 of 9, with 116 changes allowed in ``clock_tree``
   * - equiv
     - failed on ``u_axi_regs.s_axi_bresp[0]_reg``. The patch tested the collect state by bit 0 of the one-hot write state, then by bit 0 with the four other bits low, and both failed, because the netlist of the patched RTL takes the response with bit 0 high and bits 2 to 4 low. With that test (edited into the finished database), equiv passed, 6 of 6, and ``flow/eco/patch.tcl`` now makes it

``make own-scan-sim`` on the finished edits flushed all eight chains (``scan_sim: 8 passed, 0 failed``), once ``scripts/scan_sim.sh`` left the 48 spare flops, which wait on no chain, out of its count of the netlist's scan flops. The other own checks and the timing, layout and deck checks need the routed layout and were not run.
