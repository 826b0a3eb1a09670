name,figure,value
scu,bench_challenge_cycles,38
scu,bench_instance_cycles,2186
scu,cell_area_um2,7260.5
scu,core_area_um2,97552.8
scu,die_area_um2,97928.5
scu,excepted_endpoints,1147
scu,exceptions,17
scu,hold_slack_ns,-0.005433
scu,max_delays_ns,1.65
scu,period_ns,1
scu,power_mw,116.504
scu,setup_slack_ns,-0.105474
scu,synth_cells,38997
scu,timed_endpoints,40866
scu,wire_length_um,636734
scu_tile,bench_challenge_cycles,38
scu_tile,bench_instance_cycles,2186
scu_tile,cell_area_um2,3871.98
scu_tile,core_area_um2,6173.24
scu_tile,die_area_um2,6517.33
scu_tile,excepted_endpoints,0
scu_tile,exceptions,2
scu_tile,hold_slack_ns,0.012468
scu_tile,period_ns,1
scu_tile,power_mw,6.75801
scu_tile,setup_slack_ns,0.019614
scu_tile,synth_cells,26265
scu_tile,timed_endpoints,8674
scu_tile,wire_length_um,142111
