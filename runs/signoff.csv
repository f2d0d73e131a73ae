name,figure,value
int_sink,bench_cycles,3733
int_sink,bench_mpps_per_pipe,524.2
int_sink,bench_workload_end_ns,3149.1
int_sink,bench_workload_start_ns,327.9
int_sink,cell_area_um2,4402.71
int_sink,core_area_um2,107984
int_sink,die_area_um2,107984
int_sink,excepted_endpoints,140
int_sink,exceptions,16
int_sink,hold_slack_ns,0.011534
int_sink,max_delays_ns,0.941
int_sink,period_ns,0.941
int_sink,power_mw,167.248
int_sink,setup_slack_ns,0.041121
int_sink,synth_cells,12146
int_sink,timed_endpoints,38876
int_sink,wire_length_um,457572
int_sink_eco1,bench_cycles,3733
int_sink_eco1,bench_mpps_per_pipe,524.2
int_sink_eco1,bench_workload_end_ns,3149.1
int_sink_eco1,bench_workload_start_ns,327.9
int_sink_eco1,cell_area_um2,4403.22
int_sink_eco1,core_area_um2,107984
int_sink_eco1,die_area_um2,107984
int_sink_eco1,eco_changed_cells,77
int_sink_eco1,eco_rerouted_nets,117
int_sink_eco1,excepted_endpoints,140
int_sink_eco1,exceptions,16
int_sink_eco1,hold_slack_ns,0.011534
int_sink_eco1,max_delays_ns,0.941
int_sink_eco1,period_ns,0.941
int_sink_eco1,power_mw,167.251
int_sink_eco1,setup_slack_ns,0.040063
int_sink_eco1,synth_cells,12131
int_sink_eco1,timed_endpoints,38882
int_sink_eco1,wire_length_um,457772
int_sink_eco2,bench_cycles,3733
int_sink_eco2,bench_mpps_per_pipe,524.2
int_sink_eco2,bench_workload_end_ns,3149.1
int_sink_eco2,bench_workload_start_ns,327.9
int_sink_eco2,cell_area_um2,4165.8
int_sink_eco2,core_area_um2,107984
int_sink_eco2,die_area_um2,107984
int_sink_eco2,excepted_endpoints,140
int_sink_eco2,exceptions,16
int_sink_eco2,hold_slack_ns,0.004184
int_sink_eco2,max_delays_ns,0.941
int_sink_eco2,period_ns,0.941
int_sink_eco2,power_mw,165.916
int_sink_eco2,setup_slack_ns,0.057777
int_sink_eco2,synth_cells,12131
int_sink_eco2,timed_endpoints,38904
int_sink_eco2,wire_length_um,451083
int_sink_eco3,bench_cycles,3733
int_sink_eco3,bench_mpps_per_pipe,524.2
int_sink_eco3,bench_workload_end_ns,3149.1
int_sink_eco3,bench_workload_start_ns,327.9
int_sink_eco3,cell_area_um2,4165.8
int_sink_eco3,core_area_um2,107984
int_sink_eco3,die_area_um2,107984
int_sink_eco3,excepted_endpoints,140
int_sink_eco3,exceptions,16
int_sink_eco3,hold_slack_ns,0.004184
int_sink_eco3,max_delays_ns,0.941
int_sink_eco3,period_ns,0.941
int_sink_eco3,power_mw,165.916
int_sink_eco3,setup_slack_ns,0.057777
int_sink_eco3,synth_cells,12123
int_sink_eco3,timed_endpoints,38904
int_sink_eco3,wire_length_um,451096
int_sink_r2,bench_cycles,3733
int_sink_r2,bench_mpps_per_pipe,524.2
int_sink_r2,bench_workload_end_ns,3149.1
int_sink_r2,bench_workload_start_ns,327.9
int_sink_r2,cell_area_um2,4192.52
int_sink_r2,core_area_um2,107984
int_sink_r2,die_area_um2,107984
int_sink_r2,excepted_endpoints,140
int_sink_r2,exceptions,16
int_sink_r2,hold_slack_ns,0.004149
int_sink_r2,max_delays_ns,0.941
int_sink_r2,period_ns,0.941
int_sink_r2,power_mw,166.777
int_sink_r2,setup_slack_ns,0.057242
int_sink_r2,synth_cells,12131
int_sink_r2,timed_endpoints,38889
int_sink_r2,wire_length_um,457618
int_sink_r21,bench_cycles,3733
int_sink_r21,bench_mpps_per_pipe,524.2
int_sink_r21,bench_workload_end_ns,3149.1
int_sink_r21,bench_workload_start_ns,327.9
int_sink_r21,cell_area_um2,4165.8
int_sink_r21,core_area_um2,107984
int_sink_r21,die_area_um2,107984
int_sink_r21,excepted_endpoints,140
int_sink_r21,exceptions,16
int_sink_r21,hold_slack_ns,0.004184
int_sink_r21,max_delays_ns,0.941
int_sink_r21,period_ns,0.941
int_sink_r21,power_mw,165.915
int_sink_r21,setup_slack_ns,0.057777
int_sink_r21,synth_cells,12131
int_sink_r21,timed_endpoints,38904
int_sink_r21,wire_length_um,451083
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
sink_pipe_eco2,bench_cycles,3733
sink_pipe_eco2,bench_mpps_per_pipe,524.2
sink_pipe_eco2,bench_workload_end_ns,3149.1
sink_pipe_eco2,bench_workload_start_ns,327.9
sink_pipe_eco2,cell_area_um2,6379.49
sink_pipe_eco2,core_area_um2,18025.1
sink_pipe_eco2,die_area_um2,18641.9
sink_pipe_eco2,excepted_endpoints,0
sink_pipe_eco2,exceptions,1
sink_pipe_eco2,hold_slack_ns,0.0091
sink_pipe_eco2,period_ns,0.941
sink_pipe_eco2,power_mw,32.7029
sink_pipe_eco2,setup_slack_ns,0.055723
sink_pipe_eco2,synth_cells,28637
sink_pipe_eco2,timed_endpoints,53451
sink_pipe_eco2,wire_length_um,243833
sink_pipe_r21,bench_cycles,3733
sink_pipe_r21,bench_mpps_per_pipe,524.2
sink_pipe_r21,bench_workload_end_ns,3149.1
sink_pipe_r21,bench_workload_start_ns,327.9
sink_pipe_r21,cell_area_um2,6379.49
sink_pipe_r21,core_area_um2,18025.1
sink_pipe_r21,die_area_um2,18641.9
sink_pipe_r21,excepted_endpoints,0
sink_pipe_r21,exceptions,1
sink_pipe_r21,hold_slack_ns,0.009145
sink_pipe_r21,period_ns,0.941
sink_pipe_r21,power_mw,32.7026
sink_pipe_r21,setup_slack_ns,0.055723
sink_pipe_r21,synth_cells,28580
sink_pipe_r21,timed_endpoints,53451
sink_pipe_r21,wire_length_um,243680
