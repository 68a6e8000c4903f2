name,figure,value
oloron_atcam,bench_cycles_per_bucket,2.752
oloron_atcam,bench_min_buffer_margin,29
oloron_atcam,cell_area_um2,8142.06
oloron_atcam,core_area_um2,23149.7
oloron_atcam,die_area_um2,28401.7
oloron_atcam,excepted_endpoints,2228
oloron_atcam,exceptions,18
oloron_atcam,hold_slack_ns,0.001412
oloron_atcam,max_delays_ns,0.6
oloron_atcam,period_ns,0.6779
oloron_atcam,power_mw,208.459
oloron_atcam,setup_slack_ns,0.032308
oloron_atcam,synth_cells,42053
oloron_atcam,timed_endpoints,54682
oloron_atcam,wire_length_um,597280
oloron_atcam_eco1,bench_cycles_per_bucket,2.752
oloron_atcam_eco1,bench_min_buffer_margin,29
oloron_atcam_eco1,cell_area_um2,8270.27
oloron_atcam_eco1,core_area_um2,23149.7
oloron_atcam_eco1,die_area_um2,28401.7
oloron_atcam_eco1,excepted_endpoints,2228
oloron_atcam_eco1,exceptions,18
oloron_atcam_eco1,hold_slack_ns,0.006356
oloron_atcam_eco1,max_delays_ns,0.6
oloron_atcam_eco1,period_ns,0.6779
oloron_atcam_eco1,power_mw,208.684
oloron_atcam_eco1,setup_slack_ns,0.021146
oloron_atcam_eco1,synth_cells,43163
oloron_atcam_eco1,timed_endpoints,54682
oloron_atcam_eco1,wire_length_um,617197
oloron_atcam_s45,bench_cycles_per_bucket,2.752
oloron_atcam_s45,bench_min_buffer_margin,29
oloron_atcam_s45,cell_area_um2,8203.71
oloron_atcam_s45,core_area_um2,26695.6
oloron_atcam_s45,die_area_um2,28541.3
oloron_atcam_s45,excepted_endpoints,2228
oloron_atcam_s45,exceptions,18
oloron_atcam_s45,hold_slack_ns,0.003902
oloron_atcam_s45,max_delays_ns,0.6
oloron_atcam_s45,period_ns,0.6779
oloron_atcam_s45,power_mw,233.688
oloron_atcam_s45,setup_slack_ns,0.027417
oloron_atcam_s45,synth_cells,42114
oloron_atcam_s45,timed_endpoints,54762
oloron_atcam_s45,wire_length_um,628309
oloron_atcam_s451,bench_cycles_per_bucket,2.752
oloron_atcam_s451,bench_min_buffer_margin,29
oloron_atcam_s451,cell_area_um2,8336.9
oloron_atcam_s451,core_area_um2,26695.6
oloron_atcam_s451,die_area_um2,28541.3
oloron_atcam_s451,excepted_endpoints,2264
oloron_atcam_s451,exceptions,22
oloron_atcam_s451,hold_slack_ns,0.013289
oloron_atcam_s451,max_delays_ns,0.6
oloron_atcam_s451,period_ns,0.6779
oloron_atcam_s451,power_mw,233.966
oloron_atcam_s451,setup_slack_ns,0.016442
oloron_atcam_s451,synth_cells,42114
oloron_atcam_s451,timed_endpoints,54798
oloron_atcam_s451,wire_length_um,629099
oloron_atcam_s452,bench_cycles_per_bucket,2.752
oloron_atcam_s452,bench_min_buffer_margin,29
oloron_atcam_s452,cell_area_um2,8336.9
oloron_atcam_s452,core_area_um2,26695.6
oloron_atcam_s452,die_area_um2,28541.3
oloron_atcam_s452,excepted_endpoints,2264
oloron_atcam_s452,exceptions,22
oloron_atcam_s452,hold_slack_ns,0.013289
oloron_atcam_s452,max_delays_ns,0.6
oloron_atcam_s452,period_ns,0.6779
oloron_atcam_s452,power_mw,233.928
oloron_atcam_s452,setup_slack_ns,0.016442
oloron_atcam_s452,synth_cells,42861
oloron_atcam_s452,timed_endpoints,54798
oloron_atcam_s452,wire_length_um,629241
