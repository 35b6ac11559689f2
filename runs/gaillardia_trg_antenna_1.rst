Top antennas at the partition boundary
======================================

Run ``top-antenna-1``, 2026-12-24, from the tree of run ``top-cts-5`` with an uncommitted hook before global routing.

The stricter reading of the kit's antenna deck in 'signoff help closing' (a driver that only a higher metal joins
gives no discharge path) was run by hand on the merged GDS of run ``top-route-5`` (17 minutes).
It finds 72 gates over the antenna limit, 52 of them over a ratio of 220 and the worst at 1,012, from x = 2,087 um
(inside the partitions, behind their input pins) to x = 3,236 um.
The partition's abstract carries no antenna values, so OpenROAD's check at the top and the kit's own deck in
sign-off both pass these nets.

The trial placed one ``sg13g2_antennanp`` beside every partition input pin and beside every gate that a partition
output drives, 786 in all, then legalized them.
Global routing passed at first (usage 16.6% against 14.4%), but after hold repair (179 buffers against 100) the
incremental route stopped:

.. code-block:: text

   [INFO FLW-0060] 786 antenna diodes at the partition boundary
   [ERROR GRT-0116] Global routing finished with congestion.

The overflow was one track in about ten cells at the mouths of two pin channels.
The trial also put the diodes of the partitions' west-edge inputs beside the east edge, so each of those nets
crossed the partition, and legalization moved some diodes 215 um.
The hook was not adopted as it stood.

Runs top-antenna-2 and top-route-6
----------------------------------

The second trial (``flow/scripts/top_antennas.tcl``, sourced before global routing) puts each input's diode on its
own pin's edge and leaves out nets under 100 um, 374 diodes in all.
Global routing then ended with three single-track overflows at two pin channel mouths, so it runs with
``-allow_congestion`` and detailed routing clears them (0 violations).
The strict deck found 4 gates over the limit (worst ratio 314) against 72, but sign-off found one register output at
302 fF: the ECO's probe judged loads by the Liberty limit, which is above sign-off's 300 fF on the larger cells.
The probe now holds every output to 300 fF, and run ``top-route-6`` resized 39 cells after routing.

.. code-block:: text

   [INFO FLW-0060] 374 antenna diodes at the partition boundary
   Total          1778647        255776           14.38%             2 /  0 /  3
   [INFO FLW-0050] Before the ECO
   worst slack max 0.048
   worst slack min 0.045

Its whole sign-off run (``top-signoff-6``, ``--record``) passes every check in both modes, and the strict deck finds
4 gates over the limit, all near the partitions' east edge at y = 1,010 and 1,124 um, the worst at a ratio of 314:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1312 s
   figures: ... power_mw=119.52 period_ns=8.695 setup_slack_ns=0.49718 hold_slack_ns=0.049426 ...
   SIGNOFF PASS gaillardia_trg: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - run
     - boundary diodes
     - strict-deck gates over the limit (over 220, worst ratio)
     - sign-off
   * - top-route-5
     - 0
     - 72 (52, 1,012)
     - SIGNOFF PASS (top-signoff-4)
   * - top-antenna-2
     - 374
     - 4 (4, 314)
     - one load at 302 fF
   * - top-route-6
     - 374
     - 4 (4, 314)
     - SIGNOFF PASS (top-signoff-6): setup +0.497 ns, hold +0.049 ns
