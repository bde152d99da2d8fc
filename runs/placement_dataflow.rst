Placement and macro data flow of release 1.0
============================================

Release 1.0 (commit 9ea1d78) places its eight SRAM macros in two rows of five columns, all upright, with a soft blockage 60 um deep on every side of every macro, and places the cells for wire length alone (``flow/global_place.tcl``, density 0.50, no timing). This record measures how far each macro pin lies from the logic that drives or takes it, in the build of the clean-checkout run of 9ea1d78, before the placement of release 1.1 was changed. Every figure comes from that run's databases, read again with the scripts named below.

Distances at the pins
---------------------

``scripts/macro_dataflow.tcl`` takes every connected signal pin of each macro. For an input it gives the Manhattan distance from the pin to the register or gate that drives it, followed back through buffers and inverters. For an output it gives the distance to the farthest register or gate that it reaches. Port 0 is the read-write port (``addr0``, ``din0``, ``wmask0``, ``csb0``, ``web0``, ``dout0``) and port 1 the read port (``addr1``, ``csb1``, ``dout1``). The distances are those of the global placement (``4_1_global_place.odb``), before any repair buffer. The last column counts the inputs that the global-route stage buffered beside the pin (``6_1_global_route.odb``), because their driver lay more than 100 um away (``MACRO_INPUT_REACH``).

.. list-table::
   :header-rows: 1
   :widths: 30 8 8 10 12 12 12

   * - Macro
     - Pins
     - Count
     - Median (um)
     - Maximum (um)
     - Over 100 um
     - Buffered at the pin
   * - coefficient bank 0, port 0 in
     - 46
     - 
     - 1,599.6
     - 1,795.3
     - 46
     - 46
   * - coefficient bank 0, port 1 in
     - 9
     - 
     - 598.6
     - 633.5
     - 6
     - 6
   * - coefficient bank 0, port 0 out
     - 32
     - 
     - 348.9
     - 620.4
     - 32
     - 
   * - coefficient bank 1, port 0 in
     - 46
     - 
     - 1,056.3
     - 1,252.0
     - 43
     - 43
   * - coefficient bank 1, port 1 in
     - 9
     - 
     - 87.0
     - 223.1
     - 3
     - 3
   * - coefficient bank 1, port 0 out
     - 32
     - 
     - 264.2
     - 389.9
     - 20
     - 
   * - histogram USB re, port 0 in
     - 46
     - 
     - 352.5
     - 630.7
     - 25
     - 25
   * - histogram USB re, port 1 in
     - 9
     - 
     - 746.4
     - 1,132.7
     - 9
     - 9
   * - histogram USB re, port 1 out
     - 16
     - 
     - 304.7
     - 473.8
     - 15
     - 
   * - histogram USB im, port 0 in
     - 46
     - 
     - 289.3
     - 1,061.4
     - 25
     - 25
   * - histogram USB im, port 1 in
     - 9
     - 
     - 1,201.4
     - 1,526.9
     - 9
     - 9
   * - histogram USB im, port 1 out
     - 16
     - 
     - 263.6
     - 1,350.0
     - 13
     - 
   * - histogram LSB re, port 0 in
     - 46
     - 
     - 98.2
     - 359.8
     - 20
     - 10
   * - histogram LSB re, port 1 in
     - 9
     - 
     - 289.3
     - 555.5
     - 9
     - 9
   * - histogram LSB re, port 1 out
     - 16
     - 
     - 468.8
     - 502.9
     - 16
     - 
   * - histogram LSB im, port 0 in
     - 46
     - 
     - 86.5
     - 290.2
     - 9
     - 9
   * - histogram LSB im, port 1 in
     - 9
     - 
     - 597.8
     - 979.4
     - 9
     - 9
   * - histogram LSB im, port 1 out
     - 16
     - 
     - 479.4
     - 498.5
     - 16
     - 
   * - output buffer USB, port 0 in
     - 47
     - 
     - 369.4
     - 1,514.0
     - 36
     - 33
   * - output buffer USB, port 1 in
     - 10
     - 
     - 280.4
     - 666.4
     - 9
     - 8
   * - output buffer USB, port 1 out
     - 32
     - 
     - 228.1
     - 264.3
     - 31
     - 
   * - output buffer LSB, port 0 in
     - 47
     - 
     - 81.8
     - 1,012.8
     - 16
     - 16
   * - output buffer LSB, port 1 in
     - 10
     - 
     - 376.2
     - 804.4
     - 9
     - 9
   * - output buffer LSB, port 1 out
     - 32
     - 
     - 950.3
     - 1,020.4
     - 32
     - 

Of the 444 macro inputs, 283 had their driver more than 100 um away after global placement and 269 were buffered at the pin. The coefficient banks' read port and the histograms' write port (``dout0``) are not connected, because the banks read on port 0 alone at ``TAPS`` = 2 and the histograms read on port 1 alone.

Worst paths at placement
------------------------

With placement parasitics at the slow corner in functional mode (``4_3_detail_place.odb``, after the placement repairs), the worst path into and out of each macro keeps a wide margin, so the distances cost wire length, buffers and antenna diodes rather than timing. The worst path of the design at that stage runs inside the separator and the resampler.

.. list-table::
   :header-rows: 1
   :widths: 26 12 62

   * - Macro
     - Slack (ns)
     - Worst path
   * - bank 0 in, out
     - 8.664, 3.432
     - ``u_axi_regs.coef_toggle_reg`` to ``csb0``; ``dout0[28]`` to ``coefficient_even[28]_reg``
   * - bank 1 in, out
     - 9.121, 3.808
     - ``u_sample_config.active_bank_reg`` to ``csb0``; ``dout0[10]`` to ``coefficient_even[10]_reg``
   * - histogram USB re in, out
     - 5.294, 5.525
     - ``forward_written_reg`` to ``din0[14]``; ``dout1[9]`` to ``stored[9]_reg``
   * - histogram USB im in, out
     - 3.187, 3.739
     - ``forward_update_reg`` to ``din0[15]``; ``dout1[13]`` to ``stored[13]_reg``
   * - histogram LSB re in, out
     - 7.644, 5.208
     - ``forward_written_reg`` to ``din0[15]``; ``dout1[9]`` to ``stored[9]_reg``
   * - histogram LSB im in, out
     - 8.381, 5.215
     - ``forward_written_reg`` to ``din0[14]``; ``dout1[9]`` to ``stored[9]_reg``
   * - output buffer USB in, out
     - 10.326, 5.118
     - ``credits[5]_reg`` to ``csb1``; ``dout1[2]`` to ``fmt_data[2]_reg``
   * - output buffer LSB in, out
     - 10.744, 3.459
     - ``credits[1]_reg`` to ``csb1``; ``dout1[1]`` to ``fmt_data[1]_reg``

Placement and congestion
------------------------

``placement_dataflow_v10.png`` shows the detailed placement of the same build (``scripts/layout_boxes.tcl`` and ``scripts/layout_picture.py``). Registers carry their unit in their name, and a gate takes the unit of the registers and macros that it feeds where that is one unit. Light blue is the resampler, blue the rest of the sample path, dark blue the coefficient bank logic, orange the crossing FIFO, dark green the histograms, light green the output buffers and packers, other green the rest of the subband path, red ``axi_regs`` and grey a gate shared between units.

``placement_dataflow_congestion_v10.png`` maps the routing demand of the global route (``6_1_global_route.odb``). ``scripts/congestion_map.tcl`` counts the route guides on met1 to met4 in each 6.9 um gcell and ``scripts/congestion_picture.py`` divides the count by the signal tracks of the gcell (about 20, 15, 10 and 7.5 on met1 to met4), from white at none through yellow to red at all of them. The global route had no overflow. Its demand sits in the south-west and south centre, where the sample path is packed at the placement density, while the channel between the macro rows, the east third of the core and the top of the core carry little.

Why the logic sits where it does
--------------------------------

The 60 um soft blockage on every side of every macro keeps the placer out of every channel, the pin edges included. Between the rows it covers the whole 92 um channel, so no cell can sit in front of the north row's port 0 edge or the middle row's read data. The placer then packs the cells of each group into the nearest open area and joins them to their pins by long wires. It loses nothing in wire length by doing so for a register whose other nets pull as hard as its macro net does.

* Coefficient banks. Their write port (``din0``, ``wmask0`` and part of ``addr0``) is driven by the coefficient registers of ``axi_regs``, which the write data bus holds beside the AXI pins in the south centre, 1.1 to 1.8 mm away. Both banks share these nets, and the banks stand side by side 543 um apart, so no single place is near both. The read data goes to the resampler, which fills the open middle row of columns 1 and 2 below the banks, 260 to 350 um from ``dout0``.
* USB histograms (north row). Their write port faces the blocked channel between the rows, so their update pipeline sits in the south strip under the LSB histograms, 290 to 350 um away, and their read address (``addr1``, driven from the same pipeline) 750 to 1,200 um away.
* LSB histograms (middle row). Their update pipeline sits right under them in the south strip (median 87 to 98 um), but their read data leaves on the north edge and comes 470 um back down to the ``stored`` registers.
* Output buffers. The LSB buffer's packer sits under it, but its read data leaves on the north edge and travels 950 um to the formatter registers in the south strip. The USB buffer's write port faces the blocked channel, 370 um from its packer.
* Scan chains. The serpentine of 50 um columns runs each column from the south strip to the north row, so the chains of release 1.0 measure 146.7 mm between flops, of which 61 hops over 300 um make 42.2 mm.

Of the 59 routed nets over 600 um with ten or more antenna diodes (``6_final.odb`` of the same run), 21 fed a macro input buffer, 14 carried USB formatter words from the read registers to the output pin buffers, 13 were scan connections or ``scan_out`` nets, 3 carried AXI read data to its pins and 8 joined logic.

Questions for the fix
---------------------

The trials that answer these questions, with their figures at global placement and global route beside those of release 1.0, are in section Trials below.

* Macro orientation and rows. A mirrored middle row turns every port 0 edge of both rows towards the channel between them, so that each pair of macros in a column shares one channel for its write ports, and turns the middle row's read data towards the south strip. The histogram's read-increment-write loop always crosses the macro once, because ``dout1`` and ``din0`` stand on opposite edges in every orientation. Each pair of histograms needs about 18,000 um2 of cells in its channel, about 38% of a channel 150 um wide at the placement density, besides the two write buses and the read address pins.
* Timing-driven global placement. Its reweighting runs a virtual ``repair_design`` over all 46,000 nets at each chosen overflow.
* Guides per macro group. The placer's own regions, one per group and placed in front of each group's port 0 edge, were tried as an alternative to a fence for the whole domain.
* Repair buffers. The routed layout of release 1.0 holds 1,359 ``wire`` and 548 ``load_slew`` buffers from the placement repair, 269 ``macro_input`` buffers and 30 ``max_cap`` buffers, all placed because of distance.

Global-route estimate against sign-off
--------------------------------------

The global route of release 1.0 closed at -0.054 ns, and sign-off measured +0.418 ns on the routed layout. The same two endpoints, timed again in OpenROAD on that run's databases at the slow corner in functional mode, show where the gap comes from:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Parasitics
     - Worst setup (ns)
     - ``usb_re_sum_high[17]``
     - ``product_high[2][20]``
   * - route guides with the platform's layer RC (``setRC.tcl``), global route database
     - -0.038
     - 
     - 
   * - the same with the resistance of the extraction rules (``set_corner_resistance``)
     - -0.054
     - -0.054
     - +0.149
   * - OpenRCX extraction of the routed layout (``6_final_slow.spef``)
     - +0.419
     - +0.505
     - +0.419

The flow's own extraction of the routed wires agrees with sign-off within 1 ps, and the corners' resistance moves the estimate by only 16 ps. The gap is therefore the global-route estimate itself, which times each net along its route guides with the platform's resistance and capacitance per layer. The separator endpoint gains 0.56 ns from it and the resampler endpoint 0.27 ns. Every fix of release 1.1 was judged on that estimate, so its setup figures at global route are pessimistic by about that much.

Trials
------

Every trial ran the flow from synthesis in a build folder of its own, with the settings named below given on make's command line, on 2 to 5 threads. The figures at global placement are the half-perimeter wire length of all signal nets after scan stitching (``4_2_scan_stitch.odb``, release 1.0: 1,391,693 um), the length of the scan chains between flops (146,666 um), and the macro inputs whose driver lies more than 100 um away (283). Those at global route are the macro inputs buffered at the pin, the wire length of the route guides (``scripts/congestion_map.tcl`` counts the same guides) and the worst slack at the slow corner after the repairs (release 1.0: 269, 1,895,651 um, -0.054 ns). The trials ran on working copies of the flow scripts, and only what the last row names was committed.

.. list-table::
   :header-rows: 1
   :widths: 6 40 14 12 10 18

   * - Run
     - Change against release 1.0
     - Wire (um)
     - Scan (um)
     - Far inputs
     - Global route
   * - B
     - scan order along a Hilbert curve over 20 um squares
     - 1,374,318
     - 117,345
     - 283
     - 
   * - E
     - B, and soft blockages 15 um deep on the pin edges
     - 1,232,687
     - 108,320
     - 190
     - 
   * - F
     - E with the scan order of the shortest path found (``scripts/scan_order.py``)
     - 1,205,638
     - 70,163
     - 190
     - 194 buffered, -0.430 ns
   * - C
     - B, E and the middle row mirrored, 200 um between the rows
     - 1,199,604
     - 105,257
     - 200
     - 
   * - G
     - F, bank 1 under bank 0 in column 1, middle row mirrored, no free column
     - 1,233,306
     - 72,340
     - 198
     - 
   * - I, J
     - F and G with a placer region for each macro group in front of its port 0 edge
     - diverged (GPL-0305, GPL-0304)
     - 
     - 
     - 
   * - I2
     - F, each group's cells moved into its region after placement, scaled to it (the placer's incremental mode then placed nothing, GPL-0156)
     - 1,300,832
     - 65,831
     - 295
     - 
   * - M
     - F, macro input nets weighted 8 (``dbNet`` weight)
     - 1,205,638
     - 70,163
     - 190
     - no effect: the placer ignores the weight
   * - L2, L3
     - F, timing-driven placement at the default overflows, and at 30% only
     - L2 stopped, L3 1,203,395
     - 69,762
     - 191
     - L3 took 681 s against 111 s
   * - N2
     - F, registers on macro input pins fixed beside them during placement
     - 1,251,979
     - 81,123
     - 95
     - 
   * - O3
     - G with 110 um between the rows and N2's fixed registers
     - 1,368,294
     - 83,030
     - 35
     - 
   * - P0
     - O3 with column 2 kept free, no fixed registers
     - 1,208,186
     - 71,892
     - 192
     - 
   * - P
     - O3 with column 2 kept free
     - 1,238,490
     - 76,940
     - 18
     - 21 buffered, 1,753,297 um, -0.063 ns
   * - A1
     - final settings with the south pin groups at 14%, 38% and 84% of the width
     - 1,230,545
     - 76,969
     - 15
     - 
   * - S
     - the settings of commit 1a3c58a: P with the fixes of the floorplan review (section Floorplan of release 1.1 of the design review), registers on read pins fixed too, nets over 600 um buffered at global route, power recovery and hold repair in every mode at global route
     - 1,242,468
     - 77,575
     - 15
     - 19 buffered, 1,738,303 um, -0.119 ns, hold +0.099 ns
   * - S8
     - S with leaf clock trees of ``clkbuf_8`` (``CTS_BUFFERS``)
     - 
     - 
     - 
     - 19 buffered, 1,735,895 um, -0.059 ns, hold +0.061 ns, clock power estimate -18%
   * - R6
     - S at placement density 0.60
     - 1,185,890
     - 73,185
     - 14
     - 17 buffered, 1,670,883 um, -0.184 ns, hold +0.104 ns, no overflow

Run Q fixed the side-pin registers at the ends of the column gaps instead of inside them, as the floorplan review suggested, and left 73 far inputs, so that rule was dropped again (fault F3 of the design review). Commit 4d36e20 takes R6's density and S8's clock buffers together. No trial ran the two together before the clean-checkout run of release 1.1.

What the trials answer:

* Orientation and rows. Mirroring the middle row alone (C) changed little, because the logic still sat where its other nets pulled it. With the registers on the pins fixed beside them, stacking bank 1 under bank 0 and mirroring the middle row (O3, P) brought every write port's drivers into the channel between the rows, but only once column 2 stayed free for the resampler (P against O3: 1,238,490 against 1,368,294 um). A channel of about 150 um between the rows holds the update pipelines of two histograms at 7% to 28% cell utilization.
* Timing-driven placement. One reweighting at 30% overflow took 570 s more than the whole wire-length placement and changed neither the wire length nor the far inputs (L3). At the default overflows (L2) the first reweighting had not ended after 10 minutes. It does not fit the 20 minutes that CI aims at, and the macro distances are not a timing problem (section Worst paths at placement).
* Guides per macro group. The placer's own regions diverged on channels 30 to 80 um deep (I, J), moving each group into its channel afterwards lengthened everything else (I2), and net weights are ignored by this placer (M). Fixing only the registers on the macro pins beside them did the job (N2, P).
* Repair buffers. The global-route stage buffers 19 macro inputs in S against 269. The placement repair of S adds 456 ``wire`` and 485 ``load_slew`` buffers against 1,086 and 509, and after global route S holds 949 and 552 against 1,359 and 548, the buffering of nets over 600 um included. Power recovery at global route resized 1,951 cells of release 1.0's database with no loss of the worst slack and took 0.7% off the flow's own power estimate (default activities), so most of the power saved comes from the wires and the clock tree.
