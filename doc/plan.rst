Gaillardia-TRG implementation plan
==================================

Gaillardia-TRG is the trigger and reconstruction engine of a four-band digitizer.
It takes four band streams from the ADC interface, each carrying two 12-bit samples per clock,
restores each band to its place in the spectrum, and sums the bands into two streams of four samples per clock.
The low-latency stream drives an edge trigger and a glitch trigger.
The full-precision stream leaves on the east edge and fills a 4,096-line acquisition buffer,
which a 64-bit valid/ready port on the north edge drains.
The sample clock ``clk`` runs at 115 MHz (8.695 ns), so the combined output rate is 460 MS/s.
The APB slave runs on ``pclk``, at most 50 MHz and asynchronous to ``clk``.
The target process is IHP SG13G2 on the current memory release, which no longer offers the 1024x64 single-port SRAM.

The ports, registers and the outcome of every conflict are given in the interface specification (doc/interface.rst).
This document gives the function, the arithmetic, the floorplan and the clocking.

Levels
------

We build two levels.

.. list-table::
   :header-rows: 1

   * - level
     - instances
     - contents
   * - ``gaillardia_band``
     - ``u_band0`` to ``u_band3`` (hardened, one layout)
     - deskew FIFO on one 256x32 two-port SRAM, interpolators, mixers, short crossover filter,
       polyphase crossover FIR, configuration registers
   * - ``gaillardia_trg``
     - top
     - reset synchronizers, APB slave, band sums, edge and glitch triggers, trigger alignment queue,
       acquisition buffer on eight 512x64 single-port banks, read engine

The sizing parameter ``TAPS_PER_PHASE`` (written T below) sets the FIR length.
The first synthesis chooses it between 3 and 6, and the run record gives the counts behind the choice.

Function
--------

Numbers are two's complement.
``sat_W(x)`` clamps x to the range of a W-bit signed number.
``>>>`` is an arithmetic right shift, which rounds toward minus infinity.
Every rounding below adds half an LSB and then shifts, so ties round up.

Word and line numbering
~~~~~~~~~~~~~~~~~~~~~~~

A word is one valid cycle of a band input: ``band_data[11:0]`` is sample ``x[2i]`` and ``band_data[23:12]`` is ``x[2i+1]``.
The word index i counts the cycles in which ``band_valid`` is sampled high since the sample domain left reset, from 0.
All four partitions share ``band_valid``, so word i of every band arrives in the same cycle.
We call each such cycle a slot, and slot i is the slot of word i.

Every processing stage advances on its slot and holds otherwise.
A gap in ``band_valid`` therefore delays the whole stream without changing any result,
and all outputs are functions of the word sequences alone.

Each word carries its line parity ``q_i = i mod 2`` from the partition input onwards, through the FIFO,
so that the mixers of both branches use the parity of the word that they process.

Deskew FIFO
~~~~~~~~~~~

Each partition has a programmed depth D between 0 and 256 words.
At slot i the FIFO delivers word ``i - D`` of its band, with that word's parity.
The delivered word is forced to zero, and the partition's ``fp_valid`` is low for that slot,
unless word ``i - D`` has been written since the last reset or depth commit.
In terms of the count w of words written since then, including word i, the slot is valid when ``w >= D + 1``,
and the partition reports itself primed.
The stages after the FIFO process a zero-forced word like any other, as two samples of value zero.
After a reset their history is therefore zero.
After a commit to a depth below 3 the first valid lines can still include words delivered before the commit.

A new depth is written to a shadow register and takes effect on a depth commit, at the same slot in all four partitions.
The commit restarts the count w.

The memory holds the last 256 words.
Port A writes word i at address ``i mod 256`` and port B reads at the same edge.
Depths 1 to 255 read the memory at that distance.
Depth 0 bypasses the memory through registers, and depth 256 reads at distance 255 and holds the word for one slot in a register,
so the two ports never meet on one address.

Interpolator
~~~~~~~~~~~~

A fixed half-band filter with taps (-1, 0, 9, 16, 9, 0, -1)/16 doubles the rate.
Line m holds four output samples, computed when word m arrives, from ``x[2m-3]`` to ``x[2m+1]``:

.. code-block:: text

   u[4m+0] = 16 * x[2m-2]
   u[4m+1] = 9 * (x[2m-2] + x[2m-1]) - (x[2m-3] + x[2m])
   u[4m+2] = 16 * x[2m-1]
   u[4m+3] = 9 * (x[2m-1] + x[2m]) - (x[2m-2] + x[2m+1])

Samples before the first slot after reset are zero.
In the full-precision branch u keeps 4 fraction bits and is 17 bits wide (its magnitude is at most 40,960).
The trigger branch uses the same RTL at 12 bits: ``u12 = sat_12((u + 8) >>> 4)``.

Mixer
~~~~~

The mixer moves band k (``band_index``) to its position by ``cos(pi*k*n/4)``, where n = 4m + p is the output sample number.
Since ``cos(pi*k*(4m+p)/4) = (-1)^(k*m) * cos(pi*k*p/4)``, the factor of phase p is a constant times the sign ``(-1)^(k*q)``,
where q is the line parity carried with the word.

.. list-table:: ``cos(pi*k*p/4)`` by band and phase (c = 23170/32768)
   :header-rows: 1

   * - k
     - p = 0
     - p = 1
     - p = 2
     - p = 3
   * - 0
     - 1
     - 1
     - 1
     - 1
   * - 1
     - 1
     - c
     - 0
     - -c
   * - 2
     - 1
     - 0
     - -1
     - 0
   * - 3
     - 1
     - -c
     - 0
     - c

With the sign s of the product of the table entry and ``(-1)^(k*q)``:

* factor 0 gives ``v = 0``;
* factor of magnitude 1 gives ``v = sat_W(s * u)``;
* factor of magnitude c gives ``t = (u * 23170 + 16384) >>> 15`` and ``v = sat_W(s * t)``.

W is 17 in the full-precision branch and 12 in the trigger branch.
Only the negation of -2048 in the trigger branch reaches the clamp.

Polyphase crossover FIR
~~~~~~~~~~~~~~~~~~~~~~~

Output phase p of line m is

.. code-block:: text

   acc       = sum over j = 0 .. T-1 of  h[p][j] * v[4m+p-j]
   y[4m+p]   = sat_16((acc + 16384) >>> 15)

with 16-bit signed coefficients ``h[p][j]`` loaded over APB (Q1.15, so 32767 is just below one).
The FIR has 4T multipliers.
The sum is exact (36 bits is enough for T up to 6), and the clamp is needed because loaded coefficients can give a gain above one.
``fp_data[16p+15:16p]`` carries ``y[4m+p]``.
After reset ``h[p][0]`` is 32767 and every other coefficient is 0.

Short crossover filter
~~~~~~~~~~~~~~~~~~~~~~

The trigger branch filters the 12-bit mixer output with four taps per phase and 8-bit signed coefficients ``g[p][j]`` (Q1.7):

.. code-block:: text

   acc       = sum over j = 0 .. 3 of  g[p][j] * v12[4m+p-j]
   z[4m+p]   = sat_12((acc + 64) >>> 7)

``lt_data[12p+11:12p]`` carries ``z[4m+p]``.
After reset ``g[p][0]`` is 127 and every other coefficient is 0.
The trigger branch is taken ahead of the FIFO and is not deskewed.
A band that arrives s words early therefore moves the trigger by up to 4s output samples relative to the full-precision stream,
which ``TRIG_ALIGN`` corrects for the reference band only.

Band sums
~~~~~~~~~

The top adds the four contributions of each slot:

.. code-block:: text

   o[p] = sat_16(y0[p] + y1[p] + y2[p] + y3[p])        full-precision stream, out_data[16p+15:16p]
   l[p] = sat_12(z0[p] + z1[p] + z2[p] + z3[p])        low-latency stream, internal

A full-precision line is valid only when all four contributions are valid.

Edge trigger
~~~~~~~~~~~~

The edge trigger runs through the four samples of each valid low-latency line in order, with one state bit ``armed``
(cleared by reset).
With level L (``TRIG_LEVEL``, signed) and hysteresis H (``TRIG_HYSTERESIS``, unsigned), computed without overflow:

* rising slope: a sample ``l >= L`` fires if ``armed`` is set and then clears ``armed``; a sample ``l < L - H`` sets ``armed``;
* falling slope: a sample ``l <= L`` fires if ``armed`` is set and then clears ``armed``; a sample ``l > L + H`` sets ``armed``.

The state advances whether the edge trigger is enabled or not.
The four decisions of a line are made in parallel and resolved by a four-sample prefix, so the position is exact to the sample.

Glitch trigger
~~~~~~~~~~~~~~

A sample is inside a pulse when ``l >= L`` (polarity above) or ``l <= L`` (polarity below).
A run counter r counts the samples of the current pulse and saturates at 65,535.
Every sample outside a pulse fires if ``0 < r < GLITCH_WIDTH`` and clears r.
A width of 0 never fires.
Like the edge trigger, the glitch state advances whether the trigger is enabled or not.

Trigger decision, holdoff and alignment
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In each valid low-latency line the first sample p that fires an enabled trigger is the candidate, and the edge trigger wins at one sample.
The line index i of the low-latency stream equals the slot index.
A candidate is accepted unless it lies within the holdoff of the last accepted one:
lines ``i+1`` to ``i+H_eff-1`` after an accepted line i are ignored, with ``H_eff = max(HOLDOFF, 36)``.
An accepted candidate pulses ``trig_pulse`` with ``trig_sample = p`` and enters the event queue
with its target sample number ``4*i + p + TRIG_ALIGN`` and its kind.

The full-precision line of slot j carries samples 4j to 4j+3, where j counts every slot, valid or not.
The queue's oldest event is applied as a tag to the line whose samples include its target and then leaves the queue.
If that line is not valid, the tag is dropped.

The decision numbers each low-latency line with its slot index.
The fixed pipelines differ by seven cycles from the decision to the full-precision saturation stage.
The low-latency slot strobe is delayed by exactly that difference and counted again at the saturation stage,
so the full-precision line of slot j is numbered j whatever the gaps, and the queue's head is matched against that number.
The deskew adds D words to the full-precision path, which ``TRIG_ALIGN`` covers, so ``TRIG_ALIGN`` holds only the
reference depth and the group-delay difference, and gaps in ``band_valid`` leave the alignment unchanged.
The alignment is programmed in samples:

.. code-block:: text

   TRIG_ALIGN = 4 * D_ref + G

D_ref is the depth of the reference band.
G is the group delay of the programmed FIR less that of the short filter, in output samples, rounded half up.
For symmetric coefficient sets G is ``(T - 4) / 2`` rounded half up, and for the reset coefficients it is 0.

An event waits at most ``TRIG_ALIGN/4`` lines plus the seven cycles of the pipeline difference, with the value it took.
For ``TRIG_ALIGN`` up to 1,088 samples (depth 256 and G up to 64) that is at most 279 slots,
and with a minimum holdoff of 36 lines no more than eight events are ever waiting.
An accepted trigger does not enter the queue when the queue is full, which only ``TRIG_ALIGN`` above 1,088 can cause,
or when its target line is at or before that of the last event that entered, which only a lowered ``TRIG_ALIGN``
can cause. It is pulsed but not tagged, and ``STATUS.QUEUE_OVERFLOW`` is set.
The target lines in the queue therefore rise strictly from head to tail, and since no target lies before the line at the
saturation stage when its event enters, the head always leaves on its own line.
An event that has already left lies on a line before any new target, so the order test does not depend on gaps.

Acquisition buffer
~~~~~~~~~~~~~~~~~~

Each valid full-precision line is packed into 64 bits:

.. list-table::
   :header-rows: 1

   * - bits
     - content
   * - 11:0 to 47:36
     - samples p = 0 to 3, ``a[p] = sat_12((o[p] + 8) >>> 4)``
   * - 63:48
     - tag: bit 15 trigger, bit 14 kind (0 edge, 1 glitch), bits 13:12 the tagged sample (target mod 4),
       bits 11:0 slot index j mod 4096; on a line without a tag, bits 15:12 are 0

An arm starts recording at line address 0.
Every valid line is written at the next address, modulo 4,096, and ``ACQ_COUNT`` counts the lines written, saturating at 4,096.
The first tagged line written after the arm starts the post-trigger count: recording stops after that line and ``POST_COUNT`` more.
The buffer then drains exactly ``ACQ_COUNT`` lines, oldest first, through the readout port.
Lines left from an earlier capture are never read.

The buffer is eight ``RM_IHPSG13_1P_512x64_c2_bm_bist`` banks, bank = line address [11:9], row = line address [8:0].
Writes and reads never overlap in time, so a single-port bank never sees both in one cycle.

Read pipeline
~~~~~~~~~~~~~

The read engine keeps a prefetch queue of six lines, so the port sustains one line per clock while ``rd_ready`` is high.

.. list-table::
   :header-rows: 1

   * - edge
     - stage
   * - 0
     - request register loaded
   * - 1
     - bank address and enable sampled by the SRAM, driven straight from the request register through the read/write mux
       after the pin channel's write registers
   * - 2
     - data captured in the bank pair's channel register
   * - 3
     - pair-to-quad mux and spine register
   * - 4
     - port register (the prefetch queue bypasses its storage when empty)

That is four cycles against the limit of five, and no further stage may be added on this path.

Latency
-------

Latency counts from the cycle in which a word is at the band input ports.
With ``band_valid`` high throughout, the exact figures are fixed by the budget below.

.. list-table::
   :header-rows: 1

   * - stage
     - full-precision
     - trigger
   * - partition input register
     - 1
     - 1
   * - deskew FIFO fixed part
     - 3 (+ D)
     - none
   * - interpolator and mixer
     - 3
     - 2
   * - FIR (multiply 2, add 2, round 1) or short filter
     - 5
     - 2
   * - partition output register
     - 1
     - 1
   * - top capture and four-way sum
     - 3
     - 2
   * - saturate or trigger decision
     - 1
     - 2
   * - crossing of the SRAM field
     - 1
     - 1
   * - east output register
     - 1
     - 1
   * - total
     - 19 + D (limit 24 + D)
     - 12 (limit 16)

At the partition ports ``fp_valid`` follows the band input by 13 + D cycles and ``lt_valid`` by 6.
The reconstructed line of slot j is on ``out_data`` 19 cycles after word j is at the band inputs,
and a trigger decided on line i pulses ``trig_pulse`` 12 cycles after word i.
Added stages cannot shorten the west-to-east route, so each stage holds a real cut and the five spare cycles stay unspent.

Size
----

The figures below are the flow's synthesis of the release 2.0 RTL at T = 3, in the build of run ``band-final-8``
for the partition and ``top-route-15`` for the top, against release 1.1, whose partition is that of release 1.0
(``band-signoff-4``). Release 2.1 changes only the top's register file (``top-route-21``).
A count is of standard cells, so the SRAMs and the partitions placed at the top are left out, and the clock gates are
counted in their units.

.. list-table:: Cells per partition
   :header-rows: 1

   * - unit
     - release 1.1
     - release 2.0
     - of which buffers and ties
     - flops
   * - polyphase crossover FIR (12 products of 17 x 16 in radix-4 rows, four digit groups, rounding, saturation)
     - 23,276
     - 17,481
     - 1,282
     - 652
   * - short filter (16 products of 12 x 8 in radix-4 rows, two digit groups, rounding, saturation)
     - 11,029
     - 8,862
     - 672
     - 214
   * - two mixers
     - 2,626
     - 2,632
     - 122
     - 188
   * - two interpolators
     - 1,518
     - 1,518
     - 18
     - 158
   * - configuration registers
     - 1,340
     - 1,317
     - 58
     - 345
   * - deskew FIFO control
     - 441
     - 439
     - 17
     - 147
   * - input and output registers
     - 186
     - 186
     - 6
     - 172
   * - total
     - 40,416
     - 32,435
     - 2,175
     - 1,876
   * - spare islands of release 2.1, made after global placement for metal-only changes (Spare islands), outside the totals
     - none
     - 342
     - 90
     - 36

Without buffers and ties the partition has 30,260 cells (37,637 in release 1.1), inside the specification's ceiling
of 36,000.
Both filters now add the radix-4 rows of each coefficient digit group over all taps of a phase as one plain sum,
register the group sums, and add the groups at their weights in the rounding stage.
In release 1.1 every row of a phase was reduced by full adders to a registered carry-save pair, which cost far more
cells than the short adder trees of the groups.
The FIR also registers a copy of each phase's samples ahead of its products, since each sample drives about fifty
row inputs, and holds its coefficients in the radix-4 form that the product stage reads.
The measurements behind both changes, and the shared carry-save module that we tried and did not keep, are in the
run record of the area recovery (runs ``band-area-1`` to ``band-area-11``).

.. list-table:: Cells at the top
   :header-rows: 1

   * - unit
     - release 1.0
     - release 2.0
     - release 2.1
     - flops
   * - acquisition buffer: pin channel registers of the four bank pairs, read engine and prefetch queue
     - 3,694
     - 3,694
     - 3,694
     - 1,165
   * - band sums
     - 2,978
     - 2,978
     - 2,978
     - 780
   * - trigger unit: edge and glitch triggers, decision, holdoff and event queue
     - 1,989
     - 2,190
     - 2,190
     - 267
   * - register file, with the revision ties from release 2.1
     - 501
     - 501
     - 537
     - 140
   * - packer
     - 261
     - 261
     - 261
     - 65
   * - east output registers
     - 153
     - 153
     - 153
     - 136
   * - APB slave
     - 152
     - 152
     - 152
     - 67
   * - reset synchronizers and distribution
     - 23
     - 23
     - 23
     - 6
   * - ties and buffers at the top level
     - 6
     - 6
     - 6
     - 0
   * - total
     - 9,757
     - 9,958
     - 9,994
     - 2,626
   * - spare islands of release 2.1, made after global placement for metal-only changes (Spare islands), outside the totals
     - none
     - none
     - 855
     - 90

The event queue of release 1.1 is now part of the RTL, which adds about 200 cells to the trigger unit.
Release 2.1 adds the eight revision ties to the register file, whose read multiplexer grows by 20 cells now that the
four revision bits are nets.
Without buffers and ties the top has 9,603 cells, inside the requirements' estimate of 10,000.
The table of release 2.0 gave 9,970 cells, since it counted the eight banks and four partitions as cells, and
sign-off's 9,958 counts standard cells only, as this table now does.

Whole design
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - level
     - estimate
     - synthesized, release 2.1
     - without buffers and ties, release 2.1
     - release 1.1, without buffers and ties
   * - four partitions
     - 72,000
     - 129,736
     - 121,032
     - 150,548
   * - top
     - 10,000
     - 9,994
     - 9,603
     - 9,391
   * - whole design
     - 82,000
     - 139,730
     - 130,635
     - 159,939

The figures of release 2.1 are sign-off's counts of standard cells (``band-signoff-6``, ``top-signoff-14``), without
the 1,197 spare cells that the flow adds after placement (342 in each partition and 855 at the top).
The whole design is 1.6 times the requirements' 82,000 cells, against 1.95 times in release 1.1.

Cause of the excess
~~~~~~~~~~~~~~~~~~~

The excess is still in the partition, and 81% of the partition is the two filters (26,343 of 32,435 cells).
Their products are radix-4 rows, and every row bit passes through an adder.
The kit has no full-adder cell, and no XOR3 or majority cell either.
The platform gives the flow no adder map, so its synthesis never extracts the full adders, and with ``ABC_AREA = 1``
ABC's area script maps each one as loose gates, typically two XNOR2 for the sum and three NAND2 or AOI gates for
the carry.

On release 1.0's RTL we measured the share of the adders with Yosys on each filter module alone, outside the flow but
with its settings, once as the flow maps it and once with the full and half adders extracted (``extract_fa``) and
kept as one cell each (run ``band-size-1``).

.. list-table:: Adders in the release 1.0 filters (standalone synthesis, flow settings)
   :header-rows: 1

   * - unit
     - adders
     - cells as in the flow (without buffers and ties)
     - cells with one cell per adder (without buffers and ties)
     - gates per full adder
   * - FIR
     - 2,326
     - 20,927 (19,343)
     - 10,759 (9,731)
     - 5.1
   * - short filter
     - 1,310
     - 10,954 (10,100)
     - 5,772 (5,225)
     - 4.7

The 3,636 adders took about 18,000 cells, nearly half of the release 1.0 partition.
The estimate of 18,000 cells assumed about 690 cells per FIR product, against 2,109 in the first synthesis and
about 1,460 in release 2.0.

Recovery
~~~~~~~~

* Release 2.0 sums both filters in digit groups: the partition fell from 37,637 to 30,260 cells without buffers and
  ties, and its cell area after scan replacement from 446,964 to 405,068 um2.
* Summing each short filter phase in one stage saves 501 cells more but costs the trigger branch 1.66 ns of setup at
  placement (run ``band-area-11``), so we kept two groups.
* A full-adder cell would remove most of the remaining gap to the estimate.
  The kit has none, and the flow would also need an adder map for it.
* T is already at the lowest allowed setting of 3.
* The ABC speed script and Yosys' Booth mapping both gave more cells (run record of the first synthesis).

No function was cut to reduce the size.

Clocking
--------

.. list-table::
   :header-rows: 1

   * - clock
     - functional
     - scan shift
     - source
   * - ``clk``
     - 8.695 ns (115 MHz)
     - 40 ns
     - south edge
   * - ``pclk``
     - at most 50 MHz, asynchronous to ``clk``
     - 40 ns
     - south edge

The setup budget of one stage at the slow corner (1.08 V, 125 C) is 8.695 ns less 0.29 ns of uncertainty and the 5% derate,
about 7.9 ns of logic and wire.
The SRAM reads are the longest paths, at 6.5 ns clock to data on the 512x64 banks and 5.3 ns on the 256x32 at the slow corner.
The SRAM inputs need 0.85 to 1.1 ns of hold at the slow corner and 0.35 to 0.42 ns at the fast corner.
We clock every SRAM early from its own branch of the tree, at least 0.85 ns ahead of its registers at the slow corner
and 0.35 ns at the fast corner.
That pays most of the input hold and gives the read path the same time back, and hold buffers in the pin channels cover the rest.

The multipliers are cut into a partial-product stage and a compression stage.
The trigger prefix and the glitch run counter are the other deep paths.

Clock gating is used throughout, with ``sg13g2_slgcp_1`` gates behind the ``clock_gate`` wrapper,
one gate for each valid-qualified register group and each configuration group, and the test enable on ``scan_en``.
The library's fanout limit of 8 binds the trees, so leaf clusters stay at 8.
The top's tree drives the four partition clock pins, the eight banks and the top's registers,
and balances against the latency in the partition views.

* The tree builder sees only the top's registers and clock gates. The banks and the partitions leave the clock net
  before it runs and get their own branches from the root after it.
* Each partition's clock pin has a buffer beside it, two buffers join neighbouring pairs and a trunk sits level with
  the middle of the stack, so the four pins see the clock together.
  Behind each pin the partition's own tree adds its register latency, which its views record for each corner
  (about 2.0 ns at slow and 1.0 ns at fast).
* The tree builder balances gated against free branches coarsely, leaving free registers about 0.8 ns ahead.
  After the tree, early leaf groups get buffer stages and late gates move up the tree until every group lies within
  0.12 ns of the median arrival at slow.
* A chain of buffers at the root, ahead of whichever side is early, then brings the mean arrival at the top's
  registers level with the mean at the partitions' registers, averaged over the slow and fast corners.
  The banks hang on that chain at the last tap that still clocks them 1.5 ns ahead of the registers at slow.
* Leaves whose registers ended up in different pin channels are split by distance, so the clock slew stays under
  its limit.

We check the result flat, with each partition's netlist and parasitics: the mean arrival at each partition's
registers must lie within 0.5 ns of the mean at the top's registers, at the slow and at the fast corner.

Only ``pclk`` and ``clk`` meet, in the APB request/acknowledge handshake.
Each direction crosses through a two-flop synchronizer wrapper, and the address, data and direction are held in registers
that load only when a request starts and stay stable while it is up.

Resets
------

``rst_n`` (sample domain) and ``presetn`` (APB domain) are asynchronous and active low.
Each is synchronized at the top, asserting at once and releasing on the second clock edge.
The synchronized sample reset passes one distribution register at the top and one register at each partition's pin,
and the top's own logic sees the same number of stages, so all units leave reset at the same edge.
In ``test_mode`` a mux after each synchronizer and each distribution stage selects the primary pin,
which scan shift holds inactive, so no scan flop can reset another while shifting.

Floorplan
---------

.. code-block:: text

                          north: rd_*
    +--------------------------------+-------+----------------+----+
    | u_band3                        | logic |  bank 7   (R0) |    |
    |--------------------------------| column|  pin channel   |read|
    | u_band2                        |       |  bank 6   (MX) |eng.|
    |--------------------------------| sum,  |  bank 5   (R0) |    |
    | u_band1                        | trig, |  pin channel   |    |
    |--------------------------------| acq   |  bank 4   (MX) |    |
    | u_band0                        |       |  ... banks 3-0 |    |
    +--------------------------------+-------+----------------+----+
    west: band*            south: APB, clk, rst_n, scan

* The outline is a rectangle of 1.6:1, long side west to east.
* The four partitions are stacked along the west edge, band 0 at the south, with plain channels of at most 40 um.
  Each band's input pins sit on the west edge beside its own partition, whose input registers sit against that edge,
  so the band inputs pass no top-level logic.
* Each partition holds its SRAM along one long edge at its west end, pins facing the logic.
* The eight banks form one column between the logic column and the east strip.
  The lower bank of a pair is mirrored (MX) so that both face one shared pin channel of 77.56 um,
  and the backs of neighbouring pairs sit one halo apart.
* Each pin channel is a fenced region that holds its pair's write registers, read-capture registers, pair mux,
  hold buffers, ties and clock leaf buffers, and nothing else.
* Both sums are made west of the SRAM field, so only the summed stream (about 70 bits) crosses it,
  on Metal5 over the banks and through the back gaps.
* Utilization is standard cells plus macros over the core.
  In a partition that is its cells and its SRAM over its core, starting at 52%.
  At the top it is the top's own cells and the eight banks over the core left after the partitions and their channels,
  starting at 50%.
* Partitions route Metal1 to TopMetal1, with their supply pins on TopMetal1.
  The top routes signals up to TopMetal1 and adds TopMetal2 for power.

Partition outline
~~~~~~~~~~~~~~~~~

Both outlines follow from the synthesis after scan replacement, before any repair, and ``make derive-outline``
(scripts/derive_outline.tcl) computes them from the partition's and the top's first floorplans and the bank's
abstract.
The partition's core holds its cells and its SRAM at 52%.
The top sets the partition's height, and the partition's width follows from its area.

.. list-table:: Partition at the floorplan (release 2.0 RTL)
   :header-rows: 1

   * - item
     - area (um2)
   * - standard cells, 1,876 scan flops included
     - 405,068
   * - FIFO SRAM, 702.83 x 136.97 um
     - 96,267
   * - core at 52%
     - 964,106

The top is 1.6 times as wide as it is tall.
Its height is four partitions at a pitch of their height and a 30 um channel, rounded up to the 0.42 um Metal3
pitch, in whole 3.78 um rows, with one row of margin at the south and north edges and 4.8 um at the west and east.
Its utilization is its own cells and the eight banks over the core left beside the partitions and their channels,
so a taller partition gives a larger top and a lower utilization.
For each whole number of partition rows the script takes the narrowest site multiple that holds the partition at
no more than 52%, builds the top on it, and keeps the shortest partition whose top starts at no more than 50% and
whose core still holds the bank column (four pairs of banks with their 77.56 um pin channels and halos, 1,890.96 um).
The top's own cells after scan replacement are 256,458 um2 in its first floorplan, and the eight banks
1,200,819 um2.

.. list-table:: Derived outlines
   :header-rows: 1

   * - level
     - die (um)
     - core (um)
     - starting utilization
   * - partition
     - 1,971.84 x 506.52 (998,776 um2)
     - 1,962.24 x 491.40 (130 rows)
     - 52.0%
   * - top
     - 3,398.88 x 2,124.36 (7,220,445 um2)
     - 3,389.28 x 2,116.80
     - 48.6% (2,997,701 um2 beside the partitions)
   * - partition, release 1.0
     - 2,091.84 x 517.86 (1,083,280 um2)
     - 2,082.24 x 502.74 (133 rows)
     - 51.9%
   * - top, release 1.0
     - 3,471.36 x 2,169.72 (7,531,879 um2)
     - 3,461.76 x 2,162.16
     - 49.2%

One row less on the partition would start the top at 50.4%.
On release 1.0's figures (446,964 um2 of cells) the same rule gives the 133 rows of release 1.0.
The partition's widths are multiples of the 0.48 um site width, its heights multiples of the 0.42 um track pitch,
and its core is a whole number of 3.78 um rows, so every copy keeps its edge pins on the top's tracks.

The top's macro placement takes its sizes from the floorplan and the partition's abstract.
The channels are 30.24 um.
The east strip keeps its release 1.0 width of 245.12 um, which holds the read engine,
so the bank column starts at x = 2,364.48 um and the logic column takes the 367.68 um that the partitions leave.
A first placement that kept the logic column's release 1.0 row area instead (326.86 um wide) left a strip of
285.92 um, and the placer moved the event queue there, east of the banks.
Its nets across the bank column overflowed Metal5 over the banks at global routing.
The pin channels are 77.56 um, two rows more than the 70 um of release 1.0, since with 70 um global routing kept one
or two tracks of overflow at the ends of two channels, where the pairs' write and read nets leave them, and the
flow's incremental routing stops on any overflow.
The run record of the release 2.0 top gives both steps.

The read engine is held in a region east of the bank column, with the readout pins above it, as it lay in release 1.0.
Its control answers ``rd_ready`` in the same cycle through the queue's entry clock gates, so the pin, the queue
pointers and the gates must lie together.
Placed freely on the release 2.0 outline, the engine split across the bank column: the pin placer put the low
readout bits and ``rd_ready`` over the logic column, the queue control followed them west, and ``rd_ready`` reached
the entry gates in the east strip 0.564 ns late at sign-off, while the port registers came 1.27 ns behind the mean
clock arrival.
The region is found from the banks and the rows (flow/scripts/top_engine_region.tcl): on the first global placement
it is the whole east strip, from the lowest row east of the bank column to the core's top edge, since the global
placer counts some 180,000 um2 of fixed area in any region and diverges in a smaller one.
Held there, the engine sat halfway down the strip, 900 um from ``rd_ready``, so after global placement it moves north
as it lies until its highest cell meets the core's top edge, and the region shrinks to the rows it then covers.
The readout pins take the north edge over the region (flow/scripts/top_pins.tcl).
From release 2.1 every top pin that the pin placer placed in release 2.0 is placed from release 2.0's list
(flow/gaillardia_trg/pins.tcl, written by release 2.0's pin placement), so the block's abstract keeps its pins, and
``make check-top-floorplan`` holds each listed pin to its layer and position.
After the tree, a cell that the bank column hook sends east and puts into the engine's group is placed at the
region's west edge: the banks' halo east of the column holds no rows, and the legalizer, finding no site for a group's
cell off its rows, places the whole group again from the region's edges.

Each level's own sign-off configuration holds its die to the derived outline as a goal, inside the specification's
ceilings of 1,090,000 and 7,560,000 um2.

Spare islands
~~~~~~~~~~~~~

Both levels carry islands of spare cells, so that a later change can be made in the metal layers alone.
Every island holds the same cells, chosen from the cell types and drives that the synthesized netlists use most
(both levels' ``1_2_yosys.v`` in runs ``band-spares-1`` and ``top-spares-1``).
Each island also holds its own ties, and every spare input is tied from them.

.. list-table:: Cells of one island
   :header-rows: 1

   * - cell
     - in each island
     - partition netlist
     - top netlist
     - inputs tied
   * - ``sg13g2_sdfrbpq_1``, the scan flop with reset that replaces every register (``sg13g2_dfrbpq_1`` in the netlists)
     - 2
     - 1,876
     - 2,626
     - ``D``, ``SCD``, ``SCE`` low, ``RESET_B`` high, ``CLK`` on a leaf of the ``clk`` tree
   * - ``sg13g2_nand2_1``
     - 2
     - 5,297
     - 1,762
     - low
   * - ``sg13g2_inv_1``
     - 2
     - 2,504
     - 997
     - low
   * - ``sg13g2_nor2_1``
     - 2
     - 2,340
     - 486
     - low
   * - ``sg13g2_a21oi_1``, AND-OR
     - 1
     - 2,099
     - 428
     - low
   * - ``sg13g2_o21ai_1``, OR-AND
     - 1
     - 812
     - 502
     - low
   * - ``sg13g2_xnor2_1``
     - 1
     - 4,614
     - 322
     - low
   * - ``sg13g2_xor2_1``
     - 1
     - 2,669
     - 329
     - low
   * - ``sg13g2_buf_1``
     - 1
     - 1,150
     - 215
     - low
   * - ``sg13g2_buf_4``, for a longer new net
     - 1
     - 243
     - 36
     - low
   * - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - 4, 1
     - 4, 2
     - 14, 27
     - none

An island is 19 cells and 272.16 um2, 39.36 um wide and two rows high: the flops and three ties in the lower row,
the gates and two ties in the upper one.
Each tielo drives seven inputs and the tiehi the two resets, inside the library's fanout limit of 8.
Every output is left open. Mux cells are rare in both netlists (27 and 2), so the island has none.

In the partition the flops are clocked from ``clk`` before the tree is built, so the tree builder clocks each from a
leaf near it.
At the top they leave ``clk`` for the tree and each joins the nearest leaf of the ungated tree after it.
On ``clk`` the islands south and north of the banks stretched the root's tree from 1,478 to 1,905 um of height, the
register median came 0.7 ns later, and the balance passes moved 92 gates, against 11 in release 2.0's
``top-route-18`` (run ``top-spares-1``).
A flop that is held by dont_touch stops the tree builder (ODB-0370), so only the gates and ties are dont_touch,
and every island cell is placed FIRM, which the legalizer, repair, the tree, fillers, antenna diodes and the ECO
flow leave where it is. The islands are made after global placement and after the scan chains are stitched, so
no chain takes a spare flop.

The islands stand on a grid of tiles over each level's logic rows (flow/scripts/spare_islands.tcl), one island
as near each tile's centre as the rows allow.
The tiles are the fewest whose width and height add up to 480 um at most, so no point of a tile lies farther
than 240 um from its centre, counting x plus y as a route does.
At the top the logic rows are those east of the partitions, since the input strip west of them is narrower than
an island and holds only the band input buffers.
An island in a pin channel or in the read engine's region belongs to that fence's or region's group.

.. list-table:: Spare islands by level
   :header-rows: 1

   * - level
     - logic rows
     - tiles
     - islands
     - spare area
     - share of the final cell area of release 2.0
     - farthest logic cell, placed
   * - partition
     - 1,962.24 x 491.40 um
     - 9 x 2 of 218.03 x 245.70 um
     - 18 (342 cells, 36 flops)
     - 4,899 um2
     - 1.05% of 468,182 um2
     - 230.85 um (``band-spares-1``)
   * - top
     - 1,387.28 x 2,116.80 um
     - 6 x 9 of 231.21 x 235.20 um, nine of them over the banks with no rows
     - 45 (855 cells, 90 flops)
     - 12,247 um2
     - 3.49% of 350,956 um2
     - 234.75 um, the same after the tree and global routing (``top-spares-2``)

On the final databases of release 2.1 the farthest logic cell lies 231.57 um from an island in the partition and
234.27 um at the top (``make-signoff-5``).

With its islands the partition starts at 52.5% (506,234 um2 over its 964,106 um2 core, 52.0% without them), and
the top at 49.0% (48.6% without them).
The floorplan checks count the islands into the starting utilization and hold each level to its islands' count
and cells, their ties, their open outputs and clock, their absence from the chains, and the 240 um distance.
``make signoff`` runs both checks on the final databases.

Power grid
----------

* Partition: Metal1 followpins, TopMetal1 straps (the partition's supply pins),
  and Metal5 straps over the SRAM joining its Metal4 ``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins.
* Top: TopMetal2 straps over the whole die joining the partitions' TopMetal1 pins, TopMetal1 and Metal1 in the top's own rows,
  and Metal5 macro grids over the eight banks.
  The top is fed at its TopMetal2 strap ends on the west and east edges.
* The static drop limit of 3% is shared, 1.0% inside a partition and 2.0% in the top grid, since the drops of the levels add.

Repair margins
--------------

Sign-off extracts the routed layout with the kit's rules scaled 1.12 at slow and 0.88 at fast, and the flow's own
extraction after detailed routing takes the same factors by corner (``EXTRACTION_FACTORS`` in each level's settings).
Before routing the flow only estimates the wires, so each estimate stage repairs timing to a margin above the clock.
We derive each margin from the stage's own slack against sign-off's on the same endpoints: sign-off's 100 worst setup
endpoints at slow and 100 worst hold endpoints at fast, timed again on the stage's database with the stage's
estimate (``make correlation``).
The difference is the stage's slack less sign-off's, so a positive figure is what the stage reads too well.

* After the tree and at global routing the setup margin is the largest difference, rounded up to 0.05 ns, so that a
  path that repair brings to the margin still meets the clock at sign-off.
* Placement times ideal clocks, so its differences carry the tree's insertion delay and skew (up to 1.93 ns at the
  top's partition scan inputs), which no repair at placement can buy back. Its margin is the median difference, the
  part that every path shares, and the tree's repair takes the rest.
* Hold repair puts a delay cell on every path under its margin, and the largest hold differences are single scan
  shift paths. The hold margin is the 90th percentile of the differences at global routing, rounded up to 0.01 ns.

.. list-table:: Margins from release 2.0's runs (``band-final-8`` and ``band-signoff-5``, ``top-route-18`` and ``top-signoff-12``)
   :header-rows: 1

   * - margin
     - partition: figure
     - partition: margin
     - top: figure
     - top: margin
   * - setup at placement (median)
     - +0.365 ns
     - 0.40 ns
     - +0.564 ns
     - 0.60 ns
   * - setup after the tree (largest)
     - +0.562 ns
     - 0.60 ns
     - +0.992 ns
     - 1.00 ns
   * - setup at global routing (largest)
     - +0.315 ns
     - 0.35 ns
     - +0.817 ns
     - 0.85 ns
   * - hold at global routing (90th percentile)
     - +0.031 ns
     - 0.04 ns
     - +0.082 ns
     - 0.09 ns

Release 2.0 repaired the partition to 0.5 ns after the tree and at global routing, and the top to 0.3 ns at global
routing, with hold margins of 0.03 and 0.08 ns and no setup margin at placement.
Release 2.1 is built with the margins above. Its own correlation gives the partition 0.45, 0.75 and 0.75 ns of setup
and 0.05 ns of hold (``band-final-9``), and the released top 0.55, 0.70 and 0.65 ns and 0.18 ns (``top-route-21``;
runs/stage_correlation_1.rst), so one round has not settled them. The top's setup margins stand above what its own
figures give. The partition's change at global routing is a single group-sum net that global routing estimated on
Metal5, and the top's hold figure comes from pin channel registers that take the packer's or a bank's data and read
up to 0.24 ns better at global routing (the top's worst hold path, ``u_pack/pack_data[27]`` to pair 0, among them),
so neither is taken until its cause is found.
The largest differences are on the short filter's group sums in the partition, and on the event queue's slot counter,
a pin channel's scan path and the east output registers at the top.

Metal revision
--------------

Bits 3:0 of ``ID`` are ``METAL_REVISION``, which a revision made in metal alone can change.
Each bit comes from the wrapper ``metal_tie``, which holds a tie cell of the bit's value and a partner tie of the
other value whose output is left open.
The wrapper is kept as a module of its own in synthesis, so the register file's read multiplexer sees each bit as a
net and cannot fold it as a constant.
A metal-only revision cuts the bit's net from its tie and joins it to the partner beside it.

The flow's floorplan step would undo this, since it deletes cells whose outputs drive nothing and puts a new tie cell
beside every load.
A hook ahead of that step joins each tie straight to its bit's loads, in place of the buffer that synthesis puts at
the wrapper's output, and marks all eight ties dont_touch, which the floorplan step and every later repair respect.
After global placement each partner is placed beside its bit's tie.
``make check-revision`` holds the top's final database and netlist to the field: two ties for each bit, the driving
one of the RTL's value, the partner of the other value with nothing on its output and within 10 um, and the bit's net
reaching the D pin of its ``read_data`` register.

Technology setup
----------------

The flow copies the kit's ``ihp-sg13g2`` platform to the build folder, deletes every view of
``RM_IHPSG13_1P_1024x64_c2_bm_bist``, and adds the ``RM_IHPSG13_2P_256x32_c2_bm_bist`` views, which the stock platform lacks.
Nothing can then instance the withdrawn shape, and a project check shows that no netlist, DEF or database names it.

RTL changes
-----------

The RTL of release 1.0 was frozen at commit 8fca84b, and release 1.1 changed the event queue by an ECO on the routed
top.
Release 2.0 builds both levels again from new RTL: the event queue as the ECO patched it, and both filters summed in
digit groups.
Its function is that of release 1.1, and the bench of release 1.1 passes on it unchanged.
Later RTL changes need a reason from a report, a review finding or a failing test, and rerun both levels.
Release 2.1 changes only ``ID``, which gains the release number and the metal revision field (Metal revision).
A packer clock gate split in two, which would ease the top's hold repair, was measured earlier and not taken.
Release 2.1.1 added ``TRIG_CONFIG.PULSE_OFF`` in metal alone on release 2.1's routed top (doc/release_2_1_1.rst).

Release 2.2 builds the top again from RTL frozen at commit 94134ab, with the partition unchanged:

* ``PULSE_OFF`` is written in the RTL as release 2.1.1's patch had it, and ``ID`` reads 0x4754_0220.
* The register that carries read data to the APB side (``u_regs/read_data``) has no reset. The APB side can take its
  word for two ``pclk`` edges after ``rst_n`` falls, so a read that the ``clk`` domain carried out before the reset
  returns that word (doc/interface.rst, Sample reset alone). The register is loaded only during an access, as the
  held address and data are, and keeps its word through both resets.
