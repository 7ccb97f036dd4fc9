name,figure,value
eldfell_pce,bench_cycles,5990
eldfell_pce,bench_gsps_per_pol,2.2502
eldfell_pce,bench_latency_cycles,13
eldfell_pce,cell_area_um2,7425.91
eldfell_pce,core_area_um2,14427.5
eldfell_pce,die_area_um2,14961.8
eldfell_pce,excepted_endpoints,640
eldfell_pce,exceptions,13
eldfell_pce,hold_slack_ns,0.009521
eldfell_pce,max_delays_ns,0.8888
eldfell_pce,period_ns,0.8888
eldfell_pce,power_mw,64.2161
eldfell_pce,setup_slack_ns,0.103739
eldfell_pce,synth_cells,53286
eldfell_pce,timed_endpoints,18072
eldfell_pce,wire_length_um,259753
eldfell_pce_1250,bench_cycles,5990
eldfell_pce_1250,bench_gsps_per_pol,2.5
eldfell_pce_1250,bench_latency_cycles,13
eldfell_pce_1250,cell_area_um2,7425.91
eldfell_pce_1250,core_area_um2,14427.5
eldfell_pce_1250,die_area_um2,14961.8
eldfell_pce_1250,excepted_endpoints,640
eldfell_pce_1250,exceptions,13
eldfell_pce_1250,hold_slack_ns,0.009521
eldfell_pce_1250,max_delays_ns,0.8
eldfell_pce_1250,period_ns,0.8
eldfell_pce_1250,power_mw,69.0769
eldfell_pce_1250,setup_slack_ns,0.014939
eldfell_pce_1250,synth_cells,53286
eldfell_pce_1250,timed_endpoints,18072
eldfell_pce_1250,wire_length_um,259753
