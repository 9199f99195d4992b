name,figure,value
lanyard_ntb,bench_burst_end_ns,9731.86
lanyard_ntb,bench_burst_start_ns,7063.86
lanyard_ntb,bench_f2h_hit_latency,7
lanyard_ntb,bench_f2h_hit_rate,1
lanyard_ntb,bench_f2h_hit_rate_queued,1
lanyard_ntb,bench_f2h_inval_rate,0.9686
lanyard_ntb,bench_f2h_revisit_rate_fill_off,0.1344
lanyard_ntb,bench_f2h_revisit_rate_fill_on,1
lanyard_ntb,bench_h2f_hit_latency,7
lanyard_ntb,bench_h2f_hit_rate,1
lanyard_ntb,bench_h2f_hit_rate_queued,1
lanyard_ntb,bench_h2f_inval_rate,0.9686
lanyard_ntb,bench_h2f_revisit_rate_fill_off,0.1348
lanyard_ntb,bench_h2f_revisit_rate_fill_on,1
lanyard_ntb,bench_march_cycles,2577
lanyard_ntb,cell_area_um2,17433.6
lanyard_ntb,core_area_um2,29876.8
lanyard_ntb,die_area_um2,71990.4
lanyard_ntb,excepted_endpoints,17140
lanyard_ntb,exceptions,21
lanyard_ntb,hold_slack_ns,0.015594
lanyard_ntb,max_delays_ns,17.3335
lanyard_ntb,period_ns,0.6667
lanyard_ntb,power_mw,331.67
lanyard_ntb,setup_slack_ns,0.002681
lanyard_ntb,synth_cells,88337
lanyard_ntb,timed_endpoints,200574
lanyard_ntb,wire_length_um,1.29721e+06
