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
potomac-eco,bench_butterflies,1
potomac-eco,bench_floor_db,-62.94
potomac-eco,bench_symbol_cycles,32983
potomac-eco,cell_area_um2,10082.6
potomac-eco,core_area_um2,99430.8
potomac-eco,die_area_um2,102441
potomac-eco,excepted_endpoints,373
potomac-eco,exceptions,15
potomac-eco,hold_slack_ns,0.012213
potomac-eco,max_delays_ns,13
potomac-eco,period_ns,1
potomac-eco,power_mw,151.067
potomac-eco,setup_slack_ns,0.03108
potomac-eco,symbol_cycles_over_plan,1.00656
potomac-eco,synth_cells,59079
potomac-eco,timed_endpoints,48664
potomac-eco,wire_length_um,686994
potomac-exact,bench_butterflies,1
potomac-exact,bench_floor_db,-62.94
potomac-exact,bench_symbol_cycles,32983
potomac-exact,cell_area_um2,10118.3
potomac-exact,core_area_um2,99430.8
potomac-exact,die_area_um2,102441
potomac-exact,excepted_endpoints,373
potomac-exact,exceptions,15
potomac-exact,hold_slack_ns,0.007361
potomac-exact,max_delays_ns,13
potomac-exact,period_ns,1
potomac-exact,power_mw,151.18
potomac-exact,setup_slack_ns,0.045542
potomac-exact,symbol_cycles_over_plan,1.00656
potomac-exact,synth_cells,58721
potomac-exact,timed_endpoints,48712
potomac-exact,wire_length_um,686561
potomac-metal,bench_butterflies,1
potomac-metal,bench_floor_db,-62.94
potomac-metal,bench_symbol_cycles,32983
potomac-metal,cell_area_um2,10082.6
potomac-metal,core_area_um2,99430.8
potomac-metal,die_area_um2,102441
potomac-metal,excepted_endpoints,373
potomac-metal,exceptions,15
potomac-metal,hold_slack_ns,0.012222
potomac-metal,max_delays_ns,13
potomac-metal,period_ns,1
potomac-metal,power_mw,151.068
potomac-metal,setup_slack_ns,0.031085
potomac-metal,symbol_cycles_over_plan,1.00656
potomac-metal,synth_cells,59171
potomac-metal,timed_endpoints,48664
potomac-metal,wire_length_um,687670
potomac_b2,bench_butterflies,2
potomac_b2,bench_floor_db,-62.94
potomac_b2,bench_symbol_cycles,20695
potomac_b2,cell_area_um2,10961.5
potomac_b2,core_area_um2,101366
potomac_b2,die_area_um2,104405
potomac_b2,excepted_endpoints,373
potomac_b2,exceptions,15
potomac_b2,hold_slack_ns,0.010264
potomac_b2,max_delays_ns,13
potomac_b2,period_ns,1
potomac_b2,power_mw,153.99
potomac_b2,setup_slack_ns,0.059915
potomac_b2,symbol_cycles_over_plan,1.0105
potomac_b2,synth_cells,64989
potomac_b2,timed_endpoints,50558
potomac_b2,wire_length_um,711984
