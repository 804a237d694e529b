name,figure,value
chip,bench_fit_cycles,524
chip,cell_area_um2,421090
chip,core_area_um2,6.39883e+06
chip,die_area_um2,1.095e+07
chip,excepted_endpoints,100
chip,exceptions,14
chip,hold_slack_ns,0.040638
chip,max_delays_ns,7.14286
chip,multicycles,6
chip,period_ns,7.14286
chip,power_mw,138.72
chip,setup_slack_ns,0.17804
chip,synth_cells,17651
chip,timed_endpoints,17858
chip,wire_length_um,2.10495e+06
chip_eco1,bench_fit_cycles,524
chip_eco1,cell_area_um2,424582
chip_eco1,core_area_um2,6.39883e+06
chip_eco1,die_area_um2,1.095e+07
chip_eco1,excepted_endpoints,98
chip_eco1,exceptions,14
chip_eco1,hold_slack_ns,0.040789
chip_eco1,max_delays_ns,7.14286
chip_eco1,multicycles,6
chip_eco1,period_ns,7.14286
chip_eco1,power_mw,138.17
chip_eco1,setup_slack_ns,0.177502
chip_eco1,synth_cells,17751
chip_eco1,timed_endpoints,17862
chip_eco1,wire_length_um,2.10479e+06
lane,bench_fit_cycles,525
lane,cell_area_um2,494783
lane,core_area_um2,1.13364e+06
lane,die_area_um2,1.15315e+06
lane,excepted_endpoints,261
lane,exceptions,20
lane,hold_slack_ns,0.010987
lane,max_delays_ns,15
lane,period_ns,7.14286
lane,power_mw,28.563
lane,setup_slack_ns,0.058308
lane,synth_cells,35229
lane,timed_endpoints,17028
lane,wire_length_um,1.37078e+06
