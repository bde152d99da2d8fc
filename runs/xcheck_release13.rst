Four-state simulation of the release 1.3 netlist
================================================

The four-state reset simulation of the final netlist of the bbfb8cc record run (``repairs.rst``) failed on two separate causes. Neither is in the RTL, and the chip would see neither as a fault. Both were traced on that run's netlist and databases, which were not built again.

Lost release edge at zero delay
-------------------------------

The simulation stopped on the held-row check of the SRAM model::

    ERROR: xcheck_tb.dut.u_subband_path.u_buffer_lsb.u_sram.u_macro: write to row 0, which port 1 still selects

The netlist was simulated at zero delay, where the clock tree orders the events by the number of cells that each clock passes. The clock pin of ``u_buffer_lsb.u_sram.u_gate1.u_cell`` passes 9 cells from the ``clk_sub`` root (two of them ``clock_rebalance_delay`` inverters), while ``port1_release_reg`` and ``read_address`` pass 6. The release flop therefore changed the gate enable before the gate's own edge came, and the edge at 1807.9 ns that should have deselected port 1 was lost. At the access edge before it, the macro also took the next read address (1 in place of 0), which had not been written. Sign-off timing covers both paths in the chip, at these slacks on the final layout:

.. list-table::
   :header-rows: 1

   * - Hold check (func)
     - Fast corner
     - Slow corner
   * - ``u_gate1.u_cell/GATE`` from ``port1_release_reg``
     - +0.346 ns
     - +1.141 ns
   * - macro ``addr1[0]`` from ``read_address[0]_reg``
     - +0.213 ns
     - +0.633 ns

``scripts/xcheck_sim.sh`` now gives flops and latches 1 ns from clock to output in a netlist (``UNIT_DELAY=#1``), as the scan flush already did (commit bfce118). The RTL is still simulated at zero delay. With the release input of the port 1 gate of ``u_buffer_lsb`` tied low in the netlist, the simulation still stops on the same held-row error.

Scan output on a data register
------------------------------

``scan_out[5]`` was unknown from 1808 ns on::

    xcheck: FAIL at 1808.403 ns: unknown control output 1100010001111111 0 01x00010

Chain 5 ended on ``u_subband_path.u_buffer_lsb.fmt_data[7]_reg``, which also drives ``fmt_lsb_data[7]``. The stitch had moved it to the end because it has a reset pin. It loads the SRAM word being read, and the data path is unknown in the RTL as well, since the testbench loads no coefficients (both buffers' ``fmt_data`` are unknown at 21.8 us in the RTL simulation). In the chip, ``scan_out[5]`` would follow the data bit in functional mode, while the RTL ties it low.

The scan stitch now counts a flop as unknown if it has no reset pin, or if a macro output or an unknown flop reaches its D input through logic, and it ends each chain on the nearest flop of the last domain that is not unknown (commit c5cd95a). The stage was run again on ``4_1_global_place.odb`` of bbfb8cc with 2 threads::

    128 of 5770 scan flops have a value that reset defines
    Chain 5 ends on u_subband_path.u_requantizer_lsb.code_valid_reg, moved from position 335 of 721
    Moved 8 flops that reset defines to the ends of their chains

.. list-table::
   :header-rows: 1

   * - Chain
     - End in bbfb8cc
     - New end
   * - 0
     - ``u_sample_config.u_lsb_phase.q[19]``
     - ``u_usb_nco.restart_middle``
   * - 2
     - ``u_resampler.history[13]``
     - ``u_separator.out_valid``
   * - 4
     - ``u_credit_usb_detector.detected``
     - ``u_mismatch_detector.seen``
   * - 5
     - ``u_buffer_lsb.fmt_data[7]``
     - ``u_requantizer_lsb.code_valid``
   * - 7
     - ``u_buffer_usb.sending_epoch``
     - ``u_subband_path.fmt_ready``

Chains 1, 3 and 6 keep their ends. The chains grow by 847 um of point-to-point length in all. The scan flush of the new stitched database passed on all eight chains, and the CI checks of the stage passed.

Results
-------

.. list-table::
   :header-rows: 1

   * - Four-state simulation
     - Result
   * - final netlist of bbfb8cc at zero delay
     - stop on the held row at 1909 ns, ``scan_out[5]`` unknown
   * - the same at 1 ns from clock to output
     - 15,212 errors, all of them ``scan_out[5]``
   * - the same with each ``scan_out`` buffer on the new end
     - 15,580 checks, no error
   * - RTL
     - 15,580 checks, no error

The last netlist row was made by moving the input of each ``scan_out`` buffer in the final netlist to the new end, not by a layout run. The new stitch has not been through placement, clock tree, routing or sign-off. The ECO stitch (``flow/eco/scan.tcl``) still ends a chain on any flop with a reset pin.

The stitch counts every ``aclk`` flop and everything that it feeds as unknown, so only 128 flops qualify. A chain whose last domain has none keeps its end with a message, and the four-state simulation is then the check that finds it.
