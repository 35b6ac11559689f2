Whole build from a clean checkout
=================================

Run ``make-signoff-1``, 2026-12-24: ``git clone`` of commit 25c7f67 with an empty build folder, then
``make signoff NUM_CORES=8`` with an empty HOME, from 02:17 to 03:50.
The build repeated the partition (``band-final-4``) and the top with its ECO (``top-route-5``) exactly:

.. code-block:: text

   [INFO FLW-0044] Partition registers -0.001 ns after the top's registers' mean at slow
   [INFO FLW-0044] Partition registers -0.042 ns after the top's registers' mean at fast
   [INFO FLW-0053] 9 cells resized by the ECO
   [INFO FLW-0051] 23 nets routed again after the ECO

The verdicts, as ``make signoff`` lists them:

.. code-block:: text

   SIGNOFF PASS gaillardia_band: 28 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults
   SIGNOFF PASS gaillardia_trg: 30 passed; not applicable: lock, frozen, rebuilt, faults
   PASS check-reset-known
   PASS check-scan-shift
   PASS check-flat-timing
   PASS check-flat-clocks
   PASS check-top-floorplan
   PASS report-utilization

The lock check does not apply in a clone that has no locked limits beside it; it passes in the working checkout
(``band-signoff-3``, ``top-signoff-4``).
The clone's figure record was brought to commit 5c54db8 before the top's sign-off began, since commit 25c7f67 still
held the figures of ``top-signoff-2``; no flow or design file differs between the two commits.

.. list-table::
   :header-rows: 1

   * - own check
     - result
   * - scan shift
     - partition 4 chains, 1,824 flops, 1 reset stage; top 20 chains, 9,922 flops, 10 reset stages
   * - flat timing
     - setup +0.257 ns at slow, hold +0.016 ns at fast (func); scan shift +26.998 ns and +0.016 ns
   * - utilization, final
     - partition 57.5%, top 52.1%

Not part of ``make signoff``: the stricter antenna deck of 'signoff help closing', run by hand on the top's merged
GDS (17 minutes), which finds 72 gates with a ratio over the limit, 52 of them over 220 and the worst at 1,012.
They sit on nets across the partition boundary, whose abstract carries no antenna values.
