set corner $::env(CORNER)
set lib_dir $::env(PLATFORM_LIB)
array set corner_names {slow slow_1p08V_125C fast fast_1p32V_m40C}
array set sram_corner_names {slow slow_1p08V_125C fast fast_1p32V_m55C}
array set advance_limits {slow 0.85 fast 0.35}
set balance_limit 0.5
set faults 0

proc fail {target message} {
  global faults
  incr faults
  puts "FAIL $target: $message"
}

proc need {path} {
  if {![file exists $path]} {
    puts "FAIL: $path does not exist"
    puts "FLAT CLOCKS FAIL"
    exit 1
  }
  return $path
}

# LIBRARIES
read_liberty [need $lib_dir/sg13g2_stdcell_$corner_names($corner).lib]
read_liberty [need $lib_dir/RM_IHPSG13_2P_256x32_c2_bm_bist_$sram_corner_names($corner).lib]
read_liberty [need $lib_dir/RM_IHPSG13_1P_512x64_c2_bm_bist_$sram_corner_names($corner).lib]

# NETLISTS AND PARASITICS
# Without a top netlist the partition is timed alone, from its own clock pin
set flat [expr {[info exists ::env(TOP_NETLIST)] && $::env(TOP_NETLIST) ne ""}]
read_verilog [need $::env(BAND_NETLIST)]
if {$flat} {
  read_verilog [need $::env(TOP_NETLIST)]
  link_design gaillardia_trg
  read_spef [need $::env(TOP_SPEF)]
  foreach band {u_band0 u_band1 u_band2 u_band3} {
    read_spef -path $band [need $::env(BAND_SPEF)]
  }
} else {
  link_design gaillardia_band
  read_spef [need $::env(BAND_SPEF)]
}

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc [need constraints/[expr {$flat ? "gaillardia_trg" : "gaillardia_band"}].func.sdc]
if {[info exists ::env(CASE_SCRIPT)] && $::env(CASE_SCRIPT) ne ""} {
  source [need $::env(CASE_SCRIPT)]
}

# CLOCK ARRIVALS
# Each pin's arrival is taken midway between the early and late derates, as sign-off measures it
proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
    return ""
  }
  expr {($early + $late) / 2.0}
}

# A pin belongs to its partition, or to the top
proc level_of {name} {
  global flat
  if {!$flat} {
    return partition
  }
  if {[regexp {^(u_band\d)/} $name -> band]} {
    return $band
  }
  return top
}

set groups [dict create]
set macro_pins {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  set name [get_full_name $pin]
  set cell [get_cells -of_objects $pin]
  set time [arrival $pin]
  if {$time eq ""} {
    fail arrival "no clock arrival at $name"
    continue
  }
  if {[string match RM_IHPSG13_* [get_property $cell ref_name]]} {
    lappend macro_pins [list $name $time]
    continue
  }
  dict lappend groups [level_of $name] $time
}

proc summary {times} {
  set count [llength $times]
  set mean [expr {[tcl::mathop::+ {*}$times] / $count}]
  list $count [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]
}

# REGISTERS
set means [dict create]
foreach group [expr {$flat ? {top u_band0 u_band1 u_band2 u_band3} : {partition}}] {
  if {![dict exists $groups $group]} {
    fail arrival "no clk register in $group"
    continue
  }
  lassign [summary [dict get $groups $group]] count minimum mean maximum
  dict set means $group $mean
  puts [format "CLOCK %s registers %s count %d min_ns %.3f mean_ns %.3f max_ns %.3f spread_ns %.3f" \
    $corner $group $count $minimum $mean $maximum [expr {$maximum - $minimum}]]
}

# BALANCE
# The top's tree is balanced against the partition's latency, so each partition's registers meet the top's
if {$flat && [dict exists $means top]} {
  foreach band {u_band0 u_band1 u_band2 u_band3} {
    if {![dict exists $means $band]} continue
    set offset [expr {[dict get $means $band] - [dict get $means top]}]
    puts [format "CLOCK %s balance %s offset_ns %+.3f" $corner $band $offset]
    if {abs($offset) > $balance_limit} {
      fail balance [format "%s register mean lies %+.3f ns from the top's, limit %.1f ns" $band $offset $balance_limit]
    }
  }
}

# SRAM ADVANCE
# Each SRAM is clocked ahead of its own level's registers: a partition's SRAM against its partition's registers,
# the banks against the top's
set expected [expr {$flat ? 4 * 2 + 8 : 2}]
if {[llength $macro_pins] != $expected} {
  fail advance "found [llength $macro_pins] SRAM clock pins on clk, expected $expected"
}
foreach entry [lsort -index 0 -dictionary $macro_pins] {
  lassign $entry name time
  set group [level_of $name]
  if {![dict exists $means $group]} continue
  set advance [expr {[dict get $means $group] - $time}]
  puts [format "CLOCK %s sram %s arrival_ns %.3f advance_ns %.3f" $corner $name $time $advance]
  if {$advance < $advance_limits($corner)} {
    fail advance [format "%s is clocked %.3f ns ahead of the %s register mean, at least %.2f ns at %s" \
      $name $advance $group $advance_limits($corner) $corner]
  }
}

if {$faults} {
  puts "FLAT CLOCKS FAIL"
  exit 1
}
puts "FLAT CLOCKS PASS"
