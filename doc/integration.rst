Sumbawa-DBE integration notes
=============================

Sumbawa-DBE is a flat sky130hd block (top module ``sumbawa_dbe``) that you place once per coarse channel, eight times on the station back-end chip. Its die is 3,003.80 x 1,512.32 um with the core inset by 10.12 um at the west and east edges and 10.88 um at the south and north edges. Every functional pin is on the south long edge, in the order of the chip spine, and the test pins are on the west edge. Power comes in on met5 straps at the west and east edges. The ports, the registers and the behaviour at each reset are specified in the interface specification.

These notes describe release 1.1. Release 1.3, the build of commit bd83be2, adds the read-only registers ``THRESH_ACTIVE_USB`` and ``THRESH_ACTIVE_LSB`` (interface specification, section Active thresholds) and the repairs that the README lists. It was laid out again on the same outline and pin plan and is signed off (README, section Status). Its interface changes are in the interface specification and section Resets below. The figures below are of release 1.1 and earlier runs, each named, and were not measured again on release 1.3.

Release 1.1 changes the placement and the flow, and the RTL in two places: each SRAM port is clocked through a gate of its own, and the configuration registers of ``sample_config`` through test-enabled gates that ``scan_en`` holds open in shift. Nothing at the ports or in the registers shows either. The outline and the pin plan are those of release 1.0. Release 1.1 is signed off from its clean-checkout run of commit 1152f1c (run S6 below). The figures of S6 replace those of earlier runs for power, hold, the ``aclk`` phase window and the four-state simulation. The other figures below come from the run of 602ecd0 (S4), whose layout differs from S6 by the SRAM port gates, the register gates and the ECO, or from release 1.0 (H1). Each figure names the part of a run that produced it:

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Run
     - Source
   * - S4
     - ``make signoff THREADS=9 SIGNOFF_ARGS="--record -j 12"`` in a fresh clone of commit 895d6f5 with an empty build folder. The flow built every stage from synthesis to detailed route, and its ECO stage stopped. Commit 602ecd0, which changes only the ECO stage, was then pulled into the same clone and the same ``make signoff`` was run again. It rebuilt only the ECO stage and the stages after it. The ECO made no edits (it stopped on DPL-0036 and kept the routed database). No step was run outside make (run record Whole sign-off from a clean checkout, release 1.1). The sign-off results are in ``build/signoff/full``.
   * - S5
     - ``make signoff THREADS=9 SIGNOFF_ARGS="--record -j 12"`` in a fresh clone of commit 596360a with an empty build folder, run once without a break. It ended ``SIGNOFF FAIL`` with 28 checks passed and ``electrical`` failed on one SRAM address pin at 1.502 ns against 1.5 ns. ``make own-final`` ran beside it and passed (O5).
   * - O5
     - ``make own-final`` (``scripts/own_final.sh``) in the same run, on the same layout, with its reports in ``build/flow/reports``
   * - S6
     - ``make signoff THREADS=9 SIGNOFF_ARGS="--record -j 12"`` in a fresh clone of commit 1152f1c with an empty build folder, run once without a break, then ``--release`` in the same build. Both ended ``SIGNOFF PASS``. ``make own-final`` ran beside each and passed (O6).
   * - O6
     - ``make own-final`` (``scripts/own_final.sh``) in the record run of S6, on the same layout, with its reports in ``build/flow/reports``
   * - O4
     - ``make own-final`` (``scripts/own_final.sh``), which the same ``make signoff`` ran beside the sign-off on the same layout, with its reports in ``build/flow/reports`` (the report of ``scripts/clock_report.tcl`` included)
   * - V4
     - ``make views-handoff`` in the same run, with the views that it wrote to ``build/flow/views``
   * - H2
     - the SDCs of each mode and corner that ``scripts/handoff_sdc.tcl`` wrote to ``build/flow/views`` in the same run
   * - V3
     - release 1.0: the worst transfers between ``aclk`` and ``clk_samp``, measured in an OpenSTA session on the final netlist and SPEF of the clean-checkout run of commit 9ea1d78
   * - H1
     - release 1.0: ``make views-handoff THREADS=4`` with the scripts of commit bc045ae, on a build whose stage hashes match the flow inputs of commit 9ea1d78, so that no stage was rebuilt. It wrote the SDCs of each mode and corner and checked them (run record Hand-off constraints).

The release of the block is named in the README.

Outline and placement
---------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - die (LEF ``SIZE``)
     - 3,003.80 x 1,512.32 um (S4, V4)
   * - core
     - 2,983.56 x 1,490.56 um at (10.12, 10.88) um (S4)
   * - orientation
     - R0, with the pins on the south edge. The views were made and checked only in R0.
   * - origin
     - on a multiple of 0.46 um in x and 0.68 um in y, so that the south pins stay on the chip's met2 tracks and the west pins on its met3 tracks
   * - routing over the block
     - none. The abstract obstructs li1 to met5 from y = 0 to 1,501.68 um across the whole width (V4).
   * - SRAM macros
     - eight, in a north row (R0) and a middle row mirrored about the x axis (MX), in columns 1 and 3 to 5 (O4). Since release 1.1, coefficient bank 1 is placed under bank 0 in column 1 and column 2 is kept free. The abstract does not show the macros.
   * - layers used inside
     - signals on met1 to met4, supply grid on met4 and met5, met5 for supply only (S4)
   * - chip cells and wires inside the outline
     - none. The block needs no halo of its own, because its die margin holds no cell.

The north strip of the abstract, from 1,501.68 um to the top edge, is free of shapes, but nothing of the block needs it.

Pins
----

The LEF abstract and the pin table ``build/flow/views/sumbawa_dbe_pins.csv`` give the exact position of every pin. The table has one row per pin shape (name, direction, edge, order along the edge, layer, centre x and y in um) and the clock that each mode's SDC relates it to. A reset pin shows ``none``, because it is bounded by a maximum delay and not by a clock, and a pin that a mode holds by case analysis shows its constant.

South edge pins are on met2, 0.14 x 1.0 um, at a pitch of 9.2 um, in three groups centred at 20%, 50% and 84% of the die width. Every bus is placed LSB first, bit 0 furthest west. The x values are the centres of the first and last pin of each row (V4):

.. list-table::
   :header-rows: 1
   :widths: 40 10 18 32

   * - Pins, west to east
     - Order
     - x (um)
     - Clock in func, shift, capture
   * - ``in_i_valid``, ``in_i_re[9:0]``, ``in_i_im[9:0]``
     - 1 to 21
     - 398.59 to 582.59
     - ``clk_samp``, ``scan_clk``, ``clk_samp``
   * - ``in_q_valid``, ``in_q_re[9:0]``, ``in_q_im[9:0]``
     - 22 to 42
     - 591.79 to 775.79
     - ``clk_samp``, ``scan_clk``, ``clk_samp``
   * - ``in_epoch``
     - 43
     - 784.99
     - ``clk_samp``, ``scan_clk``, ``clk_samp``
   * - ``clk_samp``
     - 44
     - 794.19
     - its own clock in every mode
   * - ``samp_rst_n``
     - 45
     - 803.39
     - none
   * - ``aclk``
     - 46
     - 1,009.93
     - its own clock in every mode
   * - ``aresetn``
     - 47
     - 1,019.13
     - none
   * - ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_awaddr[11:0]``
     - 48 to 61
     - 1,028.33 to 1,147.93
     - ``aclk``, ``scan_clk``, ``scan_clk``
   * - ``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``
     - 62 to 99
     - 1,157.13 to 1,497.53
     - ``aclk``, ``scan_clk``, ``scan_clk``
   * - ``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_bresp[1:0]``
     - 100 to 103
     - 1,506.73 to 1,534.33
     - ``aclk``, ``scan_clk``, ``scan_clk``
   * - ``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_araddr[11:0]``
     - 104 to 117
     - 1,543.53 to 1,663.13
     - ``aclk``, ``scan_clk``, ``scan_clk``
   * - ``s_axi_rvalid``, ``s_axi_rready``, ``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]``
     - 118 to 153
     - 1,672.33 to 1,994.33
     - ``aclk``, ``scan_clk``, ``scan_clk``
   * - ``clk_sub``
     - 154
     - 2,192.13
     - its own clock in every mode
   * - ``sub_rst_n``
     - 155
     - 2,201.33
     - none
   * - ``fmt_usb_valid``, ``fmt_usb_data[31:0]``, ``fmt_usb_epoch``, ``fmt_usb_credit``
     - 156 to 190
     - 2,210.53 to 2,523.33
     - ``clk_sub``, ``scan_clk``, ``clk_sub``
   * - ``fmt_lsb_valid``, ``fmt_lsb_data[31:0]``, ``fmt_lsb_epoch``, ``fmt_lsb_credit``
     - 191 to 225
     - 2,532.53 to 2,845.33
     - ``clk_sub``, ``scan_clk``, ``clk_sub``
   * - ``fmt_ready``
     - 226
     - 2,854.53
     - ``clk_sub``, ``scan_clk``, ``clk_sub``

West edge pins are on met3, 1.0 x 0.3 um, from y = 39.78 um upwards at a pitch of 9.2 um, each snapped to the nearest met3 track (V4):

.. list-table::
   :header-rows: 1
   :widths: 30 10 20 40

   * - Pins, south to north
     - Order
     - y (um)
     - Clock or constant in func, shift, capture
   * - ``scan_clk``
     - 1
     - 39.78
     - 0, ``scan_clk``, ``scan_clk``
   * - ``scan_en``
     - 2
     - 49.30
     - 0, 1, 0
   * - ``test_mode``
     - 3
     - 58.14
     - 0, 1, 1
   * - ``scan_in[7:0]``
     - 4 to 11
     - 67.66 to 132.26
     - 0, ``scan_clk``, 0
   * - ``scan_out[7:0]``
     - 12 to 19
     - 141.10 to 205.70
     - none, ``scan_clk``, none

The functional constraints hold ``scan_clk``, ``scan_en``, ``test_mode`` and ``scan_in`` at 0, so you must hold them there in functional mode.

``VPWR`` and ``VGND`` are met5 straps 3.2 um wide that run the full width of the die and end on both the west and east edges. ``VGND`` straps are centred at y = 40.88 + 60 k um (k = 0 to 24) and ``VPWR`` straps at y = 70.88 + 60 k um (k = 0 to 23), so the nets alternate every 30 um (V4). Each strap end is a pin shape 1.6 um deep, and the table lists every one.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 12 74

   * - Pin
     - Frequency
     - Relation
   * - ``clk_samp``
     - 75 MHz
     - the channelizer's sample clock
   * - ``aclk``
     - 37.5 MHz
     - the chip's divide-by-two of ``clk_samp``, rising edges aligned, timed as synchronous
   * - ``clk_sub``
     - 64 MHz
     - locked at 64:75 to ``clk_samp`` with unknown phase, timed as asynchronous
   * - ``scan_clk``
     - 25 MHz
     - the test controller's clock, every register in shift and the ``aclk`` domain in capture

The block times transfers between ``aclk`` and ``clk_samp`` as ordinary synchronous paths, with both clocks defined at their pins with no offset. Each rising edge of ``aclk`` must therefore reach the ``aclk`` pin together with a rising edge of ``clk_samp`` at the ``clk_samp`` pin. The slack of these transfers leaves a window of 0.095 ns early to 0.134 ns late for ``aclk`` against ``clk_samp`` in release 1.1 (O6, measured by ``make own-aclk-window`` on the final layout, one corner a session). Both limits are hold checks at the fast corner: the early one from ``u_axi_regs.lsb_rate[26]_reg`` to ``u_sample_config.u_lsb_rate_low.q[26]_reg``, the late one from ``u_sample_config.copied[2]_reg`` to ``u_axi_regs.copied_seen[2]_reg``. At the slow corner the window is 0.360 ns early to 0.453 ns late. The register clock gates took the early limit from 0.166 ns (run of 596360a) to 0.095 ns, since the configuration registers of ``sample_config`` now take their edge through a gate and a leaf tree. Release 1.0 left 0.16 ns early to 0.14 ns late (V3). The table gives the release 1.0 measurement. The rows from ``clk_samp`` to ``aclk`` include the recovery and removal checks at the ``aclk`` registers that the ``clk_samp`` reset synchronizer clears:

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 42

   * - Transfer
     - Check
     - Slack, fast (slow)
     - Limits ``aclk`` at its pin
   * - ``aclk`` to ``clk_samp``
     - hold
     - 0.166 (0.835) ns
     - no earlier than 0.16 ns before ``clk_samp``
   * - ``clk_samp`` to ``aclk``
     - hold
     - 0.146 (0.590) ns
     - no later than 0.14 ns after ``clk_samp``
   * - ``aclk`` to ``clk_samp``
     - setup
     - 11.261 (7.822) ns
     - not binding
   * - ``clk_samp`` to ``aclk``
     - setup
     - 11.520 (9.797) ns
     - not binding

The timing models contain no internal path, so your chip timing will not check this window. Build the divider and both clock trees so that it holds at every corner.

``clk_sub`` has no phase relation to either. Every crossing into or out of it is synchronized inside the block, with its delay bounded by the block's constraints.

Insertion delay
~~~~~~~~~~~~~~~

Each clock pin drives a port buffer, the root controller and a designed trunk to the registers. The insertion delay from the pin at the slow corner is (O4):

.. list-table::
   :header-rows: 1
   :widths: 30 12 14 14 14 16

   * - Clock, mode
     - Sinks
     - Min (ns)
     - Mean (ns)
     - Max (ns)
     - Skew (ns)
   * - ``clk_samp``, func and capture
     - 2,913
     - 2.202
     - 2.365
     - 2.468
     - 0.266
   * - ``aclk``, func
     - 662
     - 2.263
     - 2.378
     - 2.483
     - 0.220
   * - ``clk_sub``, func and capture
     - 1,182
     - 2.351
     - 2.500
     - 2.631
     - 0.280
   * - ``scan_clk``, shift
     - 4,757
     - 2.262
     - 2.470
     - 2.734
     - 0.473
   * - ``scan_clk``, capture (``aclk`` domain)
     - 662
     - 2.315
     - 2.430
     - 2.535
     - 0.220

The controllers' own registers sit beside the pins at 0.56 ns (``aclk``), 0.57 ns (``clk_samp``) and 0.58 ns (``clk_sub``). Capture insertion equals functional insertion at every sink of both fast domains (0.000 ns, O4). The skews of ``clk_samp`` and ``clk_sub`` are within their 0.6 ns limit.

The port budgets count from the mean arrival at the port registers, 2.245 ns for ``clk_samp``, 2.247 ns for ``aclk`` and 2.362 ns for ``clk_sub`` at the slow corner (S4). Balance the chip registers that talk to the block against those arrivals, not against the clock pins. The timing models carry the insertion delay as ``max_clock_tree_path`` on each clock pin, rising edge (V4). At the slow corner it is 0.11 to 0.14 ns later than the mean arrivals above:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Clock, mode
     - Slow (ns)
     - Fast (ns)
   * - ``clk_samp``, func and capture
     - 2.35
     - 0.89
   * - ``aclk``, func
     - 2.36
     - 0.87
   * - ``clk_sub``, func and capture
     - 2.51
     - 0.97
   * - ``scan_clk``, shift
     - 2.60
     - 1.05
   * - ``scan_clk``, capture
     - 2.41
     - 0.94

For the three functional clocks, ``min_clock_tree_path`` is the path to the controllers' own registers (0.53 to 0.55 ns slow, 0.19 to 0.21 ns fast, V4), not to the data registers, so a chip clock tool must balance against the maximum.

Port timing
-----------

The block is closed against these external delays, counted from the mean clock arrival at the port registers, with every input driven by ``sky130_fd_sc_hd__buf_4`` and every output loaded with 10 fF. Every port meets its budget (S4).

.. list-table::
   :header-rows: 1
   :widths: 26 14 60

   * - Ports
     - Clock
     - External delay
   * - ``in_*``
     - ``clk_samp``
     - input 6.0 ns max, 0.5 ns min
   * - ``s_axi_*``
     - ``aclk``
     - input and output 13.3 ns max, 0 ns min
   * - ``fmt_*`` outputs
     - ``clk_sub``
     - output 6.25 ns max, 0 ns min
   * - ``fmt_*_credit``
     - ``clk_sub``
     - input 6.25 ns max, 0 ns min
   * - ``scan_in``, ``scan_out`` (shift)
     - ``scan_clk``
     - input and output 16.0 ns max, 0 ns min
   * - ``samp_rst_n``, ``sub_rst_n``, ``aresetn``
     - 
     - asynchronous, bounded inside to 13.333 ns (fast resets) and 26.666 ns (``aresetn``) from the pin

The outputs are timed into 10 fF only, so put a buffer next to each output pin. The timing models give the real arcs against any load.

Resets
------

``samp_rst_n``, ``sub_rst_n`` and ``aresetn`` are active low, asserted asynchronously and released inside the block on the second rising edge of their own clock. The third rising edge of a domain's clock after its reset pin rises is the first at which the domain takes a sample. ``fmt_ready`` rises at that ``clk_sub`` edge, and credits count from the next one. You can assert each reset alone at any time. Hold ``samp_rst_n`` low for at least 107 ns (four ``aclk`` cycles), so that the clean groups that it arms again are restored at the first epoch after it:

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Reset
     - What the block does
     - What the chip must do
   * - ``samp_rst_n``
     - The sample path and both sides of the crossing FIFO restart. Groups 0 to 3 take their reset values and are armed again if clean, and ``SAMP_RESET`` is set. ``COEF`` writes answer SLVERR while the reset lasts (interface specification, section Coefficient writes). The subband side restarts at the next epoch.
     - Keep ``clk_samp`` running, and expect no formatter words until the next epoch.
   * - ``sub_rst_n``
     - The subband path, the output buffers and both sides of the crossing FIFO restart. ``fmt_ready`` is low, the credit counts are 0 and credits are ignored. Group 4 takes its reset values and is armed again if clean, and ``SUB_RESET`` is set. Output resumes at the next epoch.
     - When ``fmt_ready`` rises, return one credit for each free slot of the formatter's buffer, and one for each held word as it drains.
   * - ``aresetn``
     - Every AXI ready and valid output is low. ``ARM``, ``STATUS`` and the drop counts clear and every ``DIRTY`` bit is set. Shadow registers and active settings keep their values.
     - Start no AXI transfer until ``aresetn`` is high, then write and arm again the groups that must change.

At power-up, assert all three with ``test_mode`` at 0, hold ``sub_rst_n`` and ``aresetn`` low together for at least one ``clk_sub`` and one ``aclk`` edge, and release them with the clocks running. The drop toggles are cleared only while both are low. The root controllers are reset only in functional mode, through their own synchronizers, and a controller that was never reset can leave its domain without a clock. In test mode the synchronizers are bypassed and the pins drive the domains directly, so the tester controls the resets and must hold them high through every change of ``test_mode`` or ``scan_en``.

Test
----

The block has eight scan chains from ``scan_in[7:0]`` to ``scan_out[7:0]``, shifted on ``scan_clk``. ``clk_samp`` and ``clk_sub`` each have a root controller that passes exactly two pulses of its own clock after each shift, and the ``aclk`` root has a select that moves to ``scan_clk`` in both test modes. Each controller synchronizes ``test_mode`` (and the fast ones ``scan_en``) to its own clock, so ``clk_samp``, ``clk_sub`` and ``aclk`` must run whenever either pin changes. After each change, hold ``scan_clk`` low and the reset pins high for 250 ns before the next ``scan_clk`` edge. The times in the table are the latest moves within that window, from the design plan, section Test protocol.

.. list-table::
   :header-rows: 1
   :widths: 18 18 21 21 22

   * - Step
     - Pins
     - ``clk_samp`` domain
     - ``clk_sub`` domain
     - ``aclk`` domain
   * - 1 enter test
     - ``test_mode`` 1 and ``scan_en`` 1 in either order, wait 250 ns
     - gate closes, select moves to ``scan_clk`` within 58 ns
     - as ``clk_samp``, within 68 ns
     - select moves to ``scan_clk`` within 112 ns
   * - 2 shift
     - ``scan_en`` 1, N pulses of ``scan_clk``
     - N pulses of ``scan_clk``
     - N pulses of ``scan_clk``
     - N pulses of ``scan_clk``
   * - 3 capture trigger
     - ``scan_en`` 0, wait 250 ns
     - select back on ``clk_samp`` within 45 ns, then exactly two ``clk_samp`` pulses on the sixth and seventh rising edges (one edge later if the fall comes less than 5 ns before an edge), done within 105 ns
     - as ``clk_samp``, within 52 ns and 122 ns
     - nothing, because ``scan_clk`` is held low
   * - 4 ``aclk`` capture
     - one pulse of ``scan_clk``
     - nothing, the gate is closed
     - nothing, the gate is closed
     - one capture on ``scan_clk``
   * - 5 unload
     - ``scan_en`` 1, wait 250 ns, then shift as in step 2
     - select moves to ``scan_clk`` within 45 ns
     - as ``clk_samp``, within 52 ns
     - stays on ``scan_clk``
   * - 6 leave test
     - ``test_mode`` 0 and ``scan_en`` 0 in either order, wait 250 ns
     - back on ``clk_samp``
     - back on ``clk_sub``
     - back on ``aclk``

The netlist simulation of the controllers runs this protocol with random phases of ``clk_sub`` and random entry and exit points. On the final netlist it gave two full-width pulses per trigger in each fast domain and none while shifting, over 8 seeds of 39 triggers (O4). ``scripts/occ_sim.sh`` also runs it with the delays of the final layout, from one SDF per corner written on the extracted SPEF, at the slow and the fast corner. Both passed on the same 8 seeds. Every root pulse trailed its source by at most 0.922 ns and kept its width within 0.06 ns of the source pulse (O4, both corners). Only the cells in the fan-in of the three roots are annotated, and the simulator ignores the timing checks of the cell models, which are left to sign-off timing. The capture constraints bound the transfers between the ``clk_samp`` and ``aclk`` domains to one ``clk_samp`` period, which the order of steps 3 and 4 provides.

In a four-state simulation of the final netlist, the control outputs, the clock roots, the sixteen SRAM clock pins and ``scan_out`` are known while the resets are asserted and after their release, and so are the twenty gated clocks of ``sample_config`` (15,580 checks without an error, O6), so chip-level simulations of functional mode can compare them.

Power
-----

Each copy draws 124.0 mW on the sustained functional workload at the 13.333 ns period, of which the SRAM macros take 80.2 mW (68 mW of the limits' ``macro_mw`` and 12.2 mW on their clock pins, which the port gates now stop while a port idles) and the clock network 11.4 mW (S6). That is 68.9 mA at 1.8 V per copy, and 0.99 W or 551 mA for eight copies. The macro figure rests on the typical-only SRAM view and is an estimate. The histogram ports idle only in gaps of the input stream, so a stream without gaps draws about 0.8 mW more.

The static drop within the block, from its met5 pins with every strap fed at both ends, is 0.103% on ``VPWR`` and 0.065% on ``VGND`` of 1.8 V (1.85 mV and 1.18 mV, S4). The 3% limit holds for each rail from the chip's pads to every cell, and the drop of the chip grid up to the block's pins adds to the block's own. The block therefore takes 3.4% of the budget on ``VPWR`` and 2.2% on ``VGND``, which leaves 2.90% and 2.93% to the chip grid. The sign-off figure is much lower than the estimate in the design plan, section Power grid (about 15 mV with each met5 strap loaded evenly and fed at its ends), and the difference has not been examined.

Join every met5 strap at both the west and east edges. The block's grid relies on feeding at both ends, and fed from one edge only its drop along met5 would be about four times larger.

Hand-off views
--------------

``make views-handoff`` builds every view from a clean checkout, through the whole flow, reads each timing model and the LEF back at the end and checks each SDC against the block's own constraints. All files are under ``build/flow/``:

.. list-table::
   :header-rows: 1
   :widths: 14 22 32 32

   * - View
     - Target
     - File
     - Content
   * - GDS
     - ``make finish``
     - ``6_final.gds``
     - the full layout, SRAM macros included
   * - DEF and database
     - ``make finish``
     - ``6_final.def``, ``6_final.odb``
     - the routed block
   * - netlist
     - ``make finish``
     - ``6_final.v``
     - Verilog of the routed block with the scan chains, without fill, decap or taps
   * - SPEF
     - ``make spef``
     - ``6_final_slow.spef``, ``6_final_fast.spef``
     - parasitics with maximum and minimum RC
   * - Liberty
     - ``make views-handoff``
     - ``views/sumbawa_dbe_<mode>_<corner>.lib`` for ``func``, ``shift`` and ``capture`` at ``slow`` and ``fast``
     - timing model of one mode at ss_100C_1v60 with maximum RC or ff_n40C_1v95 with minimum RC, library ``sumbawa_dbe_<mode>_<corner>``, cell ``sumbawa_dbe``
   * - LEF
     - ``make views-handoff``
     - ``views/sumbawa_dbe.lef``
     - outline, pins and obstructions
   * - SDC
     - ``make views-handoff``
     - ``views/sumbawa_dbe_<mode>_<corner>.sdc`` for ``func``, ``shift`` and ``capture`` at ``slow`` and ``fast``
     - every constraint of one mode, with the port delays of one corner, written by ``scripts/handoff_sdc.tcl``. It reads no other file.
   * - pin table
     - ``make views-handoff``
     - ``views/sumbawa_dbe_pins.csv``
     - every pin shape with its edge, order, layer, position and clock in each mode, written by ``scripts/pin_table.tcl``

Each timing model is written in a session that loads only its corner and its mode. With both corners loaded, the fast model would take the slow clock-to-output delays and hide hold. The models are written with sharp input edges instead of the block's own driving cell, so your drivers set the input slew. The setup and hold figures at the input pins include the clock insertion delay, so they are relative to the clock pin at the block's edge. In run V4 the clock-to-output of ``fmt_usb_valid`` at the smallest load is 5.29 ns slow and 1.86 ns fast (falling output). Every model has 247 pins, the two supply pins and 15 buses included, and the LEF has 247 pins and 8 obstructions.

Each SDC is self-contained. It holds the clocks with their uncertainties, the derates, case analysis and disabled arcs, the port delays, driving cells and loads, the exceptions and the transition limit of its mode, with every clock propagated. Read it with the final netlist and the SPEF of its corner, in OpenSTA or OpenROAD, and nothing else. The port budgets of section Port timing count from the mean clock arrival at the port registers, which the SDC holds as a number measured on the final layout at its corner. Each input delay is the budget plus the mean arrival of its clock, and each output delay is the budget minus it, because the outside registers are clocked that much after the edge at the clock pin, so they launch and capture that much later. At the slow corner, for example, ``in_*`` has an input delay of 8.2429 ns max and 2.7429 ns min (H2). Use the SDC of the corner that you time, since the arrivals differ by corner (ns, H2):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Clock, mode
     - Slow
     - Fast
   * - ``clk_samp``, func and capture
     - 2.2429
     - 0.8481
   * - ``aclk``, func
     - 2.2455
     - 0.8317
   * - ``clk_sub``, func and capture
     - 2.3604
     - 0.8963
   * - ``scan_clk``, shift
     - 2.3480
     - 0.9303
   * - ``scan_clk``, capture
     - 2.3089
     - 0.9025

``scripts/handoff_sdc.tcl`` writes each SDC in a session that loads only one corner. It reads the mode's own SDC from ``constraints/`` with the final database and SPEF, takes the mean arrivals from the sign-off installation's helper and writes the constraints back with OpenSTA's ``write_sdc``, numbers in place of reference pins. ``constraints/`` keeps the block's own SDCs, which the flow and the sign-off read. They need ``/opt/signoff/sdc.tcl`` and ``::clock_tree_built`` set to 1, and the hand-off SDCs take their place for your use.

The block's own SDCs time each outside register at one reference register near the mean, with that register's late arrival for setup and its early arrival for hold. The hand-off SDCs take the mean for both. Their input slacks are therefore larger and their output slacks smaller than the block's own, in release 1.0 by up to 0.177 ns at the slow corner and 0.075 ns at the fast corner (H1). ``make views-handoff`` reads every hand-off SDC back in OpenROAD and in OpenSTA with ``/opt/signoff`` hidden. Against the block's own SDC of the same mode and corner it found the same ports, delays, exceptions and other constraints, and the worst port and register slacks within 0.1 ps once that difference is allowed for (H1). The same check ran in run S4, but its log was overwritten by a later run in the same build folder, so its figures for release 1.1 are not given here.

Known limits
------------

* The SRAM macros have typical-only Liberty views, which both corners use. Every figure through a macro is an estimate, and so is the macro power.
* The timing models contain only boundary paths. The ``aclk`` phase window, the crossings of ``clk_sub`` and the test protocol are not checked by chip timing.
* Power is 123.96 mW per copy (S6), within the release 1.1 goal of 130 mW.
* Hold slack is +0.082 ns at the fast corner in func, +0.067 ns in shift and +0.079 ns in capture (S6).
* The LEF carries no antenna gate or diffusion areas. Inside the block every signal pin meets exactly one cell (a buffer, a clock buffer or inverter, or a hold delay cell), except ``s_axi_awaddr[1:0]`` and ``s_axi_araddr[1:0]``, which are not connected because address bits [1:0] are ignored (V4).
