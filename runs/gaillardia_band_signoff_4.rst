Partition sign-off 4: antenna diodes at the pins
================================================

Run ``band-final-5``, 2026-12-24, the partition's flow from global routing on eight threads with the pin diodes of
commit e176297, followed by ``signoff run signoff/gaillardia_band.toml --record`` (run ``band-signoff-4``).
Synthesis, floorplan, placement and the tree are those of ``band-final-4``.

Cause
-----

The stricter reading of the kit's antenna deck found gates over the limit on nets across the partition boundary,
72 before any fix (``top-route-5``) and 4 after 374 diodes placed at the top by net length (``top-route-6``).
The four left were two top registers, ``u_sum/g_band[2].lt_word[37]`` among them, whose data come from a partition
output.
Their Metal3 ratio of 241 and 314 came from the partition's own wire between its driver and its pin, which the top
does not see.
Neither level's repair could find them, since the partition's abstract had no antenna values and the partition's
own check sees no gate beyond its pins.

Fix
---

``flow/scripts/band_antennas.tcl`` puts one ``sg13g2_antennanp`` (2.02 um2 of diffusion) beside each of the 196
signal pins before global routing, so every net across the edge carries a discharge path whatever the top routes on
it.
``flow/scripts/band_views.tcl`` now writes each pin's gate area (the partition's inputs on its net) and diffusion area
(its drivers and diode) into the abstract, from the cells' LEF.

.. code-block:: text

   [INFO FLW-0071] 196 antenna diodes beside the partition's pins
   Total           763035        222006           29.10%             0 /  0 /  0
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0073] Antenna values on 196 pins, 195 with an antenna diode

   PASS  drc          3 of 3 items passed, 962 s
   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF PASS gaillardia_band: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

On ``scan_en`` the repair at global routing put a fanout buffer at the pin and moved the diode behind it, so that pin
keeps only its gate area (0.18 um2) in the abstract, and the top's own repair covers the net on its side.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``band-signoff-3``
     - ``band-signoff-4``
   * - setup slack at slow
     - +1.106 ns
     - +1.166 ns
   * - hold slack at fast
     - +0.032 ns
     - +0.035 ns
   * - placed cells
     - 41,683
     - 41,883
   * - utilization, sign-off's count
     - 57.5%
     - 57.7%
   * - die area (goal at most 1,090,000 um2)
     - 1,083,280 um2
     - 1,083,280 um2
   * - power on the workload
     - 23.4 mW
     - 23.4 mW
   * - mean register latency in the views, slow / typical / fast
     - 1.989 / 1.328 / 0.956 ns
     - 1.994 / 1.334 / 0.962 ns

The locked limits now carry the outline goal, which the run judges (``goals``), and ``--record`` wrote the new
figures to runs/signoff.csv.

Worst paths
-----------

The five worst setup paths at slow and hold paths at fast in the functional mode, from the sign-off reports
(``scripts/worst_paths.py``; clock is the launch register's clock arrival, arrival the data's):

.. code-block:: text

     slack  group        cells  clock arrival  startpoint -> endpoint
     1.167  clk             28  2.512   8.967  u_config/g_fir_phase[3].g_fir_tap[1].coefficient[13] -> u_fir/saved_carry[120]
     1.230  clk             31  2.500   8.931  u_config/g_fir_phase[3].g_fir_tap[2].coefficient[5] -> u_fir/saved_sum[125]
     1.265  clk             30  2.487   8.986  u_config/g_fir_phase[0].g_fir_tap[0].coefficient[5] -> u_fir/saved_carry[16]
     1.267  clk             33  2.500   8.961  u_config/g_fir_phase[3].g_fir_tap[2].coefficient[5] -> u_fir/saved_sum[126]
     1.272  clk             26  2.366   8.989  u_full_mixer/out_line[33] -> u_fir/saved_sum[121]

     0.035  clk              2  0.958   1.093  u_short_filter/saved_carry[46] -> u_config/g_short_phase[3].g_short_tap[3].coefficient[3]
     0.037  clk              2  0.951   1.085  u_fir/saved_carry[70] -> u_config/g_fir_phase[2].g_fir_tap[1].coefficient[5]
     0.039  clk              2  0.959   1.047  cfg_wdata[9] -> config_data[9]
     0.046  clk              2  0.951   1.092  u_fir/saved_sum[79] -> u_config/g_fir_phase[2].g_fir_tap[1].coefficient[6]
     0.047  clk              2  0.943   1.077  u_fir/saved_carry[78] -> u_config/g_fir_phase[3].g_fir_tap[0].coefficient[6]

Every setup path is logic depth: a coefficient or mixer word through one FIR product row and its carry-save
compressor, 26 to 33 cells, into the saved sum or carry.
The hold paths are scan hops from one flop's output to the next flop's scan input, two cells long, and the input
register of the configuration port; repair leaves them at its 30 ps margin, and extraction adds a few picoseconds.
No cheap flow change improves them: setup has 1.17 ns to spare, and a larger hold margin would add buffers on
paths that already pass.
