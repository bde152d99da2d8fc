Sumbawa-DBE integration notes
=============================

Sumbawa-DBE is a flat sky130hd block (top module ``sumbawa_dbe``) that you place once per coarse channel, eight times on the station back-end chip. Its core is 2,983.56 x 1,490.56 um inside a die of 3,003.80 x 1,512.32 um, and the LEF of the hand-off gives the outline with the pins. Every signal pin is on the south long edge except the test pins, which are on the west edge. The ports, registers and the behaviour at each reset are specified in the interface specification.

Pins
----

The south edge follows the order of the chip spine, from west to east. Every bus is placed LSB first, that is with bit 0 furthest west.

.. list-table::
   :header-rows: 1
   :widths: 8 72 20

   * - Order
     - Pins
     - Count
   * - 1
     - ``in_i_valid``, ``in_i_re[9:0]``, ``in_i_im[9:0]``, ``in_q_valid``, ``in_q_re[9:0]``, ``in_q_im[9:0]``, ``in_epoch``
     - 43
   * - 2
     - ``clk_samp``, ``samp_rst_n``
     - 2
   * - 3
     - ``aclk``, ``aresetn``
     - 2
   * - 4
     - AXI4-Lite, channels in the order ``s_axi_aw*``, ``s_axi_w*``, ``s_axi_b*``, ``s_axi_ar*``, ``s_axi_r*``
     - 106
   * - 5
     - ``clk_sub``, ``sub_rst_n``
     - 2
   * - 6
     - ``fmt_usb_valid``, ``fmt_usb_data[31:0]``, ``fmt_usb_epoch``, ``fmt_usb_credit``, the same four for ``fmt_lsb_``, then ``fmt_ready``
     - 71

That is 226 pins on the south edge. The 19 test pins (``scan_clk``, ``scan_en``, ``test_mode``, ``scan_in[7:0]`` and ``scan_out[7:0]``) are on the west edge near the south-west corner. The LEF gives the exact position and layer of every pin.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 12 74

   * - Pin
     - Frequency
     - What the block expects
   * - ``clk_samp``
     - 75 MHz
     - the channelizer's sample clock
   * - ``aclk``
     - 37.5 MHz
     - the divide-by-two of ``clk_samp``, with rising edges aligned at the block's pins
   * - ``clk_sub``
     - 64 MHz
     - locked at 64:75 to ``clk_samp``, any phase
   * - ``scan_clk``
     - 25 MHz
     - the test controller's clock, used in shift and for the ``aclk`` domain in capture

The block times ``aclk`` and ``clk_samp`` as synchronous and balances its own trees so that transfers between them meet hold without padding. Any offset between the two clocks at the pins adds to the skew of every such transfer, and the block's constraints do not include it. Keep the two pins' arrivals matched. ``clk_sub`` is treated as asynchronous, and every crossing into or out of it is synchronized inside the block.

The block is timed with the following external delays and port conditions, and the chip must stay within them:

.. list-table::
   :header-rows: 1
   :widths: 24 14 62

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
   * - every port
     - 
     - driven by ``sky130_fd_sc_hd__buf_4``, loaded with 10 fF

Resets
------

``samp_rst_n``, ``sub_rst_n`` and ``aresetn`` are active low and may be asserted at any time. The block synchronizes their release to its own clocks. At power-up you must assert all three while ``test_mode`` is 0, and release them with the clocks running. The clock controllers are reset only in functional mode, and a controller that was never reset can leave its domain without a clock.

Test
----

The block has eight scan chains on ``scan_in[7:0]`` and ``scan_out[7:0]``, shifted on ``scan_clk``. The modes and the protocol are given in the interface specification, section Test modes. Each step below happens with ``scan_clk`` low and the reset pins high, and is followed by the settling window that section gives before the next ``scan_clk`` edge:

#. Set ``test_mode`` and ``scan_en`` to 1, then shift on ``scan_clk``.
#. Set ``scan_en`` to 0. The ``clk_samp`` and ``clk_sub`` domains each get exactly two pulses of their own clock. Then give one ``scan_clk`` pulse for the ``aclk`` domain.
#. Set ``scan_en`` to 1 and shift out, loading the next pattern.
#. To leave test, set ``test_mode`` to 0 with ``scan_en`` at 0.

``clk_samp`` and ``clk_sub`` must run in both test modes, because their controllers count the capture pulses on them. ``aclk`` must also run whenever ``test_mode`` changes, because the ``aclk`` controller moves its select on ``aclk`` edges.

Supply
------

The block has one power and one ground net, ``VPWR`` and ``VGND``, brought out as pins on its horizontal met5 straps (the grid of ``pdngen`` with ``-pins met5``). The chip's grid must join every strap at both the west and east edges. The block's own grid is designed for feeding at both ends. Fed from one edge only, its drop along met5 would be about four times larger.

The planned load is about 108 mW per block (68 mW of SRAM macros and 40 mW of logic), 60 mA at 1.8 V, and so about 480 mA for eight copies. These are estimates until the power is computed from the workload run on the routed design.

The statement of work limits the static drop within this block to 3% per rail, measured from its met5 pins. At the chip level the drops of the levels add, so the drop of the chip's grid up to those pins must be budgeted on top of the block's 3%.

Hand-off
--------

``make finish spef views-handoff`` builds the hand-off views from the routed database, under ``build/flow/``:

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - View
     - File
     - Content
   * - GDS
     - ``6_final.gds``
     - the full layout, SRAM macros included
   * - LEF
     - ``views/sumbawa_dbe.lef``
     - outline, pins and obstructions for placement and routing at the chip level
   * - Liberty
     - ``views/sumbawa_dbe_slow.lib``, ``views/sumbawa_dbe_fast.lib``
     - timing models of the functional mode at ss_100C_1v60 and ff_n40C_1v95
   * - netlist
     - ``6_final.v``
     - Verilog of the routed block with the scan chains stitched, without fill, decap or taps
   * - SPEF
     - ``6_final_slow.spef``, ``6_final_fast.spef``
     - parasitics with maximum and minimum RC
   * - SDC
     - ``constraints/func.sdc``, ``shift.sdc``, ``capture.sdc``
     - constraints of the three modes, in the repository

Each timing model is written in a session that loads only its own corner, because with both corners loaded the fast model would take the slow clock-to-output delays. The models are written with sharp input edges instead of the block's own driving cell, so you add the chip's drivers. The setup and hold figures at the input pins include the block's clock insertion delay of about 2 to 3 ns, so the chip must deliver data against the clock pin at the block's edge, not against the registers.

The SRAM macros have typical-only Liberty views, so every timing figure through a macro, and the block's Liberty where it includes one, is an estimate.

Open items
----------

The first full pass to GDS has not been run. Its figures (outline, pin positions, power, IR drop, insertion delay and skew in each mode) will be added to the README, and until then the figures above are those of the design plan. The block is signed off only when sign-off passes in all three modes at both corners and the netlist simulation of the clock controllers passes.
