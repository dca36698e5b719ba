name,figure,value
rda,bench_cycles,2232
rda,bench_macs_per_cycle,16
rda,bench_workload_end_ns,72554
rda,bench_workload_start_ns,44654
rda,cell_area_um2,354494
rda,core_area_um2,7.85196e+06
rda,die_area_um2,7.98545e+06
rda,excepted_endpoints,8508
rda,exceptions,10
rda,hold_slack_ns,0.003437
rda,max_delays_ns,12.5
rda,period_ns,12.5
rda,power_mw,205.556
rda,setup_slack_ns,-0.784869
rda,synth_cells,22576
rda,timed_endpoints,26452
rda,wire_length_um,5.41994e+06
rda_cluster,bench_cycles,2232
rda_cluster,bench_macs_per_cycle,16
rda_cluster,bench_workload_end_ns,72554
rda_cluster,bench_workload_start_ns,44654
rda_cluster,cell_area_um2,317014
rda_cluster,core_area_um2,553850
rda_cluster,die_area_um2,568957
rda_cluster,die_aspect,1.49278
rda_cluster,excepted_endpoints,0
rda_cluster,exceptions,2
rda_cluster,hold_slack_ns,0.01362
rda_cluster,period_ns,12.5
rda_cluster,power_mw,18.6818
rda_cluster,setup_slack_ns,-1.38959
rda_cluster,synth_cells,27649
rda_cluster,timed_endpoints,20546
rda_cluster,wire_length_um,2.06373e+06
