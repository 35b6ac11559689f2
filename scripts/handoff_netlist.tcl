read_db $::env(DATABASE)

# Fill, decap and tap cells have no signal pin and stay out. Antenna diodes stay in, because they load their nets
# and the SPEF names their pins.
set removed {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals 0
    foreach terminal [$master getMTerms] {
      if { [$terminal getSigType] in {SIGNAL CLOCK ANALOG} } {
        incr signals
      }
    }
    if { $signals == 0 } {
      lappend removed [$master getName]
    }
  }
}
write_verilog -remove_cells $removed $::env(OUTPUT)
utl::info FLW 95 "$::env(OUTPUT): left out [llength $removed] masters without signal pins"
