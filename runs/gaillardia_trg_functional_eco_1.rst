Top functional ECO: a TRIG_ALIGN write at any time (release 1.1)
===================================================================

Runs ``top-eco-1`` to ``top-eco-4`` and ``top-eco-signoff-1``, 2026-12-24, on the routed top of release 1.0
(``top-route-9``, flow of commit 6bc880b).

In release 1.0 a lowered ``TRIG_ALIGN`` could give a new event a target behind the head of the event queue, which is
matched by equality, so that event and every tag behind it waited 65,536 slots.
Release 1.1 drops such an event as an overflow: an accepted trigger whose target line is at or before the newest
waiting event's is pulsed, not tagged, and sets ``QUEUE_OVERFLOW`` (interface specification, Trigger events).
The change is a patch of ``event_queue.sv`` in eco/, made as an ECO on the release's routed database, with rtl/, tb/
and the release flow untouched.

Failing test first
------------------

The bench patch adds ``+test=align_write``, which plays case ``align_write`` (lowering and raising writes at random
slots while events wait, with triggers enabled and disabled, and one write while the stream flows) against the
model. On the release RTL it fails with 21 errors; the first three:

.. code-block:: text

   BENCH FAIL t=9240.000 ns cycle 1063: read of 008: 00000011, expected 00000031 (mask 00000020)
   BENCH FAIL t=15500.000 ns cycle 1783: read of 008: 00000032, expected 00000010 (mask 00000020)
   BENCH FAIL t=24309.668 ns cycle 2796: readout line 548 of 1001: rd_data 022432c314318346, expected 822432c314318346

On the patched RTL every run of the bench passes (16 of 16 items, ``top-eco-signoff-1``).

The stage
---------

``make eco-layout`` synthesizes the patched top with the release's settings, and ``top_eco_cones.py`` compares the two
netlists module by module.
Only the event queue differs. Its 13 endpoints whose next state differs under 4,096 random patterns are the write
pointer (4), the overflow register and the eight entry clock-gate enables.
Their cones are copied from the patched netlist, except where a release net has the same logic gate for gate:

.. code-block:: text

   event_queue$gaillardia_trg.u_trigger.u_queue: 13 endpoints changed, 270 cells copied from the patched cones,
   133 nets taken from the release, release cones 34 cells

``top_eco.tcl`` then works on the release's ``6_final.odb`` in a fresh session: it puts the cells in, sweeps the
release cells left without a load, repairs fanout on the touched nets alone (every other net is held), frees the fill
in a window around the new cells, legalizes with every release cell locked, routes the touched nets again, and runs
the release's extracted hold probe.

.. code-block:: text

   [INFO FLW-0065] ECO: 270 cells added from the patched cones, 403 nets used
   [INFO FLW-0067] ECO: 20 dead cells and 20 nets removed
   [INFO RSZ-0038] Inserted 21 buffers in 15 nets.
   [INFO FLW-0070] ECO: 1619 fill cells taken out of 172.414 x 218.041 um around the new cells
   [INFO FLW-0071] ECO: 424 nets routed again
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   [INFO FLW-0074] ECO hold round 1: 0 data pins get a delay cell
   [INFO FLW-0073] ECO: 291 cells added, 20 removed, 0 resized, 0 moved

The flow's final report and GDS merge follow as for any routed run. No flop is added, so the scan chains and the
clock tree's sinks are those of the release.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result
     - cause and fix
   * - ``top-eco-1``
     - first patch (16-bit difference of the target line and the newest line), nets matched by random patterns
     - 296 cells; equivalence fails on 157 registers (every entry register, the write pointer, the overflow)
     - a 16-bit equality is almost never true under random patterns, so it matched an unrelated release net; nets
       are now taken from the release only where the logic matches gate for gate
   * - ``top-eco-2``
     - gate-for-gate matching
     - 387 cells; setup -0.856 ns at the probe
     - the target's 18-bit sum and the 16-bit difference formed two carry chains in series; the patch now forms the
       13-bit difference from the target's operands, one chain (13 bits suffice, since a waiting line lies within
       520 lines of a new one)
   * - ``top-eco-3``
     - one carry chain
     - 270 cells; equivalence and frozen pass, setup +0.384 ns; electrical fails: 15 pins over fanout 8
     - synthesis leaves fanout to the flow's repair; the stage now repairs the touched nets alone
   * - ``top-eco-4``
     - fanout repair on the touched nets
     - 291 cells, 0 router violations; ``top-eco-signoff-1`` gives SIGNOFF PASS
     -

Sign-off
--------

``signoff/gaillardia_trg_eco.toml`` includes the top's locked limits unchanged and its shared settings, reads the
patched RTL and bench, takes the patched synthesis for equivalence, and keeps ports, pins, pin order, outline,
placement and clock tree frozen against the release database, with the 20 removed cells named as exceptions.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 35 s
   PASS  bench        16 of 16 items passed, 60 s
   PASS  frozen       7 of 7 items passed, 109 s
           note: placement: frozen.except allows 20 changes
   PASS  goals        11 of 11 items passed, 0 s
   PASS  drc          3 of 3 items passed, 1429 s
   SIGNOFF PASS gaillardia_trg_eco: 31 passed; not applicable: rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - goal
     - ``top-eco-signoff-1``
   * - cells added
     - at most 297 (270 from the cones, 10% for repair)
     - 291
   * - cells removed
     - at most 34 (the release cones)
     - 20
   * - cells resized, moved
     - 0
     - 0, 0
   * - nets routed again
     - at most 848 (twice the 424 the stage routes)
     - 742

.. list-table::
   :header-rows: 1

   * - figure
     - release (``top-signoff-9``)
     - ECO (``top-eco-signoff-1``)
   * - setup at slow
     - +0.393 ns
     - +0.098 ns
   * - hold at fast
     - +0.043 ns
     - +0.045 ns
   * - port skew ``clk`` / ``pclk`` at slow
     - 0.110 / 0.429 ns
     - 0.115 / 0.429 ns
   * - clock slew at typical
     - 99.6 ps
     - 99.6 ps
   * - IR drop
     - 0.33%
     - 0.33%
   * - power on the workload
     - 119.1 mW
     - 119.1 mW

The own checks of ``make signoff`` pass on the ECO database of the working build: scan shift through all 20 chains
(852, 852, 853 and 69 flops at the top), reset known (515 cycles, no unknown control output), flat timing (+0.098 ns
setup at slow, +0.035 ns hold at fast), flat clocks (partitions +0.132 to +0.143 ns at slow, +0.067 to +0.076 ns at
fast), top floorplan and scan targets, utilization (52.2%), and the withdrawn shape in 17 inputs.

Worst paths
-----------

.. code-block:: text

     slack  group        cells  clock arrival  startpoint -> endpoint
     0.098  clk             29  2.966  10.473  u_trigger/u_queue/write_pointer[0] -> u_trigger/u_queue/g_entry[7].u_entry_gate/u_cell
     0.161  clk             29  2.966  10.409  u_trigger/u_queue/write_pointer[0] -> u_trigger/u_queue/g_entry[3].u_entry_gate/u_cell
     0.163  clk             29  2.966  10.412  u_trigger/u_queue/write_pointer[0] -> u_trigger/u_queue/g_entry[2].u_entry_gate/u_cell

     0.045  clk              3  1.129   1.457  u_pack/pack_data[52] -> u_acq/u_pair1/line_data[52]
     0.045  clk              3  1.147   1.457  u_pack/pack_data[9] -> u_acq/u_pair1/line_data[9]

The worst setup paths are new: from the write pointer through the newest entry's line select, the 13-bit difference,
the write decision and the entry decode to the enables of the entry clock gates, whose check closes ahead of a flop's
setup. Five of the 29 cells are the fanout buffers that repair put in (``sg13g2_buf_1`` chains on the pointer bits).
Sizing the stage's own cells by slack would recover most of it; it was not done, and the path keeps 0.098 ns.
The hold paths are the release's.

.. image:: images/gaillardia_trg_eco_region.png

The changed region, 170.6 x 230.3 um beside the trigger unit: release cells grey, the 291 new cells red, the ECO's
new nets orange, other wires light grey (``flow/scripts/eco_image.py``).

Not checked
-----------

- The strict antenna deck was not run on the ECO's GDS; the sign-off antenna check passes.
- Case `align_wrap`, which crosses the 2,048 and 4,096-line boundaries of the 13-bit difference (review row E2), was
  added to `+test=align_write` after this run; it passes on the patched RTL (bench and gate simulation of the ECO
  configuration, run `top-eco-bench-2`).
