# CLOCKS
create_clock -name clk -period 8.695 [get_ports clk]
create_clock -name pclk -period 20.0 [get_ports pclk]
set_clock_uncertainty -setup 0.29 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# TEST CONTROLS
# The flow sets SCAN_FREE to leave both controls free, so that shift paths get hold repair
if {![info exists ::env(SCAN_FREE)] || !$::env(SCAN_FREE)} {
  # Functional operation: scan shift off
  set_case_analysis 0 [get_ports scan_en]
  # Functional operation: reset synchronizers in use
  set_case_analysis 0 [get_ports test_mode]
}

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
# Timing views leave the clock drivers out, because write_timing_model adds them to every arc
if {![info exists ::write_views] || !$::write_views} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {clk pclk}]
}
set_load 0.01 [all_outputs]
set_load 0.01 [all_inputs]

source /opt/signoff/sdc.tcl
set sample_outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival pclk]

# WEST: BAND INPUTS
set band_inputs [get_ports band*]
set_input_delay {*}$sample_outside -max 3.5 $band_inputs
set_input_delay {*}$sample_outside -min 0.0 $band_inputs

# EAST: RECONSTRUCTED STREAM AND TRIGGER
set east_outputs [get_ports {out_* trig_*}]
set_output_delay {*}$sample_outside -max 3.9 $east_outputs
set_output_delay {*}$sample_outside -min 0.0 $east_outputs

# NORTH: READOUT PORT
set_input_delay {*}$sample_outside -max 4.3 [get_ports rd_ready]
set_input_delay {*}$sample_outside -min 0.0 [get_ports rd_ready]
set_output_delay {*}$sample_outside -max 4.3 [get_ports {rd_valid rd_data[*]}]
set_output_delay {*}$sample_outside -min 0.0 [get_ports {rd_valid rd_data[*]}]

# SOUTH: APB
set apb_inputs [get_ports {psel penable pwrite paddr[*] pwdata[*]}]
set apb_outputs [get_ports {prdata[*] pready pslverr}]
set_input_delay {*}$apb_outside -max 11.0 $apb_inputs
set_input_delay {*}$apb_outside -min 0.0 $apb_inputs
set_output_delay {*}$apb_outside -max 11.0 $apb_outputs
set_output_delay {*}$apb_outside -min 0.0 $apb_outputs

# SOUTH: SCAN PORTS
# Chains 0 to 18 hold clk flops and chain 19 the pclk flops
set sample_scan_in {}
set sample_scan_out {}
for {set chain 0} {$chain < 19} {incr chain} {
  lappend sample_scan_in [get_ports "scan_in\[$chain\]"]
  lappend sample_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$sample_outside -max 4.5 $sample_scan_in
set_input_delay {*}$sample_outside -min 0.0 $sample_scan_in
set_output_delay {*}$sample_outside -max 4.5 $sample_scan_out
set_output_delay {*}$sample_outside -min 0.0 $sample_scan_out
set_input_delay {*}$apb_outside -max 4.5 [get_ports {scan_in[19]}]
set_input_delay {*}$apb_outside -min 0.0 [get_ports {scan_in[19]}]
set_output_delay {*}$apb_outside -max 4.5 [get_ports {scan_out[19]}]
set_output_delay {*}$apb_outside -min 0.0 [get_ports {scan_out[19]}]

# RESETS
# rst_n asserts asynchronously and releases through its synchronizer, so only its wire to the first stages is bounded
set_max_delay 8.695 -ignore_clock_latency -from [get_ports rst_n]
# rst_n has no hold relation to clk
set_false_path -hold -from [get_ports rst_n]
# presetn asserts asynchronously and releases through its synchronizer, so only its wire to the first stages is bounded
set_max_delay 20.0 -ignore_clock_latency -from [get_ports presetn]
# presetn has no hold relation to pclk
set_false_path -hold -from [get_ports presetn]

# APB HANDSHAKE
# The request and acknowledge cross through two-flop synchronizers, and the address, data and read data stay stable while
# the request is up. One sample period bounds their skew against the synchronizer's two edges.
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# Acknowledge, read data and the sample-domain ready flag, bounded as above
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# The clocks have no phase relation, so hold across the handshake has no meaning
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# Hold has no meaning in this direction either
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
