name,figure,value
ofe,bench_frame_cycles,132236
ofe,bench_workload_from_ns,702
ofe,bench_workload_to_ns,3.30645e+06
ofe,cell_area_um2,532102
ofe,core_area_um2,7.79157e+06
ofe,die_area_um2,7.84985e+06
ofe,excepted_endpoints,64
ofe,exceptions,16
ofe,hold_slack_ns,0.075976
ofe,max_delays_ns,12.5
ofe,period_ns,12.5
ofe,power_mw,196.184
ofe,setup_slack_ns,1.67571
ofe,synth_cells,32973
ofe,timed_endpoints,47854
ofe,wire_length_um,3.24932e+06
ofe_eco,bench_frame_cycles,132236
ofe_eco,bench_workload_from_ns,702
ofe_eco,bench_workload_to_ns,3.30645e+06
ofe_eco,cell_area_um2,532102
ofe_eco,core_area_um2,7.79157e+06
ofe_eco,die_area_um2,7.84985e+06
ofe_eco,excepted_endpoints,64
ofe_eco,exceptions,16
ofe_eco,hold_slack_ns,0.075976
ofe_eco,max_delays_ns,12.5
ofe_eco,period_ns,12.5
ofe_eco,power_mw,196.18
ofe_eco,setup_slack_ns,1.67571
ofe_eco,synth_cells,32956
ofe_eco,timed_endpoints,47864
ofe_eco,wire_length_um,3.25169e+06
ofe_rev3,bench_frame_cycles,132236
ofe_rev3,bench_workload_from_ns,702
ofe_rev3,bench_workload_to_ns,3.30645e+06
ofe_rev3,cell_area_um2,532102
ofe_rev3,core_area_um2,7.79157e+06
ofe_rev3,die_area_um2,7.84985e+06
ofe_rev3,excepted_endpoints,64
ofe_rev3,exceptions,16
ofe_rev3,hold_slack_ns,0.075976
ofe_rev3,max_delays_ns,12.5
ofe_rev3,period_ns,12.5
ofe_rev3,power_mw,196.18
ofe_rev3,setup_slack_ns,1.67571
ofe_rev3,synth_cells,32956
ofe_rev3,timed_endpoints,47864
ofe_rev3,wire_length_um,3.25169e+06
ofe_rev4,bench_frame_cycles,132236
ofe_rev4,bench_workload_from_ns,702
ofe_rev4,bench_workload_to_ns,3.30645e+06
ofe_rev4,cell_area_um2,551471
ofe_rev4,core_area_um2,7.79157e+06
ofe_rev4,die_area_um2,7.84985e+06
ofe_rev4,excepted_endpoints,64
ofe_rev4,exceptions,16
ofe_rev4,hold_slack_ns,0.106166
ofe_rev4,max_delays_ns,12.5
ofe_rev4,period_ns,12.5
ofe_rev4,power_mw,197.755
ofe_rev4,setup_slack_ns,1.41223
ofe_rev4,synth_cells,32956
ofe_rev4,timed_endpoints,47864
ofe_rev4,wire_length_um,3.29258e+06
ofe_rev5,bench_frame_cycles,132236
ofe_rev5,bench_workload_from_ns,702
ofe_rev5,bench_workload_to_ns,3.30645e+06
ofe_rev5,cell_area_um2,552155
ofe_rev5,core_area_um2,7.79157e+06
ofe_rev5,die_area_um2,7.84985e+06
ofe_rev5,excepted_endpoints,64
ofe_rev5,exceptions,16
ofe_rev5,hold_slack_ns,0.106166
ofe_rev5,max_delays_ns,12.5
ofe_rev5,period_ns,12.5
ofe_rev5,power_mw,197.812
ofe_rev5,setup_slack_ns,1.40706
ofe_rev5,synth_cells,32956
ofe_rev5,timed_endpoints,47864
ofe_rev5,wire_length_um,3.29393e+06
