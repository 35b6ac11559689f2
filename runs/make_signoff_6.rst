Release 2.1.1 build from a clean checkout
=========================================

Run ``make-signoff-6``, 2026-12-26: ``git clone`` of commit dbf9622 with an empty build folder and the
specification's locked files beside it, then ``make signoff NUM_CORES=8`` with an empty HOME from 02:36 to 04:19,
followed by ``make gds lef lib netlist spef sdc check-handoff-case`` from 04:19 to 04:24.
Commit dbf9622 holds every design, flow and check file of release 2.1.1 and the recorded figures of all three
configurations (runs/signoff.csv); the commits after it add documents and run records.
``make signoff`` built release 2.1 (partition and top) and then the ECO on the routed top, beside the partition's
sign-off. A CI run of the same commit (13 of 13 steps passed, 485 s) shared the machine for its first eight minutes.

The build repeated the working build exactly: the final databases and netlists of the partition (``band-final-9``),
the release top (``top-route-21``) and the ECO top (``top-eco-2``) have the working build's digests, and KLayout's
``strmcmp`` finds each GDS equal to the working build's (exit 0), and the ECO's against the release top's different
(exit 1).

.. code-block:: text

   10e116e7ba00b61e79c7fd2d7db661079a395dc2  gaillardia_band 6_final.odb
   527f35fa85e4ea6fac8afcaf5d27195ce1d903ca  gaillardia_band 6_final.v
   1ba6a0e9ecced31e8f20de38931c4c8c6efd8869  gaillardia_trg 6_final.odb
   31568dd8486d61ffa55598384cefcd5b85c2748f  gaillardia_trg 6_final.v
   f8220fa63fbf5a274b24c103d4f6dcd75e75638b  gaillardia_trg_eco 6_final.odb
   330ca1000f9a767b25d4d992061a87a016963914  gaillardia_trg_eco 6_final.v

The verdicts, as ``make signoff`` lists them, with the lock and record checks run in all three configurations:

.. code-block:: text

   SIGNOFF PASS gaillardia_band: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS gaillardia_trg: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS gaillardia_trg_eco: 32 passed; not applicable: rebuilt, faults
   PASS check-reset-known
   PASS check-reset-known on the ECO
   PASS check-scan-shift
   PASS check-scan-shift on the ECO
   PASS check-flat-timing
   PASS check-flat-timing on the ECO
   PASS check-flat-clocks
   PASS check-flat-clocks on the ECO
   PASS check-floorplan
   PASS check-floorplan on the ECO
   PASS check-top-floorplan
   PASS check-top-floorplan on the ECO
   PASS report-utilization
   PASS report-utilization on the ECO
   PASS check-withdrawn-final
   PASS check-withdrawn-final on the ECO
   PASS check-revision
   PASS check-revision on the ECO
   PASS check-pin-layers
   PASS check-pin-layers on the ECO
   PASS mask-changes
   PASS eco-check-cases
   PASS eco-electrical-case
   exit 0
   minutes 102

The ECO's sign-off holds base layers, placement, ports, pins, pin order, outline, clock tree and every layer from
Via3 up to release 2.1's top, with no cell added, removed, resized or moved and 22 nets rerouted, and its equivalence
with the patched RTL's synthesis passes. Its figures equal ``top-eco-signoff-3``'s: setup +0.708 ns and hold
+0.024 ns, 119.99 mW. The mask report reads Metal1, Via1, Metal2, Via2 and Metal3 changed and no base layer.

Hand-off
--------

With the ECO in eco/, the top's views are written from the ECO's database.

.. code-block:: text

   LEF PASS: build/handoff/gaillardia_band/gaillardia_band.lef
   LEF PASS: build/handoff/gaillardia_trg/gaillardia_trg.lef
   SDC READ-BACK PASS: gaillardia_band func slow, typ, fast; scan_shift slow, typ, fast
   SDC READ-BACK PASS: gaillardia_trg func slow, typ, fast; scan_shift slow, typ, fast
   PASS: every planted fault was caught

Against release 2.1's hand-off (``make-signoff-5``), read side by side, both abstracts and the partition's netlist
are byte for byte release 2.1's. The top's timing views differ by fractions of a picosecond on some port arcs.
