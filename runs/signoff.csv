name,figure,value
pme,bench_bus_to_commit_cycles,13
pme,bench_cycles_per_block,16
pme,bench_read_to_bus_cycles,1
pme,cell_area_um2,10833.2
pme,core_area_um2,45265.7
pme,die_area_um2,46504.4
pme,excepted_endpoints,4076
pme,exceptions,24
pme,hold_slack_ns,0.00826
pme,max_delays_ns,0.943
pme,period_ns,0.943
pme,power_mw,83.4831
pme,setup_slack_ns,0.020073
pme,synth_cells,68017
pme,timed_endpoints,30563
pme,wire_length_um,815054
