Partition sign-off 1
====================

Run ``band-signoff-1``, 2026-12-23: ``signoff run signoff/gaillardia_band.toml --record`` in full, both modes, on the
database of run ``band-final-2`` (flow of commit cea2dc9, RTL frozen at 6b325c2's content; routed 21:49, GDS 21:51).
The run took 15 minutes, of which the DRC deck took 9.

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  mutants      2 of 2 items passed         (29 of 30, 19 of 20 in control logic)
   PASS  coverage     3 of 3 items passed         (lines 100%, branches 100%)
   OPEN  electrical   17 of 19 items passed
         fail capacitance/func/slow_1p08V_125C: 1 pins over; worst lt_data[3]$_DFF_PN0_/Q 300.6 fF (at most 300)
         fail capacitance/scan_shift/slow_1p08V_125C: 1 pins over; worst lt_data[3]$_DFF_PN0_/Q 300.6 fF (at most 300)
   PASS  slack        36 of 36 items passed
   PASS  routing      6 of 6 items passed
   FAIL  lvs          10 of 11 items passed
         fail pending/*: nothing fails under the pending row gaillardia_band:lvs: remove the row
   FAIL  drc          3 of 4 items passed
         fail pending/*: nothing fails under the pending row gaillardia_band:drc: remove the row
   PASS  ir           2 of 2 items passed
   FAIL  record       0 of 1 items passed
         fail pending/*: nothing fails under the pending row gaillardia_band:record: remove the row
   SIGNOFF FAIL gaillardia_band (not signed off): 25 passed; failed: drc, lvs, record; open: electrical

DRC, LVS and the record passed on their own; they failed only because their pending rows no longer covered a failure,
and those rows were removed.
The one real miss is the load of one output register of the low-latency stream, 0.6 fF over the 300 fF limit of
``sg13g2_dfrbpq_1`` at the slow corner with maximum RC.
The 20% capacitance margin of this run took the first run's two misses (308.5 and 301.1 fF) down to this one.
The register sits mid-core and drives a wire of about 1.4 mm to its east-edge pin, so the next partition run buffers
placed wires over 600 um.

.. list-table:: Main figures
   :header-rows: 1

   * - figure
     - value
   * - setup slack, slow, functional
     - 1.018 ns
   * - hold slack, fast
     - 0.020 ns
   * - clock latency, skew, port skew (slow)
     - 2.26 ns, 0.53 ns, 0.12 ns
   * - clock slew at typical
     - 58.8 ps
   * - synthesized cells (without buffers and ties)
     - 40,416 (37,637)
   * - placed cells, cell area
     - 41,524, 502,995 um2
   * - die
     - 2,091.84 x 517.86 um
   * - utilization (cells and SRAM over the core)
     - 57.2% routed (51.9% at the floorplan)
   * - power on the workload, static drop
     - 23.5 mW, 0.07%
   * - DRC violations, router violations
     - 0, 0

The power and drop figures come from the testbench's workload with the SRAM's typical timing view.
