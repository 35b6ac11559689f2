Release 2.1.1: metal-only ECO on release 2.1's routed top
========================================================

Runs ``top-eco-1`` and ``top-eco-signoff-1`` (first build), ``top-eco-2`` and ``top-eco-signoff-2`` and ``-3``
(flow commit b27bf8a), ``mask-changes-2``, ``top-antenna-11``, ``eco-paths-1`` and ``eco-own-checks-1``,
2026-12-26, on release 2.1's routed top (``top-route-21``) and partition (``band-final-9``).

The ECO adds ``TRIG_CONFIG.PULSE_OFF`` and metal revision 1 in spare island cells and a revision tie
(doc/plan.rst, Metal revision 1). The edit list takes 9 cells, adds 8 nets and touches 15 release nets; the flow
prunes the stubs, routes the ECO's 18 nets alone with every other net held, and splices the routes into the edited
database.

First build
-----------

``top-eco-1`` joined each branch at a pin of the net. The router, which saw the net's own remaining wires as
another net, could not land beside them, and sign-off's routing check failed at four of the five join pins:

.. code-block:: text

   FAIL  routing   fail rules/Cut_Short/Via1: 2 ... u_regs/_250_ at 2182.068 1063.807 um, u_regs/metal_revision[0] at 2150.400 1056.300 um
                   fail rules/Cut_Spacing/Via1: 2 ... net4198 at 2118.360 1045.380 um, u_regs/net5972 at 2119.680 1011.045 um
                   fail rules/Metal_Spacing/Metal2: 1 ... net4198 at 2118.360 1045.380 um
                   fail rules/Min_Area/Metal2: 1 ... u_regs/_244_ at 2155.200 1036.560 um

Two faults of the flow's first version came out in the same runs. Pruning kept a via on which the net passed
through a cut pin, and placement-time tie nets run as chains over the island inputs that they tie, so the cut input
stayed covered by its tie's Metal2. The island's nand0 also had its output under another net's Metal2 (a Metal1
escape then touched the supply rail in a routing trial), so the edit list takes nand1.

Fixes in ``top-eco-2``:

* A branch lands on a 1 um piece of the net's own Metal2 or Metal3 segment nearest the join pin, which the scratch
  copy makes a pin of the branch. The rest of the net stays an obstacle, so every spacing that the router keeps
  holds for the same net too.
* A cut takes every element that only served the pin, vias on it included. A net whose remaining wire still covers
  a cut pin (``cross_fire`` and three tie nets of island 21), or that keeps one pin (``u_regs/_244_`` and
  ``u_regs/metal_revision[0]``), is routed again whole on Metal2 and Metal3.
* The revision's tie low takes the partner's open net, so both ties keep a net as in release 2.1, where the first
  build left the tie low with none and sign-off's frozen check counted it as a removed cell.

The router then ended with 8 markers in the scratch copy, every one between a branch and its own net's held wires
(shapes that merge once spliced), and the splice found every touched net in one piece.

Sign-off
--------

``top-eco-signoff-2`` passed every check but ``record`` (31 passed), which needs a row in runs/signoff.csv, and
``top-eco-signoff-3`` repeated the run with ``--record``. ``[frozen]`` holds base layers, placement, ports, pins,
pin order, outline, clock tree and every layer from Via3 up:

.. code-block:: text

   PASS  frozen       15 of 15 items passed
   PASS  equiv        6 of 6 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed, 1247 s
   PASS  lvs          11 of 11 items passed
   PASS  gatesim      24 of 24 items passed
   figures: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 22

The mask change report (``make mask-changes``, run ``mask-changes-2``) compares release 2.1's merged GDS of the top
with the ECO's, cell by cell:

.. code-block:: text

   MASK CHANGES PASS: metal only, changed layers: Metal1, Via1, Metal2, Via2, Metal3
   layers changed: 0 base and 5 metal of 38
   8/0       Metal1.drawing         metal           10           28       0.058725
   10/0      Metal2.drawing         metal          104          341     133.031225
   19/0      Via1.drawing           metal           10           28       0.685900
   29/0      Via2.drawing           metal           42          176       3.934900
   30/0      Metal3.drawing         metal           59          249     145.133000

Each changed layer has its reason. Metal1 and Via1 change where the new wires reach their pins and where a cut pin's
via went; Metal1 carries no new wire, since no branch needed it once the nand whose output lay under another net was
exchanged. Metal2, Via2 and Metal3 carry the new wires, the branches and the nets routed whole. The router was
limited to Metal3, which sufficed, so Via3 and everything above stay release 2.1's.
The strict antenna deck, run by hand on the ECO's merged GDS (``top-antenna-11``, 14.7 minutes), finds no gate over
the ratio of 200, as on release 2.1, and the router's check finds none either.

Timing and power
----------------

.. list-table:: Release 2.1 (``top-signoff-14``) and the ECO top (``top-eco-signoff-2``, ``eco-paths-1``)
   :header-rows: 1

   * - figure
     - release 2.1
     - release 2.1.1
   * - setup slack at slow / fast, top
     - +0.711 / +2.868 ns
     - +0.708 / +2.868 ns
   * - hold slack at slow / fast, top
     - +0.211 / +0.024 ns
     - +0.211 / +0.024 ns
   * - worst path through the new logic, setup at slow / fast
     - none
     - +4.677 ns (``spare_island_21_flop0`` D) / +7.205 ns (``read_data[4]`` D)
   * - worst path through the new logic, hold at slow / fast
     - none
     - +0.869 / +0.274 ns (``trig_pulse`` register D)
   * - ``trig_pulse`` port, setup and hold at slow
     - +2.902 / +1.258 ns
     - +2.901 / +1.259 ns
   * - ``trig_pulse`` port, setup and hold at fast
     - +3.977 / +0.379 ns
     - +3.977 / +0.380 ns
   * - port skew on ``clk`` / ``pclk``
     - 0.297 / 0.431 ns
     - 0.297 / 0.431 ns
   * - clock slew
     - 129.7 ps
     - 129.7 ps
   * - power on the workload
     - 119.99 mW
     - 119.99 mW
   * - static IR drop, top
     - 0.314%
     - 0.314%

The ``trig_pulse`` budget of 3.9 ns outside the block is the same for both; the port slacks are those of the
released port register, whose path the ECO does not touch (review row M1).
Setup at slow loses 3 ps on the release's worst path, from the event queue's ``read_pointer[0]`` to
``u_pack/pack_data[60]``: the new wires of ``cross_fire``, ``eco_fire`` and ``eco_pulse_off_n`` run beside
``read_pointer[0]``'s net and ``u_trigger/u_queue/fanout4394``'s, which gain 0.2 fF each (data path +3.1 ps, the
launch and capture clocks +1.4 ps each). Hold at fast is unchanged on its worst path, the packer to pair 0, and the
new logic's own hold paths have 0.27 ns at fast without a delay cell.

Own checks
----------

All ten own checks of ``make signoff`` pass on the ECO's final views with the ECO's settings
(``make eco-own-checks``, run ``eco-own-checks-1``). The checks that hold an expected value read it from the patched
source:

.. code-block:: text

   TRIG_CONFIG after the first reset: 00000000
   TRIG_CONFIG after writing 00000010: 00000010
   TRIG_CONFIG after the second reset: 00000000
   RESET KNOWN PASS
   PASS revision: four bits of revision 1, each from its own tie with the source's value and an open partner of the other value
   spare islands: 855 spare cells against 6_final.odb, 8 of them taken by the edit list
   FLAT func slow setup_slack_ns 0.246 hold_slack_ns 0.158
   FLAT func fast setup_slack_ns 2.781 hold_slack_ns 0.009

Flat timing equals release 2.1's (``+0.246`` and ``+0.009`` ns, both in the partition). ``make eco-check-cases``
plants the old revision value, the taken flop's reset back on its island tie and a spare that the edit list does not
take moved off its tie; ``make eco-electrical-case`` plants a ninth load on ``u_regs/net5972`` before routing.

.. image:: images/gaillardia_trg_metal_eco_region.png

The picture (``flow/scripts/eco_image.py``) shows the 267 x 322 um around the taken cells in red: island 21 at the
lower left with the revision tie beside it, island 25 at the upper right above the east output registers, the ECO's
wires in orange and every other wire in grey-blue.

What is open
------------

* The branches of ``eco_pulse_off_n`` (520 um, island 21 to island 25) and of the east output's nets take Metal2
  and Metal3 wherever the router found tracks, so the ECO changes those masks over a 270 x 320 um area.
* The register stays off the scan chains, at a cost of 52 of the top's 98,246 stuck-at fault sites.
