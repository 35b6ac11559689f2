Top route 5
===========

Runs ``top-probe-1`` (a probe on the database of ``top-route-20``), ``top-route-21`` (flow of commit d8cf8dd, eight
threads, from synthesis on the views of ``band-final-9``), its sign-off ``top-signoff-14`` (recorded with
``--record``) and the strict antenna deck ``top-antenna-9``, 2026-12-25.
``top-route-21`` is release 2.1's top on release 2.0's pin positions, with the top's boundary diodes by distance
taken out.

Cause of the pin-list failure
-----------------------------

Run ``top-route-20`` (runs/gaillardia_trg_route_4.rst) placed release 2.0's 261 pins from a list and failed after the
tree. Probe ``top-probe-1`` repeated its tree stage with the databases written before and after the hook that makes
the fences again after the tree, and before and after the legalization that follows it:

.. code-block:: text

   legalization after the fences      total displacement   largest    cells moved over 50 um
   top-route-20 as built              481,375 um           449.1 um   2,257, all of the read engine's group
   same database, hook of d8cf8dd      10,129 um            64.9 um   none
   top-route-19 (placer's pins)        13,595 um           313.1 um

The legalizer reported every cell placed by its diamond search, but the read engine's cells between y = 1,300 and
1,850 um had been packed against the region's north and south edges (density 1.02 at y = 1,950 to 2,000 um, under 0.1
between 1,300 and 1,500 um). The hook that clears the bank column had sent one of the tree's delay buffers,
``register_clock_stage6510``, which stood just above pair 3's channel fence, to the column's east side at
x = 3,149.38 um and put it in the read engine's group. That x lies in the banks' 10 um halo, which holds no rows, and
the region starts at x = 3,159.84 um. The legalizer finds no site for a group's cell off the group's rows, and then
places the whole group again from the region's edges. With the pin placer's positions no tree buffer stood there, so
the fault did not show.

A cell sent east that joins the read engine's group is now put at the region's west edge and within its rows
(flow/scripts/top_fence_sides.tcl). On the probe's database the fixed hook legalizes with the figures above.

Boundary antennas
-----------------

Every partition pin now reaches its diode and buffer on its own layer (``make check-pin-layers``), so the partition
abstract's diffusion area at each pin is true and the top's router reads the top's own wires to a pin correctly.
The top therefore places no diodes by distance at the partition edge (flow/scripts/top_antennas.tcl is retired). Its
rule is now the one that the partition follows: the router's antenna repair after global and detailed routing, and a
round at a 5% margin of the ratio after detailed routing (flow/scripts/route_antennas.tcl, sourced by the route ECO's
hook), since the router's check leaves the gate's own Metal1 out.

.. code-block:: text

   [INFO FLW-0109] Antenna repair with a 5% margin: 3 rounds
   [INFO FLW-0114] 2 antenna diodes on the 735 nets that reach a partition pin

   antenna diodes in the final top      all     by the distance rule   on nets that reach a partition pin
   release 2.0 (top-route-18)           456     366                    369
   top-route-19                         448     367                    368
   top-route-21                          96       0                      2

The margin round ran its three rounds; sign-off's antenna check finds no net over the rule, and the strict deck
finds no gate over 200 (below).

Result
------

Global routing ends with no overflow, and detailed routing with no violation:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          185857         56355           30.32%             0 /  0 /  0
   Metal3          395670         77165           19.50%             0 /  0 /  0
   Metal4          460695        103018           22.36%             0 /  0 /  0
   Metal5          784043         44445            5.67%             0 /  0 /  0
   TopMetal1         121319          2925            2.41%             0 /  0 /  0
   Total          1947584        283908           14.58%             0 /  0 /  0
   [INFO FLW-0053] ECO round 1: 61 cells resized and 6 hold delay cells added
   [INFO FLW-0053] ECO round 2: no changes
   [INFO DRT-0199]   Number of violations = 0.

.. code-block:: text

   SIGNOFF PASS gaillardia_trg: 30 passed; not applicable: frozen, rebuilt, faults, record
   ir drop/VSS 0.31408 % (at most 2), 3.77 mV at u_acq/bank_clock6395 (2348.88, 1076.91)
   ir drop/VDD 0.27558 % (at most 2), 3.31 mV at u_acq/bank_clock6395 (2348.88, 1074.03)
   port_skew/func/slow_1p08V_125C/clk 0.29731 ns (at most 0.5), u_acq/u_pair0/line_data[33]$_DFF_P_/CLK at 3.461, mean 3.163
   port_skew/func/slow_1p08V_125C/pclk 0.43089 ns (at most 0.6), u_apb/busy$_DFF_PN0_/CLK at 0.277, mean 0.7079
   slew/func/typ_1p20V_25C 129.72 ps (at most 150), spare_island_3_flop0/CLK; 0 of 2716 pins over
   FLAT func slow setup_slack_ns 0.246 hold_slack_ns 0.158
   FLAT func fast setup_slack_ns 2.781 hold_slack_ns 0.009
   released pins: 261 listed
   spare islands: 45 islands of 19 cells, every one of 18077 logic cells within 234.27 um of one (limit 240 um)
   PASS: 6_final.odb of the top meets the floorplan and scan targets

All 498 pin shapes of the final database (signal pins and the supply straps' ends) equal release 2.0's in name,
layer and box; ``top-route-19`` differed in 247 of them. Every own check of ``make signoff`` passes on this top with
the partition of ``band-final-9`` (check-top-floorplan, check-revision, check-withdrawn-final, report-utilization,
check-reset-known, check-scan-shift, check-flat-clocks, check-flat-timing), and the planted cases of
check-top-floorplan (a listed pin moved 10 um among them) and check-revision pass on it.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0 (``top-signoff-12``)
     - ``top-signoff-13``
     - release 2.1 (``top-signoff-14``)
   * - pins at release 2.0's positions
     - all
     - 14 of 261 placed pins
     - all
   * - standard-cell area, final
     - 350,956 um2
     - 369,780 um2
     - 367,683 um2
   * - utilization, final
     - 51.8%
     - 52.4%
     - 52.3%
   * - setup at slow / hold at fast
     - +0.544 / +0.046 ns
     - +0.828 / +0.043 ns
     - +0.711 / +0.024 ns
   * - setup at fast / hold at slow
     - +2.743 / +0.254 ns
     - +2.890 / +0.262 ns
     - +2.868 / +0.211 ns
   * - flat, setup at slow and fast / hold at slow and fast
     - +0.299, +2.621 / +0.154, +0.013 ns
     - +0.246, +2.768 / +0.158, +0.009 ns
     - +0.246, +2.781 / +0.158, +0.009 ns
   * - port skew at slow, ``clk`` / ``pclk``
     - 0.105 / 0.430 ns
     - 0.262 / 0.438 ns
     - 0.297 / 0.431 ns
   * - clock slew at typical
     - 88.1 ps
     - 89.5 ps
     - 129.7 ps
   * - mean register clock arrival on ``clk``, slow / typical / fast
     - 3.038 ns at slow
     - 3.101 / 1.980 / 1.358 ns
     - 3.163 / 2.012 / 1.374 ns
   * - partition registers against the top's mean, slow / fast
     - +0.305 to +0.330 / +0.149 to +0.168 ns
     - +0.279 to +0.317 / +0.147 to +0.170 ns
     - +0.191 to +0.209 / +0.104 to +0.112 ns
   * - static IR drop, VSS / VDD
     - 0.304% / 0.266%
     - 0.283% / 0.325%
     - 0.314% / 0.276%
   * - power on the workload
     - 114.58 mW
     - 120.12 mW
     - 119.99 mW
   * - antenna diodes (at the partition edge)
     - 456 (369)
     - 448 (368)
     - 96 (2)
   * - strict deck gates over 200 (over 220)
     - 4 (0)
     - 2 (0)
     - 0 (0)

Worst paths:

- Setup +0.711 ns from the event queue's read pointer ``u_trigger/u_queue/read_pointer[0]`` to the packer's
  ``u_pack/pack_data[60]``; ``rd_ready`` into the read engine's entry gates is at +0.880 ns.
- Hold +0.024 ns from ``u_pack/pack_data[27]`` to ``u_acq/u_pair0/line_data[27]``, below release 2.0's +0.046 ns.
  The packer's clock gate was moved up the tree by the balance passes (``gate_clock6754``), so its registers are
  clocked at 1.264 ns at fast, and pair 0's line registers at 1.638 ns behind their own moved gate; the data path is
  the flop and two buffers, 0.302 ns. The route ECO mends only endpoints under 20 ps, so the path stays at +0.024 ns.
  The next ones are of the same kind (``pack_data[0]`` to pair 1 at +0.025 ns, ``scan_in[18]`` to pair 1 at
  +0.026 ns).
- Hold at slow +0.211 ns (release 2.0: +0.254 ns) on the read engine's scan path from ``u_acq/u_read/read_row[8]`` to
  the scan input of ``u_acq/u_read/read_bank[0]``: the row register is clocked behind the row gate at 2.894 ns, and
  ``read_bank[0]`` behind three balance stages and a leaf split on an ungated leaf at 3.619 ns, with the flop's own
  delay between them (0.454 ns). Hold binds at fast.
- The worst clock slew is at the spare flop ``spare_island_3_flop0`` (x = 2,796 um, y = 106 um), within the 150 ps
  limit: it joined the nearest ungated leaf after the tree, and the balance passes then put a delay stage for that
  leaf at the centre of its registers, 627 um away (x plus y). Its partner ``spare_island_3_flop1`` was split off by
  the leaf slew pass. The spare flops' clock slew is counted by sign-off although they drive nothing.

Power falls by 0.1 mW against ``top-route-19`` with 352 fewer diodes; the insertion delay rises by 62 ps at slow and
the partitions sit 0.09 to 0.11 ns nearer the top's mean.

Strict deck
-----------

``top-antenna-9`` ran the strict reading of the kit's deck (the one that 'signoff help closing' describes) by hand on
the merged GDS of ``top-route-21``: 92,696,694 polygons, every antenna rule executed, no marker in any category, so
no gate over the ratio of 200. Run again in the same way on ``top-route-19``'s GDS (``top-antenna-10``), the deck finds
that top's two gates at 200.5 on ``u_acq/u_pair2/read_data[19]``, as ``top-antenna-8`` did, so it still reads the
gates that the margin round now mends.
The partition's GDS is that of ``band-final-9``, with no gate over 200 (``band-strict-4``).

Not run
-------

A run with the margins that release 2.1's own correlation gives.
