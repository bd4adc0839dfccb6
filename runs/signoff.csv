name,figure,value
bistre_mcc,bench_zone_cycles,4096
bistre_mcc,bench_zone_latency,33
bistre_mcc,cell_area_um2,705626
bistre_mcc,core_area_um2,3.95284e+06
bistre_mcc,die_area_um2,4.02133e+06
bistre_mcc,excepted_endpoints,8
bistre_mcc,exceptions,8
bistre_mcc,hold_slack_ns,0.040339
bistre_mcc,max_delays_ns,11.36
bistre_mcc,period_ns,11.36
bistre_mcc,power_mw,53.2667
bistre_mcc,setup_slack_ns,0.800522
bistre_mcc,synth_cells,36491
bistre_mcc,timed_endpoints,30046
bistre_mcc,wire_length_um,2.83511e+06
bistre_mcc_b,bench_zone_cycles,4096
bistre_mcc_b,bench_zone_latency,33
bistre_mcc_b,cell_area_um2,706273
bistre_mcc_b,cells_displaced,746
bistre_mcc_b,core_area_um2,3.81031e+06
bistre_mcc_b,die_area_um2,3.87771e+06
bistre_mcc_b,excepted_endpoints,8
bistre_mcc_b,exceptions,8
bistre_mcc_b,hold_slack_ns,0.039551
bistre_mcc_b,max_delays_ns,11.36
bistre_mcc_b,period_ns,11.36
bistre_mcc_b,power_mw,53.3102
bistre_mcc_b,setup_slack_ns,0.404649
bistre_mcc_b,synth_cells,36491
bistre_mcc_b,timed_endpoints,30046
bistre_mcc_b,wire_length_um,2.83814e+06
