Partition area recovery in the two filters
==========================================

Runs ``band-area-1`` to ``band-area-11``, 2026-12-25, on the RTL of commit 6ff633b and variants of it, with the
flow and the partition outline of that commit (2,091.84 x 517.86 um).
Every run is the flow's synthesis (``make band-synth NUM_CORES=4``), read from ``synth_stat.txt`` by unit.
Runs 1, 8 and 11 were also placed (``make band-place NUM_CORES=4``), and their setup slack is the worst slack of
``3_detailed_place.rpt`` at the slow corner, with ideal clocks and 0.29 ns of setup uncertainty.
A cell count includes the FIFO SRAM as one cell, and an area includes its 96,267 um2.
Flops are ``sg13g2_dfrbpq_1`` before scan replacement.
In the table of runs a placed run gives its placed instance area and a synthesis run its synthesized area.

We looked for area in the FIR and the short filter without touching their function.
The short filter's result and its two cycles in the trigger branch are unchanged, and the FIR is as 6ff633b has it.
Only the short filter changed, in commit fc774bb.

Baseline and adopted RTL
------------------------

.. list-table:: Synthesis by unit (cells, area in um2, buffers and ties, flops)
   :header-rows: 1

   * - unit
     - 6ff633b (``band-area-1``)
     - fc774bb (``band-area-8``)
   * - polyphase crossover FIR
     - 17,481 / 203,432 / 1,282 / 652
     - 17,481 / 203,432 / 1,282 / 652
   * - short filter
     - 11,046 / 117,610 / 861 / 246
     - 8,862 / 99,486 / 672 / 214
   * - full-precision mixer
     - 1,681 / 21,217 / 83 / 139
     - unchanged
   * - trigger mixer
     - 951 / 11,039 / 39 / 49
     - unchanged
   * - full-precision interpolator
     - 709 / 9,976 / 13 / 84
     - unchanged
   * - trigger interpolator
     - 809 / 10,456 / 5 / 74
     - unchanged
   * - configuration registers
     - 1,317 / 25,588 / 58 / 345
     - unchanged
   * - deskew FIFO with its SRAM
     - 439 / 106,318 / 17 / 147
     - unchanged
   * - input and output registers
     - 186 / 8,633 / 6 / 172
     - unchanged
   * - total
     - 34,619 / 514,270 / 2,364 / 1,908
     - 32,435 / 496,146 / 2,175 / 1,876
   * - total without buffers and ties
     - 32,255
     - 30,260
   * - setup slack at placement
     - +0.70 ns
     - +0.88 ns
   * - placed instances, utilization
     - 35,139, 51.3%
     - 33,238, 50.0%

The clock gates are counted in their units.
The worst path at placement is in the FIR in both runs, from its tap registers or coefficients to ``group_sum``.
The short filter's own worst endpoint has +2.045 ns in ``band-area-1`` and +0.993 ns in ``band-area-8``
(``report_checks -to`` its registers on the placed database).

Shared carry-save module
------------------------

We wrote the carry-save compressor as its own module with the row count and width as parameters, plus a mask of the
bits that each row can set and a constant row.
Synthesis keeps every module's hierarchy (``keep_hierarchy`` with a minimum cost of 0), so bits that a parent ties to
zero do not fold inside the module, and the mask is what lets them fold.
We tried two forms: rows taken three at a time, as the function in ``short_filter.sv`` was, and full adders
applied column by column to the live bits only.
Both gave results equal to the RTL of 6ff633b in a random comparison of 200,000 cycles per filter.

.. list-table:: Carry-save module, each alone on 6ff633b
   :header-rows: 1

   * - run
     - change
     - FIR cells / um2
     - short filter cells / um2 / flops
     - total cells
     - without buffers and ties
   * - ``band-area-2``
     - short filter through the row-form module
     - 17,481 / 203,432
     - 10,481 / 106,800 / 262
     - 34,054
     - 31,912
   * - ``band-area-3``
     - FIR group sums through the row-form module, then the group's add
     - 21,813 / 225,164
     - 11,169 / 117,578 / 246
     - 39,074
     - 36,672
   * - ``band-area-4``
     - FIR group sums through the column-form module, then the group's add
     - 19,721 / 206,204
     - 11,169 / 117,578 / 246
     - 36,982
     - 34,376
   * - ``band-area-5``
     - short filter through the column-form module
     - 17,481 / 203,432
     - 9,271 / 93,943 / 262
     - 32,844
     - 30,710

The FIR loses with either form: 4,332 or 2,240 cells more than its plain group sums.
Written as plain sums, each group is one adder tree with its final adder in one module, and Yosys reduces it by
columns and maps the final add as a single operator; the module's boundary keeps the final add apart from the
tree and adds 20 to 224 buffers.
We kept the FIR as 6ff633b has it.

In the short filter the module gains over the function copy (up to 1,775 cells), but it holds 16 more flops, since the
parent cannot see that the low carry bit of each phase is always zero, and the column form simulates about four
times slower in Verilator than the function did.
The digit groups below gain more than either form, so the module went in nowhere and is not in the repository.

Digit groups in the short filter
--------------------------------

We summed the short filter as the FIR is summed: the digits of each coefficient in groups, each group over the four
taps of a phase, and each group's whole sum registered in the first stage.
The second stage adds the groups at their weights, rounds and saturates, so the latency stays at two cycles.
With two groups of two digits a group needs 18 bits, since its value reaches 8 x 2,048 x 4 plus the half LSB.

.. list-table:: Short filter sums, each alone on 6ff633b
   :header-rows: 1

   * - run
     - change
     - short filter cells / um2 / flops
     - total cells
     - without buffers and ties
     - setup slack at placement
   * - ``band-area-6``
     - two groups, each through the row-form module and its add
     - 10,768 / 105,080 / 214
     - 34,341
     - 32,142
     - not placed
   * - ``band-area-7``
     - two groups, each through the column-form module and its add
     - 9,943 / 96,820 / 214
     - 33,516
     - 31,226
     - not placed
   * - ``band-area-8``
     - two groups as plain sums (adopted, fc774bb)
     - 8,862 / 99,486 / 214
     - 32,435
     - 30,260
     - +0.88 ns (short filter +0.993 ns)
   * - ``band-area-9``
     - four groups of one digit as plain sums
     - 9,300 / 108,088 / 334
     - 32,873
     - 30,729
     - not placed
   * - ``band-area-10``
     - one group of four digits, through the group code
     - 8,483 / 91,796 / 146
     - 32,056
     - 29,902
     - not placed
   * - ``band-area-11``
     - the whole phase sum as one plain sum, written out
     - 8,361 / 92,431 / 146
     - 31,934
     - 29,797
     - +0.30 ns (short filter +0.386 ns)

We adopted two groups (``band-area-8``).
It saves 2,184 cells and 18,124 um2 against 6ff633b, and its placement keeps the baseline's setup slack.

The whole phase sum in the first stage (``band-area-11``) is 501 cells and 7,055 um2 smaller still, but its placement
falls to +0.30 ns.
The short filter's own paths lose 1.66 ns against the baseline, since the 22-bit final add now follows the whole tree,
and the FIR's worst path moved from +0.70 to +0.30 ns with its RTL unchanged, as the placement shifted.
That is not near the baseline, so we kept the two groups.
Runs 10 and 11 are the same logic written two ways, and their 122 cells of difference is the spread of the
mapping between runs; the short filter also moved by 123 cells between runs 1 and 3 with its RTL unchanged.

Placement repeats exactly: placing 6ff633b a second time gave the same instance count and slack.
The RTL of fc774bb removes only unused declarations from the RTL that ``band-area-8`` placed, and its synthesis
statistics are identical cell for cell, so we did not place it again.

Function checks on fc774bb
--------------------------

The new short filter matched the RTL of 6ff633b over 200,000 random cycles with coefficients and samples at
their extremes, a comparison that fails when the rounding constant is off by one.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``signoff lock``
     - LOCK PASS
   * - partition: lock, design, bench
     - pass, bench 15 of 15
   * - top: lock, design, bench, coverage
     - pass, bench 16 of 16, coverage 100% of lines and of branches
   * - ``make model``
     - 31 tests pass, cases unchanged
   * - partition mutants
     - pass: 29 of 30 caught over all modules, 19 of 20 in control logic

Mutants were drawn once on fc774bb.
Nine fell in the short filter, eight of them in its new sums and one on ``sum_valid``, and every one was caught.
The two survivors lie outside the filters and were there before: bit 8 of the offset add in the trigger mixer
(rtl/band/mixer.sv, line 76) and the reset of ``read_enable`` in the deskew FIFO (rtl/band/deskew_fifo.sv, line 134).

What was not done
-----------------

- The adopted RTL was not taken past placement, so its clock tree, routing and sign-off timing are not known.
- Neither the top nor the partition outline was synthesized or derived again with the smaller partition.
- The products of both filters were left as radix-4 rows; products written as plain multiplications were not tried.
- The FIR was not tried with fewer or larger digit groups.
