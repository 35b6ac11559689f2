Top ECO 1 and 2: sizing on the extracted routed database
========================================================

Runs ``top-route-4`` and ``top-signoff-3`` (first ECO, flow commit a2350ac) and ``top-route-5`` (second ECO,
flow commit 25c7f67), 2026-12-24, on the routed top of run ``top-route-3``.

Sign-off of ``top-route-3`` left two misses that the flow's estimates and its nominal extraction had hidden:
setup -0.016 ns on ``rd_ready`` into two of the read engine's clock gates, and one output register 313.6 fF over its
300 fF limit (run ``top-signoff-2``).
The resizer repairs neither: it does not act on a clock gate's enable check, and it judges loads by estimates.
The ECO sizes by hand instead, on the routed database after detailed routing (``POST_DETAIL_ROUTE_TCL``): the driver
of each load within 10% of its limit, and every cell on each path with less than 0.1 ns of setup slack, go up one
drive strength; every other cell is locked, and only the nets whose pins changed are routed again.

First attempts
--------------

A trial on a copy of the routed database in a session of its own stopped in detailed routing, which read the
router's pin patches back as diagonal wires:

.. code-block:: text

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(3450.72, 0.42) end=(3453.12, 540), layer Metal2 on net scan_out[18]

Run ``top-route-4`` therefore ran the whole ECO in the routing session, extraction included.
It resized 20 cells, routed 62 nets again without violations and gave setup +0.424 ns and hold +0.014 ns at
sign-off, but ``extract_parasitics`` had dropped the router's min-area patches from the database it ran on:

.. code-block:: text

   FAIL  routing   fail rules/Min_Area/Metal2: 8412 in routing/violations.txt
                   note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it
   FAIL  drc       fail rule/M2.d: 12903 of 'Min. Metal2 area (µm²) = 0.144'

Fix
---

The routing session now writes a copy of its database and extracts that copy in a session of its own
(``flow/scripts/top_route_eco_probe.tcl``), with the top's SDC read afresh once the parasitics are in.
The stage's own SDC times the port budgets from a register chosen before the tree was balanced (the read-row register,
1.2 ns after the mean), which read setup -1.125 ns in the first probe; with the SDC read afresh the probe gives the
sign-off figures exactly (-0.016 ns setup, +0.021 ns hold, the one load over its limit).
The probe writes the cell changes as commands, and the routing session makes them and routes the touched nets
again, without extracting.

.. code-block:: text

   eco_resize {u_east/out_data[38]$_DFF_PN0_} sg13g2_sdfrbpq_2
   eco_resize input3879 sg13g2_buf_2
   eco_resize u_acq/u_read/_2598_ sg13g2_nor3_2
   ... 9 cells in all

Run top-route-5 and sign-off 4
------------------------------

The second ECO resized 9 cells, routed 23 nets again and ended with no router violation:

.. code-block:: text

   [INFO FLW-0053] 9 cells resized by the ECO
   [INFO FLW-0051] 23 nets routed again after the ECO
   [INFO DRT-0199]   Number of violations = 0.

Its whole sign-off run (``top-signoff-4``, ``--record``) passes every check in both modes:

.. code-block:: text

   PASS  routing      6 of 6 items passed, 712 s
   PASS  drc          3 of 3 items passed, 1066 s
   figures: ... power_mw=119.48 period_ns=8.695 setup_slack_ns=0.31426 hold_slack_ns=0.015685 ...
   SIGNOFF PASS gaillardia_trg: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - top-signoff-2 (no ECO)
     - top-signoff-3 (first ECO)
     - top-signoff-4 (second ECO)
   * - setup at slow (ns)
     - -0.016
     - +0.424
     - +0.314
   * - hold (ns)
     - +0.016
     - +0.014
     - +0.016
   * - loads over 300 fF
     - 1
     - 0
     - 0
   * - router faults / DRC faults
     - 0 / 0
     - 9918 / 16240
     - 0 / 0

Not run: the stricter antenna deck of 'signoff help closing' on the merged GDS.
