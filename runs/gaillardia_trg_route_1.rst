Top routing 1 and 2
===================

Run ``top-route-1``, 2026-12-23, ``route`` and ``finish`` with four threads, on the global route of run
``top-grt-2`` (flow commit 40336de, partition views of run ``band-place-4`` copied to ``build/top_views``).

Detailed routing
----------------

The router's violation counts over its passes, with two more rounds after antenna repair:

.. code-block:: text

   5837  933  709  14  5  5  0        first route, 24 minutes in all on four threads
   1727  271  259  2  0               after antenna repair (95 + 1 diodes at global routing, 59 nets after routing)
   400  91  57  0 / 26  3  3  0 / 7  0
   [INFO ANT-0002] Found 0 net violations.
   [INFO ANT-0001] Found 0 pin violations.

.. code-block:: text

   Total wire length = 1716219 um: Metal2 363 mm, Metal3 395 mm, Metal4 640 mm, Metal5 266 mm, TopMetal1 54 mm
   Total number of vias = 107478 (first pass)

No signal uses TopMetal2, as the plan requires.

Timing after extraction
-----------------------

OpenSTA on ``6_final.odb`` with the flow's extracted ``6_final.spef`` (functional case analysis, propagated clocks,
5% derates, 0.29 ns setup and 0.05 ns hold uncertainty), against the partition's placed views:

.. code-block:: text

   worst slack max 0.213      tns max 0.000
   worst slack min -0.058     tns min -0.066
   setup  0.213  rd_ready -> u_acq/u_read/rd_valid$_DFF_PN0_/D
   setup  0.501  u_trigger/u_queue/read_pointer[2]$_DFFE_PN0P_/Q -> u_pack/pack_data[61]$_SDFF_PN0_/D
   hold  -0.058  u_acq/u_read/channel_valid[0]$_DFF_PN0_/Q -> u_acq/u_pair1/line_data[35]$_DFF_P_/SCD
   hold  -0.005  u_sum/g_band[1].fp_word[53]$_DFF_P_/Q -> u_sum/pair_low[3][5]$_DFF_P_/D
   hold violators 4

The hold misses are three of a few picoseconds in the band sums and one scan path into a pin channel. They want a
hold ECO on the routed database, which has not been run.

Static drop
-----------

The flow's own estimate (default activity, fed over the whole grid) in ``6_report``:

.. code-block:: text

   Net VDD  Worstcase IR drop: 2.83e-02 V   Percentage drop : 2.36 %
   Net VSS  Worstcase IR drop: 6.80e-03 V   Percentage drop : 0.57 %

VDD is over the top's 2.0% share of the 3% limit in this estimate. Sign-off's drop, with the feed points at the
TopMetal2 strap ends on the west and east edges, has not been run, and the partition's current is not in it.

What failed or was not checked
------------------------------

* The GDS merge stopped: ``LEF Cell 'gaillardia_band' has no matching GDS/OAS cell``. The partition has no finished
  layout yet; the top now merges the partition's ``6_final.gds`` once it exists (flow commit f1e218b).
* The timing rests on the partition's views from its placed database, with no partition clock latency in them, and
  on the kit's SRAM views.
* Sign-off has not been run on the top.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at slow (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - router violations
     - cell area (um2)
     - utilization
   * - placed (top-place-1)
     - -0.023
     - -0.028
     - -0.55 (ideal clocks)
     -
     -
     - 269,222
     - 49.7%
   * - clock tree (top-cts-4)
     - 0.028
     - 0
     - 0.030
     -
     -
     - 320,817
     - 51.4%
   * - global route (top-grt-2)
     - -0.011
     - -0.011
     - -0.239
     - 0
     -
     - 323,537
     - 51.5%
   * - routed, extracted (top-route-1)
     - 0.213
     - 0
     - -0.058
     - 0
     - 0
     - 324,065
     - 51.5%

Run 2: more hold margin
-----------------------

Run ``top-route-2`` (flow commit 0c4c467) rebuilt the flow from the clock tree with a hold margin of 80 ps in place of
30 ps. The tree's repair inserted 582 hold buffers and global routing's 73, the router ended clean again
(violations 6165, 1054, 904, 84, 1, 1, 0, and three rounds after antenna repair down to 0), and no antenna was left.

.. code-block:: text

   worst slack max 0.253      tns max 0.000
   worst slack min -0.092     tns min -0.245
   hold  -0.092  u_acq/u_read/channel_valid[0]$_DFF_PN0_/Q -> u_acq/u_pair1/line_data[35]$_DFF_P_/SCD
   hold  -0.033  u_band0/fp_data[22] -> u_sum/g_band[0].fp_word[22]$_DFF_P_/D
   Total wire length = 1752112 um.
   Net VDD  Percentage drop : 2.36 %       Net VSS  Percentage drop : 0.57 %

Setup gained 40 ps, but hold did not improve. The band 0 capture misses rest on the partition's placed views, whose
outputs carry no clock latency (``min_clock_tree_path`` 0), while the partition's registers will be clocked about
2.2 ns after its pin once its tree is built. The scan path into pair 1's write register is real and wants a delay
cell at its ``SCD`` pin in a hold ECO, which has not been written.

.. list-table::
   :header-rows: 1

   * - run
     - setup WNS at slow (ns)
     - TNS (ns)
     - hold WNS (ns)
     - hold TNS (ns)
     - router violations
     - cell area (um2)
     - utilization
   * - top-route-1 (margin 0.03)
     - 0.213
     - 0
     - -0.058
     - -0.066
     - 0
     - 324,065
     - 51.5%
   * - top-route-2 (margin 0.08)
     - 0.253
     - 0
     - -0.092
     - -0.245
     - 0
     - 326,240
     - 51.6%

An early sign-off run on the top's placed database (``signoff run signoff/gaillardia_trg.toml --early``) gave
SIGNOFF PARTIAL with lock, sdc, constrained and exceptions passed and nothing failed.
