Partition on the release 2.0 RTL and its derived outline
========================================================

Runs ``band-final-6`` to ``band-final-8``, ``band-slack-1`` and ``band-signoff-5``, 2026-12-25, each from an
empty partition build folder on eight threads.
The RTL is that of release 2.0: the event queue of release 1.1 folded in (it lies at the top, so the partition sees
no change from it), the FIR summed in four digit groups and the short filter in two (runs ``band-area-1`` to
``band-area-11``).
The outline is derived by ``make derive-outline`` from the floorplan after scan replacement (doc/plan.rst,
Partition outline).

Runs
----

``band-final-6`` placed the digit-group FIR alone on the outline first derived for it (2,011.68 x 510.30 um).
It routed clean, with +0.66 ns of setup in the flow's final report, and was superseded when the short filter's digit
groups went in.

``band-final-7`` is the release 2.0 RTL on its own outline, 1,971.84 x 506.52 um.
It routed clean, and the flow's final report gave +0.21 ns.
The sign-off timing alone (``band-slack-1``, ``signoff run ... --only slack``) read 0.33 ns less:

.. code-block:: text

   FAIL  slack        35 of 36 items passed, 50 s
           fail setup/func/slow_1p08V_125C: -0.1171 ns (at least 0), u_config/g_fir_phase[1].g_fir_tap[2].coefficient[5]$_DFF_PN0_/Q
           to u_fir/group_sum[130]$_DFF_PN0_/D; 4 of 3839 endpoints miss, by 0.1828 ns in all

    slack  group        cells  clock arrival  startpoint -> endpoint
   -0.117  clk             38  2.644  10.482  u_config/g_fir_phase[1].g_fir_tap[2].coefficient[5]$_DFF_PN0_ -> u_fir/group_sum[130]$_DFF_PN0_
   -0.040  clk             47  2.534  10.425  u_config/g_fir_phase[1].g_fir_tap[0].coefficient[7]$_DFF_PN1_ -> u_fir/group_sum[152]$_DFF_PN0_
   -0.022  clk             46  2.534  10.381  u_config/g_fir_phase[1].g_fir_tap[0].coefficient[7]$_DFF_PN1_ -> u_fir/group_sum[153]$_DFF_PN0_
   -0.004  clk             38  2.586  10.392  u_fir/taps[187]$_DFF_PN0_ -> u_fir/group_sum[109]$_DFF_PN0_

Cause
-----

In release 1.0 the FIR's product stage ended in a registered carry-save pair, and its worst path had 1.2 ns to spare.
A digit group now adds its six radix-4 rows and its constant as one plain sum in the same stage, so the path runs from
a coefficient register through the row select, the adder tree and a group adder of 20 bits, which the area mapping
builds as a chain of NAND stages (about 3 ns of the 7.9 ns).
The coefficient registers are clocked through their configuration gates and leave 0.4 ns later than the group
registers that capture, and a single-strength scan flop drives six row selects.
The flow's timing repair ran with no setup margin, so it stopped at zero slack on nominal parasitics, and sign-off's
1.12 times the extracted capacitance took the rest.

Fix
---

Timing repair after the tree and after global routing now aims 0.5 ns above the clock (``SETUP_SLACK_MARGIN``).
At global routing it upsized 222 cells and added 145 buffers (0.3% of the area), and the worst slack there went from
+0.00 ns to +0.39 ns.

.. code-block:: text

   repair_timing -setup_margin 0.5 -hold_margin 0.03 -repair_tns 100 -verbose
   [INFO RSZ-0094] Found 108 endpoints with setup violations.
   [INFO RSZ-0040] Inserted 145 buffers.
   [INFO RSZ-0051] Resized 222 instances: 222 up, 0 up match, 0 down, 0 VT
   Total           700954        198504           28.32%             0 /  0 /  0
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0073] Antenna values on 196 pins, 196 with an antenna diode

``band-final-8`` then gave +0.62 ns in the flow's final report, and the whole sign-off run ``band-signoff-5``
(``signoff run signoff/gaillardia_band.toml --record``, 13 minutes) gave SIGNOFF PASS:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 58 s
   PASS  drc          3 of 3 items passed, 786 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS gaillardia_band: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Worst paths at sign-off, setup at slow in the functional mode and hold at fast in the scan shift mode (the
functional mode's worst hold at fast is +0.113 ns):

.. code-block:: text

    slack  group        cells  clock arrival  startpoint -> endpoint
    0.355  clk             34  2.812  10.133  u_trigger_mixer/out_line[2]$_DFF_PN0_ -> u_short_filter/group_sum[69]$_DFF_PN0_
    0.359  clk             35  2.540  10.049  u_config/g_fir_phase[2].g_fir_tap[2].coefficient[7]$_DFF_PN0_ -> u_fir/group_sum[240]$_DFF_PN0_
    0.419  clk             34  2.540   9.995  u_config/g_fir_phase[2].g_fir_tap[2].coefficient[7]$_DFF_PN0_ -> u_fir/group_sum[239]$_DFF_PN0_
    0.434  clk             34  2.540   9.945  u_config/g_fir_phase[2].g_fir_tap[2].coefficient[7]$_DFF_PN0_ -> u_fir/group_sum[241]$_DFF_PN0_
    0.455  clk             33  2.814  10.065  u_trigger_mixer/out_line[0]$_DFF_PN0_ -> u_short_filter/group_sum[88]$_DFF_PN0_

    0.013  clk              2  1.038   1.217  u_config/g_short_phase[3].g_short_tap[0].coefficient[6]$_DFF_PN1_ -> u_config/g_short_phase[3].g_short_tap[1].coefficient[2]$_DFF_PN0_
    0.022  clk              2  0.942   1.083  u_fir/group_sum[268]$_DFF_PN0_ -> u_fir/taps[172]$_DFF_PN0_
    0.022  clk              2  1.038   1.189  u_fifo/count[1]$_DFF_PN0_ -> u_fifo/depth[7]$_DFF_PN0_
    0.037  clk              2  1.037   1.201  u_config/depth_next[0]$_DFF_PN0_ -> u_fifo/depth[4]$_DFF_PN0_
    0.040  clk              2  1.039   1.208  u_config/g_short_phase[3].g_short_tap[0].coefficient[2]$_DFF_PN1_ -> u_config/g_short_phase[3].g_short_tap[3].coefficient[1]$_DFF_PN0_

The setup slack ends 0.81 ns below release 1.0's +1.166 ns.
The five worst paths are the digit-group sums of both filters: the short filter's group sums from the trigger
mixer's output register, and the FIR's from its coefficient registers, as described above.
The hold paths are scan neighbours through their shift inputs, which the flow repairs with a margin of 30 ps.
The worst, +0.013 ns, runs from ``coefficient[6]`` of short tap 0 straight into the shift input of
``coefficient[2]`` of short tap 1 in the same phase.
Each tap's coefficient registers hang under their own clock gate, and the two gates sit on different branches of
the tree, so the capturing register is clocked 0.247 ns after the launching one (1.285 against 1.038 ns).
The 0.179 ns clock-to-output delay and the register's hold time of -0.107 ns cover that skew and the 50 ps
uncertainty, less 24 ps of reconvergence credit, by 13 ps.
In release 1.0 the worst hold path was also a scan neighbour into a short tap's coefficient register, at +0.035 ns
(``band-signoff-4``).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 and 1.1 (``band-signoff-4``)
     - release 2.0 (``band-signoff-5``)
   * - synthesized cells (without buffers and ties)
     - 40,416 (37,637)
     - 32,434 (30,258)
   * - standard-cell area, final
     - 507,272 um2
     - 468,182 um2
   * - die
     - 2,091.84 x 517.86 um (1,083,280 um2)
     - 1,971.84 x 506.52 um (998,776 um2)
   * - utilization at the floorplan and final, by the plan's definition
     - 51.9%, 57.7%
     - 52.0%, 58.5%
   * - setup slack at slow
     - +1.166 ns
     - +0.355 ns
   * - hold slack at fast
     - +0.035 ns
     - +0.013 ns
   * - static IR drop (limit 1.0%)
     - 0.081%
     - 0.074%
   * - register clock latency at slow
     - 2.262 ns
     - 2.512 ns
   * - register clock skew, port skew
     - 0.436 ns, 0.196 ns
     - 0.549 ns, 0.124 ns
   * - clock slew at typical
     - 62.0 ps
     - 66.8 ps
   * - wire length
     - 1,632,486 um
     - 1,466,301 um
   * - power on the workload
     - 23.45 mW
     - 22.34 mW

The final utilization is that of ``make report-utilization``, which counts as sign-off does.
All 196 signal pins now carry their own antenna diode, ``scan_en`` included, since repair no longer put a buffer
at that pin.

Not checked here: flat timing and flat clock arrival with the top, which run after the top's sign-off.
