Top on the release 2.0 partition and derived outline
====================================================

Runs ``top-route-10`` to ``top-route-12``, ``top-grt-1`` and ``top-signoff-10``, 2026-12-25, on eight threads, each
built on the routed partition of ``band-final-8`` (views written from its final database, one corner a session).
The top's RTL is that of release 1.1, with the event queue as its ECO patched it now in the source, and its outline
follows the partition's abstract: 3,398.88 x 2,124.36 um.

Tree: late gates in the pin channels
------------------------------------

``top-route-10`` stopped in the tree step after the last balance pass on the final placement:

.. code-block:: text

   [INFO DPL-0034] Detailed placement failed on the following 2 instances:
   [INFO DPL-0035]  u_acq/u_pair1/u_line_gate/gate_clock6683
   [INFO DPL-0035]  u_acq/u_pair1/u_capture_gate/gate_clock6684
   [ERROR DPL-0036] Detailed placement failed.

That pass moves a late clock gate up the tree behind a buffer of its own beside the gate.
It runs once the pin-channel fences stand again, and both gates lie in the middle of pair 1's channel, so their new
buffers, which belong to no fence, had no legal site within the legalizer's reach: the channel is exclusive, and the
banks close it above and below.
The pass was meant for gates that the fences push to the edge of the bank column, far from their branch, which lie
outside the channels.
It now leaves a gate inside a pin channel on its branch, and seven gates outside the channels still move
(``top-route-11``: ``7 late gates moved up on the final placement``).

Global routing: the east strip
------------------------------

``top-route-11`` passed the tree, but global routing did not converge: after more than 100 extra rounds, with the
clock nets' non-default rules dropped on the way, it still reported overflow, and we stopped it.
Five rounds with ``-allow_congestion`` on its tree database (``top-grt-1``) gave 53 overflows, on Metal3 and Metal5
inside the bank column, against 2 for release 1.0's tree database under the same script:

.. code-block:: text

   release 2.0, first floorplan   Metal3  324286  65176  20.10%  2 / 0 / 11
                                  Metal5  691353  56045   8.11%  2 / 0 / 42
   release 1.0                    Metal3  323222  62374  19.30%  1 / 0 /  1
                                  Metal5  688610  39648   5.76%  1 / 0 /  1

Metal5 carried 41% more demand.
The first floorplan kept the logic column's release 1.0 row area, so on the shorter core the logic column grew only
to 326.86 um, and the narrower partitions left the east strip 285.92 um wide, 41 um more than in release 1.0.
The placer used that room for the event queue: 484 of its cells lay east of the banks, against fewer than 20 in
release 1.0, and 147 nets crossed the bank column against 98.
Those nets cross over the banks on Metal5, between the banks' Metal5 supply straps, and at the channel mouths on
Metal3.

The east strip now keeps its release 1.0 width of 245.12 um and the logic column takes the rest, 367.68 um
(flow/gaillardia_trg/config.mk, ``EAST_STRIP``).
At placement 21 event-queue cells lie east of the banks and 105 nets cross the column.

That placement still left 51 overflows after five rounds of global routing (``top-grt-2``), now at the west end of
pair 1's pin channel and the east end of pair 2's, where the pairs' write and read nets leave the channels, and over
pair 2's banks; 80 rounds did not clear them.
Letting Metal3 and Metal5 keep more of their tracks (adjustments 0.4 and 0.05 in place of 0.5 and 0.15) left 6 in
under three minutes (``top-grt-3``), but the flow's own incremental routing after its repairs at this stage stops on
any overflow, first after the design repair (``top-route-12``, GRT-0232) and, with those repairs left out, after the
power recovery (``top-route-13``, GRT-0116).
The overflows sit in the channels' end cells, one or two tracks over in cells of 20 to 27, so the pin channels are
now two rows wider, 77.56 um in place of 70 um.
The bank column grows to 1,890.96 um with its halos, which the core still holds, and the outline does not change.

{GRT_RESULT2}
