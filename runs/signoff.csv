name,figure,value
sink_pipe,bench_cycles,3739
sink_pipe,bench_mpps_per_pipe,524.2
sink_pipe,bench_workload_end_ns,3155.6
sink_pipe,bench_workload_start_ns,334.5
sink_pipe,cell_area_um2,6279.61
sink_pipe,core_area_um2,18025.1
sink_pipe,die_area_um2,18641.9
sink_pipe,excepted_endpoints,0
sink_pipe,exceptions,1
sink_pipe,hold_slack_ns,0.011236
sink_pipe,period_ns,0.941
sink_pipe,power_mw,32.7576
sink_pipe,setup_slack_ns,0.073755
sink_pipe,synth_cells,28580
sink_pipe,timed_endpoints,53451
sink_pipe,wire_length_um,243020
