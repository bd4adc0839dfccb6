name,figure,value
bistre_mcc,bench_zone_cycles,4096
bistre_mcc,bench_zone_latency,33
bistre_mcc,cell_area_um2,698669
bistre_mcc,core_area_um2,3.95284e+06
bistre_mcc,die_area_um2,4.02133e+06
bistre_mcc,excepted_endpoints,8
bistre_mcc,exceptions,8
bistre_mcc,hold_slack_ns,0.026689
bistre_mcc,max_delays_ns,11.36
bistre_mcc,period_ns,11.36
bistre_mcc,power_mw,53.1983
bistre_mcc,setup_slack_ns,0.823607
bistre_mcc,synth_cells,36491
bistre_mcc,timed_endpoints,30046
bistre_mcc,wire_length_um,2.82306e+06
bistre_mcc_b,bench_zone_cycles,4096
bistre_mcc_b,bench_zone_latency,33
bistre_mcc_b,cell_area_um2,699353
bistre_mcc_b,cells_displaced,739
bistre_mcc_b,core_area_um2,3.81031e+06
bistre_mcc_b,die_area_um2,3.87771e+06
bistre_mcc_b,excepted_endpoints,8
bistre_mcc_b,exceptions,8
bistre_mcc_b,hold_slack_ns,0.03244
bistre_mcc_b,max_delays_ns,11.36
bistre_mcc_b,period_ns,11.36
bistre_mcc_b,power_mw,53.2407
bistre_mcc_b,setup_slack_ns,0.247531
bistre_mcc_b,synth_cells,36491
bistre_mcc_b,timed_endpoints,30046
bistre_mcc_b,wire_length_um,2.82227e+06
