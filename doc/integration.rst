Gaillardia-TRG integration notes
================================

Gaillardia-TRG is the trigger and reconstruction engine of a four-band digitizer in IHP SG13G2, clocked at 115 MHz,
which restores four band streams and sums them into a full-precision output stream and a low-latency trigger stream.
It is delivered as one hard block, ``gaillardia_trg`` (3,398.88 x 2,124.36 um), which holds four placed copies of the
hardened partition ``gaillardia_band`` and eight 512x64 SRAM banks.

These notes are for release 2.1.1: release 2.1's base layers with metal revision 1, which adds
``TRIG_CONFIG.PULSE_OFF``. Every figure below comes from release 2.1's final runs (the partition's database of run
``band-final-9``, signed off in ``band-signoff-6``, and the top's of ``top-route-21``, signed off in
``top-signoff-14``) unless it names the ECO's: the top of release 2.1.1 is run ``top-eco-2``, signed off in
``top-eco-signoff-3``, where the clock arrivals, port skews, drop and power equal release 2.1's.
Every sign-off run gives SIGNOFF PASS. The build of release 2.1.1 from a clean checkout of commit dbf9622 (run
``make-signoff-6``) built release 2.1 and then the ECO, repeated all three databases exactly, gave SIGNOFF PASS on
the partition, release 2.1's top and the ECO top again, and wrote and read back the hand-off views below; the views
are to be taken from that build. Its abstracts are release 2.1's byte for byte.
What is seen at the ports and registers is specified in the Gaillardia-TRG interface specification, and these notes do
not repeat it.

Changes from release 2.1
------------------------

Release 2.1.1 changes the top in metal alone, on release 2.1's base layers:

* ``TRIG_CONFIG`` bit 4 is ``PULSE_OFF``. While it is 1, accepted triggers are recorded, tagged and counted as before
  but not pulsed on ``trig_pulse``, and ``trig_sample`` holds (interface specification, Trigger events).
* ``ID`` reads 0x4754_0211 (Identification).
* The masks that change are Metal1, Via1, Metal2, Via2 and Metal3. No base layer, no layer from Via3 up and no cell
  changes (``make mask-changes``, run ``mask-changes-2``).
* Pins, outline and abstract are release 2.1's, so a chip floorplan made for it stands. The partition is release
  2.1's, database, netlist and GDS.
* Setup at slow falls from +0.711 to +0.708 ns on the same path, from the coupling of the new wires; every other slack,
  the port budgets and the port slacks of ``trig_pulse`` and ``trig_sample`` stay within 1 ps of release 2.1's.

Changes from release 2.0
------------------------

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
     - OpenSTA at that corner, without the sign-off scripts; port slacks equal sign-off's within 0.1 ps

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
     - 3.163 / 2.012 / 1.374 ns
   * - ``pclk``
     - south edge, x = 2,084.64 um, Metal2
     - at most 50 MHz, asynchronous to ``clk``
     - 40 ns
     - 0.708 / 0.452 / 0.305 ns

The chip's clock tree should treat the mean arrival as the block's insertion delay (``top-signoff-14``,
``make check-flat-clocks``).
The uncertainty is 0.29 ns for setup and 0.05 ns for hold.
The worst clock slew is 129.7 ps at the typical corner (limit 150 ps), on the clock pin of the spare flop
``spare_island_3_flop0``; the worst on a logic register is lower.

The top's own registers on ``clk`` lie between 2.836 and 3.789 ns at slow, the spare flops included.
The partitions and SRAMs hang on their own branches from the root, with these offsets in the flat analysis of
``top-route-21`` (each partition's netlist and parasitics of ``band-final-9``, ``make check-flat-clocks``):

.. list-table::
   :header-rows: 1

   * - sinks
     - slow
     - fast
     - plan
   * - partition registers against the top's mean
     - +0.191 to +0.209 ns (3.354 to 3.372 ns after the pin)
     - +0.104 to +0.112 ns (1.478 to 1.486 ns)
     - within 0.5 ns
   * - acquisition banks, ahead of the top's mean
     - 1.678 to 1.761 ns
     - 0.741 to 0.802 ns
     - at least 0.85 and 0.35 ns
   * - FIFO SRAMs, ahead of their partition's registers
     - 1.936 ns
     - 0.851 ns
     - at least 0.85 and 0.35 ns

On its own, the partition's registers sit 2.509 ns after its clock pin at slow on sign-off parasitics
(``band-signoff-6``).
Its Liberty views carry the mean latency on the flow's extraction, which now takes sign-off's factors: 2.283, 1.483
and 1.039 ns at slow, typical and fast, and the top's tree is balanced against those.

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
Port registers lie within 0.297 ns of the mean on ``clk`` (153 registers) and 0.431 ns on ``pclk`` (63 registers) at
slow, against limits of 0.5 and 0.6 ns (``top-signoff-14``).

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
     - ``band-signoff-6``
   * - top
     - 2.0%
     - 0.314% (3.77 mV) on VSS, 0.276% on VDD
     - ``top-signoff-14``

The drops take ideal supplies at the feed points, so the chip grid ahead of them is not counted.
On the workload test the block draws 120.0 mW at the typical corner (``top-signoff-14``).
That figure counts each partition by its own run (23.1 mW, ``band-signoff-6``) and each SRAM by its Liberty view,
so it is an estimate.

Scan
----

The block has 20 chains with no compression, and every flop of both levels is on one of them (10,130 in all),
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
     - 852, 852, 853
     - 40 um columns from west to east, up one column and down the next
   * - 19
     - top
     - ``pclk``
     - 69
     - as chains 16 to 18

Chain 18 is the longest, so one load takes 853 shift cycles.
The chains are stitched on the first global placement.
The scan shift check passed through every chain on both levels' final netlists of ``band-final-9`` and ``top-route-21``,
with the spare flops on no chain.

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
``+test=reset_both`` in ``top-signoff-14``).

Identification
--------------

``ID`` reads 0x4754_0211 in release 2.1.1 and 0x4754_0210 in release 2.1. Bits 15:8 and 7:4 give the release
(2 and 1), and bits 3:0 are ``METAL_REVISION``, 1 here, which each revision made in metal alone raises.
A part that reads 0x4754_0210 has no ``PULSE_OFF``: bit 4 of ``TRIG_CONFIG`` reads 0 and ignores writes there.
Releases 1.0, 1.1 and 2.0 all read 0x4754_0100, so software cannot tell them apart by the register and must apply
release 1.0's rule for ``TRIG_ALIGN`` to any part that reads it (Programming restrictions).
Software should compare bits 31:4 to tell the base-layer release and take bits 3:0 as the revision within it.

Each bit of ``METAL_REVISION`` is driven by its own tie cell and has a partner tie of the other value with an open
output 1.92 um away. In release 2.1 every bit comes from its ``u_regs/revision[<n>].u_tie/_3_`` (``sg13g2_tielo``);
in release 2.1.1 bit 0 comes from ``u_tie/_2_`` (``sg13g2_tiehi``) and its tie low has become the open partner.
A chip-level ECO flips a bit by moving its net from one tie to the other in Metal1 to Metal3.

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

Release 2.1.1 takes 8 cells in two islands at the top, and every other island is as delivered:

.. list-table:: Spares that release 2.1.1 takes
   :header-rows: 1

   * - island
     - taken
     - left
   * - 21 (2,102.88 / 1,058.40 um)
     - ``flop0``, ``inv0``, ``inv1``, ``nand1``, ``aoi``, ``oai``
     - ``flop1``, ``nand0``, ``nor0``, ``nor1``, ``xor``, ``xnor``, ``buffer``, ``driver``
   * - 25 (2,315.52 / 1,319.22 um)
     - ``nand0``, ``inv0``
     - ``flop0``, ``flop1``, ``inv1``, ``nand1``, ``nor0``, ``nor1``, ``aoi``, ``oai``, ``xor``, ``xnor``, ``buffer``,
       ``driver``

The taken flop keeps its clock leaf and stays off the scan chains; its reset comes from the ``top_rst_n`` leaf
``net4198``.

The islands' places follow, as ``make spare-islands-table`` (scripts/spare_islands_table.tcl) writes them from the
placed databases of runs ``band-spares-1`` and ``top-spares-1``, and it writes the same table from those of release
2.1's ``band-final-9`` and ``top-route-21``.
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
* Under the stricter reading of the kit's antenna deck, which is run by hand and is not part of sign-off, no gate of
  either level lies over the ratio of 200 (``band-strict-4``, ``top-antenna-9``).
* Every partition pin reaches its buffer and diode on its own layer. At the block's level the router's antenna repair
  places the diodes that the block's own wires need, 2 of them on the 735 nets that reach a partition pin.
