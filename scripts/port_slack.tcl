# Worst setup and hold slack of the top's port paths on a stage database, with the stage's own SDC or with the
# top's SDC read afresh (PORT_FRESH_SDC = 1), as sign-off reads it
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(PORT_STAGE).odb $::env(PORT_STAGE).sdc
if { $::env(PORT_FRESH_SDC) } {
  set ::clock_tree_built 1
  source $::env(TOP_SDC)
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# PORT PATHS
set inputs [all_inputs -no_clocks]
foreach {kind args} {setup -max hold -min} {
  foreach {edge selection} [list input [list -from $inputs] output [list -to [all_outputs]]] {
    set paths [find_timing_paths {*}$selection -path_delay [string trimleft $args -] -sort_by_slack -group_path_count 1]
    if { [llength $paths] == 0 } {
      utl::error FLW 80 "No $edge path for $kind"
    }
    set path [lindex $paths 0]
    puts [format "PORT %s %s slack %.3f ns at %s" $edge $kind [get_property $path slack] \
      [get_full_name [get_property $path endpoint]]]
  }
}
