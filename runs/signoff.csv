name,figure,value
aff_port,bench_cycles,4336
aff_port,bench_release_flits_per_cycle,2
aff_port,bench_review_striped_w16_flits_per_cycle,2
aff_port,bench_review_striped_w32_flits_per_cycle,2
aff_port,bench_single_mb_flits_per_cycle_w16,0.8
aff_port,bench_single_mb_flits_per_cycle_w32,1
aff_port,bench_single_stream_flits_per_cycle_w10,0.5
aff_port,bench_single_stream_flits_per_cycle_w11,0.55
aff_port,bench_single_stream_flits_per_cycle_w12,0.6
aff_port,bench_single_stream_flits_per_cycle_w13,0.65
aff_port,bench_single_stream_flits_per_cycle_w14,0.7
aff_port,bench_single_stream_flits_per_cycle_w15,0.75
aff_port,bench_single_stream_flits_per_cycle_w16,0.8
aff_port,bench_single_stream_flits_per_cycle_w17,0.85
aff_port,bench_single_stream_flits_per_cycle_w18,0.9
aff_port,bench_single_stream_flits_per_cycle_w19,0.95
aff_port,bench_single_stream_flits_per_cycle_w20,1
aff_port,bench_single_stream_flits_per_cycle_w21,1
aff_port,bench_single_stream_flits_per_cycle_w22,1
aff_port,bench_single_stream_flits_per_cycle_w23,1
aff_port,bench_single_stream_flits_per_cycle_w24,1
aff_port,bench_single_stream_flits_per_cycle_w25,1
aff_port,bench_single_stream_flits_per_cycle_w26,1
aff_port,bench_single_stream_flits_per_cycle_w27,1
aff_port,bench_single_stream_flits_per_cycle_w28,1
aff_port,bench_single_stream_flits_per_cycle_w29,1
aff_port,bench_single_stream_flits_per_cycle_w30,1
aff_port,bench_single_stream_flits_per_cycle_w31,1
aff_port,bench_single_stream_flits_per_cycle_w32,1
aff_port,bench_single_stream_flits_per_cycle_w4,0.2
aff_port,bench_single_stream_flits_per_cycle_w5,0.25
aff_port,bench_single_stream_flits_per_cycle_w6,0.3
aff_port,bench_single_stream_flits_per_cycle_w7,0.35
aff_port,bench_single_stream_flits_per_cycle_w8,0.4
aff_port,bench_single_stream_flits_per_cycle_w9,0.45
aff_port,bench_steady_end_ns,3722.3
aff_port,bench_steady_start_ns,1500.3
aff_port,bench_streams_w16_interleaved_flits_per_cycle,2
aff_port,bench_streams_w16_sequential_flits_per_cycle,2
aff_port,bench_streams_w16_striped_flits_per_cycle,2
aff_port,bench_streams_w24_interleaved_flits_per_cycle,2
aff_port,bench_streams_w24_sequential_flits_per_cycle,2
aff_port,bench_streams_w24_striped_flits_per_cycle,2
aff_port,bench_streams_w32_interleaved_flits_per_cycle,2
aff_port,bench_streams_w32_sequential_flits_per_cycle,2
aff_port,bench_streams_w32_striped_flits_per_cycle,2
aff_port,cell_area_um2,2025.19
aff_port,core_area_um2,27231.5
aff_port,die_area_um2,27231.5
aff_port,excepted_endpoints,0
aff_port,exceptions,2
aff_port,hold_slack_ns,0.006041
aff_port,period_ns,0.8888
aff_port,power_mw,49.5927
aff_port,setup_slack_ns,0.041925
aff_port,synth_cells,8516
aff_port,timed_endpoints,18934
aff_port,wire_length_um,441423
aff_release,bench_cycles,4336
aff_release,bench_release_flits_per_cycle,2
aff_release,bench_review_striped_w16_flits_per_cycle,2
aff_release,bench_review_striped_w32_flits_per_cycle,2
aff_release,bench_single_mb_flits_per_cycle_w16,0.8
aff_release,bench_single_mb_flits_per_cycle_w32,1
aff_release,bench_single_stream_flits_per_cycle_w10,0.5
aff_release,bench_single_stream_flits_per_cycle_w11,0.55
aff_release,bench_single_stream_flits_per_cycle_w12,0.6
aff_release,bench_single_stream_flits_per_cycle_w13,0.65
aff_release,bench_single_stream_flits_per_cycle_w14,0.7
aff_release,bench_single_stream_flits_per_cycle_w15,0.75
aff_release,bench_single_stream_flits_per_cycle_w16,0.8
aff_release,bench_single_stream_flits_per_cycle_w17,0.85
aff_release,bench_single_stream_flits_per_cycle_w18,0.9
aff_release,bench_single_stream_flits_per_cycle_w19,0.95
aff_release,bench_single_stream_flits_per_cycle_w20,1
aff_release,bench_single_stream_flits_per_cycle_w21,1
aff_release,bench_single_stream_flits_per_cycle_w22,1
aff_release,bench_single_stream_flits_per_cycle_w23,1
aff_release,bench_single_stream_flits_per_cycle_w24,1
aff_release,bench_single_stream_flits_per_cycle_w25,1
aff_release,bench_single_stream_flits_per_cycle_w26,1
aff_release,bench_single_stream_flits_per_cycle_w27,1
aff_release,bench_single_stream_flits_per_cycle_w28,1
aff_release,bench_single_stream_flits_per_cycle_w29,1
aff_release,bench_single_stream_flits_per_cycle_w30,1
aff_release,bench_single_stream_flits_per_cycle_w31,1
aff_release,bench_single_stream_flits_per_cycle_w32,1
aff_release,bench_single_stream_flits_per_cycle_w4,0.2
aff_release,bench_single_stream_flits_per_cycle_w5,0.25
aff_release,bench_single_stream_flits_per_cycle_w6,0.3
aff_release,bench_single_stream_flits_per_cycle_w7,0.35
aff_release,bench_single_stream_flits_per_cycle_w8,0.4
aff_release,bench_single_stream_flits_per_cycle_w9,0.45
aff_release,bench_steady_end_ns,3722.3
aff_release,bench_steady_start_ns,1500.3
aff_release,bench_streams_w16_interleaved_flits_per_cycle,2
aff_release,bench_streams_w16_sequential_flits_per_cycle,2
aff_release,bench_streams_w16_striped_flits_per_cycle,2
aff_release,bench_streams_w24_interleaved_flits_per_cycle,2
aff_release,bench_streams_w24_sequential_flits_per_cycle,2
aff_release,bench_streams_w24_striped_flits_per_cycle,2
aff_release,bench_streams_w32_interleaved_flits_per_cycle,2
aff_release,bench_streams_w32_sequential_flits_per_cycle,2
aff_release,bench_streams_w32_striped_flits_per_cycle,2
aff_release,cell_area_um2,7969.56
aff_release,core_area_um2,15211.7
aff_release,die_area_um2,15211.7
aff_release,excepted_endpoints,0
aff_release,exceptions,2
aff_release,hold_slack_ns,0.009854
aff_release,period_ns,0.8888
aff_release,power_mw,34.2315
aff_release,setup_slack_ns,0.031528
aff_release,synth_cells,45807
aff_release,timed_endpoints,43632
aff_release,wire_length_um,542222
mrigal_aff,bench_cycles,4336
mrigal_aff,bench_release_flits_per_cycle,2
mrigal_aff,bench_review_striped_w16_flits_per_cycle,2
mrigal_aff,bench_review_striped_w32_flits_per_cycle,2
mrigal_aff,bench_single_mb_flits_per_cycle_w16,0.8
mrigal_aff,bench_single_mb_flits_per_cycle_w32,1
mrigal_aff,bench_single_stream_flits_per_cycle_w10,0.5
mrigal_aff,bench_single_stream_flits_per_cycle_w11,0.55
mrigal_aff,bench_single_stream_flits_per_cycle_w12,0.6
mrigal_aff,bench_single_stream_flits_per_cycle_w13,0.65
mrigal_aff,bench_single_stream_flits_per_cycle_w14,0.7
mrigal_aff,bench_single_stream_flits_per_cycle_w15,0.75
mrigal_aff,bench_single_stream_flits_per_cycle_w16,0.8
mrigal_aff,bench_single_stream_flits_per_cycle_w17,0.85
mrigal_aff,bench_single_stream_flits_per_cycle_w18,0.9
mrigal_aff,bench_single_stream_flits_per_cycle_w19,0.95
mrigal_aff,bench_single_stream_flits_per_cycle_w20,1
mrigal_aff,bench_single_stream_flits_per_cycle_w21,1
mrigal_aff,bench_single_stream_flits_per_cycle_w22,1
mrigal_aff,bench_single_stream_flits_per_cycle_w23,1
mrigal_aff,bench_single_stream_flits_per_cycle_w24,1
mrigal_aff,bench_single_stream_flits_per_cycle_w25,1
mrigal_aff,bench_single_stream_flits_per_cycle_w26,1
mrigal_aff,bench_single_stream_flits_per_cycle_w27,1
mrigal_aff,bench_single_stream_flits_per_cycle_w28,1
mrigal_aff,bench_single_stream_flits_per_cycle_w29,1
mrigal_aff,bench_single_stream_flits_per_cycle_w30,1
mrigal_aff,bench_single_stream_flits_per_cycle_w31,1
mrigal_aff,bench_single_stream_flits_per_cycle_w32,1
mrigal_aff,bench_single_stream_flits_per_cycle_w4,0.2
mrigal_aff,bench_single_stream_flits_per_cycle_w5,0.25
mrigal_aff,bench_single_stream_flits_per_cycle_w6,0.3
mrigal_aff,bench_single_stream_flits_per_cycle_w7,0.35
mrigal_aff,bench_single_stream_flits_per_cycle_w8,0.4
mrigal_aff,bench_single_stream_flits_per_cycle_w9,0.45
mrigal_aff,bench_steady_end_ns,3722.3
mrigal_aff,bench_steady_start_ns,1500.3
mrigal_aff,bench_streams_w16_interleaved_flits_per_cycle,2
mrigal_aff,bench_streams_w16_sequential_flits_per_cycle,2
mrigal_aff,bench_streams_w16_striped_flits_per_cycle,2
mrigal_aff,bench_streams_w24_interleaved_flits_per_cycle,2
mrigal_aff,bench_streams_w24_sequential_flits_per_cycle,2
mrigal_aff,bench_streams_w24_striped_flits_per_cycle,2
mrigal_aff,bench_streams_w32_interleaved_flits_per_cycle,2
mrigal_aff,bench_streams_w32_sequential_flits_per_cycle,2
mrigal_aff,bench_streams_w32_striped_flits_per_cycle,2
mrigal_aff,cell_area_um2,1986.66
mrigal_aff,core_area_um2,174919
mrigal_aff,die_area_um2,174919
mrigal_aff,excepted_endpoints,1556
mrigal_aff,exceptions,13
mrigal_aff,hold_slack_ns,0.005037
mrigal_aff,max_delays_ns,10.8888
mrigal_aff,period_ns,0.8888
mrigal_aff,power_mw,242.154
mrigal_aff,setup_slack_ns,0.105295
mrigal_aff,synth_cells,7759
mrigal_aff,timed_endpoints,23262
mrigal_aff,wire_length_um,250797
mrigal_aff_eco,bench_cycles,4337
mrigal_aff_eco,bench_release_flits_per_cycle,2
mrigal_aff_eco,bench_review_striped_w16_flits_per_cycle,2
mrigal_aff_eco,bench_review_striped_w32_flits_per_cycle,2
mrigal_aff_eco,bench_single_mb_flits_per_cycle_w16,0.76
mrigal_aff_eco,bench_single_mb_flits_per_cycle_w32,1
mrigal_aff_eco,bench_steady_end_ns,3719.8
mrigal_aff_eco,bench_steady_start_ns,1499.8
mrigal_aff_eco,bench_streams_w16_interleaved_flits_per_cycle,2
mrigal_aff_eco,bench_streams_w16_sequential_flits_per_cycle,2
mrigal_aff_eco,bench_streams_w16_striped_flits_per_cycle,2
mrigal_aff_eco,bench_streams_w24_interleaved_flits_per_cycle,2
mrigal_aff_eco,bench_streams_w24_sequential_flits_per_cycle,2
mrigal_aff_eco,bench_streams_w24_striped_flits_per_cycle,2
mrigal_aff_eco,bench_streams_w32_interleaved_flits_per_cycle,2
mrigal_aff_eco,bench_streams_w32_sequential_flits_per_cycle,2
mrigal_aff_eco,bench_streams_w32_striped_flits_per_cycle,2
mrigal_aff_eco,cell_area_um2,2087.3
mrigal_aff_eco,core_area_um2,174919
mrigal_aff_eco,die_area_um2,174919
mrigal_aff_eco,excepted_endpoints,1556
mrigal_aff_eco,exceptions,13
mrigal_aff_eco,hold_slack_ns,0.008777
mrigal_aff_eco,max_delays_ns,10.8888
mrigal_aff_eco,period_ns,0.8888
mrigal_aff_eco,power_mw,238.345
mrigal_aff_eco,setup_slack_ns,0.056412
mrigal_aff_eco,synth_cells,7745
mrigal_aff_eco,timed_endpoints,23262
mrigal_aff_eco,wire_length_um,301744
