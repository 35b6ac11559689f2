Release 2.1.1 bench
===================

Release 2.1.1 adds ``TRIG_CONFIG`` bit 4 ``PULSE_OFF`` as an RTL patch on release 2.1 (eco/pulse_off_rtl.patch,
commit bba55b8), and ``ID`` reads 0x4754_0211.
The bench follows as a patch too: eco/pulse_off_bench.patch changes tb/tb_gaillardia_trg.sv, and ``make eco-source``
applies it to the copy in build/eco/src beside the RTL patch, so tb/ stays the released bench.
The patches touch different files, so the name order in which ``make eco-source`` applies them (bench first) does not
matter.
The runs below are on commit 215f07e.

What changed
------------

- ``ID`` is compared with 0x4754_0211 at every read, and ``TRIG_CONFIG`` on bits 4:0, so the reads of all ones give
  0x1F and bits 31:5 must read 0.
- The per-cycle trigger check models the bit. A trigger that the case expects is withheld while ``PULSE_OFF`` is 1,
  and ``trig_sample`` must hold, which the existing check between pulses already enforces.
  A trigger due while a write that changes the bit is in flight is logged, and once ``pready`` bounds the write's effect
  edge W (from the first ``clk`` edge after the setup edge to the cycle of ``pready``, as for ``TRIG_ALIGN``), the
  logged triggers must fit one W: the old value up to W and the new one from W+1 (interface specification, Trigger
  events). The pulse count at the end of a case leaves out the withheld triggers.
- A case can carry a plan: its own ``TRIG_CONFIG`` writes take the plan's bit 4, and plan writes set or clear the bit
  while the stream flows, with the case's trigger bits and random values in bits 31:5.
- ``+release=2.1`` makes the bench expect 0x4754_0210, compare ``TRIG_CONFIG`` on bits 3:0 and ignore bit 4 in its
  model, so every planned trigger must still pulse. The aimed cases below are skipped under it.
  The sign-off runs use the default, release 2.1.1.

No run is added, no case data is added, and no file under tests/cases changes (``signoff lock``: LOCK PASS, 0 of 144
locked files missing or changed).

.. list-table::
   :header-rows: 1

   * - run
     - added
   * - ``apb``
     - ``PULSE_OFF`` alone (0x10), every bit but bit 4 (reads 0x0F) and every bit above 3 (reads 0x10), after the
       coefficient and primed reads; ``overflow`` again with the bit set until slot 590, so 16 of its 27 triggers are
       withheld and the six ``QUEUE_OVERFLOW`` reads are unchanged
   * - ``capture`` seed 2
     - ``capture_short`` with every trigger withheld: no pulse, the same 199 lines and tags in the readout, and
       ``STATUS.TRIGGERED`` read at slot 260
   * - ``edge``
     - ``edge`` with the bit set at slots 220, 1300, 2190, 2275 and cleared at 420, 1500, 2210, 2290; 5 of 52 triggers
       withheld, and three writes with a trigger due in flight
   * - ``glitch``
     - ``glitch`` with the bit set at slot 130 and cleared at 270; 3 of 18 triggers withheld, the first of them at
       sample 0 after a pulse at sample 3
   * - ``gaps`` seeds 1 and 2
     - ``trig_gaps`` in the other gap mode, set at slots 120 and 600, cleared at 260 and 705; 5 of 24 withheld
   * - ``review``
     - review row E3 again with the bit set (offsets -1, 0, +1 of the ``CLEAR``, ``STATUS`` 0x01, 0x21, 0x21, no
       pulse), then the aimed ``PULSE_OFF`` writes below
   * - ``reset_alone`` seed 3
     - the bit set before each of the three mid-traffic ``rst_n`` pulses (reads 0 after), and before the ``presetn``
       rounds, read after the second (kept)
   * - ``reset_both`` seed 4
     - the random state sets the bit in all six rounds, and it reads 0 after both resets
   * - ``workload``, ``latency``, ``align_write``
     - nothing

The power-up reset, with both resets together, is checked by the first register reads of ``apb``.

Aimed writes
------------

The specification bounds W only by the transfer, so a rule at one edge needs an aim.
Each write is aimed as the E3 case aims its ``ARM`` and ``CLEAR``: the setup edge at least 1 ns from any ``clk``
edge, so the request's two-flop synchronizer passes it at a known edge and the write can act at the third ``clk`` edge
after the setup edge at the earliest.
A tone in band 0 fires on every line, one trigger every 36 lines, and the bench releases the next trigger's word so
that its ``trig_pulse`` is due at W-1, W, W+1 and W+2, setting and then clearing the bit at each offset.
W is taken where the E3 case saw its ``ARM`` take effect at the same aim (two edges after the first ``clk`` edge that
follows the setup edge), and that is the earliest edge that the synchronizer allows.
So the triggers at W-1 and W are judged by the specification alone, and those at W+1 and W+2 also rest on the ``ARM``'s
edge.

.. code-block:: text

   overflow at CLEAR: withheld pulse in cycle 7975, CLEAR and ARM effective in cycle 7976 (offset -1), STATUS 00000001
   overflow at CLEAR: withheld pulse in cycle 8850, CLEAR and ARM effective in cycle 8850 (offset 0), STATUS 00000021
   overflow at CLEAR: withheld pulse in cycle 9725, CLEAR and ARM effective in cycle 9724 (offset 1), STATUS 00000021
   PULSE_OFF 1 written in edges 10212 to 10222, effect edge 10212: trigger due in cycle 10212 (W+0), pulsed
   PULSE_OFF 0 written in edges 10306 to 10317, effect edge 10306: trigger due in cycle 10306 (W+0), withheld
   PULSE_OFF 1 written in edges 10400 to 10411, effect edge 10400: trigger due in cycle 10401 (W+1), withheld
   PULSE_OFF 0 written in edges 10497 to 10508, effect edge 10497: trigger due in cycle 10498 (W+1), pulsed
   PULSE_OFF 1 written in edges 10591 to 10602, effect edge 10591: trigger due in cycle 10590 (W-1), pulsed
   PULSE_OFF 0 written in edges 10688 to 10699, effect edge 10688: trigger due in cycle 10687 (W-1), withheld
   PULSE_OFF 1 written in edges 10782 to 10793, effect edge 10782: trigger due in cycle 10784 (W+2), withheld
   PULSE_OFF 0 written in edges 10876 to 10887, effect edge 10876: trigger due in cycle 10878 (W+2), pulsed

The patched RTL gives the specified outcome at every offset in both directions.
A withheld trigger still starts its holdoff, since each next trigger comes 36 lines later.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - command
     - result
   * - ``bench-2-1-1-1``
     - ``make eco-source``, then ``signoff run signoff/gaillardia_trg_eco.toml --only design,bench --out build/eco_bench``
     - SIGNOFF PARTIAL, design 14 of 14, bench 16 of 16; 21 s in all, 7.4 s of simulation over the 12 runs
   * - ``bench-2-1-1-2``
     - ``signoff run signoff/gaillardia_trg_eco.toml --only coverage --out build/eco_coverage``
     - SIGNOFF PARTIAL, 916 of 916 lines and 326 of 326 branches, 26 s
   * - ``bench-2-1-1-3``
     - ``signoff run signoff/gaillardia_trg_eco.toml --only mutants --out build/eco_mutants``
     - SIGNOFF PARTIAL, 28 of 30 and 19 of 20, 285 s with 4 threads
   * - ``bench-2-1-1-4``
     - the patched bench, built with sign-off's Verilator command on rtl/ (release 2.1), all 12 runs with
       ``+release=2.1``
     - 12 of 12 BENCH PASS
   * - ``bench-2-1-1-5``
     - the patched bench on release 2.1's RTL without the plusarg, on the patched RTL with it, and on eleven faulty
       copies of the patched RTL in build/
     - every faulty input fails in some run (below)

The simulation times are Verilator's CPU seconds summed over the runs' logs.
Release 2.1's bench takes 6.2 s and 306,643 cycles on the same machine, and the patched bench 7.4 s and 327,843 cycles,
well inside the 40 s that sign-off allows.

.. list-table::
   :header-rows: 1

   * - run
     - cycles, release 2.1 bench
     - cycles, patched bench
   * - ``apb``
     - 24,378
     - 25,896
   * - ``capture`` seed 2
     - 15,222
     - 16,385
   * - ``edge``
     - 43,248
     - 51,269
   * - ``glitch``
     - 36,413
     - 39,765
   * - ``gaps`` seed 1, seed 2
     - 8,705, 21,974
     - 10,583, 23,668
   * - ``review``
     - 32,929
     - 36,513
   * - ``reset_alone`` seed 3
     - 32,326
     - 32,316
   * - ``reset_both`` seed 4, ``workload``, ``latency``, ``align_write``
     - 48,958, 11,252, 5,137, 26,101
     - unchanged

The figures are those of release 2.1: throughput 1000 lines per 1,000 cycles, capacity 4,096, readout latency 4,
reconstructed latency 19 + D, trigger latency 12.

Coverage and mutants
--------------------

.. list-table::
   :header-rows: 1

   * - check
     - release 2.1 (``bench-2-1-3``)
     - release 2.1.1
   * - coverage, lines and branches
     - 100% (914, 326)
     - 100% (916, 326) (``bench-2-1-1-2``)
   * - mutants, all and control
     - 28 of 30, 19 of 20; survivors 6, 19, 102
     - 28 of 30, 19 of 20; survivors 6, 19, 102 (``bench-2-1-1-3``)

The two new lines are the reset and the load of the ``PULSE_OFF`` register.
The draw is release 2.1's, with the same verdicts, and none of its mutants lies in the new logic, so the faulty inputs
below stand in for it.
The survivors' causes are in runs/gaillardia_trg_mutants_1.rst.

A first version of the patch put the new ``TRIG_CONFIG`` reads before the coefficient writes of ``apb``.
Their random bus values moved the random coefficients and words that follow, and coverage fell to 914 of 916 lines and
325 of 326 branches: the positive saturation of the short filter (short_filter.sv, lines 139 and 140) was no longer
reached.
No other run reaches it, so the reads now come after the primed reads, where the earlier random sequence is release
2.1's.

The checks seen to fail
-----------------------

Each faulty input is a scratch copy of the patched RTL in build/, not committed.

.. list-table::
   :header-rows: 1

   * - check
     - faulty input
     - runs with BENCH FAIL, and the first message
   * - pulse withheld while the bit is 1
     - the bit gates nothing
     - ``apb``, ``capture``, ``edge``, ``glitch``, both ``gaps`` and ``review``:
       ``slot 260: trig_pulse 1, expected 0 (PULSE_OFF 1)`` (``edge``)
   * - ``trig_sample`` held
     - the bit gates ``trig_pulse`` but not the load of ``trig_sample``
     - the same runs and ``reset_both``: ``trig_sample moved between pulses``
   * - reset value 0
     - the bit resets to 1
     - ``apb`` (power-up, both resets): ``read of 010: 00000010, expected 00000000``; ``reset_alone`` (``rst_n``
       alone), ``reset_both`` and ``review`` the same
   * - read-back of bit 4
     - bit 4 reads 0
     - ``apb``: ``read of 010: 0000000f, expected 0000001f``; ``reset_alone``
   * - bits 31:5 read 0
     - bit 5 repeats bit 4
     - ``apb``: ``read of 010: 0000003f, expected 0000001f``; ``reset_alone``
   * - kept through ``presetn``
     - ``presetn`` clears the bit
     - ``reset_alone``: ``read of 010: 00000001, expected 00000011``
   * - aimed write, at or before the earliest edge
     - the write applies one cycle early (the bit follows the write as it is decoded)
     - ``review``: ``PULSE_OFF 1: trigger due in cycle 10212, at or before the earliest effect edge 10212, took the new
       value``
   * - aimed write, at W+1
     - the write applies one cycle late (one more register before the gate)
     - ``review``: ``PULSE_OFF 1: trigger due in cycle 10401, effect edge 10400 (W+1), pulsed``
   * - one effect edge in a write's transfer
     - the gate follows ``pwdata`` bit 4 while a ``TRIG_CONFIG`` setup phase is on the bus
     - ``edge``: ``PULSE_OFF write 1 of edges 46042 to 46055: the triggers due in it fit no effect edge``; ``review``
   * - tags, ``TRIGGERED`` and ``QUEUE_OVERFLOW`` as with the bit at 0
     - the bit also keeps the event out of the queue
     - ``apb``: ``read of 008: 00000000, expected 00000020``; ``capture`` (no readout), ``edge``, ``glitch``,
       both ``gaps`` (``readout line 262 of 3626: rd_data 0106578578578578, expected a106578578578578``), ``review``
   * - ``QUEUE_OVERFLOW`` in the cycle of the withheld pulse
     - while the bit is set, the overflow is recorded one cycle late
     - ``review``: ``overflow due in cycle 7975, CLEAR effective in cycle 7976 (offset -1, PULSE_OFF 1): STATUS
       00000021, expected 00000001``
   * - ``ID`` 0x4754_0211
     - release 2.1's RTL (rtl/), default bench
     - ``apb``, ``reset_alone``, ``reset_both``: ``read of 000: 47540210, expected 47540211``; the planned runs and
       ``review`` fail on the pulses that the bit should withhold
   * - ``+release=2.1``
     - the patched RTL with ``+release=2.1``
     - ``apb``: ``read of 000: 47540211, expected 47540210`` and ``read of 010: 0000001f, expected 0000000f``; the
       planned runs: ``slot 148: trig_pulse 0, expected 1 (PULSE_OFF 0)`` (``capture``)

What was not done
-----------------

- The specification bounded the effect edge of a ``TRIG_CONFIG`` write only by its transfer, so the checks at W+1
  and W+2 take W from the ``ARM``'s edge at the same aim. The interface specification now states that every top
  register takes a write at the same edge of its transfer (APB transfer), which is what those checks rest on, and its
  table of requests that meet has a row for a ``PULSE_OFF`` write while triggers fire.
- The positive saturation of the short filter is reached only by the random coefficients and words of ``apb``, so a
  change to the random sequence there can lose it.
- Gate simulation of the patched bench on the ECO's netlists was not run here; sign-off ran it on the ECO top's
  synthesis and final netlist (``top-eco-signoff-3``: gatesim 24 of 24).
