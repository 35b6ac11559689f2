Top of release 2.0: the read engine's region and the boundary antennas
======================================================================

Runs ``top-place-2`` to ``top-place-5``, ``top-cts-6``, ``top-route-17``, ``top-route-18``, ``top-signoff-11``,
``top-signoff-12``, ``top-antenna-6`` and ``top-antenna-7``, 2026-12-25, on eight threads, each built on the routed
partition of ``band-final-8`` and the top's first floorplan of ``top-route-15`` (same outline, banks and channels).
The stages were judged by a probe on the placed, tree and globally routed databases: the worst setup slack from
``rd_ready`` to each of the read engine's clock gates, and the clock arrival of the top's port registers on ``clk``
(147 registers on the paths of the ``rd_*``, ``out_*`` and ``trig_*`` ports; sign-off counts 153 with the scan and
band ports' registers).

The cause
---------

In ``top-route-15`` the pin placer spread the readout pins over the north edge from x = 2,185 to 3,360 um.
The low readout bits and ``rd_ready`` lay over the logic column, the high bits over the east strip, and the read
engine split with them: the port and queue registers of bits 0 to 15, ``rd_valid``, the queue pointers and the
queue count in the logic column at x = 2,184 to 2,350 um and y = 1,220 to 1,560 um, and the entry clock gates, the
port gate and the other 48 bits east of the bank column at x = 3,160 to 3,360 um.
``rd_ready``'s cone therefore crossed the bank column twice, and sign-off found its last gate driving 244 fF:

.. code-block:: text

        1  244.0442    2.3743    1.7761   10.8714 ^ u_acq/u_read/_2598_/Y (sg13g2_nor3_2)
                       2.3829    0.1247   10.9960 ^ u_acq/u_read/gen_entry[1].u_entry_gate/u_cell/GATE (sg13g2_slgcp_1)
                                         -0.5636   slack (VIOLATED)

A region of its own
-------------------

``top-place-2`` held the read engine (every cell under ``u_acq/u_read``) in an inclusive region made of the rows east
of the bank column, and put the readout pins over it (flow/scripts/top_engine_region.tcl and top_pins.tcl).
The region is made on the first global placement, before the scan chains are stitched, and the engine's 1,007 cells
west of it are moved in, so that its registers are chained where they will lie.
The global placer converged with it, but the legalizer keeps every cell outside a group out of any region, and 24
write-data registers of ``u_pack`` and three of the event queue, which the bank column had sent to its east side,
found no site (DPL-0036).
From ``top-place-3`` to ``top-route-17`` such cells went west instead.

Held in the whole east strip up to the core's top edge (``top-place-3``), the engine stayed together east of the
banks, and at global routing ``rd_ready`` reached the entry gates with +0.117 ns.
The engine's control, though, sat halfway down the strip at y = 1,190 to 1,230 um, 930 um south of ``rd_ready``'s pin,
where the pull of the four pairs' channels and the acquisition control balanced that of the pins.

Smaller regions over the upper pairs failed in the global placer, which counts 181,629 um2 of fixed area in any
region whatever its size:

.. code-block:: text

   top-place-4, rows east of the top pair (582 um):       [ERROR GPL-0305] RePlAce diverged during gradient descent
   top-place-5, rows east of the two upper pairs (862 um): [INFO GPL-0019] Utilization: 249.646 %
                                                           [ERROR GPL-0301] Utilization 249.646 % exceeds 100%.

The region therefore stays the whole strip for global placement, and after it the engine moves north as it lies
until its highest cell meets the core's top edge, 347.76 um, and the region shrinks to the rows it then covers,
from y = 1,156.68 um up.
The floor is kept on the block, since the fences come down for the tree, and the region is made again after it.
In ``top-cts-6`` it was made again over every engine cell, repair buffers on the engine's nets in the logic column
included, so it reached down to y = 378 um and closed the strip to two ``u_pack`` registers (DPL-0036); it now takes
the cells that stand in its rows.

At the tree the entry gates had +0.201 to +0.538 ns with placement estimates and no repair, their enable still
driven by a ``sg13g2_nor3_1`` over 50 fF.
Repair at global routing therefore works on every path under 0.3 ns (``SETUP_SLACK_MARGIN``), since the flow's
estimates read this path 0.6 ns better than sign-off in ``top-route-15``.

.. list-table::
   :header-rows: 1

   * - run
     - region
     - ``rd_ready`` to the entry gates, global routing
     - port registers on ``clk``, spread from the mean at slow / fast
   * - top-route-15
     - none
     - +0.03 ns (sign-off -0.564 ns)
     - 1.274 ns at sign-off
   * - top-place-3
     - whole east strip
     - +0.117 ns
     - 0.244 / 0.070 ns
   * - top-route-17
     - moved north, y >= 1,156.68 um, margin 0.3 ns
     - +0.410 ns
     - 0.169 / 0.099 ns
   * - top-route-18
     - as top-route-17, cells beside the region join it
     - +0.428 ns
     - 0.154 / 0.103 ns

``top-route-17`` routed clean (``Number of violations = 0``, sizing ECO of 108 cells), and its sign-off
(``top-signoff-11``) passed setup (+0.297 ns), hold (+0.054 ns), port skew, DRC, LVS, IR drop and power, but failed
the slew limit on eight bank data pins in the functional and scan modes:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 8 pins over; worst u_acq/u_pair3/u_bank_low/u_macro/A_DIN[63] 1.042 ns (at most 0.5952)

Their buffers stood over the bank column after repair, outside the channels, and were sent west beside the region: ``A_DIN[63]`` of pair 3's low bank was driven by a ``sg13g2_buf_2`` at x = 2,374 um
over 770 um of the channel.
A cell that the bank column sends east beside the region now joins the engine's group instead, and in
``top-route-18`` that buffer sits at x = 3,165 um, beside its pin.

Boundary antennas
-----------------

The strict antenna deck's 15 gates on ``top-route-15`` (``top-antenna-5``) are 7 cell pins, each counted once for
every transistor gate:

.. list-table::
   :header-rows: 1

   * - gate
     - net and driver
     - ratio
     - layer where the ratio passes 200
   * - ``u_regs/_524_`` A2 (2 gates)
     - ``cfg_rdata3[0]`` from partition 3's output buffer and pin diode
     - 462.6
     - Metal4
   * - ``u_regs/_432_`` A2 (2)
     - ``cfg_rdata3[4]``, the same
     - 461.3
     - Metal4
   * - partition 3's hold buffer on ``cfg_addr[6]`` (2)
     - a top repeater at x = 2,018 um
     - 256.0
     - Metal3
   * - ``u_regs/wire6261`` A (3)
     - ``cfg_rdata0[1]`` from partition 0
     - 245.1
     - Metal4
   * - ``u_apb/held_wdata[9]`` SCD (2)
     - ``held_wdata[10]``, the top's own register
     - 201.5
     - Metal2
   * - ``u_sum/g_band[3].lt_word[2]`` D (2)
     - ``lt_data3[2]`` from partition 3
     - 200.0
     - Metal2
   * - a scan input inside the partition (2)
     - a partition scan net
     - 200.5
     - Metal4

In 11 of the 15, the gate's metal lies on layers below the first one that reaches any diffusion.
17 of the partition's 196 pins reach their driver and pin diode only above the Metal3 pin, 13 through Metal4 and
4 through Metal5, while the abstract gives that diffusion area at the pin, so the top's antenna repair counts the
top's Metal3 and Metal4 runs from those pins as protected.
The partition's router joined four of its pins that way in release 2.0 (``cfg_rdata[0]``, ``[1]``, ``[4]`` and
``lt_data[28]``); in release 1.0 no pin reached its diffusion through Metal5, and the top's routes were as long.
Release 1.0's top carried no diodes of its own at the boundary: the 374 of ``top-route-6`` were dropped when the
partition's pin diodes came in, before its design files were frozen.

The top now puts an antenna diode beside each top gate that a partition output drives from 100 um or more away,
and beside each partition input pin whose net reaches that far, outside the edge, before global routing
(flow/scripts/top_antennas.tcl; 100 um of a 0.2 um wire is the limit of the smallest input gate): 351 diodes in
``top-route-17`` and 366 in ``top-route-18``.
Global routing stayed without overflow (usage 15.08% and 14.35%).
The cause inside the partition (pins joined above their layer, and an abstract that gives the diffusion without its
layer) needs the partition rebuilt and is left as it is.

Sign-off of the release 2.0 top
-------------------------------

``top-route-18`` (flow of commit 74b54a1) routed globally without overflow and in detail without violation, and its
sizing ECO resized 51 cells and added one hold delay cell:

.. code-block:: text

   Metal2          187229         56490           30.17%             0 /  0 /  0
   Metal3          394300         77742           19.72%             0 /  0 /  0
   Metal4          463985         99922           21.54%             0 /  0 /  0
   Metal5          784591         43568            5.55%             0 /  0 /  0
   Total          1951700        279972           14.35%             0 /  0 /  0
   [INFO FLW-0053] ECO round 1: 51 cells resized and 1 hold delay cells added
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0053] ECO round 2: no changes

Its whole sign-off run with ``--record`` (``top-signoff-12``, 20 minutes) passes every check in both modes, the
die-area goal of the derived outline among them:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 59 s
   PASS  slack        36 of 36 items passed, 60 s
   PASS  clocks       16 of 16 items passed, 80 s
   PASS  ir           2 of 2 items passed, 470 s
   PASS  lvs          11 of 11 items passed, 537 s
   PASS  drc          3 of 3 items passed
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS gaillardia_trg: 30 passed; not applicable: frozen, rebuilt, faults, record

A first attempt read the GDS that the flow had merged in the trial folder, where the layout tool's relative paths
to the cell library's abstract missed it, and one DRC deck alone reported 246,715 Metal1 faults; it was stopped, the
GDS was merged again in the build folder from the same database, and the run above judged that.

Worst paths at sign-off, setup at slow in the functional mode and hold at fast:

.. code-block:: text

     slack  group        cells  clock arrival  startpoint -> endpoint
     0.544  clk              8  3.191   9.677  rd_ready -> u_acq/u_read/gen_entry[5].u_entry_gate/u_cell
     0.620  clk              8  3.191   9.727  rd_ready -> u_acq/u_read/gen_entry[2].u_entry_gate/u_cell
     0.665  clk              8  3.191   9.692  rd_ready -> u_acq/u_read/gen_entry[1].u_entry_gate/u_cell
     0.675  clk              8  3.191   9.614  rd_ready -> u_acq/u_read/gen_entry[0].u_entry_gate/u_cell
     0.715  clk              8  3.191   9.587  rd_ready -> u_acq/u_read/gen_entry[3].u_entry_gate/u_cell

     0.046  clk              2  1.155   1.368  u_pack/pack_data[15]$_SDFF_PP1_ -> u_acq/u_pair1/line_data[1]$_DFF_P_
     0.064  clk              2  1.116   1.343  u_pack/pack_data[62]$_DFF_P_ -> u_acq/u_pair2/line_data[41]$_DFF_P_

The setup slack ends 0.151 ns above release 1.0's +0.393 ns.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (``top-signoff-9``)
     - release 1.1 (``top-eco-signoff-1``)
     - release 2.0 (``top-signoff-12``)
   * - top setup at slow / fast
     - +0.393 ns / not recorded
     - +0.098 ns / not recorded
     - +0.544 / +2.743 ns
   * - top hold at slow / fast
     - not recorded / +0.043 ns
     - not recorded / +0.045 ns
     - +0.254 / +0.046 ns
   * - flat setup at slow, hold at fast (``make check-flat-timing``)
     - +0.288 / +0.035 ns
     - +0.098 / +0.035 ns
     - +0.299 / +0.013 ns
   * - port skew at slow on ``clk`` / ``pclk``
     - 0.110 / 0.429 ns
     - 0.115 / 0.429 ns
     - 0.105 / 0.430 ns
   * - clock slew at typical
     - 99.6 ps
     - 99.6 ps
     - 88.1 ps
   * - mean register arrival on ``clk`` at slow (insertion delay)
     - 2.845 ns
     - 2.845 ns
     - 3.038 ns
   * - static IR drop, top share 2.0%
     - 0.333%
     - 0.333%
     - 0.304% (VSS), 0.266% (VDD)
   * - power on the workload
     - 119.1 mW
     - 119.09 mW
     - 114.58 mW

Release 1.1's ECO keeps release 1.0's tree and grid, so its slew, insertion delay and IR drop are release 1.0's.
The flat hold of +0.013 ns at fast is the partition's own scan neighbour (runs/gaillardia_band_final_4.rst).
Flat clock arrival (``make check-flat-clocks``) puts the partitions' registers +0.305 to +0.330 ns (slow) and
+0.149 to +0.168 ns (fast) after the top's mean, within 0.5 ns, the banks at least 1.645 and 0.708 ns ahead and the
FIFO SRAMs 1.931 and 0.851 ns ahead.
Every other own check passed on the final databases: reset-known on both final netlists (515 cycles), scan shift
through all 20 chains (10,130 flops), the withdrawn SRAM in none of 19 views, the top floorplan and scan targets, and
utilization of 48.6% at the floorplan and 51.8% final.

The strict antenna deck on its merged GDS (``top-antenna-7``, by hand) finds 4 gates over the ratio of 200 and
none over 220:

.. code-block:: text

   4 gates, 4 over 200, 0 over 220
      205.8  x   2581.46 y    782.85  Ant.b_Metal3 Ant.b_Metal4 Ant.b_Metal5 Ant.b_TopMetal1 Ant.b_TopMetal2
      205.8  x   2581.46 y    781.04  Ant.b_Metal3 Ant.b_Metal4 Ant.b_Metal5 Ant.b_TopMetal1 Ant.b_TopMetal2
      200.5  x   1544.97 y    458.60  Ant.b_Metal4 Ant.b_Metal5 Ant.b_TopMetal1 Ant.b_TopMetal2
      200.5  x   1544.09 y    460.20  Ant.b_Metal4 Ant.b_Metal5 Ant.b_TopMetal1 Ant.b_TopMetal2

.. list-table::
   :header-rows: 1

   * - gates
     - net
     - ratio
   * - 2, inside bank ``u_acq/u_pair1/u_bank_low`` at its data input ``A_DIN[19]``
     - ``u_acq/u_pair1/u_bank_low/net5604``, from a repair buffer at the channel's west end, 214 um away
     - 205.8
   * - 2, inside partition 0
     - a scan net of the partition, as in ``top-antenna-5``
     - 200.5

``top-route-17``'s GDS (``top-antenna-6``) gave the same partition gates and two at 200.2 on a neighbouring bank
data input.
The layout picture is runs/images/gaillardia_trg_route.png.

Open
----

- The partition's pins that reach their own diode only through Metal4 or Metal5, and its abstract's diffusion area
  without a layer, stay as they are until the partition is next rebuilt; the top's boundary diodes cover them.
- The hold slack of release 1.0 at slow and its setup at fast were not in its record, so the table leaves them out.
