Top closure: boundary antennas, port budgets after the tree, late registers and hold after the ECO
===================================================================================================

Runs ``top-route-7`` to ``top-route-9``, 2026-12-24, the whole top flow on eight threads from an export of the
working tree on the partition views of ``band-final-5``, with the sign-off runs ``top-signoff-7`` and
``top-signoff-9`` (``--record``).
``top-route-7`` ran the flow of commit 2228309 from synthesis; ``top-route-8`` and ``top-route-9`` repeated its
routing stage with the ECO of commit 6bc880b, one round and then two.

Antennas at the partition boundary
----------------------------------

The stricter reading of the kit's antenna deck ('signoff help closing', a run-time copy of the kit's deck written to
build/antenna/strict.drc) had found 4 gates over the ratio of 200 with 374 diodes placed at the top by net length
(``top-route-6``).
They were top gates driven by partition outputs, whose Metal3 came mostly from the partition's wire between its driver
and its pin.
The partition now has a diode beside every signal pin (``band-signoff-4``) and gives each pin its gate and diffusion
area in its abstract, so the top's diodes by length are gone and the top's own antenna repair places diodes by the
numbers: 36 at global routing and 53 in the antenna rounds after detailed routing and the ECO, 89 in all against the 374 by length.
Global routing no longer needs ``-allow_congestion``:

.. code-block:: text

   Total          1778647        255185           14.35%             0 /  0 /  0
   [INFO GRT-0015] Inserted 36 diodes.

The strict deck on each merged GDS (``klayout -b -r build/antenna/strict.drc -rd input=6_final.gds -rd
topcell=gaillardia_trg``, 18 minutes), counted from its report by gate polygon:

.. list-table::
   :header-rows: 1

   * - run
     - diodes at the top
     - gates over 200
     - worst cumulative ratio
   * - ``top-route-5``
     - none at the boundary
     - 72
     - 1,012 (one layer)
   * - ``top-route-6``
     - 374 by net length
     - 4
     - 356 (Metal1 to Metal4; 314 on Metal3 alone)
   * - ``top-route-7``
     - by the top's repair, and 196 in each partition
     - 5
     - 207.1
   * - ``top-route-9``
     - 89 by the top's repair, and 196 in each partition
     - 5 (run ``top-antenna-4``)
     - 207.1

The five gates of ``top-route-9`` lie on two nets, and every ratio is between 200 and 220, which the reading allows
as listed rows:

.. list-table::
   :header-rows: 1

   * - net
     - gates
     - cumulative ratio
     - where
   * - ``u_acq/u_pair3/u_bank_low/net5596``, a data input of bank ``u_pair3/u_bank_low`` (``A_DIN[44]``)
     - 2, inside the bank
     - 207.1 (196.1 on Metal3)
     - x = 3,005 um, y = 1,737 um
   * - ``lt_data3[13]``, partition 3's output into the repeater ``u_sum/wire6175``
     - 3
     - 204.9 (168.9 on Metal2)
     - x = 2,164 um, y = 1,786 um

On the second net the top's Metal2 charges the repeater's gate before Metal3 joins it to the partition pin and its
diode, and OpenROAD's check, which counts the partition's diffusion on the net, passes it.

Port budgets after the tree
---------------------------

The balance passes move the register nearest the mean arrival, which the port budgets count from, so the SDC is now
read again after the last clock edit and before repair.
``scripts/port_slack.tcl`` gives the worst port paths on the global-route database with placement parasitics, once with
the stage's SDC, as the flow timed it, and once with the SDC read afresh, as sign-off reads it:

.. list-table::
   :header-rows: 1

   * - global-route database
     - input setup, stage SDC
     - input setup, fresh SDC
     - output hold, stage SDC
     - output hold, fresh SDC
   * - ``top-route-6``
     - -0.181 ns
     - -1.154 ns
     - +0.146 ns
     - -0.392 ns
   * - ``top-route-7`` (and 8, 9)
     - +0.359 ns
     - +0.273 ns
     - +0.142 ns
     - +0.140 ns

The worst input path in both is ``rd_ready`` to the enable of a prefetch entry's clock gate.
The remaining 0.09 ns between the two forms comes from repair after the tree, which moves the arrivals a little
after the reference register was chosen.

Read-row registers
------------------

The nine ``u_acq/u_read/read_row`` registers were 0.79 to 1.00 ns after the top's mean at slow (``top-signoff-6``).
The tree builder left their clock gate over the bank column, the balance passes moved it up one level, and then the
fences pushed the gate to the column's edge, 400 um from its branch, after the last balance pass: its output load rose
from 0.02 to 0.08 pF and its delay from 0.19 to 0.47 ns.
One more late-gate pass now runs on the final placement (``[INFO FLW-0047] 2 late gates moved up on the final
placement``).
Arrivals from the routed database with its own extraction, against the mean of the top's 2,557 ``clk`` registers:

.. list-table::
   :header-rows: 1

   * - 
     - ``top-route-6``, slow
     - ``top-route-9``, slow
     - ``top-route-9``, fast
   * - the nine read-row registers
     - +0.79 to +1.00 ns
     - -0.29 to -0.02 ns
     - -0.18 to +0.02 ns
   * - the other registers
     - -0.22 to +0.44 ns
     - -0.19 to +0.26 ns
     - -0.10 to +0.20 ns

Two of the nine now sit 0.09 ns ahead of the earliest other register, since the gate moved up a whole level.
Their worst setup slack is 4.33 ns at slow and their worst hold slack 0.24 ns at fast, so they are kept there.
The pack registers behind the other moved gate came forward by about 0.4 ns as well.

Hold after the ECO
------------------

``top-signoff-7`` failed hold alone, at three pin-channel registers of bank pair 1:

.. code-block:: text

     slack  group        cells  clock arrival  startpoint -> endpoint
    -0.028  clk              2  1.143   1.375  u_pack/pack_data[4] -> u_acq/u_pair1/line_data[4]
    -0.023  clk              3  1.157   1.361  u_acq/u_pair1/write_low_bank -> u_acq/u_pair1/read_data[27]
    -0.008  clk              2  1.176   1.398  u_acq/u_pair0/line_data[32] -> u_acq/u_pair1/line_data[32]

The pack registers now launch earlier, and the pair's capture registers are the latest on the tree, so repair's
80 ps margin on estimated wires did not survive extraction.
The ECO's probe had also scaled its copies of the extraction wrongly: ``adjust_rc`` scales the extracted values, not
the last adjusted ones, so its fast copy was 0.71 times nominal where 0.88 was meant, and its load copy 1.10 times
where 1.232 was meant.
With the factors taken against nominal the probe reads the same -0.028 ns as sign-off on that database.
The ECO now puts a ``sg13g2_dlygate4sd1_1`` ahead of every register pin under 20 ps of hold at fast whose setup slack
is at least 1.5 ns, after putting its resized cells in.
In ``top-route-8`` that one round mended the five pins it saw, but the rerouting moved neighbours and took hold from
``read_data[27]`` (-0.016 ns on the probe afterwards), so the ECO now has a second, hold-only round:

.. code-block:: text

   [INFO FLW-0050] Before the ECO
   worst slack max 0.428
   worst slack min -0.042
   [INFO FLW-0053] ECO round 1: 60 cells resized and 6 hold delay cells added
   [INFO FLW-0051] 133 nets routed again after the ECO
   worst slack min -0.016
   [INFO FLW-0055] u_acq/u_pair1/read_data[27]$_DFF_P_/SCD: sg13g2_dlygate4sd1_1 ahead of it
   [INFO FLW-0053] ECO round 2: 0 cells resized and 1 hold delay cells added
   [INFO DRT-0199]   Number of violations = 0.

Sign-off
--------

.. code-block:: text

   PASS  slack        36 of 36 items passed, 88 s
   PASS  lvs          11 of 11 items passed, 634 s
   SIGNOFF PASS gaillardia_trg: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - ``top-signoff-6``
     - ``top-signoff-7``
     - ``top-signoff-9``
   * - setup slack at slow
     - +0.497 ns
     - +0.411 ns
     - +0.393 ns
   * - hold slack at fast
     - +0.049 ns
     - -0.028 ns
     - +0.043 ns
   * - port skew
     - 0.429 ns
     - 0.429 ns
     - 0.429 ns
   * - register clock skew
     - 1.224 ns
     - 0.529 ns
     - 0.529 ns
   * - clock slew at typical
     - 90.9 ps
     - 96.8 ps
     - 99.6 ps
   * - static IR drop
     - 0.44%
     - 0.33%
     - 0.33%
   * - power on the workload
     - 119.5 mW
     - 119.1 mW
     - 119.1 mW
   * - placed cells
     - 17,929
     - 17,253
     - 17,263
   * - die area (goal at most 7,560,000 um2)
     - 7,531,879 um2
     - 7,531,879 um2
     - 7,531,879 um2

A first sign-off of ``top-route-9`` (``top-signoff-8``) failed LVS with 225,073 shapes missing from the GDS: the
routing stage had been repeated after its results were moved from the flow variant they were built in, and the
merge step read the technology LEF by the variant's old path, so the GDS lost its vias with warnings only.
The GDS was merged again with the path restored, and ``top-signoff-9`` ran on it.
A build from a clean checkout has no such move.

Worst paths
-----------

The five worst setup paths at slow and hold paths at fast in the functional mode of ``top-signoff-9``, from the
sign-off reports (``scripts/worst_paths.py``; clock is the launch register's clock arrival or, for an input, its
reference arrival, and arrival the data's):

.. code-block:: text

     slack  group        cells  clock arrival  startpoint -> endpoint
     0.393  clk              8  2.987   9.768  rd_ready -> u_acq/u_read/gen_entry[5].u_entry_gate/u_cell
     0.624  clk              8  2.987   9.584  rd_ready -> u_acq/u_read/gen_entry[4].u_entry_gate/u_cell
     0.645  clk              8  2.987   9.582  rd_ready -> u_acq/u_read/gen_entry[2].u_entry_gate/u_cell
     0.694  clk              8  2.987   9.550  rd_ready -> u_acq/u_read/gen_entry[1].u_entry_gate/u_cell
     0.818  clk              8  2.987   9.463  rd_ready -> u_acq/u_read/gen_entry[3].u_entry_gate/u_cell
   
     slack  group        cells  clock arrival  startpoint -> endpoint
     0.043  clk              3  1.143   1.454  u_pack/pack_data[9] -> u_acq/u_pair1/line_data[9]
     0.043  clk              2  1.144   1.425  u_pack/pack_data[2] -> u_acq/u_pair1/line_data[2]
     0.044  clk              3  1.127   1.455  u_pack/pack_data[52] -> u_acq/u_pair1/line_data[52]
     0.044  clk              3  1.145   1.458  u_pack/pack_data[5] -> u_acq/u_pair1/line_data[5]
     0.044  clk              3  1.144   1.458  u_pack/pack_data[6] -> u_acq/u_pair1/line_data[6]

The setup paths are the port budget of ``rd_ready``: 4.3 ns outside, then eight cells of the prefetch queue's
ready logic to the enable of each entry's clock gate, so logic depth and the wire from the north edge.
The hold paths are pin-channel registers of bank pair 1, which are among the latest on the tree, fed by the packer
through two or three cells; after the hold ECO they keep 43 ps.
No cheap flow change was made for them: setup keeps 0.39 ns, and a larger hold margin in repair would add buffers on
every short path of the design for the 43 ps that the ECO already gives these.
