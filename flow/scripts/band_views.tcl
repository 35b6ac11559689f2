# One corner a session, since a view written with several corners loaded gets the slow clock-to-output
set corner $::env(VIEW_CORNER)
set stage $::env(VIEW_SOURCE)
set results $::env(RESULTS_DIR)
set platform $::env(PLATFORM_DIR)

# LIBRARIES AND DATABASE
set conditions [dict create slow {1p08V_125C 1p08V_125C} typ {1p20V_25C 1p20V_25C} fast {1p32V_m40C 1p32V_m55C}]
lassign [dict get $conditions $corner] cell_condition sram_condition
read_liberty $platform/lib/sg13g2_stdcell_${corner}_$cell_condition.lib
read_liberty $platform/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_${corner}_$sram_condition.lib
read_db $results/$stage.odb
source $platform/setRC.tcl

# CONSTRAINTS
# Without the clock port's driver, which write_timing_model would add to every arc
set ::write_views 1
if {[scan $stage %d] >= 4} {
  set ::clock_tree_built 1
}
read_sdc $::env(PROJECT_ROOT)/constraints/gaillardia_band.func.sdc

# Scan enable is left free, so that scan_in and scan_en keep their shift arcs for the top's scan mode
unset_case_analysis [get_ports scan_en]

# PARASITICS
if {[file exists $results/$stage.spef]} {
  read_spef $results/$stage.spef
} else {
  estimate_parasitics -placement
}

# REGISTER LATENCY
# The top balances its own tree against the mean clock arrival at the partition's registers, midway between the
# early and late derates as sign-off measures it. The SRAM's early branch is no register and stays out.
set total 0.0
set count 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  if { [[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock] } {
    continue
  }
  set total [expr { $total + ([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2 }]
  incr count
}
set stream [open $results/gaillardia_band_$corner.latency w]
puts $stream [format %.4f [expr { $total / $count }]]
close $stream

# VIEWS
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name gaillardia_band_$corner $results/gaillardia_band_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $results/gaillardia_band.lef
}
