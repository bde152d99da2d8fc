Hand-off constraints
====================

``make views-handoff THREADS=4`` ran in the ``handoff`` branch with the scripts of commit bc045ae, on a build folder whose stage hashes match the flow inputs of commit 9ea1d78. No stage of the flow was rebuilt. The target wrote the six hand-off SDCs from ``6_final.odb`` with ``6_final_slow.spef`` (ss_100C_1v60, maximum RC) or ``6_final_fast.spef`` (ff_n40C_1v95, minimum RC), read the timing models and the LEF back as before and ran ``scripts/check_handoff_sdc.py``, which ended ``check_handoff_sdc: 6 passed, 0 failed`` (426 s). The integration notes call this run H1. A repeat of the target at commit 0ccc6e7, where only the wording of the check and the documents had changed, rewrote no SDC and gave the same figures in its check (403 s).

Cause and fix
-------------

The views used to be copies of ``constraints/``, whose port budgets call ``at_mean_arrival`` from ``/opt/signoff/sdc.tcl``. A chip team has no such file. ``scripts/handoff_sdc.tcl`` now writes ``views/sumbawa_dbe_<mode>_<corner>.sdc`` in an OpenROAD session that loads one corner. It reads the mode's own SDC with ``::clock_tree_built`` set, then the SPEF, takes ``mean_clock_arrival`` of each clock that a port delay refers to, and writes the constraints back with ``write_sdc``. Each port delay with a reference pin becomes a plain number, and every other line is kept as OpenSTA wrote it. The helper refuses to replace an input delay that has a reference pin, so the session changes no delay in OpenSTA and edits only the written text.

OpenSTA counts an input delay forward from the reference pin's clock arrival and an output delay back from it. The input delays therefore gain the mean arrival and the output delays lose it. A trial outside the flow that added the mean to the output delays as well moved each output slack by about twice the mean (func, slow corner):

.. list-table::
   :header-rows: 1

   * - ``clk_sub`` outputs
     - Own SDC
     - Mean added
     - Mean subtracted
   * - setup slack
     - 5.7869 ns
     - 0.8218 ns
     - 5.7174 ns
   * - hold slack
     - 0.8038 ns
     - 5.5225 ns
     - 0.6269 ns

The remaining difference is expected. The own SDCs time the outside register at one reference register, with its late clock arrival for setup and its early arrival for hold, while the hand-off SDC holds the mean for both. The check therefore measures the reference register's early and late arrival in the session of the own SDC and allows for exactly that offset. For ``clk_samp`` at the slow corner the reference register ``u_sample_path.u_usb_rotator.im_sine_high[15]_reg`` has 2.1021 ns early and 2.3299 ns late against a mean of 2.2117 ns, so the input setup slack rises by 0.1182 ns and the input hold slack by 0.1097 ns.

The check
---------

For each mode and corner the check reads the hand-off SDC as text and rejects any line that is not an SDC command or whose brackets do anything but query objects (a ``source`` line among them). It runs the mode's own SDC in OpenROAD on the database and the hand-off SDC twice, in OpenROAD on the database and in OpenSTA on ``6_final.v``, each in a mount namespace where ``/opt/signoff`` is an empty folder. A session that warns while reading the hand-off SDC, stops, times out or still defines ``at_mean_arrival`` fails the check. It then compares the constrained ports and their delays (each equal to the budget with the mean added or subtracted, within 0.1 ps), every other constraint as ``write_sdc`` gives it back, and the worst setup and hold slack of the paths from the inputs and to the outputs of each clock, of the ports without a clock and of the register-to-register paths of each clock, within 1 ps after the offset. A mode with no clocked port path fails.

Results
-------

Every figure below is the same for the hand-off read in OpenROAD and in OpenSTA. A slack group is one clock's inputs, outputs or register paths, or the ports without a clock, for setup or hold. The largest residual is the largest difference between the expected and the measured slack over the groups of that mode and corner.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Mean arrivals (ns)
     - Ports, delays
     - Exceptions, other constraints
     - Slack groups
     - Largest offset
     - Largest residual
   * - func, slow
     - ``clk_samp`` 2.2117, ``aclk`` 2.2490, ``clk_sub`` 2.4478
     - 110 in, 110 out, 440
     - 20, 302 the same
     - 18, 2 without path
     - 0.1770 ns
     - 0.03 ps
   * - func, fast
     - 0.8441, 0.8436, 0.9173
     - 110 in, 110 out, 440
     - 20, 302 the same
     - 18, 2 without path
     - 0.0640 ns
     - 0.04 ps
   * - shift, slow
     - ``scan_clk`` 2.3559
     - 118 in, 118 out, 472
     - 3, 283 the same
     - 13, 1 without path
     - 0.1562 ns
     - 0.02 ps
   * - shift, fast
     - 0.9383
     - 118 in, 118 out, 472
     - 3, 283 the same
     - 13, 1 without path
     - 0.0751 ns
     - 0.02 ps
   * - capture, slow
     - ``clk_samp`` 2.2117, ``clk_sub`` 2.4478, ``scan_clk`` 2.3471
     - 110 in, 110 out, 440
     - 24, 312 the same
     - 20, 2 without path
     - 0.1770 ns
     - 0.03 ps
   * - capture, fast
     - 0.8441, 0.9173, 0.9252
     - 110 in, 110 out, 440
     - 24, 312 the same
     - 20, 2 without path
     - 0.0640 ns
     - 0.04 ps

The port groups of func at the slow corner, from the log of ``views_sdc_check``::

    paths                 check     project   offset  expected  hand-off  diff ps
    input clk_samp        setup      3.7757  +0.1182    3.8939    3.8939     0.01
    input clk_samp        hold       0.5322  +0.1097    0.6419    0.6419    -0.01
    input clk_sub         hold       0.8173  +0.1770    0.9943    0.9943    -0.03
    input none            setup     11.5409  +0.0000   11.5409   11.5409     0.00
    input none            hold      no path
    output clk_sub        setup      5.7869  -0.0694    5.7175    5.7174    -0.03
    output clk_sub        hold       0.8038  -0.1770    0.6268    0.6269     0.03
    register clk_samp     setup      0.4187  +0.0000    0.4187    0.4187     0.00

The shift hold slack from the scan inputs at the fast corner is +0.0684 ns with the own SDC in this session and +0.1435 ns with the hand-off SDC. The sign-off gave +0.094 ns on its own extraction. It reads the SPEF before the SDC, so its helper may choose another reference register, which was not examined.

Failing cases
-------------

``make views-sdc-faults THREADS=4`` runs ``tests/cases/handoff_sdc/run.sh`` on ``views/sumbawa_dbe_func_fast.sdc``. It makes two copies with the awk scripts beside it and expects the check to fail on each for the named reason. The first copy delays the maximum input delay of ``in_i_re[9]`` by 2 ns, and the second sources the helper after the header::

    < set_input_delay 6.8441 -clock [get_clocks {clk_samp}] -max -add_delay [get_ports {in_i_re[9]}]
    > set_input_delay 8.8441 -clock [get_clocks {clk_samp}] -max -add_delay [get_ports {in_i_re[9]}]
      FAIL input delay -max -add_delay of in_i_re[9] is 8.8441 ns, expected 6.8441 (budget 6.0000)
      input clk_samp        setup      5.9440  +0.0404    5.9844    4.6063 -1378.07
      FAIL input clk_samp setup slack differs by -1378.07 ps
    check_handoff_sdc: func fast FAIL, problems found: 4
    handoff_faults: port_delay failed the check as expected

    > source /opt/signoff/sdc.tcl
      unparsed line 8: source /opt/signoff/sdc.tcl
      FAIL lines not plain SDC: 1
      FAIL handoff_openroad, openroad on build/flow/handoff_faults/source_line.sdc session exited with 1
      FAIL handoff_sta, sta on build/flow/handoff_faults/source_line.sdc session exited with 1
    check_handoff_sdc: func fast FAIL, problems found: 3
    handoff_faults: source_line failed the check as expected
    handoff_faults: 0 of 2 cases not caught

The four problems of the first copy are the delay and the slack, each found in OpenROAD and in OpenSTA. Both sessions of the second copy stopped on ``couldn't read file "/opt/signoff/sdc.tcl": no such file or directory``, which shows that the namespace hides the helper. Run by hand on a file name that does not exist, the check printed ``FAIL build/flow/handoff_faults/missing.sdc is missing`` and exited with 1. A hand-off with no port path was not tried.

Not checked
-----------

The sign-off was not run with the hand-off SDCs, and no chip-level tool other than OpenSTA and OpenROAD read them. The design has no generated clock, so the writing of generated clocks was not exercised. The check compares the worst slack of each group, not each path. Its delay comparison covers every port, however, and caught the one moved delay. ``write_sdc`` names the SRAM cells of the derates with their library (``sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C_lib/sky130_sram_1kbyte_1rw1r_32x256_8`` and its 2 kbyte twin), so a chip that reads the SRAM views under other library names gets no SRAM derate.
