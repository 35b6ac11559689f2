# Scan flops replace plain ones before the grid is built, since scan_replace crashes on IHP once the grid exists
set_dft_config -clock_mixing no_mix
scan_replace

set scan_flops [get_cells -hierarchical -filter "ref_name =~ sg13g2_sdf*"]
set plain_flops [get_cells -hierarchical -filter "ref_name =~ sg13g2_df*"]
puts "Scan flops [llength $scan_flops], plain flops left [llength $plain_flops]"
