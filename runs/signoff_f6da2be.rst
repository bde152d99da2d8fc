Whole sign-off from a clean checkout, release 1.1 without register clock gates
==============================================================================

``make signoff THREADS=9 SIGNOFF_ARGS="--record -j 12"`` ran once, without a break, in a fresh clone of commit f6da2be beside the project's checkout, with an empty build folder, from 04:51 to 06:34. The record was committed on top (9e93360, branch ``release-1.1a``), and ``make signoff THREADS=9 SIGNOFF_ARGS="--release -j 12" SIGNOFF_OUT=build/signoff/release`` then ran in the same build from 06:37 to 07:16. No step ran outside make.

The design is that of the run of 596360a (``signoff.rst`` of that commit, now ``signoff_596360a.rst``), with the ECO stage of 7ff0f3d, which carries the design-rule markers of a cell's new master with the cell.

Verdict
-------

::

    SIGNOFF PASS sumbawa_dbe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS sumbawa_dbe: 31 passed; not applicable: frozen, rebuilt, levels

The first line is the record run, the second the release run, which planted the eleven faults of that commit (``faults`` 11 of 11) and compared the sixteen recorded figures (``record`` 16 of 16). ``make own-final`` ended ``own_final: 0 failed`` in both.

The ECO stage repaired the pin that the run of 596360a had left over its slew limit, and kept its route::

    eco kept: 3 cells changed (2 new, 1 resized, 0 removed; placed at most 5.44 um from where the repair put them), 9 nets rerouted, 0 router violations, no new design-rule violation

``electrical`` passed 28 of 28 items. Every other figure is that of the run of 596360a within the ECO's change:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - 596360a
     - f6da2be
   * - power on the sustained workload
     - 125.27 mW
     - 125.27 mW
   * - routed wire, vias
     - 1,713,238 um, 317,840
     - 1,713,264 um, 317,841
   * - setup, hold
     - +0.445 ns, +0.071 ns
     - +0.445 ns, +0.071 ns
   * - placed cells, cell area
     - 40,686, 413,296 um\ :sup:`2`
     - 40,688, 413,313 um\ :sup:`2`
   * - clock edge at the registers, worst at typical
     - 103 ps
     - 103 ps
   * - static IR drop, VPWR
     - 0.08%
     - 0.08%

The run took 103 minutes, its detailed route 2,201 s and its ECO 511 s, with development builds running beside it.

What the checks left out is as in the run of 596360a: the SRAM views are typical only, drc did not check density, ``rtl`` and ``equiv`` hold the test pins at 0, and power leaves out glitches.
