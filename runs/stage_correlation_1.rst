Stage correlation 1
===================

Runs ``correlation-1`` (release 2.0: ``band-final-8`` with ``band-signoff-5``, ``top-route-18`` with
``top-signoff-12``) and ``correlation-2`` (release 2.1: ``band-final-9`` with ``band-signoff-6``, ``top-route-19``
with ``top-signoff-13``), 2026-12-25, by ``make correlation``.
For each level the routed database with sign-off's own parasitics gives sign-off's 100 worst setup endpoints at slow
and 100 worst hold endpoints at fast, and each estimate stage of the same build times those endpoints again with its
own estimate: placement (ideal clocks, placement parasitics), after the tree (placement parasitics) and global
routing (global-route parasitics).
The difference is the stage's slack less sign-off's, so a positive figure is what the stage reads too well.
The endpoint tables are in runs/correlation/release_2_0/ and runs/correlation/release_2_1/, one file a stage,
written by scripts/stage_correlation.tcl and summarized by scripts/correlation_summary.py.

The routed database with sign-off's parasitics reads the same worst slacks as sign-off (+0.3551 against +0.355 ns
in the partition and +0.5615 against +0.544 ns at the top in release 2.0, where the flow's SDC is timed in place of
sign-off's), so the endpoints are sign-off's.

Differences
-----------

.. list-table:: Stage slack less sign-off slack, ns, over sign-off's 100 worst endpoints (median, 90th percentile, largest)
   :header-rows: 1

   * - stage and corner
     - partition 2.0
     - partition 2.1
     - top 2.0
     - top 2.1
   * - placement, setup at slow
     - +0.365, +0.711, +0.914
     - +0.402, +0.701, +0.809
     - +0.564, +1.781, +1.933
     - +1.172, +1.790, +2.687
   * - after the tree, setup at slow
     - +0.167, +0.449, +0.562
     - +0.210, +0.414, +0.705
     - +0.157, +0.621, +0.992
     - +0.339, +1.211, +1.259
   * - global routing, setup at slow
     - -0.128, +0.135, +0.315
     - -0.206, +0.021, +0.737
     - -0.055, +0.233, +0.817
     - +0.112, +0.774, +0.783
   * - after the tree, hold at fast
     - +0.032, +0.103, +0.264
     - +0.035, +0.117, +0.275
     - +0.022, +0.071, +0.120
     - +0.010, +0.138, +0.146
   * - global routing, hold at fast
     - +0.012, +0.031, +0.158
     - +0.013, +0.049, +0.178
     - +0.012, +0.082, +0.344
     - +0.024, +0.260, +0.314

Release 2.1 was built with the margins derived from release 2.0 (doc/plan.rst, Repair margins): partition 0.40, 0.60
and 0.35 ns of setup and 0.04 ns of hold, top 0.60, 1.00 and 0.85 ns and 0.09 ns.
The same rules on release 2.1's own figures give partition 0.45, 0.75, 0.75 and 0.05 ns, and top 1.20, 1.30, 0.80
and 0.26 ns, so one round of derivation has not settled.

* Partition, global routing: one endpoint carries the change. ``u_fir/group_sum[210]`` reads +1.173 ns at global
  routing and +0.436 ns at sign-off. The group's last gate (``u_fir/_19913_``, a ``sg13g2_nor2b_1``) stands 335 um
  from its register in the same row; global routing put the net on Metal5 and estimated 33 fF, and sign-off extracts
  85 fF on the lower layers that detailed routing used, 0.48 ns more. Its coefficient register drives 119 fF against
  77 fF estimated, another 0.19 ns. The next largest differences are +0.559 and +0.488 ns, and the 90th percentile is
  +0.021 ns.
* Top, setup: the largest differences after the tree and at global routing are the reset recovery of the read
  engine's registers (``u_acq/u_read/read_row[0]``, ``lines_to_request[3]``), whose sign-off slack is +1.84 ns, so
  they do not bind. The entry gates behind ``rd_ready``, the worst paths of release 2.0, now read within 0.05 ns of
  sign-off at global routing.
* Top, hold: ten of the hundred endpoints read 0.26 to 0.31 ns better at global routing than at sign-off, all of them
  pin channel registers of pair 2 that take a bank's output (``u_acq/u_pair2/line_data[11]``). Sign-off gives them
  +0.094 to +0.097 ns, above the hold margin, so the route ECO did not touch them.

Released top
------------

Run ``correlation-3`` repeated the top's correlation on release 2.1's released top, ``top-route-21`` with
``top-signoff-14`` (release 2.0's pin positions, no boundary diodes by distance; runs/gaillardia_trg_route_5.rst).
Its endpoint tables replace those of ``top-route-19`` in runs/correlation/release_2_1/gaillardia_trg/.

.. list-table:: Top of ``top-route-21``: stage slack less sign-off slack, ns (median, 90th percentile, largest)
   :header-rows: 1

   * - stage and corner
     - differences
     - largest at
   * - placement, setup at slow
     - +0.541, +2.045, +2.162
     - ``u_band2/scan_in[2]``
   * - after the tree, setup at slow
     - +0.160, +0.363, +0.655
     - ``u_acq/u_read/spine_data[28]``
   * - global routing, setup at slow
     - -0.047, +0.206, +0.636
     - ``u_acq/u_read/spine_data[28]``
   * - after the tree, hold at fast
     - +0.052, +0.213, +0.414
     - ``u_acq/u_pair1/line_data[33]`` (scan input)
   * - global routing, hold at fast
     - +0.041, +0.170, +0.238
     - ``u_acq/u_pair0/line_data[27]``

The rules give 0.55, 0.70 and 0.65 ns of setup and 0.18 ns of hold. The setup margins that the top was built with
(0.60, 1.00 and 0.85 ns) stand above them; the hold margin (0.09 ns) does not. The largest hold difference at global
routing is the top's worst hold endpoint at sign-off, ``u_acq/u_pair0/line_data[27]`` from the packer (+0.024 ns at
sign-off, +0.262 ns at global routing), so global routing's repair did not see it and the route ECO, which mends only
endpoints under 20 ps, left it.

Not done
--------

The margins derived from release 2.1 were not built into a further run, so the settings hold those from release
2.0. The top's hold difference on the bank outputs and the partition's single Metal5 estimate need their causes
found before the hold rule is applied at the top, since 0.26 ns of hold margin would put a delay cell on most pin
channel registers.
