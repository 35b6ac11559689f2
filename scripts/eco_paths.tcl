# Paths through the ECO's new nets and at the trigger ports, flat with every partition, for one corner.
# Environment: CORNER (slow, fast), BAND_OUT and TOP_OUT (sign-off output folders), PLATFORM_LIB.
set corner $::env(CORNER)
set lib_dir $::env(PLATFORM_LIB)
array set corner_names {slow slow_1p08V_125C fast fast_1p32V_m40C}
array set sram_corner_names {slow slow_1p08V_125C fast fast_1p32V_m55C}

# LIBRARIES AND NETLISTS
read_liberty $lib_dir/sg13g2_stdcell_$corner_names($corner).lib
read_liberty $lib_dir/RM_IHPSG13_2P_256x32_c2_bm_bist_$sram_corner_names($corner).lib
read_liberty $lib_dir/RM_IHPSG13_1P_512x64_c2_bm_bist_$sram_corner_names($corner).lib
read_verilog $::env(BAND_OUT)/layout/final.v
read_verilog $::env(TOP_OUT)/layout/final.v
link_design gaillardia_trg
read_spef $::env(TOP_OUT)/parasitics/$corner_names($corner).spef
foreach band {u_band0 u_band1 u_band2 u_band3} {
  read_spef -path $band $::env(BAND_OUT)/parasitics/$corner_names($corner).spef
}
set ::clock_tree_built 1
read_sdc constraints/gaillardia_trg.func.sdc

# NEW LOGIC
# The release has no such net, and its run gives the ports alone
set nets [get_nets -quiet eco_*]
foreach delay {max min} {
  if {[llength $nets] == 0} {
    puts "ECO PATHS $corner $delay new_logic none"
    continue
  }
  report_checks -path_delay $delay -through $nets -format full_clock_expanded -digits 3
  set path [lindex [find_timing_paths -path_delay $delay -through $nets] 0]
  puts "ECO PATHS $corner $delay new_logic [format %.3f [get_property $path slack]] [get_full_name [get_property $path endpoint]]"
}

# TRIGGER PORTS
foreach port {trig_pulse trig_sample[0] trig_sample[1]} {
  foreach delay {max min} {
    set path [lindex [find_timing_paths -path_delay $delay -to [get_ports $port]] 0]
    puts "ECO PATHS $corner $delay $port [format %.3f [get_property $path slack]]"
  }
}
report_checks -path_delay max -to [get_ports trig_pulse] -format full_clock_expanded -digits 3
