Sumbawa-DBE design plan
=======================

Design
------

Sumbawa-DBE is a sideband-separating VLBI subband back end. It is one flat sky130hd block (top module ``sumbawa_dbe``) of about 38,000 placed cells and eight SRAM macros, and the station back-end chip places eight copies, one per coarse channel of the receiver's IF. What you see at the ports and in the registers, with the exact arithmetic, is given in the interface specification.

The I and Q streams of one coarse channel enter at 75 MS/s. The input stage registers both streams, checks that their valids agree and tags the epoch sample. The separator forms the upper and lower sidebands as I plus and minus a complex coefficient times Q. Each sideband is then rotated by the phase of its own fringe NCO, and the polyphase resampler takes both sidebands from 75 to 64 MS/s in 64 phases, with its coefficients in two banks of SRAM. A 16-entry FIFO carries the resampled samples into the subband clock. There each sideband is requantized to two bits against thresholds that four magnitude histograms reset every millisecond, packed eight samples to a word and buffered in SRAM for the formatter, which takes words against credits. Software writes configuration over AXI4-Lite into shadow registers, and each fast domain copies them at an epoch.

.. list-table::
   :header-rows: 1
   :widths: 20 22 12 10 36

   * - Unit
     - Module
     - Clock
     - Cells
     - Function
   * - input stage
     - ``input_stage``
     - ``clk_samp``
     - 0.3k
     - registers both streams, checks the valids, tags the epoch
   * - separator
     - ``sideband_separator``
     - ``clk_samp``
     - 4k
     - USB = I + Wu Q and LSB = I - Wl Q with 14-bit complex coefficients, eight real multipliers
   * - NCO, 2
     - ``fringe_nco``
     - ``clk_samp``
     - 1.5k each
     - 64-bit phase accumulator, 64-bit rate and 32-bit rate change, loaded at an epoch
   * - rotator, 2
     - ``fringe_rotator``
     - ``clk_samp``
     - 2.5k each
     - quarter-wave sine and cosine table in logic, complex multiply by exp(-j phase)
   * - resampler
     - ``polyphase_resampler``
     - ``clk_samp``
     - 9k
     - 75 to 64 MS/s, 64 phases, ``TAPS`` = 2 (see below), one phase control and one coefficient set for both sidebands
   * - coefficient bank, 2
     - ``coef_bank``
     - ``clk_samp``
     - macro
     - two 16-bit taps per word, one bank active while the other is written
   * - sample configuration
     - ``sample_config``
     - ``clk_samp``
     - 
     - active copies of groups 0 to 3, taken at an epoch
   * - crossing FIFO
     - ``sample_fifo``
     - both
     - 2k
     - 16 entries of two sidebands, two components of 12 bits and the epoch tag, Gray pointers
   * - subband configuration
     - ``subband_config``
     - ``clk_sub``
     - 
     - request and acknowledge for group 4, active subband settings
   * - requantizer, 2
     - ``requantizer``
     - ``clk_sub``
     - 0.2k each
     - 2-bit code per component against its threshold
   * - histogram, 4
     - ``magnitude_histogram``
     - ``clk_sub``
     - 0.8k each
     - 256 bins of 32-bit counts in a macro, one read-increment-write per cycle, threshold per millisecond
   * - packer, 2
     - ``sample_packer``
     - ``clk_sub``
     - 0.2k each
     - eight complex 2-bit samples per 32-bit word
   * - output buffer, 2
     - ``output_buffer``
     - ``clk_sub``
     - 0.4k each
     - 512-word FIFO in a macro, credit port to the formatter
   * - control
     - ``axi_regs``
     - ``aclk``
     - 2.5k
     - AXI4-Lite slave, shadow registers, status and sticky errors

The units of ``clk_samp`` are grouped under ``sample_path`` and those of ``clk_sub`` under ``subband_path``. The nominal sizes add up to about 30,000 cells after synthesis and 37,000 placed, against the 38,000 of the statement of work.

Clocking
--------

Clocks
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 12 30 44

   * - Clock
     - Period
     - Source
     - Relation
   * - ``clk_samp``
     - 13.333 ns
     - channelizer
     - main clock
   * - ``aclk``
     - 26.666 ns
     - chip divider of ``clk_samp``
     - rising edges aligned with ``clk_samp``, timed as synchronous
   * - ``clk_sub``
     - 15.625 ns
     - maser-locked synthesizer
     - locked at 64:75 to ``clk_samp`` with unknown phase, timed as asynchronous
   * - ``scan_clk``
     - 40 ns
     - chip test controller
     - every register in shift, the ``aclk`` domain in capture

Transfers between ``aclk`` and ``clk_samp`` are ordinary timed paths, and levels and toggles pass between them without synchronizers. The ``aclk`` tree is balanced to the ``clk_samp`` tree so that these paths meet hold without padding. Everything that crosses between ``clk_sub`` and another clock goes through ``synchronizer`` or a Gray or handshake scheme built from it.

Modes
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 12 12 62

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks at the registers
   * - ``func``
     - 0
     - 0
     - each domain on its own clock
   * - ``shift``
     - 1
     - 1
     - every register on ``scan_clk``
   * - ``capture``
     - 1
     - 0
     - exactly two pulses of ``clk_samp`` and of ``clk_sub`` after each shift, the ``aclk`` domain on ``scan_clk``

The constraints of each mode hold ``test_mode`` and ``scan_en`` by case analysis. Eight scan chains of equal length, within one flop, are stitched after global placement by the project's own script. Within each clock domain the flops follow the shortest path that ``scripts/scan_order.py`` finds (a nearest-neighbour path from the end of the previous domain, improved by 2-opt moves on the eight nearest flops), and the path is then cut into the chains (``SCAN_ORDER``). Release 1.0 ordered the flops in a serpentine of 50 um columns, whose hops added up to 146.7 mm, because each column ran from the south strip to the north row. A lockup latch (``sky130_fd_sc_hd__dlxtn_1``) is inserted wherever a chain passes from one clock domain to another, and no chain ends on the first stage of a synchronizer. A chain must end on a flop whose value a reset defines, so that no scan output is unknown after reset in functional mode. A flop qualifies if it has a reset pin and no macro output or unqualified flop reaches its D input through logic. Otherwise the nearest qualified flop of the same domain is moved to the end of the chain. The ``aclk`` domain resets synchronously and has no reset pins, so a chain that ends there keeps its last flop. The controller flops are on no chain.

Root controllers
~~~~~~~~~~~~~~~~

Each fast clock has a controller beside its pin, ``occ_samp`` and ``occ_sub`` (module ``fast_clock_controller``). The ``aclk`` root has ``aclk_select`` (module ``control_clock_controller``). In each controller the incoming clock passes a latch-based gate (``clock_gate``, one ``sky130_fd_sc_hd__dlclkp_4``) and then a two-input select (``clock_select``) that passes either the gated clock or ``scan_clk``. The select is a NAND-NAND pair of ``sky130_fd_sc_hd__nand2_8``, the strongest NAND in the library, which keeps the controller under 0.3 ns at the slow corner. In ``func`` and ``capture`` the clock passes the same gate and NAND cells, so capture insertion delay differs from functional by no cell.

The controllers work as follows:

* ``test_mode`` and ``scan_en`` pass a two-flop synchronizer on the controller's incoming clock (the ``aclk`` controller uses ``test_mode`` only).
* The select moves only at an edge at which the gate was already closed, and the gate opens only after the select is back on the incoming clock. Every switch therefore happens while the gated clock is low, and the test protocol holds ``scan_clk`` low at the same time.
* In test mode a 3-bit counter is held at 0 while the synchronized ``scan_en`` is high, and counts up to 7 after it falls. The gate is open for counts 2 and 3 only, which passes exactly two pulses after two settling cycles. The gate cannot open again until ``scan_en`` has risen and fallen once more.
* The controller flops are reset by the domain's reset pin only while ``test_mode`` is 0, through the controller's own reset synchronizer on the incoming clock, which has no test bypass. A reset pin driven by a scan pattern can thus never open a gate in capture. The reset state has the gate open and the select on the incoming clock, so the domain clock runs while the domain is in reset.
* The ``aclk`` controller has no counter. Its select follows the synchronized ``test_mode``, so the ``aclk`` domain runs on ``scan_clk`` in both test modes.

Macro clock gates
~~~~~~~~~~~~~~~~~

The SRAM view gives each clock pin the same internal energy on every edge whether its port is selected or not: 9.59 pJ an edge on each pin of ``sky130_sram_1kbyte_1rw1r_32x256_8`` and 13.81 pJ on each pin of ``sky130_sram_2kbyte_1rw1r_32x512_8``. A free-running pin therefore costs about 1.44 mW at 75 MHz and 1.23 mW at 64 MHz on a 256x32, and 1.77 mW at 64 MHz on a 512x32, used or not. In the power report of the clean-checkout run of commit 602ecd0 the eight macros took 22.76 mW of the 136.35 mW, almost all of it on their clock pins (22.64 mW by the rates above).

Each SRAM wrapper (``sram_256x32``, ``sram_512x32``) therefore clocks each port of its macro through a ``clock_gate`` of its own (one ``sky130_fd_sc_hd__dlclkp_4``, instances ``u_gate0`` and ``u_gate1``). The gate's latch is open while the clock is low, so it takes its enable in the cycle whose rising edge the macro registers, and the gated clock then makes the full high pulse. The macro registers the address and controls at that rising edge and reads or writes at the falling edge as before.

A gate may not simply follow the port enable. The macro drives the wordline of a selected port while its clock is low, and turns it off only when a later rising edge registers a deselect. A clock stopped low after an access would leave that row selected, with its precharge off and one bitline of each pair discharged, and a write from the other port into the row would drive against it. The models of the macros stop the simulation on such a write (Verification). Each port therefore has a flop, ``port0_release`` or ``port1_release``, which is set by the wrapper's reset and takes the port enable at every edge, and the gate's enable is the port enable or that flop:

* a port is clocked in every cycle in which it is enabled and in the cycle after, whose edge registers the deselect;
* both ports are clocked throughout reset, so every macro starts with both ports deselected, whatever it held at power-up, and every gated clock is known from the first low phase of the clock in reset.

Nothing at the ports or in the registers changes.

.. list-table::
   :header-rows: 1
   :widths: 26 24 50

   * - Macro, port
     - Port enable
     - Share of the workload's cycles with the port enabled
   * - coefficient bank, port 0
     - ``read_enable`` on the active bank, ``write_issue`` on the other
     - 53.5% (bank 0) and 32.2% (bank 1), from reads of the active bank and the loads of the standby bank
   * - coefficient bank, port 1
     - 0 at ``TAPS`` = 2
     - none. The gate is kept on this port rather than a tie, so that the port is deselected in reset and its inputs stay timed against a clock. It passes edges only in reset and in the cycle after.
   * - output buffer, port 0
     - ``write``
     - 11.4%, one word in eight subband samples
   * - output buffer, port 1
     - ``send``
     - 11.4%, one word per credit
   * - histogram, port 1
     - ``address_valid``
     - 91.5%, idle in the gaps of the workload's input stream
   * - histogram, port 0
     - ``update_valid``
     - as port 1, two cycles later

The shares come from the workload activity of the clean-checkout run of 602ecd0 (the chip selects of the sixteen ports). The histogram ports are gated because that workload leaves them idle for 8.5% of its cycles. A stream without gaps, as the interface specification allows, keeps them enabled on every cycle, and their gates then save nothing. No gate has an enable that is high on every cycle of the workload.

In ``shift`` the release flops are on the scan chains and the port enables are functions of scan flops, so both take whatever the chains hold and the gates open at random, as the chip selects did before. The macros are on no chain and hold nothing that a test reads, so the gates need no test enable. In ``capture`` a gate passes a pulse only if its enable is set in that cycle. Each gate's enable is timed against the gate's clock pin by the setup and hold arcs of its Liberty view, in every mode and at both corners. The gates are dont_touch from the floorplan on (``DONT_TOUCH_CELLS``), so that no repair or power recovery resizes them after the tree is balanced.

Register clock gates
~~~~~~~~~~~~~~~~~~~~

The active configuration in ``sample_config`` is loaded at an epoch, group by group as software arms it, and holds its value for the rest of the run. In the power report of the clean-checkout run of 596360a its 321 flops took 1.14 mW and none of them toggled on more than 1% of its clock edges. Each configuration word of the three wide groups is therefore a ``gated_register``, whose two halves are clocked through gates of their own (``test_clock_gate``, one ``sky130_fd_sc_hd__sdlclkp_4``, instances ``u_low_gate`` and ``u_high_gate``) enabled by the group's copy flop:

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Group
     - Enable
     - Registers (flops)
   * - separator
     - ``copy[0]``
     - ``u_separator_usb``, ``u_separator_lsb`` (28 each)
   * - USB NCO
     - ``copy[1]``
     - ``u_usb_phase``, ``u_usb_rate_low``, ``u_usb_rate_high``, ``u_usb_rate_change`` (32 each)
   * - LSB NCO
     - ``copy[2]``
     - ``u_lsb_phase``, ``u_lsb_rate_low``, ``u_lsb_rate_high``, ``u_lsb_rate_change`` (32 each)

A gate drives at most 16 flops, so that its leaf tree is one buffer deep with a sharp edge at the buffers. Behind one gate for each group the tree builder made three levels of buffers, and those registers came out about 1 ns later than the rest of ``clk_samp``. The bank group is a single flop and keeps its load enable. A gate passes the edge that ends the cycle in which its copy flop is set, which is the edge at which the group loaded before, so nothing at the ports or in the registers changes. The copy flops are reset, so every gated clock is known from the first low phase in reset.

The gates' test enable is ``scan_en``. They are open throughout ``shift``, so the gated flops stay on their chains and shift with the rest of the ``clk_samp`` domain. In ``capture`` a gate passes a pulse only if its copy flop holds a 1 from the chain. Each gate's enable is timed against its clock pin in every mode and at both corners. The gates are not dont_touch, because the port buffer of ``scan_en`` must reach their test enables.

Clock skew of the gated registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The register gates raised ``clk_samp`` skew on the final layout from 0.254 ns (run of 596360a) to 0.484 ns (release 1.1), for 1.06 mW of power at the clock pins. The cause is the branch behind each gate. A gated register sees the gate and a one-level leaf tree, where a free register sees the root's inverter pair and its leaf tree, and the tree builder balances the gated branches against the free ones only coarsely. The clock balance on global routes moves the designed trunk's taps and leaves the gate branches alone. The skew stays within the 0.6 ns limit, so it stands as an open item.

A full build would balance the gate branches in the tree itself. The gate outputs are then listed among the nets that ``clock_tree_synthesis`` builds and balances (``-clk_nets``), each gate is placed at the tap of its registers so that its leaf tree is no deeper than a free one, and any lead that remains is taken out by a delay on the free leaves of the same tap with ``insert_buffer -load_pins`` ahead of timing repair.

Test protocol
~~~~~~~~~~~~~

The test protocol is stated in the interface specification, section Test modes. Its window of 250 ns after each change of ``test_mode`` or ``scan_en`` must cover every move of a select and both capture pulses. A change reaches each synchronizer later than the clock edge does, so a change less than 5 ns before an edge may be taken by the next edge, as may one that the first flop resolves to the old value. On the layout of 44911f0 the fall of ``scan_en`` was taken one edge late when it came up to about 3.9 ns before a ``clk_sub`` edge and 1.2 ns before a ``clk_samp`` edge at the slow corner; the clock controller simulation with the layout's delays holds every fall to the 5 ns. The delay of ``test_mode`` to its synchronizers was not measured. An event on the k-th edge after a change, or on the next edge when the change is taken late, therefore comes at most k periods and 5 ns after it:

.. list-table::
   :header-rows: 1
   :widths: 40 12 16 16 16

   * - Event
     - Edge
     - ``clk_samp``
     - ``clk_sub``
     - ``aclk``
   * - select moves after ``test_mode`` rises
     - 4th
     - 58 ns
     - 68 ns
     - 112 ns
   * - select moves after ``scan_en`` changes
     - 3rd
     - 45 ns
     - 52 ns
     - 
   * - second capture pulse ends after ``scan_en`` falls
     - 7th, plus half a period
     - 105 ns
     - 122 ns
     - 

The two capture pulses come on the sixth and seventh edges after the fall, or on the seventh and eighth when it is taken late. The latest event is the end of the second ``clk_sub`` pulse at 122 ns, well inside the window, which also holds 16 cycles of ``clk_sub`` and 9 of ``aclk``.

Resets
------

What a reset of each domain does at the ports and in the registers is specified in the interface specification, sections Clocks and resets and Resets of one domain. It is implemented as follows.

.. list-table::
   :header-rows: 1
   :widths: 24 26 18 32

   * - Reset source
     - Synchronizer
     - Clock
     - Logic reset
   * - ``samp_rst_n``
     - ``u_samp_reset``
     - ``clk_samp`` tree
     - ``sample_path``
   * - ``sub_rst_n``
     - ``u_sub_reset``
     - ``clk_sub`` tree
     - ``subband_path``
   * - ``aresetn``
     - ``u_ctrl_reset``
     - ``aclk`` tree
     - ``axi_regs``
   * - ``samp_rst_n`` and ``sub_rst_n``
     - ``u_fifo_write_reset``, ``u_fifo_read_reset``
     - ``clk_samp`` tree, ``clk_sub`` tree
     - write and read sides of ``sample_fifo``
   * - pin or ``test_mode``
     - one inside each controller
     - incoming clock pin
     - controller flops

Each ``reset_synchronizer`` asserts its output at once and releases it on the second rising edge of its clock. In ``test_mode`` the domain synchronizers are bypassed, so the pins drive the resets and scan controls them directly. The crossing FIFO takes the AND of both fast reset pins, synchronized separately on each side, so both pointers restart when either fast domain is reset. Control state (valids, counters, state and toggles) has an asynchronous reset, and wide data registers may have none.

The ``aclk`` registers that ``clk_samp`` reads (the arm bits and the coefficient write request with its address, data and mask) take a synchronous reset whose assertion is also synchronized to ``aclk``. They can then change only at an ``aclk`` edge, and their paths into ``clk_samp`` are timed like any other ``aclk`` to ``clk_samp`` path. An asynchronous reset there could clear the address, data and valid of a coefficient write at slightly different times just before a ``clk_samp`` edge.

Latency
-------

The fringe model ties phase to the sample count from the epoch, so the path from the input ports to the rotator output is fixed at 9 ``clk_samp`` cycles or fewer. Eight are used:

.. list-table::
   :header-rows: 1
   :widths: 50 15

   * - Stage
     - Cycles
   * - input register
     - 1
   * - separator multiply
     - 2
   * - separator sum and rounding
     - 1
   * - rotator multiply
     - 2
   * - rotator sum and rounding
     - 1
   * - output register
     - 1
   * - spare
     - 1
   * - total
     - 9

The NCO and its table lookup run beside the separator, so the phase applied to sample n after the epoch is exactly the one given in the interface specification, section Fringe NCO.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 26 8 16 12 38

   * - Macro
     - Count
     - Use
     - Clock
     - Access
   * - ``sky130_sram_1kbyte_1rw1r_32x256_8``
     - 2
     - coefficient banks
     - ``clk_samp``
     - Each resampler output reads the even word of its phase from the active bank on port 0 (at ``TAPS`` = 2 the odd word is not read, and port 1 is held deselected). Coefficient writes go on port 0 to the bank that software is filling: the bank that was inactive when the write's request arrived or, for a request that arrives during a ``clk_samp`` reset, before that reset. A flop without reset, taken only out of reset while no request waits, holds that bank through the reset. Words 0 to 127 are used.
   * - ``sky130_sram_1kbyte_1rw1r_32x256_8``
     - 4
     - histograms
     - ``clk_sub``
     - Port 1 reads the bin and port 0 writes the incremented count two edges later. In the read-out window port 1 reads each bin and port 0 clears it.
   * - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - 2
     - output buffers
     - ``clk_sub``
     - Port 0 writes one packed word every 8 cycles, and port 1 reads the next word to send while a credit is held.

Every macro sits behind ``sram_256x32`` or ``sram_512x32``, and both of its ports run on one clock, each through a gate of its own that passes only the cycles in which the port is enabled (Clocking, Macro clock gates). The macro registers address and controls at the rising edge, writes at the falling edge and drives read data after the falling edge (3 ns after it in the simulation model). Every read is therefore registered at the next rising edge before any arithmetic, and that register is placed within about 150 um of the macro's data pins.

The histogram update is a three-stage pipeline: the bin address is presented on port 1 at one edge, the read data is registered at the next edge and incremented in that cycle, and the sum is written on port 0 at the following edge. Hits on the bins of the two writes in flight are forwarded from them. Both ports are then busy in every counting cycle, so each integration starts with a read-out window of 258 cycles (two to drain the pipeline and 256 to read and clear the bins). The window has a counter of its own, because an epoch can come while it is open (a second of 75 x 1001 accepted samples puts the epoch 64 subband samples after the wrap). The window then runs on to its end, and the update it computes applies from s = 264 of the new second. Restarting it would lose the bins that it had already read and cleared.

The output buffer word has no spare bit, so the epoch flag of each entry is a flop beside the macro. Drops and ``clk_samp`` resets can leave an epoch word in every entry, so all 512 flags are needed. Entries are written in address order, so the flags of 16 consecutive entries form a shift register that takes the epoch bit of each word written into it. Each such bank is clocked through a test-enabled gate that opens only on writes into it, like the register gates (Clocking, Register clock gates), so the flags need neither a hold path, an address decode nor a reset. The read takes the flag of the read entry from its bank, at the place that the write pointer gives (the last place for a bank that the write pointer has left). The 1,024 flags, their 64 gates and the read multiplexers add 1,489 cells to the synthesized netlist and about 101,000 um to the routed wire.

Each drop toggle keeps its value through a ``clk_sub`` reset and is cleared only while the ``aclk`` reset holds as well, so that every change of it is a drop and the count never loses one in flight. A ``clk_sub`` reset that overlaps the end of the ``aclk`` reset can clear a toggle just after the counters leave reset, and the change then needs up to five ``aclk`` edges to reach the compare. The counters and the ``DROP_*`` bits therefore ignore changes for five edges after the ``aclk`` reset, which a shift register of five flops on that reset times.

Floorplan
---------

Data enters at the south-west and leaves at the south-east. A south strip holds the logic that touches pins: the input stage, separator and rotators in the west, ``axi_regs`` in the centre, and the formatter registers and credit logic in the east. The three root controllers are placed in this strip beside their clock pins. The macros stand above the strip in two rows of five aligned columns, of which column 2 holds no macro and is kept for the resampler. ``flow/floorplan.tcl`` finds each macro by its master and hierarchy and places it by this plan (``MACRO_PLAN``):

.. list-table::
   :header-rows: 1
   :widths: 12 16 16 16 14 14 12

   * - Row
     - Column 1
     - Column 2
     - Column 3
     - Column 4
     - Column 5
     - Orientation
   * - north
     - coefficient bank 0
     - resampler logic
     - histogram USB re
     - histogram USB im
     - output buffer USB
     - R0
   * - middle
     - coefficient bank 1
     - resampler logic
     - histogram LSB re
     - histogram LSB im
     - output buffer LSB
     - MX

The middle row is mirrored about the x axis (``MIDDLE_ROW_ORIENT``), so in every column the port 0 edges of the two macros face each other across the channel between the rows, and the middle row's read data (``dout1``) faces the south strip. That channel holds the logic that writes the macros: the coefficient write registers of ``axi_regs`` and the read multiplexer of ``coef_bank`` between the banks, the update pipeline of each pair of histograms, and the packers of the output buffers. A register on pins of both banks, such as ``coef_data``, then sits within about 90 um of each. The read data of the LSB output buffer comes out on the south edge next to its formatter registers. Only the read data of the north row faces the core top: 16 bits of each USB histogram, which go back across the macro to its write port, and the 32 bits of the USB output buffer, which go to the formatter pins.

The columns start at x = 73.60, 616.86, 1,160.12, 1,703.38 and 2,246.64 um, as in release 1.0, because the empty column 2 keeps its width (``MACRO_SPARE_COLUMNS``). The north row has its 256x32 bottom edges at 990.08 um and its 512x32 bottom edge at 971.04 um. The middle row has every bottom edge at 440.64 um, so its 256x32 tops are at 838.14 um and its 512x32 top at 857.18 um. The channel between the rows is 151.9 um wide in columns 1, 3 and 4 and 113.9 um in column 5. Every figure of this section is from the floorplan report of the clean-checkout run of release 1.1.

Macro area
~~~~~~~~~~

From the macro LEF sizes::

    256x32:  479.78 x 397.5  = 190,713 um2
    512x32:  683.1  x 416.54 = 284,538 um2
    macros:  6 x 190,713 + 2 x 284,538 = 1,713,354 um2

Core size
~~~~~~~~~

Cells and macros fill 46% (``CORE_UTILIZATION``) of a core twice as wide as it is tall (``CORE_ASPECT``). The flow takes the cell area from the synthesized netlist, rounds the width to the 0.46 um site and the height to the 2.72 um row::

    core area = (333,805 + 1,713,352) / 0.46   = 4,450,341 um2
    width     = sqrt(2 x 4,450,341)            = 2,983.4 um  -> 6,486 sites = 2,983.56 um
    height    = 2,983.56 / 2                   = 1,491.8 um  -> 548 rows   = 1,490.56 um
    start     = 2,047,157 / (2,983.56 x 1,490.56) = 46.03%

The die margin of 10 um (``DIE_MARGIN``) is rounded up to whole sites and rows, 22 x 0.46 = 10.12 um at the west and east and 4 x 2.72 = 10.88 um at the south and north, which keeps the core origin and every cell pin on the track grid. The die is 3,003.80 x 1,512.32 um. Before the first synthesis the plan assumed about 450,000 um2 of cells and a core of 3,070 x 1,535 um.

Cell count and taps
~~~~~~~~~~~~~~~~~~~

The first synthesis of the full design, at ``TAPS`` = 4, gave 45,258 cells and about 53,000 placed cells, against the planned 38,000. The resampler held 18,754 of them, with 16 multipliers of 13 x 16 bits. Each tap per phase costs about 4,600 cells, so ``TAPS`` = 2 lands nearest the plan, and the design is built at 2. Synthesis then gives 36,904 cells (333,805 um2), and the placed design 38,762. With two taps the resampler is a linear interpolator between the two nearest inputs, and the coefficient words of odd number are not read.

Columns and channels
~~~~~~~~~~~~~~~~~~~~

Each 1rw1r macro has pins on all four edges. Port 0 has its data and write mask on the south edge and its address, chip select and write enable on the west edge (``clk0`` too on the 512x32). Port 1 has its read data and ``clk1`` on the north edge, its chip select and part of its address on the east edge and its high address bits on the south edge. Every macro therefore keeps a channel of at least 60 um (``MACRO_CHANNEL``), with rows and taps, on all four sides. A 60 um channel holds 88 met3 tracks along a horizontal channel, and 130 met2 and 65 met4 tracks along a vertical one. The read bus on a north edge (34 pins, 35 on the 512x32) turns along the channel to the nearest vertical channel, so one channel carries the buses of two neighbours (about 70 signals) with their port controls (9 or 10 pins on a west edge, 4 or 6 on an east edge), and leaves room for the straps and the channel's own cells.

Each column is as wide as its widest macro, and the spare width is shared evenly between the six gaps, the two at the core edges included::

    columns: 4 x 479.78 + 683.1           = 2,602.22 um
    gap:     (2,983.56 - 2,602.22) / 6    = 63.56 um

Each column start is then rounded down to the site, so no gap is under 63.1 um. A soft blockage covers the channels beside every macro's west and east edges (``MACRO_CHANNEL``), because the placer otherwise packs the channel mouths, which global routing then cannot pass. Along the north and south edges, where the data pins are, the blockage is only 15 um deep (``PIN_EDGE_BLOCKAGE``). Release 1.0 covered those edges 60 um deep too, which kept every register and gate out of the channel between the rows and at least 60 um from every data pin.

The placer leaves a register that drives a macro input where its other nets pull it, because moving it to the pin costs no wire length. ``flow/global_place.tcl`` therefore fixes each register that drives a macro input pin, directly or through buffers and inverters, 5 um outside the blockage in front of that pin for the duration of global placement (``PIN_REGISTERS``, ``PIN_REGISTER_OFFSET``). A register on pins of two macros goes to the mean of its positions. Legalization then moves it freely.

Macro rows
~~~~~~~~~~

The north row hangs at least one channel below the core top, and the middle row's tallest macro at least ``MACRO_ROW_CHANNEL`` (110 um) below the north row's lowest edge, so a taller or shorter core changes only the south strip. Every macro's bottom edge is on the row grid. In the north row the macros share one top line. In the mirrored middle row they share one bottom line, where their own top edges lie. The 6.9 um (``MACRO_TOP_PITCH``) is the pitch of the global router's gcells, whose grid starts at 0. The north row's line is held within 0.3 um (``MACRO_TOP_TOLERANCE``) of 0.8 um above a gcell line (``MACRO_TOP_OFFSET``), and the mirrored row's line within 0.3 um of 0.8 um below one, so that the gcell holding the pins along a macro's own top edge lies mostly outside the macro. Row steps of 2.72 um meet that grid only every few rows, so the flow searches 40 rows (``MACRO_TOP_SEARCH_ROWS``) below each limit and keeps the pair of rows that loses the least height::

    north top:      1,501.44 - 60 = 1,441.44 allowed, 1,387.58 taken (residue -0.12 um)
    middle top:     971.04 - 110  =   861.04 allowed,   857.18 taken
    middle bottom:  440.64 (0.96 um below the gcell line at 441.60, residue -0.16 um)
    south strip:    440.64 - 60 - 10.88 = 369.8 um  (SOUTH_STRIP_MIN 350 um)

Pins
~~~~

The south edge carries 226 pins in three groups: inputs with ``clk_samp`` and ``samp_rst_n`` (45 pins), AXI with ``aclk`` and ``aresetn`` (108) and formatter with ``clk_sub`` and ``sub_rst_n`` (73). ``flow/pins.tcl`` centres each group under the logic that it feeds, at 20%, 50% and 84% of the die width (``SOUTH_GROUP_CENTRES``), on met2 at a pitch of 9.2 um (``PIN_PITCH``), snapped to the met2 tracks (0.23 um offset, 0.46 um pitch)::

    pitch:   9.2 / 0.46       = 20 met2 tracks per pin
    inputs:  44 x 9.2 = 405 um,  398.6 to 803.4 um
    AXI:     107 x 9.2 = 984 um, 1,009.9 to 1,994.3 um
    outputs: 72 x 9.2 = 662 um,  2,192.1 to 2,854.5 um

At this pitch the three groups span 2,051 um of the 3,004 um edge and keep about 200 um between them, and every pin has 19 free met2 tracks beside it. The 19 test pins are on the west edge on met3 from y = 40 um (``WEST_PIN_START``), at the same pitch snapped to the met3 tracks (0.34 um offset, 0.68 um pitch). The pin table of the hand-off views lists every position.

Well taps
~~~~~~~~~

``tapcell`` places ``sky130_fd_sc_hd__tapvpwrvgnd_1`` at a distance of 14 um (``TAP_DISTANCE``), after the rows are cut 2 um (``ROW_HALO``) clear of each macro. Every cell, also in the short rows beside a macro, is then within 15 um of a tap on both wells. The floorplan of run fae96df has 36,474 taps.

Domain split
~~~~~~~~~~~~

``clk_samp`` takes the west part of the die and ``clk_sub`` the east. The boundary runs down the middle of the channel between columns 2 and 3, so that columns 1 and 2 (coefficient banks and resampler) are in ``clk_samp`` and columns 3 to 5 are in ``clk_sub``. The crossing FIFO sits at the boundary::

    boundary = 616.86 + 479.78 + 63.56 / 2 = 1,128 um
    1,128 / 3,003.80 = 38%

The split is the intent of the placement, not a fence. In the trial clock tree, placement by wirelength had put ``clk_sub`` registers as far west as x = 1,100 um.

Spare cells
~~~~~~~~~~~

The current layout has no spare cells. The ECO that was planned for release 1.2 on the routed database of release 1.1 (its scripts run at commit d2aa1b9) adds about 1% of the placed cells as spare cells, so that a later logic change can be made in the metal layers alone. The ECO makes them with ``flow/eco/spares.tcl`` after its functional patch and places them on fill like every other new cell of the release, within ``ECO_PLACE_REACH`` (300 um) of where they are wanted. Every spare is dont_touch, its inputs are tied low and its outputs are open.

.. list-table::
   :header-rows: 1
   :widths: 26 12 62

   * - Cell
     - Per 25 spares
     - Reason
   * - ``sky130_fd_sc_hd__inv_2``
     - 5
     - polarity fixes and small delays, the commonest metal change
   * - ``sky130_fd_sc_hd__nand2_2``
     - 5
     - the commonest two-input gate of the netlist, and an AND with an inverter
   * - ``sky130_fd_sc_hd__nor2_2``
     - 3
     - an OR, or the gating of an active-low term
   * - ``sky130_fd_sc_hd__a21oi_1``
     - 2
     - an AND-OR in one stage, to gate an enable into an existing term with the load of the netlist's own gates
   * - ``sky130_fd_sc_hd__o21ai_1``
     - 2
     - the OR-AND counterpart of the AOI21, for the same reason
   * - ``sky130_fd_sc_hd__mux2_2``
     - 3
     - a choice between an old and a new value, the usual form of a bypass or a configuration fix
   * - ``sky130_fd_sc_hd__buf_4``
     - 2
     - drives a long or newly loaded net (up to 0.35 pF) after a fix moves its load
   * - ``sky130_fd_sc_hd__sdfrtp_1``
     - 3
     - a new register with the asynchronous reset of the control state and scan pins, so that it can join a chain in metal

The simple gates and the multiplexer are of drive 2, because a spare stands up to about 100 um from the logic that it fixes and must drive that wire back. The flop is the widest spare (11.5 um), and the dense clusters find the least fill for it, so it has the smallest share that still gives each cluster two or more.

The cells are counted per 100 um tile of the core, without fill, taps, diodes and macros. The clusters are placed by a k-means on the tile counts. Two centres are held, one at the centroid of ``u_axi_regs`` and one at the formatter end of the south strip, east of the first formatter pin and below the macros. The others start on the densest tiles at least 250 um apart, and a centre is added while any cluster would take more than 40 spares. Each cluster takes at least 20, and the rest of the 1% is shared out by cell count. The spares then go to the free spans of fill nearest the cluster's centre, clear of the macros with their halo (``ROW_HALO``), of the soft channel blockages and of a ``PIN_EDGE_BLOCKAGE`` band along each die edge with pins. Each cluster has one ``sky130_fd_sc_hd__conb_1`` (``spare_tie_<cluster>``), whose LO output drives every input of the cluster over the net ``spare_tie_<cluster>_lo``. A flop's clock and reset are tied low too, so it is held in reset with its output at 0. A spare is named ``spare_<cluster>_<type>_<n>``, for example ``spare_07_nand2_3``.

On the final layout of release 1.1 (40,599 placed cells) this gives 409 spares in 18 clusters:

.. list-table::
   :header-rows: 1
   :widths: 10 22 14 14 12 12 16

   * - Cluster
     - Where
     - x (um)
     - y (um)
     - Cells
     - Spares
     - Flops
   * - 01
     - coefficient bank channel
     - 262
     - 900
     - 292
     - 20
     - 2
   * - 02
     - column 2
     - 663
     - 760
     - 3,365
     - 28
     - 4
   * - 03
     - south strip, west
     - 666
     - 265
     - 3,057
     - 25
     - 3
   * - 04
     - column 2
     - 760
     - 461
     - 2,881
     - 24
     - 3
   * - 05
     - column 2
     - 859
     - 661
     - 1,894
     - 20
     - 2
   * - 06
     - south strip, west
     - 959
     - 361
     - 2,946
     - 25
     - 3
   * - 07
     - column 2, channel
     - 960
     - 863
     - 3,611
     - 30
     - 4
   * - 08
     - south strip, west
     - 964
     - 162
     - 3,335
     - 28
     - 4
   * - 09
     - column 2
     - 1,055
     - 662
     - 1,862
     - 20
     - 2
   * - 10
     - south strip, centre
     - 1,153
     - 353
     - 2,507
     - 21
     - 3
   * - 11
     - south strip, centre
     - 1,160
     - 62
     - 2,536
     - 21
     - 3
   * - 12
     - beside ``u_axi_regs``
     - 1,297
     - 215
     - 3,050
     - 25
     - 3
   * - 13
     - channel, column 3
     - 1,361
     - 941
     - 1,973
     - 20
     - 2
   * - 14
     - south strip, centre
     - 1,458
     - 159
     - 2,702
     - 22
     - 3
   * - 15
     - channel, column 3 to 4
     - 1,670
     - 937
     - 1,929
     - 20
     - 2
   * - 16
     - channel, column 5
     - 2,262
     - 946
     - 376
     - 20
     - 2
   * - 17
     - formatter end
     - 2,513
     - 306
     - 442
     - 20
     - 2
   * - 18
     - channel, column 5
     - 2,551
     - 930
     - 686
     - 20
     - 2

Most of the logic, and so most of the spares, is in column 2 and in the west and centre of the south strip, where the sample path stands. The east of the south strip holds only the formatter registers and port buffers (442 cells), so its cluster has the minimum of 20, and the subband logic has its clusters in the channel between the macro rows. The ECO writes the table to ``reports/eco_spares.txt``.

On the final layout of release 1.1 the three flops of cluster 12 found fill clear of the kept wires only 134 to 144 um from their wanted places, while every other spare found it within 100 um, so the release's placer searches 300 um (``ECO_PLACE_REACH``).

To make a metal-only change, first list the spares of the database:

.. code-block:: sh

   SPARES_DB=build/flow/6_final.odb openroad -no_init -exit scripts/list_spares.tcl

It gives each spare's master, place and state, and counts by type. A spare is free while every input is on its cluster's tie net and no output is connected, and used otherwise, with its rewired pins. Pick free spares of the wanted types in the cluster nearest the fix. Lift dont_touch on the spare and on its tie net, move the inputs that you need from the tie net to the logic and connect the output. An input that must be high goes to the HI output of the same tie cell. Set dont_touch again and route the changed nets. The cells themselves stay where they are. The listing must then show the spare as used and end with PASS. It fails on a spare input on no net, on inputs moved off the tie net with no output connected, on a spare or tie net without dont_touch, on a tie net without its tie cell, and when no spare is found or the database cannot be read.

Timing budgets
--------------

Setup uncertainty is 3% of each period (0.400, 0.800, 0.469 and 1.200 ns) and hold uncertainty 50 ps. Derates are 5% on cells and nets and 10% on the SRAMs, whose Liberty views are typical only. Port budgets count from the mean clock arrival at the port registers.

Ports
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 14 56

   * - Ports
     - Clock
     - Time left inside the block
   * - ``in_*``
     - ``clk_samp``
     - 13.333 - 6.0 - 0.400 = 6.93 ns to the input register
   * - ``s_axi_*``
     - ``aclk``
     - 26.666 - 13.3 - 0.800 = 12.57 ns, so the AXI ports are registered on ``aclk`` at the boundary
   * - ``fmt_*`` outputs
     - ``clk_sub``
     - 15.625 - 6.25 - 0.469 = 8.91 ns from a flop

SRAM reads
~~~~~~~~~~

A read is launched at the falling edge and captured at the next rising edge, so it has half a period less the uncertainty. The typical Liberty gives at most 0.48 ns from the falling edge to read data, 0.53 ns with the 10% derate, and about 0.3 ns is allowed for the wire and the setup of the capture register::

    75 MHz:  6.667 - 0.400 - 0.53 - 0.3 = 5.4 ns
    64 MHz:  7.813 - 0.469 - 0.53 - 0.3 = 6.5 ns

These figures rest on a typical-only SRAM view and are estimates. With the 3 ns read time of the simulation model (3.3 ns derated) the slack is 2.7 ns at 75 MHz and 3.7 ns at 64 MHz, so the read still closes.

Repair margins
~~~~~~~~~~~~~~

Each repair aims past zero by a margin that covers the error of its parasitics against the extraction that follows. Slew and capacitance repairs take a margin in percent of the limits.

.. list-table::
   :header-rows: 1
   :widths: 26 24 50

   * - Stage
     - Margin
     - Reason
   * - clock tree (``flow/cts.tcl``)
     - setup 0.05 ns, hold 0.05 ns
     - parasitics are estimated from placement, and global routing detours the nets that they shorten
   * - clock tree, ``shift`` and ``capture`` (``flow/hold_mode.tcl``)
     - hold 0.1 ns (``HOLD_MARGIN``)
     - no later stage repairs these modes, so the margin covers the global route, the detailed route and the extraction together
   * - global route
     - hold 0.05 ns, slew and capacitance 25% (``ROUTE_DESIGN_MARGIN``)
     - the last repair before detailed routing, which cannot move cells. Without it, the routed layout of run fae96df had 49 pins over their slew limit once its ECO was left out. The slow corner's wire resistance comes from the kit's maximum-RC extraction rules in the last round, and nets still over 1.125 ns are cut into runs of at most 600 um (``ROUTE_SPLIT_LENGTH``, ``runs/route_resistance.rst``)
   * - global route, wire length
     - 600 um (``ROUTE_MAX_WIRE_LENGTH``)
     - the first repair buffers every longer net before the diodes are placed. On a 0.159 um\ :sup:`2` scan-data gate, ten ``diode_2`` cells allow a side-area ratio of about 4,300, about 950 um of one layer; the layout of run 32d9b61 left a 1.4 mm net over its ratio with 33 diodes (``runs/signoff_32d9b61.rst``)
   * - ECO on the routed layout
     - setup 0.25 ns (``ECO_SETUP_MARGIN``), hold 0.07 ns (``ECO_HOLD_MARGIN``), slew and capacitance 10% (``ECO_DESIGN_MARGIN``)
     - the release 1.1 goals of +0.2 ns and +0.05 ns with 0.05 and 0.02 ns to spare. Parasitics are the flow's own extraction, which timed within 1 ps of sign-off on the layout of release 1.0. The stage loads global routes made from the routed wires, places each new or resized cell on fill clear of the kept wires within ``ECO_FILL_WINDOW``, holds every unchanged net while the router works, and fails when a step stops

The stages after the clock tree repair against the functional constraints. In ``shift`` every domain runs on ``scan_clk``, so the paths between domains are timed there and nowhere else, and the clock-tree stage repairs hold in ``shift`` and then in ``capture``, one session a mode. In the clean-checkout run of commit fae96df, which had no such repair, sign-off found hold +0.046 ns in ``func`` but +0.003 ns in ``shift``, on a Gray pointer bit from ``clk_samp`` into its ``clk_sub`` synchronizer.

Clock trees
-----------

``flow/cts.tcl`` builds every tree from the root controllers outwards. The stock tree builder only makes the leaf trees under taps that the script defines. In order:

#. Each controller, with the cells that drive only it, is moved beside its clock pin, centred 20 um north of it. Placement by wirelength had left ``occ_sub`` 929 um from its pin. Its gate and select cells are fixed once the trunk is built.
#. Each controller's own registers are clocked through a ``clkbuf_8`` next to them, so that no pin drives a register without a tree. The clock gate stays on the pin net. The layout of run fae96df still had ``clkbuf_2`` there, whose 22 registers were over the 150 ps edge limit.
#. Each functional clock pin drives a ``clkbuf_4`` port buffer at the core edge, which feeds the gate, the select and the register buffer.
#. The registers behind each root select are split into taps of about 100 (``tap_size``) by k-means on their locations, and any tap over 150 is halved. At 100 registers the leaf tree under a tap has two levels, which is what the insertion budget gives it. The build of run fae96df made 31 taps for 2,909 ``clk_samp`` registers, 15 for 1,170 ``clk_sub`` registers and 7 for 662 ``aclk`` registers.
#. The taps are grouped under hubs with at most six children (``node_fanout``), split across the longer side of each set, in the fewest levels. At each hub one ``clkinv_16`` takes the input for every three children and one ``clkinv_16`` drives the wire to each child, so every stage is an inverter pair.
#. Each wire runs vertical first and gets a repeater (two ``clkinv_16`` side by side) wherever it would exceed 1.7 mm (``segment_length``). A ``clkinv_16`` drives 1.7 mm of met3 with an edge of about 0.45 ns at the slow corner, and the trunk allows itself no slower edge.
#. Each SRAM clock pin is driven by its gate, which stands beside the pin: the gate is placed there and fixed before global placement, like the registers on the macro pins. The gate's clock pin hangs on the nearest hub of the last level through inverters of its own, and the gate takes the place of the repeater that kept the pin's edge sharp before the gates (two ``clkinv_16``), so the branch keeps its number of stages. Tap balancing measures such a tap at the macro pin, through the gate.
#. The register clock gates of each group (Clocking, Register clock gates) stand where the placer left them among their registers, and hang on the input net of the nearest hub of the last level, in place of the hub's inverter pair. Each gated clock gets a leaf tree of its own, so a gated register sees a gate and a leaf tree after the hub where any other register sees an inverter pair and a leaf tree. Tap balancing measures such a hub input at the gated registers and never pads it, because padding it would delay the whole hub. Behind an inverter pair of their own (the first build of the gates), the gated registers came out 0.58 ns after the other taps at global route, every other tap was padded to them, and ``shift`` insertion reached 3.50 ns.
#. A register clock gate with an enable of its own (each of the 64 epoch flag gates of the output buffers) is not hung on a hub. The gates of one generate loop share a branch from the root instead, an inverter pair and a wire to their centroid, and tap balancing pads that branch like a register tap. On the hub input, in release 1.3, such a gate and its leaf tree came out about 0.4 ns before the hub's own taps, which balancing cannot pad a hub input for. Their load and wire also slowed that hub's taps by 0.4 ns, every other tap was padded to them, and ``shift`` insertion reached 3.59 ns on the final layout.
#. ``scan_clk`` runs from its west pin east along the south edge past the three selects, with an inverter at the pin and one west of the first select, so that every select sees it upright.
#. The trunk, 143 inverters in run fae96df, is legalized and fixed with the root cells, and its nets take a rule of double width and spacing (0.6 um) on met3 and met4.
#. ``clock_tree_synthesis`` builds the leaf trees on the tap nets only, of ``clkbuf_8`` (``CTS_BUFFERS``). Left to itself it used ``clkbuf_16`` throughout, and in release 1.0 those leaf buffers drew 9.7 of the 15.1 mW of clock power. Its buffers that drive no register (about 0.45 ns each) are removed wherever the tap driver then keeps its edge within 0.45 ns (``driver_slew``), 61 in run fae96df, and a leaf buffer whose registers see an edge over 0.15 ns (``leaf_slew``) is split in two (18 in run fae96df). At 0.2 ns, 20 clock pins of the routed layout were up to 0.19 ns at the typical corner.
#. Every tap is padded to the latest tap of its clock, within 0.05 ns and with at most 0.03 ns of overshoot, by a delay cell or an inverter pair before its driver or by a weaker driver. ``aclk`` takes the target of ``clk_samp``, so that their transfers meet hold without padding of the data paths.
#. After a first global route (``flow/clock_rebalance.tcl``), the taps are balanced again on the parasitics of the routed lengths. Delay is taken out of the latest taps of each clock while the latest has any, and the other taps are padded to the new latest as above. Placement parasitics see straight wires, and in run fae96df the branches to the SRAM clock pins came out up to 0.8 ns later than the register taps once extracted, which put ``clk_sub`` skew at 0.815 ns.
#. The ECO stage trims the taps once more on the extracted parasitics of the routed layout (``flow/clock_trim.tcl``). The next stage routes every net again, and the estimates can see a long trunk branch faster than its extraction, so that the taps which the rebalance padded on it come out late. While a fast clock's skew is over 0.45 ns (``CLOCK_TRIM_SKEW``), the trim takes the balance cells out of the latest tap or pads the earliest, the move that lessens most the lateness of the taps over the earliest sink plus that target. Each move is judged as the extracted range of each tap plus the change of its estimated range, since the move changes the loads and edges of the trunk net around it.

The insertion budget is:

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Stage, longest path (``scan_clk`` in shift, 4.4 mm)
     - Delay
   * - port buffer
     - 0.26 ns
   * - controller (gate and NAND-NAND select)
     - 0.30 ns
   * - trunk, 4.4 mm at 0.3 ns/mm (1.32 ns)
     - 1.40 ns
   * - two leaf levels
     - 0.76 ns
   * - total
     - 2.72 ns
   * - with the 5% derate
     - 2.86 ns

The specification limits insertion to 3.5 ns from the pin through the controller to every flop and macro clock pin, in every mode. The longest path is in ``shift``, from the ``scan_clk`` pin on the west edge through ``occ_sub`` (about 2.1 mm east) to the clock pins of the north-east macros (about 2.3 mm further). A stock tree with a met3 trunk of ``clkbuf_16`` every 1 mm is over 4 ns on that path, which is why the trunk is designed. The same trunk serves ``clk_samp`` and ``clk_sub`` in ``func`` and ``capture``, and their paths are shorter. Skew within ``clk_samp`` and within ``clk_sub`` must be 0.6 ns or less, and capture insertion must be within 0.2 ns of functional, which holds because the same cells carry both.

On the routed and extracted layout of the clean-checkout run of commit 9ea1d78 at the slow corner, from the clock report of its own checks:

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 18

   * - Clock, mode
     - Min (ns)
     - Max (ns)
     - Skew (ns)
     - Limit
   * - ``clk_samp``, func and capture
     - 2.215
     - 2.430
     - 0.215
     - 3.5, 0.6
   * - ``aclk``, func
     - 2.311
     - 2.511
     - 0.200
     - 3.5
   * - ``clk_sub``, func and capture
     - 2.430
     - 2.719
     - 0.289
     - 3.5, 0.6
   * - ``scan_clk``, shift
     - 2.268
     - 2.841
     - 0.573
     - 3.5
   * - ``scan_clk``, capture
     - 2.397
     - 2.598
     - 0.200
     - 3.5

The worst path is 2.86 ns in the derated budget and 2.841 ns built, in ``shift``. It ends at the clock pin of ``u_subband_path.u_buffer_usb.fmt_data[20]_reg``, which is also the latest ``clk_sub`` sink in ``func``. The latest ``clk_samp`` sink is a clock pin of a coefficient bank macro (2.430 ns). Capture insertion equals functional insertion at every sink (0.000 ns).

Power grid
----------

The macro clock gates (Clocking, Macro clock gates) stop the SRAM clock pins in the cycles in which their ports idle. By the shares of the workload, and counting the edge after each run of accesses, they remove about 10 mW of the 22.76 mW that the macros drew in the clean-checkout run of 602ecd0: 2.9 mW from the two unused ports 1 of the coefficient banks, about 1.2 mW from the ports 0 of the banks, about 5.4 mW from the output buffers and less than 0.8 mW from the histograms. A gate and its release flop take a few microwatts each. The measured figures are in the run record.

The register clock gates (Clocking, Register clock gates) stop the clocks of the 312 configuration flops between copies. At the clock tree of a development build they took ``u_sample_config`` from 1.136 to 0.073 mW, and the block from 57.72 to 56.33 mW without the macros' fixed share.

The grid has met4 vertical and met5 horizontal straps over the whole core, met1 rails along the rows, and a macro grid that joins each SRAM's met4 supply pins to met5. Signals route on met1 to met4, so met5 carries only supply. The block is fed through its met5 pins, at both ends of every met5 strap on the west and east edges. ``flow/pdn.tcl`` builds it with these settings:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Layer
     - Width
     - Same-net pitch
     - Placement
   * - met1
     - 0.48 um
     - every row
     - rails along the cell rows
   * - met4
     - 1.6 um
     - 60 um
     - first strap 30 um from the core edge, ``VPWR`` and ``VGND`` alternate
   * - met5
     - 3.2 um
     - 60 um
     - first strap 30 um from the core edge, ``VPWR`` and ``VGND`` 30 um apart, extended to the die edge as pins

The static drop limit is 3% per rail, 54 mV at 1.8 V. The planned load was about 68 mW of macros (6 x 8 mW + 2 x 10 mW) and 40 mW of logic, 60 mA in all. The densest load is a 256x32 macro::

    J = (8 mW / 1.8 V) / 190,713 um2 = 23 mA/mm2

(19.5 mA/mm2 under a 512x32 and about 7.4 mA/mm2 on average in the logic). A met5 strap of width w and same-net pitch p, fed at both ends and loaded evenly along its length L, drops the most at its middle::

    dV = J x p x (Rs / w) x L^2 / 8
       = 23e-9 A/um2 x 0.0285 ohm x 3,070^2 um2 / 8 x (p / w)
       = 0.78 mV x (p / w)

with Rs = 0.0285 ohm/sq, the nominal met5 sheet resistance of the sky130 technology LEF (0.0358 at the maximum corner, which gives 0.98 mV x (p / w)). Giving met5 half of the rail budget, 27 mV, needs p / w of 34 or less. Straps of 1.6 um must then be no more than 54 um apart, and straps of 3.2 um every 60 um (p / w = 19) drop about 15 mV. The met4 pitch is not set by the drop. Between two met5 straps a met4 strap loses a few microvolts, and a met1 rail (0.48 um, 0.125 ohm/sq) 60 um long between met4 straps under 0.01 mV. The met4 pitch of 60 um matches met5 and takes two straps of 1.6 um, about 5 of the 65 met4 tracks, from every 60 um, which leaves met4 for signals. Every macro's supply pins are reached through the macro grid.

The clean-checkout run of commit 9ea1d78 measured 140.1 mW on the workload and a static drop of 0.10% on ``VPWR`` and 0.08% on ``VGND``. That is far below the 15 mV of the estimate above, which lets met5 alone carry the current along each row although the met1 rails, about 11 of each net in every 60 um, run beside it. How much of the difference that explains has not been examined.

Verification
------------

The interface specification and a bit-exact Python reference model (``model/sumbawa_model.py``) come before the RTL. The model covers the data path, the thresholds and the packed words. The self-checking testbench (``tb/sumbawa_dbe_tb.sv``) is written from the specification independently of the RTL. It drives both streams, AXI and credits, and compares the formatter words with values it computes from the same rules. Each run is chosen with ``+test=NAME``:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Run
     - What it checks
   * - ``workload``
     - sustained traffic with credits returned at once. It prints ``FIGURE subband_per_75 N``, the smaller sideband's subband samples per 75 input samples over whole windows in steady state (limit 64), and gives the activity for power.
   * - ``samp_reset``
     - ``samp_rst_n`` mid-traffic, restore at the next epoch, half-written groups left unarmed, an AXI access in the first cycle after the reset
   * - ``sub_reset``
     - ``sub_rst_n`` mid-traffic with the formatter partly full, ``fmt_ready``, credits in the first cycle after it rises, first window only clears
   * - ``aclk_reset``
     - ``aresetn`` mid-traffic, during a group 4 handshake and during a coefficient write
   * - ``epochs``
     - arming in the cycles around an epoch, writes to armed groups, a second subband write across the handshake at random ``clk_sub`` phase
   * - ``coef_bank``
     - coefficient writes in every cycle around an epoch that changes the bank, and every SLVERR case of ``COEF``
   * - ``histogram``
     - equal bins at distances 1, 2 and 3, long runs of one bin, runs across the window, a ``SHIFT`` change at an epoch
   * - ``overflow``
     - credit saturation and overflow, a full output buffer, dropping up to the next epoch word
   * - ``axi``
     - DECERR, SLVERR, byte strobes, a read and a write at once
   * - ``valid``
     - gaps in the valids, valid mismatch, epochs at other spacings
   * - ``model``
     - a long run with a realistic NCO rate and rate change, every sample and word against the reference model

Sign-off is the ``signoff`` command with ``signoff/sumbawa_dbe.toml``. It runs the testbench on RTL and netlists with coverage and mutants, and checks equivalence, clock-domain crossings, setup and hold in ``func``, ``shift`` and ``capture`` at ss_100C_1v60 and ff_n40C_1v95 with extracted parasitics and 5% OCV, port budgets and skew at port registers, slew, capacitance and fanout, placement, routing, antennas, the power grid, static IR drop, DRC and LVS. The project's own scripts cover the rest:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Script
     - What it shows
   * - clock controller netlist simulation
     - both controllers on the synthesized netlist, with random phases between ``scan_clk`` and each fast clock and mode switches at several phases. Every trigger gives exactly two full-width pulses in each fast domain, none while shifting and no runt.
   * - scan shift simulation
     - a pattern flushed through every chain on the netlist with scan inserted
   * - four-state reset simulation
     - Icarus from an all-X start. No clock, macro clock pin, gated register clock or control output is unknown after reset.
   * - unit tests
     - the reset synchronizer (assertion between edges, release on the second edge, test bypass) and the configuration copy of ``sample_config`` (copy at an epoch, hold between copies, the gates open in ``shift``), in CI
   * - SRAM models
     - every simulation that uses the project's models of the macros stops on a write into a row that port 1 may still select, from an earlier edge or because it has had no edge since power-up (Clocking, Macro clock gates). The scan shift simulation leaves this check out.
   * - layout figures
     - macro inputs buffered beside their pins, long nets with ten diodes or more, and the distance from each used macro read data pin to its register (150 um at most), on the final layout
   * - ``aclk`` phase window
     - how early and how late the ``aclk`` pin edge may come against ``clk_samp`` with every transfer between them met, at each corner of the final layout
   * - insertion delay and skew
     - insertion delay to every flop and macro clock pin in every mode, skew within each fast domain, capture against functional insertion, on the routed design
   * - floorplan check
     - utilization, outline, keep-outs, channels, pin sides, macro orientation, chains and routing layers of the placed design, in CI

CI runs the lock, design and bench checks of the sign-off command, the flow through global placement with the early sign-off check on the placed database, and the floorplan check. ``make signoff`` rebuilds the design from a clean checkout to GDS and runs the sign-off command and the scripts above.
