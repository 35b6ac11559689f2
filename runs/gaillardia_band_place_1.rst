Partition placement 1: repair buffers off the supplies
======================================================

Run ``band-place-1``, 2026-12-23, RTL of commit 4423f4a, outline 2,490.72 x 551.88 um
(sized for 52% on the first three-tap netlist), flow through ``make band-place``.

Placement met the clock with 0.55 ns to spare at the slow corner, but the placed-database check failed:

.. code-block:: text

   FAIL: u_fir/place7937/VDD is on no POWER net
   FAIL: u_fir/place7937/VSS is on no GROUND net
   FAIL: 4824 supply pins are on no supply net
   FAIL: 1 faults in 3_3_place_gp.odb

The 2,412 cells behind these pins are the port and fanout buffers that timing-driven global placement inserts.
The power grid's global connections are made when the grid is built, and the flow applies them again only in its
final report, so every cell added in between stays off the supplies until then.
We run ``global_connect`` after global placement (``POST_GLOBAL_PLACE_TCL``, ``flow/scripts/supplies.tcl``).

.. list-table::
   :header-rows: 1

   * - check on 3_3_place_gp.odb
     - before
     - after
   * - supply pins on no supply net
     - 4,824
     - 0
   * - verdict
     - FAIL
     - PASS

The outline itself was later re-derived twice as the products were rebuilt (runs ``band-place-2`` to ``band-place-4``).
