# Scan flops replace plain ones before the grid is built, since scan_replace crashes on IHP once the grid exists
set_dft_config -clock_mixing no_mix
scan_replace

set block [ord::get_db_block]
set scan_flops {}
set plain_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $master]} {
    lappend scan_flops $inst
  } elseif {[string match sg13g2_df* $master]} {
    lappend plain_flops $inst
  }
}
puts "Scan flops [llength $scan_flops], plain flops left [llength $plain_flops]"
if {[llength $plain_flops]} {
  utl::error FLW 10 "[llength $plain_flops] flops have no scan twin"
}

# SCAN ENABLE
# scan_replace leaves SCE and SCD open. Every SCE joins scan_en now, and SCD is stitched after global placement.
set scan_enable [[$block findBTerm scan_en] getNet]
foreach flop $scan_flops {
  [$flop findITerm SCE] connect $scan_enable
}
puts "Scan enable drives [llength [$scan_enable getITerms]] pins"
