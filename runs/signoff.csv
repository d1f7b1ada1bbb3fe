name,figure,value
dfe,bench_cycles,14621
dfe,bench_full_end_ns,103480
dfe,bench_full_start_ns,7280
dfe,bench_idle_end_ns,203904
dfe,bench_idle_start_ns,179660
dfe,bench_mod_cycles_per_word,4
dfe,cell_area_um2,651988
dfe,core_area_um2,4.65397e+06
dfe,die_area_um2,4.7517e+06
dfe,excepted_endpoints,7857
dfe,exceptions,16
dfe,hold_slack_ns,0.051115
dfe,max_delays_ns,6
dfe,period_ns,12.1212
dfe,power_mw,75.1108
dfe,setup_slack_ns,0.00907
dfe,synth_cells,87013
dfe,timed_endpoints,30245
dfe,wire_length_um,3.14057e+06
