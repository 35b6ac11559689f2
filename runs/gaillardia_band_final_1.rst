Partition to GDS 1
==================

Run ``band-final-1``, 2026-12-23, ``make band-final`` with eight threads on a clean export of commit d6616eb
(the flow and RTL of ``band-place-4``, with only plain fillers as fill), 24.5 minutes from synthesis to GDS.
Earlier attempts from the shared working tree picked up RTL that was being edited and were stopped, so every
partition run now starts from an export of a commit (``build/flow/gaillardia_band/tree``).

Placement and the clock tree repeated ``band-place-4`` and ``band-cts-1`` to the picosecond.
Global routing ended with no overflow on 29% of the resources.
Detailed routing took 13 minutes and converged to no violation, and antenna repair left none after 19 diodes.

.. code-block:: text

   Total           763035        221827           29.07%             0 /  0 /  0
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   Worstcase IR drop: 6.45e-03 V      (VDD)
   Worstcase IR drop: 9.03e-03 V      (VSS)

The flow's final report counts two fanout violations, on the buffers that drive 15 and 12 antenna diodes.
Sign-off counts diodes as capacitance and not as fanout.

Sign-off was run on the final database for timing, placement, macros, grid, routing and antenna checks.
Every item that they judge passed except electrical capacitance:

.. code-block:: text

   fail capacitance/func/slow_1p08V_125C: 2 pins over; worst lt_data[3]$_DFF_PN0_/Q 308.5 fF (at most 300),
        lt_data[6]$_DFF_PN0_/Q 301.1 fF (at most 300)
   note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
   figures: setup_slack_ns=0.83613 hold_slack_ns=0.038955 timed_endpoints=9562

Design repair held these nets to the Liberty limit on the nominal extraction, while sign-off reads the maximum RC as
1.12 times it.
The next run repairs with a capacitance and slew margin of 20% (``CAP_MARGIN``, ``SLEW_MARGIN``).
The pending rows of these checks no longer cover a failure and must be removed.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at slow (ns)
     - TNS (ns)
     - hold WNS (ns)
     - utilization
   * - placed
     - 1.25
     - 0
     - not checked
     - 54%
   * - clock tree
     - 1.23
     - 0
     - 0.03
     - 57%
   * - global route
     - 0.90
     - 0
     -
     - 57%
   * - final, flow extraction
     - 1.24
     - 0
     - 0.04 (fast), 0.19 (slow)
     - 57%
   * - final, sign-off extraction
     - 0.84
     - 0
     - 0.039
     -

Not run here: DRC and LVS decks, power and IR at sign-off, equivalence and the function checks.
