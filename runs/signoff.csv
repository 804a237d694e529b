name,figure,value
lane,bench_fit_cycles,525
lane,cell_area_um2,494702
lane,core_area_um2,1.13364e+06
lane,die_area_um2,1.15315e+06
lane,excepted_endpoints,261
lane,exceptions,20
lane,hold_slack_ns,0.014437
lane,max_delays_ns,15
lane,period_ns,7.14286
lane,power_mw,45.3093
lane,setup_slack_ns,0.103918
lane,synth_cells,35229
lane,timed_endpoints,17028
lane,wire_length_um,1.37102e+06
