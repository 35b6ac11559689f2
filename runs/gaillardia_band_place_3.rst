Partition placement 3: outline re-derived after the carry-save sums
===================================================================

Run ``band-place-3``, 2026-12-23, RTL of commit d986609, outline 1,960.32 x 498.96 um, flow through ``make band-place``
with setup repair before legalization.

The outline had been sized for the netlist of commit 75dcaae (490,855 um2 of cells and SRAM after scan replacement).
The carry-save phase sums added 176 flops and raised that area by 11%:

.. code-block:: text

   Design area 544333 um^2 58% utilization.
   Scan flops 1824, plain flops left 0

Timing had margin (worst slack 1.24 ns at the slow corner), so the outline was the only fault.
We re-derived it at 52% with the top's height rule (plan, floorplan section), which gave 2,091.84 x 517.86 um
(run ``band-place-4``).

.. list-table::
   :header-rows: 1

   * -
     - before
     - after
   * - outline (um)
     - 1,960.32 x 498.96
     - 2,091.84 x 517.86
   * - utilization at the floorplan
     - 58%
     - 51.9%
