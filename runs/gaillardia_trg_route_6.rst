Top route 6: release 2.2
========================

Runs ``band-final-10`` and ``top-route-22`` (flow of commit 94134ab, eight threads, from synthesis on an empty build
folder), their sign-off ``band-signoff-7`` and ``top-signoff-15`` (both with ``--record``), the own checks on the
final databases and the strict antenna deck ``top-antenna-12``, 2026-12-26.

Cause
-----

A read of any register, cut by ``rst_n`` after the ``clk`` domain had raised its acknowledge, completed with
``pslverr`` low and ``prdata`` 0. The APB side sees the acknowledge and the sample domain's ready flag through
two-flop synchronizers on ``pclk``, so for two ``pclk`` edges after the fall it still takes the access as done and
loads ``prdata`` from ``u_regs/read_data``, which the sample reset had already cleared. In silicon the clear reaches
the 32 flops at a time unrelated to ``pclk``, so the word could also be a mix of old bits and zeros, and the crossing
waiver's reason ("held while the request is up") was not true of it.

The register now has no reset. It is loaded only through its clock gate during an access, as the held address and
data are, and keeps its word through both resets. The bench's new sweep fails on the RTL before the change and passes
after it (runs/bench_2_2.rst). The crossing waiver now reads "loaded only between the request and its acknowledge,
held through both resets, and taken only once the synchronized request or acknowledge has changed".

The change is made in a new layout of the top rather than in metal, and the same RTL takes in release 2.1.1's
``PULSE_OFF`` (doc/release_2_1_1.rst), so ``ID`` reads 0x4754_0220. Each ``read_data`` flop keeps its
``sg13g2_dfrbpq_1`` with ``RESET_B`` on a tie high, as the kit has no flop without a reset pin. The partition, the
outlines, the pins and every flow setting are release 2.1's.

Partition
---------

``band-final-10`` repeats ``band-final-9`` exactly in 21 minutes: the final database and netlist have its digests
(10e116e7 and 527f35fa), and ``band-signoff-7`` gives SIGNOFF PASS (29 passed) with ``band-signoff-6``'s figures, so
runs/signoff.csv keeps its rows.

Top
---

The flow ran from synthesis to GDS in 34 minutes with no change of setting. Global routing had no overflow, and the
detailed router ended at 0 violations after six iterations.

.. code-block:: text

   stage                 setup slack (slow)   hold slack (fast)
   global routing        +0.863 ns            +0.052 ns
   final report          +0.797 ns            +0.093 ns

   [INFO FLW-0109] Antenna repair with a 5% margin: 3 rounds
   [INFO FLW-0114] 6 antenna diodes on the 739 nets that reach a partition pin

``top-signoff-15`` gives SIGNOFF PASS (30 passed; frozen, rebuilt, faults and, with ``--record``, record not
applicable), with the lock check. Its worst paths:

.. code-block:: text

   setup/func/slow   0.79735 ns  u_trigger/u_queue/read_pointer[0]$_DFFE_PN0P_/Q to u_pack/pack_data[60]$_SDFF_PN0_/D
   setup/func/fast   2.8742 ns   rd_ready to u_acq/u_read/gen_entry[1].u_entry_gate/u_cell/GATE
   hold/func/slow    0.28129 ns  u_sum/g_band[2].fp_word[31]$_DFF_P_/Q to u_reset/sample_ready$_DFF_PN0_/SCD
   hold/func/fast    0.093086 ns u_trigger/edge_rearm[3]$_DFF_P_/Q to u_trigger/u_edge/armed$_DFFE_PN0P_/D
   port_skew/func/slow/clk   0.18492 ns  u_sum/sum_lt_data[14]$_DFF_P_/CLK at 2.82, mean 3.005
   port_skew/func/slow/pclk  0.43309 ns  u_apb/pready$_DFF_PN0_/CLK at 0.2767, mean 0.7098
   slew/func/typ     120.29 ps (at most 150), spare_island_36_flop0/CLK
   drop/VSS          0.25667 % (at most 2), 3.08 mV at clock_split6491 (2323.92, 865.23)

The worst setup path is release 2.1's, 89 ps better. The thin hold at fast of release 2.1 (the packer to pair 0,
+0.024 ns) does not recur in this layout, and the top's worst hold at fast is a path inside the trigger unit at
+0.093 ns. The cause of the difference was not traced.

The strict antenna deck (``top-antenna-12``, 20 minutes on the final GDS) finds one net over the ratio of 200 at two
gate shapes of one flop, ``u_acq/u_pair2/read_data[26]``, at a cumulative ratio of 198.70 through Metal3 and 200.36
from Metal4 up, and none over 220. Sign-off's antenna check and the router's find none.

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.1.1 (``top-eco-2``)
     - release 2.2 (``top-route-22``)
   * - top cells, synthesized
     - 10,002
     - 9,980
   * - top standard-cell area, final
     - 367,683 um2
     - 365,660 um2
   * - utilization, final
     - 52.3%
     - 52.3%
   * - setup slack at slow / fast
     - +0.708 / +2.868 ns
     - +0.797 / +2.874 ns
   * - hold slack at slow / fast
     - +0.211 / +0.024 ns
     - +0.281 / +0.093 ns
   * - port skew at slow on ``clk`` / ``pclk``
     - 0.297 / 0.431 ns
     - 0.185 / 0.433 ns
   * - clock slew at typical
     - 129.7 ps
     - 120.3 ps
   * - mean register arrival on ``clk``, slow / typical / fast
     - 3.163 / 2.012 / 1.374 ns
     - 3.005 / 1.897 / 1.283 ns
   * - static IR drop, VSS / VDD
     - 0.314% / 0.276%
     - 0.257% / 0.245%
   * - power on the workload
     - 119.99 mW
     - 119.83 mW
   * - wire length
     - 1,986,160 um
     - 2,010,741 um
   * - antenna diodes (on nets to a partition pin)
     - 96 (2)
     - 83 (6)
   * - strict antenna deck, gates over 200 (over 220)
     - 0 (0)
     - 2 (0)
   * - DRC, LVS
     - 0, clean
     - 0, clean

Own checks
----------

On the final databases and netlists of ``band-final-10`` and ``top-route-22`` every own check passes (make signoff's
list, run one by one with its settings, and the planted cases of reset-known, revision and the top floorplan):

.. code-block:: text

   PASS check-reset-known          621 clk cycles, none with an unknown control output; TRIG_CONFIG 00000000 after
                                   both resets, 00000010 after writing PULSE_OFF
   PASS check-scan-shift           20 chains, 10,131 scan flops, 8,530 shift cycles, 10 reset stages
   PASS check-floorplan
   PASS check-top-floorplan        45 islands, every one of 17,955 logic cells within 233.31 um of one
   PASS report-utilization         partition 59.2%, top 52.3% final
   PASS check-withdrawn-final
   PASS check-revision
   PASS check-pin-layers
   PASS check-flat-timing         worst setup +0.246 ns (functional, slow), worst hold +0.009 ns (fast), the
                                   partition's own paths
   PASS check-flat-clocks          partitions +0.312 to +0.321 ns (slow) and +0.166 to +0.183 ns (fast) after the
                                   top's mean; banks 1.561 and 0.659 ns ahead at least, FIFO SRAMs 1.936 and 0.851 ns
   PASS check-flat-clocks-case

The top's own tree is 0.16 ns shorter at slow than release 2.1's (3.005 against 3.163 ns), while the partitions keep
theirs, so the partitions' registers now lie 0.31 to 0.32 ns after the top's mean at slow, against 0.19 to 0.21 ns,
within the plan's 0.5 ns.

The top's chains hold one flop more than release 2.1's (chain 17 has 853), since ``PULSE_OFF`` is synthesized with
the other ``TRIG_CONFIG`` bits, where release 2.1.1 took a spare flop off the chains.

Not done
--------

- The strict deck's net at 200.36 was left as it is, within the 220 that the kit's reading allows; a diode beside the
  flop would need another route.
- Release 2.1's repair margins are kept; the stage correlation was not run on this top.
