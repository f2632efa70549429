name,figure,value
aldan_scp,bench_dac_samples_per_cycle,2
aldan_scp,bench_latency_cycles,22
aldan_scp,bench_latency_spread_cycles,0
aldan_scp,bench_port_latency_best_cycles,20
aldan_scp,bench_port_latency_cycles,22
aldan_scp,bench_power_from_ns,22457.5
aldan_scp,bench_power_to_ns,78982.5
aldan_scp,cell_area_um2,541939
aldan_scp,core_area_um2,4.25188e+06
aldan_scp,die_area_um2,4.42212e+06
aldan_scp,excepted_endpoints,9360
aldan_scp,exceptions,36
aldan_scp,hold_slack_ns,0.146982
aldan_scp,latency_run_spread_cycles,0
aldan_scp,max_delays_ns,12
aldan_scp,period_ns,12.5
aldan_scp,power_mw,102.375
aldan_scp,setup_slack_ns,0.375979
aldan_scp,synth_cells,31945
aldan_scp,timed_endpoints,41943
aldan_scp,wire_length_um,2.48779e+06
