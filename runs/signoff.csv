name,figure,value
rda_cluster,bench_cycles,2232
rda_cluster,bench_macs_per_cycle,16
rda_cluster,bench_workload_end_ns,72554
rda_cluster,bench_workload_start_ns,44654
rda_cluster,cell_area_um2,316730
rda_cluster,core_area_um2,553850
rda_cluster,die_area_um2,568957
rda_cluster,excepted_endpoints,0
rda_cluster,exceptions,2
rda_cluster,hold_slack_ns,-0.026017
rda_cluster,period_ns,12.5
rda_cluster,power_mw,18.6479
rda_cluster,setup_slack_ns,-1.57099
rda_cluster,synth_cells,27649
rda_cluster,timed_endpoints,20546
rda_cluster,wire_length_um,2.06398e+06
