Release build from a clean checkout
===================================

Run ``make-signoff-2``, 2026-12-24: ``git clone`` of commit 3932ffe with an empty build folder, then
``make signoff NUM_CORES=8`` with an empty HOME, from 09:15 to 11:26 (131 minutes on eight threads, while other runs shared the machine), followed by
``make gds lef lib netlist spef sdc check-handoff-case``.
Commit 3932ffe holds every design, flow and check file of the release; the commits after it change only the
documents and the run records.

The build repeated the partition of ``band-final-5`` and the top of ``top-route-9`` exactly: the final databases,
netlists, abstract and Liberty views have the same digests as those runs'.

.. code-block:: text

   4_1_cts                           87            488 577be8cc5272bbbd97a5
   5_2_route                       2085           4124 726f41894ebd919df9dc
   [INFO FLW-0053] ECO round 1: 60 cells resized and 6 hold delay cells added
   [INFO FLW-0053] ECO round 2: 0 cells resized and 1 hold delay cells added

The verdicts, as ``make signoff`` lists them:

.. code-block:: text

   SIGNOFF PASS gaillardia_band: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS gaillardia_trg: 30 passed; not applicable: lock, frozen, rebuilt, faults
   PASS check-reset-known
   PASS check-scan-shift
   PASS check-flat-timing
   PASS check-flat-clocks
   PASS check-top-floorplan
   PASS report-utilization
   PASS check-withdrawn-final
   make signoff rc=0   (real 130m40s)

The figures of both sign-off runs equal those of ``band-signoff-4`` and ``top-signoff-9``.
The lock check does not apply in a clone that has no locked limits beside it; it passes in the working checkout
(``band-signoff-4``, ``top-signoff-9``), and both limits files are copies of the locked ones.
The record check compared the top with the figures of ``top-signoff-7`` that the clone held, all within 2%.

The hand-off views were then written from the clone's build. When this record was written, the abstracts had
passed their check and the partition's six SDC files had read back, and the top's were still running:

.. code-block:: text

   LEF PASS: build/handoff/gaillardia_band/gaillardia_band.lef
   LEF PASS: build/handoff/gaillardia_trg/gaillardia_trg.lef
   SDC READ-BACK PASS: gaillardia_band func slow, typ, fast; scan_shift slow, typ, fast

The whole hand-off (``make gds lef lib netlist spef sdc check-handoff-case``) passed on the working build of the same
databases: both abstracts, all 12 SDC files read back and every planted fault caught, in 7 minutes.
The clone's top SDC read-back is not on record here.

Not run here: the strict antenna deck, which is run by hand on the same GDS (``top-antenna-4``), and the CI steps,
which ran on their own clean clone.
