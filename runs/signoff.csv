name,figure,value
htf_tile,bench_frame_interval,5
htf_tile,bench_latency,24
htf_tile,bench_traffic_from_ns,2941.9
htf_tile,bench_traffic_to_ns,13101
htf_tile,cell_area_um2,830389
htf_tile,core_area_um2,1.30734e+06
htf_tile,die_area_um2,1.35677e+06
htf_tile,excepted_endpoints,648
htf_tile,exceptions,9
htf_tile,hold_slack_ns,0.056875
htf_tile,multicycles,8
htf_tile,period_ns,8.333
htf_tile,power_mw,32.9354
htf_tile,setup_slack_ns,0.031086
htf_tile,synth_cells,64622
htf_tile,timed_endpoints,18557
htf_tile,wire_length_um,3.25668e+06
nerite_htf,bench_frame_interval,5
nerite_htf,bench_latency,24
nerite_htf,bench_traffic_from_ns,2941.9
nerite_htf,bench_traffic_to_ns,13101
nerite_htf,cell_area_um2,727502
nerite_htf,core_area_um2,1.42036e+07
nerite_htf,die_area_um2,1.43639e+07
nerite_htf,excepted_endpoints,6030
nerite_htf,exceptions,19
nerite_htf,hold_slack_ns,0.052468
nerite_htf,max_delays_ns,48.333
nerite_htf,period_ns,8.333
nerite_htf,power_mw,194.81
nerite_htf,setup_slack_ns,0.05894
nerite_htf,synth_cells,27361
nerite_htf,timed_endpoints,29041
nerite_htf,wire_length_um,8.53673e+06
