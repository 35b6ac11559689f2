Gaillardia-TRG integration notes
================================

Gaillardia-TRG is the trigger and reconstruction engine of a four-band digitizer in IHP SG13G2, clocked at 115 MHz,
which restores four band streams and sums them into a full-precision output stream and a low-latency trigger stream.
It is delivered as one hard block, ``gaillardia_trg`` (3,398.88 x 2,124.36 um), which holds four placed copies of the
hardened partition ``gaillardia_band`` and eight 512x64 SRAM banks.

These notes are for release 2.2, a new layout of the top on release 2.1's partition, outlines and pins.
The partition's database is that of run ``band-final-9``, rebuilt identically for this release and signed off again
in ``band-signoff-7``, and the top's is that of run ``top-route-22``, signed off in ``top-signoff-15``.
Both sign-off runs give SIGNOFF PASS, and every own check of ``make signoff`` passes on both final databases and
netlists. Each figure below names the run it comes from.
The build of release 2.2 from a clean checkout of commit 1479908 (run ``make-signoff-7``) repeated both databases
exactly, gave SIGNOFF PASS on both levels again with the lock and record checks, and wrote and read back the hand-off
views below; the views are to be taken from that build.
Release 2.1.1, metal revision 1 on release 2.1, is described in its own notes (Release 2.1.1: metal revision 1).
What is seen at the ports and registers is specified in the Gaillardia-TRG interface specification, and these notes do
not repeat it.

Changes from release 2.1.1
--------------------------

Release 2.2 keeps release 2.1.1's function, corrects one case at the APB side and lays the top out again:

* ``TRIG_CONFIG`` bit 4, ``PULSE_OFF``, behaves as in release 2.1.1 (interface specification, Trigger events). It is
  now synthesized with the other ``TRIG_CONFIG`` bits, and its register ``u_regs/pulse_off`` is on scan chain 17.
* ``ID`` reads 0x4754_0220, release 2.2 at metal revision 0 (Identification).
* The register that carries read data to the APB side (``u_regs/read_data``) has no reset. A read that the ``clk``
  domain carried out, and whose acknowledge a ``pclk`` edge had sampled, before ``rst_n`` falls completes normally and
  returns the word it read. Earlier releases could end such a read with ``pslverr`` low and ``prdata`` 0 (interface
  specification, Sample reset alone).
* The top is laid out again on the same outline and pins, and ``make check-top-floorplan`` on ``top-route-22`` finds
  every listed pin at release 2.0's layer and position, so a chip floorplan made for release 2.0, 2.1 or 2.1.1 stands.
  The partition is release 2.1's, database, netlist and GDS.
* Every spare island is as delivered, at release 2.1's place (Spare islands).

The new layout changes the top's clock, timing and power figures:

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.1.1 (``top-eco-signoff-3``)
     - release 2.2 (``top-signoff-15``)
   * - mean register arrival on ``clk``, slow / typical / fast
     - 3.163 / 2.012 / 1.374 ns
     - 3.005 / 1.897 / 1.283 ns
   * - mean register arrival on ``pclk``, slow / typical / fast
     - 0.708 / 0.452 / 0.305 ns
     - 0.710 / 0.454 / 0.306 ns
   * - port skew at slow, ``clk`` / ``pclk``
     - 0.297 / 0.431 ns
     - 0.185 / 0.433 ns
   * - worst clock slew at typical
     - 129.7 ps
     - 120.3 ps
   * - worst setup slack at slow / fast
     - +0.708 / +2.868 ns
     - +0.797 / +2.874 ns
   * - worst hold slack at slow / fast
     - +0.211 / +0.024 ns
     - +0.281 / +0.093 ns
   * - static drop, VSS / VDD
     - 0.314% / 0.276%
     - 0.257% / 0.245%
   * - power on the workload at typical
     - 120.0 mW
     - 119.8 mW

The worst setup path at slow is still the one from the event queue's ``u_trigger/u_queue/read_pointer[0]`` to
``u_pack/pack_data[60]``. The worst hold path at fast now runs from ``u_trigger/edge_rearm[3]`` to
``u_trigger/u_edge/armed`` inside the trigger unit, and release 2.1's packer-to-pair-0 path at +0.024 ns does not
recur (``top-signoff-15``).

Changes from release 2.0 to 2.1
-------------------------------

Release 2.1 keeps release 2.0's function, ports, register map and programming rules, and its outlines: 3,398.88 x
2,124.36 um for the block and 1,971.84 x 506.52 um for the partition.
``ID`` reads 0x4754_0210, with a metal revision field (Identification).
Both levels carry spare-cell islands for later changes in metal alone (Spare islands).
Every partition pin now reaches its own buffer and antenna diode on its own layer, so the partition's abstract gives
true diffusion areas at its pins, and the block no longer adds diodes by distance at the partition edge.
The pins of both levels are where release 2.0 had them, in layer and box, so a chip floorplan made for release 2.0
stands (Pins): the block's hand-off abstract is byte for byte release 2.0's, and the partition's differs only in its
pins' gate and diffusion areas and in the height of its obstructions.
The block's insertion delay on ``clk`` grows from 3.038 to 3.163 ns at slow, its power on the workload from 114.6 to
120.0 mW, and its port skew on ``clk`` from 0.105 to 0.297 ns. The port budgets are unchanged.
Parts of releases 1.0, 1.1 and 2.0 all read 0x4754_0100, and a part of release 1.0 needs the 1.0 rule for
``TRIG_ALIGN``: written with both triggers disabled and the queue empty (Programming restrictions).

Deliverables
------------

``make gds lef lib netlist spef sdc`` writes the views of both levels into ``build/handoff/gaillardia_trg/`` and
``build/handoff/gaillardia_band/``.
The integration flow needs the top's views, and the partition's views are supplied for flat analysis.

.. list-table::
   :header-rows: 1

   * - view
     - files
     - made by
     - read back by
   * - GDS
     - ``<level>.gds``, the top merged with the partition's own layout
     - the flow's merge step
     - KLayout, in the sign-off DRC and LVS of each level
   * - LEF
     - ``<level>.lef``
     - OpenROAD ``write_abstract_lef``; the partition's pins carry gate and diffusion areas
     - OpenROAD, by the abstract check of ``make lef`` (pins, obstructions, supply layer); the partition's abstract
       also by the top's flow and sign-off
   * - Liberty
     - ``<level>_slow.lib``, ``<level>_typ.lib``, ``<level>_fast.lib``
     - OpenROAD ``write_timing_model``, one corner per session
     - the partition's views by the top's flow and sign-off; the top's views by no other tool
   * - netlist
     - ``<level>.v``, with the antenna diodes that the SPEF names
     - OpenROAD ``write_verilog`` from the final database
     - OpenSTA, in the SDC read-back
   * - SPEF
     - ``<level>_slow.spef`` (maximum RC), ``<level>_typ.spef``, ``<level>_fast.spef`` (minimum RC)
     - OpenROAD extraction with the kit's rules, scaled by 1.12 and 0.88 for slow and fast
     - OpenSTA, in the SDC read-back
   * - SDC
     - ``<level>.<mode>.<corner>.sdc`` for the modes ``func`` and ``scan_shift`` and each corner
     - each port budget resolved to a plain number against the clock at that corner
     - OpenSTA at that corner, without the sign-off scripts; port slacks within 0.5 ps of sign-off's

The corners are slow (1.08 V, 125 C), typical (1.2 V, 25 C) and fast (1.32 V, -40 C).
Both levels are timed at all three corners in both modes on extracted parasitics, with 5% OCV on cells and nets.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - functional
     - scan shift
     - mean register arrival after the pin, slow / typical / fast
   * - ``clk``
     - south edge, x = 2,072.16 um, Metal2
     - 8.695 ns (115 MHz)
     - 40 ns
     - 3.005 / 1.897 / 1.283 ns
   * - ``pclk``
     - south edge, x = 2,084.64 um, Metal2
     - at most 50 MHz, asynchronous to ``clk``
     - 40 ns
     - 0.710 / 0.454 / 0.306 ns

The chip's clock tree should treat the mean arrival as the block's insertion delay (``top-signoff-15``, and
``make check-flat-clocks`` on ``top-route-22`` at slow and fast).
The uncertainty is 0.29 ns for setup and 0.05 ns for hold.
The worst clock slew is 120.3 ps at the typical corner (limit 150 ps), on the clock pin of the spare flop
``spare_island_36_flop0`` (``top-signoff-15``). The worst on a logic register is lower.

In the flat analysis of ``top-route-22`` with each partition's netlist and parasitics of ``band-final-9``
(``make check-flat-clocks``), the top's own registers on ``clk`` lie between 2.743 and 3.486 ns at slow and between
1.157 and 1.488 ns at fast, the spare flops included.
The partitions and SRAMs hang on their own branches from the root, with these offsets in the same analysis:

.. list-table::
   :header-rows: 1

   * - sinks
     - slow
     - fast
     - plan
   * - partition registers against the top's mean
     - +0.312 to +0.321 ns (3.317 to 3.327 ns after the pin)
     - +0.166 to +0.183 ns (1.448 to 1.466 ns)
     - within 0.5 ns
   * - acquisition banks, ahead of the top's mean
     - 1.561 to 1.613 ns
     - 0.659 to 0.693 ns
     - at least 0.85 and 0.35 ns
   * - FIFO SRAMs, ahead of their partition's registers
     - 1.936 ns
     - 0.851 ns
     - at least 0.85 and 0.35 ns

On its own, the partition's registers sit 2.509 ns after its clock pin at slow on sign-off parasitics
(``band-signoff-7``).
Its Liberty views carry the mean latency on the flow's extraction, which takes sign-off's factors, and the top's tree
is balanced against those: 2.283, 1.483 and 1.039 ns at slow, typical and fast (``band-final-9``).

Port budgets
------------

Every budget is referred to the mean clock arrival at the top's registers, so the far-side register must be clocked
at that arrival for the budget to hold.
The minimum delay is 0 on every port.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - functional
     - scan shift
     - clock
   * - west
     - ``band_valid``, ``band0_data`` .. ``band3_data``
     - input 3.5 ns
     - input 3.5 ns
     - ``clk``
   * - east
     - ``out_*``, ``trig_*``
     - output 3.9 ns
     - output 3.9 ns
     - ``clk``
   * - north
     - ``rd_ready``, ``rd_valid``, ``rd_data``
     - 4.3 ns in and out
     - 4.3 ns in and out
     - ``clk``
   * - south
     - APB
     - 11.0 ns in and out
     - 11.0 ns in and out
     - ``pclk``
   * - south
     - ``scan_in``, ``scan_out`` (chain 19 on ``pclk``)
     - 4.5 ns in and out
     - 10.0 ns in and out
     - ``clk``, ``pclk``

The reset pins are bounded by one period of their own clock from the pin to the first synchronizer stages, with no
hold check.
Port registers lie within 0.185 ns of the mean on ``clk`` (153 registers) and 0.433 ns on ``pclk`` (64 registers) at
slow, against limits of 0.5 and 0.6 ns (``top-signoff-15``).

Inside the block the partition's own budgets are 3.8 ns on its band inputs and 4.5 ns on every other port,
and 12 ns on its scan ports in shift, referred to its own mean register arrival.

Pins
----

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - layer
     - position (um)
   * - west
     - ``band<b>_data``, level with partition b; ``band_valid`` beside band 0
     - Metal3
     - y = 290.64 to 342.72, 827.40 to 879.48, 1,364.16 to 1,416.24 and 1,900.92 to 1,953.00 for bands 0 to 3
   * - east
     - ``out_*``, ``trig_*``
     - Metal3
     - y = 463.26 to 1,288.98
   * - north
     - ``rd_*``
     - Metal2
     - x = 3,165.60 to 3,359.52, over the read engine
   * - south
     - APB, ``clk``, ``rst_n``, ``pclk``, ``presetn``, ``scan_*``, ``test_mode``
     - Metal2
     - x = 2,017.44 to 3,361.44
   * - west and east
     - ``VDD``, ``VSS``
     - TopMetal2
     - the ends of the supply straps (Power)

Signals route Metal2 to TopMetal1, and TopMetal2 carries only the supply.
Each band input is one straight Metal3 run to its partition, whose input registers sit against the west edge.
The partition's band pins are on its west edge below its SRAM and all its other pins on its east edge, on Metal3.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, which also feeds the SRAM arrays.
TopMetal2 straps 6.0 um wide run west to east over the whole die, 35 for each net at a pitch of 60 um, with the two
nets 30 um apart.
The chip grid must feed both ends of every strap, which gives 70 feed points per net at x = 3.00 and
x = 3,395.88 um.
Sign-off takes its sources from exactly those points, listed in the top's sign-off configuration under ``[power]``.
Inside, the straps join the partitions' TopMetal1 straps (2.2 um wide at a pitch of 75.6 um), the top's own TopMetal1
and Metal1 rails, and Metal5 grids over the banks.

The static drop limit of 3% is shared between the levels, since their drops add.

.. list-table::
   :header-rows: 1

   * - level
     - share
     - worst drop
     - run
   * - partition
     - 1.0%
     - 0.079% (0.95 mV) on VSS, 0.067% on VDD
     - ``band-signoff-7``
   * - top
     - 2.0%
     - 0.257% (3.08 mV) on VSS, 0.245% on VDD
     - ``top-signoff-15``

The drops take ideal supplies at the feed points, so the chip grid ahead of them is not counted.
On the workload test the block draws 119.8 mW at the typical corner (``top-signoff-15``).
That figure counts each partition by its own run (23.1 mW, ``band-signoff-7``) and each SRAM by its Liberty view,
so it is an estimate.

Scan
----

The block has 20 chains with no compression, and every flop of both levels is on one of them (10,131 in all),
except the spare flops of the islands (Spare islands).

.. list-table::
   :header-rows: 1

   * - chains
     - level
     - clock
     - flops each
     - order
   * - 4b to 4b+3
     - partition b
     - ``clk``
     - 469
     - one horizontal strip each from the south, west through the upper half and back east, both ends on the
       partition's east edge
   * - 16, 17, 18
     - top
     - ``clk``
     - 852, 853, 853
     - 40 um columns from west to east, up one column and down the next
   * - 19
     - top
     - ``pclk``
     - 69
     - as chains 16 to 18

Chains 17 and 18 are the longest, so one load takes 853 shift cycles.
The chains are stitched on the first global placement.
The scan shift check passed through every chain on both levels' final netlists of ``band-final-9`` and ``top-route-22``
(``make check-scan-shift``), with the spare flops on no chain.

* ``scan_en`` high selects the scan input of every scan flop and holds every clock gate open.
* ``test_mode`` high bypasses the reset synchronizers and distribution stages, so ``rst_n`` and ``presetn`` drive the
  resets directly. The tester must hold both resets inactive (high) while shifting.
* Both controls must be low in functional operation.
* Shift runs both clocks at 25 MHz. Chain 19 shifts on ``pclk``, so the tester must pulse both clocks.

Resets
------

``rst_n`` and ``presetn`` are asynchronous and active low, and may be asserted in any order or together.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - alone
   * - ``rst_n``
     - 10 ``clk`` cycles and 3 ``pclk`` cycles, with both clocks running
     - clears the sample domain, keeps the SRAM contents and the APB slave, and APB accesses during it end with
       ``pslverr``
   * - ``presetn``
     - 4 ``pclk`` cycles
     - clears the APB slave, and streams, triggers, recording and readout keep running

The sample domain leaves reset three ``clk`` edges after ``rst_n`` rises.
The exact outcome of each case is given in the Gaillardia-TRG interface specification, section Resets.
The testbench runs each reset alone in mid-traffic and both together at these lengths (``+test=reset_alone`` and
``+test=reset_both`` in ``top-signoff-15``).

Identification
--------------

``ID`` reads 0x4754_0220 in release 2.2. Bits 15:8 and 7:4 give the release (2 and 2), and bits 3:0 are
``METAL_REVISION``, 0 here, which each revision made in metal alone raises.
A part that reads 0x4754_0211 is release 2.1.1, which has ``PULSE_OFF``, and one that reads 0x4754_0210 is release
2.1, whose bit 4 of ``TRIG_CONFIG`` reads 0 and ignores writes. On these and earlier parts a read cut by ``rst_n``
can end with ``pslverr`` low and ``prdata`` 0 (Changes from release 2.1.1).
Releases 1.0, 1.1 and 2.0 all read 0x4754_0100, so software cannot tell them apart by the register and must apply
release 1.0's rule for ``TRIG_ALIGN`` to any part that reads it (Programming restrictions).
Software should compare bits 31:4 to tell the base-layer release and take bits 3:0 as the revision within it.

Each bit of ``METAL_REVISION`` is driven by its own tie cell and has a partner tie of the other value beside it, with
an open output. In release 2.2 every bit comes from its tie low.
A chip-level ECO flips a bit by moving its net from one tie to the other in Metal1 to Metal3.

.. list-table:: Revision ties of release 2.2 (``make check-revision`` on ``top-route-22``)
   :header-rows: 1

   * - bit
     - driving tie, ``sg13g2_tielo``
     - open partner, ``sg13g2_tiehi``
     - centres apart (x plus y)
   * - 0
     - ``u_regs/revision[0].u_tie/_3_``
     - ``u_regs/revision[0].u_tie/_2_``
     - 4.32 um
   * - 1
     - ``u_regs/revision[1].u_tie/_3_``
     - ``u_regs/revision[1].u_tie/_2_``
     - 3.78 um
   * - 2
     - ``u_regs/revision[2].u_tie/_3_``
     - ``u_regs/revision[2].u_tie/_2_``
     - 3.84 um
   * - 3
     - ``u_regs/revision[3].u_tie/_3_``
     - ``u_regs/revision[3].u_tie/_2_``
     - 6.66 um

Programming restrictions
------------------------

The interface specification states these restrictions, under Where requests meet and Integration notes.

* ``TRIG_ALIGN`` can be written at any time. Waiting events keep their targets, and the value applies to triggers
  pulsed two or more cycles after the write takes effect. A lowered value drops each trigger whose target line is at
  or before that of the newest waiting event, with a pulse, no tag and ``STATUS.QUEUE_OVERFLOW`` set.
  To keep every tag, lower it to no less than 137 samples below the value that the newest waiting event took, or
  keep both triggers disabled until the queue is empty. With the stream running the last event leaves at most
  (T + 3) / 4 lines, rounded down, plus 5 cycles after its ``trig_pulse``, where T is the value it took: 277 cycles
  at 1,088 and 520 cycles for any value. After an overflow, write ``CLEAR``, read ``STATUS`` again, and arm again.
* ``TRIG_ALIGN`` above 1,088 samples can overflow the event queue, and an overflowed event is pulsed but not tagged.
* A coefficient write while data flows can mix old and new coefficients in the lines in flight (up to five in the FIR
  and two in the short filter), so the stream must be stopped or those lines discarded.
* A depth takes effect only at ``COMMIT``, and every band's output is invalid until D new words have been written.
* ``band_valid`` and the four data buses must come from one source and arrive together.
* The readout port has no last-line signal, so ``ACQ_COUNT`` gives the readout length.
* The group-delay offset of coefficient sets that are not symmetric is computed by the user.

Spare islands
-------------

From release 2.1 both levels carry islands of spare cells for a change in the metal layers alone.
Every island holds the same 19 cells, named ``spare_island_<n>_<cell>``, and stands two rows high and 39.36 um wide.
From its lower left corner the lower row holds ``flop0``, ``flop1``, ``tie_high``, ``tie_low0`` and ``tie_low1``, and
the upper row the gates in the order of the table below, then ``tie_low2`` and ``tie_low3``.
No logic cell of either level lies farther than 240 um (x plus y) from the centre of an island, except the band
input buffers in the top's 20 um strip west of the partitions.

.. list-table:: Cells of an island
   :header-rows: 1

   * - cells
     - type
     - inputs as delivered
     - output
   * - ``flop0``, ``flop1``
     - ``sg13g2_sdfrbpq_1``
     - ``D``, ``SCD`` and ``SCE`` low, ``RESET_B`` high, ``CLK`` on a leaf of the ``clk`` tree
     - ``Q`` open
   * - ``inv0``, ``inv1``
     - ``sg13g2_inv_1``
     - low
     - open
   * - ``nand0``, ``nand1``
     - ``sg13g2_nand2_1``
     - low
     - open
   * - ``nor0``, ``nor1``
     - ``sg13g2_nor2_1``
     - low
     - open
   * - ``aoi``
     - ``sg13g2_a21oi_1``
     - low
     - open
   * - ``oai``
     - ``sg13g2_o21ai_1``
     - low
     - open
   * - ``xor``, ``xnor``
     - ``sg13g2_xor2_1``, ``sg13g2_xnor2_1``
     - low
     - open
   * - ``buffer``, ``driver``
     - ``sg13g2_buf_1``, ``sg13g2_buf_4``
     - low
     - open
   * - ``tie_high``
     - ``sg13g2_tiehi``
     - none
     - both flops' ``RESET_B``
   * - ``tie_low0`` to ``tie_low3``
     - ``sg13g2_tielo``
     - none
     - seven of the other inputs each

The spare flops are on no scan chain and their outputs reach nothing, so scan and function are unchanged by them.
In the partition the tree builder clocks them from the leaf nearest to them. At the top they are taken off the
clock for the tree and hung on the nearest leaf of the ungated tree after it, since on the clock net they stretched
the root's tree over the islands south and north of the banks.
Every island cell is placed FIRM, and the gates, the ties and the tie nets carry dont_touch, which an ECO script
must clear on the cells and nets whose pins it reconnects (OpenROAD refuses the connection otherwise).
A used input is taken off its tie net and connected to the new net. Inputs left unused stay tied.

Every island of release 2.2 is as delivered.
The islands' places follow, as ``make spare-islands-table`` (scripts/spare_islands_table.tcl) writes them from the
placed databases of ``band-final-9`` and ``top-route-22``. They are release 2.1's at both levels.
No later step moves an island cell, which ``make signoff`` checks on the final databases.
The partition's islands are in the partition's own coordinates. Its four copies stand in R0 at x = 24.96 um and
y = 3.78, 540.54, 1,077.30 and 1,614.06 um (``u_band0`` to ``u_band3``), so each island of the partition is found
in the block by adding its copy's origin.
The area column gives the top's island as standing in the logic column, a pin channel (fenced with its pair's
cells), the east strip (and the read engine's region, group ``read_engine``), or the rows south or north of the
banks.

.. list-table:: Spare islands of gaillardia_band (3_place.odb)
   :header-rows: 1

   * - island
     - centre x (um)
     - centre y (um)
     - lower left (um)
     - area
   * - 0
     - 114.24
     - 128.52
     - 94.56, 124.74
     - logic rows
   * - 1
     - 332.16
     - 128.52
     - 312.48, 124.74
     - logic rows
   * - 2
     - 550.08
     - 128.52
     - 530.40, 124.74
     - logic rows
   * - 3
     - 768.00
     - 128.52
     - 748.32, 124.74
     - logic rows
   * - 4
     - 985.92
     - 128.52
     - 966.24, 124.74
     - logic rows
   * - 5
     - 1204.32
     - 128.52
     - 1184.64, 124.74
     - logic rows
   * - 6
     - 1422.24
     - 128.52
     - 1402.56, 124.74
     - logic rows
   * - 7
     - 1640.16
     - 128.52
     - 1620.48, 124.74
     - logic rows
   * - 8
     - 1858.08
     - 128.52
     - 1838.40, 124.74
     - logic rows
   * - 9
     - 114.24
     - 340.20
     - 94.56, 336.42
     - logic rows
   * - 10
     - 332.16
     - 340.20
     - 312.48, 336.42
     - logic rows
   * - 11
     - 550.08
     - 340.20
     - 530.40, 336.42
     - logic rows
   * - 12
     - 768.00
     - 374.22
     - 748.32, 370.44
     - logic rows
   * - 13
     - 985.92
     - 374.22
     - 966.24, 370.44
     - logic rows
   * - 14
     - 1204.32
     - 374.22
     - 1184.64, 370.44
     - logic rows
   * - 15
     - 1422.24
     - 374.22
     - 1402.56, 370.44
     - logic rows
   * - 16
     - 1640.16
     - 374.22
     - 1620.48, 370.44
     - logic rows
   * - 17
     - 1858.08
     - 374.22
     - 1838.40, 370.44
     - logic rows

.. list-table:: Spare islands of gaillardia_trg (3_place.odb)
   :header-rows: 1

   * - island
     - centre x (um)
     - centre y (um)
     - lower left (um)
     - area
   * - 0
     - 2122.56
     - 120.96
     - 2102.88, 117.18
     - logic column
   * - 1
     - 2353.92
     - 109.62
     - 2334.24, 105.84
     - logic column
   * - 2
     - 2585.28
     - 109.62
     - 2565.60, 105.84
     - south of the banks
   * - 3
     - 2816.16
     - 109.62
     - 2796.48, 105.84
     - south of the banks
   * - 4
     - 3047.52
     - 109.62
     - 3027.84, 105.84
     - south of the banks
   * - 5
     - 3278.88
     - 120.96
     - 3259.20, 117.18
     - east strip
   * - 6
     - 2122.56
     - 355.32
     - 2102.88, 351.54
     - logic column
   * - 7
     - 2335.20
     - 328.86
     - 2315.52, 325.08
     - logic column
   * - 8
     - 2585.28
     - 355.32
     - 2565.60, 351.54
     - pin channel, group pair0
   * - 9
     - 2816.16
     - 355.32
     - 2796.48, 351.54
     - pin channel, group pair0
   * - 10
     - 3047.52
     - 355.32
     - 3027.84, 351.54
     - pin channel, group pair0
   * - 11
     - 3278.88
     - 355.32
     - 3259.20, 351.54
     - east strip
   * - 12
     - 2122.56
     - 593.46
     - 2102.88, 589.68
     - logic column
   * - 13
     - 2335.20
     - 593.46
     - 2315.52, 589.68
     - logic column
   * - 14
     - 3278.88
     - 593.46
     - 3259.20, 589.68
     - east strip
   * - 15
     - 2122.56
     - 827.82
     - 2102.88, 824.04
     - logic column
   * - 16
     - 2335.20
     - 801.36
     - 2315.52, 797.58
     - logic column
   * - 17
     - 2585.28
     - 827.82
     - 2565.60, 824.04
     - pin channel, group pair1
   * - 18
     - 2816.16
     - 827.82
     - 2796.48, 824.04
     - pin channel, group pair1
   * - 19
     - 3047.52
     - 827.82
     - 3027.84, 824.04
     - pin channel, group pair1
   * - 20
     - 3278.88
     - 827.82
     - 3259.20, 824.04
     - east strip
   * - 21
     - 2122.56
     - 1062.18
     - 2102.88, 1058.40
     - logic column
   * - 22
     - 2335.20
     - 1062.18
     - 2315.52, 1058.40
     - logic column
   * - 23
     - 3278.88
     - 1062.18
     - 3259.20, 1058.40
     - east strip
   * - 24
     - 2122.56
     - 1296.54
     - 2102.88, 1292.76
     - logic column
   * - 25
     - 2335.20
     - 1323.00
     - 2315.52, 1319.22
     - logic column
   * - 26
     - 2585.28
     - 1296.54
     - 2565.60, 1292.76
     - pin channel, group pair2
   * - 27
     - 2816.16
     - 1296.54
     - 2796.48, 1292.76
     - pin channel, group pair2
   * - 28
     - 3047.52
     - 1296.54
     - 3027.84, 1292.76
     - pin channel, group pair2
   * - 29
     - 3278.88
     - 1296.54
     - 3259.20, 1292.76
     - east strip, group read_engine
   * - 30
     - 2122.56
     - 1530.90
     - 2102.88, 1527.12
     - logic column
   * - 31
     - 2335.20
     - 1530.90
     - 2315.52, 1527.12
     - logic column
   * - 32
     - 3278.88
     - 1530.90
     - 3259.20, 1527.12
     - east strip, group read_engine
   * - 33
     - 2122.56
     - 1769.04
     - 2102.88, 1765.26
     - logic column
   * - 34
     - 2335.20
     - 1742.58
     - 2315.52, 1738.80
     - logic column
   * - 35
     - 2585.28
     - 1769.04
     - 2565.60, 1765.26
     - pin channel, group pair3
   * - 36
     - 2816.16
     - 1769.04
     - 2796.48, 1765.26
     - pin channel, group pair3
   * - 37
     - 3047.52
     - 1769.04
     - 3027.84, 1765.26
     - pin channel, group pair3
   * - 38
     - 3278.88
     - 1769.04
     - 3259.20, 1765.26
     - east strip, group read_engine
   * - 39
     - 2122.56
     - 2003.40
     - 2102.88, 1999.62
     - logic column
   * - 40
     - 2353.92
     - 2014.74
     - 2334.24, 2010.96
     - logic column
   * - 41
     - 2585.28
     - 2014.74
     - 2565.60, 2010.96
     - north of the banks
   * - 42
     - 2816.16
     - 2014.74
     - 2796.48, 2010.96
     - north of the banks
   * - 43
     - 3047.52
     - 2014.74
     - 3027.84, 2010.96
     - north of the banks
   * - 44
     - 3278.88
     - 2003.40
     - 3259.20, 1999.62
     - east strip, group read_engine

Known limits
------------

* Each hand-off SDC holds the port budgets as plain numbers at one corner, referred to the mean register arrival of
  the top at that corner. A chip tree that clocks the block differently must shift them.
* The stricter reading of the kit's antenna deck is run by hand and is not part of sign-off. It finds no gate of the
  partition over the ratio of 200 (``band-strict-4``). At the top it finds two gate shapes in the flop
  ``u_acq/u_pair2/read_data[26]`` at 200.36 from Metal4 up, within the ratio of 220 that may stand
  (``top-antenna-12``). Sign-off's antenna check and the router's find none.
* Every partition pin reaches its buffer and diode on its own layer. At the block's level the router's antenna repair
  places the diodes that the block's own wires need, 6 of them on the 739 nets that reach a partition pin
  (``top-route-22``).
