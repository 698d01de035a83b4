name,figure,value
aff_port,bench_cycles,4337
aff_port,bench_release_flits_per_cycle,2
aff_port,bench_review_striped_w16_flits_per_cycle,2
aff_port,bench_review_striped_w32_flits_per_cycle,2
aff_port,bench_single_mb_flits_per_cycle_w16,0.76
aff_port,bench_single_mb_flits_per_cycle_w32,1
aff_port,bench_steady_end_ns,3719.8
aff_port,bench_steady_start_ns,1499.8
aff_port,bench_streams_w16_interleaved_flits_per_cycle,2
aff_port,bench_streams_w16_sequential_flits_per_cycle,2
aff_port,bench_streams_w16_striped_flits_per_cycle,2
aff_port,bench_streams_w24_interleaved_flits_per_cycle,2
aff_port,bench_streams_w24_sequential_flits_per_cycle,2
aff_port,bench_streams_w24_striped_flits_per_cycle,2
aff_port,bench_streams_w32_interleaved_flits_per_cycle,2
aff_port,bench_streams_w32_sequential_flits_per_cycle,2
aff_port,bench_streams_w32_striped_flits_per_cycle,2
aff_port,cell_area_um2,1976.33
aff_port,core_area_um2,27231.5
aff_port,die_area_um2,27231.5
aff_port,excepted_endpoints,0
aff_port,exceptions,2
aff_port,hold_slack_ns,0.009286
aff_port,period_ns,0.8888
aff_port,power_mw,48.5043
aff_port,setup_slack_ns,0.019736
aff_port,synth_cells,8510
aff_port,timed_endpoints,18934
aff_port,wire_length_um,395199
aff_release,bench_cycles,4337
aff_release,bench_release_flits_per_cycle,2
aff_release,bench_review_striped_w16_flits_per_cycle,2
aff_release,bench_review_striped_w32_flits_per_cycle,2
aff_release,bench_single_mb_flits_per_cycle_w16,0.76
aff_release,bench_single_mb_flits_per_cycle_w32,1
aff_release,bench_steady_end_ns,3719.8
aff_release,bench_steady_start_ns,1499.8
aff_release,bench_streams_w16_interleaved_flits_per_cycle,2
aff_release,bench_streams_w16_sequential_flits_per_cycle,2
aff_release,bench_streams_w16_striped_flits_per_cycle,2
aff_release,bench_streams_w24_interleaved_flits_per_cycle,2
aff_release,bench_streams_w24_sequential_flits_per_cycle,2
aff_release,bench_streams_w24_striped_flits_per_cycle,2
aff_release,bench_streams_w32_interleaved_flits_per_cycle,2
aff_release,bench_streams_w32_sequential_flits_per_cycle,2
aff_release,bench_streams_w32_striped_flits_per_cycle,2
aff_release,cell_area_um2,7895.26
aff_release,core_area_um2,15211.7
aff_release,die_area_um2,15211.7
aff_release,excepted_endpoints,0
aff_release,exceptions,2
aff_release,hold_slack_ns,0.009734
aff_release,period_ns,0.8888
aff_release,power_mw,33.9424
aff_release,setup_slack_ns,0.03176
aff_release,synth_cells,45727
aff_release,timed_endpoints,42608
aff_release,wire_length_um,541548
mrigal_aff,bench_cycles,4337
mrigal_aff,bench_release_flits_per_cycle,2
mrigal_aff,bench_review_striped_w16_flits_per_cycle,2
mrigal_aff,bench_review_striped_w32_flits_per_cycle,2
mrigal_aff,bench_single_mb_flits_per_cycle_w16,0.76
mrigal_aff,bench_single_mb_flits_per_cycle_w32,1
mrigal_aff,bench_steady_end_ns,3719.8
mrigal_aff,bench_steady_start_ns,1499.8
mrigal_aff,bench_streams_w16_interleaved_flits_per_cycle,2
mrigal_aff,bench_streams_w16_sequential_flits_per_cycle,2
mrigal_aff,bench_streams_w16_striped_flits_per_cycle,2
mrigal_aff,bench_streams_w24_interleaved_flits_per_cycle,2
mrigal_aff,bench_streams_w24_sequential_flits_per_cycle,2
mrigal_aff,bench_streams_w24_striped_flits_per_cycle,2
mrigal_aff,bench_streams_w32_interleaved_flits_per_cycle,2
mrigal_aff,bench_streams_w32_sequential_flits_per_cycle,2
mrigal_aff,bench_streams_w32_striped_flits_per_cycle,2
mrigal_aff,cell_area_um2,1851.6
mrigal_aff,core_area_um2,174919
mrigal_aff,die_area_um2,174919
mrigal_aff,excepted_endpoints,1044
mrigal_aff,exceptions,13
mrigal_aff,hold_slack_ns,0.008785
mrigal_aff,max_delays_ns,10.8888
mrigal_aff,period_ns,0.8888
mrigal_aff,power_mw,237.329
mrigal_aff,setup_slack_ns,0.115143
mrigal_aff,synth_cells,6281
mrigal_aff,timed_endpoints,21710
mrigal_aff,wire_length_um,244274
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
