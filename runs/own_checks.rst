Own checks
==========

The project's own scripts cover what ``signoff`` does not measure. Each was run on the design as it stands and seen to fail once on a bad input. The bad inputs live under ``build/`` only and are not committed, so the commands below name the change to make.

.. list-table::
   :header-rows: 1

   * - Script
     - On the design
     - Bad input and result
   * - ``scripts/occ_sim.sh``
     - RTL, 4 seeds of 10 rounds: ``4 passed, 0 failed``. Synthesized netlist at ``TAPS`` = 4, 2 seeds of 6 rounds: ``2 passed, 0 failed``.
     - Gate of the fast controllers open for counts 2 to 4: ``samp root capture pulses: 3 pulses, expected 2``. Select of the aclk controller driven straight from ``test_mode``: ``aclk root fast pulse cut short or stretched``.
   * - ``scripts/xcheck_sim.sh``
     - RTL: 15,580 checks, no unknown control output or clock root.
     - Fast controller's ``gate_open`` and ``select_scan`` without reset: 11,685 errors, ``unknown control output``.
   * - ``scripts/scan_sim.sh``
     - Stitched placement at ``TAPS`` = 4: eight chains of 644 flops and two lockup latches, ``8 passed, 0 failed``.
     - Scan inputs of two chain elements swapped: ``6 passed, 2 failed``. Four flops moved between two chains in the list: ``6 passed, 2 failed``. A chain header that disagrees with its list: stops before simulating.
   * - ``scripts/check_floorplan.tcl`` (``make check-floorplan``)
     - Detailed placement: all 11 items pass.
     - One histogram macro turned to R180: 6 failures (orientation, four channels at 0 um, blockage coverage).
   * - ``tests/cases/mutant109/prove.sh``
     - Proves that mutant 109 changes no output of ``sumbawa_dbe`` once ``sub_rst_n`` has been asserted: ``PASS`` in about 2 minutes.
     - Without the input rule of its first step (an epoch first after each reset), the unit-level proof gives an 8-step counterexample. Its second step fails without the initial reset and without the term for the epoch seen. Each was a harness edit in a scratch copy.
   * - CI checks of the flow (``make ci-checks``)
     - Stitched placement: no unconstrained endpoint, no SDC warning, legal macros, connected supplies.
     - An SDC with one unmatched ``get_ports``: fails with the SDC warning. An SDC without the formatter output delays: 69 unconstrained endpoints.

Final layout
------------

``make own-final`` ran after the whole sign-off of ``signoff.rst`` in the same clean checkout of fae96df, on its final netlist and on its layout extracted with maximum RC at the slow corner. The floorplan check ran there on the final database and stopped in its chain trace, because repair after placement puts buffers on long chain links and the trace follows only scan pins. ``scripts/own_final.sh`` now runs that check on the stitched placement, where it passed on the same run's database.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - clock controller simulation, 8 seeds of 20 rounds
     - ``occ_sim: 8 passed, 0 failed``, 39 triggers a seed, every root pulse full width
   * - four-state reset simulation
     - fails: ``scan_out[2]`` and ``scan_out[6]`` stay unknown after reset in functional mode, because chains 2 and 6 end on data flops without reset. Every control output and clock root is known. The check stays as it is and the miss is listed.
   * - scan shift simulation
     - ``scan_sim: 8 passed, 0 failed``, eight chains of 592 or 593 flops flushed
   * - insertion delay, worst of each mode
     - func 3.235 ns (clk_sub, at an SRAM clock pin), shift 3.352 ns (scan_clk), capture 3.235 ns, all within 3.5 ns
   * - skew within a fast domain
     - clk_samp 0.202 ns; clk_sub 0.815 ns, over the 0.6 ns limit (2.420 to 3.235 ns, the latest at ``u_subband_path.u_buffer_lsb.u_sram.u_macro/clk0``)
   * - capture insertion against functional
     - 0.000 ns for both fast domains
   * - floorplan and scan check, stitched placement
     - all 11 items pass: 46.03% starting utilization, core 2983.56 x 1490.56 um (2.002)

