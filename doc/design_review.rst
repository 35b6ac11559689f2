Design review
=============

The architecture was reviewed before any design work by reviewers who had no part in it and had only the requirements
and the plan.
They worked concrete cases through it and reported faults with a failing case, and the plan was fixed as below.
A second review of the plan added the cases S1 to S4.
The release 1.1 change that lets ``TRIG_ALIGN`` be written while events wait was reviewed in the same way
and added the cases E1 to E5.
The last column names the bench run (``+test=NAME``) or sign-off run that covers each row.

.. list-table::
   :header-rows: 1
   :widths: 4 8 36 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - high
     - A fixed seven-cycle tag alignment ignores the deskew. With all depths at 100 the tag lands 400 samples early,
       and with a tone above the hysteresis up to 263 lines of events are in flight, which overflows a small queue.
       The two filters also differ in group delay.
     - ``TRIG_ALIGN`` is programmed in samples as the reference depth plus the group-delay difference.
       An eight-entry event queue with a hardware minimum holdoff of 36 lines cannot overflow up to 1,088 samples.
     - bench ``+test=latency`` (cases ``depth_0`` to ``depth_256``: tag sample at each depth) and ``+test=review``
       (case ``r1_tone``: a tone that fires at every minimum holdoff)
   * - R2
     - high
     - Scan shift could reset flops. A partition's ``test_mode`` selected its reset pin, which a top reset stage
       (itself a scan flop) drives, so shifting a 0 into that stage cleared the partition's chains.
     - A ``test_mode`` mux after every reset synchronizer and distribution stage, at the top and in the partition,
       selects the primary pin, which scan shift holds inactive.
     - ``make check-scan-shift``: every chain of both levels shifted in test mode, with zeros and then ones in every
       reset stage (passes on both final netlists); ``make check-scan-shift-case`` shows a cut ``test_mode`` mux failing it
   * - R3
     - high
     - With depths 2, 0, 0, 0 and the FIFO as a pure cycle delay, a one-cycle gap in ``band_valid`` leaves band 0
       one sample out of step while all four valids are high.
     - The FIFO counts depth in words, writes only valid words and reads on the delayed valid,
       so every band stalls on the same sample.
     - bench ``+test=gaps`` (case ``gaps``: gaps of one and several cycles with unequal depths)
   * - R4
     - medium
     - Depths written through four APB accesses about 12 cycles apart reach the bands in different cycles,
       and valid lines come out with bands two samples apart.
     - Depths go to shadow registers and one broadcast commit applies them at the same slot in all bands.
       A summed line is valid only when all four contributions are.
     - bench ``+test=review`` (case ``r4_commit``: a depth change while data flows, checked line by line)
   * - R5
     - medium
     - Rounding wrapped at positive full scale: +32,767 rounded to 12 bits gives -2,048,
       and a FIR result rounding past +32,767 wraps to -32,768.
     - Saturate after every rounding step, in the partition's 16-bit result and in the 12-bit pack.
     - bench ``+test=review`` (case ``r5_fullscale``: full-scale sine and clipped input, buffer contents against the model)
   * - R6
     - medium
     - A pin-channel address register made the readout path five cycles, not four.
     - The read address goes straight from the request register to the SRAM through a read/write mux after the channel's
       write registers, and the prefetch queue bypasses into the port register when empty.
     - bench figure ``readout_latency_cycles`` (``+test=capture``)
   * - R7
     - high
     - The top outline missed 50% utilization because the partitions were counted as macros at the top.
     - Top utilization is the top's own cells and banks over the core left after the partitions and their channels.
     - floorplan target check in CI, on the placed databases
   * - R8
     - high
     - The partition units come to 22,000 to 25,000 cells at four taps per phase, against an estimate of 18,000.
     - Per-unit estimate in the plan. The first synthesis sets ``TAPS_PER_PHASE``, and if the count is still off at the
       nearest setting the planned size is corrected, with no function cut.
     - first synthesis cell counts, run record
   * - R9
     - medium
     - An SRAM clock advance of 0.5 ns left -0.35 ns of hold at the SRAM inputs at the slow corner,
       and the pin-channel blockage left no room for hold buffers.
     - Advance of at least 0.85 ns at slow and 0.35 ns at fast, and fenced pin channels that take the pair's hold buffers,
       ties and clock leaf buffers.
     - hold at slow and fast in sign-off at both levels (first full pass)
   * - S1
     - high
     - The mixer phase had no origin. If it advances with the read side, depth 1 inverts bands 1 and 3 against depth 0;
       if it advances on valid output, a commit from 1 to 0 leaves them inverted until reset.
     - The line parity is numbered at the partition input from reset and carried with each word through the FIFO,
       and both mixers use it.
     - bench ``+test=gaps`` (case ``odd_depth``: odd depths in bands 1 and 3, and a commit from depth 1 to 0)
   * - S2
     - high
     - With ``band_valid`` high every second clock, a seven-clock alignment counted in lines tags about line 104 for a
       trigger on line 100.
     - Both paths count slots. The seven fixed cycles are a slot delay of the low-latency slot strobe,
       and ``TRIG_ALIGN`` holds only the reference depth and the group-delay difference.
     - bench ``+test=gaps`` (case ``trig_gaps``: tags with gaps in ``band_valid`` against the model)
   * - S3
     - medium
     - ``presetn`` alone during an APB write clears the request while the ``clk`` side has already seen it,
       so the write could use an address and data that are zero or changing.
     - The held address, data and direction have no reset and load only when a request starts.
       ``presetn`` has a minimum length of four ``pclk`` cycles, which covers the request's removal and the acknowledge's return.
     - bench ``+test=review`` and ``+test=reset_both`` (``presetn`` asserted in each cycle of an APB write into ``clk``)
   * - S4
     - medium
     - A capture that stops before the buffer has filled left the readout length open: either stale lines of an earlier
       capture were read, or a reader expecting 4,096 lines waited forever.
     - ``ACQ_COUNT`` counts the lines written since the arm, saturating at 4,096, and the readout drains exactly that many,
       oldest first. It is readable over APB.
     - bench ``+test=capture`` (case ``capture_short``: ``ACQ_COUNT`` read before the readout, exactly that many lines drained)
   * - E1
     - medium
     - The integration notes say that the queue is empty 300 cycles after the last trigger with the stream running,
       and offer that wait before a lowering as a way to keep every tag. This holds only up to 1,088 samples.
       With ``TRIG_ALIGN`` at 2,047 the event of a trigger on line 1 waits for line 512, so after a write of 0 and a
       new enable a trigger on line 320 is pulsed without a tag and sets ``QUEUE_OVERFLOW``.
     - With the stream running an event leaves at most (``TRIG_ALIGN`` + 3) / 4, rounded down, plus 5 cycles after
       its ``trig_pulse``, which is 277 cycles at 1,088 and 517 at 2,047.
       The notes give that bound for the value that the last event took, or 520 cycles for any value.
     - model self-test ``AlignWriteTest.test_drain_after_the_largest_value`` (2,047 on line 1, then 0: triggers on
       lines 320 and 512 dropped, 513 tagged)
   * - E2
     - medium
     - The order test reads line bits 10:0, so its 13-bit difference wraps at every multiple of 2,048 lines, the wrap
       of the line count at 65,536 included. Case ``align_write`` ends at slot 1,024 with every target below line 1,488.
       A compare of the 11-bit line fields that ignores the sign of the difference passes every run of the ECO bench,
       although it drops a trigger on line 2,050 behind an event waiting for line 2,047, and lets a lowered target on
       line 4,079 enter behind an event waiting for line 4,108, which then holds back every later tag.
     - A case of about 4,300 slots without a streaming write has a trigger on line 2,013 at 136 samples (target line
       2,047) and the next on line 2,050, then a trigger on line 4,038 at 280 samples (target line 4,108) and one on
       line 4,079 at 0, which is dropped. ``STATUS`` is read after each pair and the readout holds every tag.
       The wrap at 65,536 needs no case of its own, since the compare sees only bits 10:0.
     - bench ``+test=align_write`` (case ``align_wrap``, with and without gaps; the 11-bit compare fails it at both
       boundaries)
   * - E3
     - low
     - An overflow recorded at the ``clk`` edge at which a ``CLEAR`` takes effect has no outcome in the interface
       specification, where ``QUEUE_OVERFLOW`` is only sticky until ``CLEAR``. The RTL keeps the bit set.
       Release 1.1 makes an overflow the normal result of a lowering and ``CLEAR`` the recovery, so software meets
       this case.
     - A row under Where requests meet states that a dropped trigger whose ``trig_pulse`` rises at the edge at which
       ``CLEAR`` takes effect, or later, leaves ``QUEUE_OVERFLOW`` set, and one pulsed before is cleared.
     - bench ``+test=review``: with the stream running, ``CLEAR`` is written together with ``ARM`` during a readout,
       whose abort shows the cycle in which the write takes effect, and an overflow is pulsed one cycle before, in
       and one cycle after that cycle (``STATUS`` reads it cleared, set and set). The model works by slot, not by
       cycle, and has no case of its own.
   * - E4
     - low
     - The table of ``TRIG_ALIGN`` writes in the interface specification says that with a value at or above the
       newest event's, new events enter behind the waiting ones. Above 1,088 samples the queue can be full, and a
       trigger at the same or a higher value is then pulsed without a tag, as case ``overflow`` shows at 2,047.
     - The row adds that this holds unless the queue holds eight events, which only a value above 1,088 allows.
     - bench ``+test=apb`` (case ``overflow``: a full queue at 2,047)
   * - E5
     - low
     - ``ID`` reads 0x4754_0100 after the ECO as before, so software cannot tell release 1.1 from 1.0.
       A driver that lowers ``TRIG_ALIGN`` while events wait, as 1.1 allows, holds back every later tag for 65,536
       slots on a 1.0 part.
     - Release 1.1 and 2.0 kept the value, since a new ``ID`` would have changed the routed register file.
       Release 2.1 reads 0x4754_0210, with the release in bits 15:4 and a metal revision in bits 3:0 whose bits each
       come from a tie cell with a partner of the other value, so later metal-only revisions change it too.
       Parts that read 0x4754_0100 are releases 1.0 to 2.0, and software applies the 1.0 rule to them
       (doc/integration.rst).
     - bench ``+test=apb``, ``+test=review``, ``+test=reset_alone`` and ``+test=reset_both`` (every ``ID`` read against
       0x4754_0210), ``check-reset-known`` and ``check-revision`` on the final netlists of release 2.1

The review also checked and found closing: the bank read path (6.5 ns plus derate leaves about 1 ns for the pair mux),
the port budgets, Metal5 tracks over the banks, the logic column's vertical tracks, edge pin counts, the latency table,
the static drop split and the partition clock tree depth.

Release 2.1 plan
----------------

The plan of release 2.1 (spare islands, the metal revision field in ``ID``, the extraction factors and the margins
derived from them) was reviewed against the requirements and release 2.0 in the same way, and gave the rows 2.1-S1
to 2.1-S5.

.. list-table::
   :header-rows: 1
   :widths: 4 8 36 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - 2.1-S1
     - high
     - A spare flop with its clock tied low has a register clock pin with no clock, so its data, scan and reset pins
       are unconstrained endpoints, and the constraint checks of sign-off and of the project fail at both levels.
     - Spare flops are clocked from ``clk``: in the partition from a leaf of the tree built over them, at the top from
       the nearest ungated leaf after the tree. Data, scan and reset pins are tied inactive.
     - ``signoff run --early`` on both placed levels (``band-spares-1``, ``top-spares-2``), ``constrained`` in
       ``band-signoff-6`` and ``top-signoff-14``, ``make check-placed``
   * - 2.1-S2
     - high
     - The floorplan step removes dead logic and puts a new tie beside every load before its first hook, so a
       partner tie and every spare cell would be deleted and each revision tie moved. Synthesis also drops cells whose
       outputs drive nothing.
     - ``metal_tie`` is kept as its own module in synthesis. A hook ahead of the floorplan step joins each revision
       tie to its loads and marks the ties dont_touch. Spare islands are made after global placement, placed FIRM,
       and their gates and ties are dont_touch.
     - ``make check-revision`` and ``check-revision-case``, the spare rules of ``check-floorplan`` and
       ``check-top-floorplan`` with their planted cases, on the final databases of ``band-final-9`` and
       ``top-route-21``
   * - 2.1-S3
     - medium
     - Deriving the partition outline again with 1% spares counted widens the core to about 1,979 um, which changes
       the abstract that chip integration holds and misses the die goal of 998,777 um2.
     - Release 2.0's outlines and pin positions stay. The starting utilization with the islands counted is stated
       (partition 52.5%, top 49.0%) and held by the floorplan checks.
     - ``check-floorplan``, ``check-top-floorplan`` (the top's 261 placed pins at release 2.0's layer and position,
       with a planted moved pin), the die goals in ``band-signoff-6`` and ``top-signoff-14``; all 498 pin shapes of
       ``top-route-21`` equal release 2.0's (row L8)
   * - 2.1-S4
     - medium
     - Sign-off extracts with the kit's rules scaled 1.12 at slow and 0.88 at fast, so a comparison of routed with
       routed agrees by construction and cannot give the margins of the estimate stages. One factor for both corners
       would put fast 27% heavier than sign-off against the partition's hold of +0.013 ns.
     - The flow extracts with the two factors by corner (``EXTRACTION_FACTORS``). Each estimate stage's margin is
       derived from its own slack against sign-off's on the same endpoints (doc/plan.rst, Repair margins).
     - ``make correlation`` on release 2.0 and release 2.1 (runs/stage_correlation_1.rst), setup and hold at both
       corners in ``band-signoff-6`` and ``top-signoff-14``
   * - 2.1-S5
     - medium
     - The bench already has twelve runs, the most the function checks allow, so a separate run for the ``CLEAR``
       edge case fails ``design``. The partition's design description lists its common files one by one, and the
       reset-known bench and the model both hold 0x4754_0100.
     - The ``CLEAR`` edge case joins ``+test=review``. ``metal_tie`` is listed in both levels' design descriptions,
       and the reset-known bench and the model take 0x4754_0210.
     - ``signoff run --only design,bench`` at both levels (``bench-2-1-1``, ``bench-2-1-2``),
       ``check-reset-known`` on the final netlists of release 2.1

Release 2.1.1 plan
------------------

The plan of release 2.1.1 (``TRIG_CONFIG.PULSE_OFF`` and metal revision 1, made in metal alone on release 2.1's
routed top with its spare islands and revision ties) was reviewed against the requirements and release 2.1 in the
same way, and gave the rows 2.1.1-M1 to 2.1.1-M4.

.. list-table::
   :header-rows: 1
   :widths: 4 8 36 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - 2.1.1-M1
     - high
     - Gating the ``trig_pulse`` port net leaves ``trig_sample`` loading on every fire, against the interface's "holds
       between pulses", and puts an island gate up to 240 um away on a port path whose window at slow is 4.505 ns.
     - The bit gates the fire that enters the east output registers, for ``trig_pulse``'s input and ``trig_sample``'s
       load, in island 25 beside them. The port registers and their paths stay as released, and the RTL patch is
       written at the same register boundary, so equivalence matches register by register.
     - bench ``+test=edge``, ``+test=glitch``, ``+test=gaps``, ``+test=capture`` and ``+test=review`` (no pulse and
       ``trig_sample`` held while the bit is 1, ``bench-2-1-1-1``), gate simulation of the ECO netlist and
       equivalence in ``top-eco-signoff-2``, the ``trig_pulse`` and ``trig_sample`` port slacks of ``eco-paths-1``
   * - 2.1.1-M2
     - high
     - The metal-only recipe destroys each touched net's wiring and the router rips up neighbours: release 1.1's ECO
       routed 424 nets and sign-off counted 742 rerouted, so a plan of no change above the touched nets' layers
       cannot be met as written.
     - Only the new nets, the branches and the cut stubs are routed, with every other net held as special wires in a
       scratch copy. Branches land on the joined net's own Metal2 or Metal3, so the ECO routes on Metal1 to Metal3.
       TopMetal2 and TopMetal1 do not change. ``nets_rerouted`` has a goal at the edit's 23 nets.
     - ``[frozen]`` in ``top-eco-signoff-2`` (base layers, placement, pins, ports, outline, clock tree and every layer
       from Via3 up unchanged, no cell added, removed, resized or moved), the mask change report ``mask-changes-2``
       (Metal1, Via1, Metal2, Via2 and Metal3 only)
   * - 2.1.1-M3
     - medium
     - The reset-known bench and ``check-revision`` held 0x4754_0210 and read the revision from rtl/, so both fail on
       the ECO top, and reset-known watched only a few control outputs, so a new register whose reset stayed on its
       island tie would pass.
     - Both checks take the expected value from the source under check (the patched register file for the ECO).
       Reset-known reads ``TRIG_CONFIG`` after both resets and fails on bit 4 unknown or 1, and its planted case puts
       the taken flop's reset back on its island tie.
     - ``check-reset-known``, ``check-revision`` and their planted cases (``make eco-check-cases``) on the ECO top,
       ``eco-checks-1``
   * - 2.1.1-M4
     - medium
     - The library's fanout limit of 8 binds and no repair may follow, so a joined net at 8 loads would pass it, as
       release 1.1's ECO did at 15 pins before repair.
     - The mapping reads each joined net's fanout from release 2.1's database and taps ``held_wdata[4]`` after its
       buffer (7 loads). ``make eco-electrical`` checks fanout, slew and capacitance of every touched pin before
       routing.
     - ``make eco-electrical`` and ``eco-electrical-case`` (a ninth load caught), sign-off's electrical check in
       ``top-eco-signoff-2``

Implementation weaknesses
-------------------------

The rows L1 to L11 are weaknesses of the layout, the constraints as the flow read them, the hand-off views, the RTL
and the specification, each found in the run or case that its failing case names.
The last column names the run that covers the fix.

.. list-table::
   :header-rows: 1
   :widths: 4 8 36 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - L1
     - high
     - The stricter reading of the kit's antenna deck found 72 gates over the ratio of 200 on nets across the partition
       boundary (worst 1,012, ``top-route-5``), and 4 after 374 diodes placed at the top by net length (worst
       cumulative ratio 356, ``top-route-6``). The partition's abstract had no antenna values, so neither level's
       repair saw the other side of those nets.
     - An antenna diode beside each partition pin inside the partition, the pins' gate and diffusion areas in its
       abstract, and the top's own repair by the numbers; the top's diodes by length and global routing's
       ``-allow_congestion`` are gone.
     - ``band-signoff-4``, ``top-route-9`` (global routing without overflow); the strict deck run ``top-antenna-4``
       finds 5 gates on 2 nets between 200 and 220 (worst 207.1), which stand as listed rows
   * - L2
     - medium
     - The flow read the top's SDC before the balance passes moved the reference register, so its repairs timed the
       port budgets from the wrong arrival. On the global-route database of ``top-route-6`` the worst input path read
       -0.181 ns as the flow saw it and -1.154 ns with the SDC read afresh.
     - The SDC is read again after the last clock edit, ahead of repair.
     - ``top-route-9`` (worst input path at global route +0.359 ns, +0.273 ns with the SDC read afresh)
   * - L3
     - low
     - Nine read-row registers were clocked 0.79 to 1.00 ns after the top's mean (``top-signoff-6``), since the fences
       pushed their clock gate 400 um from its branch after the balance passes.
     - One more pass on the final placement moves late clock gates up the tree.
     - ``top-route-9`` (the nine at -0.29 to -0.02 ns, the others at -0.19 to +0.26 ns)
   * - L4
     - medium
     - The ECO's probe scaled its margin and fast copies of the extraction from the last adjusted values, while
       ``adjust_rc`` scales the extracted ones, so loads were judged at 1.10 times nominal and hold at 0.71 times.
       With the corrected 0.88, the probe found the three hold misses of ``top-signoff-7`` (worst -0.028 ns).
     - Every factor is taken against nominal, and the ECO puts a delay cell ahead of each register pin still under
       20 ps of hold at fast where setup can spare it.
     - ``top-route-9``, ``top-signoff-9`` (hold +0.043 ns)
   * - L5
     - medium
     - The hand-off SDC sourced the sign-off command's helper file, and a single file per mode with plain numbers is
       exact only for setup at slow and hold at fast.
     - One SDC per mode and corner with plain numbers, read back in OpenSTA at its corner without the helper.
     - ``make sdc`` on ``top-route-9`` and ``band-final-5``
   * - L6
     - low
     - The flow's final netlist leaves out the antenna diodes whose pins its SPEF names, so the two did not read
       together without warnings.
     - The hand-off netlist is written from the final database with the diodes.
     - ``make netlist`` and the SDC read-back
   * - L7
     - low
     - The withdrawn 1024x64 shape was looked for only on the partition placed in CI.
     - ``make signoff`` looks for it in both levels' netlists, databases and GDS from synthesis to the end, and in the
       kit copy and the flow's view lists.
     - ``make-signoff-2``
   * - L8
     - high
     - With release 2.0's pins fixed at the top (``top-route-20``), the tree's repair stopped at -0.513 ns and global
       routing failed with 1,926 overflows. The hook that clears the bank column had put a tree buffer into the read
       engine's group at the column's east side, in the banks' halo, which holds no rows; the legalizer found no site
       for it and packed the whole engine against its region's edges (2,257 cells moved up to 449 um,
       ``top-probe-1``).
     - A cell sent east that joins the engine's group is put at the region's west edge, within its rows.
     - ``top-route-21`` (the legalization after the fences 10,059 um in all, global routing without overflow),
       ``top-signoff-14``
   * - L9
     - medium
     - With true diffusion at every partition pin, the top's 367 diodes by distance at the partition edge no longer
       served (``top-route-19``), and the strict deck still found two gates at 200.5 at the top (``top-antenna-8``),
       where the router's check leaves the gate's own Metal1 out.
     - The diodes by distance are gone; the top runs the partition's antenna round at a 5% margin of the ratio after
       detailed routing.
     - ``top-route-21`` (96 diodes, 2 of them on the nets to partition pins), sign-off's antenna check in
       ``top-signoff-14``, the strict deck ``top-antenna-9`` (no gate over 200)
   * - L10
     - high
     - A read of any register, cut by ``rst_n`` after the ``clk`` domain had raised its acknowledge, completed with
       ``pslverr`` low and ``prdata`` 0: the APB side still saw the acknowledge through its synchronizer for two
       ``pclk`` edges and loaded ``u_regs/read_data``, which the reset had cleared. The crossing waiver's reason for
       that register did not hold.
     - ``read_data`` has no reset; it is loaded only during an access and holds its word through both resets.
       The interface specification names the boundary: a ``pclk`` edge must have sampled the acknowledge.
     - bench ``+test=reset_alone``: 423 reads with ``rst_n`` falling in 1 ns steps across them (126 errors on the RTL
       with the reset, ``bench-2-2-old``; pass in ``bench-2-2``), ``top-route-22``, ``top-signoff-15``
   * - L11
     - medium
     - The minimum length of ``rst_n`` (10 ``clk`` cycles) did not cover a slower ``pclk``: at a 200 ns ``pclk`` a
       pulse between two ``pclk`` edges left a write waiting forever, and the documents did not bound ``pclk``.
     - The minimum is 10 ``clk`` cycles and 3 ``pclk`` cycles with both clocks running, and ``pclk`` runs at 50 MHz
       at most.
     - the bench applies the longer of the two at every minimum-length ``rst_n``; it runs ``pclk`` at 20 ns only
       (runs/bench_2_2.rst)
