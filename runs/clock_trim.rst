Clock tap trim on the extracted layout (release 1.3)
=====================================================

The clean-checkout record run of 11d4d3b read ``clk_sub`` skew of 0.697 ns in func and capture on the extracted layout, against the 0.6 ns target of the statement of work. This record tells how the cause was found and mended, in a development build in the project's checkout (``build`` linked to a folder under ``/var/cache``), 8 threads. The RTL is that of 11d4d3b throughout.

Cause
-----

The development build of cbd3e0a ran the flow from synthesis to detailed route and extraction (``make spef``); up to that point its flow and inputs are those of 11d4d3b, and it read the same ranges. A probe session (not committed) listed each ``clk_sub`` tap's earliest and latest register or macro clock pin at the slow corner, on the extracted parasitics of ``6_2_detail_route``. The taps fell in two groups: 18 between 2.521 and 2.824 ns, and nine (``clk_sub_trunk_121``, ``123``, ``125``, ``129``, ``131``, ``155``, ``165``, ``167``, ``173``) between 3.018 and 3.218 ns. Every tap of the late group hangs on one trunk branch, from ``clk_sub_trunk_inverter_118`` at (2200, 30) um to three inverters near (1642, 794) um, whose wire took 0.47 ns extracted, and every one of them carried delay cells of the rebalance stage (an inverter pair of 0.35 to 0.41 ns, or a ``clkbuf_16``). On placement estimates the same nine taps read 2.81 to 2.97 ns, among the others. The rebalance balances on a global route that the next stage routes again, with estimated wires; it saw this branch about 0.35 ns faster than its extraction and padded its taps to the rest.

First trim
----------

A first version of ``flow/clock_trim.tcl`` ran inside the ECO session, took the delay cells out of the latest tap while the skew was over 0.45 ns, and judged each removal by the arrival from the removed cells' input to the tap driver's input on the extracted parasitics. It predicted 0.412 ns after 16 cells. On the extracted final layout the clock report read 0.733 ns: taking a pair out loaded the branch's trunk inverter with a ``clkinv_16`` input and made the other taps later, and taking the ``clkbuf_16`` out of ``clk_sub_trunk_173`` left an inverter to drive its wire, which made that macro pin 0.15 ns later, at 3.253 ns. The same report first printed no insertion or skew figure at all: a loop still looked the figures up by mode alone and skipped them without a failure. The report now fails when a fast clock's skew was not measured in func or capture at a corner.

Trim judged on estimates
------------------------

The trim now runs in a session of its own before the ECO (``scripts/eco_stage.sh``). Each round it tries every move: the balance cells nearest the latest tap's driver or nearest its trunk taken out, and the earliest tap padded with each of the seven balance delays. It judges each move as each tap's extracted range plus the change of its range on placement estimates, and keeps the move that lessens most the lateness of the taps over the earliest sink plus 0.45 ns. On ``6_2_detail_route`` of the development build (``reports/clock_trim.txt``, trials left out)::

    clk_samp extracted: skew 0.508 ns (2.420 to 2.929)
      no move lessens the lateness
    clk_sub extracted: skew 0.698 ns (2.521 to 3.218)
      take clock_rebalance_delay_631 and clock_rebalance_delay_633 out: skew 0.709 ns
      take clock_rebalance_delay_607 and clock_rebalance_delay_609 out: skew 0.692 ns
      take clock_rebalance_delay_655 out: skew 0.640 ns
      take clock_rebalance_delay_701 and clock_rebalance_delay_703 out: skew 0.673 ns
      take clock_rebalance_delay_677 and clock_rebalance_delay_679 out: skew 0.585 ns
      take clock_rebalance_delay_977 and clock_rebalance_delay_979 out: skew 0.579 ns
      pad clk_sub_trunk_inverter_142 with sky130_fd_sc_hd__clkinv_16 and sky130_fd_sc_hd__clkinv_16: skew 0.570 ns
      pad clk_sub_trunk_inverter_140 with sky130_fd_sc_hd__clkinv_16 and sky130_fd_sc_hd__clkinv_16: skew 0.508 ns
      pad clk_sub_trunk_inverter_112 with sky130_fd_sc_hd__clkbuf_16: skew 0.506 ns
      pad clk_sub_trunk_inverter_150 with sky130_fd_sc_hd__clkbuf_16: skew 0.481 ns
      pad clk_sub_trunk_inverter_110 with sky130_fd_sc_hd__clkinv_16 and sky130_fd_sc_hd__clkinv_16: skew 0.477 ns
    clk_sub round 12: skew 0.477 ns (2.622 to 3.099), earliest tap clk_sub_trunk_137, latest tap clk_sub_trunk_167
      no move lessens the lateness

The trim took 13 minutes. The first ECO with these moves (062c089) stopped before its repair, because the moves came before the routed nets' guides were loaded; once after them, its pads were left on their tap drivers (DPL-0033). The ECO of 44911f0 makes the moves after the guides and places the pads like the repair's cells. It ended::

    eco kept: 27 cells changed (12 new, 4 resized, 11 removed; placed at most 19.04 um from where the repair put them), 35 nets rerouted, 0 router violations, no new design-rule violation

with the flow's own extraction at setup +0.420 ns and hold +0.071 ns. The clock report on the final layout of this development build (``make own-clock-report``, both corners, every mode):

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow corner
     - Fast corner
   * - ``clk_sub`` skew, func and capture
     - 0.494 ns
     - 0.229 ns
   * - ``clk_samp`` skew, func and capture
     - 0.508 ns
     - 0.169 ns
   * - insertion, worst (``scan_clk`` in shift)
     - 3.226 ns
     - 1.283 ns
   * - ``clk_sub`` insertion
     - 3.119 ns
     - 1.188 ns
   * - capture against functional insertion
     - 0.000 ns
     - 0.000 ns

Result: ``Clock report: every limit met``. The clock report was then seen to fail on a bad input: the new fault ``clock_tap_delayed`` (``tests/faults/delay_clock_tap.tcl``), three ``clkdlybuf4s50_2`` in front of the driver of ``clk_sub_trunk_141`` in a copy of this final database, gave ``FAIL slow_func_clk_sub_skew_ns 3.222 > 0.600`` and six more failures, ``Clock report: 7 failures``.

The whole sign-off of this layout is the record run in ``repairs.rst``, section Record run of the third layout.
