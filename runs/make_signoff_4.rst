Release 2.0 build from a clean checkout
=======================================

Run ``make-signoff-4``, 2026-12-25: ``git clone`` of commit 07b5cba with an empty build folder and the
specification's locked files beside it, then ``make signoff NUM_CORES=8`` with an empty HOME from 10:26, followed by
``make gds lef lib netlist spef sdc check-handoff-case``.
Commit 07b5cba holds every design, flow and check file of release 2.0 and the top's recorded figures; the commits
after it add documents and run records.

The build repeated the partition of ``band-final-8`` and the top of ``top-route-18`` exactly: both final databases and
netlists have the working build's digests, and the flow's stage digests matched on the way (``3_3_place_gp``
eed875d0, ``4_1_cts`` f4d34b53, ``5_2_route`` 4a245d6e for the top).
The GDS files differ only in the dates that each structure carries; KLayout's ``strmcmp`` finds both layouts equal
(exit 0), and it exits 1 when given the partition's GDS against the top's.

.. code-block:: text

   43fb7f7552cebd03bd10ae171be4bbf8f60f82ec  gaillardia_band 6_final.odb
   39cfc1940fdc0e2dfb63cd2b83f45836cb6d3cf0  gaillardia_band 6_final.v
   acd68380d94ae3fe1c14341827e79939d86df0ea  gaillardia_trg 6_final.odb
   a260b3b700a2a99a390c5afff57842a7e3d572c3  gaillardia_trg 6_final.v

The sign-off verdicts, as ``make signoff`` lists them, with the lock check and the record check run in both:

.. code-block:: text

   SIGNOFF PASS gaillardia_band: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS gaillardia_trg: 31 passed; not applicable: frozen, rebuilt, faults
   PASS check-reset-known
   PASS check-scan-shift
   PASS check-flat-timing
   PASS check-flat-clocks
   PASS check-top-floorplan
   PASS report-utilization
   PASS check-withdrawn-final
   exit 0
   minutes 114

Its figures equal those of ``band-signoff-5`` and ``top-signoff-12``: partition setup +0.355 ns and hold +0.013 ns,
22.34 mW; top setup +0.544 ns and hold +0.046 ns, 114.58 mW; flat setup +0.299 ns at slow and hold +0.013 ns at fast
in both modes; partitions +0.305 to +0.330 ns (slow) and +0.149 to +0.168 ns (fast) after the top's mean arrival;
scan shift through 20 chains and 10,130 flops; the withdrawn SRAM in none of 19 inputs; utilization 58.5% and 51.8%
final.
The run took 114 minutes on eight threads; a CI run of the next commit shared the machine for nine of them.

Hand-off
--------

The hand-off views were written from the clone's build from 12:21 to 12:28:

.. code-block:: text

   LEF PASS: build/handoff/gaillardia_band/gaillardia_band.lef
   LEF PASS: build/handoff/gaillardia_trg/gaillardia_trg.lef
   SDC READ-BACK PASS: gaillardia_band func slow, typ, fast; scan_shift slow, typ, fast
   SDC READ-BACK PASS: gaillardia_trg func slow, typ, fast; scan_shift slow, typ, fast
   SLACK fast/max against the sign-off form: -0.0001 ns (prdata[16]) to +0.0000 ns (presetn)
   PASS: every planted fault was caught

Each abstract's pins, obstructions and supply layer were read back from the database, and each of the twelve SDC files
was read back by OpenSTA at its corner without the sign-off scripts, with every port slack within 0.1 ps of
sign-off's. The planted cases (a supply pin off TopMetal2, a missing pin, a band budget deleted, output budgets
turned round) were each caught.
The top's views are ``gaillardia_trg.gds``, ``.lef``, ``.v``, ``_slow``, ``_typ`` and ``_fast`` Liberty and SPEF, and
six SDC files; the partition's are the same set.
