Partition final 5
=================

Run ``band-final-9`` (flow of commit fbce4e7, eight threads, from an empty partition build) and its sign-off
``band-signoff-6`` (recorded with ``--record``), 2026-12-25.
It is release 2.1's partition: release 2.0's RTL and outline with 18 spare islands (Spare islands in the plan), a
buffer and an antenna diode beside every signal pin (runs/gaillardia_band_antenna_1.rst), the extraction factors by
corner and the repair margins derived from release 2.0 (doc/plan.rst, Repair margins).

Result
------

.. code-block:: text

   SIGNOFF PASS gaillardia_band: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   spare islands: 18 islands of 19 cells, every one of 34771 logic cells within 231.57 um of one (limit 240 um)
   PIN LAYERS PASS: every one of 196 signal pins reaches its diode and driver at its own layer or below
   [INFO FLW-0109] Antenna repair with a 5% margin: no gate within it
   strict antenna deck (band-strict-4, on the partition's GDS): 0 gates, 0 over 200, 0 over 220

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0 (``band-signoff-5``)
     - release 2.1 (``band-signoff-6``)
   * - synthesized cells (without buffers and ties)
     - 32,434 (30,258)
     - 32,434 (30,258), and 342 spare cells in 18 islands
   * - standard-cell area, final
     - 468,182 um2
     - 474,362 um2
   * - utilization at the floorplan, final
     - 52.0%, 58.5%
     - 52.5% (52.0% without the islands), 59.2%
   * - setup at slow
     - +0.355 ns
     - +0.246 ns
   * - hold at fast
     - +0.013 ns
     - +0.009 ns
   * - setup at fast / hold at slow
     - +3.089 / +0.154 ns
     - +3.139 / +0.158 ns
   * - clock slew at typical
     - not recorded
     - 68.9 ps
   * - static IR drop, VSS / VDD
     - 0.074% / 0.069%
     - 0.079% / 0.067%
   * - power on the workload
     - 22.34 mW
     - 23.10 mW
   * - pins above their layer, strict deck gates over 200
     - 32, 2
     - 0, 0

Lower slacks
------------

The worst setup path runs from the FIR coefficient register
``u_config/g_fir_phase[2].g_fir_tap[1].coefficient[5]`` to ``u_fir/group_sum[215]``. The register is the plain
``sg13g2_sdfrbpq_1`` and drives seven row inputs and 119 fF with a 0.75 ns slew, 0.86 ns from clock to output, and the
group adder's last gate drives a 94 fF net to the register. Repair at global routing reached +0.235 ns against a
margin of 0.35 ns and stopped with four paths under it. The stage correlation (runs/stage_correlation_1.rst) shows
the same registers' nets estimated on Metal5 and routed lower. In the trial ``band-antenna-2`` without islands and
with release 2.0's margins the same RTL gave +0.452 ns, so the islands' fixed cells in the FIR's rows and the new
margins together cost about 0.2 ns there; the two were not separated.

The worst hold path is in scan shift at fast, ``u_fifo/depth[0]`` to ``u_config/depth_next[0]``, at +0.009 ns
against +0.013 ns in release 2.0; hold repair at global routing left +0.041 ns on the flow's estimate.

Not run
-------

The repacking of the pin cells after global routing from ``band-antenna-2`` is not in this flow; every pin passes
without it here.
