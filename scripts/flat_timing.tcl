# Flat timing of the top with every partition's own netlist and parasitics, for one mode and corner.
# Environment: MODE (func, scan_shift), CORNER (slow, fast), BAND_OUT and TOP_OUT (sign-off output folders),
# PLATFORM_LIB (the kit's Liberty folder), optional PERIOD_SCALE for the planted case.
set mode $::env(MODE)
set corner $::env(CORNER)
set lib_dir $::env(PLATFORM_LIB)
array set corner_names {slow slow_1p08V_125C fast fast_1p32V_m40C}
array set sram_corner_names {slow slow_1p08V_125C fast fast_1p32V_m55C}

# LIBRARIES
read_liberty $lib_dir/sg13g2_stdcell_$corner_names($corner).lib
read_liberty $lib_dir/RM_IHPSG13_2P_256x32_c2_bm_bist_$sram_corner_names($corner).lib
read_liberty $lib_dir/RM_IHPSG13_1P_512x64_c2_bm_bist_$sram_corner_names($corner).lib

# NETLISTS
read_verilog $::env(BAND_OUT)/layout/final.v
read_verilog $::env(TOP_OUT)/layout/final.v
link_design gaillardia_trg

# PARASITICS
read_spef $::env(TOP_OUT)/parasitics/$corner_names($corner).spef
foreach band {u_band0 u_band1 u_band2 u_band3} {
  read_spef -path $band $::env(BAND_OUT)/parasitics/$corner_names($corner).spef
}

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc constraints/gaillardia_trg.$mode.sdc
if {[info exists ::env(PERIOD_SCALE)]} {
  foreach clock [get_clocks *] {
    set period [get_property $clock period]
    create_clock -name [get_name $clock] -period [expr {$period * $::env(PERIOD_SCALE)}] [get_property $clock sources]
  }
  set_propagated_clock [all_clocks]
}

# REPORTS
report_checks -path_delay max -sort_by_slack -group_path_count 5 -format full_clock_expanded -digits 3
report_checks -path_delay min -sort_by_slack -group_path_count 5 -format full_clock_expanded -digits 3
set setup [worst_slack -max]
set hold [worst_slack -min]
puts "FLAT $mode $corner setup_slack_ns [format %.3f $setup] hold_slack_ns [format %.3f $hold]"
if {$setup < 0 || $hold < 0} {
  puts "FLAT TIMING FAIL"
  exit 1
}
puts "FLAT TIMING PASS"
