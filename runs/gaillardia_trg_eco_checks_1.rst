Own checks for the ECO 1
========================

Run ``eco-checks-1``, 2026-12-26, two threads, on release 2.1's final top and partition (``top-route-21``,
``band-final-9``) and the patched source that ``make eco-source`` writes. The ECO's own database does not exist yet,
so the checks that read the ECO were run on two stand-ins built from release 2.1:

- the edited netlist, release 2.1's ``6_final.v`` with eco/pulse_off.edits applied (``make eco-edited-netlist``);
- a copy of release 2.1's ``6_final.odb`` with the same edits made in connectivity alone, without placement or
  routing changes. It was written for this run and is not part of the project; the ECO stage replaces it.

What the checks read
--------------------

Three checks used to compare the top with the release's RTL alone. They now take the ECO's inputs from variables
that ``ECO_CHECK_SETTINGS`` sets and that the release leaves at their defaults.

.. list-table::
   :header-rows: 1

   * - variable
     - release
     - ECO
     - read by
   * - ``REVISION_SOURCE``
     - rtl/top/register_file.sv
     - build/eco/src/rtl/top/register_file.sv
     - ``check-revision`` (``METAL_REVISION``), ``check-reset-known`` (``IDENTIFICATION`` and ``METAL_REVISION``)
   * - ``ECO_EDIT_LIST``
     - empty
     - eco/pulse_off.edits
     - ``check-top-floorplan`` (the taken spares) and the ECO side of the three planted cases
   * - ``SPARE_REFERENCE``
     - empty
     - release 2.1's final top
     - ``check-top-floorplan`` (each spare's master, place and orientation)

The reset bench now also reads ``TRIG_CONFIG`` after both resets, writes ``PULSE_OFF``, resets both domains again
and reads it once more. Every bit must read 0, so bit 4 fails as X or 1.

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - input
     - verdict
   * - ``check-revision``
     - release database and netlist, release source
     - ``PASS revision: four bits of revision 0``
   * - ``check-revision``
     - release database, patched source
     - ``FAIL revision: bit 0 is driven by sg13g2_tielo (u_regs/revision\[0\].u_tie/_3_), the source gives 1``
   * - ``check-revision``
     - edited netlist and database, patched source
     - ``PASS revision: four bits of revision 1``
   * - ``check-revision``
     - edited netlist, release source
     - ``FAIL revision: bit 0 is driven by sg13g2_tiehi``
   * - ``check-reset-known``
     - release final netlists, release source
     - ``RESET KNOWN PASS``, 621 cycles, ``TRIG_CONFIG`` 0 after both resets
   * - ``check-reset-known``
     - release final netlists, patched source
     - ``ID read gave 47540210, not 47540211``, ``RESET KNOWN FAIL``
   * - ``check-reset-known``
     - edited netlist, patched source
     - ``RESET KNOWN PASS``, ``TRIG_CONFIG`` reads 00000010 after the write and 0 after each reset
   * - ``check-reset-known``
     - edited netlist, release source
     - ``ID read gave 47540211, not 47540210``, ``RESET KNOWN FAIL``
   * - ``check-top-floorplan``
     - release final top, with and without the edit list
     - ``PASS``, 45 islands, 855 spare cells against the release, 8 taken
   * - ``check-top-floorplan``
     - edited database, with the edit list
     - ``PASS``
   * - ``check-top-floorplan``
     - edited database, without the edit list
     - ``FAIL``: 15 spare ties, 8 spare outputs and 7 spare islands faults, all on the 8 taken spares
   * - ``check-floorplan``
     - release final partition
     - ``PASS`` (the island rules that it shares are unchanged there)

Without the edit list the check reports the 8 taken spares and no other cell, so the stand-in holds the list's
edits and nothing more. Its dont_touch faults come from the stand-in, which clears the attribute on every cell that it
edits; the check requires it only of spares that are not taken.

Planted cases
-------------

``make eco-check-cases`` ran with the stand-ins as the ECO's results (55 s). Every fault was caught:

.. code-block:: text

   bit 0 moved from sg13g2_tiehi u_regs/revision\[0\].u_tie/_2_ to sg13g2_tielo u_regs/revision\[0\].u_tie/_3_
   FAIL revision: bit 0 is driven by sg13g2_tielo (u_regs/revision\[0\].u_tie/_3_), the source gives 1
   spare_island_21_flop0/RESET_B moved from net4198 to spare_island_21_tie_high_net
   TRIG_CONFIG after the first reset gave 000000X0, not 00000000 (bit 4 x, bits 3:0 0000)
   TRIG_CONFIG after the second reset gave 00000010, not 00000000 (bit 4 1, bits 3:0 0000)
   FAIL spare ties: spare_island_21_flop1/RESET_B is driven by u_regs/_696_/Y, not a sg13g2_tiehi of its island
   FAIL spare islands: spare_island_21_flop0 stands at 2112.88 1058.40 MX, released at 2102.88 1058.40 MX
   FAIL spare taken: spare_island_21_inv0/A is on no net

The island case caught the same three faults on release 2.1's final top with the edit list set. The release's own
cases still pass with the release settings: ``check-revision-case`` (four faults, and bit 0 moved onto its tiehi),
``check-reset-known-case`` (the cut sample reset) and ``check-top-floorplan-case``.

``scripts/apply_eco_edits.py`` failed, and wrote no netlist, on ten one-line edit lists: a wrong master, an unknown
instance, pin or net, a supply pin, a misspelt command, a new net on no pin, a pin without a connection to free, a
second driver on ``u_regs/_007_`` and a bit net left without its driver.

Not checked yet
---------------

Every ECO row above rests on the stand-ins. The same commands must be run again on the ECO's own database and
netlist once the ECO stage has written them: ``check-revision``, ``check-reset-known`` and ``check-top-floorplan``
through ``make signoff`` with ``ECO_CHECK_SETTINGS``, and ``make eco-check-cases``. In particular the places of the
taken spares, the supplies and partner distance of bit 0's ties, and the read path of the revision bit through the
routed ECO have been seen only on the release's unchanged placement.
