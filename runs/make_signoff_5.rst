Release 2.1 build from a clean checkout
=======================================

Run ``make-signoff-5``, 2026-12-25: ``git clone`` of commit 57834a2 with an empty build folder and the
specification's locked files beside it, then ``make signoff NUM_CORES=8`` with an empty HOME from 20:25 to 21:50,
followed by ``make gds lef lib netlist spef sdc check-handoff-case`` from 21:50 to 21:55.
Commit 57834a2 holds every design, flow and check file of release 2.1 and both levels' recorded figures
(runs/signoff.csv); the commits after it add documents and run records.
A CI run of a later commit (12 of 12 steps passed, 537 s) and a run of the strict antenna deck on another layout
shared the machine for about twenty minutes of it.

The build repeated the partition of ``band-final-9`` and the top of ``top-route-21`` exactly: both final databases and
netlists have the working build's digests, and the top's stage digests matched on the way (``4_1_cts`` f0a7ad89).
The GDS files differ only in the dates that each structure carries; KLayout's ``strmcmp`` finds each level's layout
equal to the working build's (exit 0), and it exits 1 when given the partition's GDS against the top's.

.. code-block:: text

   10e116e7ba00b61e79c7fd2d7db661079a395dc2  gaillardia_band 6_final.odb
   527f35fa85e4ea6fac8afcaf5d27195ce1d903ca  gaillardia_band 6_final.v
   1ba6a0e9ecced31e8f20de38931c4c8c6efd8869  gaillardia_trg 6_final.odb
   31568dd8486d61ffa55598384cefcd5b85c2748f  gaillardia_trg 6_final.v

The sign-off verdicts, as ``make signoff`` lists them, with the lock check and the record check run in both:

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
   minutes 85

Its figures equal those of ``band-signoff-6`` and ``top-signoff-14``: partition setup +0.246 ns and hold +0.009 ns,
23.10 mW; top setup +0.711 ns and hold +0.024 ns, 119.99 mW; flat setup +0.246 ns at slow and hold +0.009 ns at fast
in both modes; partitions +0.191 to +0.209 ns (slow) and +0.104 to +0.112 ns (fast) after the top's mean arrival;
scan shift through 20 chains and 10,130 flops with the spare flops on none; reset-known over 515 cycles; the withdrawn
SRAM in none of 19 inputs; utilization 52.5% and 49.0% at the floorplan with the spare islands, 59.2% and 52.3% final;
18 and 45 spare islands, every logic cell within 231.57 and 234.27 um of one; the top's 261 listed pins at release
2.0's layer and position; the four revision bits on their ties; all 196 partition pins at their own layer.

Hand-off
--------

.. code-block:: text

   LEF PASS: build/handoff/gaillardia_band/gaillardia_band.lef
   LEF PASS: build/handoff/gaillardia_trg/gaillardia_trg.lef
   SDC READ-BACK PASS: gaillardia_band func slow, typ, fast; scan_shift slow, typ, fast
   SDC READ-BACK PASS: gaillardia_trg func slow, typ, fast; scan_shift slow, typ, fast
   SLACK slow/max against the sign-off form: -0.0001 ns (prdata[20]) to +0.0000 ns (presetn)
   SLACK fast/min against the sign-off form: -0.0001 ns (scan_in[15]) to -0.0000 ns (out_data[57])
   PASS: every planted fault was caught

Each abstract's pins, obstructions and supply layer were read back from the database, and each of the twelve SDC files
was read back by OpenSTA at its corner without the sign-off scripts, with every port slack within 0.1 ps of
sign-off's. The planted cases (a supply pin off TopMetal2, a missing pin, a band budget deleted, output budgets
turned round) were each caught.

Against release 2.0's hand-off (``make-signoff-4``), read side by side:

* The top's abstract ``gaillardia_trg.lef`` is byte for byte release 2.0's: the same size and all 360 pins with the
  same layers and shapes.
* The partition's abstract has the same 198 pins with the same layers and shapes. Its pins' gate and diffusion
  areas change (the pin buffers and diodes of release 2.1), and the obstruction on each of Metal1 to TopMetal1 now
  runs from y = 6.575 to 500.365 um in place of 6.93 to 501.205 um.
