Partition sign-off 3: rebuilt from a clean checkout
===================================================

Run ``band-final-4``, 2026-12-24, ``make band-final`` on eight threads from a clean export of commit 5532bc2, with
an empty build folder, followed by ``signoff run signoff/gaillardia_band.toml --record`` (run ``band-signoff-3``).
The partition's RTL and flow files are those of run ``band-final-3``.

The flow took 21 minutes from synthesis to GDS and gave the same database as ``band-final-3``: the same worst
slack, congestion and cell area, so the run repeats exactly at a fixed thread count.

.. code-block:: text

   finish report_worst_slack
   worst slack max 1.36
   Total           763035        221951           29.09%             0 /  0 /  0
   [INFO DRT-0199]   Number of violations = 0.

   PASS  drc          3 of 3 items passed, 834 s
   figures: ... synth_cells=40416 ... power_mw=23.448 period_ns=8.695 setup_slack_ns=1.1055 hold_slack_ns=0.031876
   SIGNOFF PASS gaillardia_band: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

The figures equal those in runs/signoff.csv, so the file did not change.

The views for the top were then written from the routed database one corner per session
(``flow/scripts/band_views.tcl``, ``VIEW_SOURCE=6_final``), now with the mean clock arrival at the partition's
registers beside each Liberty file: 1.989 ns at slow, 1.328 ns at typical and 0.956 ns at fast.
The clock pin's clock tree paths in the slow view run from 0.380 ns (the SRAM's early branch) to 2.275 ns.
