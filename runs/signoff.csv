name,figure,value
ccp,bench_fills_per_1000_cycles,66
ccp,bench_lookups_per_100_cycles,100
ccp,bench_snoop_latency_max_cycles,6
ccp,bench_state_lookups_per_100_cycles,50
ccp,cell_area_um2,12443
ccp,core_area_um2,51860.5
ccp,die_area_um2,52363.8
ccp,excepted_endpoints,21604
ccp,exceptions,14
ccp,hold_slack_ns,0.008702
ccp,max_delays_ns,1
ccp,period_ns,1.176
ccp,power_mw,155.301
ccp,setup_slack_ns,0.035291
ccp,synth_cells,82360
ccp,timed_endpoints,62774
ccp,wire_length_um,822814
