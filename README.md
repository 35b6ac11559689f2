Gaillardia-TRG
==============

Gaillardia-TRG is the trigger and reconstruction engine of a four-band digitizer, in IHP SG13G2 at a 115 MHz sample clock.
It restores four band streams of two 12-bit samples per clock to their places in the spectrum and sums them into
a full-precision stream of four 16-bit samples per clock, which leaves on the east edge and fills a 4,096-line
acquisition buffer, and a low-latency stream that drives an edge trigger and a glitch trigger.
A 64-bit valid/ready port on the north edge drains the buffer, and an APB slave on its own clock of at most 50 MHz
holds the configuration.

The design has two levels: the hardened partition `gaillardia_band`, placed four times with one 256x32 two-port SRAM
each, and the top `gaillardia_trg` with eight 512x64 single-port SRAM banks.
The specification is in doc/plan.rst (function, arithmetic, size, floorplan and clocking) and doc/interface.rst
(ports, registers, conflicts and resets), the notes for chip integration in doc/integration.rst, and the review
table in doc/design_review.rst.

![Routed top: four partitions on the west, the logic column, the eight banks in facing pairs with their pin channels, the read engine in the north-east corner](runs/images/gaillardia_trg_route.png)

The picture is the routed top of release 2.2 (run `top-route-22`): partitions in blue, banks in orange, logic cells
in dark grey, signal wires on Metal4, Metal5 and TopMetal1 in light teal, coral and green, and the TopMetal2 supply
straps in lilac. The read engine is the dense block at the east end of the north edge, under the readout pins.

Status
------

Release 2.2 is released: it was built from a clean clone of commit 1479908 with an empty build folder and HOME
(`make signoff` and the hand-off views; run `make-signoff-7`, runs/make_signoff_7.rst). The partition and the top give
SIGNOFF PASS with the lock and record checks, all ten own checks pass, the hand-off views are written and read back
with every planted fault caught, and the final databases and netlists equal those of the working build's runs
`band-final-10` and `top-route-22` (sign-off `band-signoff-7` and `top-signoff-15`; runs/gaillardia_trg_route_6.rst).
The figures below come from those runs. The design and flow files are those of 1479908; the commits after it add
documents and run records. CI on clean clones of 1479908 and of 6839f21, a later documents commit, passed (12 of 12
steps, 595 s and 608 s, with coverage in both function lanes).

Release 2.2 is a new layout of the top on release 2.1's partition, outlines and pins. Its RTL carries release
2.1.1's `TRIG_CONFIG.PULSE_OFF`, and a read that the `clk` domain carried out before `rst_n` falls now returns its
word (release note below).

| level | state | verdict of the last whole sign-off run |
| --- | --- | --- |
| `gaillardia_band` | release 2.1 partition on release 2.0's outline and pins, 18 spare islands, a buffer and an antenna diode at each of its 196 signal pins, routed to GDS, 0 DRC, LVS clean (`band-final-10`, equal to `band-final-9`) | SIGNOFF PASS (`band-signoff-7`, again in `make-signoff-7`) |
| `gaillardia_trg` | release 2.2 top on release 2.0's outline and pins, with the metal revision field in `ID`, 45 spare islands, the read engine in its own region east of the banks, routed to GDS, 0 DRC, LVS clean (`top-route-22`) | SIGNOFF PASS (`top-signoff-15`, again in `make-signoff-7`) |

Releases
--------

| release | commit | what it is | how it rebuilds |
| --- | --- | --- | --- |
| 1.0 | 90de5a0 (design files of 3932ffe) | both levels signed off at the specification's targets | `make signoff` in a clean clone of 3932ffe (run `make-signoff-2`) |
| 1.1 | 5b4513e (design files of dad6e16) | release 1.0 with a functional ECO of the event queue on its routed top | `make signoff` in a clean clone of dad6e16 builds 1.0 and then the ECO (run `make-signoff-3`) |
| 2.0 | 1dd86b9 (design files of 07b5cba) | release 1.1's function on new filter RTL and smaller outlines | `make signoff` in a clean clone of 07b5cba (run `make-signoff-4`) |
| 2.1 | a9c7dc1 (design files of 57834a2) | spare islands on both levels, a metal revision field in `ID`, the partition's pins at their own layer, extraction by corner, on release 2.0's outlines and pins | `make signoff` in a clean clone of 57834a2 (run `make-signoff-5`) |
| 2.1.1 | 8f172e0 (design files of dbf9622) | release 2.1's base layers, metal revision 1: `TRIG_CONFIG.PULSE_OFF` in spare cells, Metal1 to Metal3 changed | `make signoff` in a clean clone of dbf9622 builds 2.1 and then the ECO (run `make-signoff-6`); its patches, edit list and sign-off configuration are kept in eco/release_2_1_1/ |
| 2.2 | this README's commit (design files of 1479908) | release 2.1.1's function with `PULSE_OFF` in the RTL and `read_data` without reset, in a new layout of the top | `make signoff` in a clean clone of 1479908 (run `make-signoff-7`) |

Release 2.2
-----------

Release 2.2 mends a read cut by the sample reset. A read whose acknowledge had risen in the `clk` domain could still
complete after `rst_n` fell, since the APB side sees the acknowledge through a synchronizer, and it then returned 0
with `pslverr` low: the register that carries the word to the APB side, `u_regs/read_data`, was cleared by the
reset. That register now has no reset, so such a read returns the word it read (doc/interface.rst, Sample reset
alone; runs/bench_2_2.rst). The change needs new base layers, so the top is laid out again:
- rtl/ carries `PULSE_OFF` as release 2.1.1's patch wrote it, and `ID` reads 0x4754_0220 (release 2.2, metal
  revision 0). Release 2.1.1's patches, edit list and sign-off configuration are kept in eco/release_2_1_1/,
  outside the build and CI, and run at commit dbf9622 (doc/release_2_1_1.rst).
- The bench sweeps `rst_n`'s fall in 1 ns steps across 423 reads of `ID` and of band coefficients. It fails on the
  RTL with the reset (126 errors, `bench-2-2-old`) and passes on release 2.2's.
- The partition is release 2.1's, database, netlist and GDS, and the top keeps its outline, pins and every flow
  setting.
- CI's function checks of both levels now run coverage too, and a failing coverage check fails its lane (a bench cut
  to one run gives 85.5% of branches and exit 1, `ci-coverage-case-1`).

| figure | release 2.1.1 | release 2.2 |
| --- | --- | --- |
| top cells, synthesized | 10,002 | 9,980 |
| top standard-cell area, final | 367,683 um2 | 365,660 um2 |
| setup slack at slow / fast, top | +0.708 / +2.868 ns | +0.797 / +2.874 ns |
| hold slack at slow / fast, top | +0.211 / +0.024 ns | +0.281 / +0.093 ns |
| flat setup at slow / hold at fast | +0.246 / +0.009 ns | +0.246 / +0.009 ns |
| port skew on `clk` / `pclk`, clock slew | 0.297 / 0.431 ns, 129.7 ps | 0.185 / 0.433 ns, 120.3 ps |
| mean register arrival on `clk` at slow / typical / fast | 3.163 / 2.012 / 1.374 ns | 3.005 / 1.897 / 1.283 ns |
| static IR drop, top (VSS / VDD) | 0.314% / 0.276% | 0.257% / 0.245% |
| power on the workload | 119.99 mW | 119.83 mW |
| strict antenna deck, gates over 200 (over 220) | 0 (0) | 2 (0) |

The top's worst setup path is release 2.1's, from the event queue's `read_pointer[0]` to `u_pack/pack_data[60]`.
Its worst hold at fast is now `u_trigger/edge_rearm[3]` to `u_trigger/u_edge/armed` at +0.093 ns, and release
2.1's thin packer-to-pair-0 path does not recur. The partition's own figures are release 2.1's, so the flat hold at
fast stays at the partition's scan shift path. The strict antenna deck finds one net at a ratio of 200.36 into
`u_acq/u_pair2/read_data[26]`, within the 220 that may stand (runs/gaillardia_trg_route_6.rst).

Release 2.1.1
-------------

Release 2.1.1 adds `TRIG_CONFIG` bit 4, `PULSE_OFF`: while it is 1, accepted triggers are held off, queued,
tagged and counted as before, but `trig_pulse` stays low and `trig_sample` holds. `ID` reads 0x4754_0211
(metal revision 1). The change is made in metal alone on release 2.1's routed top, as it would be once the chip's
front-end masks exist (doc/release_2_1_1.rst; runs/gaillardia_trg_metal_eco_1.rst):
- At commit dbf9622 rtl/ and tb/ are release 2.1's, eco/ holds the RTL and bench patches and the edit list, and
  `make signoff` builds release 2.1 and then the ECO (`make eco-layout`).
- The new register, its hold multiplexer and its read-back take six cells of spare island 21 beside the register
  file, the gated fire two of island 25 beside the east output registers, and bit 0 of the revision moves to its
  partner tie. No cell is added, removed, moved or resized, fill and antenna diodes included.
- The ECO routes its 18 nets alone on Metal1 to Metal3, with every other net held. The masks that change are
  Metal1, Via1, Metal2, Via2 and Metal3; no base layer changes (`make mask-changes`).
- The partition is release 2.1's, and so are the pins, outline and abstract of the block.

| figure | release 2.1 | release 2.1.1 |
| --- | --- | --- |
| setup slack at slow / fast, top | +0.711 / +2.868 ns | +0.708 / +2.868 ns |
| hold slack at slow / fast, top | +0.211 / +0.024 ns | +0.211 / +0.024 ns |
| flat setup at slow / hold at fast | +0.246 / +0.009 ns | +0.246 / +0.009 ns |
| worst path through the new logic, setup at slow / hold at fast | none | +4.677 / +0.274 ns |
| `trig_pulse` port slack at slow, setup / hold | +2.902 / +1.258 ns | +2.901 / +1.259 ns |
| port skew on `clk` / `pclk`, clock slew | 0.297 / 0.431 ns, 129.7 ps | 0.297 / 0.431 ns, 129.7 ps |
| power on the workload | 119.99 mW | 119.99 mW |
| cells added, removed, resized, moved; nets rerouted | | 0, 0, 0, 0; 22 |
| strict antenna deck, gates over 200 | 0 | 0 |

The top's setup at slow loses 3 ps on release 2.1's worst path, from the event queue's `read_pointer[0]` to
`u_pack/pack_data[60]`, where the new wires run beside two of its nets. The thin hold at fast stays where release 2.1
has it (the packer to pair 0 at the top, scan shift in the partition), and no path of the new logic comes near it.
Figures of release 2.1.1 are from the working build's `top-eco-2`, `top-eco-signoff-3` and `eco-paths-1`, which
`make-signoff-6` repeated.

Release 2.1
-----------

Release 2.1 changes the function only in `ID`, which reads 0x4754_0210: the release in bits 15:4 and a metal
revision in bits 3:0, each bit a net from its own tie cell with a tie of the other value beside it (doc/plan.rst,
Metal revision; review row E5). The bench reads the new value on the RTL and both levels' netlists, and review row E3
has its test in `+test=review` (runs/bench_2_1.rst).
What changed:
- Both levels carry islands of 19 spare cells for metal-only changes: 18 in the partition and 45 at the top, every
  logic cell within 240 um of one, every input tied from the island's own ties, the flops clocked from `clk` and off
  the chains (doc/plan.rst, Spare islands; runs/spare_islands_1.rst). The floorplan checks hold the final databases to
  them, and doc/integration.rst lists them.
- Each partition pin's net holds only the pin, a buffer and an antenna diode placed against the edge at the pin, so
  all 196 pins reach their diode and driver on their own layer (`make check-pin-layers`; 32 failed on release 2.0) and
  the abstract's diffusion areas are true (runs/gaillardia_band_antenna_1.rst).
- The top keeps release 2.0's pin positions: all 498 pin shapes of its final database equal release 2.0's. The
  first attempt failed after the tree, because a tree buffer sent off the bank column into the read engine's group
  stood in the banks' halo, off the region's rows, and the legalizer then packed the whole engine against the
  region's edges; such a cell now goes to the region's edge (runs/gaillardia_trg_route_5.rst).
- With true diffusion at every partition pin, the top no longer places diodes by distance at the partition edge
  (367 in the first build of release 2.1): its wires get diodes only from the router's antenna repair and a round at
  a 5% margin of the ratio, as in the partition, which leaves 2 diodes on the 735 nets that reach a partition pin and
  96 in all (456 in release 2.0).
- The flow extracts with sign-off's factors by corner (`EXTRACTION_FACTORS`), and its final report equals sign-off's
  slack on every endpoint of release 2.0 within 0.4 ps. Placement, the tree and global routing repair to margins
  derived from each stage's slack against sign-off's on sign-off's worst endpoints (`make correlation`; doc/plan.rst,
  Repair margins; runs/stage_correlation_1.rst).

| figure | release 2.0 | release 2.1 |
| --- | --- | --- |
| partition cells, synthesized (without buffers and ties) | 32,434 (30,258) | 32,434 (30,258), and 342 spare cells |
| top cells, synthesized (without buffers and ties) | 9,958 (9,581) | 9,994 (9,603), and 855 spare cells |
| whole design, synthesized without buffers and ties | 130,613 | 130,635 |
| partition standard-cell area, final | 468,182 um2 | 474,362 um2 |
| top standard-cell area, final | 350,956 um2 | 367,683 um2 |
| partition and top die | 998,776 and 7,220,445 um2 | unchanged |
| utilization at the floorplan and final, partition | 52.0%, 58.5% | 52.5% (52.0% without the islands), 59.2% |
| utilization at the floorplan and final, top | 48.6%, 51.8% | 49.0% (48.6% without the islands), 52.3% |
| setup slack at slow, partition / top / flat | +0.355 / +0.544 / +0.299 ns | +0.246 / +0.711 / +0.246 ns |
| setup slack at fast, partition / top / flat | +3.089 / +2.743 / +2.621 ns | +3.139 / +2.868 / +2.781 ns |
| hold slack at slow, partition / top / flat | +0.154 / +0.254 / +0.154 ns | +0.158 / +0.211 / +0.158 ns |
| hold slack at fast, partition / top / flat | +0.013 / +0.046 / +0.013 ns | +0.009 / +0.024 / +0.009 ns |
| port skew at slow on `clk` / `pclk` | 0.105 / 0.430 ns | 0.297 / 0.431 ns |
| clock slew at typical | 88.1 ps | 129.7 ps |
| mean register clock arrival on `clk` at slow (insertion delay) | 3.038 ns | 3.163 ns (2.012 ns typical, 1.374 ns fast) |
| static IR drop, partition (VSS / VDD) | 0.074% / 0.069% | 0.079% / 0.067% |
| static IR drop, top (VSS / VDD) | 0.304% / 0.266% | 0.314% / 0.276% |
| power on the workload, partition / block | 22.3 / 114.6 mW | 23.1 / 120.0 mW |
| top pins at release 2.0's positions | all | all |
| antenna diodes at the top (on nets to a partition pin) | 456 (369) | 96 (2) |
| strict antenna deck, gates over 200 (over 220) | 4 (0) | 0 (0) on both levels |

Lower figures:
- The partition's setup falls to +0.246 ns on the FIR coefficient register `g_fir_phase[2].g_fir_tap[1].coefficient[5]`
  into `u_fir/group_sum[215]`: the register's weakest flop drives 119 fF, and repair at global routing stopped at
  +0.235 ns against its margin of 0.35 ns. A trial without islands and with release 2.0's margins gave +0.452 ns on
  the same RTL (runs/gaillardia_band_final_5.rst). The flat setup is this path.
- The partition's hold falls to +0.009 ns in scan shift (`u_fifo/depth[0]` to `u_config/depth_next[0]`). The top's
  falls to +0.024 ns from the packer's `u_pack/pack_data[27]` to pair 0's `u_acq/u_pair0/line_data[27]`: the balance
  passes moved the packer's clock gate up the tree, so its registers are clocked 0.37 ns ahead of pair 0's line
  registers at fast. Global routing read the path at +0.262 ns, above its hold margin of 0.09 ns, so only the route
  ECO saw it, and that mends endpoints under 20 ps (runs/gaillardia_trg_route_5.rst).
- The top's hold at slow falls to +0.211 ns (release 2.0: +0.254 ns) on the read engine's scan path from
  `u_acq/u_read/read_row[8]` to the scan input of `u_acq/u_read/read_bank[0]`: the row register sits behind the row
  clock gate at 2.894 ns, and `read_bank[0]` on an ungated leaf behind three balance stages and a leaf split at
  3.619 ns, with only the flop between them. Hold binds at fast, where the top's worst is the path above.
- Port skew on `clk` rises to 0.297 ns (`u_acq/u_pair0/line_data[33]`), within the 0.5 ns budget, and power by
  5.4 mW, of which 3.0 mW is in the four partitions and much of the rest in the clocks of the 234 spare flops.
- The worst clock slew, 129.7 ps within the 150 ps limit, is at the spare flop `spare_island_3_flop0`, which joined a
  leaf whose delay stage the balance passes then put 627 um away at the centre of the leaf's registers.

Release 2.0
-----------

Release 2.0 changes no function, port or register: the bench of release 1.1 passes on it unchanged, and `ID` still
reads 0x4754_0100 (review row E5).
What changed:
- The event queue is written as release 1.1's ECO patched it, and `+test=align_write` joins both levels' run lists.
  The ECO flow stays in flow/ for the next ECO on a routed top, and `make signoff` runs it once eco/ holds a patch
  and signoff/ the ECO's configuration.
- The FIR and the short filter add the radix-4 rows of each coefficient digit group over all taps of a phase as one
  sum, register the group sums and combine them when rounding (doc/plan.rst, Size; runs/gaillardia_band_area_1.rst).
  A shared carry-save module for both filters was measured and not kept, since the plain group sums are smaller.
- Both outlines are derived by `make derive-outline` from the synthesis after scan replacement (doc/plan.rst,
  Partition outline), and the macro placement takes the logic column and bank column from them.
- The partition's timing repair aims 0.5 ns above the clock (runs/gaillardia_band_final_4.rst).
- At the top, a late clock gate inside a pin channel stays on its branch, the east strip keeps its release 1.0
  width, the pin channels are 77.56 um, and global routing keeps more Metal3 and Metal5 tracks
  (runs/gaillardia_trg_route_2.rst).
- The top's read engine lies in a region of its own east of the bank column, moved north after global placement to
  the core's top edge, with the readout pins above it, and repair at global routing works on every path under
  0.3 ns (doc/plan.rst, Floorplan; runs/gaillardia_trg_route_3.rst).
- An antenna diode sits beside each top gate that a partition output drives from 100 um or more away and beside each
  partition input whose net reaches that far (366), since some of the partition's pins reach their own diode only
  through Metal4 or Metal5 (runs/gaillardia_trg_route_3.rst).

| figure | release 1.1 | release 2.0 |
| --- | --- | --- |
| partition cells, synthesized (without buffers and ties) | 40,416 (37,637) | 32,434 (30,258) |
| top cells, synthesized (without buffers and ties) | 9,958 (9,581) | 9,958 (9,581) |
| whole design, synthesized without buffers and ties | 160,129 | 130,613 |
| partition standard-cell area, final | 507,272 um2 | 468,182 um2 |
| top standard-cell area, final | 342,620 um2 | 350,956 um2 |
| partition die | 2,091.84 x 517.86 um (1,083,280 um2) | 1,971.84 x 506.52 um (998,776 um2) |
| top die | 3,471.36 x 2,169.72 um (7,531,879 um2) | 3,398.88 x 2,124.36 um (7,220,445 um2) |
| utilization at the floorplan and final, partition | 51.9%, 57.7% | 52.0%, 58.5% |
| utilization at the floorplan and final, top | 49.2%, 52.2% | 48.6%, 51.8% |
| setup slack at slow, partition / top | +1.166 / +0.098 ns | +0.355 / +0.544 ns |
| hold slack at fast, partition / top | +0.035 / +0.045 ns | +0.013 / +0.046 ns |
| flat timing of the top with the partitions' netlists, setup at slow / hold at fast | +0.098 / +0.035 ns | +0.299 / +0.013 ns |
| port skew at slow on `clk` / `pclk` | 0.115 / 0.429 ns | 0.105 / 0.430 ns |
| clock slew at typical | 99.6 ps | 88.1 ps |
| mean register clock arrival on `clk` at slow (insertion delay) | 2.845 ns | 3.038 ns |
| static IR drop, partition / top | 0.081% / 0.333% | 0.074% / 0.304% |
| power on the workload, partition / block | 23.4 / 119.1 mW | 22.3 / 114.6 mW |

Release 1.1's figures are those of `band-signoff-4` and `top-eco-signoff-1`, with the clock tree, IR drop and
insertion delay of release 1.0's top (`top-signoff-9`), which its ECO keeps; release 2.0's of
`band-signoff-5` and `top-signoff-12`, with flat timing and clocks by `make check-flat-timing check-flat-clocks` on
them. The partition's setup slack ends 0.81 ns below release 1.0's: its worst paths are the digit-group sums of both
filters, whose group adders follow the row selects in one stage (runs/gaillardia_band_final_4.rst). The top's worst
setup paths are still `rd_ready` into the read engine's entry clock gates, now at +0.544 ns against -0.564 ns before
the engine had its region. The block's power falls by
4.5 mW, mostly in the partitions (4 x 1.1 mW); the 96.0 mW of the eight banks and four FIFO SRAMs is unchanged.

Own checks
----------

| check | command | last result |
| --- | --- | --- |
| withdrawn 1024x64 SRAM in no netlist or floorplan, with a planted case | `make check-withdrawn-shape check-withdrawn-shape-case` | pass (CI, placed partition) |
| withdrawn 1024x64 SRAM in neither level's synthesized or final netlist, floorplan, placed or final database, DEF or GDS, nor in the kit copy and the flow's view lists, with planted cases | `make check-withdrawn-final check-withdrawn-final-case` | pass: none of 19 final and intermediate views of release 2.2 names the shape (`top-route-22`, `band-final-10`) |
| placed partition: macros legal, supplies connected, constraints match, no unconstrained endpoint | `make check-placed check-placed-case` | pass (CI) |
| partition floorplan and scan targets: utilization, keep-outs, pin sides, macro orientation, chains, layers, top outline, spare islands (count, cells, ties, clock, open outputs, off the chains, 240 um reach) | `make check-floorplan check-floorplan-case` | pass on the final partition of `band-final-10`: 52.5% with the islands, 18 islands, every logic cell within 231.57 um of one; the planted case passes (CI) |
| top floorplan and scan targets: utilization, partition stack and channels, bank orientation, pin sides, layers, release 2.0's pin positions, 20 chains, spare islands as in the partition | `make check-top-floorplan check-top-floorplan-case` | pass on the final top of `top-route-22`: 49.0% with the islands, 261 listed pins at release 2.0's layer and position, 20 chains, 45 islands, every logic cell within 233.31 um of one; the planted case (a pin moved 10 um among its faults) passes on it |
| no control output unknown after both resets, four-state Icarus on both levels' netlists | `make check-reset-known check-reset-known-case` | pass on both levels' final netlists (`band-final-10`, `top-route-22`), 621 cycles, none with an unknown control output, `ID` read as 0x4754_0220, `TRIG_CONFIG` 0 after both resets; the planted cut reset is caught |
| scan shift through every chain of both levels, with zeros and ones in every reset stage | `make check-scan-shift check-scan-shift-case` | pass on both levels' final netlists: 20 chains, 10,131 scan flops, 8,530 shift cycles, 10 reset stages, the 234 spare flops on no chain (`top-route-22`) |
| flat timing of the top with each partition's netlist and parasitics, both modes, slow and fast | `make check-flat-timing` | pass: worst setup +0.246 ns (functional, slow), worst hold +0.009 ns (fast) (`top-signoff-15` with `band-signoff-7`) |
| flat clock arrival: partition registers within 0.5 ns of the top's, SRAMs and banks 0.85 ns (slow) and 0.35 ns (fast) ahead | `make check-flat-clocks check-flat-clocks-case` | pass: partitions +0.312 to +0.321 ns (slow) and +0.166 to +0.183 ns (fast) from the top's mean; banks 1.561 and 0.659 ns ahead at least, FIFO SRAMs 1.936 and 0.851 ns (`top-signoff-15`); the planted case passes |
| utilization by the plan's definition at each level and stage | `make report-utilization` | partition 52.5% at the floorplan and 59.2% final (`band-final-10`), top 49.0% and 52.3% (`top-route-22`) |
| both outlines from the synthesis after scan replacement | `make derive-outline` | partition 1,971.84 x 506.52 um at 52.0%, top 3,398.88 x 2,124.36 um at 48.6% (the outlines in flow/ and the die-area goals) |
| hand-off views: each abstract's pins, obstructions and supply layer; each SDC read back at its corner without the sign-off scripts, port slacks equal to sign-off's | `make lef sdc check-handoff-case` | pass on release 2.2's views (`make-signoff-7`): both abstracts, all twelve SDC files with every port slack within 0.5 ps of sign-off's, every planted fault caught |
| `ID`'s revision field on the top's final database and netlist: each bit's tie and value against the RTL, its supplies, its partner of the other value within 10 um, its path into `read_data` | `make check-revision check-revision-case` | pass on `top-route-22`: four bits of 0, partners 3.78 to 6.66 um away; a wrong value, a tie off its ground, a distant and a missing partner each caught |
| partition pins: highest layer from each signal pin to its diode and driver | `make check-pin-layers` | pass on `band-final-10`: all 196 pins on Metal3; release 2.0's partition fails it (32 pins) |
| with an ECO in eco/, the masks that it changes: every GDS layer and datatype of the release's top against the ECO's, failing on any base layer | `make mask-changes mask-changes-case` | not run on release 2.2, which has no ECO; release 2.1.1 passed in `make-signoff-6`: Metal1, Via1, Metal2, Via2 and Metal3 changed, 0 of 38 base layers; planted metal, base, cell and instance changes each reported |
| with an ECO in eco/, the own checks on the ECO top, with the expected `ID` and island rules from the patched source and the edit list | `make eco-own-checks eco-check-cases eco-electrical-case` | not run on release 2.2; release 2.1.1 passed in `make-signoff-6`: all ten checks, `ID` 0x4754_0211, `TRIG_CONFIG` 0 after both resets, 8 spares taken; the old revision value, the taken flop's reset on its tie, an untaken spare off its tie and a ninth load before routing each caught |
| each estimate stage's slack against sign-off's on sign-off's 100 worst setup and hold endpoints, and the margins that follow | `make correlation` | release 2.0, the 2.1 partition and the released 2.1 top in runs/stage_correlation_1.rst |

Targets and results
-------------------

| target | specification | result | run |
| --- | --- | --- | --- |
| sample clock at slow, 1.08 V, 125 C | 8.695 ns | setup slack: partition +0.246 ns, top +0.797 ns, flat +0.246 ns | `band-signoff-7`, `top-signoff-15` |
| hold at slow and fast | 50 ps uncertainty, slack >= 0 | partition +0.009 ns, top +0.093 ns, flat +0.009 ns, all at fast | `band-signoff-7`, `top-signoff-15` |
| port skew and clock slew | registers on port paths within 0.5 ns (`clk`) and 0.6 ns (`pclk`) of the mean, slew at most 150 ps at typical | 0.185 ns on `clk` (153 registers), 0.433 ns on `pclk` (64), 120.3 ps | `top-signoff-15` |
| throughput | one line per clock | 1000 lines per 1,000 cycles | bench `+test=workload` |
| acquisition capacity | 4,096 lines | 4,096 | bench `+test=capture` |
| readout latency | at most 5 cycles | 4 | bench `+test=capture` |
| reconstructed output latency | at most 24 + D cycles | 19 + D | bench `+test=latency` |
| trigger latency | within 16 cycles | 12 | bench `+test=latency` |
| partition size | estimate 18,000 cells, ceiling 36,000 | 32,434 synthesized (30,258 without buffers and ties) at `TAPS_PER_PHASE` = 3, and 342 spare cells; doc/plan.rst, Size, gives the cause | `band-signoff-7` |
| top size | estimate 10,000 cells | 9,980 synthesized (9,585 without buffers and ties), and 855 spare cells | `top-signoff-15` |
| whole design | estimate 82,000 cells | 130,617 without buffers and ties over all levels | `top-signoff-15` |
| outline | 1.6:1, west to east; at most 1,090,000 and 7,560,000 um2 | partition 1,971.84 x 506.52 um (998,776 um2), top 3,398.88 x 2,124.36 um (7,220,445 um2, 1.60:1), each within its derived goal | `band-signoff-7`, `top-signoff-15` |
| utilization | 52% partition, 50% top, at start | 52.5% and 49.0% at the floorplan with the spare islands (52.0% and 48.6% without), 59.2% and 52.3% final | `band-final-10`, `top-route-22` |
| channels between partitions | at most 40 um | 30.24 um | `top-route-22` |
| static IR drop | 3% in all, 1.0% partition, 2.0% top | partition 0.079%, top 0.257% on VSS and 0.245% on VDD, fed at the TopMetal2 strap ends | `band-signoff-7`, `top-signoff-15` |
| withdrawn 1024x64 SRAM | in no netlist or floorplan | in none of release 2.2's 19 final and intermediate views | `make check-withdrawn-final` on `top-route-22` |
| function checks | bench, coverage 90%, mutants 26/30 and 14/20 | bench passes on the RTL and both levels' netlists, coverage 100% lines and branches, mutants 29 of 30 and 19 of 20 in the partition, 28 of 30 and 19 of 20 at the top | `band-signoff-7`, `top-signoff-15` |

Power on the workload is 23.1 mW for the partition (`band-signoff-7`) and 119.8 mW for the block (`top-signoff-15`),
an estimate that counts each partition by its own run and each SRAM by its Liberty view.

Known limits
------------

- The strict antenna deck, the stricter reading of the kit's deck in 'signoff help closing', is run by hand and is
  not part of sign-off. It finds no gate over the ratio of 200 in the partition (`band-strict-4`), and at the top two
  gate shapes of one flop, `u_acq/u_pair2/read_data[26]`, at 200.36 and none over 220 (`top-antenna-12`).
- The repair margins are derived from release 2.0's stage correlation. Release 2.1's own correlation gives larger ones
  in the partition (0.45, 0.75 and 0.75 ns of setup, 0.05 ns of hold), driven by one net that global routing
  estimated on Metal5, and at release 2.1's top setup margins below those built (0.55, 0.70 and 0.65 ns) but 0.18 ns
  of hold against 0.09 ns, driven by pin channel registers that take the packer's or a bank's data and read up to
  0.24 ns better at global routing. They are not built until those causes are known (runs/stage_correlation_1.rst).
- The partition's setup (+0.246 ns) and hold (+0.009 ns) end below release 2.0's, on the paths that release 2.1's
  note names.
- The partition's pin cells are not packed beside their pins again after global routing, which a trial needed for one
  pin (`band-antenna-1`). `make check-pin-layers` shows such a pin; release 2.1's partition has none.
- At the top the spare flops leave `clk` while the tree is built and each joins the nearest ungated leaf afterwards,
  since on `clk` they stretched the root tree and delayed every register by 0.7 ns (`top-spares-1`).
- The top's read engine region is found from the banks and rows, but its first form is the whole east strip, since
  the global placer counts some 180,000 um2 of fixed area in any region and diverges in a smaller one; the engine is
  moved north as it lies afterwards (doc/plan.rst, Floorplan).
- The top's ECO after routing mends hold with delay cells in two rounds; a miss that a third rerouting would cause is
  not looked for, and sign-off is the check.
- Each hand-off SDC holds plain port budgets for one corner, referred to the mean register arrival of the top; a chip
  tree that clocks the block differently must shift them.
- The partition's synthesized size is 1.7 times the requirements' estimate, inside the specification's ceiling
  (doc/plan.rst, Size).
- Parts of releases 1.0, 1.1 and 2.0 all read `ID` 0x4754_0100, so software cannot tell them apart by the register
  and applies release 1.0's rule for `TRIG_ALIGN` to them.
- Parts before release 2.2 can complete a read that `rst_n` cuts after its acknowledge with `pslverr` low and
  `prdata` 0; software that resets the sample domain while it reads must treat such a word as unknown on them.
- In release 2.1.1 the `PULSE_OFF` register is a spare flop off the scan chains, so a pattern set that does not load
  it by a register write cannot set it; its eight cells hold 52 of the top's 98,246 stuck-at fault sites. Release
  2.2 synthesizes it with the other `TRIG_CONFIG` bits, on a chain.
- The ECO's sign-off configuration holds the layers that it must not change under `[frozen]` `layers` (Via3 to
  TopMetal2), since sign-off reads that list as the layers kept; the changed layers are the mask report's.
- The bench runs `pclk` at 20 ns, as sign-off does. With `+pclk_ns=50`, `reset_alone` and `reset_both` fail in the
  bench's own timing (a wait counted in `clk` cycles and a spanning check that a whole minimum reset inside one
  access trips), not in the design; slower `pclk` periods are not simulated (runs/bench_2_2.rst).
- Mutants that survive the bench: in the partition the trigger mixer's offset add and the FIFO's read enable reset,
  as in release 1.0; at the top one bit of a FIR row in partition 3 whose sample is always zero, one bit that a
  compare never reads, and the band sum's valid reset (runs/gaillardia_trg_mutants_1.rst). No case can reach them.

Layout of the repository
------------------------

| folder | contents |
| --- | --- |
| rtl/ | SystemVerilog: common wrappers and package, the partition, the top |
| tb/ | the self-checking top-level testbench; tb/pending would list its open misses, and there are none |
| eco/ | the RTL and bench patches and the layout edit list of a change made on the routed top; release_2_1_1/ keeps release 2.1.1's, with its sign-off configuration, which run at commit dbf9622 |
| model/ | the bit-accurate reference model and the generator of tests/cases/ |
| tests/cases/ | vectors generated by the model, and inputs of the project's own checks |
| constraints/ | SDC by level and mode (`func`, `scan_shift`) |
| flow/ | OpenROAD-flow-scripts configuration and Tcl hooks of each level, the ECO flow, and the kit setup |
| scripts/ | the project's own checks, the outline derivation, the hand-off generators and the CI steps |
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
| `make ci` | the test command: function checks of both levels with coverage and mutants, the partition through global placement, early sign-off of both levels, and the floorplan and scan target checks |
| `make model` | the reference model's self-tests and the comparison of tests/cases/ with fresh vectors |
| `make bench` | the testbench runs on the RTL, as sign-off runs them |
| `make place` | both levels through placement |
| `make derive-outline` | both outlines from the partition's and the top's first floorplans |
| `make signoff` | both levels to GDS from a clean checkout, and an ECO once eco/ holds a patch, `signoff` on every level, then the own checks on the final databases; verdicts in build/verdicts |
| `make eco-layout` | once eco/ holds a patch: the metal-only ECO on the routed top, with the patched source and its synthesis, the edit list applied with each cut pin's stub pruned, the electrical checks before routing, the ECO's nets routed alone with every other net held, and the final views |
| `make mask-changes` | with an ECO, every GDS layer and datatype with its changed shapes between the release's top and the ECO's; fails on any base layer (`make mask-changes-case` plants metal and base changes) |
| `make eco-own-checks eco-check-cases` | with an ECO, the own checks on its final views, and the planted cases of those that read its source and edit list |
| `make gds lef lib netlist spef sdc` | the hand-off views in build/handoff: GDS, abstract, Liberty and SPEF at slow, typical and fast, the netlist, and an SDC for each mode and corner |
| `make power-sources` | rewrites the top's feed points at the end of its sign-off configuration from its floorplan |
| `make spare-islands-table` | the places of both levels' spare islands, as the integration notes list them |
| `make correlation` | each estimate stage's slack on sign-off's worst endpoints, and the repair margins derived from it |
| `make check-revision` | the metal revision field of `ID` on the top's final database and netlist |
| `make check-pin-layers` | the highest layer between each partition pin and its diode and driver |

`build/` holds every output and is never committed.
