Top clock tree 1 to 3
=====================

Runs ``top-cts-1`` to ``top-cts-3``, 2026-12-23, four threads, on the placement of run ``top-place-1`` rebuilt from
the committed files (it gave the same figures: slack -0.023 ns at slow).
The partition views are still those of its placed database (run ``band-place-4``).

The tree is built with leaf clusters of 8 and a buffer distance of 100 um.
The eight bank clock pins leave the clock net before the tree is built and get their own branches after it: one
``sg13g2_buf_8`` in the middle of each pin channel, between the two clock pins of its pair, and one ``sg13g2_buf_16``
trunk beside the column driving the four (``flow/scripts/top_cts_pre.tcl``, ``flow/scripts/top_cts_post.tcl``).
The SDC is then read again with the tree built and setup and hold are repaired at both corners.

Run 1: fences and the tree
--------------------------

The flow legalizes the tree right after building it, before any hook runs, and the fences were still up:

.. code-block:: text

   [INFO DPL-0034] Detailed placement failed on the following 167 instances:
   [INFO DPL-0035]  clkload77
   [ERROR DPL-0036] Detailed placement failed.

The leaf buffers and dummy loads of the pair registers sat in the channels but in no group.
The fences are now taken down before the tree and made again after it, where the buffers found in a channel join
its group.

Run 2: balancing against the partition view
-------------------------------------------

The partition's timing view, written from its placed database with an unbuffered clock net, gives its clock pin
``max_clock_tree_path`` 3.62 ns. The tree builder balanced the top's registers against it with a chain of about 40
``delaybuf_*_clk`` stages, so the registers were clocked 6 ns after the port and 2,762 hold buffers followed:

.. code-block:: text

   worst slack max -1.769
   tns max -13.923
   6.35 source latency u_acq/u_read/read_row[8]$_DFF_PN0_/CLK ^

Run 3 builds the tree with ``-no_insertion_delay``. The partition's real latency (about 2.2 ns at slow after its own
tree) comes into the views once they are written from its routed database, and the top is then balanced by hand.

Run 3
-----

.. code-block:: text

   [INFO FLW-0041] Banks clocked at least 1.490 ns ahead of the registers' mean at slow (plan: 0.85)
   [INFO FLW-0041] Banks clocked at least 0.539 ns ahead of the registers' mean at fast (plan: 0.35)
   [INFO RSZ-0046] Found 293 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 468 hold buffers.

OpenSTA on the database (estimated parasitics, propagated clocks, functional case analysis):

.. code-block:: text

   setup  0.216  rd_ready -> u_acq/u_read/rd_valid$_DFF_PN0_/D
   setup  0.299  u_reset/sample_ready$_DFF_PN0_/Q -> u_sum/total_valid$_DFF_PN0_/RESET_B
   hold  -0.028  u_trigger/u_queue/slot_count[1]$_DFF_PN0_/Q -> u_pack/pack_data[49]$_DFF_P_/D
   hold  -0.018  band0_data[13] -> u_band0/band_data[13]

The flow repairs hold with scan enable free and a 0.03 ns margin; the few misses that remain in functional mode
(up to 28 ps) are left for repair at global routing.

.. list-table::
   :header-rows: 1

   * - run
     - setup WNS at slow (ns)
     - TNS (ns)
     - hold WNS (ns)
     - cell area (um2)
     - utilization
   * - top-place-1 (3_place)
     - -0.023
     - -0.028
     - -0.55 (ideal clocks)
     - 269,222
     - 49.7%
   * - top-cts-2 (4_cts)
     - -1.769
     - -13.92
     - 0.03
     -
     -
   * - top-cts-3 (4_cts)
     - 0.216
     - 0
     - -0.028
     - 321,357
     - 51.4%

Figures rest on the partition's placed views and estimated parasitics; sign-off has not been run.
