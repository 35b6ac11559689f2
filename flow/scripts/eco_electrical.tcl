source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_1_edit.odb eco_1_edit.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# NETS OF THE EDIT
set stream [open $::env(ECO_EDIT_NETS)]
set names [split [string trim [read $stream]] "\n"]
close $stream

# Fanout is counted here, since the library's limit of 8 holds whether or not the timing tool applies it
set max_fanout 8
set failures 0
set pins {}
foreach name $names {
  set net [[ord::get_db_block] findNet $name]
  if { $net == "NULL" } {
    continue
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if { [$iterm getSigType] != "POWER" && [$iterm getSigType] != "GROUND" } {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      if { [$iterm isInputSignal] } {
        incr loads
      }
    }
  }
  puts [format "ECO ELECTRICAL net %-40s fanout %d" $name $loads]
  if { $loads > $max_fanout } {
    puts "ECO ELECTRICAL FAIL: $name has fanout $loads, over $max_fanout"
    incr failures
  }
}

# LIMITS
set violations [sta::redirect_string_begin]
report_check_types -max_slew -max_capacitance -max_fanout -violators
set violations [sta::redirect_string_end]
foreach pin $pins {
  if { [string first $pin $violations] >= 0 } {
    puts "ECO ELECTRICAL FAIL: $pin is listed among the violators"
    incr failures
  }
}
puts "ECO ELECTRICAL: [llength $names] nets, [llength $pins] pins checked; violators anywhere in the design:"
puts $violations
if { $failures == 0 } {
  puts "ECO ELECTRICAL PASS: no limit broken on a pin of the edit"
} else {
  exit 1
}
