name,figure,value
bistre_mcc,bench_zone_cycles,4096
bistre_mcc,bench_zone_latency,33
bistre_mcc,cell_area_um2,699366
bistre_mcc,core_area_um2,3.95284e+06
bistre_mcc,die_area_um2,4.02133e+06
bistre_mcc,excepted_endpoints,8
bistre_mcc,exceptions,8
bistre_mcc,hold_slack_ns,0.021446
bistre_mcc,max_delays_ns,11.36
bistre_mcc,period_ns,11.36
bistre_mcc,power_mw,53.1691
bistre_mcc,setup_slack_ns,0.823108
bistre_mcc,synth_cells,36491
bistre_mcc,timed_endpoints,30046
bistre_mcc,wire_length_um,2.81539e+06
