Release 2.2 bench
=================

Release 2.2 is a new layout of the top. Its RTL holds ``TRIG_CONFIG`` bit 4 ``PULSE_OFF`` in the base layers, and
``ID`` reads 0x4754_0220 (release 2.2, metal revision 0).
The same RTL mends a read cut by ``rst_n``: the ``read_data`` register of register_file.sv, which the APB slave loads
into ``prdata``, no longer has an asynchronous reset.
The bench follows both changes in tb/tb_gaillardia_trg.sv, and the runs below are on the RTL of commit 94134ab with
this bench.

Cause
-----

A read whose acknowledge has risen in the ``clk`` domain can still complete normally after ``rst_n`` falls.
The APB side sees the acknowledge and the sample domain's ready through two-flop synchronizers on ``pclk``, so for up
to two ``pclk`` edges after the fall it still takes the access as done and loads ``prdata`` from ``read_data``.
With the reset on ``read_data``, that word was already 0, and the read ended with ``pslverr`` low and ``prdata`` 0.
Without the reset, ``read_data`` holds the value that the ``clk`` domain read, as the interface specification requires
(Sample reset alone: a read that the ``clk`` domain had already carried out completes normally with the value it read).

The bench did not see it.
The ``rst_n`` sweep of ``reset_both`` reads ``TRIG_LEVEL``, whose reset value is 0, and judged a read only when no
reset fell inside it.

What changed
------------

- Release 2.2 alone. ``ID`` is compared with 0x4754_0220, and the ``+release`` plusarg and its release 2.1 mode are
  gone, so ``PULSE_OFF`` is modelled and checked in every run, and ``review`` always runs the overflow at ``CLEAR``
  with the bit set and the aimed ``PULSE_OFF`` writes.
- A new sweep at the end of ``reset_alone`` (seed 3) drops ``rst_n`` across a read for its minimum length, 10 ``clk``
  cycles (87 ns, more than the 3 ``pclk`` cycles).
  Wherever the bench applies ``rst_n`` at its minimum, the length is the longer of 10 ``clk`` periods and 3 ``pclk``
  periods of the run, so a slower ``pclk`` (``+pclk_ns``) also gets the specification's minimum.
  The ports do not show the acknowledge, so its edge t is counted as the sixth ``clk`` edge after the setup edge,
  and each setup edge is placed at least 1 ns from every ``clk`` edge.
  The fall moves from t-40 ns to t+100 ns in 1 ns steps, from before the request reaches the ``clk`` domain to after
  the transfer ends, while random words flow.
- Each offset reads three registers, all at their reset values: ``ID``, ``SHORT_COEFF`` j = 0 (127) of band b, phase p,
  and ``FIR_COEFF`` j = 0 (32767) of band 3-b, phase p, with b and p stepping through all four bands and phases.
  That is 423 reads with a reset each.
- The sweep's rules:

  * a read with ``pslverr`` high has ``prdata`` 0 (the transfer's existing check);
  * a read with ``pslverr`` low returns exactly the register's value;
  * a fall before the third ``clk`` edge after the setup edge, where no read can have been carried out, gives
    ``pslverr``;
  * for each of the three registers, some falls give ``pslverr``, some give the value before ``pready`` rises, and some
    come after ``pready``, so the sweep is known to cross the window.

- The ``rst_n`` sweep of ``reset_both`` now also judges a read that completes normally across the fall. It must return
  the level written before the reset or the reset value 0.

No run is added and no file under tests/cases changes.
Only ``reset_alone`` grows, from 32,316 to 46,539 cycles, so the 12 runs take 342,066 cycles and 12.3 s of simulation
(sign-off's ``rtl_simulation_s``), against 11.4 s for the same bench without the sweep.

Sweep outcomes
--------------

.. list-table::
   :header-rows: 1

   * - register
     - ``pslverr``
     - value before ``pready``
     - other value
     - after ``pready``
   * - ``ID``
     - 49, the last at t+8.0 ns
     - 42, the first at t+9.8 ns
     - 0
     - 50
   * - ``SHORT_COEFF`` j = 0
     - 51, the last at t+10.0 ns
     - 40, the first at t+11.6 ns
     - 0
     - 50
   * - ``FIR_COEFF`` j = 0
     - 50, the last at t+9.2 ns
     - 41, the first at t+10.6 ns
     - 0
     - 50

The boundary is the first ``pclk`` edge after t, which the aim puts 8.8 to 15.5 ns after t.
A fall before it gives ``pslverr`` and a later one the value.

Before and after the mend
-------------------------

The bench was run on a copy of the RTL in which ``read_data`` has its old reset to 0, with a copy of the design file
that points at it (``bench-2-2-old``). Only ``reset_alone`` fails:

.. code-block:: text

   FAIL  bench        15 of 16 items passed, 28 s
   BENCH FAIL t=317857.280 ns cycle 36553: read of 000 cut by rst_n at t+9.8 ns (pready at t+49.5 ns): pslverr 0, prdata 00000000, expected 47540220
   BENCH FAIL t=319197.264 ns cycle 36707: read of b00 cut by rst_n at t+10.6 ns (pready at t+50.3 ns): pslverr 0, prdata 00000000, expected 00007fff
   BENCH FAIL t=319737.416 ns cycle 36769: read of f80 cut by rst_n at t+11.6 ns (pready at t+51.1 ns): pslverr 0, prdata 00000000, expected 0000007f
   rst_n across reads of ID: 49 with pslverr (the last at t+8.0 ns), 0 with the value, 42 with another value, 50 after pready
   rst_n across reads of SHORT_COEFF j=0: 51 with pslverr (the last at t+10.0 ns), 0 with the value, 40 with another value, 50 after pready
   rst_n across reads of FIR_COEFF j=0: 50 with pslverr (the last at t+9.2 ns), 0 with the value, 41 with another value, 50 after pready
   BENCH FAIL 126 errors

Every fall between the first ``pclk`` edge after t and ``pready`` reads 0 with ``pslverr`` low, in all four bands.
On the release 2.2 RTL (``bench-2-2``) every run passes, with the counts of the table above.

.. list-table::
   :header-rows: 1

   * - run
     - command
     - result
   * - ``bench-2-2-old``
     - ``signoff run`` on a copy of signoff/gaillardia_trg.toml and designs/gaillardia_trg.json that names the copy of
       the RTL, ``--only design,bench``
     - SIGNOFF FAIL, design 14 of 14, bench 15 of 16 (``reset_alone``, 126 errors)
   * - ``bench-2-2``
     - ``signoff run signoff/gaillardia_trg.toml --only design,bench,coverage,mutants -j 4``
     - SIGNOFF PARTIAL, design 14 of 14, bench 16 of 16, coverage and mutants pass
   * - ``bench-2-2-band``
     - ``signoff run signoff/gaillardia_band.toml --only design,bench,coverage,mutants -j 4``
     - SIGNOFF PARTIAL, design 14 of 14, bench 15 of 15, coverage and mutants pass

Coverage and mutants
--------------------

.. list-table::
   :header-rows: 1

   * - check
     - top (``bench-2-2``)
     - band partition (``bench-2-2-band``)
   * - lines
     - 100%, 913 of 913
     - 100%, 414 of 414
   * - branches
     - 100%, 324 of 324
     - 100%, 122 of 122
   * - mutants, all
     - 28 of 30, survivors 6 and 19
     - 29 of 30, survivor 30
   * - mutants, control
     - 19 of 20, survivor 102
     - 19 of 20, survivor 109
   * - simulation, 12 runs
     - 12.3 s
     - 10.3 s

The top's survivors are release 2.1.1's (6, 19 and 102), whose coverage was 916 lines and 326 branches on the ECO's
configuration.
No mutant of either draw lies in ``read_data``, so the faulty copies below stand in for one.

The checks seen to fail
-----------------------

Each faulty input is a scratch copy of the RTL in the build folder, not committed.

.. list-table::
   :header-rows: 1

   * - check
     - faulty input
     - runs with BENCH FAIL, and the first message
   * - the value with ``pslverr`` low, and each outcome in the sweep
     - ``read_data`` reset to 0 (the RTL before the mend)
     - ``reset_alone``: ``read of 000 cut by rst_n at t+9.8 ns (pready at t+49.5 ns): pslverr 0, prdata 00000000,
       expected 47540220``, and 0 reads with the value
   * - ``pslverr`` for a fall before the third edge
     - the APB side never ends an access with ``pslverr``, and the request synchronizer resets to 0, so an access cut by
       the reset is served after it
     - ``reset_alone``: ``read of 000 served although rst_n fell at t-40.0 ns, before the request could reach the clk
       domain``; ``reset_both``
   * - a read served across the fall in ``reset_both``
     - ``read_data`` reset to 1
     - ``reset_both``: ``read served across rst_n at 75.0 ns: 00000001, expected 0000011d or 0``; ``reset_alone``

What was not done
-----------------

- The edge t is counted from the setup edge and is not seen at the ports. The sweep spans 140 ns, so a shift of the
  acknowledge by two ``clk`` cycles either way would still fall inside it, and the boundary it finds is the ``pclk`` edge that
  the synchronizer predicts.
- The sweep reads reset values only. A coefficient written before the cut could read as the written value or as the
  reset value, and that case is not swept.
- One seed gives one phase of the two clocks, and the first ``pclk`` edge after t lies 8.8 to 15.5 ns after it in
  every step, since the setup edge is placed clear of the ``clk`` edges.
- A fall after the ``clk`` domain has loaded ``read_data`` but before the first ``pclk`` edge after t ends with
  ``pslverr``. For a top register the word is loaded at the third ``clk`` edge after the setup edge, about 26 ns
  before t, and for a band register at t. The interface specification now names the boundary (Sample reset alone:
  a ``pclk`` edge must have sampled the acknowledge before the fall), and the bench accepts either outcome around it.
- Gate simulation was not run here; sign-off runs it on both levels' netlists.
- With ``+pclk_ns=50``, ``reset_alone`` and ``reset_both`` fail in the bench's own timing, not on the reset length:
  ``wait_sample_ready`` waits eight ``clk`` cycles, less than the APB side's synchronizer at that ``pclk``, and the
  spanning check takes an ``rst_n`` rise after the setup edge as fatal although a whole minimum reset can fit inside
  one access. The bench is run at ``pclk`` 20 ns alone, as sign-off runs it.
