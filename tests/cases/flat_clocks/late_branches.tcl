# The wire to one SRAM clock pin takes 2 ns, and in the flat run the wires into u_band2's clock loads take 1 ns
proc driver_of {pin} {
  sta::net_driver_pins [get_nets -of_objects $pin]
}

set prefix [expr {[llength [get_cells -quiet u_band2]] ? "u_band2/" : ""}]
set sram_clock [get_pins ${prefix}u_fifo/u_memory/u_macro/A_CLK]
set_assigned_delay -net -from [driver_of $sram_clock] -to $sram_clock 2.0

if {$prefix ne ""} {
  foreach load [get_fanout -from [get_pins u_band2/clk] -flat -pin_levels 1] {
    if {[get_property $load direction] ne "input" || ![string match u_band2/* [get_full_name $load]]} continue
    set_assigned_delay -net -from [driver_of $load] -to $load 1.0
  }
}
