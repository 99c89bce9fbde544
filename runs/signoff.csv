name,figure,value
pme,bench_bus_to_commit_cycles,13
pme,bench_cycles_per_block,16
pme,bench_read_to_bus_cycles,1
pme,cell_area_um2,10784.6
pme,core_area_um2,45265.7
pme,die_area_um2,46504.4
pme,excepted_endpoints,2078
pme,exceptions,19
pme,hold_slack_ns,0.008559
pme,max_delays_ns,0.943
pme,period_ns,0.943
pme,power_mw,83.7156
pme,setup_slack_ns,0.013976
pme,synth_cells,68017
pme,timed_endpoints,37086
pme,wire_length_um,831671
