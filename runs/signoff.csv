name,figure,value
gemv_engine,bench_bits_per_weight,2.5403
gemv_engine,bench_lane_advance_pct,99.05
gemv_engine,bench_stream_bits_per_cycle,20.126
gemv_engine,bench_stream_credit_bits_per_cycle,32
gemv_engine,bench_stream_credit_cap_bits,128
gemv_engine,bench_workload_cycles,46523
gemv_engine,cell_area_um2,6016.42
gemv_engine,core_area_um2,16663.4
gemv_engine,die_area_um2,17891.4
gemv_engine,excepted_endpoints,2940
gemv_engine,exceptions,22
gemv_engine,hold_slack_ns,0.016198
gemv_engine,max_delays_ns,10.941
gemv_engine,period_ns,0.941
gemv_engine,power_mw,47.3654
gemv_engine,setup_slack_ns,0.07141
gemv_engine,synth_cells,29395
gemv_engine,timed_endpoints,33102
gemv_engine,wire_length_um,328105
gemv_engine_1g2,bench_bits_per_weight,2.5403
gemv_engine_1g2,bench_lane_advance_pct,99.05
gemv_engine_1g2,bench_stream_bits_per_cycle,20.126
gemv_engine_1g2,bench_stream_credit_bits_per_cycle,32
gemv_engine_1g2,bench_stream_credit_cap_bits,128
gemv_engine_1g2,bench_workload_cycles,46523
gemv_engine_1g2,cell_area_um2,6096.71
gemv_engine_1g2,core_area_um2,16663.4
gemv_engine_1g2,die_area_um2,17891.4
gemv_engine_1g2,excepted_endpoints,2940
gemv_engine_1g2,exceptions,22
gemv_engine_1g2,hold_slack_ns,0.017698
gemv_engine_1g2,max_delays_ns,10.833
gemv_engine_1g2,period_ns,0.833
gemv_engine_1g2,power_mw,53.7447
gemv_engine_1g2,setup_slack_ns,0.0652
gemv_engine_1g2,synth_cells,29987
gemv_engine_1g2,timed_endpoints,33102
gemv_engine_1g2,wire_length_um,333955
gemv_engine_lp,bench_bits_per_weight,2.5403
gemv_engine_lp,bench_lane_advance_pct,99.05
gemv_engine_lp,bench_stream_bits_per_cycle,20.126
gemv_engine_lp,bench_stream_credit_bits_per_cycle,32
gemv_engine_lp,bench_stream_credit_cap_bits,128
gemv_engine_lp,bench_workload_cycles,46523
gemv_engine_lp,cell_area_um2,6025.91
gemv_engine_lp,core_area_um2,16663.4
gemv_engine_lp,die_area_um2,17891.4
gemv_engine_lp,excepted_endpoints,2986
gemv_engine_lp,exceptions,22
gemv_engine_lp,hold_slack_ns,0.019878
gemv_engine_lp,max_delays_ns,10.941
gemv_engine_lp,period_ns,0.941
gemv_engine_lp,power_mw,45.2263
gemv_engine_lp,setup_slack_ns,0.068154
gemv_engine_lp,synth_cells,29744
gemv_engine_lp,timed_endpoints,33171
gemv_engine_lp,wire_length_um,342881
