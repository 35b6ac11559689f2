Mutant survivors of the top on the digit-group RTL
==================================================

Run ``top-mutants-1``, 2026-12-25, is ``signoff run signoff/gaillardia_trg.toml --only mutants`` on commit 6b04d56,
the RTL that sums the FIR and the short filter in radix-4 digit groups.
The check passes with 28 of 30 caught over all modules and 19 of 20 in control logic (two more were proved
equivalent and six set aside by rule).
The same draw on the partition (``band-mutants-1``) catches 29 of 30 and 19 of 20.
Three mutants of the top survive, and for each we looked for a test that the bench could play from new case data.
None exists, because each mutant changes no output for any input that the specification allows.
The proof that the check runs on each survivor ended on its time limit, with no verdict.

Survivor 6, FIR digit group
---------------------------

The mutant holds bit 6 of one product row at 0 in ``u_band3.u_fir``.
In the mutated netlist the row's digit flags are bits 13 and 12 of the coefficient register behind
``u_band3.u_config.g_fir_phase[3].g_fir_tap[1]``, and its add is 19 bits wide, so it is digit 0 of group 3
(radix-4 digit 6) of phase 3, tap 1.
Its sample is ``taps[3][1]``, which is ``in_line[2]`` of the FIR, the full-precision mixer's phase 2.
The mixer's factor for band 3 in phase 2 is cos(3 pi / 2) = 0 (implementation plan, Mixer), and the RTL clears that
output whenever bit 0 of the band register is set.
The band register loads ``band_index`` (3) on the first edge after reset, before any word can reach the mixer, so the
sample is 0 in every cycle.
A zero sample gives the row 0x20000 for every digit and either sign, in which bit 6 is 0 already.

The coefficient is not the cause: digit 6 of band 3's phase 3, tap 1 is -2 in ``workload``, -1 in ``low_latency``
and +1 and -1 in ``fir_digits``.
We repeated the mutant's run with its command file and then every run of the list, and played ``fir_digits``
(``+test=case +case=fir_digits``), with ``+signoff_mutant=6``.

.. list-table::
   :header-rows: 1

   * - build
     - runs with BENCH FAIL
   * - mutant 6 (bit 6 held in band 3 only)
     - none of the 12 runs, nor ``fir_digits``
   * - the same row bit held in every band, in a scratch copy of the FIR
     - ``workload``, ``edge``, ``gaps`` seed 2, ``reset_alone`` seed 3, and ``fir_digits``

A probe bound into the FIR of a scratch build counted the cycles after the first reset in which ``taps[3][1]`` was
not 0: none in bands 1 and 3 in any of the 12 runs or in ``fir_digits``, and every streaming cycle in bands 0 and 2.
The arithmetic of this row is covered where its sample can be nonzero, so new case data would add nothing, and the
run lists are unchanged.

Survivor 19, glitch width compare
---------------------------------

The mutant inverts bit 0 of ``margin`` in the compare with k = 1 (``margin[15:0] > 1``).
That compare is true exactly when a bit above bit 0 is set, so the mutant changes nothing.
For an odd k the same holds, and only the compares with k = 0 and k = 2 depend on bit 0.

Survivor 102, band sum valid without reset
------------------------------------------

Without its reset, ``sum_fp_valid`` keeps its value from the assertion of the reset to the next ``clk`` edge and then
takes the cleared ``total_valid``.
Its loads, ``cross_valid`` and ``pack_valid``, are in reset at that edge.
The data registers it enables (``cross_data``, ``pack_data``) have no reset and are loaded again before any valid
flag reads them.
In functional mode the reset tree holds ``top_rst_n`` low for at least three edges after any ``rst_n`` pulse.
Only in test mode, where ``top_rst_n`` follows ``rst_n``, could a pulse with no ``clk`` edge in it show the
mutant, and such a pulse is below the minimum length of 10 ``clk`` cycles (interface specification, Resets).
No case can drive ``rst_n`` or ``test_mode``, so a test would have to change the bench.

Checks
------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``signoff lock``
     - LOCK PASS
   * - top: lock, design, bench, coverage
     - pass, bench 16 of 16, coverage 100% of 914 lines and 326 branches
   * - partition: lock, design, bench
     - pass, bench 15 of 15
   * - ``make model``
     - 31 tests pass, cases unchanged
   * - top mutants (``top-mutants-1``)
     - pass: 28 of 30, 19 of 20; survivors 6, 19, 102
   * - partition mutants (``band-mutants-1``)
     - pass: 29 of 30, 19 of 20; survivors 30 (bit 8 of the offset add in the trigger mixer) and 109 (the reset of
       ``read_enable`` in the deskew FIFO), both there before

What was not done
-----------------

- No formal proof of the three survivors was run beyond the check's own, which ran out of time.
- The partition's survivors were not examined again.
