Partition to GDS 3: long placed wires buffered
==============================================

Run ``band-final-3``, 2026-12-23, ``make band-final`` from the placement's legalization step on a clean export of
commit e4c5d33, which caps placed wires at 600 um in the placement repair.

.. code-block:: text

   [INFO RSZ-0037] Found 146 long wires.
   [INFO RSZ-0038] Inserted 169 buffers in 146 nets.
   [INFO FLW-0031] u_fifo/u_memory/u_macro/B_CLK clocked 1.606 ns ahead of the registers' mean at slow (at least 0.85)
   [INFO FLW-0031] u_fifo/u_memory/u_macro/B_CLK clocked 0.632 ns ahead of the registers' mean at fast (at least 0.35)
   Total           763035        221951           29.09%             0 /  0 /  0
   [INFO DRT-0199]   Number of violations = 0.

Sign-off on the timing, placement, macro, grid, routing and antenna checks now passes every item.
Its only failure is the pending row of the electrical check, which covers nothing any more.

.. code-block:: text

   figures: setup_slack_ns=1.1055 hold_slack_ns=0.031876 timed_endpoints=9562

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at slow (ns)
     - TNS (ns)
     - hold WNS (ns)
     - utilization
   * - placed
     - 1.55
     - 0
     - not checked
     - 54%
   * - global route
     - 0.78
     - 0
     - 0 violations
     - 58%
   * - final, flow extraction
     - 1.36
     - 0
     - 0 violations
     - 58%
   * - final, sign-off extraction
     - 1.106
     - 0
     - 0.032
     - 58%

Not run here: the DRC and LVS decks, power and static drop at sign-off, equivalence, the function checks and the
levels check.
The views for the top were rewritten from this database (``make band-abstract BAND_VIEW_SOURCE=6_final``).
