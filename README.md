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

The picture is the routed top of run `top-route-2`, with its filler rows.

Status
------

The design is **not signed off**.
Both levels have been built at full size from committed files and routed to GDS.
The partition `gaillardia_band` is signed off: its whole `signoff` run gives SIGNOFF PASS (`band-signoff-2`).
The top's whole run (`top-signoff-1`) shows real misses, because the top was built against the partition's abstract
from its placed database, which carries none of the partition's 2.26 ns clock latency; each miss stands in
signoff/pending with its figure.
The RTL is frozen at commit 8fca84b, and every figure below comes from that RTL; the run named with each figure gives
its flow commit.

| level | state | verdict of the last whole sign-off run |
| --- | --- | --- |
| `gaillardia_band` | routed to GDS, 0 DRC, LVS clean (`band-final-3`) | SIGNOFF PASS (`band-signoff-2`) |
| `gaillardia_trg` | routed, 0 router and antenna violations, GDS merged with the partition's (`top-route-2`) | FAIL/OPEN on hold at the partition inputs, clock port skew and slew, long-net loads, and the partition abstract; DRC, LVS and levels pass (`top-signoff-1`, in parts) |

Open items, each listed in signoff/pending with its figure:

- Top hold at the partition inputs: -0.914 ns at slow, -0.550 ns at fast (`top-signoff-1`).
- Top clock: port registers 0.819 ns from the mean arrival (at most 0.5), clock slew 388.6 ps at typical (at most 150).
- Top electrical: 22 long nets over 300 fF (worst 430.1 fF), 24 pins over their slew limit, one clock buffer with
  a fanout of 16.
- The top's copy of the partition abstract differs from the routed partition's LEF in its obstructions.
- Flat timing across the hierarchy (`make check-flat-timing`) fails for the same cause as the top's hold: -1.029 ns
  setup at slow on `rd_ready` into the read engine's clock gates, and -0.950 ns hold.

The next pass rebuilds the top against the routed partition's views, balanced against their clock latency.

Own checks
----------

| check | command | last result |
| --- | --- | --- |
| withdrawn 1024x64 SRAM in no netlist or floorplan, with a planted case | `make check-withdrawn-shape check-withdrawn-shape-case` | pass (CI) |
| placed partition: macros legal, supplies connected, constraints match, no unconstrained endpoint | `make check-placed check-placed-case` | pass (CI) |
| floorplan and scan targets: utilization, keep-outs, pin sides, macro orientation, chains, layers, top outline | `make check-floorplan check-floorplan-case` | pass (CI) |
| no control output unknown after both resets, four-state Icarus on both levels' netlists | `make check-reset-known check-reset-known-case` | pass on the synthesized and on the final netlists |
| flat timing of the top with each partition's netlist and parasitics, both modes, slow and fast | `make check-flat-timing` | fail, see above |
| scan shift simulation through every chain, with zeros in every reset stage | none yet | not written |

Targets and results
-------------------

| target | specification | result | run |
| --- | --- | --- | --- |
| sample clock at slow, 1.08 V, 125 C | 8.695 ns | partition setup slack +1.106 ns, top +0.081 ns | `band-signoff-2`, `top-signoff-1` |
| hold at slow and fast | 50 ps uncertainty, slack >= 0 | partition +0.032 ns, top -0.914 ns at slow and -0.550 ns at fast (open) | `band-signoff-2`, `top-signoff-1` |
| throughput | one line per clock | 1000 lines per 1,000 cycles | bench `+test=workload` |
| acquisition capacity | 4,096 lines | 4,096 | bench `+test=capture` |
| readout latency | at most 5 cycles | 4 | bench `+test=capture` |
| reconstructed output latency | at most 24 + D cycles | 19 + D | bench `+test=latency` |
| trigger latency | within 16 cycles | 12 | bench `+test=latency` |
| partition size | estimate 18,000 cells | 40,416 synthesized (37,637 without buffers and ties) at `TAPS_PER_PHASE` = 3 | `band-signoff-2` |
| top size | estimate 10,000 cells | 9,757 synthesized (9,391 without buffers and ties) | `top-signoff-1` |
| outline | 1.6:1, west to east | top die 3,471.36 x 2,169.72 um (1.60:1) | `top-place-1` |
| utilization | 52% partition, 50% top, at start | 51.9% and 49.2% at the floorplan | `band-place-4`, `top-place-1` |
| channels between partitions | at most 40 um | 30.24 um | `top-place-1` |
| static IR drop | 3% in all, 1.0% partition, 2.0% top | partition 0.08%, top 0.19% with the grid fed over all its straps (estimate) | `band-signoff-2`, `top-signoff-1` |
| withdrawn 1024x64 SRAM | in no netlist or floorplan | none found | CI step `withdrawn-shape` |
| function checks | bench, coverage 90%, mutants 26/30 and 14/20 | bench passes, coverage 100% lines and branches, mutants 29/30 and 19/20 (partition), 28/30 and 18/20 (top) | `band-signoff-2`, CI |

The power of the partition on the workload is 23.4 mW (`band-signoff-2`).
The top's power and drop count each partition only by its Liberty view, so they are estimates.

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
| `make signoff` | both levels to GDS, then `signoff` at each level |

`build/` holds every output and is never committed.
