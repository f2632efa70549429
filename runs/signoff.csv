name,figure,value
aldan_scp,bench_dac_samples_per_cycle,2
aldan_scp,bench_latency_cycles,22
aldan_scp,bench_latency_spread_cycles,0
aldan_scp,bench_port_latency_best_cycles,20
aldan_scp,bench_port_latency_cycles,22
aldan_scp,bench_power_from_ns,22457.5
aldan_scp,bench_power_to_ns,78982.5
aldan_scp,cell_area_um2,563021
aldan_scp,core_area_um2,4.25188e+06
aldan_scp,die_area_um2,4.42212e+06
aldan_scp,excepted_endpoints,9958
aldan_scp,exceptions,35
aldan_scp,hold_slack_ns,0.091856
aldan_scp,latency_run_spread_cycles,0
aldan_scp,max_delays_ns,12
aldan_scp,period_ns,12.5
aldan_scp,power_mw,104.804
aldan_scp,setup_slack_ns,0.444049
aldan_scp,synth_cells,32353
aldan_scp,timed_endpoints,49094
aldan_scp,wire_length_um,2.64587e+06
aldan_scp_compact,bench_dac_samples_per_cycle,2
aldan_scp_compact,bench_latency_cycles,22
aldan_scp_compact,bench_latency_spread_cycles,0
aldan_scp_compact,bench_port_latency_best_cycles,20
aldan_scp_compact,bench_port_latency_cycles,22
aldan_scp_compact,bench_power_from_ns,22457.5
aldan_scp_compact,bench_power_to_ns,78982.5
aldan_scp_compact,cell_area_um2,569614
aldan_scp_compact,core_area_um2,3.28838e+06
aldan_scp_compact,die_area_um2,3.43831e+06
aldan_scp_compact,excepted_endpoints,9964
aldan_scp_compact,exceptions,35
aldan_scp_compact,hold_slack_ns,0.115756
aldan_scp_compact,latency_run_spread_cycles,0
aldan_scp_compact,max_delays_ns,12
aldan_scp_compact,period_ns,12.5
aldan_scp_compact,power_mw,105.682
aldan_scp_compact,setup_slack_ns,0.430762
aldan_scp_compact,synth_cells,32353
aldan_scp_compact,timed_endpoints,49097
aldan_scp_compact,wire_length_um,2.71379e+06
aldan_scp_eco1,bench_dac_samples_per_cycle,2
aldan_scp_eco1,bench_latency_cycles,22
aldan_scp_eco1,bench_latency_spread_cycles,0
aldan_scp_eco1,bench_port_latency_best_cycles,20
aldan_scp_eco1,bench_port_latency_cycles,22
aldan_scp_eco1,bench_power_from_ns,22457.5
aldan_scp_eco1,bench_power_to_ns,78982.5
aldan_scp_eco1,cell_area_um2,543969
aldan_scp_eco1,core_area_um2,4.25188e+06
aldan_scp_eco1,die_area_um2,4.42212e+06
aldan_scp_eco1,excepted_endpoints,9386
aldan_scp_eco1,exceptions,36
aldan_scp_eco1,hold_slack_ns,0.106547
aldan_scp_eco1,latency_run_spread_cycles,0
aldan_scp_eco1,max_delays_ns,12
aldan_scp_eco1,period_ns,12.5
aldan_scp_eco1,power_mw,103.088
aldan_scp_eco1,setup_slack_ns,0.447417
aldan_scp_eco1,synth_cells,31978
aldan_scp_eco1,timed_endpoints,41971
aldan_scp_eco1,wire_length_um,2.47503e+06
