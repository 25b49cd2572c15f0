name,figure,value
l2c_bank,bench_hit_latency_cycles,12
l2c_bank,bench_hit_lookups_per_cycle,1
l2c_bank,cell_area_um2,4782.05
l2c_bank,core_area_um2,21017.8
l2c_bank,die_area_um2,21667
l2c_bank,excepted_endpoints,0
l2c_bank,exceptions,4
l2c_bank,hold_slack_ns,0.005891
l2c_bank,period_ns,1.176
l2c_bank,power_mw,37.481
l2c_bank,setup_slack_ns,2.8e-05
l2c_bank,synth_cells,27695
l2c_bank,timed_endpoints,27626
l2c_bank,wire_length_um,218786
l2c_bank-reduced,bench_hit_latency_cycles,12
l2c_bank-reduced,bench_hit_lookups_per_cycle,1
l2c_bank-reduced,cell_area_um2,4791.09
l2c_bank-reduced,core_area_um2,21035.8
l2c_bank-reduced,die_area_um2,21704.8
l2c_bank-reduced,excepted_endpoints,0
l2c_bank-reduced,exceptions,4
l2c_bank-reduced,hold_slack_ns,0.00408
l2c_bank-reduced,period_ns,1.176
l2c_bank-reduced,power_mw,37.5839
l2c_bank-reduced,setup_slack_ns,0.015188
l2c_bank-reduced,synth_cells,27695
l2c_bank-reduced,timed_endpoints,27626
l2c_bank-reduced,wire_length_um,256119
l2c_walk,bench_hit_latency_cycles,12
l2c_walk,bench_hit_lookups_per_cycle,1
l2c_walk,cell_area_um2,9180.97
l2c_walk,core_area_um2,18532.1
l2c_walk,die_area_um2,19134.2
l2c_walk,excepted_endpoints,0
l2c_walk,exceptions,4
l2c_walk,hold_slack_ns,0.004057
l2c_walk,period_ns,1.176
l2c_walk,power_mw,24.7417
l2c_walk,setup_slack_ns,-0.017075
l2c_walk,synth_cells,53267
l2c_walk,timed_endpoints,45994
l2c_walk,wire_length_um,528281
