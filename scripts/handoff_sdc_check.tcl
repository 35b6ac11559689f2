set level $::env(LEVEL)
set mode $::env(MODE)
set sdc $::env(SDC)

# LIBRARIES AND NETLIST
source [file join [file dirname [info script]] handoff_libraries.tcl]
read_verilog $::env(NETLIST)
link_design $level

# HAND-OFF CONSTRAINTS
# Read before the parasitics, since a load set after read_spef is timed wrongly until the SPEF is read again
set failures 0
if { [catch { read_sdc $sdc } message] } {
  puts "FAIL: $sdc does not read: $message"
  exit 1
}
if { [llength [info commands at_mean_arrival]] > 0 || [llength [info commands mean_clock_arrival]] > 0 } {
  puts "FAIL: $sdc defined the sign-off clock arrival commands"
  incr failures
}
read_spef $::env(SPEF_DIR)/${level}_$corner.spef
puts "READ $sdc at $corner on $::env(NETLIST), SPEF $::env(SPEF_DIR)/${level}_$corner.spef"

# PORT PATHS
foreach side {max min} {
  report_checks -path_delay $side -from [all_inputs -no_clocks] -format end -group_path_count 3 -digits 3
  report_checks -path_delay $side -to [all_outputs] -format end -group_path_count 3 -digits 3
}

# UNCONSTRAINED ENDPOINTS
with_output_to_variable unconstrained { check_setup -verbose -unconstrained_endpoints }
set unconstrained [string trim $unconstrained]
if { $unconstrained ne "" } {
  puts "FAIL: unconstrained endpoints\n$unconstrained"
  incr failures
} else {
  puts "ENDPOINTS check_setup finds no unconstrained endpoint"
}

# EVERY PORT CONSTRAINED
# Each connected port that no case analysis holds needs a setup path, and a hold path wherever the sign-off form of
# the constraints has one. Both slacks must match the sign-off form at this corner: a looser one would pass a
# violation at integration, and a tighter one means the numbers were taken from another corner.
set stream [open $::env(WORK_DIR)/$level.$mode.$corner.measured]
set measured [dict get [read $stream] slacks]
close $stream
set ports 0
set held {}
set open {}
set excepted [dict create]
set worst [dict create]
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  set name [get_full_name $port]
  set pin [sta::get_port_pin_error port $port]
  set net [get_nets -quiet $name]
  if { [llength $net] == 0 || [llength [get_pins -quiet -of_objects $net]] == 0 } {
    lappend open $name
    continue
  }
  if { [get_property $port direction] eq "input" } {
    set value [sta::pin_case_logic_value $pin]
    if { $value eq "0" || $value eq "1" } {
      lappend held "$name=$value"
      continue
    }
    set through -from
  } else {
    set through -to
  }
  incr ports
  foreach side {max min} {
    set slack ""
    foreach path [find_timing_paths $through $port -path_delay $side] {
      set slack [get_property $path slack]
    }
    set signed_off [dict exists $measured $name $side]
    if { ![string is double -strict $slack] || abs($slack) > 1e6 } {
      if { $side eq "max" || $signed_off } {
        puts "FAIL unconstrained: $name has no $side path at $corner"
        incr failures
      } else {
        dict set excepted $name 1
      }
      continue
    }
    if { !$signed_off } {
      continue
    }
    set difference [expr { $slack - [dict get $measured $name $side] }]
    if { ![dict exists $worst $side] } {
      dict set worst $side [list $difference $name $difference $name]
    }
    lassign [dict get $worst $side] lowest lowest_port highest highest_port
    if { $difference < $lowest } {
      set lowest $difference
      set lowest_port $name
    }
    if { $difference > $highest } {
      set highest $difference
      set highest_port $name
    }
    dict set worst $side [list $lowest $lowest_port $highest $highest_port]
    if { $difference > 0.0005 } {
      puts [format "FAIL budget: %s %s slack at %s is %.4f ns looser than the sign-off constraints" $name $side $corner $difference]
      incr failures
    } elseif { $difference < -0.0005 } {
      puts [format "FAIL budget: %s %s slack at %s is %.4f ns tighter than the sign-off constraints" $name $side $corner [expr { -$difference }]]
      incr failures
    }
  }
}
puts "PORTS $ports constrained at $corner, held by case analysis: [expr { [llength $held] ? [join $held] : "none" }]"
puts "PORTS connected to no cell: [expr { [llength $open] ? [join $open] : "none" }]"
puts "PORTS without hold check in either form: [expr { [dict size $excepted] ? [join [dict keys $excepted]] : "none" }]"
foreach side {max min} {
  if { [dict exists $worst $side] } {
    lassign [dict get $worst $side] lowest lowest_port highest highest_port
    puts [format "SLACK %s/%s against the sign-off form: %+.4f ns (%s) to %+.4f ns (%s)" $corner $side $lowest $lowest_port $highest $highest_port]
  } else {
    puts "FAIL: no $side slack at $corner to compare with the sign-off form"
    incr failures
  }
}

# PARASITICS
# A driver without parasitics must have no load, as the clock tree's dummy loads and the unused inputs have none
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated 0
set loaded 0
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if { $name eq "" || [string match Found* $name] || [string match *unannotated* $name] } {
    continue
  }
  incr unannotated
  if { [llength [get_ports -quiet $name]] > 0 } {
    set net [get_nets -quiet $name]
  } else {
    set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
  }
  if { [llength $net] > 0 && [llength [get_pins -quiet -of_objects $net]] > 1 } {
    puts "FAIL parasitics: the net of $name has loads and no parasitics"
    incr loaded
    incr failures
  }
}
puts "PARASITICS $unannotated drivers without parasitics, $loaded of them with a load"

if { $failures > 0 || $ports == 0 } {
  puts "SDC READ-BACK FAIL: $level $mode $corner"
  exit 1
}
puts "SDC READ-BACK PASS: $level $mode $corner"
