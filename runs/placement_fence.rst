Subband fence in global placement
=================================

The clean-checkout run of fae96df placed the subband logic in the south centre of the core, while its six macros stand in columns 3 to 5. Its clock tree then ran long wires from its hubs to the far macro clock pins, and 270 macro inputs needed a buffer at the pin because their drivers sat more than 100 um away. The plan gives the clk_sub domain the east 62% of the die, so this run fenced that domain there during global placement. It was a development run of commit 12e70c0 in the project's build folder, from global placement to global route, on 8 threads.

Fence
-----

``flow/global_place.tcl`` took every register that the ``occ_sub`` tree clocks, and every gate that feeds only those registers or the subband macros (found by walking back from their inputs), into an exclusive fence, and removed the fence after global placement::

    Fence subband_fence from x 1130.1 um, up to y 479.4 um: 6615 cells, 5445 of them gates, for 6 macros
    [INFO GPL-1016] Region 'subband_fence' placement finished at iteration 342

The placer counts no macro inside a fence. A first fence over the whole east part, macros included, put its cells on top of the macros, and a fence cut into boxes around the macros placed them the same way, since the placer took only the boxes' outline. The fence above therefore held the south strip below the middle row, east of the first subband column. A fence of the top 200 um of that strip diverged (GPL-0305).

Result
------

The placer spread the fenced cells thinly over the whole strip, about 1.9 mm wide, rather than under the macros that each feeds (``placement_fence.png``). Global route then overflowed at the top edge of the LSB output buffer, whose read port faces north, away from the strip::

    met2            497330        130911           26.32%             0 /  1 / 13
    met4            350425         41099           11.73%             0 /  2 / 25
    Total          1807532        353961           19.58%             1 /  3 / 40
    [ERROR GRT-0116] Global routing finished with congestion.

.. list-table::
   :header-rows: 1

   * - Figure
     - fae96df, no fence
     - 12e70c0, fence
   * - repair buffers at placement
     - 1,619 in 1,312 nets
     - 2,377 in 1,412 nets
   * - placed area, detailed placement
     - 2,156,343 um\ :sup:`2` (48%)
     - 2,165,248 um\ :sup:`2` (49%)
   * - macro inputs buffered at the pin
     - 270
     - 326
   * - global-route wirelength
     - 2,631,425 um
     - 3,220,416 um
   * - global-route overflow
     - 0
     - 40
   * - clk_sub taps after balancing, placement parasitics
     - 2.757 to 2.885 ns
     - 2.352 to 2.513 ns

The fence was taken out again (commit a45c7bd). Each subband macro has its write port on the south edge and its read port on the north edge, so logic in one strip is far from one of the two ports whatever strip it is. A fence for each macro's channels, or a placement that is driven by timing, was not tried. The clock skew of clk_sub is addressed instead by balancing the taps again on global-route parasitics (``flow/clock_balance.tcl``), and the placement of the subband logic stays open.
