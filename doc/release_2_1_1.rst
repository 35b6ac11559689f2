Release 2.1.1: metal revision 1
===============================

Release 2.1.1 is release 2.1's base layers with a change in metal alone, made on release 2.1's routed top and built
from a clean checkout of commit dbf9622. Its patches, edit list and sign-off configuration are kept in
eco/release_2_1_1/ and run at that commit, where they lie in eco/, signoff/ and designs/. Release 2.2 carries
``PULSE_OFF`` in its RTL, so these notes describe parts that read 0x4754_0211 in ``ID``.


Release 2.1.1 adds ``TRIG_CONFIG.PULSE_OFF`` (doc/interface.rst, Trigger events) and reads 0x4754_0211 in ``ID``.
We make it on release 2.1's routed top in metal alone, as we would once the chip's front-end masks exist: the change
takes spare island cells and a revision tie that release 2.1 placed, and adds, removes, moves or resizes no cell,
fill and antenna diodes included.
rtl/ stays release 2.1's. The function change is the patch eco/pulse_off_rtl.patch, whose synthesis is the
reference for sign-off's equivalence check, and the layout change is the edit list eco/pulse_off.edits.
``make signoff`` builds release 2.1 and then the ECO (``make eco-layout``).

The patch gives the bit three places in the logic:

* The register. ``PULSE_OFF`` is loaded with the other ``TRIG_CONFIG`` bits, from ``held_wdata[4]`` through the
  register's clock gate. A spare flop keeps its ungated ``clk`` leaf, so its next state is
  ``en ? held_wdata[4] : pulse_off``, with ``en`` the clock gate's enable (``u_regs/_007_``), which the equivalence
  check proves equal to the gated register.
* The fire into the east output registers. ``trig_pulse`` takes ``cross_fire & !pulse_off``, and ``trig_sample``
  loads on the same gated fire. The gate lies ahead of the port registers, so the port paths stay as released
  (review row M1).
* The read-back. Bit 4 of the top value gains ``pulse_off`` when the word is ``TRIG_CONFIG``. The release's decode of
  that word (``u_regs/_250_``) already selects bits 3:0, and the new term joins the other words' bit 4
  (``u_regs/_244_``) ahead of the band multiplexer.

Mapping
~~~~~~~

The cones are a flop and eight gates, so we wrote them in the island's cell types by hand and put each gate in the
island nearest the release logic that it joins. Sign-off's equivalence check proves the mapped netlist against the
patched RTL's synthesis. Island 21 (2,102.88 / 1,058.40 um) lies beside the register file, and island 25
(2,315.52 / 1,319.22 um) 70 um north of the east output registers.

.. list-table:: Cells that the ECO takes
   :header-rows: 1

   * - function
     - cell
     - inputs
     - output
   * - register
     - ``spare_island_21_flop0`` (``sg13g2_sdfrbpq_1``)
     - ``D`` the multiplexer, ``RESET_B`` the reset leaf ``net4198``, ``CLK`` its leaf as placed, ``SCD`` and ``SCE``
       on their island tie
     - ``eco_pulse_off``
   * - register, inverted
     - ``spare_island_21_inv0``
     - ``eco_pulse_off``
     - ``eco_pulse_off_n``
   * - multiplexer, load term
     - ``spare_island_21_nand1``
     - ``u_regs/_007_``, ``u_regs/net5972`` (``held_wdata[4]`` after its buffer)
     - ``eco_pulse_off_load_n``
   * - multiplexer
     - ``spare_island_21_oai``: not ((A1 or A2) and B1)
     - ``u_regs/_007_``, ``eco_pulse_off_n``, ``eco_pulse_off_load_n``
     - ``eco_pulse_off_next``
   * - read-back term
     - ``spare_island_21_aoi``: not ((A1 and A2) or B1)
     - ``u_regs/_250_``, ``eco_pulse_off``, ``u_regs/_244_``
     - ``eco_read_data4_n``
   * - read-back
     - ``spare_island_21_inv1``
     - ``eco_read_data4_n``
     - ``eco_read_data4``, to ``u_regs/_579_`` A in place of ``u_regs/_244_``
   * - gated fire, inverted
     - ``spare_island_25_nand0``
     - ``u_east/cross_fire``, ``eco_pulse_off_n``
     - ``eco_fire_n``
   * - gated fire
     - ``spare_island_25_inv0``
     - ``eco_fire_n``
     - ``eco_fire``, to ``trig_pulse`` D and the three gates of ``trig_sample``'s hold (``u_east/_19_``, ``_21_``,
       ``_27_``) in place of ``cross_fire``
   * - ``ID`` bit 0
     - the partner tie ``u_regs/revision[0].u_tie/_2_`` (``sg13g2_tiehi``)
     - none
     - ``u_regs/metal_revision[0]``; the tie low takes the partner's open net, so the two ties swap roles

``cross_fire`` keeps its flop and its one other load, the scan input of ``cross_sample[1]``, so the chains shift as
released.
The register's scan pins stay on their island tie, so it stays off the chains. Joining a chain by metal would cut a
scan path and move its order, which the release's test patterns assume. The cost is coverage: the eight cells hold
52 of the top's 98,246 stuck-at fault sites (0.05%), and a pattern set that does not load ``PULSE_OFF`` by a
register write first cannot set the flop. The gates are observed through ``trig_pulse``, ``trig_sample`` and
``read_data[4]``, which are on the chains.

Every release net that the edit joins stays within the library's fanout limit of 8, since no repair may follow
(review row M4). ``make eco-electrical`` checks fanout, slew and capacitance of every touched pin on the edited
database with wires estimated from placement, before routing, and ``make eco-electrical-case`` shows it failing on
a ninth load on ``u_regs/net5972``.

.. list-table:: Release nets that the edit joins or cuts (fanout in release 2.1's database and after)
   :header-rows: 1

   * - net
     - fanout
     - layers in release 2.1
     - change
   * - ``u_regs/_007_``, clock gate enable of ``TRIG_CONFIG``
     - 1 to 3
     - Metal1 to Metal3
     - branch from its Metal3 near the driver ``u_regs/_696_``
   * - ``u_regs/net5972``, ``held_wdata[4]``
     - 7 to 8
     - Metal1 to Metal5
     - branch from its Metal2 near ``cfg_wdata[4]``
   * - ``net4198``, reset leaf of ``top_rst_n``
     - 5 to 6
     - Metal1 to Metal3
     - branch from its Metal3 near ``bus_addr[1]``
   * - ``u_regs/_250_``, ``TRIG_CONFIG`` read select
     - 5 to 6
     - Metal1 to Metal4
     - branch from its Metal3 near ``u_regs/_649_``
   * - ``u_regs/_244_``, bit 4 of the other words
     - 1 to 1
     - Metal1 to Metal3
     - ``u_regs/_579_`` A cut, the aoi joined; routed whole
   * - ``u_east/cross_fire``
     - 5 to 2
     - Metal1 to Metal3
     - four loads cut, the gated fire's nand joined; routed whole
   * - ``u_regs/metal_revision[0]``
     - 1 to 1
     - Metal1, Metal2
     - the tie low cut, the tie high joined; routed whole
   * - ``u_regs/revision[0].u_tie/partner``
     - 0 to 0
     - none
     - the tie high cut, the tie low joined
   * - tie nets of island 21, four tie lows and the tie high
     - 7 to 4, 2, 6 and 5; 2 to 1
     - Metal1 to Metal3
     - the taken inputs cut; the tie lows of the nand, the aoi and the flop routed whole
   * - tie nets of island 25, two tie lows
     - 7 to 5 and 6
     - Metal1 to Metal3
     - the taken inputs cut

Each branch lands on the net's own Metal2 or Metal3 segment nearest the pin that the edit list names (review row M2),
so no branch needs the higher layers that ``u_regs/net5972`` (up to Metal5) and ``u_regs/_250_`` (up to Metal4) use
elsewhere, and the ECO's wires stay on Metal1 to Metal3.

.. list-table:: Wire that the ECO adds (run ``top-eco-2``)
   :header-rows: 1

   * - net
     - routed
     - Metal2 / Metal3, um
   * - ``eco_pulse_off``
     - new
     - 4.6 / 15.8
   * - ``eco_pulse_off_n``, island 21 to island 25
     - new
     - 266.8 / 242.1
   * - ``eco_pulse_off_load_n``, ``eco_pulse_off_next``
     - new
     - 0.4 / 8.6, 2.5 / 12.5
   * - ``eco_read_data4_n``, ``eco_read_data4``
     - new
     - 0.8 / 9.1, 32.8 / 20.2
   * - ``eco_fire_n``, ``eco_fire``
     - new
     - 0.4 / 4.2, 93.7 / 36.8
   * - ``u_east/cross_fire``, ``u_regs/_244_``, ``u_regs/metal_revision[0]``
     - whole
     - 90.1 / 31.1, 25.2 / 42.2, 0.8 / 3.4
   * - three tie nets of island 21
     - whole
     - 9.6 / 91.2
   * - ``u_regs/_007_``, ``u_regs/net5972``, ``net4198``, ``u_regs/_250_``
     - branch
     - 10.1 / 82.4, 58.0 / 12.5, 17.7 / 10.0, 0.4 / 55.6

Routing
~~~~~~~

A pin that leaves a routed net takes with it every wire element that served it alone, vias on the pin included.
A net is routed again whole on Metal2 and Metal3 in two cases: where its remaining wire still crosses a pin that left
it on the layer above, so that no new wire could land there (``cross_fire`` and three tie nets, whose
placement-time routes run as chains over the inputs that they tie), and where the cuts leave it one pin
(``u_regs/_244_`` and ``u_regs/metal_revision[0]``). Every other touched net keeps its wires, and its new pins get a
branch that lands on a 1 um piece of the net's segment nearest the join pin, at least 1 um from the segment's ends.
Landing on a pin instead put a second via beside the net's own on the pin, which sign-off's routing check failed as
cut shorts and cut spacing (``top-eco-signoff-1``).

The router sees the ECO's 18 nets alone. In a scratch copy of the edited database every other net inside the
routing window (the ECO's pins with 60 um around them) becomes special, with its wires as special wires, so the
router keeps them as obstacles and changes none of them. A branch's own net keeps its other wires there too, under
another name, and the landing piece becomes a pin of the branch. The scratch copy goes to the router as DEF, since
the release database's stored pin access stops it, and the splice fails on any routed shape outside the window. The ECO routes on Metal2 and Metal3, with Metal1 allowed at the
spare pins, which the release left free for other nets' Metal2 to cross. The routed wires are copied into the edited
database and appended to the joined nets' wires, and the flow's final report and GDS merge take the result.
The antenna rule is met by routing alone: the ECO adds no diode.

.. list-table:: Spares left after the ECO
   :header-rows: 1

   * - island
     - taken
     - left
   * - 21
     - flop0, inv0, inv1, nand1, aoi, oai
     - flop1, nand0, nor0, nor1, xor, xnor, buffer, driver, ties
   * - 25
     - nand0, inv0
     - flop0, flop1, inv1, nand1, nor0, nor1, aoi, oai, xor, xnor, buffer, driver, ties
   * - the other 43
     - none
     - all 19 cells
