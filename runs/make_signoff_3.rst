Release 1.1 build from a clean checkout
=======================================

Run ``make-signoff-3``, 2026-12-24: ``git clone`` of commit dad6e16 with an empty build folder, then
``make signoff NUM_CORES=8`` with an empty HOME from 20:26, followed by
``make gds lef lib netlist spef sdc check-handoff-case``.
Commit dad6e16 holds every design, flow and check file of release 1.1. The commits after it add the bench case
``align_wrap`` and a model self-test (review rows E1 and E2, run ``top-eco-bench-2`` on the same RTL and netlist),
the documents and the run records.

The build repeated the partition of ``band-final-5``, the top of ``top-route-9`` and the ECO top of ``top-eco-4``
exactly: the three final databases have the same digests as those runs'.

.. code-block:: text

   33c8d094da64e39cc6059c25521a626622d4c1d3  gaillardia_band 6_final.odb
   1a0e55e27dc003d9aa869f6733c0f1ff9f0a879b  gaillardia_trg 6_final.odb
   2177dadd6c524f25425b2026e7d2be6b22063359  gaillardia_trg_eco 6_final.odb
   [INFO FLW-0065] ECO: 270 cells added from the patched cones, 403 nets used
   [INFO FLW-0067] ECO: 20 dead cells and 20 nets removed
   [INFO RSZ-0038] Inserted 21 buffers in 15 nets.
   [INFO FLW-0071] ECO: 424 nets routed again
   [INFO FLW-0073] ECO: 291 cells added, 20 removed, 0 resized, 0 moved

The sign-off verdicts, as ``make signoff`` lists them (the top's and the ECO's ran side by side, after the
partition's, at 22:29):

.. code-block:: text

   SIGNOFF PASS gaillardia_band: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS gaillardia_trg: 30 passed; not applicable: lock, frozen, rebuilt, faults
   SIGNOFF PASS gaillardia_trg_eco: 31 passed; not applicable: lock, rebuilt, faults

The ECO's frozen, goals, equivalence, bench and record checks pass in the clone, and its figures equal
``top-eco-signoff-1``'s (setup +0.098 ns, hold +0.045 ns, 119.09 mW).
The lock check does not apply in a clone that has no locked limits beside it; it passes in the working checkout
(``band-signoff-4``, ``top-signoff-9``, ``top-eco-signoff-1``), and the limits files are copies of the locked ones.

The own checks followed on the release's databases and on the ECO's, and all passed; ``make signoff`` ended with
status 0 at 22:54, 148 minutes after it began, on eight threads with other runs sharing the machine:

.. code-block:: text

   PASS check-reset-known              PASS check-reset-known on the ECO
   PASS check-scan-shift               PASS check-scan-shift on the ECO
   PASS check-flat-timing              PASS check-flat-timing on the ECO
   PASS check-flat-clocks              PASS check-flat-clocks on the ECO
   PASS check-top-floorplan            PASS check-top-floorplan on the ECO
   PASS report-utilization             PASS report-utilization on the ECO
   PASS check-withdrawn-final          PASS check-withdrawn-final on the ECO
   signoff exit 0

Flat timing gave setup +0.288 ns at slow and hold +0.035 ns at fast on the release top, and +0.098 ns and +0.035 ns
on the ECO top. The withdrawn shape is in none of 19 inputs of the release and none of the ECO's 17, and the ECO
top's utilization is 52.2%.

Hand-off
--------

The hand-off views of release 1.1 were written from the clone's build as soon as the ECO's database was there
(22:04 to 22:18, beside the sign-off runs), the top from the ECO's database:

.. code-block:: text

   LEF PASS: build/handoff/gaillardia_band/gaillardia_band.lef
   LEF PASS: build/handoff/gaillardia_trg/gaillardia_trg.lef
   SDC READ-BACK PASS: gaillardia_band func slow, typ, fast; scan_shift slow, typ, fast
   SDC READ-BACK PASS: gaillardia_trg func slow, typ, fast; scan_shift slow, typ, fast
   SLACK slow/max against the sign-off form: -0.0001 ns (paddr[5]) to +0.0000 ns (presetn)
   PASS: every planted fault was caught
   handoff exit 0

Every view was written: GDS, abstract, Liberty and SPEF at slow, typical and fast, the netlist, and the 12 SDC files.

Not run here: the strict antenna deck, and the CI steps, which ran on their own clean clone (commit 5b4513e: 13
passed, 0 failed, 684 s).
