Partition placement 2: FIR product rows behind weak fanout trees
================================================================

Run ``band-place-2``, 2026-12-23, RTL of commit 75dcaae (products as unsigned rows in one adder tree per phase),
outline 2,007.36 x 487.62 um (52% at the floorplan), flow through ``make band-place``.

The placed database missed setup at the slow corner by 0.63 ns (TNS -1.79 ns, six endpoints, all in the FIR):

.. code-block:: text

   Startpoint: u_full_mixer/out_line[5]$_DFF_PN0_
   Endpoint: u_fir/half_sum[72]$_DFF_PN0_
        3    0.59    0.59 ^ u_full_mixer/out_line[5]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
        4    0.30    0.89 ^ u_fir/place13385/X (sg13g2_buf_8)
        6    0.34    1.23 ^ u_fir/place13383/X (sg13g2_buf_1)
        5    0.54    1.77 ^ u_fir/place13380/X (sg13g2_buf_1)
        8    0.72    2.49 ^ u_fir/place13379/X (sg13g2_buf_1)
   ...
        1    0.85    8.28 ^ u_fir/_27828_/Y (sg13g2_xnor2_1)
        1    0.41    8.69 ^ u_fir/place10001/X (sg13g2_buf_8)
                 -0.63   slack (VIOLATED)

Each sample bit of the FIR window loads about fifty product-row inputs.
The placement's design repair splits that fanout with ``sg13g2_buf_1`` trees, which took 1.9 ns, and a minimum-size
gate drove the long wire to the endpoint.
The flow repairs setup only after the clock tree, so nothing sized these cells at placement.

We repair setup on the resized placement before it is legalized (``PRE_DETAIL_PLACE_TCL``,
``flow/scripts/place_repair.tcl``).
A trial on this database took 13 s:

.. list-table::
   :header-rows: 1

   * - slow corner, 3_place
     - before
     - after
   * - WNS (ns)
     - -0.63
     - -0.13
   * - TNS (ns)
     - -1.79
     - -0.17

The RTL then registered the FIR and short-filter phase sums in carry-save form (commits 182e118 and d986609),
which removed these paths (run ``band-place-3``).
