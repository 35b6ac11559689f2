# PULSE_OFF and metal revision 1 on release 2.1's routed top, in spare cells and revision ties alone.
# take: a cell the ECO uses, at its place with this master. net: a new net.
# connect: the pin leaves its net, if any, and joins the named one. disconnect: the pin leaves its net.
# join: a release net that gains pins keeps its wire and is reached on its segment nearest this pin. A net left
# with one pin by the cuts is routed again whole and needs none.

# REGISTER
# The spare flop keeps its clock leaf and its tied scan pins, so it stays off the chains. Its hold multiplexer
# loads held_wdata[4] in the cycle in which the TRIG_CONFIG clock gate is enabled.
take spare_island_21_flop0 sg13g2_sdfrbpq_1
take spare_island_21_inv0 sg13g2_inv_1
take spare_island_21_nand1 sg13g2_nand2_1
take spare_island_21_oai sg13g2_o21ai_1
net eco_pulse_off
net eco_pulse_off_n
net eco_pulse_off_load_n
net eco_pulse_off_next
join u_regs/_007_ u_regs/_696_ Y
join u_regs/net5972 u_regs/cfg_wdata\[4\]$_DFF_PN0_ D
join net4198 u_regs/bus_addr\[1\]$_DFF_PN0_ RESET_B
connect spare_island_21_nand1 A u_regs/_007_
connect spare_island_21_nand1 B u_regs/net5972
connect spare_island_21_nand1 Y eco_pulse_off_load_n
connect spare_island_21_oai A1 u_regs/_007_
connect spare_island_21_oai A2 eco_pulse_off_n
connect spare_island_21_oai B1 eco_pulse_off_load_n
connect spare_island_21_oai Y eco_pulse_off_next
connect spare_island_21_flop0 D eco_pulse_off_next
connect spare_island_21_flop0 RESET_B net4198
connect spare_island_21_flop0 Q eco_pulse_off
connect spare_island_21_inv0 A eco_pulse_off
connect spare_island_21_inv0 Y eco_pulse_off_n

# READ BACK
# Bit 4 of the TRIG_CONFIG word joins the other words' bit 4 ahead of the band multiplexer
take spare_island_21_aoi sg13g2_a21oi_1
take spare_island_21_inv1 sg13g2_inv_1
net eco_read_data4_n
net eco_read_data4
join u_regs/_250_ u_regs/_649_ A
connect spare_island_21_aoi A1 u_regs/_250_
connect spare_island_21_aoi A2 eco_pulse_off
connect spare_island_21_aoi B1 u_regs/_244_
connect spare_island_21_aoi Y eco_read_data4_n
connect spare_island_21_inv1 A eco_read_data4_n
connect spare_island_21_inv1 Y eco_read_data4
connect u_regs/_579_ A eco_read_data4

# FIRE INTO THE EAST OUTPUT REGISTERS
# cross_fire keeps its flop and the scan input of cross_sample[1]; its other loads take the gated fire
take spare_island_25_nand0 sg13g2_nand2_1
take spare_island_25_inv0 sg13g2_inv_1
net eco_fire_n
net eco_fire
connect spare_island_25_nand0 A u_east/cross_fire
connect spare_island_25_nand0 B eco_pulse_off_n
connect spare_island_25_nand0 Y eco_fire_n
connect spare_island_25_inv0 A eco_fire_n
connect spare_island_25_inv0 Y eco_fire
connect u_east/_19_ A eco_fire
connect u_east/_21_ B eco_fire
connect u_east/_27_ A eco_fire
connect u_east/trig_pulse$_DFF_PN0_ D eco_fire

# METAL REVISION 1
# Bit 0 takes the tie high beside its tie low, and the tie low takes the partner's open net
take u_regs/revision\[0\].u_tie/_2_ sg13g2_tiehi
connect u_regs/revision\[0\].u_tie/_2_ L_HI u_regs/metal_revision\[0\]
connect u_regs/revision\[0\].u_tie/_3_ L_LO u_regs/revision\[0\].u_tie/partner
