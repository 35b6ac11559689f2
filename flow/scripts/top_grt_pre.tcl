# FENCES FROM GLOBAL ROUTING ON
# Repair at global routing puts its buffers where the wires are, channels included, and legalizes them at once.
# The fences therefore admit other cells from here on, while each pair's own cells stay inside.
foreach region [[ord::get_db_block] getRegions] {
  $region setRegionType INCLUSIVE
}
