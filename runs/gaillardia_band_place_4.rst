Partition placement 4 and clock tree 1
======================================

Runs ``band-place-4`` and ``band-cts-1``, 2026-12-23, flow of commit eab2f20 on the RTL of commit e41309b,
outline 2,091.84 x 517.86 um, ``make band-cts`` with eight threads.

.. image:: images/gaillardia_band_place.png

Placement
---------

The floorplan starts at 51.9% (543,231 um2 of cells and SRAM on 1,046,826 um2 of core).
The FIFO SRAM sits in the north-west corner in R0, its pins facing south, and the band inputs enter on the west edge
below it.
Scan replacement gave 1,824 scan flops, stitched by location after the first global placement:

.. code-block:: text

   Scan chain 0: 456 flops, 9267 um between flops
   Scan chain 1: 456 flops, 9276 um between flops
   Scan chain 2: 456 flops, 9375 um between flops
   Scan chain 3: 456 flops, 9207 um between flops

Global placement ended with 0.39% of its routing tiles overflowed, and design repair split 894 fanout violations
with 2,650 buffers.
Setup repair before legalization found nothing to do (``RSZ-0098 No setup violations found``).
The placed database meets the clock at the slow corner with 1.25 ns to spare, with ideal clocks, scan flops,
clock gates, 5% derates and 0.29 ns of setup uncertainty.
The placed-database and floorplan checks pass (``make check-placed``, ``make check-floorplan``).

Clock tree
----------

The tree is built with leaf clusters of 8 and a buffer distance of 100 um.
The SRAM's clock pins are taken off the clock net before the tree is built and get their own branch from the root after
it (``flow/scripts/band_cts_pre.tcl``, ``flow/scripts/band_cts_post.tcl``).
The SDC is then read again with the tree built, so that port budgets count from the registers' mean arrival,
and setup and hold are repaired at both corners with scan enable left free, which puts the shift paths under hold
repair too.

.. code-block:: text

   [INFO FLW-0031] u_fifo/u_memory/u_macro/A_CLK clocked 1.599 ns ahead of the registers' mean at slow (at least 0.85)
   [INFO FLW-0031] u_fifo/u_memory/u_macro/A_CLK clocked 0.629 ns ahead of the registers' mean at fast (at least 0.35)
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0046] Found 82 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 76 hold buffers.

The registers' clock arrives 2.05 to 2.33 ns after the port at the slow corner.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at slow (ns)
     - TNS (ns)
     - hold WNS (ns)
     - cell area (um2)
     - utilization
   * - floorplan
     -
     -
     -
     - 446,964
     - 51.9%
   * - placed (3_place)
     - 1.25
     - 0
     - not checked
     - 464,579
     - 54%
   * - clock tree (4_cts)
     - 1.23
     - 0
     - 0.03 (fast), 0.19 (slow)
     - 500,273
     - 57%

All figures are the flow's own, from placement-estimated parasitics; sign-off has not been run on these databases.
