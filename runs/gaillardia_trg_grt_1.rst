Top global route 1 and 2
========================

Runs ``top-grt-1`` and ``top-grt-2``, 2026-12-23, four threads.
Run 2 follows clock tree run ``top-cts-4``, which rebuilt the flow from synthesis on newer RTL (flow commit 40336de)
with the partition's placed views (run ``band-place-4``) copied aside, so that the partition's own reruns cannot change
them under the top: ``BAND_VIEWS=build/top_views``, the same files as before (checked by digest).

Run 1: fences at global routing
-------------------------------

Repair at global routing legalizes its buffers at once, with no hook between, and one hold buffer at a bank pin
could not be placed in a channel that it did not belong to:

.. code-block:: text

   [INFO DPL-0034] Detailed placement failed on the following 1 instances:
   [INFO DPL-0035]  hold5868
   [ERROR DPL-0036] Detailed placement failed.

Making the fences inclusive did not help, so they are removed before global routing
(``flow/scripts/top_grt_pre.tcl``); every pair's cells are in their channels by then.

Run 2
-----

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          185769         49308           26.54%             0 /  0 /  0
   Metal3          323222         60133           18.60%             0 /  0 /  0
   Metal4          459839         95125           20.69%             0 /  0 /  0
   Metal5          688610         38740            5.63%             0 /  0 /  0
   TopMetal1       121207          2169            1.79%             0 /  0 /  0
   Total          1778647        245475           13.80%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 2087128 um
   [INFO GRT-0012] Found 364 antenna violations.
   [INFO GRT-0012] Found 0 antenna violations.

OpenSTA on the database with the global route redone in the session (functional case analysis):

.. code-block:: text

   worst slack max -0.011     tns max -0.011
   worst slack min -0.239     tns min -6.177
   setup -0.011  rd_ready -> u_acq/u_read/rd_valid$_DFF_PN0_/D
   hold  -0.239  u_trigger/u_queue/slot_count[11]$_DFF_PN0_/Q -> u_pack/pack_data[59]$_DFF_P_/D
   hold  -0.215  u_acq/u_read/channel_valid[0]$_DFF_PN0_/Q -> u_acq/u_pair1/line_data[35]$_DFF_P_/SCD

The setup miss is the readout port's 4.3 ns input budget into the read engine.
The hold misses come from the skew between gated branches: the packer's gate drives five levels of tree and its
registers are clocked 1.17 ns after the queue's at the fast corner, which two delay cells do not cover.
The tree builder does not balance one gated branch against another. A tree built with ``-balance_levels`` as well came
out the same (setup skew 3.20 ns, 459 hold buffers), so the fix has to come from hold repair or from placing the packer's
tree leaves by hand.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at slow (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - cell area (um2)
     - utilization
   * - clock tree (top-cts-4)
     - 0.028
     - 0
     - 0.030
     -
     - 320,817
     - 51.4%
   * - global route (top-grt-2)
     - -0.011
     - -0.011
     - -0.239
     - 0
     - 323,537
     - 51.5%

Figures rest on the partition's placed views; the partition's antenna values are not in its abstract, so the
antenna repair here does not see the nets that cross its edge.
