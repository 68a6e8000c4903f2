name,figure,value
oloron_atcam,bench_cycles_per_bucket,2.752
oloron_atcam,bench_min_buffer_margin,29
oloron_atcam,cell_area_um2,8357.68
oloron_atcam,core_area_um2,31204
oloron_atcam,die_area_um2,36973.9
oloron_atcam,excepted_endpoints,2228
oloron_atcam,exceptions,18
oloron_atcam,hold_slack_ns,0.005826
oloron_atcam,max_delays_ns,0.6
oloron_atcam,period_ns,0.6779
oloron_atcam,power_mw,208.267
oloron_atcam,setup_slack_ns,0.021716
oloron_atcam,synth_cells,42179
oloron_atcam,timed_endpoints,54394
oloron_atcam,wire_length_um,603018
