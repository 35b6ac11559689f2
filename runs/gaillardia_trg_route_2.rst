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

With the wider channels ``top-route-15`` routed globally without overflow in 18 seconds, with the flow's repairs at
that stage, and detailed routing and the sizing ECO ended clean:

.. code-block:: text

   Metal3          394300         76423           19.38%             0 /  0 /  0
   Metal5          784591         44051            5.61%             0 /  0 /  0
   Total          1951700        273975           14.04%             0 /  0 /  0
   [INFO FLW-0053] ECO round 1: 52 cells resized and 2 hold delay cells added
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0053] ECO round 2: no changes

Readout pins and the read engine
--------------------------------

Its sign-off (``top-signoff-10``, stopped before DRC once these were known) failed on two items:

.. code-block:: text

   FAIL  slack        35 of 36 items passed, 71 s
           fail setup/func/slow_1p08V_125C: -0.5636 ns (at least 0), rd_ready to u_acq/u_read/gen_entry[1].u_entry_gate/u_cell/GATE
   FAIL  clocks       12 of 16 items passed, 106 s
           fail port_skew/func/slow_1p08V_125C/clk: 1.2744 ns (at most 0.5), u_acq/u_read/rd_data[16]$_DFF_PN0_/CLK at 4.579, mean 3.304; 65 of 153 port registers over

The readout pins may take the north edge anywhere east of the partitions, and the pin placer spread them from
x = 2,185 to 3,360 um, against 2,423 to 3,451 um in release 1.0, so the read engine followed them west: its 64
``rd_data`` registers spanned x = 2,233 to 3,349 um (3,258 to 3,448 um in release 1.0) and its queue registers
sat at x = 2,184 um, west of the bank column.
The port registers then hung at the far ends of their gated branches, 1.27 ns behind the mean, and ``rd_ready``
crossed the bank column to the entry gates.
The readout pins now keep east of the bank column's west edge less 20 um, over the banks and the east strip, as
they lay in release 1.0 (flow/scripts/top_pins.tcl).

That did not bring the read engine east.
In ``top-route-16`` the pins lay at x = 2,346 to 3,360 um, but the engine's queue registers, entry gates and port
gate stayed in the logic column at x = 2,203 to 2,273 um, and ``rd_ready`` now reached them from the east: the
worst path at global routing read -1.14 ns, against +0.03 ns in ``top-route-15``.
We stopped the run and took the limit back.

In release 1.0 the whole read engine lay in the east strip.
On the release 2.0 outline the logic column is 47 um wider than in release 1.0, and the placer keeps the engine's
control beside the pair channels' west ends, where its write and read nets to the four pairs are shortest.
A narrower logic column drew the event queue east instead (``top-grt-1``).
What remains to try is to hold the read engine in the east strip by a region of its own, and to place the readout
pins over it.

Open
----

- The top does not sign off: ``top-signoff-10`` fails setup at slow by 0.564 ns (one endpoint) and port skew by
  1.274 ns, and was stopped before DRC, LVS, IR drop and power; signoff/pending lists the rows.
- No clean-clone build of release 2.0 was run, and no hand-off views were written from it.
- The strict antenna deck (the stricter reading of 'signoff help closing', run by hand) on the merged GDS of
  ``top-route-15`` (``top-antenna-5``, 15 minutes) finds 15 gates over the ratio of 200, 9 of them over 220: four at
  462.6 at x = 2,013 um, y = 1,365 to 1,371 um, two at 256.0 at x = 1,988 um, y = 1,898 um, and three at 245.1 at
  x = 2,023 um, y = 636 um, all beside the partitions' east edge, where nets cross the boundary. Release 1.0's top
  had 5 gates, none over 220 (``top-antenna-4``). The run is on a top that does not sign off, so the gates were
  not traced to their nets.
- Flat timing and flat clock arrival with the new partition were not run.
