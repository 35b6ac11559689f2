# BANK CLOCKS
# The bank clock pins leave the clock net, so that the tree builder does not balance them with the registers.
# Each pair gets its own early branch once the tree is built.
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set ::bank_clock_pins {}
foreach iterm [$clock_net getITerms] {
  if { [[[$iterm getInst] getMaster] getName] == "RM_IHPSG13_1P_512x64_c2_bm_bist" } {
    lappend ::bank_clock_pins $iterm
  }
}
foreach iterm $::bank_clock_pins {
  $iterm disconnect
}
utl::info FLW 40 "[llength $::bank_clock_pins] bank clock pins wait for their own branches"

# FENCES OFF DURING THE TREE
# The tree builder and the legalization that follows it know no fences, so a leaf buffer of a pair's registers
# would be pushed out of its channel. The fences are taken down here and made again after the tree.
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}
