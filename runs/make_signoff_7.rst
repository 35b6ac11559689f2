Release 2.2 build from a clean checkout
=======================================

Run ``make-signoff-7``, 2026-12-26: ``git clone`` of commit 1479908 with an empty build folder and the
specification's locked files beside it, then ``make signoff NUM_CORES=8`` with an empty HOME from 14:30 to 16:17,
followed by ``make gds lef lib netlist spef sdc check-handoff-case`` from 16:17 to 16:24.
Commit 1479908 holds every design, flow and check file of release 2.2 and the recorded figures of both levels
(runs/signoff.csv); the commits after it add documents and run records.
A CI run of the same commit on a clean clone (``ci-22``, 12 of 12 steps, 595 s) shared the machine for its first ten
minutes.

The build repeated the working build exactly: the final databases and netlists of the partition (``band-final-10``,
equal to ``band-final-9``) and of the top (``top-route-22``) have the working build's digests, KLayout's ``strmcmp``
finds each GDS equal to the working build's (exit 0), and every figure of both sign-off reports equals those of
``band-signoff-7`` and ``top-signoff-15``.

.. code-block:: text

   10e116e7ba00b61e79c7fd2d7db661079a395dc2  gaillardia_band 6_final.odb
   527f35fa85e4ea6fac8afcaf5d27195ce1d903ca  gaillardia_band 6_final.v
   8049786fc6058a789e5cb508a76bc97f1b62983e  gaillardia_trg 6_final.odb
   200a94eb5aa6af278461652a8dad5ea2b14a646f  gaillardia_trg 6_final.v

The verdicts, as ``make signoff`` lists them, with the lock and record checks run at both levels:

.. code-block:: text

   SIGNOFF PASS gaillardia_band: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS gaillardia_trg: 31 passed; not applicable: frozen, rebuilt, faults
   PASS check-reset-known
   PASS check-scan-shift
   PASS check-flat-timing
   PASS check-flat-clocks
   PASS check-floorplan
   PASS check-top-floorplan
   PASS report-utilization
   PASS check-withdrawn-final
   PASS check-revision
   PASS check-pin-layers
   exit 0
   minutes 107

With no patch in eco/, ``make signoff`` builds no ECO, and the mask report and the ECO's own cases do not run.

Hand-off
--------

.. code-block:: text

   LEF PASS: build/handoff/gaillardia_band/gaillardia_band.lef
   LEF PASS: build/handoff/gaillardia_trg/gaillardia_trg.lef
   SDC READ-BACK PASS: gaillardia_band func slow, typ, fast; scan_shift slow, typ, fast
   SDC READ-BACK PASS: gaillardia_trg func slow, typ, fast; scan_shift slow, typ, fast
   PASS: every planted fault was caught

Each SDC read-back holds every port slack within 0.5 ps of the sign-off form at its corner.
Release 2.1.1's hand-off views were on the machine that built them and are not here, so the abstracts were not
compared with them byte for byte; the top's pins are held to release 2.0's layer and position by
``make check-top-floorplan`` in this run.
