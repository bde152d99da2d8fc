Clean-checkout run of 4d36e20
=============================

``make signoff THREADS=9 SIGNOFF_ARGS="--record -j 12"`` ran in a fresh clone of commit 4d36e20 beside the project's checkout, with an empty build folder, from 20:41 to 21:25. It was the first run of the release 1.1 floorplan and placement (``placement_dataflow.rst``) through detailed routing, and it stopped in the ECO stage, so ``signoff run`` and the own checks never started.

Flow
----

The stages up to detailed routing completed. The detailed route ended with no router violation and no antenna net after two antenna rounds (35 and then 2 nets), in 1,303 s against the 2,066 s of the run of 9ea1d78::

    Total wire length = 1712159 um.        (release 1.0: 1937827 um)
    Detailed route left 0 violations and 0 antenna nets

The ECO stage timed the routed layout on the flow's own extraction, which agreed with sign-off within 1 ps on release 1.0, and found both timing goals of release 1.1 missed::

    Before the ECO, extracted parasitics
      slow setup worst slack    0.106 ns  total negative     0.000 ns
      fast hold  worst slack    0.045 ns  total negative     0.000 ns

Its repair, with margins of 0.25 and 0.07 ns, then stopped on the first endpoint::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin '_50779_/X' and net '_18271_'
    at grid (1066050, 58650): found route to 1 pins, expected 13

The repair estimates a changed net along its global route, and the guides of this net miss the diodes that the antenna rounds added after detailed routing. Release 1.0 never met this, because its extracted slack stayed above the ECO's old margins and the repair changed nothing.

Cause and fix
-------------

At global route the setup repair had left one endpoint at -0.165 ns, and the second round, which repairs slews with the extraction rules' resistance after the diodes, took the worst path to -0.248 ns with 2.9 ns of negative slack in all. Nothing repaired setup after it. Hold in functional mode was repaired with a margin of 0.05 ns and ended +0.059 ns at global route.

Commit f246344 repairs setup and hold again at the end of that second round, with margins of 0.1 ns in functional mode (``ROUTE_SETUP_MARGIN``, ``ROUTE_HOLD_MARGIN``), and the first round's hold repair takes the same 0.1 ns. The ECO stage now catches a repair that stops, keeps the routed database unchanged and says so in ``eco_result.txt``. Run again on this run's build, the stage ended ``eco made no edits: its repair stopped (RSZ-0074)``.

Not checked
-----------

No sign-off group and no own check ran on this layout, and it has no record in ``signoff.csv``.
