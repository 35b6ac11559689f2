Top antennas at the partition boundary 1 (not adopted)
======================================================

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
The hook was not adopted. A second attempt should put each diode on its own pin's edge, and only on nets long enough
to break the ratio.
