Gaillardia-TRG
==============

Gaillardia-TRG is the trigger and reconstruction engine of a four-band digitizer, in IHP SG13G2 at a 115 MHz sample clock.
It restores four band streams of two 12-bit samples per clock to their places in the spectrum and sums them into
a full-precision stream of four 16-bit samples per clock, which leaves on the east edge and fills a 4,096-line
acquisition buffer, and a low-latency stream that drives an edge trigger and a glitch trigger.
A 64-bit valid/ready port on the north edge drains the buffer, and an APB slave on its own 50 MHz clock holds the
configuration.

The design has two levels: the hardened partition `gaillardia_band`, placed four times with one 256x32 two-port SRAM
each, and the top `gaillardia_trg` with eight 512x64 single-port SRAM banks.
The specification is in doc/plan.rst (function, arithmetic, floorplan and clocking) and doc/interface.rst (ports,
registers, conflicts and resets), and the review table in doc/design_review.rst.

![Routed top: four partitions on the west, logic column, the eight banks in facing pairs, east strip](runs/images/gaillardia_trg_route.png)

The picture is the routed top of run `top-route-6`, with its filler rows.

Status
------

Both levels have been built at full size from committed files, routed to GDS and run through the whole `signoff`
command in both modes.
The partition `gaillardia_band` gives SIGNOFF PASS (`band-signoff-3`, rebuilt from a clean checkout).
The top `gaillardia_trg` was rebuilt against the routed partition's views, with its clock tree balanced against the
partition's register latency, given antenna diodes on long nets across the partition boundary, and closed by a
sizing ECO on the extracted routed database (`top-route-6`).
Its whole run gives SIGNOFF PASS (`top-signoff-6`), and signoff/pending is empty.
The RTL is frozen at commit 8fca84b, and every figure below comes from that RTL; the run named with each figure gives
its flow commit.

| level | state | verdict of the last whole sign-off run |
| --- | --- | --- |
| `gaillardia_band` | routed to GDS, 0 DRC, LVS clean (`band-final-4`) | SIGNOFF PASS (`band-signoff-3`) |
| `gaillardia_trg` | routed to GDS after the ECO, 0 router and antenna violations, GDS merged with the partition's (`top-route-6`) | SIGNOFF PASS (`top-signoff-6`) |

A clean clone at commit 25c7f67, with an empty build folder, ran `make signoff` in 93 minutes on eight threads
(run `make-signoff-1`): both levels gave SIGNOFF PASS, with the same figures as `band-signoff-3` and `top-signoff-4`,
and every own check below passed.
The boundary antenna diodes and the ECO probe's 300 fF load limit came after that run; the top was rebuilt with
them from its tree stage (`top-route-6`), and the whole build from a clean checkout has not been repeated since.

Own checks
----------

| check | command | last result |
| --- | --- | --- |
| withdrawn 1024x64 SRAM in no netlist or floorplan, with a planted case | `make check-withdrawn-shape check-withdrawn-shape-case` | pass (CI) |
| placed partition: macros legal, supplies connected, constraints match, no unconstrained endpoint | `make check-placed check-placed-case` | pass (CI) |
| partition floorplan and scan targets: utilization, keep-outs, pin sides, macro orientation, chains, layers, top outline | `make check-floorplan check-floorplan-case` | pass (CI) |
| top floorplan and scan targets: utilization, partition stack and channels, bank orientation, pin sides, layers, 20 chains | `make check-top-floorplan check-top-floorplan-case` | pass on `top-route-5` (`make-signoff-1`) |
| no control output unknown after both resets, four-state Icarus on both levels' netlists | `make check-reset-known check-reset-known-case` | pass on the synthesized and final netlists |
| scan shift through every chain of both levels, with zeros and ones in every reset stage | `make check-scan-shift check-scan-shift-case` | pass: 4 chains of 456 flops in the partition; at the top 16 partition chains, 852, 852 and 853 flops on the `clk` chains and 69 on the `pclk` chain |
| flat timing of the top with each partition's netlist and parasitics, both modes, slow and fast | `make check-flat-timing` | pass: setup +0.286 ns at slow, hold +0.032 ns at fast (`top-signoff-6`) |
| flat clock arrival: partition registers within 0.5 ns of the top's, SRAMs and banks 0.85 ns (slow) and 0.35 ns (fast) ahead | `make check-flat-clocks check-flat-clocks-case` | pass: partitions +0.25 to +0.31 ns at slow and +0.15 to +0.19 ns at fast (`top-signoff-6`; +0.08 and +0.03 before the diodes and the second ECO); SRAMs and banks at least 0.711 ns ahead at fast |
| utilization by the plan's definition at each level and stage | `make report-utilization` | partition 51.9% at the floorplan and 57.5% final, top 49.2% and 52.1% |

Targets and results
-------------------

| target | specification | result | run |
| --- | --- | --- | --- |
| sample clock at slow, 1.08 V, 125 C | 8.695 ns | setup slack: partition +1.106 ns, top +0.497 ns | `band-signoff-3`, `top-signoff-6` |
| hold at slow and fast | 50 ps uncertainty, slack >= 0 | partition +0.032 ns, top +0.049 ns | `band-signoff-3`, `top-signoff-6` |
| port skew and clock slew | registers on port paths within 0.5 ns of the mean, slew at most 150 ps at typical | top 0.429 ns and 90.9 ps | `top-signoff-6` |
| throughput | one line per clock | 1000 lines per 1,000 cycles | bench `+test=workload` |
| acquisition capacity | 4,096 lines | 4,096 | bench `+test=capture` |
| readout latency | at most 5 cycles | 4 | bench `+test=capture` |
| reconstructed output latency | at most 24 + D cycles | 19 + D | bench `+test=latency` |
| trigger latency | within 16 cycles | 12 | bench `+test=latency` |
| partition size | estimate 18,000 cells | 40,416 synthesized (37,637 without buffers and ties) at `TAPS_PER_PHASE` = 3 | `band-signoff-3` |
| top size | estimate 10,000 cells | 9,757 synthesized (9,391 without buffers and ties) | `top-signoff-6` |
| outline | 1.6:1, west to east | top die 3,471.36 x 2,169.72 um (1.60:1) | `top-route-5` |
| utilization | 52% partition, 50% top, at start | 51.9% and 49.2% at the floorplan, 57.5% and 52.1% final | `band-final-4`, `top-route-5` |
| channels between partitions | at most 40 um | 30.24 um | `top-route-5` |
| static IR drop | 3% in all, 1.0% partition, 2.0% top | partition 0.08%, top 0.44% fed at the 72 TopMetal2 strap ends | `band-signoff-3`, `top-signoff-6` |
| withdrawn 1024x64 SRAM | in no netlist or floorplan | none found | CI step `withdrawn-shape` |
| function checks | bench, coverage 90%, mutants 26/30 and 14/20 | bench passes, coverage 100% lines and branches, mutants 29/30 and 19/20 (partition), 28/30 and 18/20 (top) | `band-signoff-3`, CI |

The power on the workload is 23.4 mW for the partition and 119.5 mW for the top (`band-signoff-3`, `top-signoff-6`).
The top counts each partition by its own run and each SRAM by its Liberty view, so its power is an estimate.

Known limits
------------

- The hand-off SDC (`make sdc`) sources the sign-off command's `sdc.tcl` for the port budgets at the registers' mean
  clock arrival, so an integration flow needs that file or the budgets written out for its own tree.
- The flow's nominal extraction reads setup about 0.2 ns better than sign-off at slow, which takes 1.12 times the
  kit's capacitance. The top's ECO extracts with that factor; the partition keeps 1.1 ns of margin instead.
- The partition's abstract carries no antenna values, so OpenROAD's check at the top and the kit's deck in sign-off
  pass every net across the partition boundary. The stricter reading of the kit's deck (a driver joined only through
  a higher metal gives no discharge path) found 72 gates over the limit there, the worst at a ratio of 1,012
  (`top-route-5`). With 374 antenna diodes on the long boundary nets it finds 4, all near the partitions' east
  edge, the worst at 314 (`top-route-6`), so those 4 stay open. That deck is run by hand, not by `make signoff`.
- Global routing of the top runs with `-allow_congestion`, since the boundary diodes leave three single-track
  overflows at two pin channel mouths; detailed routing clears them.
- The flow reads the top's SDC once the tree is built and before its branches are balanced, so the later stages
  time the port budgets from a reference register that ends up about 1.2 ns after the mean. Sign-off and the ECO's
  probe read the SDC afresh; the repairs of global routing did not see the true budgets.
- Nine read-row registers behind the read engine's row gate arrive up to 1.0 ns after the top's mean clock arrival.
  They are on no port path, and timing passes with them.

Layout of the repository
------------------------

| folder | contents |
| --- | --- |
| rtl/ | SystemVerilog: common wrappers and package, the partition, the top |
| tb/ | the self-checking top-level testbench, and tb/pending for its open misses |
| model/ | the bit-accurate reference model and the generator of tests/cases/ |
| tests/cases/ | vectors generated by the model, and inputs of the project's own checks |
| constraints/ | SDC by level and mode (`func`, `scan_shift`) |
| flow/ | OpenROAD-flow-scripts configuration and Tcl hooks of each level, and the kit setup |
| scripts/ | the project's own checks and the CI steps |
| signoff/ | sign-off configurations, the specification's limits, and signoff/pending |
| designs/ | design descriptions read by sign-off |
| runs/ | the table of runs, a record of each run that decided something, and layout pictures |
| doc/ | specification and review |

Tools
-----

The project needs the installed `signoff` command (the sign-off of both levels), OpenROAD-flow-scripts with OpenROAD
and Yosys, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and the IHP SG13G2 kit under `$PDK_ROOT`.
The kit setup script copies the flow's `ihp-sg13g2` platform to build/, removes every view of the withdrawn 1024x64
SRAM and adds the two-port 256x32 views.

| command | what it does |
| --- | --- |
| `make ci` | the test command: function checks of both levels, the partition through global placement, early sign-off of both levels, and the floorplan and scan target checks |
| `make model` | the reference model's self-tests and the comparison of tests/cases/ with fresh vectors |
| `make bench` | the testbench runs on the RTL, as sign-off runs them |
| `make place` | both levels through placement |
| `make signoff` | both levels to GDS from a clean checkout, `signoff` at each level, then the own checks; verdicts in build/verdicts |
| `make gds lef lib netlist spef sdc` | the hand-off views of both levels in build/handoff |
| `make power-sources` | rewrites the top's feed points at the end of its sign-off configuration from its floorplan |

`build/` holds every output and is never committed.
