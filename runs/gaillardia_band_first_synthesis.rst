First synthesis of the partition and the choice of TAPS_PER_PHASE
=================================================================

Runs ``band-synth-t4`` and ``band-synth-t3``, 2026-12-23, RTL of commit 4423f4a with ``TAPS_PER_PHASE`` at 4 and 3.
Both are the flow's synthesis step (ORFS, Yosys with ``ABC_AREA = 1``, hierarchy kept, slow-corner Liberty),
read from the flow's ``synth_stat.txt`` before buffer removal.

We first synthesized at the planned four taps per phase.
The count came out at about 58,800 cells, well over twice the plan's per-unit estimate of 22,000 to 25,000
and over three times the requirements' 18,000.
The main cause is the multipliers: the kit has no full-adder cell, so each adder bit of a 17 x 16 product maps to
four or five gates, and one FIR multiplier with its two pipeline stages takes 2,109 cells against the 690 of the estimate.
The short filter's sixteen 12 x 8 products take 13,332 cells against 2,000 to 4,000.

Yosys' Booth mapping (``synth -booth``), its adder-tree pass (``-arith_tree``) and the ABC speed script were tried on
the same RTL, and each gave more cells (FIR multiplier 2,235 with Booth, whole partition 928,700 um2 with the speed script).

.. list-table:: Cells per unit (instances together)
   :header-rows: 1

   * - unit
     - T = 4
     - T = 3
   * - FIR multipliers (4T of 17 x 16)
     - 33,744
     - 25,308
   * - FIR adder trees, rounding and saturation
     - 4,072
     - 2,845
   * - short filter (16 products of 12 x 8)
     - 13,332
     - 13,332
   * - two mixers
     - 3,629
     - 3,629
   * - two interpolators
     - 1,779
     - 1,779
   * - configuration registers
     - 1,531
     - 1,310
   * - deskew FIFO control
     - 434
     - 434
   * - clock gates
     - 86
     - 74
   * - partition glue and ports
     - 182
     - 182
   * - total
     - 58,792
     - 48,896
   * - of which buffers
     - 4,778
     - 3,990
   * - cell area (um2)
     - 791,616
     - 679,564

Three taps per phase is the setting nearest the requirements' 18,000 within the allowed 3 to 6, so we set
``TAPS_PER_PHASE = 3``.
The partition is still 2.7 times the requirements' estimate at that setting, and the plan's size table is corrected
to these figures; no function was cut.
Without buffers the partition has about 44,900 cells, inside the specification's ceiling of 36,000 cells times the
sign-off size ratio of 1.5.
The partition outline follows from the cell area at 52% utilization.
