name,figure,value
gaillardia_band,bench_acq_capacity_lines,4096
gaillardia_band,bench_cycles,11252
gaillardia_band,bench_readout_latency_cycles,4
gaillardia_band,bench_recon_latency_cycles,19
gaillardia_band,bench_stream_lines_per_kcycle,1000
gaillardia_band,bench_trigger_latency_cycles,12
gaillardia_band,cell_area_um2,474362
gaillardia_band,core_area_um2,964245
gaillardia_band,die_area_um2,998776
gaillardia_band,excepted_endpoints,0
gaillardia_band,exceptions,5
gaillardia_band,hold_slack_ns,0.008807
gaillardia_band,period_ns,8.695
gaillardia_band,power_mw,23.0985
gaillardia_band,setup_slack_ns,0.246075
gaillardia_band,synth_cells,32434
gaillardia_band,timed_endpoints,9822
gaillardia_band,wire_length_um,1.47526e+06
gaillardia_trg,bench_acq_capacity_lines,4096
gaillardia_trg,bench_cycles,11252
gaillardia_trg,bench_readout_latency_cycles,4
gaillardia_trg,bench_recon_latency_cycles,19
gaillardia_trg,bench_stream_lines_per_kcycle,1000
gaillardia_trg,bench_trigger_latency_cycles,12
gaillardia_trg,cell_area_um2,365660
gaillardia_trg,core_area_um2,7.17443e+06
gaillardia_trg,die_area_um2,7.22044e+06
gaillardia_trg,excepted_endpoints,690
gaillardia_trg,exceptions,18
gaillardia_trg,hold_slack_ns,0.093086
gaillardia_trg,max_delays_ns,68.695
gaillardia_trg,period_ns,8.695
gaillardia_trg,power_mw,119.829
gaillardia_trg,setup_slack_ns,0.797347
gaillardia_trg,synth_cells,9980
gaillardia_trg,timed_endpoints,13179
gaillardia_trg,wire_length_um,2.01074e+06
