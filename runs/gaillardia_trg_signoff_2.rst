Top sign-off 2: rebuilt against the routed partition
====================================================

Run ``top-route-3``, 2026-12-24, rebuilt from synthesis on eight threads with the flow files of commit 4c98e4f,
against the routed partition's views of run ``band-signoff-3``, with the clock tree of run ``top-cts-5``.
Sign-off ran whole, in both modes, with ``--record`` (run ``top-signoff-2``), after the partition's whole run.

The flow took 21 minutes to GDS: global routing without overflow, detailed routing without violations after
two antenna rounds, worst setup slack +0.19 ns at slow in the flow's own extraction.

.. code-block:: text

   Total          1778647        256165           14.40%             0 /  0 /  0
   [INFO DRT-0199]   Number of violations = 0.
   finish report_worst_slack
   worst slack max 0.19

What passed
-----------

Every check but two passed on its own, the partition-input hold misses and clock misses of run ``top-signoff-1``
included: hold +0.016 ns, registers on port paths within 0.430 ns of the mean arrival (at most 0.5), clock slew
105.9 ps at typical (at most 150), and the partition LEF that the layout was made with equal to the routed one.
The kit's DRC deck found nothing in the merged GDS (22 minutes), LVS and the levels check passed, and static drop
with the supply fed at the 72 feed points of the TopMetal2 strap ends is 0.44% (5.26 mV), within the top's 2.0%.
Power on the workload is 119.5 mW, which counts each partition by its own run (23.45 mW).

What failed
-----------

.. code-block:: text

   OPEN  slack      fail setup/func/slow_1p08V_125C: -0.015999 ns (at least 0), rd_ready to
                    u_acq/u_read/gen_entry[1].u_entry_gate/u_cell/GATE; 2 of 6134 endpoints miss
   OPEN  electrical fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_east/out_data[38]$_DFF_PN0_/Q
                    313.6 fF (at most 300)
   FAIL  clocks, macros, record: nothing fails under their pending rows any more

The enable path from ``rd_ready`` into the read engine's clock gates starts 4.3 ns after the registers' mean
arrival and ends at a gate whose clock comes from a leaf about 0.8 ns before that mean, through a chain of
single-drive cells (the last, a ``sg13g2_nor3_1``, takes 0.64 ns with a 0.68 ns slew).
The resizer does not repair a clock gate's enable check, and extraction at sign-off takes 1.12 times the rules'
capacitance at slow, which the flow's nominal extraction does not.
The output register drives its port over the east strip.

Flat timing on the same outputs (``make check-flat-timing FLAT_TOP_OUT=build/signoff_top_a``) misses setup on the
same gates by 0.074 ns at slow and passes hold (+0.125 ns at slow, +0.016 ns at fast); flat clock arrivals
(``make check-flat-clocks``) put the partitions' registers 0.08 ns after the top's at slow and 0.03 ns at fast.

Fix: a sizing ECO on the extracted routed database in the routing session (``flow/scripts/top_route_eco.tcl``),
which moves the drivers of loads within 10% of their limit, and every cell on paths with less than 0.1 ns of setup
slack, up one drive strength.

.. list-table::
   :header-rows: 1

   * - figure
     - top-signoff-1
     - top-signoff-2
   * - setup at slow (ns)
     - +0.081
     - -0.016
   * - hold, worst corner (ns)
     - -0.914
     - +0.016
   * - port registers from the mean arrival (ns)
     - 0.819
     - 0.430
   * - clock slew at typical (ps)
     - 388.6
     - 105.9
   * - loads over 300 fF
     - 22
     - 1
   * - static drop (%)
     - 0.19 (fed over all straps)
     - 0.44 (strap ends)
