Route, ECO and first whole sign-off
===================================

The first route of the flow's own build ran by ``make eco`` in a development build folder from commit ecd3582 onwards, on the clock tree of ``clock_tree.rst``. Finish, GDS, extraction and the hand-off views were then run with the stage scripts directly, and ``signoff run signoff/sumbawa_dbe.toml`` judged the result (development run, not a clean checkout). This record gives what that run decided. The figures of the first clean-checkout run are in ``signoff_fae96df.rst``.

Antennas into the SRAM inputs
-----------------------------

The routed trial of ``route_trial.rst`` had left 34 antenna nets, most of them on SRAM inputs. The run-time LEF gives every SRAM input 0.06 um\ :sup:`2` of gate area, and 270 of the 444 macro inputs were driven from more than 100 um away, up to 1,150 um, because the subband logic is placed far from its macros. The worst net had a met4 side-area ratio of 17,208, while the rule of the technology LEF allows at most 11,600 with any diode area (its table ends at 22.5 um\ :sup:`2`). Repair had put 33 diodes on that net, and a later round found no room left in the channel beside the macro. ::

    Pin:   u_subband_path.u_histogram_usb_im.u_sram.u_macro/addr0[6]
      Layer: met4
        Partial area ratio: 17208.80
        Required ratio: 9407.24 (Side area) (VIOLATED)

The global-route stage now buffers each macro input whose driver is more than ``MACRO_INPUT_REACH`` (100 um) away with a ``buf_2`` just outside the macro edge beside the pin (270 buffers, largest legalization move 6.7 um). Global route then ended with no antenna violation, and detailed routing left 36 antenna nets, which one round of repair (56 diodes and a reroute of 3.6 minutes) cleared. The merged LEF of the kit makes the decap cells plain core cells, so the repair removes the fill by name before it places diodes.

.. list-table::
   :header-rows: 1

   * - Detailed route
     - Routed trial
     - This run
   * - router violations after routing
     - 0
     - 0
   * - antenna nets after routing
     - 34
     - 36, then 0 after one repair round
   * - signal wire, vias
     - 1,952,994 um, 323,072
     - 1,937,202 um, 322,621
   * - run time on the cores given
     - 1,984 s on 6
     - 2,331 s on 8, repair included

Timing on extracted parasitics
------------------------------

The extraction stage uses the kit's OpenRCX rules, maximum RC for the slow corner and minimum RC for the fast one. On the routed database before the ECO:

.. list-table::
   :header-rows: 1

   * - Parasitics
     - Setup, slow
     - Hold, fast
   * - global route, after repair
     - -0.027 ns
     - +0.067 ns
   * - extracted from the routed layout
     - +0.291 ns
     - +0.042 ns

ECO
---

The ECO stage repairs design rules, setup and hold on the extracted parasitics with every placed cell locked. It found 10 slew and 4 capacitance violations, no setup and no hold miss, and changed 13 cells. Its detailed route stopped with DRT-1231 (``fmt_data[31]_reg/RESET_B`` without an access point), on a flop that the ECO had not moved. The stage now strips the nets of such a cell and routes again, which got past the pin, but the route ended with 212 shorts and spacing violations, and the sign-off run found 12 trunk nets open. A sign-off routing check of the database before the ECO found it clean, so the ECO stage now keeps the database from before it whenever its route leaves violations. Two earlier versions of the stage failed on the routed trial: ``remove_fillers`` left the decap cells, so nothing could be legalized, and locked resized cells stayed overlapped.

Sign-off findings
-----------------

The whole run passed lock, design, size, bench, coverage, mutants, sdc, constrained, exceptions, equiv, rtl, gatesim, placement, macros, grid, antenna, power, ir, corners and slack, the last with every mode and corner met. It failed these, each with a fix in a later commit:

.. list-table::
   :header-rows: 1

   * - Check
     - Finding
     - Fix
   * - crossings
     - a chain passed from the first stage of ``u_drop_lsb_sync`` into a lockup latch
     - the stitch keeps each first stage straight ahead of its second stage and never splits the pair
   * - structure
     - two lockup latches and the four ignored AXI address bits were not listed
     - ``[[allow]]`` entries with reasons
   * - clocks
     - the clock pins drove 11 and 6 controller registers with no tree between, and 20 clock pins had edges up to 188 ps at the typical corner (150 allowed)
     - a ``clkbuf_2`` for each controller's registers, and leaf buffers split from 0.15 ns at the slow corner (0.20 before)
   * - electrical
     - the three clock pins and the scan inputs met logic with no buffer, and one pin was 0.33 fF over its capacitance limit
     - a ``clkbuf_4`` at each clock pin, the scan inputs freed for ``buffer_ports``, and 10% margins in the ECO's repair
   * - routing, lvs, parasitics
     - the 12 trunk nets that the ECO's route left open, with 28 minimum-area violations on met3 and met4
     - the ECO's fallback above
   * - drc
     - the same 18 met3 and 10 met4 minimum-area violations, and npc.2 in 22 places, each an ``and2_0`` beside an ``o21ai_0``, an ``a311oi_1`` or a decap cell
     - ``and2_0`` (the area of ``and2_1``) is kept out of synthesis and repair

The whole run took 48 minutes, about 40 of them in the deck. The deck treats the SRAM macros as black boxes and did not check density.
