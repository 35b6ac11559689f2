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
The specification is in doc/plan.rst (function, arithmetic, size, floorplan and clocking) and doc/interface.rst
(ports, registers, conflicts and resets), the notes for chip integration in doc/integration.rst, and the review
table in doc/design_review.rst.

![Routed top: four partitions on the west, the logic column, the eight banks in facing pairs with their pin channels, the east strip](runs/images/gaillardia_trg_route.png)

The picture is the routed top of run `top-route-9`: partitions in blue, banks in orange, logic cells in dark grey,
signal wires on Metal4, Metal5 and TopMetal1 in light teal, coral and green, and the TopMetal2 supply straps in
lilac.

Status
------

Release 1.1 is the current state: release 1.0's two levels and a functional ECO on the top, which lets `TRIG_ALIGN`
be written at any time (doc/interface.rst, Trigger events).
The partition, the release top and the ECO top are built at full size from committed files, routed to GDS and run
through the whole `signoff` command in both modes, and all three give SIGNOFF PASS with the outline goals of the
specification; signoff/pending is empty.
The RTL of both levels is frozen at commit 8fca84b. The ECO's RTL and bench changes are patches in eco/, which
`make eco-source` applies to a copy under build/, so rtl/ and tb/ stay as release 1.0 has them.
The figures come from the partition's run `band-signoff-4`, the release top's `top-signoff-9` and the ECO top's
`top-eco-signoff-1`; runs/runs.csv gives each run's flow commit.

| level | state | verdict of the last whole sign-off run |
| --- | --- | --- |
| `gaillardia_band` | routed to GDS, 0 DRC, LVS clean, an antenna diode beside every signal pin (`band-final-5`) | SIGNOFF PASS (`band-signoff-4`) |
| `gaillardia_trg` (release 1.0) | routed to GDS after a two-round ECO, 0 router and antenna violations, no global-route overflow, GDS merged with the partition's (`top-route-9`) | SIGNOFF PASS (`top-signoff-9`) |
| `gaillardia_trg_eco` (release 1.1) | the release top with the event queue's ECO: 291 cells added, 20 removed, none moved, 742 nets routed again, 0 router and antenna violations (`top-eco-4`) | SIGNOFF PASS (`top-eco-signoff-1`) |

Release 1.1
-----------

Release 1.1 changes one rule of the event queue: an accepted trigger whose target line is at or before the newest
waiting event's is pulsed but not tagged, and sets `QUEUE_OVERFLOW`, so no event waits past its line and
`TRIG_ALIGN` can be written at any time. Release 1.0 required the write with both triggers disabled and the queue
empty, and a lowered value could hold every later tag for 65,536 slots.
The change is made as an ECO on release 1.0's routed top (`make eco-layout`, runs/gaillardia_trg_functional_eco_1.rst):
the patched synthesis gives 13 changed endpoints, whose cones bring 270 cells, and fanout repair 21 more; 20 release
cells went dead and were removed, and no release cell moved or changed size.
The partitions do not change. The hand-off views of release 1.1 come from the ECO's database.
`signoff/gaillardia_trg_eco.toml` signs it off with the top's limits, a `[frozen]` table against the release
database and goals on the change (`top-eco-signoff-1`: SIGNOFF PASS, setup +0.098 ns, hold +0.045 ns).
The new bench run `+test=align_write` fails on the release RTL and passes on the patched RTL.

Release 1.1 is commit 5b4513e, with the design, flow and check files of commit dad6e16; the commits between them add
the bench case `align_wrap` and a model self-test (review rows E1 and E2, run `top-eco-bench-2` on the same RTL and
netlist), the documents and the run records, and the commits after 5b4513e change only the documents and the run
records.
A clean clone of commit dad6e16 with an empty build folder ran `make signoff` and the hand-off views (run
`make-signoff-3`, runs/make_signoff_3.rst): the partition, the release top and the ECO top gave SIGNOFF PASS, with
databases identical to `band-final-5`, `top-route-9` and `top-eco-4`, so every figure in the tables below is that
run's as well; and every own check passed on the release's and on the ECO's databases, in 148 minutes.
The hand-off views came from the ECO's database, with both abstracts checked, all 12 SDC files read back and every
planted fault caught.
CI (`.ci/run` on a clean clone with an empty HOME) passed at commit 5b4513e: 13 passed, 0 failed, in 684 s.

Release 1.0
-----------

Release 1.0 is commit 90de5a0, with the design, flow and check files of commit 3932ffe (the commits between change
only the documents and the run records).
A clean clone of commit 3932ffe with an empty build folder ran `make signoff` and then the hand-off views (run
`make-signoff-2`, runs/make_signoff_2.rst): both levels gave SIGNOFF PASS with the outline goals, and every own check
of `make signoff` passed, in 131 minutes, with databases identical to `band-final-5` and `top-route-9`.
The top's SDC read-back in that clone was not on record when the run was written up; release 1.1's run covers the
whole hand-off from its own clean clone.

Own checks
----------

| check | command | last result |
| --- | --- | --- |
| withdrawn 1024x64 SRAM in no netlist or floorplan, with a planted case | `make check-withdrawn-shape check-withdrawn-shape-case` | pass (CI, placed partition) |
| withdrawn 1024x64 SRAM in neither level's synthesized or final netlist, floorplan, placed or final database, DEF or GDS, nor in the kit copy and the flow's view lists, with planted cases | `make check-withdrawn-final check-withdrawn-final-case` | pass: none of 19 inputs names the shape (`make-signoff-2`, and on `band-final-5` and `top-route-9` with the planted case); none of 17 with the ECO's own views (`top-eco-4`) |
| placed partition: macros legal, supplies connected, constraints match, no unconstrained endpoint | `make check-placed check-placed-case` | pass (CI) |
| partition floorplan and scan targets: utilization, keep-outs, pin sides, macro orientation, chains, layers, top outline | `make check-floorplan check-floorplan-case` | pass (CI) |
| top floorplan and scan targets: utilization, partition stack and channels, bank orientation, pin sides, layers, 20 chains | `make check-top-floorplan check-top-floorplan-case` | pass on `top-route-9` and on the ECO's final database (`top-eco-4`) |
| no control output unknown after both resets, four-state Icarus on both levels' netlists | `make check-reset-known check-reset-known-case` | pass on both levels' synthesized and final netlists (`band-final-5`, `top-route-9`) and on the ECO's final netlist (`top-eco-4`, 515 cycles) |
| scan shift through every chain of both levels, with zeros and ones in every reset stage | `make check-scan-shift check-scan-shift-case` | pass: 4 chains of 456 flops in the partition; at the top 16 partition chains, 852, 852 and 853 flops on the `clk` chains and 69 on the `pclk` chain (`top-route-9`, and the same on `top-eco-4`) |
| flat timing of the top with each partition's netlist and parasitics, both modes, slow and fast | `make check-flat-timing` | pass: setup +0.288 ns at slow, hold +0.035 ns at fast (`top-route-9`); +0.098 ns and +0.035 ns on the ECO (`top-eco-4`) |
| flat clock arrival: partition registers within 0.5 ns of the top's, SRAMs and banks 0.85 ns (slow) and 0.35 ns (fast) ahead | `make check-flat-clocks check-flat-clocks-case` | pass: partitions +0.133 to +0.144 ns at slow and +0.068 to +0.077 ns at fast; banks at least 2.003 and 0.904 ns ahead, FIFO SRAMs 1.627 and 0.710 ns (`top-route-9`); partitions +0.132 to +0.143 ns and +0.067 to +0.076 ns on the ECO (`top-eco-4`) |
| utilization by the plan's definition at each level and stage | `make report-utilization` | partition 51.9% at the floorplan and 57.7% final, top 49.2% and 52.1% (`band-final-5`, `top-route-9`), ECO top 52.2% (`top-eco-4`) |
| hand-off views: each abstract's pins, obstructions and supply layer; each SDC read back at its corner without the sign-off scripts, port slacks equal to sign-off's | `make lef sdc check-handoff-case` | pass: both abstracts complete, all 12 SDC read back with port slacks within 0.1 ps of sign-off's, every planted fault caught (`band-final-5`, `top-route-9`); the same from the ECO's database on the working build (`top-eco-4`) |

Targets and results
-------------------

| target | specification | result | run |
| --- | --- | --- | --- |
| sample clock at slow, 1.08 V, 125 C | 8.695 ns | setup slack: partition +1.166 ns, top +0.393 ns (1.0), ECO top +0.098 ns (1.1) | `band-signoff-4`, `top-signoff-9`, `top-eco-signoff-1` |
| hold at slow and fast | 50 ps uncertainty, slack >= 0 | partition +0.035 ns, top +0.043 ns (1.0), ECO top +0.045 ns (1.1) | `band-signoff-4`, `top-signoff-9`, `top-eco-signoff-1` |
| port skew and clock slew | registers on port paths within 0.5 ns (`clk`) and 0.6 ns (`pclk`) of the mean, slew at most 150 ps at typical | top 0.110 ns on `clk`, 0.429 ns on `pclk`, 99.6 ps (1.0); 0.115 ns, 0.429 ns, 99.6 ps (1.1) | `top-signoff-9`, `top-eco-signoff-1` |
| throughput | one line per clock | 1000 lines per 1,000 cycles | bench `+test=workload` |
| acquisition capacity | 4,096 lines | 4,096 | bench `+test=capture` |
| readout latency | at most 5 cycles | 4 | bench `+test=capture` |
| reconstructed output latency | at most 24 + D cycles | 19 + D | bench `+test=latency` |
| trigger latency | within 16 cycles | 12 | bench `+test=latency` |
| partition size | estimate 18,000 cells | 40,416 synthesized (37,637 without buffers and ties) at `TAPS_PER_PHASE` = 3; doc/plan.rst, Size, gives the cause | `band-signoff-4` |
| top size | estimate 10,000 cells | 9,757 synthesized (9,391 without buffers and ties) | `top-signoff-9` |
| whole design | estimate 82,000 cells | 171,421 synthesized (159,939 without buffers and ties) | `top-signoff-9` |
| outline | 1.6:1, west to east; goals at most 1,090,000 and 7,560,000 um2 | partition 2,091.84 x 517.86 um (1,083,280 um2), top 3,471.36 x 2,169.72 um (7,531,879 um2, 1.60:1) | `band-signoff-4`, `top-signoff-9` |
| utilization | 52% partition, 50% top, at start | 51.9% and 49.2% at the floorplan, 57.7% and 52.1% final | `band-final-5`, `top-route-9` |
| channels between partitions | at most 40 um | 30.24 um | `top-route-9` |
| static IR drop | 3% in all, 1.0% partition, 2.0% top | partition 0.08%, top 0.33% fed at the 72 TopMetal2 strap ends (1.0 and 1.1) | `band-signoff-4`, `top-signoff-9`, `top-eco-signoff-1` |
| withdrawn 1024x64 SRAM | in no netlist or floorplan | none in 19 final and intermediate views of both levels | `make check-withdrawn-final` |
| function checks | bench, coverage 90%, mutants 26/30 and 14/20 | bench passes, coverage 100% lines and branches, mutants pass at both levels and on the patched RTL (29 of 30, 18 of 20) | `band-signoff-4`, `top-signoff-9`, `top-eco-signoff-1` |

| ECO change | goals of the ECO configuration | 291 cells added (at most 297), 20 removed (34), 0 resized, 0 moved, 742 nets routed again (848) | `top-eco-signoff-1` |
The power on the workload is 23.4 mW for the partition and 119.1 mW for the top (`band-signoff-4`, `top-signoff-9`).
The top counts each partition by its own run and each SRAM by its Liberty view, so its power is an estimate.

Known limits
------------

- Under the stricter reading of the kit's antenna deck, which is run by hand on the merged GDS and is not part of
  `make signoff`, 5 gates on 2 nets lie between the ratios of 200 and 220, which the reading allows as listed rows:
  a data input of bank `u_pair3/u_bank_low` (207.1) and the repeater after partition 3's `lt_data[13]` (204.9)
  (`top-antenna-4`, runs/gaillardia_trg_closure_1.rst). None is over 220.
- The partition's `scan_en` pin has no antenna diode of its own, since repair put a buffer at the pin; its abstract
  gives the buffer's gate area, and the top's repair covers the net.
- The flow's nominal extraction reads setup about 0.2 ns better than sign-off at slow, which takes 1.12 times the
  kit's capacitance. The top's ECO extracts with that factor; the partition keeps 1.1 ns of margin instead.
- The top's ECO after routing mends hold with delay cells in two rounds; a miss that a third rerouting would cause is
  not looked for, and sign-off is the check.
- The hand-off SDC holds plain port budgets for one corner each, referred to the mean register arrival of
  `top-route-9`; a chip tree that clocks the block differently must shift them.
- The partition's synthesized size is 2.2 times the requirements' estimate (doc/plan.rst, Size).
- The ECO top keeps 0.098 ns of setup on its new path, from the write pointer to the entry clock-gate enables
  (29 cells, five of them `sg13g2_buf_1` fanout buffers that the stage's repair put in); sizing the stage's own cells
  by slack was not done (runs/gaillardia_trg_functional_eco_1.rst).
- `ID` still reads 0x4754_0100 in release 1.1, so software cannot tell it from 1.0 by the register (review row E5).
- An overflow in the cycle in which `CLEAR` takes effect stays set; no test drives that cycle (review row E3).
- The strict antenna deck was not run on the ECO's GDS.
- The FIR digit-group rework waits for a reason under the RTL freeze.

Layout of the repository
------------------------

| folder | contents |
| --- | --- |
| rtl/ | SystemVerilog: common wrappers and package, the partition, the top |
| tb/ | the self-checking top-level testbench, and tb/pending for its open misses |
| eco/ | the RTL and bench patches of release 1.1's ECO |
| model/ | the bit-accurate reference model and the generator of tests/cases/ |
| tests/cases/ | vectors generated by the model, and inputs of the project's own checks |
| constraints/ | SDC by level and mode (`func`, `scan_shift`) |
| flow/ | OpenROAD-flow-scripts configuration and Tcl hooks of each level, and the kit setup |
| scripts/ | the project's own checks, the hand-off generators and the CI steps |
| signoff/ | sign-off configurations, the specification's limits, and signoff/pending |
| designs/ | design descriptions read by sign-off |
| runs/ | the table of runs, a record of each run that decided something, and layout pictures |
| doc/ | specification, integration notes and review |

Tools
-----

The project needs the installed `signoff` command (the sign-off of both levels), OpenROAD-flow-scripts with OpenROAD
and Yosys, OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and the IHP SG13G2 kit under `$PDK_ROOT`.
The kit setup script copies the flow's `ihp-sg13g2` platform to build/, removes every view of the withdrawn 1024x64
SRAM and adds the two-port 256x32 views.

| command | what it does |
| --- | --- |
| `make ci` | the test command: function checks of both levels and of the ECO's patched RTL and bench, the partition through global placement, early sign-off of both levels, and the floorplan and scan target checks |
| `make model` | the reference model's self-tests and the comparison of tests/cases/ with fresh vectors |
| `make bench` | the testbench runs on the RTL, as sign-off runs them |
| `make place` | both levels through placement |
| `make signoff` | both levels to GDS from a clean checkout, the ECO of release 1.1 on the routed top, `signoff` on the partition, the release top and the ECO top, then the own checks on the release's and the ECO's databases; verdicts in build/verdicts |
| `make eco-layout` | the ECO of release 1.1: the patched source, its synthesis, the edit list and the stage on the release's routed top |
| `make gds lef lib netlist spef sdc` | the hand-off views of release 1.1 in build/handoff (the top from the ECO's database): GDS, abstract, Liberty and SPEF at slow, typical and fast, the netlist, and an SDC for each mode and corner |
| `make power-sources` | rewrites the top's feed points at the end of its sign-off configuration from its floorplan |

`build/` holds every output and is never committed.
