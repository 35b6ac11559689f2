# CLOCKS
create_clock -name clk -period 8.695 [get_ports clk]
set_clock_uncertainty -setup 0.29 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# TEST CONTROLS
# The flow sets SCAN_FREE to leave both controls free, so that shift paths get hold repair
if {![info exists ::env(SCAN_FREE)] || !$::env(SCAN_FREE)} {
  # Functional operation: scan shift off
  set_case_analysis 0 [get_ports scan_en]
  # Functional operation: the registered reset drives the flops
  set_case_analysis 0 [get_ports test_mode]
}

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
# Timing views leave the clock driver out, because write_timing_model adds it to every arc
if {![info exists ::write_views] || !$::write_views} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports clk]
}
set_load 0.01 [all_outputs]
set_load 0.01 [all_inputs]

source /opt/signoff/sdc.tcl
set sample_outside [at_mean_arrival clk]

# WEST: BAND INPUTS
# The top adds its own wire to its 3.5 ns budget
set band_inputs [get_ports {band_valid band_data[*]}]
set_input_delay {*}$sample_outside -max 3.8 $band_inputs
set_input_delay {*}$sample_outside -min 0.0 $band_inputs

# TOP-SIDE INPUTS
set top_inputs [get_ports {rst_n band_index[*] depth_commit cfg_select cfg_write cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$sample_outside -max 4.5 $top_inputs
set_input_delay {*}$sample_outside -min 0.0 $top_inputs

# EAST: CONTRIBUTIONS AND READ DATA
set top_outputs [get_ports {cfg_rdata[*] fp_valid fp_data[*] lt_valid lt_data[*]}]
set_output_delay {*}$sample_outside -max 4.5 $top_outputs
set_output_delay {*}$sample_outside -min 0.0 $top_outputs

# SCAN PORTS
set_input_delay {*}$sample_outside -max 4.5 [get_ports {scan_in[*]}]
set_input_delay {*}$sample_outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$sample_outside -max 4.5 [get_ports {scan_out[*]}]
set_output_delay {*}$sample_outside -min 0.0 [get_ports {scan_out[*]}]
