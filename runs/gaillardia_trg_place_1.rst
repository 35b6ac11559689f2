Top placement 1
===============

Run ``top-place-1``, 2026-12-23, flow of commit c90b90c, ``synth floorplan place`` of the top with four threads,
against the partition's abstract and timing views written from its placed database (run ``band-place-4``,
outline 2,091.84 x 517.86 um).

.. image:: images/gaillardia_trg_place.png

Floorplan
---------

The die is 3,471.36 x 2,169.72 um (1.6:1), derived in the flow from the partition's height: four partitions at a
pitch of 548.10 um (their height and a 30.24 um plain channel, kept on the Metal3 pitch), one row at the south and north.

.. list-table::
   :header-rows: 1

   * - region
     - x (um)
     - contents
   * - input strip
     - 4.80 to 24.96
     - band input buffers, beside the partitions' band pins
   * - partitions
     - 24.96 to 2,116.80
     - u_band0 (south) to u_band3, R0, channels of 30.24 um under soft blockages
   * - logic column
     - 2,116.80 to 2,437.38
     - band sums, trigger, register file, acquisition control, read engine
   * - bank column
     - 2,437.38 to 3,221.86
     - eight banks from y = 164.64 to 2,005.36, four fenced pin channels of 70 um, back gaps of 10 um
   * - east strip
     - 3,221.86 to 3,466.56
     - east output registers

The low bank of each pair is mirrored (MX), so both banks face one pin channel.
Each channel is an exclusive fence over the 49 um of rows that the 10 um halos leave, holding its pair's 911 cells
(write and capture registers, pair mux, gates, ties) and the buffers that repair put there.
The band input pins sit on the west edge level with the partition pins that they feed, the east outputs on the east
edge beside the bank column, the readout port on the north edge and APB, clock, reset and scan on the south edge, east
of the partitions.

Utilization, counted as the plan counts it (the top's cells and the eight banks over the core less the partitions and
their channels):

.. code-block:: text

   core 7,484,879 um2, partitions 4,333,121, channels 192,508, left 2,959,250
   floorplan: 13,168 cells, 254,996 um2, banks 1,200,819 um2, utilization 49.2%
   placed:    14,744 cells, 269,222 um2, utilization 49.7%

Scan replacement left no plain flop, and the chains were stitched after the first global placement:

.. code-block:: text

   [INFO FLW-0030] Scan chain 16: 852 flops
   [INFO FLW-0030] Scan chain 17: 852 flops
   [INFO FLW-0030] Scan chain 18: 853 flops
   [INFO FLW-0030] Scan chain 19: 69 flops

Problems met on the way
-----------------------

* The global placer diverged with the fences in place (``GPL-0305``): it counted 258,987 um2 of blocked area in each
  39,224 um2 fence. The fences are therefore made after global placement, and a short script moves the pair cells
  into their channel and every other cell out of the bank column before each legalization.
* The kit's 512x64 Liberty gives ``A_DOUT`` a max capacitance of 6.4e-14 pF, which stopped the resizer
  (``RSZ-0169``). The top reads copies with the 0.064 pF of the kit's other banks.
* The timing-driven placer's trial buffering stopped on the scan enable net, which reaches all 2,691 flops
  (``RSZ-2008``), so global placement runs without it and setup is repaired after legalization.
* The band inputs had no rows to hold their port buffers, so a 20 um strip of rows stands west of the partitions.

Timing
------

OpenSTA at the slow corner on the placed database (estimated parasitics, ideal clocks, scan flops, clock gates,
5% derates, 0.29 ns setup uncertainty, functional case analysis), against the partition's placed views:

.. code-block:: text

   worst slack max -0.023
   tns max -0.028
   -0.023  u_regs/arm$_DFF_PN0_/Q -> u_acq/line_address[4]$_DFF_PN0_/D
    0.065  u_reset/sample_ready$_DFF_PN0_/Q -> u_east/out_data[19]$_DFF_PN0_/RESET_B
    0.587  u_acq/u_pair3/u_bank_low/u_macro/A_DOUT[36] -> u_acq/u_pair3/read_data[36]$_DFF_P_/D

The worst path is wire: ``arm`` crosses from the register file to the acquisition counters through cells that
drive up to 0.17 pF, after legalization moved them out of the bank column.
The reset from the last reset stage reaches the east output registers after 8.0 ns through a tree of
``sg13g2_buf_1`` stages built by design repair.
The worst hold, -0.55 ns at the fast corner, is the banks' input hold with ideal clocks, which the early bank clock
and hold repair after the tree are meant to take.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at slow (ns)
     - TNS (ns)
     - hold WNS (ns)
     - cell area (um2)
     - utilization
   * - floorplan
     -
     -
     -
     - 254,996
     - 49.2%
   * - placed (3_place)
     - -0.023
     - -0.028
     - -0.55 (fast, ideal clocks)
     - 269,222
     - 49.7%

These figures rest on the partition's placed views and the kit's SRAM timing views. Sign-off has not been run on this
database, and the grid, pin access and routing are not yet checked.
