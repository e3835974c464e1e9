name,figure,value
mutare_dfe,bench_cycles,52592
mutare_dfe,bench_throughput_msym_s,31.667
mutare_dfe,bench_workload_end_ns,381206
mutare_dfe,bench_workload_start_ns,6936
mutare_dfe,cell_area_um2,1.3552e+06
mutare_dfe,core_area_um2,3.04956e+06
mutare_dfe,die_area_um2,3.14683e+06
mutare_dfe,excepted_endpoints,510
mutare_dfe,exceptions,7
mutare_dfe,hold_slack_ns,0.080892
mutare_dfe,max_delays_ns,7.27
mutare_dfe,period_ns,7.27
mutare_dfe,power_mw,48.6671
mutare_dfe,setup_slack_ns,0.744082
mutare_dfe,synth_cells,65625
mutare_dfe,timed_endpoints,57970
mutare_dfe,wire_length_um,5.9115e+06
mutare_dfe_150,bench_cycles,57252
mutare_dfe_150,bench_throughput_msym_s,34.536
mutare_dfe_150,bench_workload_end_ns,380505
mutare_dfe_150,bench_workload_start_ns,6593
mutare_dfe_150,cell_area_um2,1.3552e+06
mutare_dfe_150,core_area_um2,3.04956e+06
mutare_dfe_150,die_area_um2,3.14683e+06
mutare_dfe_150,excepted_endpoints,510
mutare_dfe_150,exceptions,7
mutare_dfe_150,hold_slack_ns,0.080892
mutare_dfe_150,max_delays_ns,6.666
mutare_dfe_150,period_ns,6.666
mutare_dfe_150,power_mw,49.4715
mutare_dfe_150,setup_slack_ns,0.140083
mutare_dfe_150,synth_cells,65625
mutare_dfe_150,timed_endpoints,57970
mutare_dfe_150,wire_length_um,5.9115e+06
mutare_dfe_eco1,bench_cycles,52592
mutare_dfe_eco1,bench_throughput_msym_s,31.667
mutare_dfe_eco1,bench_workload_end_ns,381206
mutare_dfe_eco1,bench_workload_start_ns,6936
mutare_dfe_eco1,cell_area_um2,1.32821e+06
mutare_dfe_eco1,core_area_um2,3.04956e+06
mutare_dfe_eco1,die_area_um2,3.14683e+06
mutare_dfe_eco1,excepted_endpoints,514
mutare_dfe_eco1,exceptions,7
mutare_dfe_eco1,hold_slack_ns,0.08525
mutare_dfe_eco1,max_delays_ns,7.27
mutare_dfe_eco1,period_ns,7.27
mutare_dfe_eco1,power_mw,48.1767
mutare_dfe_eco1,setup_slack_ns,0.433984
mutare_dfe_eco1,synth_cells,65202
mutare_dfe_eco1,timed_endpoints,57721
mutare_dfe_eco1,wire_length_um,6.03375e+06
