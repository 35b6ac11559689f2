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
