name,figure,value
foc,bench_symbol_cycles,3281
foc,cell_area_um2,12543.7
foc,core_area_um2,52555.5
foc,die_area_um2,53571.3
foc,excepted_endpoints,1632
foc,exceptions,17
foc,hold_slack_ns,0.003437
foc,max_delays_ns,10.9042
foc,period_ns,0.90422
foc,power_mw,77.1631
foc,setup_slack_ns,0.014323
foc,synth_cells,88788
foc,timed_endpoints,49330
foc,wire_length_um,539940
foc-min_level,bench_symbol_cycles,3281
foc-min_level,cell_area_um2,12266.5
foc-min_level,core_area_um2,52555.5
foc-min_level,die_area_um2,53571.3
foc-min_level,excepted_endpoints,1768
foc-min_level,exceptions,17
foc-min_level,hold_slack_ns,0.000489
foc-min_level,max_delays_ns,10.9042
foc-min_level,period_ns,0.90422
foc-min_level,power_mw,77.2604
foc-min_level,setup_slack_ns,0.007314
foc-min_level,synth_cells,89207
foc-min_level,timed_endpoints,49498
foc-min_level,wire_length_um,548409
