Sumbawa-DBE design review
=========================

The plan was reviewed before any design work in independent passes, each given only the statement of work and the plan: one for faults in ordinary operation, one at limits, errors and mode changes, and one against the budgets. Each pass worked concrete cases through the plan step by step, recomputed its budgets and reported only faults that it could show with a failing case. Faults R1 to R12 come from that review and S1 to S4 from a second review of the revised plan. Every fix is carried by the design plan and the interface specification.

The last column names the testbench run (``+test=NAME``) or script that covers the fault. A fault is closed when that run passes, and its result is recorded in ``runs/``. An entry marked open names a check that has not run on the final design yet.

.. list-table::
   :header-rows: 1
   :widths: 5 8 33 30 24

   * - Fault
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - With a 32-bit rate and a rate change in 2\ :sup:`-32` turn, one step of rate change is 1.31 MHz/s against a typical fringe acceleration of 0.9 Hz/s. The rate change must then stay 0, and up to 0.45 turn of quadratic phase error builds up in a second.
     - 64-bit rate with 32 fraction bits below the phase LSB, and rate change in 2\ :sup:`-64` turn per sample squared (3.05e-4 Hz/s per step).
     - ``model``, with a realistic rate and rate change and the phase of every sample against the reference model
   * - R2
     - medium
     - With a pending flag per value, an epoch that falls between the writes of an NCO's phase, rate and rate change starts a mixed set, which then runs for a whole second.
     - Configuration groups with an arm bit, copied whole at an epoch. A write to an armed group answers SLVERR and changes nothing.
     - ``epochs``
   * - R3
     - low
     - The histogram update was described both as register-first and as increment-before-register. The two give different forwarding depths and a read-out window of 257 or 258 cycles.
     - One three-stage pipeline that forwards from the two writes in flight, with a 258-cycle window.
     - ``histogram``
   * - R4
     - medium
     - The macro LEF puts port 0 control on the west edge and port 1 control and address on the east and south edges, not on the south and north edges only. The east rows of three macros needed 1,883 um against the 1,842 um available.
     - Pin edges restated, 60 um channels on all four sides, two rows of five aligned columns (2,962 um of 3,070), domain boundary at 38%.
     - ``scripts/check_floorplan.tcl`` in CI; layout picture of the placement in ``runs/``; congestion map after global routing (open)
   * - R5
     - low
     - A ``SHIFT`` change taken at an epoch was applied in the cycle in which the read-out turns the old integration's bin into a threshold. Bin 60 counted at shift 2 then gives 488 instead of 244, and 95% of samples fall below the threshold for 1 ms.
     - The threshold uses the ``SHIFT`` that the integration was counted with.
     - ``histogram``
   * - R6
     - high
     - A handshake clock switch moves its scan-side enable only on ``scan_clk`` edges. At capture the pulse counter runs before the switch has handed over, so 0, 1 or 2 pulses pass (none if ``scan_clk`` is held), and a ``scan_clk`` edge can leak into the fast domains. Enables without reset can stop every clock at power-up, and the fast domains lose one or two edges on entering shift.
     - Latch-based gate on each fast clock and a NAND-NAND select that moves only while the gate is closed and ``scan_clk`` is held low by the protocol. The pulse counter starts from the synchronized fall of ``scan_en`` and opens the gate after two settling cycles. Controller flops are reset in functional mode only and are on no chain.
     - ``scripts/occ_sim.sh`` on RTL and the synthesized netlist (final netlist open), ``scripts/xcheck_sim.sh``, ``scripts/scan_sim.sh`` on the placement; extra bench runs ``capture`` and ``test_resets``
   * - R7
     - high
     - After ``sub_rst_n`` alone no credit count is right. Reset to 0, the formatter owes nothing and never returns credit, so every word is dropped. Reset to full, the count is too high by the words the formatter still holds.
     - Output ``fmt_ready``, low while the subband domain is in reset. The counts restart at 0 and the formatter returns credit when ``fmt_ready`` rises (refined by S3).
     - ``sub_reset``, with a credit in the first cycle after ``fmt_ready`` rises
   * - R8
     - medium
     - A coefficient write decoded on ``aclk`` drives port 0 across two ``clk_samp`` edges. A bank swap at the second edge makes port 0 read and write at once, or puts the word into the bank going live.
     - A written bank number in place of a swap toggle, and ``COEF`` writes answer SLVERR while it is armed. Each write is registered once in ``clk_samp`` and issued on the bank that is inactive at that edge.
     - ``coef_bank``
   * - R9
     - medium
     - After ``samp_rst_n`` alone the active coefficients, NCO values and bank return to their reset values while the shadow registers still read back the written ones, and nothing restores them. The next coefficient write then overwrites the good bank.
     - A fast-domain reset re-arms the groups of its domain (only clean ones, see S2) and sets a sticky reset status bit.
     - ``samp_reset``
   * - R10
     - medium
     - A second write to a subband setting during the copy into ``clk_sub`` either tears or is lost when the returning acknowledge clears the pending flag, while read-back shows the new value.
     - Four-phase request and acknowledge, with the staged values frozen until the acknowledge returns. The group stays armed until then, so the second write answers SLVERR.
     - ``epochs``, writing twice across the handshake at random ``clk_sub`` phase
   * - R11
     - medium
     - ``aresetn`` during a pending copy into ``clk_sub`` lets the fast side copy the shadow values as they reset, so an ``aclk`` reset alone changes active settings.
     - ``aresetn`` clears arm bits only, never shadow data.
     - ``aclk_reset``
   * - R12
     - high
     - In shift, the path from the ``scan_clk`` pin on the west edge through ``occ_sub`` (2.1 mm east) to the north-east macros (2.3 mm more) takes 3.3 to 4.4 ns at the slow corner with an AND-OR switch and a stock ``clkbuf_16`` trunk, over the 3.5 ns limit. Functional ``clk_sub`` reached 3.0 to 3.6 ns.
     - NAND-NAND select of ``nand2_8`` cells. Designed trunk of ``clkinv_16`` pairs every 1 to 1.5 mm on met3 and met4 at double width and spacing, budgeted at 2.7 ns (2.9 ns derated).
     - trial clock tree at the slow corner on the placed netlist (``runs/clock_tree.rst``: 3.137 ns worst, in shift); ``scripts/clock_report.tcl`` in every mode on the routed design (open)
   * - S1
     - high
     - Changing ``test_mode`` switched a running clock and could cut a pulse, because the selects followed ``test_mode`` directly and ``test_mode`` reached the gate latch unsynchronized on the return to functional mode.
     - Each controller synchronizes ``test_mode`` (and ``scan_en``) to its own clock, closes the gate before the select moves, and moves the select back before the gate opens.
     - ``scripts/occ_sim.sh``, which enters and leaves test mode at random phases with ``scan_en`` high and low, on RTL and the synthesized netlist (final netlist open)
   * - S2
     - medium
     - A fast-domain reset re-armed a half-written group. With only the low word of a 64-bit NCO rate written, the next epoch loaded a rate that software never asked for.
     - A ``DIRTY`` flag per group, set by the first write and by ``aresetn`` and cleared by the copy. A fast reset re-arms only groups with ``DIRTY`` 0, and a dirty group stays writable.
     - ``samp_reset``
   * - S3
     - medium
     - Returning the full credit after a subband reset overflowed a formatter that still held words.
     - On ``fmt_ready`` rising the formatter returns one credit per free slot, and each occupied slot returns its credit when its word drains.
     - ``sub_reset``, with the formatter partly full
   * - S4
     - medium
     - An asynchronous ``aclk`` reset could clear the address, data and valid flops of a coefficient write at slightly different times just before a ``clk_samp`` edge, so ``clk_samp`` could take a torn write. An arm bit clearing at an epoch could likewise load part of a group.
     - The ``aclk`` registers that ``clk_samp`` reads take a synchronous reset whose assertion is also synchronized.
     - ``aclk_reset``, and sign-off timing of those paths as ordinary ``aclk`` to ``clk_samp`` paths

The review also recomputed the following and found them to hold.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Figure
   * - resampler phase sequence and word count
     - p = 11 k mod 64, words 0 to 127 at 4 taps
   * - crossing FIFO occupancy
     - 8 to 10 of 16 entries over 50 phase cases
   * - latency, input to rotator output
     - 8 of 9 cycles
   * - samples per integration
     - 64,000
   * - pin counts
     - 226 south, 19 west
   * - core size
     - 3,067 x 1,534 um
   * - port budgets
     - 6.93, 12.57 and 8.91 ns
   * - SRAM read slack (typical-only view, estimate)
     - about 5.4 ns at 75 MHz and 6.5 ns at 64 MHz
   * - separator multipliers
     - two stages for 10 x 14 bits
   * - static IR drop
     - within 3% at about 108 mW

Floorplan of release 1.1
------------------------

The floorplan of release 1.1 (section Floorplan of the design plan) was given, with the statement of work and the plan, to one further independent pass that had no part in the change. It measured the development build of that floorplan (run P of ``runs/placement_dataflow.rst``) up to scan stitching, and reported the faults F1 to F9. The fixes are in the flow and the plan, and the last column names the run that shows each.

.. list-table::
   :header-rows: 1
   :widths: 5 8 33 30 24

   * - Fault
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - F1
     - high
     - ``flow/settings.mk`` still built the floorplan of release 1.0, and run P had the new one only from command-line settings, so a clean checkout would build and check the old one.
     - The settings carry the new plan (``MACRO_PLAN``, ``MACRO_SPARE_COLUMNS``, ``MACRO_ROW_CHANNEL``, ``MIDDLE_ROW_ORIENT``, ``PIN_EDGE_BLOCKAGE``, ``PIN_REGISTERS``, ``SCAN_ORDER``).
     - the clean-checkout run of release 1.1
   * - F2
     - high
     - ``scripts/check_floorplan.tcl`` took every target from the same settings and floorplan report that built the layout, so it passed any orientation, any column or any blockage depth.
     - The check holds the plan's macro table (row, column start and orientation of each macro), one top line for the north row and one bottom line for the middle row, at least 110 um between the rows, a free column 2, 60 um side blockages and 15 um pin-edge blockages. On the floorplan of release 1.0 (the build of the run of 9ea1d78) it reports nine failures.
     - ``make own-floorplan``, and its fault ``floorplan_pin_layer``
   * - F3
     - medium
     - Registers of the address and select pins on a west or east edge are fixed 20 um into the 63.5 um column gap, inside its soft blockage (72 of 215 in run P).
     - Kept. Their pins stand 128 to 171 um along the edge from the nearest row channel, so a register outside the gap is over 100 um from them and the pin gets a buffer (73 far inputs in run Q, which tried it, against 18 in run P). The soft blockage keeps every other cell out.
     - clean-checkout run of 602ecd0: no overflow at global route, 17 macro inputs buffered
   * - F4
     - medium
     - The plan registers every read within about 150 um of the data pins, but in run P 104 of 128 read bits of the banks and output buffers were farther (bank 0 median 437 um).
     - ``PIN_REGISTERS = all`` also fixes the register that takes a read pin beside it during global placement, through one gate such as the bank multiplexer.
     - stitched placement of run S (15 far inputs, read registers at most 88 um from the bank pins and 27 um from the others), ``scripts/macro_dataflow.tcl``
   * - F5
     - low
     - At ``TAPS`` = 2 port 1 of the banks is deselected, yet the ``read_phase`` registers were fixed beside its address pins, 461 to 666 um from their other loads.
     - Ports whose chip select is tied off are left out. The Memories table of the plan now says that the banks read on port 0 alone.
     - run S, ``flow/global_place.tcl`` log
   * - F6
     - low
     - The mirrored row put its pin edge 0.7 um above a gcell line, in a gcell that lies 6.2 of 6.9 um inside the macro.
     - A mirrored row's line is held 0.8 um below a gcell line, so the gcell of its pins lies mostly outside the macro, as in the north row.
     - floorplan report of the clean-checkout run of 602ecd0 (middle row at 440.64 um, 0.96 um below a gcell line)
   * - F7
     - low
     - The met5 ``VGND`` strap at 819.28 to 822.48 um straddles the middle row's 256x32 tops, and 12 met4 straps of the row channel lose their via to it (PDN-0110).
     - Accepted. Each macro keeps 12 to 14 vias per net, and sign-off measures the drop.
     - sign-off ``ir_drop``
   * - F8
     - low
     - The USB output buffer reads out on the core top, so its 34 formatter nets run at least 1.4 mm to the south pins, as in release 1.0.
     - Accepted. The 8.9 ns output budget holds, and the nets are buffered at ``ROUTE_MAX_WIRE_LENGTH``.
     - sign-off ``timing``
   * - F9
     - low
     - The scan path is cut into eight chains wherever a chain is full, so 14 of the 16 ``scan_in`` and ``scan_out`` wires to the west edge are over 1 mm (24.3 mm in all).
     - Open. The global-route repair buffers them at ``ROUTE_MAX_WIRE_LENGTH``.
     - ``scripts/layout_figures.tcl``

The pass also found sound the macro geometry against the plan, the power connection of the mirrored macros (12 to 14 vias per net, as upright), the distance of the mirrored macros' clock pins from the roots, the scan chains (592 to 593 flops, two lockup latches, none ending on a synchronizer's first stage) and the routing capacity of the row channel (cell utilization 7% to 28%). It did not check the clock tree, hold in shift, detailed routing or the drop.

Macro clock gates of release 1.1
--------------------------------

The plan for the macro clock gates (Clocking, Macro clock gates, in the design plan) was given, with the statement of work, the interface specification and the RTL before the change, to one independent pass that had no part in the change. It worked the cases that the change puts at risk through the RTL, the kit's Liberty, LEF, Verilog and SPICE views of both macros, and small simulations with the project's SRAM models, and reported G1 to G8. It did not run the flow, timing, power, sign-off or a SPICE simulation. Both high faults changed the design, and the last column names the run that shows each.

.. list-table::
   :header-rows: 1
   :widths: 5 8 33 30 24

   * - Fault
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - G1
     - high
     - The kit's control logic drives a port's wordline from the inverted clock and the chip select registered at the last edge, with precharge off while the clock is low. A gate that follows the port enable stops the clock low after each access, so the row stays selected until the port's next access. In a simulation of an output buffer streaming at once, 692 of 1,389 writes landed in the row that port 1 still held, and 510 of 4,756 histogram writes did with gaps of three cycles, against none with free clocks. Whether a cell flips was not established.
     - A release flop per port, set in reset and loaded with the port enable, holds the gate open for the edge after each access, which registers the deselect. The SRAM models stop the simulation on a write into a row that port 1 may still select.
     - every bench run, the gate-level runs and ``scripts/xcheck_sim.sh`` through the models' check; fault ``tests/faults/sram_release_removed.patch``
   * - G2
     - high
     - A port that never gets an edge keeps its power-up chip select. Port 1 of the coefficient banks at ``TAPS`` = 2, gated with a constant enable or tied, could then hold a random row for good, and an output buffer's port 1 holds its last row after a reset of ``clk_sub`` alone until the first send.
     - The release flop is set by reset, so every port is clocked and deselected throughout reset. Port 1 of the banks keeps its gate, with the release flop as its only enable.
     - every bench run: the models also stop on a write while port 1 has had no edge, which the run with port 1's gate left without its release flop showed in all twelve runs
   * - G3
     - medium
     - The power claims hold only if the power run takes the workload's activity on the gated clock pins rather than the clock's rate. The plan's figure of 22.6 mW did not match its source (22.76 mW), and with the deselect edges the saving is about 10 mW rather than 11.3 mW. The histograms' idle share comes from the gaps of the workload, not from the specified stream.
     - The plan gives the saving with the deselect edges and says that a stream without gaps leaves the histogram gates saving nothing. The placement estimate and the sign-off power run read the gated pins' activity from the workload simulation of the same netlist.
     - placement estimate and sign-off ``power`` in the run record
   * - G4
     - medium
     - At the slow corner a gate is about 0.19 ns slower than the repeater that it replaces, which moves every register tap 0.19 ns later when the trees are balanced, and its enable needs about 0.55 ns more than the chip select did. Hold at the macro inputs at the fast corner changes with it.
     - Accepted, with the insertion budget of 3.5 ns. The gates' enables and the macro inputs are timed in every mode at both corners.
     - sign-off ``slack`` and ``clocks``, ``scripts/clock_report.tcl``
   * - G5
     - low
     - ``DONT_TOUCH_CELLS`` matched the controllers' gates only, so repair and power recovery could resize a macro gate after the trees were balanced.
     - The pattern now names ``u_gate0`` and ``u_gate1``.
     - floorplan log (``Marked N clock cells dont_touch``)
   * - G6
     - low
     - No port-level test sees the gating. With the gates in, the chip selects are redundant in the project's models, and a gate enable forced high is equivalent at the ports.
     - With G1 the chip selects matter again on the deselect edge, and the models' check fails a run whose release edges are missing. A forced-high enable stays equivalent at the ports.
     - mutants of sign-off, with each survivor listed in the run record
   * - G7
     - note
     - Coefficient loads one after another, a bank switch at an epoch with a load pending, a credit on the cycle that an output buffer empties, reset with a gate closed, and the scan flops' enables in shift and capture.
     - Found to hold in the project's models. No scan flop is clocked by a macro gate, and every port enable is 0 in reset.
     - bench runs ``epochs``, ``coef_bank``, ``credit_hold``, ``samp_reset`` and ``sub_reset``; ``scripts/xcheck_sim.sh``
   * - G8
     - note
     - The circuit-level result of G1 and G2 needs a SPICE simulation of the kit's netlist, the power check's handling of activity was not read, and the hand-off timing views were not looked at.
     - Open. The fix removes the condition whether or not a cell would flip.
     - none

Repairs of release 1.3
----------------------

The repairs of release 1.3 (``runs/repairs.rst``) were given, with the interface specification, the plan and the RTL before and after them, to one independent pass that had no part in the change. It worked the cases that the repairs put at risk through the RTL with small simulations of its own, comparing the RTL before the repairs (32d5008) with the repaired RTL, and reported T1 to T5. It did not run the flow, timing, power or the gate-level simulations.

.. list-table::
   :header-rows: 1
   :widths: 5 8 33 30 24

   * - Fault
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - T1
     - medium
     - The USB drop toggle is at 1, the input is stopped and ``aresetn`` is low for 20 ``aclk`` cycles. ``sub_rst_n`` falls from 1.0 cycle before to 1.5 cycles after ``aresetn`` rises. The drop toggle's reset, which holds while both resets hold, clears it, and that change reaches the reset-free drop compare after the counters have left reset: ``DROP_COUNT_USB`` reads 1 and ``DROP_USB`` is set, with no word dropped. A one-cycle ``aresetn`` pulse with ``sub_rst_n`` low does the same.
     - The drop counts and the ``DROP_*`` bits ignore drop changes for five ``aclk`` edges after the ``aclk`` reset ends, so that a clear of the toggle always lands inside the mask (2dd84cf). The interface specification, section Resets of one domain, gives the drops that this leaves uncounted.
     - ``register_resets_tb``, run ``drop_guard``
   * - T2
     - medium
     - Bank 1 is active and group 3 is clean. ``samp_rst_n`` falls 0.3 to 66.3 ns after the handshake of a ``COEF`` write. The write answers OKAY and writes the word into bank 1, which is active in reset as bank 0 and becomes active again at the next epoch, when the re-armed group 3 is copied. The live coefficients change, and bank 0, which software fills, lacks the word.
     - ``coef_bank`` takes the write's bank out of reset while no request waits, in a flop that the ``clk_samp`` reset leaves and that holds through it, and writes that bank in reset too (2dd84cf, ddf0f96).
     - ``register_resets_tb``, run ``coef_clean``
   * - T3
     - medium
     - The four-state simulation of the RTL (``scripts/xcheck_sim.sh rtl``) did not compile the epoch flag banks in Icarus: a bit select by the generate index as a port connection and a variable index into a packed two-dimensional array.
     - A local bank clock and flags in each generate block, read from one flat vector (907b8a3).
     - ``make ci`` (``ci-own``)
   * - T4
     - low
     - ``sub_rst_n`` is asserted and released at power-up before ``aresetn`` is asserted. The drop toggles, cleared only while both resets hold, stay unknown in a four-state simulation, and so do ``DROP_USB``, ``DROP_LSB`` and the drop counts. Silicon counts only changes of the toggles and is not affected.
     - The integration notes, section Resets, ask for ``sub_rst_n`` and ``aresetn`` low together at power-up.
     - integration notes
   * - T5
     - low
     - With drops going on and ``aresetn`` low for 20 cycles, a drop 0.2 to 43 ns before ``aresetn`` rises is counted. The specification had said that nothing is recorded while ``aresetn`` is low. The design before the repairs behaves the same.
     - The interface specification, section Resets of one domain, allows an event less than 2 ``aclk`` cycles before ``aresetn`` rises to be recorded.
     - interface specification

The pass also found sound the epoch flags against a reference queue over about 120,000 writes per seed with drops, resets in the middle of a bank, sends from a full buffer and reads in the bank being written; the flag gates in scan shift; the read-out window against a reference written from the specification with an epoch at every place 0 to 299 after a wrap, short seconds, ``HOLD`` and ``SHIFT`` copies, gaps, ``clk_sub`` resets and N = 0; the re-arm against writes at both fast resets, swept in 2 ns steps; and the ``COEF`` responses on each side of the handshake. It did not check gate-level or delay-annotated simulation, the timing of the flag gates and flops, scan stitching, or the other new figures of the interface specification.
