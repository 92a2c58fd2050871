name,figure,value
potomac,bench_butterflies,1
potomac,bench_floor_db,-62.94
potomac,bench_symbol_cycles,32983
potomac,cell_area_um2,9851.5
potomac,core_area_um2,99430.8
potomac,die_area_um2,102441
potomac,excepted_endpoints,373
potomac,exceptions,15
potomac,hold_slack_ns,0.012213
potomac,max_delays_ns,13
potomac,period_ns,1
potomac,power_mw,151.06
potomac,setup_slack_ns,0.031623
potomac,symbol_cycles_over_plan,1.00656
potomac,synth_cells,59075
potomac,timed_endpoints,48664
potomac,wire_length_um,683210
