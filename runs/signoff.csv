name,figure,value
fde,bench_blocks_in,101
fde,bench_blocks_out,101
fde,bench_dec_ready_low_pct,15.4
fde,bench_ff_latency_cycles,6
fde,bench_line_rate_msps,2166.9
fde,bench_solve_cycles,10453
fde,bench_symbols_in,45248
fde,bench_symbols_out,45248
fde,cell_area_um2,10743
fde,core_area_um2,26452.1
fde,die_area_um2,28217.5
fde,excepted_endpoints,170
fde,exceptions,11
fde,hold_slack_ns,0.008001
fde,max_delays_ns,0.889
fde,period_ns,0.889
fde,power_mw,80.0717
fde,setup_slack_ns,0.01519
fde,synth_cells,68616
fde,timed_endpoints,43930
fde,wire_length_um,582905
fde_eco1,bench_blocks_in,101
fde_eco1,bench_blocks_out,101
fde_eco1,bench_dec_ready_low_pct,15.4
fde_eco1,bench_ff_latency_cycles,6
fde_eco1,bench_line_rate_msps,2166.9
fde_eco1,bench_solve_cycles,10453
fde_eco1,bench_symbols_in,45248
fde_eco1,bench_symbols_out,45248
fde_eco1,cell_area_um2,10458
fde_eco1,core_area_um2,26452.1
fde_eco1,die_area_um2,28217.5
fde_eco1,excepted_endpoints,256
fde_eco1,exceptions,10
fde_eco1,hold_slack_ns,0.008004
fde_eco1,max_delays_ns,0.889
fde_eco1,period_ns,0.889
fde_eco1,power_mw,78.7508
fde_eco1,setup_slack_ns,0.017367
fde_eco1,synth_cells,68616
fde_eco1,timed_endpoints,43528
fde_eco1,wire_length_um,576021
fde_eco2,bench_blocks_in,101
fde_eco2,bench_blocks_out,101
fde_eco2,bench_dec_ready_low_pct,15.4
fde_eco2,bench_ff_latency_cycles,6
fde_eco2,bench_line_rate_msps,2166.9
fde_eco2,bench_solve_cycles,10453
fde_eco2,bench_symbols_in,45248
fde_eco2,bench_symbols_out,45248
fde_eco2,cell_area_um2,10743
fde_eco2,core_area_um2,26452.1
fde_eco2,die_area_um2,28217.5
fde_eco2,excepted_endpoints,175
fde_eco2,exceptions,11
fde_eco2,hold_slack_ns,0.007993
fde_eco2,max_delays_ns,0.889
fde_eco2,period_ns,0.889
fde_eco2,power_mw,80.0636
fde_eco2,setup_slack_ns,0.01519
fde_eco2,synth_cells,68793
fde_eco2,timed_endpoints,43940
fde_eco2,wire_length_um,583482
fde_eco3,bench_blocks_in,101
fde_eco3,bench_blocks_out,101
fde_eco3,bench_dec_ready_low_pct,15.4
fde_eco3,bench_ff_latency_cycles,6
fde_eco3,bench_line_rate_msps,2166.9
fde_eco3,bench_solve_cycles,10453
fde_eco3,bench_symbols_in,45248
fde_eco3,bench_symbols_out,45248
fde_eco3,cell_area_um2,10743
fde_eco3,core_area_um2,26452.1
fde_eco3,die_area_um2,28217.5
fde_eco3,excepted_endpoints,175
fde_eco3,exceptions,11
fde_eco3,hold_slack_ns,0.007993
fde_eco3,max_delays_ns,0.889
fde_eco3,period_ns,0.889
fde_eco3,power_mw,80.0636
fde_eco3,setup_slack_ns,0.01519
fde_eco3,synth_cells,68669
fde_eco3,timed_endpoints,43940
fde_eco3,wire_length_um,583501
fde_rehearsal,bench_blocks_in,101
fde_rehearsal,bench_blocks_out,101
fde_rehearsal,bench_dec_ready_low_pct,15.4
fde_rehearsal,bench_ff_latency_cycles,6
fde_rehearsal,bench_line_rate_msps,2166.9
fde_rehearsal,bench_solve_cycles,10453
fde_rehearsal,bench_symbols_in,45248
fde_rehearsal,bench_symbols_out,45248
fde_rehearsal,cell_area_um2,10743
fde_rehearsal,core_area_um2,26452.1
fde_rehearsal,die_area_um2,28217.5
fde_rehearsal,excepted_endpoints,170
fde_rehearsal,exceptions,11
fde_rehearsal,hold_slack_ns,0.007967
fde_rehearsal,max_delays_ns,0.889
fde_rehearsal,period_ns,0.889
fde_rehearsal,power_mw,80.0729
fde_rehearsal,setup_slack_ns,0.015193
fde_rehearsal,synth_cells,68616
fde_rehearsal,timed_endpoints,43930
fde_rehearsal,wire_length_um,583041
