# FENCES OFF FROM GLOBAL ROUTING ON
# Repair at global routing puts its buffers where the wires are, channels included, and legalizes them at once
# with no hook between. The legalizer keeps every cell outside a group out of a fence of either kind (a hold
# buffer at a bank pin failed, DPL-0036), so the fences are removed here. Each pair's cells stay in their channel,
# since legalization only moves cells a few sites from where they stand.
set block [ord::get_db_block]
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

# LAYER ADJUSTMENTS
# Metal3 and Metal5 keep more of their tracks than the floorplan's settings give them, since the pin channels' ends
# and the wires over pair 2's banks overflowed there by one to three tracks a cell (51 overflows after five rounds
# at 0.5 and 0.15, 6 at 0.4 and 0.05)
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal5 0.05

# ANTENNAS AT THE PARTITION BOUNDARY
# Every partition pin reaches its antenna diode and its buffer on the pin's own layer (check-pin-layers), so the
# abstract's diffusion area at each pin is true and the router's antenna check reads the top's wires to a pin as
# they are. The top adds no diodes by distance at the partition edge: those that its own wires need come from the
# router's antenna repair and its 5% margin round after detailed routing (top_route_eco.tcl).
