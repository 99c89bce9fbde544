name,figure,value
pme,bench_bus_to_commit_cycles,13
pme,bench_cycles_per_block,16
pme,bench_read_to_bus_cycles,3
pme,cell_area_um2,8693.25
pme,core_area_um2,41878.8
pme,die_area_um2,43069.5
pme,excepted_endpoints,2090
pme,exceptions,19
pme,hold_slack_ns,0.008001
pme,max_delays_ns,0.943
pme,period_ns,0.943
pme,power_mw,33.9502
pme,setup_slack_ns,0.025626
pme,synth_cells,55189
pme,timed_endpoints,33277
pme,wire_length_um,737377
pme-1200,bench_bus_to_commit_cycles,13
pme-1200,bench_cycles_per_block,16
pme-1200,bench_read_to_bus_cycles,3
pme-1200,cell_area_um2,9246.02
pme-1200,core_area_um2,41878.8
pme-1200,die_area_um2,43069.5
pme-1200,excepted_endpoints,2272
pme-1200,exceptions,19
pme-1200,hold_slack_ns,0.007924
pme-1200,max_delays_ns,0.833
pme-1200,period_ns,0.833
pme-1200,power_mw,38.204
pme-1200,setup_slack_ns,0.005483
pme-1200,synth_cells,58641
pme-1200,timed_endpoints,34097
pme-1200,wire_length_um,737455
pme-cdc,bench_bus_to_commit_cycles,13
pme-cdc,bench_cycles_per_block,16
pme-cdc,bench_read_to_bus_cycles,3
pme-cdc,cell_area_um2,8840.1
pme-cdc,core_area_um2,41878.8
pme-cdc,die_area_um2,43069.5
pme-cdc,excepted_endpoints,2266
pme-cdc,exceptions,19
pme-cdc,hold_slack_ns,0.007504
pme-cdc,max_delays_ns,0.943
pme-cdc,period_ns,0.943
pme-cdc,power_mw,33.9285
pme-cdc,setup_slack_ns,0.020966
pme-cdc,synth_cells,56297
pme-cdc,timed_endpoints,33363
pme-cdc,wire_length_um,750886
pme-eco,bench_bus_to_commit_cycles,13
pme-eco,bench_cycles_per_block,16
pme-eco,bench_read_to_bus_cycles,3
pme-eco,cell_area_um2,8700.56
pme-eco,core_area_um2,41878.8
pme-eco,die_area_um2,43069.5
pme-eco,excepted_endpoints,2096
pme-eco,exceptions,19
pme-eco,hold_slack_ns,0.008001
pme-eco,max_delays_ns,0.943
pme-eco,period_ns,0.943
pme-eco,power_mw,33.9611
pme-eco,setup_slack_ns,0.025619
pme-eco,synth_cells,56005
pme-eco,timed_endpoints,33317
pme-eco,wire_length_um,739239
pme-metal,bench_bus_to_commit_cycles,13
pme-metal,bench_cycles_per_block,16
pme-metal,bench_read_to_bus_cycles,3
pme-metal,cell_area_um2,8764.48
pme-metal,core_area_um2,41878.8
pme-metal,die_area_um2,43069.5
pme-metal,excepted_endpoints,2096
pme-metal,exceptions,19
pme-metal,hold_slack_ns,0.008001
pme-metal,max_delays_ns,0.943
pme-metal,period_ns,0.943
pme-metal,power_mw,33.9626
pme-metal,setup_slack_ns,0.025617
pme-metal,synth_cells,55762
pme-metal,timed_endpoints,33317
pme-metal,wire_length_um,739653
pme-spare,bench_bus_to_commit_cycles,13
pme-spare,bench_cycles_per_block,16
pme-spare,bench_read_to_bus_cycles,3
pme-spare,cell_area_um2,8764.48
pme-spare,core_area_um2,41878.8
pme-spare,die_area_um2,43069.5
pme-spare,excepted_endpoints,2096
pme-spare,exceptions,19
pme-spare,hold_slack_ns,0.008001
pme-spare,max_delays_ns,0.943
pme-spare,period_ns,0.943
pme-spare,power_mw,33.9622
pme-spare,setup_slack_ns,0.025619
pme-spare,synth_cells,56005
pme-spare,timed_endpoints,33317
pme-spare,wire_length_um,739553
pme-wide,bench_bus_to_commit_cycles,13
pme-wide,bench_cycles_per_block,16
pme-wide,bench_read_to_bus_cycles,3
pme-wide,cell_area_um2,9016.14
pme-wide,core_area_um2,41878.8
pme-wide,die_area_um2,43069.5
pme-wide,excepted_endpoints,2240
pme-wide,exceptions,19
pme-wide,hold_slack_ns,0.007638
pme-wide,max_delays_ns,0.943
pme-wide,period_ns,0.943
pme-wide,power_mw,30.7893
pme-wide,setup_slack_ns,0.017339
pme-wide,synth_cells,57188
pme-wide,timed_endpoints,34641
pme-wide,wire_length_um,887584
