Closure of the clean-checkout misses
====================================

The clean-checkout run of commit fae96df (``signoff_fae96df.rst``) ended SIGNOFF FAIL with clocks and electrical failed and drc open, two own checks missed, and its ECO interrupted. Each class below was fixed at its cause and judged at the earliest stage that shows it. The first figures after the fixes come from the clean-checkout run of commit 29abfd9, finished from commit fdff80a in the same clone (``signoff_29abfd9.rst``), whose ECO rewired clock trunks. Two more classes followed from it and from the run of 32d9b61 (``signoff_32d9b61.rst``): a slew pin that the repair at global route missed, and a net that diodes could not cure. The last column of each table is the clean-checkout run of 9ea1d78 (``signoff_9ea1d78.rst``), which gave SIGNOFF PASS with every own check passing and became release 1.0.

Clock edges at the controllers' registers
-----------------------------------------

Sign-off measured 22 register clock pins at 179 ps at the typical corner, against 150 ps::

    slew/func/tt_025C_1v80  fail  179.28 ps (at most 150), occ_samp.capture_count[1]_reg/CLK; 22 of 4769 pins over

They were the registers of the three root controllers, which a ``clkbuf_2`` beside them drove. The clock-tree stage now gives them a ``clkbuf_8`` (commit 081eca3).

.. list-table::
   :header-rows: 1

   * - Figure
     - fae96df
     - 29abfd9
     - 9ea1d78
   * - slowest register clock edge, typical corner
     - 179 ps at 22 pins
     - 148 ps at ``u_subband_path.u_buffer_usb.fmt_data[27]_reg/CLK``, no pin over; clocks passes (27 of 27 items)
     - 140 ps at ``u_subband_path.u_buffer_usb.fmt_data[20]_reg/CLK``, no pin over; clocks passes (27 of 27 items)

Slew and capacitance
--------------------

With the ECO rejected, the routed layout of fae96df had 49 pins over their slew limit and 7 over their capacitance limit::

    slew/func/ss_100C_1v60          fail  49 pins over; worst _61196_/A 1.861 ns (at most 1.5)
    capacitance/func/ss_100C_1v60   fail  7 pins over; worst u_subband_path.u_histogram_lsb_im.address_valid_reg/Q 142.9 fF (at most 115.4)
 The repair at global route had worked to the limits themselves on global-route parasitics, which the extraction exceeded by up to 24%. It now repairs with a 25% margin on both limits (``ROUTE_DESIGN_MARGIN``, commit f7bd38d), so that the routed database passes before any ECO.

.. list-table::
   :header-rows: 1

   * - Figure
     - fae96df
     - 29abfd9
     - 9ea1d78
   * - slew pins over their limit, sign-off
     - 49
     - 0 (electrical passes, 28 of 28 items; worst 0.879 ns of 1.5 at the slow corner)
     - 0 (28 of 28 items; worst 0.858 ns of 1.5)
   * - capacitance pins over their limit, sign-off
     - 7
     - 0
     - 0
   * - pins over the limits with the margin, global route
     - not recorded
     - 0
     - 0
   * - pins over the limits before the ECO, flow extraction
     - 49 and 7 (the layout that sign-off judged)
     - 1 (``u_subband_path.u_buffer_usb.fmt_data[27]_reg/SCE``, 1.53 ns against 1.5 ns, on a net that a routed antenna diode slowed)
     - 0 (``eco made no edits``); see the slew pin below

DRC npc.2
---------

The kit's deck found npc.2 in 22 places, each an ``and2_0`` beside an ``o21ai_0``, an ``a311oi_1`` or a decap cell. The ``and2_0`` is kept out of synthesis and repair (``DONT_USE_CELLS``, commit 59382dd). Synthesis had mapped 545 of them and now maps those gates to ``and2_1``, which has the same area, so the count and area of the synthesized netlist are unchanged (36,904 cells, 333,805 um\ :sup:`2`).

.. list-table::
   :header-rows: 1

   * - Figure
     - fae96df
     - 29abfd9
     - 9ea1d78
   * - drc, sign-off
     - npc.2 in 22 places
     - no npc.2; 16 minimum-area shapes (m3.6, m4.4a) on clock trunk nets that the ECO rewired (see ECO stage)
     - clean (3 of 3 items; density not checked)

ECO stage
---------

``eco_route.rst`` gives the cause of the router's stop on a reset pin (DRT-1231) and its fix: two nets of the routed database had a wire end on their own pin exactly on a global-route cell line. The stage strips such nets, routes in a process of its own, keeps the ECO only with no router violation and no antenna net, and says in ``reports/eco_result.txt`` which it did. A routed database that needs no repair is passed on unchanged. In the run of 29abfd9 the stage stopped on no pin, added one buffer for one slew pin (1.53 ns against 1.5 ns, slowed by a diode of the routed antenna repair), routed clean after two antenna rounds and said ``eco kept``. Sign-off then found ten clock trunk nets near the south edge open, and 16 minimum-area shapes on trunk nets, which failed routing, lvs, parasitics and drc. The routed database before the ECO passes the same routing check, so the ECO's route rewired nets that it was not given (the trap that ``signoff help closing`` names for ECOs: the router also moves neighbours and the clock trunks). Commit b0dc888 rejects an ECO whose route changes the wire of any net that the ECO did not change. With it the layout of that run would have kept the one slew pin over its limit, so the pin was fixed before routing (next section). In the runs of 32d9b61 and 9ea1d78 the routed database needed no repair and the stage said ``eco made no edits``, so the signed layout is the detailed route's. The guard has not yet had to reject an ECO in a whole run, and the ECO's route still rewires nets that it was not given; the guard catches that, it does not cure it.

.. list-table::
   :header-rows: 1

   * - Figure
     - fae96df
     - 29abfd9
     - 9ea1d78
   * - ECO stage
     - stopped on DRT-1231 and interrupted
     - ``eco kept``, 1 buffer; its route left 10 trunk nets open
     - ``eco made no edits``
   * - routing, lvs, parasitics, sign-off
     - pass (without the ECO)
     - fail: 10 open trunk nets
     - pass

The slew pin at the ECO
-----------------------

``route_resistance.rst`` gives the cause of the one pin over its slew limit before the ECO of 29abfd9: the flow estimated wires with the platform's layer resistance, which matches the kit's minimum-RC rules, so every repair before the ECO judged the slow corner with the fast corner's wire resistance (met1 and met2 at 0.893 ohm/um against 1.665). The last repair round at global route now takes each corner's resistance from its extraction rules and cuts nets still over 1.125 ns into runs of at most 600 um (commits a87c905 and f0d8b1f). The net of that pin read 0.35 ns at global route after the fix, against 1.09 ns before, and the routed databases of 32d9b61 and 9ea1d78 had no pin over its limits on the flow's extraction.

Antenna nets that diodes cannot cure
------------------------------------

The run of 32d9b61 failed antenna on ``net115``, 1.4 mm from the ``scan_in[5]`` buffer on the west edge to the first flop of its chain, over its ratio with 33 diodes after three rounds (``signoff_32d9b61.rst``)::

    fail nets: 1 nets break an antenna rule: net115 on met3 at u_axi_regs.coef_data[18]_reg/SCD
    (ratio 12305.31, at most 8872.64)

No repair before routing limited a net's length, and diodes lift the kit's side-area ratio only slowly (2,609 with the first diode, 11,600 at about 52). Commit 3c59393 buffers every net over 1000 um in the first repair at global route, before timing repair and the diodes, and allows five antenna rounds after detailed route.

.. list-table::
   :header-rows: 1

   * - Figure
     - 32d9b61
     - 9ea1d78
   * - antenna nets after detailed route (rounds)
     - 1 after 3 rounds (35, 6, 2, 1)
     - 0 after 3 rounds (27, 6, 1, 0)
   * - antenna nets at the end of global route
     - 1 (``net2604``)
     - 0
   * - buffers of the first repair at global route
     - not recorded
     - 318 in 295 nets
   * - diodes in the final netlist
     - 2,632
     - 2,097
   * - nets over 600 um with ten diodes or more
     - 85 (most 54)
     - 59 (most 55, on a two-pin net of 925 um)
   * - setup slack at sign-off, slow corner
     - +0.409 ns
     - +0.418 ns
   * - antenna, sign-off
     - fail, 1 net
     - pass

Skew of clk_sub
---------------

The own clock report measured 0.815 ns of skew in ``clk_sub`` (2.420 to 3.235 ns), against 0.6 ns. The latest pin was ``u_subband_path.u_buffer_lsb.u_sram.u_macro/clk0``, whose branch the tree stage had padded with four ``clkinv_2`` because placement parasitics showed it early. Extracted, its hub inverter took 0.862 ns where placement parasitics had given 0.405 ns, since the routed wire detours around the macros::

    7    0.256    0.339    0.862   17.638 v clk_sub_trunk_inverter_196/Y (sky130_fd_sc_hd__clkinv_16)

Two fixes were tried. A fence for the subband logic (``placement_fence.rst``) left global route with 40 overflows and was taken out. The second, kept, balances the taps again after a first global route (``flow/clock_rebalance.tcl``): it takes delay out of the latest taps and pads the others to the new latest, on the parasitics of the routed lengths::

    Lowering round 6: latest clk_samp tap 2.460 ns
    Lowering round 6: latest clk_sub tap 2.757 ns
    Removed 89 delay cells from the latest taps
    Clock taps of clk_samp: 44 from 2.337 to 2.548 ns
    Clock taps of clk_sub: 25 from 2.679 to 2.826 ns

.. list-table::
   :header-rows: 1

   * - Figure
     - fae96df
     - 29abfd9
     - 9ea1d78
   * - clk_sub skew, extracted, slow corner
     - 0.815 ns
     - 0.486 ns
     - 0.289 ns
   * - clk_samp skew
     - 0.202 ns
     - 0.470 ns
     - 0.215 ns
   * - worst insertion, every mode
     - 3.352 ns (shift)
     - 2.916 ns (func and capture, clk_sub)
     - 2.841 ns (shift, scan_clk); 2.719 ns in func and capture (clk_sub)
   * - capture against functional
     - 0.000 ns
     - 0.000 ns
     - 0.000 ns

Four-state reset simulation
---------------------------

``scan_out[2]`` and ``scan_out[6]`` stayed unknown after reset in functional mode, because chains 2 and 6 ended on data flops without reset. The check was left as it is. The scan stitch now ends every chain on the nearest flop with a reset pin of its last domain (commit c9525d1). The ``aclk`` domain resets synchronously and has no reset pins, so a chain that ends there keeps its last flop. No RTL changed::

    Chain 0 ends on u_sample_path.u_resampler.history\[19\]_reg, moved from position 576 of 593
    Chain 1 ends on u_sample_path.u_resampler.history\[23\]_reg, moved from position 282 of 593
    Chain 2 ends on u_sample_path.u_separator.valid2_reg, moved from position 465 of 593
    Chain 6 ends on u_subband_path.u_histogram_usb_re.address_valid_reg, moved from position 570 of 592
    Moved 4 flops with reset to the ends of their chains

.. list-table::
   :header-rows: 1

   * - Figure
     - fae96df
     - 29abfd9
     - 9ea1d78
   * - four-state simulation of the final netlist
     - ``scan_out[2]`` and ``scan_out[6]`` unknown
     - passes: 15,580 checks, no error
     - passes: 15,580 checks, no error

Hold in shift
-------------

Sign-off found +0.003 ns of hold in ``shift`` at the fast corner, on the path from ``u_sample_fifo.write_gray[1]_reg`` to its synchronizer's first stage in ``clk_sub``. In ``shift`` every domain runs on ``scan_clk``, so the paths between domains are timed there and in no other mode, and no repair stage timed them. The clock-tree stage now repairs hold in ``shift`` and then in ``capture``, one session a mode, with a margin of 0.1 ns (``flow/hold_mode.tcl``)::

    shift hold before repair
      fast  worst slack    0.023 ns  total negative     0.000 ns
    [INFO RSZ-0032] Inserted 11 hold buffers.
    shift hold after repair
      fast  worst slack    0.102 ns  total negative     0.000 ns

.. list-table::
   :header-rows: 1

   * - Hold at the fast corner, sign-off
     - fae96df
     - 29abfd9
     - 9ea1d78
   * - func
     - +0.046 ns
     - +0.115 ns
     - +0.103 ns
   * - shift
     - +0.003 ns
     - +0.026 ns
     - +0.094 ns
   * - capture
     - +0.042 ns
     - +0.115 ns
     - +0.103 ns

Hold in ``shift`` ended at +0.026 ns at sign-off in the run of 29abfd9, against +0.102 ns after the repair on placement parasitics, and at +0.094 ns in the run of 9ea1d78. The global-route and detailed-route stages repair only the functional mode, so the margin of ``shift`` and ``capture`` rests on the clock-tree stage's 0.1 ns alone. Release 1.1 repairs hold in ``shift`` and ``capture`` at global route too, one session a mode with the routed lengths and the same margin (``flow/hold_mode.tcl``), and its clean-checkout run of 602ecd0 ended +0.097 ns in every mode (``signoff_602ecd0.rst``).

Placement of the subband logic
------------------------------

Placement by wirelength puts the subband logic in the south centre, and 270 macro inputs needed a buffer at the pin because their drivers sat more than 100 um away. The fence of ``placement_fence.rst`` moved the logic east but spread it thinly, and made the figures worse. Without a fence the run of 29abfd9 gives:

.. list-table::
   :header-rows: 1

   * - Figure
     - fae96df
     - fence (12e70c0)
     - 29abfd9
     - 9ea1d78
   * - macro inputs buffered at the pin
     - 270
     - 326
     - 269
     - 269
   * - global-route wirelength, first route
     - 2,631,425 um
     - 3,220,416 um
     - 2,628,368 um
     - 2,628,368 um
   * - routed wirelength
     - 1,937,440 um
     - not routed
     - 1,935,605 um
     - 1,937,828 um
   * - power, sustained workload
     - 139.8 mW
     - not routed
     - 139.8 mW
     - 140.1 mW
   * - worst setup slack, slow corner
     - +0.349 ns
     - not routed
     - +0.463 ns
     - +0.418 ns

The logic still sits away from the macros that it feeds. Each subband macro has its write port on the south edge and its read port on the north edge, so logic in one strip is far from one of the two ports, and a fence for each macro's channels or timing-driven placement was not tried. Release 1.1 mirrors the middle row so that each pair of write ports faces one channel, fixes the registers on macro pins beside them during placement and keeps column 2 free for the resampler (``placement_dataflow.rst``). Its clean-checkout run of 602ecd0 buffered 17 macro inputs at the pin.
