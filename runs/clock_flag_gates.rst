Epoch flag gates in the clk_sub tree
====================================

Run of the clock tree stage on the detailed placement of the clean-checkout run of bbfb8cc (``runs/repairs.rst``), copied with its stage hashes into a worktree build, then ``make cts clock-report THREADS=4`` and ``make spef THREADS=4``. Figures are from ``scripts/clock_report.tcl`` at the slow corner.

The 64 flag gates of the two output buffers each have an enable of their own, so the tree hung each one on the input of the nearest last-level hub. All 64 went to the input of the third ``clk_sub`` hub, up to 844 um from it. On placement parasitics of the unchanged script, the gates saw the clock at 1.89 to 1.97 ns and their registers at 2.79 to 2.91 ns, about 0.4 ns before that hub's own taps. Balancing cannot pad a hub input, so they stayed early. Their load and wire also slowed the hub, whose input arrived 1.01 ns after the root against 0.64 ns without them. That hub set the balance target at 3.40 ns, and the other taps were padded to it by up to 1.1 ns, which put ``clk_sub`` at 3.20 to 3.49 ns outside the flags.

The gates with an enable of their own now share a branch from the root for each generate loop, an inverter pair and a wire to the centroid of their gates, and the branch is padded like any register tap (``flow/cts.tcl``, commit 950294a). A net that clocks gates alone no longer counts as a gate hub, so both balancing stages pad it (``flow/clock_balance.tcl``). The groups of ``clk_samp`` gates that share an enable still hang on their hub.

::

    Hung 32 register clock gates of u_subband_path.u_buffer_usb.g_flag_bank.u_flag_gate.u_cell on a branch of their own, 1325 um from the root
    Hung 32 register clock gates of u_subband_path.u_buffer_lsb.g_flag_bank.u_flag_gate.u_cell on a branch of their own, 527 um from the root
    Balance round 1: clk_sub taps 2.355 to 2.888 ns

.. list-table::
   :header-rows: 1

   * - Figure
     - Before, 5_cts
     - After, 5_cts
     - Release 1.3, final
     - After, final
   * - ``clk_sub`` insertion max, func
     - 3.488 ns
     - 2.980 ns
     - 3.478 ns
     - 2.899 ns
   * - ``clk_sub`` skew, func and capture
     - 0.700 ns
     - 0.258 ns
     - 0.843 ns
     - 0.391 ns
   * - ``clk_samp`` skew
     - 0.355 ns
     - 0.355 ns
     - 0.493 ns
     - 0.474 ns
   * - ``aclk`` skew
     - 0.243 ns
     - 0.243 ns
     - 0.339 ns
     - 0.217 ns
   * - ``scan_clk`` insertion max, shift
     - 3.808 ns
     - 3.299 ns
     - 3.591 ns
     - 3.011 ns
   * - ``scan_clk`` insertion max, capture
     - 3.026 ns
     - 3.026 ns
     - 2.695 ns
     - 2.696 ns

The clock report met every limit on both databases. The timing of the tree stage changed only in ``clk_sub`` (hold at the fast corner +0.085 ns against +0.052 ns, setup at the slow corner +2.308 ns against +2.309 ns), and the global route ended at setup +0.092 ns and hold +0.116 ns against +0.073 ns and +0.104 ns. The root select now drives two inverters instead of one, which moved the root arrival of ``clk_sub`` by 0.08 ns.

The ECO stage of this build ended ``eco rejected: 2 design-rule violations that the routed database did not have``, so the final database holds the routed one without the ECO. These violations were not examined. Sign-off and the other own checks were not run on this build.
