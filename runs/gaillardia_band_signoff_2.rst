Partition sign-off 2
====================

Run ``band-signoff-2``, 2026-12-23: ``signoff run signoff/gaillardia_band.toml --record`` in full, both modes, on the
database of run ``band-final-3`` (flow of commit e4c5d33, RTL of the freeze at 8fca84b; GDS 22:22).
It took 19 minutes, most of it the DRC deck.

.. code-block:: text

   SIGNOFF PASS gaillardia_band: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

The wire buffering over 600 um of this flow took the last output load of ``band-signoff-1`` (300.6 fF) under the limit,
and every other figure stayed within a few percent.
The record check had no earlier figures to compare with, and this run wrote runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - figure
     - band-signoff-1
     - band-signoff-2
   * - setup slack, slow (ns)
     - 1.018
     - 1.106
   * - hold slack, fast (ns)
     - 0.020
     - 0.032
   * - worst output load (fF, at most 300)
     - 300.6
     - within the limit
   * - clock latency, skew, port skew at slow (ns)
     - 2.26, 0.53, 0.12
     - 2.26, 0.44, 0.19
   * - clock slew at typical (ps)
     - 58.8
     - 62.1
   * - placed cells, cell area (um2)
     - 41,524, 502,995
     - 41,683, 506,167
   * - utilization by sign-off's count
     - 57.2%
     - 57.5%
   * - power on the workload (mW), static drop
     - 23.5, 0.07%
     - 23.4, 0.08%
   * - DRC violations, LVS
     - 0, clean
     - 0, clean
   * - mutants caught
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
