Top clock tree 5 to 9: balanced against the partitions' registers
=================================================================

Runs ``top-trial-1`` to ``top-trial-4`` and ``top-cts-5``, 2026-12-24.
The trials ran on four threads in a folder of their own, against partition views written from the partition's
tree-stage database (``4_cts``), whose register latency (2.37 ns at slow) is close to the routed one.
Run ``top-cts-5`` is the top rebuilt from synthesis on eight threads against the routed partition's views
(run ``band-signoff-3``), with the flow files of commit 4c98e4f.

Structure
---------

The tree builder now sees only the top's own registers and clock gates.
Banks and partitions leave the clock net before it runs and get branches of their own from the root after it
(``flow/scripts/top_cts_pre.tcl``, ``flow/scripts/top_cts_post.tcl``):

* four partition clock pins fed by a small H (one buffer per pin, one per neighbouring pair, one trunk);
* early leaf groups delayed and late clock gates moved up the tree, pass by pass, until every group lies within
  0.12 ns of the median arrival at slow;
* a chain of buffers at the root, ahead of whichever side is early, levelling the mean arrival at the top's
  registers with the mean at the partitions' registers over both corners;
* the bank trunk on the last chain tap that keeps the banks 1.5 ns ahead of the registers at slow;
* leaves whose registers were pulled into different pin channels split by distance.

Trial findings
--------------

The first trial showed how unbalanced the stock tree leaves gated and free branches:

.. code-block:: text

   root (free registers)                 n= 106 min=0.30 mean=3.19 max=3.44
   u_acq/u_pair0/u_capture_gate/u_cell   n=  64 min=4.37 mean=4.38 max=4.39
   u_pack/u_pack_gate/u_cell             n=  64 min=5.02 mean=5.08 max=5.19
   registers 2559 mean 3.97

After the balance passes the top's registers ran from 3.73 ns (5th percentile) to 3.99 ns (95th) at slow.
The trials also found four faults in the new script, each fixed before the real run:

* ``insert_buffer`` adds a number to the buffer and net names it is given, so new buffers are found from their
  loads;
* moving the bank trunk onto the chain slowed the chain by 0.27 ns at slow, so the tap gets a buffer of its own and
  the two sides are levelled again;
* the partition pin nets inherited the root's double-spaced rule, and their pins lie in the partition's blocked
  edge, which overflowed global routing by 300 tracks at each pin;
* moving a read engine clock gate up the tree brought its enable check forward and cost 0.17 ns of setup on
  ``rd_ready``, so a move now stops 0.3 ns short of the enable's setup slack.

Run top-cts-5
-------------

.. code-block:: text

   [INFO FLW-0043] At slow the top's registers average 3.449 ns and the partitions' registers 3.402 ns, after 3 delay stages
   [INFO FLW-0043] At fast the top's registers average 1.887 ns and the partitions' registers 1.859 ns, after 3 delay stages
   [INFO FLW-0041] Banks clocked at least 1.645 ns ahead of the registers' mean at slow (plan: 0.85)
   [INFO FLW-0044] Partition registers -0.001 ns after the top's registers' mean at slow
   [INFO FLW-0041] Banks clocked at least 0.706 ns ahead of the registers' mean at fast (plan: 0.35)
   [INFO FLW-0044] Partition registers -0.042 ns after the top's registers' mean at fast
   [INFO RSZ-0032] Inserted 351 hold buffers.

Global routing then had no overflow, 0.09 ns of setup slack at slow and 100 more hold buffers.

.. list-table::
   :header-rows: 1

   * - run
     - partition registers after the top's, slow / fast (ns)
     - hold buffers after the tree
     - global route overflow
   * - top-cts-4 (partition's placed views, no latency)
     - about +2.0 / +0.9 (not measured by the flow)
     - 459
     - 0
   * - top-trial-4 (tree-stage views)
     - -0.113 / +0.083
     - 212
     - 0
   * - top-cts-5 (routed views)
     - -0.001 / -0.042
     - 351
     - 0
