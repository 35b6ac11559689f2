run,date,commit,level,stage reached,WNS ns,TNS ns,hold WNS ns,overflow,DRC count,cell area um2,utilization %,note
band-place-1,2026-12-23,4423f4a,gaillardia_band,3_place,0.55,0.00,,,,615215,53,outline 2490.72 x 551.88; check_placed failed on 4824 open supply pins of placement buffers
band-place-2,2026-12-23,75dcaae,gaillardia_band,3_place,-0.63,-1.79,,,,431288,56,outline 2007.36 x 487.62 after the product rework; FIR half_sum paths behind sg13g2_buf_1 fanout trees
band-place-3,2026-12-23,d986609,gaillardia_band,3_place,1.24,0.00,,,,465508,60,outline 1960.32 x 498.96; carry-save sums raised the cell area 11% so the floorplan started at 58%
band-place-4,2026-12-23,eab2f20,gaillardia_band,3_place,1.25,0.00,,,,464579,54,outline 2091.84 x 517.86 (RTL e41309b); 51.9% at the floorplan; setup repair before legalization
band-cts-1,2026-12-23,eab2f20,gaillardia_band,4_cts,1.23,0.00,0.03,,,500273,57,SRAM on its own branch from the root: 1.60 ns ahead at slow and 0.63 ns at fast
top-place-1,2026-12-23,c90b90c,gaillardia_trg,3_place,-0.02,-0.03,-0.55,,,269222,49.7,die 3471.36 x 2169.72 on the partition views of band-place-4 (3_place); bank input hold left for the clock tree
top-cts-1,2026-12-23,c90b90c,gaillardia_trg,4_1_cts (failed),,,,,,,,legalization after the tree failed on 167 cells (DPL-0036): leaf buffers and dummy loads of the pair registers outside their fences
top-cts-2,2026-12-23,c90b90c,gaillardia_trg,4_cts,-1.77,-13.92,0.03,,,,,tree balanced against the partition views' 3.6 ns clock tree path: 4 ns of delay buffers ahead of the registers; 2762 hold buffers
top-cts-3,2026-12-23,e134907,gaillardia_trg,4_cts,0.22,0.00,-0.03,,,321357,51.4,macro insertion delays left out; banks 1.49 ns ahead of the registers at slow and 0.54 ns at fast; 468 hold buffers
top-cts-4,2026-12-23,40336de,gaillardia_trg,4_cts,0.03,0.00,0.03,,,320817,51.4,rebuilt on newer RTL with the partition views copied aside; banks 1.63 ns ahead at slow and 0.64 ns at fast; 459 hold buffers
top-grt-1,2026-12-23,c90b90c,gaillardia_trg,5_1_grt (failed),,,,,,,,one hold buffer at a bank pin could not be legalized with the fences up (DPL-0036)
top-grt-2,2026-12-23,40336de,gaillardia_trg,5_1_grt,-0.01,-0.01,-0.24,0,,323537,51.5,fences removed before global routing; 0 overflow; 364 antenna violations repaired to 0; gated-branch skew leaves hold misses
band-final-1,2026-12-23,d6616eb,gaillardia_band,6_final,1.24,0.00,0.04,0,0,502860,57,clean export of HEAD; sign-off timing and layout checks: setup 0.836 ns and hold 0.039 ns extracted; two lt_data flops at 308.5 and 301.1 fF against 300 fF
top-route-1,2026-12-23,40336de,gaillardia_trg,6_final (GDS merge failed),0.21,0.00,-0.06,0,0,324065,51.5,routed clean (0 router violations, 0 antenna); extracted slack at slow; 4 hold misses; VDD drop 2.36% in the flow's estimate; no partition GDS yet
band-final-2,2026-12-23,cea2dc9,gaillardia_band,6_final,1.27,0.00,0.020,0,0,503000,57,repair with 20% capacitance and slew margin; sign-off setup 1.018 ns and hold 0.020 ns; lt_data[3] flop still 300.6 fF against 300 fF over a 1055 um wire
top-route-2,2026-12-23,0c4c467,gaillardia_trg,6_final (GDS merge needs the partition GDS),0.25,0.00,-0.09,0,0,326240,51.6,hold margin 0.08: 582 + 73 hold buffers; the scan path into pair 1 still misses by 92 ps and the band 0 capture by up to 33 ps on the partition's placed views
band-final-3,2026-12-23,e4c5d33,gaillardia_band,6_final,1.36,0.00,0.032,0,0,506170,58,placed wires capped at 600 um (169 buffers on 146 nets); sign-off timing and layout checks all pass: setup 1.106 ns and hold 0.032 ns extracted
band-signoff-1,2026-12-23,cea2dc9,gaillardia_band,sign-off (band-final-2),1.018,0.00,0.020,0,0,502995,57.2,whole run; one output load 300.6 fF over 300; drc lvs record passed once their pending rows went
band-signoff-2,2026-12-23,e4c5d33,gaillardia_band,sign-off (band-final-3),1.106,0.00,0.032,0,0,506167,57.5,whole run SIGNOFF PASS
top-signoff-1,2026-12-23,0c4c467,gaillardia_trg,sign-off (top-route-2),0.081,,-0.914,0,0,326240,51.6,run in parts; hold at partition inputs and port skew from placed partition views without clock latency; 22 loads over 300 fF
band-final-4,2026-12-24,5532bc2,gaillardia_band,6_final,1.36,0.00,0.032,0,0,506170,58,clean checkout and empty build folder; same database as band-final-3 in 21 minutes on eight threads
band-signoff-3,2026-12-24,5532bc2,gaillardia_band,sign-off (band-final-4),1.106,0.00,0.032,0,0,506167,57.5,whole run SIGNOFF PASS; views rewritten with the registers' mean latency (1.989 ns slow)
top-cts-5,2026-12-24,4c98e4f,gaillardia_trg,4_cts,,,,,,,,routed partition views; partitions 0.001 ns before the top's registers at slow and 0.042 at fast; 351 hold buffers
top-route-3,2026-12-24,4c98e4f,gaillardia_trg,6_final,0.19,0.00,,0,0,341858,52.1,rebuilt from synthesis against the routed partition; 21 minutes to GDS on eight threads
top-signoff-2,2026-12-24,4c98e4f,gaillardia_trg,sign-off (top-route-3),-0.016,,0.016,0,0,341858,52.1,whole run; hold clocks macros pass; setup on rd_ready into two clock gates and one output load 313.6 fF left; IR 0.44% at the strap ends
top-route-4,2026-12-24,a2350ac,gaillardia_trg,6_final,0.59,0.00,,0,0,341960,52.1,sizing ECO in the routing session: 20 cells resized and 62 nets routed again; extraction there dropped the router's min-area patches
top-signoff-3,2026-12-24,a2350ac,gaillardia_trg,sign-off (top-route-4),0.424,,0.014,0,16240,341960,52.1,whole run; timing and loads pass; 8412 Metal2 min-area router faults and 12903 M2.d DRC faults from the dropped patches
top-route-5,2026-12-24,25c7f67,gaillardia_trg,6_final,0.49,0.00,,0,0,341920,52.1,sizing ECO probed on a copy in its own session: 9 cells resized and 23 nets routed again without violations
top-signoff-4,2026-12-24,25c7f67,gaillardia_trg,sign-off (top-route-5),0.314,,0.016,0,0,341920,52.1,whole run SIGNOFF PASS; port skew 0.430 ns; clock slew 105.8 ps; IR 0.44% at the strap ends; 119.5 mW
make-signoff-1,2026-12-24,25c7f67,both,sign-off (clean checkout),0.314,,0.016,0,0,,,band and top SIGNOFF PASS and all own checks pass in 93 minutes from an empty build folder
top-antenna-1,2026-12-24,25c7f67,gaillardia_trg,5_1_grt (failed),,,,1,,,,786 boundary antenna diodes from an uncommitted hook; incremental global route overflowed after hold repair; not adopted
top-antenna-2,2026-12-24,25c7f67,gaillardia_trg,sign-off (6_final),,,,3,0,,,374 diodes on long boundary nets with -allow_congestion; strict deck 4 gates over the limit; one load 302 fF over the sign-off limit above the Liberty one
top-route-6,2026-12-24,075cad8,gaillardia_trg,6_final,0.69,0.00,,3,0,346640,52.1,boundary antenna diodes and the ECO probe holding loads to 300 fF (39 cells resized); strict antenna deck 4 gates over the limit (worst 314)
top-signoff-6,2026-12-24,075cad8,gaillardia_trg,sign-off (top-route-6),0.497,,0.049,3,0,346640,52.1,whole run SIGNOFF PASS; port skew 0.429 ns; clock slew 90.9 ps; IR 0.44%; 119.5 mW
band-final-5,2026-12-24,e176297,gaillardia_band,6_final,1.42,0.00,,0,0,507272,57.7,from global routing of band-final-4 with an antenna diode beside each of the 196 signal pins; abstract with pin antenna areas
band-signoff-4,2026-12-24,e176297,gaillardia_band,sign-off (band-final-5),1.166,0.00,0.035,0,0,507272,57.7,whole run SIGNOFF PASS with the outline goal; views 1.994 ns mean latency at slow
top-route-7,2026-12-24,2228309,gaillardia_trg,6_final,0.38,0.00,,0,0,340020,,no diodes by length and no -allow_congestion (0 overflow); SDC read after the last clock edit; late gates moved again; strict antenna deck 5 gates at 204.9 to 207.1 (top-antenna-3)
top-signoff-7,2026-12-24,2228309,gaillardia_trg,sign-off (top-route-7),0.411,,-0.028,0,0,340020,,SIGNOFF FAIL on hold alone at three pin-channel registers of bank pair 1; register clock skew 0.529 ns against 1.224
top-route-8,2026-12-24,6bc880b,gaillardia_trg,5_2_route (stopped),,,,0,,,,ECO with one hold round: 6 delay cells; the probe then read read_data[27] at -0.016 ns after rerouting; stopped before sign-off
top-route-9,2026-12-24,6bc880b,gaillardia_trg,6_final,0.38,0.00,,0,0,340138,,ECO in two rounds: 60 cells resized and 7 hold delay cells; 89 antenna diodes by the top's repair; strict antenna deck 5 gates at 204.9 to 207.1 (top-antenna-4)
top-signoff-8,2026-12-24,6bc880b,gaillardia_trg,sign-off (top-route-9),0.393,,0.043,0,0,340138,,lvs failed: the first GDS merge read the technology LEF by a moved variant path and lost 225073 via shapes; merged again
top-signoff-9,2026-12-24,6bc880b,gaillardia_trg,sign-off (top-route-9),0.393,,0.043,0,0,340138,,whole run SIGNOFF PASS with the outline goal; port skew 0.429 ns; clock slew 99.6 ps; IR 0.33%; 119.1 mW
band-size-1,2026-12-24,e176297,gaillardia_band,synthesis (filter modules alone),,,,,,,,Yosys on crossover_fir and short_filter with the flow's settings, as mapped and with extract_fa; 2326 and 1310 adders at about 5 gates each; not a flow run
top-antenna-3,2026-12-24,2228309,gaillardia_trg,strict antenna deck (top-route-7 GDS),,,,,,,,run-time strict copy of the kit's antenna deck: 5 gates on 2 nets with cumulative ratios 204.9 and 207.1 (4 gates up to 356 on top-route-6)
top-antenna-4,2026-12-24,6bc880b,gaillardia_trg,strict antenna deck (top-route-9 GDS),,,,,,,,5 gates on 2 nets: bank u_pair3/u_bank_low data input 207.1 and the repeater after lt_data3[13] 204.9; none over 220
make-signoff-2,2026-12-24,3932ffe,both,sign-off (clean checkout),0.393,,0.043,0,0,,,band and top SIGNOFF PASS with the outline goals and all own checks pass in 131 minutes from an empty build folder; same databases as band-final-5 and top-route-9; release 1.0
top-eco-1,2026-12-24,3292fb7,gaillardia_trg,ECO stage (release top-route-9),,,,,,,,first patch and nets matched by random patterns: 296 cells; equivalence fails on 157 registers
top-eco-2,2026-12-24,6736fd6,gaillardia_trg,ECO stage (release top-route-9),-0.856,,0.045,,,,,gate-for-gate matching: 387 cells; two carry chains in series miss setup at the probe
top-eco-3,2026-12-24,6736fd6,gaillardia_trg,ECO stage and sign-off without function,0.384,,0.045,,0,,,one 13-bit carry chain: 270 cells; equivalence and frozen pass; 15 pins over fanout 8
top-eco-4,2026-12-24,bbbc2bf,gaillardia_trg,ECO stage (release top-route-9),0.098,,0.045,,0,342620,,fanout repaired on the touched nets: 291 cells added; 20 removed; 0 moved; 424 nets routed again; 0 router and antenna violations
top-eco-signoff-1,2026-12-24,bbbc2bf,gaillardia_trg_eco,sign-off (top-eco-4),0.098,,0.045,0,0,342620,,whole run --record SIGNOFF PASS; frozen and goals pass; 742 nets rerouted; all own checks pass on the ECO database
top-eco-bench-2,2026-12-24,d061292,gaillardia_trg_eco,bench and gate simulation (top-eco-4),,,,,,,,design 14/14; bench 16/16 with case align_wrap added to +test=align_write; gatesim 24/24 on the ECO netlist
make-signoff-3,2026-12-24,dad6e16,all,sign-off (clean checkout),0.098,,0.045,0,0,342620,,band; top and ECO top SIGNOFF PASS and all own checks pass on both top databases in 148 minutes from an empty build folder; databases identical to band-final-5; top-route-9 and top-eco-4; hand-off of release 1.1 complete (12 SDC read back); release 1.1
band-area-1,2026-12-25,6ff633b,gaillardia_band,3_place,0.70,0.00,,,,536721,51.3,baseline of the filter area work; synthesis 34619 cells (32255 without buffers and ties); 514270 um2; 1908 flops; worst path in the FIR
band-area-2,2026-12-25,6ff633b,gaillardia_band,1_synth,,,,,,503460,,variant not committed: short filter through a row-form carry-save module; 34054 cells (31912); short filter 11046 to 10481 cells with 16 more flops
band-area-3,2026-12-25,6ff633b,gaillardia_band,1_synth,,,,,,535970,,variant not committed: FIR group sums through the row-form carry-save module; 39074 cells (36672); FIR 17481 to 21813 cells
band-area-4,2026-12-25,6ff633b,gaillardia_band,1_synth,,,,,,517009,,variant not committed: FIR group sums through a column-form carry-save module; 36982 cells (34376); FIR 17481 to 19721 cells
band-area-5,2026-12-25,6ff633b,gaillardia_band,1_synth,,,,,,490603,,variant not committed: short filter through the column-form carry-save module; 32844 cells (30710); short filter 9271 cells
band-area-6,2026-12-25,6ff633b,gaillardia_band,1_synth,,,,,,501739,,variant not committed: short filter in two digit groups through the row-form module; 34341 cells (32142)
band-area-7,2026-12-25,6ff633b,gaillardia_band,1_synth,,,,,,493480,,variant not committed: short filter in two digit groups through the column-form module; 33516 cells (31226)
band-area-8,2026-12-25,fc774bb,gaillardia_band,3_place,0.88,0.00,,,,523195,50.0,adopted: short filter in two digit groups as plain sums; 32435 cells (30260); 496146 um2; 1876 flops; short filter 8862 cells; placed on the same logic before unused declarations were removed
band-area-9,2026-12-25,6ff633b,gaillardia_band,1_synth,,,,,,504748,,variant not committed: short filter in four one-digit groups; 32873 cells (30729); 334 filter flops
band-area-10,2026-12-25,6ff633b,gaillardia_band,1_synth,,,,,,488456,,variant not committed: short filter as one group of four digits; 32056 cells (29902)
band-area-11,2026-12-25,6ff633b,gaillardia_band,3_place,0.30,0.00,,,,518619,49.5,variant not committed: whole short filter phase sum in the first stage; 31934 cells (29797); setup falls to 0.30 ns (short filter 0.386 ns) so not adopted
band-final-6,2026-12-25,3869a7c,gaillardia_band,6_final,0.66,0.00,,0,0,574357,58,trial of the digit-group FIR alone on the first derived outline (2011.68 x 510.30 um); route clean; superseded by the two-group short filter
band-final-7,2026-12-25,6b04d56,gaillardia_band,6_final,0.21,0.00,,0,0,562573,58,release 2.0 RTL on the derived outline (1971.84 x 506.52 um); route clean; worst path FIR coefficient to group_sum
band-slack-1,2026-12-25,6b04d56,gaillardia_band,sign-off slack only (band-final-7),-0.117,-0.183,0.011,,,,,slack FAIL: 4 of 3839 endpoints miss at slow; coefficient[5] of FIR phase 1 tap 2 to group_sum[130]; 0.33 ns below the flow's final report
band-final-8,2026-12-25,e6fa6d0,gaillardia_band,6_final,0.62,0.00,,0,0,564449,59,release 2.0 RTL on the derived outline with timing repair 0.5 ns above the clock after the tree and global routing; 196 of 196 pins with a diode
band-signoff-5,2026-12-25,e6fa6d0,gaillardia_band,sign-off (band-final-8),0.355,0.00,0.013,0,0,468182,,whole run --record SIGNOFF PASS (29 passed) with both outline goals; 22.34 mW; 13 minutes
top-route-10,2026-12-25,bb4ba60,gaillardia_trg,4_1_cts (failed),,,,,,,,release 2.0 top on the routed partition of band-final-8; DPL-0036 after the last late-gate pass: the buffers of two gates in pair 1's pin channel found no legal site
top-route-11,2026-12-25,74daa8e,gaillardia_trg,5_1_grt (stopped),,,,,,,,late gates inside pin channels left on their branch (tree passes); global routing still overflowing after more than 100 extra rounds; stopped
top-grt-1,2026-12-25,74daa8e,gaillardia_trg,global route alone (top-route-11 tree),,,,53,,,,five rounds with -allow_congestion: 53 overflows on Metal3 and Metal5 over the bank column; release 1.0's tree database gives 2 under the same script; 484 event-queue cells east of the banks and 147 nets across the bank column against fewer than 20 and 98 in release 1.0
top-grt-2,2026-12-25,44b7dc4,gaillardia_trg,global route alone (east strip at 245.12 um),,,,51,,,,five rounds with -allow_congestion on the new tree database: 51 overflows at the west end of pair 1's pin channel and the east end of pair 2's; the full global route had not converged after 80 rounds and was stopped; 21 event-queue cells east of the banks and 126 nets across the column
top-grt-3,2026-12-25,44b7dc4,gaillardia_trg,global route alone (Metal3 0.4 and Metal5 0.05),,,,6,,,,rounds of 10 iterations with -allow_congestion on the tree database of top-grt-2: 6 overflows (1 on Metal3 and 5 on Metal5) in under three minutes
top-route-12,2026-12-25,bfffc7c,gaillardia_trg,5_1_grt (failed),,,,7,,,,east strip at 245.12 um and Metal3/Metal5 adjustments 0.4/0.05: global routing ends with 7 overflows in 347 s; the incremental routing after repair_design stops with GRT-0232
top-route-13,2026-12-25,2133135,gaillardia_trg,5_1_grt (failed),,,,7,,,,repairs at global routing left out: the power-recovery pass's incremental routing still stops on the 7 overflows (GRT-0116)
top-route-14,2026-12-25,b31574b,gaillardia_trg,5_2_route (stopped),,,,0,,,,pin channels 77.56 um: global routing without overflow in 18 s; with its repairs left out the worst setup there was -1.17 ns (rd_ready into the read engine's queue); stopped in detailed routing
top-route-15,2026-12-25,0aea319,gaillardia_trg,6_final,-0.13,,,0,0,,,pin channels 77.56 um with the repairs at global routing: no overflow; route clean; ECO 52 cells resized and 2 hold delay cells; worst path rd_ready into an entry clock gate of the read engine
top-signoff-10,2026-12-25,0aea319,gaillardia_trg,sign-off (top-route-15; stopped before drc),-0.564,,,0,,,,slack FAIL rd_ready to u_acq/u_read/gen_entry[1].u_entry_gate (1 endpoint); clocks FAIL port skew 1.274 ns at slow (65 of 153 port registers over; rd_data registers at 4.579 ns against a mean of 3.304); readout pins had spread over the logic column
top-route-16,2026-12-25,e06f111,gaillardia_trg,5_1_grt (stopped),-1.14,,,0,,,,readout pins limited to east of the bank column: no overflow; but the read engine's queue and entry gates stayed in the logic column (x 2203 to 2273 um) and rd_ready reached them 1.14 ns late at global routing; stopped and the limit taken back
top-antenna-5,2026-12-25,0aea319,gaillardia_trg,strict antenna deck (top-route-15 GDS),,,,,,,,15 gates over the ratio of 200 in 15 minutes; 9 over 220 (462.6 on four gates at x 2013 y 1365 to 1371 um; 256.0 on two at x 1988 y 1898; 245.1 on three at x 2023 y 636); 6 between 200 and 220; on a top that does not sign off
top-place-2,2026-12-25,99f374f,gaillardia_trg,3_5_place_dp (failed),,,,,,,,read engine in an inclusive region of the rows east of the bank column and readout pins over it: global placement converged; detailed placement failed (DPL-0036) on 24 u_pack and 3 event-queue registers that the bank column sent east into the region
top-place-3,2026-12-25,99f374f,gaillardia_trg,5_1_grt,0.09,,,0,,,,region the whole east strip to the core's top edge: rd_ready to the entry gates +0.117 ns at global routing; port registers within 0.244 ns of their mean at slow; the engine's control sat at y 1190 to 1230 um, 930 um south of rd_ready's pin
top-place-4,2026-12-25,99f374f,gaillardia_trg,3_3_place_gp (failed),,,,,,,,region over the rows east of the top pair (582 um): global placement diverged (GPL-0305)
top-place-5,2026-12-25,99f374f,gaillardia_trg,3_3_place_gp (failed),,,,,,,,region over the rows east of the two upper pairs (862 um): GPL-0301 utilization 249.6% (181629 um2 of fixed area counted in the region)
top-cts-6,2026-12-25,99f374f,gaillardia_trg,4_1_cts (failed),,,,,,,,whole strip for global placement then the engine moved 347.76 um north and the region shrunk to y >= 1156.68 um; after the tree the region was made over every engine cell and reached y = 378 um; DPL-0036 on two u_pack registers
top-route-17,2026-12-25,dfda892,gaillardia_trg,6_final,0.32,,,0,0,,,region remade after the tree over the cells in its rows; repair margin 0.3 ns at global routing; 351 boundary antenna diodes; rd_ready to the entry gates +0.410 ns and port registers within 0.169 ns at global routing; route clean; ECO 108 cells resized
top-signoff-11,2026-12-25,dfda892,gaillardia_trg,sign-off (top-route-17),0.297,,0.054,0,0,349192,,slack and port skew pass; electrical FAIL slew on 8 bank data pins (worst pair 3 low bank A_DIN[63] 1.042 ns against 0.595) whose buffers were sent west beside the region; DRC and LVS pass; IR 0.272%; 114.48 mW
top-antenna-6,2026-12-25,dfda892,gaillardia_trg,strict antenna deck (top-route-17 GDS),,,,,,,,4 gates over the ratio of 200 and none over 220: 200.5 on two gates inside partition 0 at x 1545 y 459 to 460 um and 200.2 on two at x 2570 y 781 to 783 um
top-route-18,2026-12-25,74b54a1,gaillardia_trg,6_final,0.32,,,0,0,,,cells sent east beside the region join the engine's group: the bank write buffers sit at the banks' east ends; rd_ready to the entry gates +0.428 ns and port registers within 0.154 ns at global routing; 366 boundary diodes; route clean; ECO 51 cells resized and 1 hold delay cell; its merge first ran in a trial folder whose relative LEF paths missed the cell library and was made again in the build folder
top-signoff-12,2026-12-25,74b54a1,gaillardia_trg,sign-off (top-route-18),0.544,0.00,0.046,0,0,350962,,whole run --record SIGNOFF PASS (30 passed) with the die-area goal met; 114.58 mW; 20 minutes; a first attempt read the trial folder's merged GDS (246715 Metal1 faults in one deck) and was stopped
top-antenna-7,2026-12-25,74b54a1,gaillardia_trg,strict antenna deck (top-route-18 GDS),,,,,,,,4 gates over the ratio of 200 and none over 220: 205.8 on two gates at x 2581 y 781 to 783 um and 200.5 on two inside partition 0 at x 1545 y 459 to 460 um
make-signoff-4,2026-12-25,07b5cba,both,make signoff in a clean clone (empty build and HOME),0.544,0.00,0.046,0,0,,,SIGNOFF PASS on both levels with the lock and record checks; every own check passes; 114 minutes; final databases and netlists equal the working build's; hand-off views written and read back (12 SDC files within 0.1 ps of sign-off)
bench-2-1-1,2026-12-25,aa17039,gaillardia_trg,design and bench,,,,,,,,design 14/14; bench 16/16 with ID 0x4754_0210 and the E3 case in +test=review (overflow pulsed at A-1 A A+1 of a CLEAR: STATUS 0x01 0x21 0x21); review run 32929 cycles
bench-2-1-2,2026-12-25,aa17039,gaillardia_band,design and bench,,,,,,,,design 14/14; bench 15/15 in place as u_band0 to u_band3
bench-2-1-3,2026-12-25,aa17039,gaillardia_trg,coverage and mutants,,,,,,,,coverage 914/914 lines and 326/326 branches; mutants 28/30 and 19/20; survivors 6 19 102 as in release 2.0
bench-2-1-4,2026-12-25,aa17039,gaillardia_band,coverage and mutants,,,,,,,,coverage 414/414 lines and 122/122 branches; mutants 29/30 and 19/20; survivors 30 109 as in release 2.0
band-spares-1,2026-12-25,2b44c43,gaillardia_band,3_place,0.16,0.00,,,,433473,55,18 spare islands of 19 cells (4899 um2) after global placement; every logic cell within 230.85 um of an island; no island cell changed by repair or legalization; check-placed and check-floorplan pass; early sign-off PARTIAL with constrained passing; scan shift passes with the 36 spare flops off the chains
top-spares-1,2026-12-25,2b44c43,gaillardia_trg,5_1_grt (failed),,,,1,,,,45 spare islands (12247 um2); the 90 spare flops on clk stretched the root tree's sink region from 78.2 to 100.8 units of height; register median 0.72 ns later and 92 gates moved in the balance passes; GRT-0116 on one overflow among the read engine's entry clock nets after repair
top-spares-2,2026-12-25,efbeae3,gaillardia_trg,5_1_grt,0.39,0.00,0.08,0,,361265,,spare flops off clk for the tree and on the nearest ungated leaf after it; root sink region 68.7 x 77.4 units; banks 1.716 ns ahead and partitions +0.073 ns at slow; every logic cell within 234.75 um of an island; no island cell changed from global placement to global routing
band-extraction-1,2026-12-25,6436f95,both,extraction by corner on release 2.0's routed databases,0.355,,0.013,,,,,every setup endpoint at slow and hold endpoint at fast of band-final-8 and top-route-18 within 0.4 ps of sign-off with EXTRACTION_FACTORS; the nominal extraction read the worst setup 0.296 / 0.168 ns and hold 0.010 / 0.024 ns better (partition / top)
band-strict-1,2026-12-25,07b5cba,gaillardia_band,strict antenna deck (band-final-8 GDS),,,,,,,,2 gates over the ratio of 200 and none over 220: 200.5 on the SCD input of lt_data[31] (net8291); OpenROAD's check reads 198.04 without the gate's Metal1
band-antenna-1,2026-12-25,061aa39,gaillardia_band,6_final,0.440,0.00,0.021,0,0,469567,,pin buffer and diode beside each of 196 pins; scan enable buffered before global routing after GRT-0228; final report on the scaled extraction; check-pin-layers fails fp_data[20] only (Metal4)
band-strict-2,2026-12-25,061aa39,gaillardia_band,strict antenna deck (band-antenna-1 GDS),,,,,,,,no gate over the ratio of 200
band-antenna-2,2026-12-25,2c0c197,gaillardia_band,6_final,0.452,0.00,0.021,0,0,469572,,pin cells packed beside their pins again after global routing; check-pin-layers passes on all 196 pins; sign-off slack +0.452 / +0.021 ns with electrical routing antenna placement and clocks passing
band-strict-3,2026-12-25,2c0c197,gaillardia_band,strict antenna deck (band-antenna-2 GDS),,,,,,,,no gate over the ratio of 200
band-final-9,2026-12-25,fbce4e7,gaillardia_band,6_final,0.25,0.00,,0,0,474362,59.2,release 2.1 partition: 18 spare islands; pin buffer and diode at each of 196 pins all on Metal3; extraction by corner; margins 0.40/0.60/0.35 ns setup and 0.04 ns hold from release 2.0's correlation
band-signoff-6,2026-12-25,87b084a,gaillardia_band,sign-off (band-final-9),0.246,0.00,0.009,0,0,474362,59.2,whole run --record SIGNOFF PASS (29 passed); 23.10 mW; IR 0.079%; a first run without --record failed only record on the new power
band-strict-4,2026-12-25,fbce4e7,gaillardia_band,strict antenna deck (band-final-9 GDS),,,,,,,,no gate over the ratio of 200
top-route-19,2026-12-25,0e7f8f3,gaillardia_trg,6_final,0.83,0.00,,0,0,369780,52.4,release 2.1 top: revision ties on the supplies; 45 spare islands; 367 boundary diodes; margins 0.60/1.00/0.85 ns setup and 0.09 ns hold; a first attempt left the revision ties off the supplies (grid and ir failed)
top-signoff-13,2026-12-25,286357f,gaillardia_trg,sign-off (top-route-19),0.828,0.00,0.043,0,0,369780,52.4,whole run --record SIGNOFF PASS (30 passed) with the die-area goal met; 120.12 mW; port skew 0.262 (clk) and 0.438 ns (pclk); flat +0.246 / +0.009 ns
top-antenna-8,2026-12-25,0e7f8f3,gaillardia_trg,strict antenna deck (top-route-19 GDS),,,,,,,,2 gates over the ratio of 200 and none over 220: 200.5 on u_acq/u_pair2/read_data[19] at x 2601 y 1279 to 1280 um
correlation-1,2026-12-25,f66bdf1,both,stage correlation of release 2.0,,,,,,,,derived setup margins partition 0.40/0.60/0.35 ns and top 0.60/1.00/0.85 ns; hold 0.04 and 0.09 ns
correlation-2,2026-12-25,ff7624e,both,stage correlation of release 2.1,,,,,,,,derived setup margins partition 0.45/0.75/0.75 ns and top 1.20/1.30/0.80 ns; hold 0.05 and 0.26 ns; not built
top-route-20,2026-12-25,c1134af,gaillardia_trg,5_1_grt (failed),-0.51,-2.50,,1926,,,,release 2.0's 261 pin positions fixed; the tree's repair left 15 endpoints under the clock (u_acq/u_read/queue_tail[1]) and global routing failed with GRT-0116 on the read engine's gated clock nets; backed out in 703ad27
top-probe-1,2026-12-25,c1134af,gaillardia_trg,4_1_cts (probe of top-route-20),,,,,,,,databases written around the legalization after the tree: a tree buffer above pair 3's channel sent east into the banks' halo and joined to the read engine's group left the legalizer no site for it; the legalizer then packed the engine's group against the region's edges (2257 cells moved more than 50 um; 481375 um total; 449.1 um largest); the fixed hook on the same database gives 10129 um and 64.9 um
top-route-21,2026-12-25,d8cf8dd,gaillardia_trg,6_final,0.71,0.00,,0,0,367683,52.3,release 2.1 top on release 2.0's pin positions (all 498 pin shapes equal release 2.0's); cells sent east into the engine's group placed at the region's edge; no boundary diodes by distance; 5% antenna margin round (3 rounds); 96 diodes of which 2 on partition nets
top-signoff-14,2026-12-25,d8cf8dd,gaillardia_trg,sign-off (top-route-21),0.711,0.00,0.024,0,0,367683,52.3,whole run --record SIGNOFF PASS (30 passed) with the die-area goal met; 119.99 mW; port skew 0.297 (clk) and 0.431 ns (pclk); slew 129.7 ps at typical; flat +0.246 / +0.009 ns
top-antenna-9,2026-12-25,d8cf8dd,gaillardia_trg,strict antenna deck (top-route-21 GDS),,,,,,,,no gate over the ratio of 200
correlation-3,2026-12-25,57834a2,gaillardia_trg,stage correlation of the released top (top-route-21 with top-signoff-14),,,,,,,,derived setup margins 0.55/0.70/0.65 ns (built with 0.60/1.00/0.85) and hold 0.18 ns (built with 0.09); largest hold difference at global routing on u_acq/u_pair0/line_data[27] (+0.238 ns)
top-antenna-10,2026-12-25,0e7f8f3,gaillardia_trg,strict antenna deck (top-route-19 GDS again),,,,,,,,the deck run again beside top-antenna-9 finds top-route-19's 2 gates at 200.5 (u_acq/u_pair2/read_data[19]) as top-antenna-8 did
make-signoff-5,2026-12-25,57834a2,both,make signoff and hand-off (clean clone),0.246,0.00,0.009,0,0,,,release 2.1 from a clean clone: SIGNOFF PASS on both levels (30 and 31 passed with the lock and record checks) and all ten own checks in 85 minutes; hand-off views written and read back with every planted fault caught; databases and netlists equal the working build's (band-final-9 and top-route-21); the top's abstract equals release 2.0's
bench-2-1-1-1,2026-12-26,215f07e,gaillardia_trg_eco,design and bench,,,,,,,,design 14/14; bench 16/16 with ID 0x4754_0211 and PULSE_OFF cases in the existing runs; 7.4 s of simulation and 327843 cycles over the 12 runs
bench-2-1-1-2,2026-12-26,215f07e,gaillardia_trg_eco,coverage,,,,,,,,coverage 916/916 lines and 326/326 branches
bench-2-1-1-3,2026-12-26,215f07e,gaillardia_trg_eco,mutants,,,,,,,,mutants 28/30 and 19/20; survivors 6 19 102 as in release 2.1; no mutant of the draw in the PULSE_OFF logic
bench-2-1-1-4,2026-12-26,215f07e,gaillardia_trg,bench by hand,,,,,,,,the patched bench with +release=2.1 on release 2.1's RTL: 12/12 BENCH PASS
bench-2-1-1-5,2026-12-26,215f07e,gaillardia_trg_eco,bench by hand,,,,,,,,the patched bench on 11 faulty copies of the patched RTL and on each release with the other's setting: every one fails in some run
top-eco-1,2026-12-26,,gaillardia_trg_eco,6_final,0.708,0.00,0.024,,6,367683,52.3,first metal-only ECO build: 9 cells taken; branches joined at pins; sign-off routing failed on 6 markers at four join pins (cut short and spacing beside the net's own via; min area of a pruned stub); frozen failed because layers listed the changed layers
top-eco-signoff-1,2026-12-26,,gaillardia_trg_eco,signoff,0.708,0.00,0.024,,6,367683,52.3,SIGNOFF FAIL: routing 6 markers; frozen layers; bench and gatesim on the unpatched bench (ID 0x4754_0210); equiv and lvs pass
top-eco-2,2026-12-26,b27bf8a,gaillardia_trg_eco,6_final,0.708,0.00,0.024,,0,367683,52.3,metal-only ECO: branches land on the net's own segment; covered or one-pin nets routed whole; 18 nets routed; Metal1 to Metal3 only; 8 scratch markers all between a branch and its own net
top-eco-signoff-2,2026-12-26,b27bf8a,gaillardia_trg_eco,signoff,0.708,0.00,0.024,,0,367683,52.3,31 passed; record failed for want of a row; frozen 15/15 with 0 cells added removed resized or moved and 22 nets rerouted
top-eco-signoff-3,2026-12-26,b27bf8a,gaillardia_trg_eco,signoff,0.708,0.00,0.024,,0,367683,52.3,SIGNOFF PASS with --record (31 passed); power 119.99 mW; port skew clk 0.297 ns; slew 129.7 ps
mask-changes-2,2026-12-26,b27bf8a,gaillardia_trg_eco,mask report,,,,,,,,MASK CHANGES PASS: Metal1 Via1 Metal2 Via2 Metal3 changed; 0 of 38 base layers; 13.6 s
top-antenna-11,2026-12-26,b27bf8a,gaillardia_trg_eco,strict antenna deck,,,,,,,,no gate over 200 on the ECO's merged GDS; 14.7 minutes
eco-paths-1,2026-12-26,b27bf8a,gaillardia_trg_eco,timing,,,,,,,,new logic setup +4.677 (slow) +7.205 (fast) hold +0.869 (slow) +0.274 (fast); trig_pulse setup/hold slow +2.901/+1.259 fast +3.977/+0.380
eco-own-checks-1,2026-12-26,b27bf8a,gaillardia_trg_eco,own checks,,,,,,,,all ten own checks pass on the ECO's final views; flat setup +0.246 hold +0.009; eco-check-cases and eco-electrical-case catch every planted fault
make-signoff-6,2026-12-26,dbf9622,all,release build,0.708,0.00,0.009,,0,367683,52.3,release 2.1.1 from a clean clone: SIGNOFF PASS on the partition (30) the release top (31) and the ECO top (32) with lock and record; all ten own checks on both tops; mask report eco-check-cases and eco-electrical-case pass; exit 0 in 102 minutes; databases and netlists equal band-final-9 top-route-21 top-eco-2; hand-off read back and abstracts equal release 2.1's
bench-2-2-old,2026-12-26,94134ab,gaillardia_trg,design and bench on a copy of the RTL with read_data's reset,,,,,,,,SIGNOFF FAIL: bench 15 of 16; reset_alone fails with 126 errors (reads cut by rst_n after the first pclk edge past the acknowledge return 0 with pslverr low in all four bands)
bench-2-2,2026-12-26,94134ab,gaillardia_trg,"design, bench, coverage, mutants",,,,,,,,release 2.2 bench: 16 of 16; coverage 100% of 913 lines and 324 branches; mutants 28/30 and 19/20 (survivors 6 19 102 as in release 2.1.1); 423 cut reads with pslverr or the value
bench-2-2-band,2026-12-26,94134ab,gaillardia_band,"design, bench, coverage, mutants",,,,,,,,15 of 15; coverage 100% of 414 lines and 122 branches; mutants 29/30 and 19/20
band-final-10,2026-12-26,8f172e0,gaillardia_band,6_final,0.25,0.00,,0,0,474362,59.2,repeat of band-final-9 on an empty build folder in 21 minutes: final database and netlist have its digests
band-signoff-7,2026-12-26,a3490f3,gaillardia_band,sign-off (band-final-10),0.246,0.00,0.009,0,0,474362,59.2,whole run --record SIGNOFF PASS (29 passed) with the release 2.2 bench; figures equal band-signoff-6's
top-route-22,2026-12-26,94134ab,gaillardia_trg,6_final,0.80,0.00,0.093,0,0,365660,52.3,release 2.2 top: PULSE_OFF in the RTL and read_data without reset; flow unchanged; 34 minutes; global routing +0.863/+0.052; 83 diodes of which 6 on partition nets
top-signoff-15,2026-12-26,a3490f3,gaillardia_trg,sign-off (top-route-22),0.797,0.00,0.093,0,0,365660,52.3,whole run --record SIGNOFF PASS (30 passed) with the lock check; 119.83 mW; port skew 0.185 (clk) and 0.433 ns (pclk); slew 120.3 ps; IR 0.257%; flat +0.246 / +0.009 ns
top-antenna-12,2026-12-26,94134ab,gaillardia_trg,strict antenna deck (top-route-22 GDS),,,,,,,,two gate shapes of u_acq/u_pair2/read_data[26] at a cumulative ratio of 200.36 from Metal4 up; none over 220; 20 minutes
top-own-checks-22,2026-12-26,a3490f3,both,own checks (band-final-10 and top-route-22),,,,,,,,all ten own checks pass; reset-known 621 cycles; scan shift 10131 flops; islands within 233.31 um; revision partners 3.78 to 6.66 um; flat +0.246 / +0.009 ns
ci-coverage-case-1,2026-12-26,7ad5b38,gaillardia_trg,coverage on a copy with the latency run alone,,,,,,,,the check that CI's function lanes now run fails on a bench cut to one run: branches 85.5% (277 of 324) under 90%; SIGNOFF FAIL and exit 1 so the lane fails
ci-22,2026-12-26,1479908,both,CI on a clean clone with an empty HOME,,,,,,,,12 of 12 steps in 595 s beside the release build; function lanes with coverage and mutants 205 s (partition) and 251 s (top)
make-signoff-7,2026-12-26,1479908,both,release build,0.797,0.00,0.009,,0,365660,52.3,release 2.2 from a clean clone: SIGNOFF PASS on the partition (30) and the top (31) with lock and record; all ten own checks; exit 0 in 107 minutes; databases and netlists equal band-final-10 and top-route-22 and GDS equal by strmcmp; hand-off written and read back with every planted fault caught
ci-22-2,2026-12-26,6839f21,both,CI on a clean clone with an empty HOME,,,,,,,,12 of 12 steps in 608 s on an otherwise idle machine
