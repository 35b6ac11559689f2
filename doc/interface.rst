Gaillardia-TRG interface specification
======================================

This document gives what is seen at the ports and registers of ``gaillardia_trg``, fully enough to verify the block from.
The function and its arithmetic are in the implementation plan (doc/plan.rst), under Function.
Cycle numbers count rising edges of ``clk``. "Cycle t" is the clock period that ends at edge t+1,
and a port that is "sampled in cycle t" is captured at the end of it.

Ports
-----

Every port is driven or loaded as the constraints give (driver ``sg13g2_buf_4``, 10 fF).

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - function
   * - ``band_valid``
     - in
     - 1
     - clk
     - west
     - a word is on all four band inputs
   * - ``band0_data`` .. ``band3_data``
     - in
     - 24
     - clk
     - west
     - two 12-bit samples of band b, bits 11:0 the earlier
   * - ``out_valid``
     - out
     - 1
     - clk
     - east
     - a reconstructed line is on ``out_data``
   * - ``out_data``
     - out
     - 64
     - clk
     - east
     - four 16-bit samples, bits 15:0 the earliest; holds while ``out_valid`` is low
   * - ``trig_pulse``
     - out
     - 1
     - clk
     - east
     - one-cycle pulse for each accepted trigger, none while ``TRIG_CONFIG.PULSE_OFF`` is 1
   * - ``trig_sample``
     - out
     - 2
     - clk
     - east
     - sample of the line at which the trigger fired; holds between pulses
   * - ``rd_valid``
     - out
     - 1
     - clk
     - north
     - a buffer line is on ``rd_data``
   * - ``rd_data``
     - out
     - 64
     - clk
     - north
     - buffer line (plan, Acquisition buffer); holds while ``rd_valid`` is low
   * - ``rd_ready``
     - in
     - 1
     - clk
     - north
     - the receiver takes the line; a line moves when ``rd_valid`` and ``rd_ready`` are high in one cycle
   * - ``pclk``, ``presetn``
     - in
     - 1
     - 
     - south
     - APB clock and reset (active low, asynchronous)
   * - ``psel``, ``penable``, ``pwrite``, ``paddr``, ``pwdata``
     - in
     - 1, 1, 1, 12, 32
     - pclk
     - south
     - APB requester signals (AMBA APB, without ``pprot`` and ``pstrb``)
   * - ``prdata``, ``pready``, ``pslverr``
     - out
     - 32, 1, 1
     - pclk
     - south
     - APB completer signals
   * - ``clk``, ``rst_n``
     - in
     - 1
     - 
     - south
     - sample clock and reset (active low, asynchronous)
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - 
     - south
     - scan shift enable and test mode, both low in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 20
     - clk, pclk
     - south
     - scan chains: 4b to 4b+3 in partition b, 16 to 19 at the top

Band streams
------------

A word is taken in every cycle in which ``band_valid`` is sampled high, on all four bands at once.
``band_valid`` may be low in any pattern.
The stream on ``out_*`` is the input valid pattern delayed by 19 cycles, with slots left invalid while any band's
deskew FIFO is filling after a reset or a depth commit (plan, Deskew FIFO).
With ``band_valid`` held high, one line leaves per cycle.

``out_data`` carries the line of slot j 19 cycles after word j was at the band inputs.
Its content is the sum of the four bands, each delayed by its own depth in words.
``trig_pulse`` rises 12 cycles after the word whose line fired the trigger, with ``trig_sample`` in the same cycle.

Trigger events
--------------

An accepted trigger on low-latency line i at sample p is pulsed on ``trig_pulse`` with ``trig_sample = p``.
Its target sample is ``4*i + p + TRIG_ALIGN`` and its target line is the target divided by 4, rounded down.
It enters the event queue of eight entries, and the event leaves the queue when the full-precision line of its target
line reaches the saturation stage, which tags that line if it is valid (plan, Trigger decision, holdoff and alignment).

A trigger takes the ``TRIG_ALIGN`` value that the register holds two cycles before its ``trig_pulse``.
A write takes effect at one ``clk`` edge between the setup phase and ``pready``, as every register write does
(APB transfer), so the new value applies to each trigger pulsed two or more cycles after that edge.
Events already waiting keep their targets.

While ``TRIG_CONFIG.PULSE_OFF`` is 1, an accepted trigger is not pulsed: ``trig_pulse`` stays low and
``trig_sample`` holds its value, as it does between pulses.
Everything else about the trigger is as with the bit at 0: it is accepted and starts its holdoff, it enters the event
queue or sets ``STATUS.QUEUE_OVERFLOW`` in the same cycle, its target line is tagged, and ``STATUS.TRIGGERED`` is set
when that line is recorded.
A write takes effect at one ``clk`` edge W between the setup phase and ``pready`` (APB transfer).
A trigger whose ``trig_pulse`` would rise at edge W or earlier follows the bit's old value, and one whose
``trig_pulse`` would rise at edge W+1 or later follows the new value.
A system that shares one trigger line among several engines sets the bit in every engine but the one that drives
the line, so that each engine still records and tags its own triggers.

An accepted trigger does not enter the queue in two cases:

* the queue holds eight events (only possible with ``TRIG_ALIGN`` above 1,088), or
* its target line is at or before the target line of the last event that entered the queue.

The trigger is then pulsed as usual, no line is tagged for it, and ``STATUS.QUEUE_OVERFLOW`` is set at the ``clk``
edge at which its ``trig_pulse`` rises (or would rise, while ``PULSE_OFF`` is 1).
The target lines in the queue therefore rise strictly from head to tail, and every event leaves on its own target line.
No target lies before the line that is at the saturation stage when its event enters, so nothing waits past its line.
If the last event has already left, its line lies before any new target, so the outcome does not depend on gaps in
``band_valid`` or on the cycle in which the event left.
Both cases share ``QUEUE_OVERFLOW`` because software sees the same outcome (a pulse without a tag) and recovers the
same way (``CLEAR`` and a new ``ARM``).

.. list-table::
   :header-rows: 1

   * - state at the ``TRIG_ALIGN`` write
     - outcome
   * - queue empty
     - nothing is dropped by the write, since the last event's line lies before any new target
   * - events waiting, value at or above the one that the newest event took
     - new events enter behind the waiting ones, since accepted lines lie at least 36 lines apart, unless the queue
       holds eight events, which only a value above 1,088 allows
   * - events waiting, value d samples below the one that the newest event took
     - a trigger whose target line is at or before the newest event's is pulsed, not tagged, and sets
       ``QUEUE_OVERFLOW``. Only a trigger accepted less than (d + 7) / 4 lines after the newest event can be dropped,
       so a lowering by 137 samples or less drops nothing.
   * - both triggers disabled
     - nothing is accepted, and waiting events leave on their lines. The value applies to the triggers accepted
       after the next enable, which are compared with the events still waiting then.
   * - an accepted trigger pulsed during the write's access
     - the trigger takes either value, since the effect edge can be any edge of the access, and the queue rule applies
       to the value it took

Release 1.0 required ``TRIG_ALIGN`` to be written only with both triggers disabled and the event queue empty.

Readout port
------------

When recording stops, the read engine drains ``ACQ_COUNT`` lines, oldest first.
Let cycle E be the cycle in which the last recorded line is on ``out_data`` with ``out_valid`` high.
The first read request is registered in cycle E+1, and with the prefetch queue empty the line is on ``rd_data``
with ``rd_valid`` high in cycle E+5.
The bench measures the readout latency as the first ``rd_valid`` cycle less E+1, which the limit of five cycles bounds.

``rd_valid`` stays high from the first line of a readout to the last, whatever ``rd_ready`` does, and ``rd_data``
holds each line until it is taken.
With ``rd_ready`` held high one line moves per cycle.
``rd_valid`` falls after the last line and stays low until the next readout.

Registers
---------

Accesses are 32-bit and word-aligned (``paddr[1:0]`` is ignored).
Every register lives in the ``clk`` domain and is reached through the APB handshake, so an access takes several ``pclk``
cycles with ``pready`` low.
Addresses not listed read as 0 and ignore writes, with ``pslverr`` low.
Unused bits read as 0.

Top registers
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - bits
   * - 0x000
     - ``ID``
     - RO
     - 0x4754_0220
     - 31:16 device code 0x4754, 15:8 major release, 7:4 minor release, 3:0 ``METAL_REVISION``
   * - 0x004
     - ``CONTROL``
     - WO, reads 0
     - 0
     - 0 ``ARM``, 1 ``COMMIT`` (depth commit to all bands), 2 ``CLEAR`` (clears ``QUEUE_OVERFLOW``); each acts when written 1
   * - 0x008
     - ``STATUS``
     - RO
     - 0
     - 1:0 ``ACQ_STATE`` (0 idle, also after a readout has drained; 1 recording; 2 readout), 4 ``TRIGGERED`` (a tagged line recorded since the arm),
       5 ``QUEUE_OVERFLOW`` (sticky until ``CLEAR``, set by an accepted trigger that did not enter the event queue).
       ``TRIGGERED`` changes at the edge at which the line concerned appears on ``out_data``.
       ``ACQ_STATE`` becomes 1 one edge after the arm takes effect, 2 at the edge at which the last recorded line
       appears on ``out_data``, and 0 at the edge at which ``rd_valid`` falls after the last line.
   * - 0x010
     - ``TRIG_CONFIG``
     - RW
     - 0
     - 0 ``EDGE_ENABLE``, 1 ``EDGE_FALLING``, 2 ``GLITCH_ENABLE``, 3 ``GLITCH_BELOW``, 4 ``PULSE_OFF``
       (Trigger events)
   * - 0x014
     - ``TRIG_LEVEL``
     - RW
     - 0
     - 11:0 level L, signed
   * - 0x018
     - ``TRIG_HYSTERESIS``
     - RW
     - 0
     - 11:0 hysteresis H, unsigned
   * - 0x01C
     - ``GLITCH_WIDTH``
     - RW
     - 0
     - 15:0 width in samples
   * - 0x020
     - ``HOLDOFF``
     - RW
     - 0
     - 15:0 holdoff in lines; the hardware uses at least 36
   * - 0x024
     - ``TRIG_ALIGN``
     - RW
     - 0
     - 10:0 alignment in samples
   * - 0x028
     - ``POST_COUNT``
     - RW
     - 0
     - 11:0 lines recorded after the first tagged line
   * - 0x02C
     - ``ACQ_COUNT``
     - RO
     - 0
     - 12:0 lines written since the arm, saturating at 4,096; the readout length.
       It becomes 0 one edge after the arm takes effect, and changes at the edge at which the line concerned
       appears on ``out_data``.

``ID`` gives the release as major 2 and minor 2 in this release.
``METAL_REVISION`` counts revisions made in metal alone on the same base layers and is 0 here.
Each of its bits is driven by its own tie cell, with a tie cell of the other value beside it, so a metal-only
revision changes the value without new base layers.

Software tells the releases apart by ``ID`` alone:

.. list-table::
   :header-rows: 1

   * - ``ID``
     - release
     - ``TRIG_CONFIG`` bit 4
   * - 0x4754_0100
     - 1.0, 1.1 and 2.0
     - reads 0 and ignores writes
   * - 0x4754_0210
     - 2.1
     - reads 0 and ignores writes
   * - 0x4754_0211
     - 2.1.1
     - ``PULSE_OFF``, read/write, reset 0
   * - 0x4754_0220
     - 2.2
     - ``PULSE_OFF``, read/write, reset 0

Software that finds 0x4754_0210 or an earlier value has no ``PULSE_OFF``: every trigger is pulsed.
Before release 2.2, a read that the ``clk`` domain carried out shortly before ``rst_n`` falls can complete with
``pslverr`` low and ``prdata`` 0.

Band registers
~~~~~~~~~~~~~~

Band b occupies 0x800 + 0x200*b to 0x9FC + 0x200*b.
The top passes ``paddr[8:2]`` to the partition as ``cfg_addr[6:0]``, with ``cfg_addr[7]`` low, and bits 15:0 of the data.

.. list-table::
   :header-rows: 1

   * - ``cfg_addr``
     - name
     - access
     - reset
     - bits
   * - 0x00
     - ``DEPTH``
     - RW
     - 0
     - 8:0 depth D for the next commit; bits 15:9 of the write are ignored, and a value of bits 8:0 above 256
       is stored as 256
   * - 0x01
     - ``DEPTH_ACTIVE``
     - RO
     - 0
     - 8:0 depth in effect
   * - 0x02
     - ``BAND_STATUS``
     - RO
     - 
     - 0 primed (the FIFO delivers valid words, ``w >= D + 1``; 0 after reset), 2:1 ``band_index``
   * - 0x40 + 8p + j
     - ``FIR_COEFF``
     - RW
     - 32767 for j = 0, else 0
     - 15:0 ``h[p][j]``, for j below ``TAPS_PER_PHASE``; other addresses of the range read 0
   * - 0x60 + 4p + j
     - ``SHORT_COEFF``
     - RW
     - 127 for j = 0, else 0
     - 7:0 ``g[p][j]``

APB transfer
~~~~~~~~~~~~

The slave latches the address, direction and write data into registers without reset when the setup phase is seen,
raises a request, and completes the access phase with ``pready`` once the ``clk`` domain acknowledges.
The request and the acknowledge each pass a two-flop synchronizer, and the held values stay stable while the request is up.
A write takes effect in the ``clk`` domain before ``pready`` rises.
Every top register takes a write at the same ``clk`` edge of its transfer, so a write to ``TRIG_CONFIG`` acts at the
edge at which a write of ``ARM`` to ``CONTROL`` would act in the same place.
A read returns the value of the register at one ``clk`` edge between the setup phase and ``pready``.
``prdata`` is defined only at the end of a read; at the end of a write it is undefined.

Resets
------

Both resets are asynchronous, active low, and may be asserted in any order or together.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - clears
     - keeps
   * - ``rst_n``
     - 10 ``clk`` cycles and 3 ``pclk`` cycles, with both clocks running
     - every ``clk``-domain register: pipelines, FIFO pointers and counts, depths, coefficients,
       trigger state, event queue, acquisition state and ``ACQ_COUNT``, read engine, configuration registers
     - SRAM contents, the APB slave
   * - ``presetn``
     - 4 ``pclk`` cycles
     - the APB slave: ``pready``, ``pslverr``, ``prdata`` low, request withdrawn
     - every ``clk``-domain register, the held address and data

The minimum lengths cover every clock, pipeline and handshake that the reset must clear:
the ``rst_n`` synchronizer and distribution take three ``clk`` edges, the APB side samples the sample reset on ``pclk``
through a two-flop synchronizer,
and a withdrawn request reaches the ``clk`` domain and its acknowledge returns within four ``pclk`` cycles.

Sample reset alone (``rst_n``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* From the assertion ``out_valid``, ``rd_valid`` and ``trig_pulse`` are low, and ``out_data``, ``rd_data`` and ``trig_sample`` are 0.
  No band word and no ``rd_ready`` transfer is taken.
* The APB side sees the sample reset through a two-flop synchronizer on ``pclk``.
  An access whose setup phase comes three or more ``pclk`` edges after ``rst_n`` falls, counting the edge at which
  the setup phase begins, while ``rst_n`` is still low, completes in its first access cycle with ``pslverr`` high,
  no effect, and ``prdata`` 0.
  An access already waiting for the acknowledge when the reset asserts completes with ``pslverr`` high and no effect,
  unless the ``clk`` domain had already carried it out and a ``pclk`` edge had sampled its acknowledge before ``rst_n``
  fell. It then completes normally, and a read returns the value it read. A write that ends with ``pslverr`` has
  no effect even where the ``clk`` domain had carried it out, since the reset clears the register.
  A request that was up when the reset released is not carried out.
* Let rst_n rise before edge k. The sample domain leaves reset at edge k+3, so the first word taken is the one sampled
  in cycle k+3, which becomes word 0.
  An APB access whose setup phase comes three or more ``pclk`` edges after edge k+3 is served normally.
  One that comes earlier either is served normally or completes with ``pslverr`` high and no effect.

APB reset alone (``presetn``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The APB slave drops ``pready`` and ``pslverr`` and withdraws any request.
  A write whose request had reached the ``clk`` domain before the assertion completes there with the held address and data,
  since those registers have no reset. A write whose request had not is lost.
* The sample domain keeps running: streams, triggers, recording and readout continue.
* The first access after ``presetn`` rises is served normally.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - FIFO at depth 0
     - the word bypasses the memory through registers; slot i delivers word i
   * - FIFO at depth 256
     - the memory is read at distance 255 and the word is held one slot in a register, so both ports never use one address
   * - depth write while data flows
     - no effect until ``COMMIT``; the commit applies at one slot in all bands, before ``pready`` of that write,
       and every band's output is invalid until D new words have been written
   * - coefficient write while data flows
     - takes effect for the next line entering the multipliers; there is no shadow bank, so the lines in flight
       in the FIR (up to five) and the short filter (up to two) can mix old and new coefficients of a phase.
       Stop the stream, or discard those lines, when reloading.
   * - ``ARM`` during recording
     - recording restarts at address 0 with the first valid line on ``out_data`` in cycle A+2 or later, where cycle A
       begins at the edge at which the write takes effect, and ``ACQ_COUNT`` is cleared
   * - ``ARM`` during readout
     - the readout aborts in cycle A, the cycle that begins at the edge W at which the write takes effect: a line on
       ``rd_data`` is taken in cycle A only if ``rd_ready`` is high in it, ``rd_valid`` is low from cycle A+1 until the
       next readout, and recording restarts with the first valid line on ``out_data`` in cycle A+2 or later
   * - bank read and write
     - never in the same cycle: reads occur only in the readout state, and the first write after an arm reaches the banks
       after the last read of the aborted readout
   * - APB access while the sample domain is in reset
     - completes at once with ``pslverr`` high and no effect. With both resets asserted, an access that starts in the
       first ``pclk`` cycles after ``presetn`` rises, while ``rst_n`` is still low, completes with ``pslverr`` high and
       no effect after at most one wait state.
   * - trigger within the holdoff
     - neither pulsed nor tagged
   * - ``TRIG_CONFIG`` write that changes ``PULSE_OFF`` while triggers fire
     - a trigger whose ``trig_pulse`` would rise at the write's edge W or earlier follows the old value, one at W+1
       or later the new value; tagging, ``TRIGGERED`` and ``QUEUE_OVERFLOW`` do not depend on the bit
   * - event queue full
     - only possible with ``TRIG_ALIGN`` above 1,088. The new event is pulsed but not tagged, and ``QUEUE_OVERFLOW`` is
       set, as for a target at or before the newest event's line (Trigger events). A trigger accepted in the cycle in
       which the head of a full queue leaves does not enter.
   * - two events on one line
     - two accepted triggers are at least 36 lines apart. After ``TRIG_ALIGN`` is lowered, a new target can fall on
       the line of the newest waiting event or before it, and that trigger is pulsed but not tagged, with
       ``QUEUE_OVERFLOW`` set (Trigger events).
   * - tag on a line that is not valid
     - the event leaves the queue and the tag is dropped
   * - ``COMMIT`` and ``ARM`` in one write
     - both act in the same cycle
   * - ``HOLDOFF`` write while a holdoff runs
     - the running holdoff keeps the value taken at its accepted line, and the new value applies from the next accepted line
   * - ``TRIG_LEVEL``, ``TRIG_HYSTERESIS`` or the slope and polarity bits written while the edge trigger is armed
       or a glitch run is counting
     - the armed state and the run count are kept, and only the comparisons of later lines use the new values.
       The bits of one ``TRIG_CONFIG`` write can reach the comparisons at different lines, so the line at the boundary
       can be decided with a mix of old and new bits.
   * - ``TRIG_ALIGN`` write while events wait
     - events already waiting keep their targets, and the value applies to triggers pulsed two or more cycles after
       the write takes effect. A trigger whose target line is at or before the newest waiting event's is pulsed but
       not tagged, and ``QUEUE_OVERFLOW`` is set (Trigger events).
   * - overflow in the cycle in which ``CLEAR`` takes effect
     - a dropped trigger whose ``trig_pulse`` rises at the edge W at which ``CLEAR`` takes effect, or later, leaves
       ``QUEUE_OVERFLOW`` set; one pulsed before W is cleared
   * - which events the full queue drops
     - an event leaves the queue in the cycle its target line reaches the saturation stage, so with gaps in
       ``band_valid`` the set of dropped events depends on the gap pattern; every dropped event sets ``QUEUE_OVERFLOW``
   * - ``POST_COUNT`` write after the first tagged line
     - the count is taken at the first tagged line, so the write applies from the next arm
   * - group-delay offset G for coefficient sets that are not symmetric
     - the block only adds ``TRIG_ALIGN``; the user computes G from the programmed sets as the plan defines it

Band partition ports
--------------------

``gaillardia_band`` is hardened once and placed four times. Every port is registered at the partition edge.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``clk``, ``rst_n``
     - in
     - 1
     - sample clock; synchronized reset from the top's distribution stage
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 4, 4
     - test controls and four scan chains
   * - ``band_index``
     - in
     - 2
     - static strap, tied to b in ``u_band<b>``
   * - ``band_valid``, ``band_data``
     - in
     - 1, 24
     - band word, as at the top's west edge
   * - ``depth_commit``
     - in
     - 1
     - one-cycle pulse: the shadow depth takes effect
   * - ``cfg_select``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - in
     - 1, 1, 8, 16
     - configuration access, one cycle long
   * - ``cfg_rdata``
     - out
     - 16
     - read data
   * - ``fp_valid``, ``fp_data``
     - out
     - 1, 64
     - full-precision contribution, four 16-bit samples; 13 + D cycles after the band input
   * - ``lt_valid``, ``lt_data``
     - out
     - 1, 48
     - trigger-branch contribution, four 12-bit samples; 6 cycles after the band input

A configuration access is one cycle with ``cfg_select`` high.
A write takes effect at the end of the next cycle, and a read shows the register on ``cfg_rdata`` two cycles after the access.
``cfg_rdata`` holds otherwise.
``fp_data`` and ``lt_data`` are undefined while their valid is low.
The partition leaves reset one edge after its ``rst_n`` pin rises, since it registers that pin once.

Integration notes
-----------------

* ``band_valid`` and the four data buses come from one source and must arrive together.
* The block has no last-line signal on the readout port: read ``ACQ_COUNT`` to know the length.
* ``scan_en`` and ``test_mode`` must be low in functional operation.
  In ``test_mode`` the reset synchronizers are bypassed and the primary reset pins drive the resets.
