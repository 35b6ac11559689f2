foreach library $::env(LIBERTY) {
  read_liberty $library
}
read_db $::env(PLACED_ODB)
set faults 0

# UNMATCHED NAMES
# A name that matches nothing is only a warning to the timer, so every warning while reading counts
utl::teeStringBegin
if {[catch {read_sdc $::env(SDC)} message]} {
  puts "FAIL: $::env(SDC) stops: $message"
  incr faults
}
set reading [utl::teeStringEnd]
foreach line [split $reading \n] {
  if {[regexp {\[(WARNING|ERROR) STA-[0-9]+\]} $line]} {
    puts "FAIL constraint: $line"
    incr faults
  }
}

# UNCONSTRAINED
utl::redirectStringBegin
check_setup -verbose
set setup [utl::redirectStringEnd]
set listed 0
foreach line [split $setup \n] {
  if {[regexp {^Warning: There (is|are) ([0-9]+) (.*)$} $line -> verb count what]} {
    puts "FAIL unconstrained: $count $what"
    incr faults
    set listed 0
  } elseif {[string trim $line] ne "" && [incr listed] <= 10} {
    puts $line
  }
}

if {$faults} {
  puts "FAIL: $faults constraint faults with [file tail $::env(SDC)] on [file tail $::env(PLACED_ODB)]"
  exit 1
}
puts "PASS: every endpoint is constrained, and every name in [file tail $::env(SDC)] matches, on [file tail $::env(PLACED_ODB)]"
