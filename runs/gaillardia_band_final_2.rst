Partition to GDS 2: repair margin for the maximum RC
====================================================

Run ``band-final-2``, 2026-12-23, ``make band-final`` from the placement's resize step on a clean export of commit
cea2dc9, which adds a capacitance and slew margin of 20% to design repair.

Routing again converged to no violation, with no overflow and no antenna left.
The flow's own figures at the end are a setup WNS of 1.27 ns at the slow corner, no hold violation, and a worst static
drop of 8.0 mV on VDD and 9.8 mV on VSS (0.8% of 1.2 V, with the grid fed over all its straps).

Sign-off on the same checks as ``band-final-1``:

.. code-block:: text

   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst lt_data[3]$_DFF_PN0_/Q 300.6 fF (at most 300)
   figures: setup_slack_ns=1.018 hold_slack_ns=0.020007 timed_endpoints=9562

The margin removed one of the two pins and brought the other from 308.5 to 300.6 fF.
That register sits at x = 1,009 um, near the short filter that feeds it, and drives the output buffer at the east
edge over 1,055 um with an ``sg13g2_sdfrbpq_1``.
Repair estimates that wire from the placement and global route, and it came out longer after detailed routing.
The next run caps wires at 600 um in the placement repair, so the flop drives a buffer halfway.

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - band-final-1
     - band-final-2
   * - setup slack (ns)
     - 0.836
     - 1.018
   * - hold slack (ns)
     - 0.039
     - 0.020
   * - pins over their capacitance limit
     - 2
     - 1
