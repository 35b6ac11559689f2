Top sign-off 1
==============

Run ``top-signoff-1``, 2026-12-23, on the routed top of run ``top-route-2`` (flow commit 0c4c467) with the GDS merged
at 22:29 against the partition of run ``band-final-3``.
It was run in two parts so that the decks could start as soon as the partition's GDS existed:
``--only function,logic,timing,layout`` (``build/signoff_top_a``, 16 minutes) and ``--only drc,lvs,power,ir``
(``build/signoff_top_b``).
Once the partition had passed (``band-signoff-2``), ``--only lock,lvs,levels`` ran again (``build/signoff_top_c``):
LVS and the levels check then passed, and the first part's LVS error (the partition not yet shown clean) went.

What passed
-----------

Design, size (9,757 synthesized cells), bench, coverage, mutants (28 of 30, 18 of 20), gate simulation, equivalence and
rtl, structure, crossings, placement, grid, routing (0 router violations, no signal above TopMetal1), antennas,
corners, parasitics, sdc, constraints and exceptions all passed on their own.
The kit's DRC deck found nothing in the merged GDS (84 minutes), and LVS passed.
Setup slack at the slow corner is +0.081 ns, and the power on the workload is 24.0 mW.
Static drop is 0.19% on each rail with the grid fed over all its straps; power and drop count the partitions only
by their Liberty views, so both are estimates.

What failed
-----------

.. code-block:: text

   OPEN  slack     fail hold/func/slow_1p08V_125C: -0.91436 ns, u_regs/depth_commit$_DFF_PN0_/Q to u_band3/depth_commit;
                   109 of 6019 endpoints miss
                   fail hold/func/fast_1p32V_m40C: -0.55036 ns, same path; 188 of 6019 endpoints miss
   OPEN  clocks    fail port_skew/func/slow_1p08V_125C/clk: 0.81887 ns (at most 0.5), u_east/trig_sample[1]$_DFFE_PN0P_/CLK
                   at 1.743, mean 2.562; 20 of 153 port registers over
                   fail slew/func/typ_1p20V_25C: 388.61 ps (at most 150), u_acq/u_pair1/write_low_bank$_DFF_PN0_/CLK
   OPEN  electrical  slew 24 pins over, worst 3.074 ns (at most 2.507); capacitance 22 pins over, worst
                   u_acq/u_read/read_bank[7]$_DFF_PN0_/Q 430.1 fF (at most 300); fanout 16 on clkbuf_0_u_sum/g_band[0].fp_clk
   OPEN  macros    fail lef/gaillardia_band: 6 differences from the LEF that the layout was made with (obstructions)

Diagnosis
---------

The top was built against the partition's abstract from its placed database, which has no clock tree.
That view gives the partition's clock pin no latency, while the routed partition's views give 2.26 ns at slow.
The top's tree therefore clocks its registers about 2 ns before the partitions' registers, and every path from a top
register into a partition fails hold by up to 0.91 ns; the same offset puts the east-edge registers far from the
mean arrival.
The placed abstract also has slightly different obstructions from the routed one, which the macros check sees.
The loads over the limit are long nets across the bank column (read bank select, packer data) that repair judged at
nominal RC; the partition's run showed the same effect and was cured by a 20% capacitance and slew margin and wire
buffering over 600 um, which the top's flow does not have yet.

Next run: rebuild the top from the floorplan against the routed partition's views (balanced against their latency),
with the partition's repair margins, then a hold and load ECO on the routed database if anything is left.
