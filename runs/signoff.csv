name,figure,value
solapur_eoc,bench_throughput_mhits,191.1
solapur_eoc,cell_area_um2,3.81658e+06
solapur_eoc,core_area_um2,7.06591e+06
solapur_eoc,die_area_um2,7.20173e+06
solapur_eoc,excepted_endpoints,2942
solapur_eoc,exceptions,39
solapur_eoc,hold_slack_ns,0.00121
solapur_eoc,max_delays_ns,6.451
solapur_eoc,multicycles,0
solapur_eoc,period_ns,6.451
solapur_eoc,power_mw,62.5384
solapur_eoc,setup_slack_ns,0.111805
solapur_eoc,synth_cells,115352
solapur_eoc,timed_endpoints,78642
solapur_eoc,wire_length_um,1.25643e+07
solapur_eoc-metal,bench_throughput_mhits,190.7
solapur_eoc-metal,cell_area_um2,3.74807e+06
solapur_eoc-metal,core_area_um2,7.06591e+06
solapur_eoc-metal,die_area_um2,7.20173e+06
solapur_eoc-metal,excepted_endpoints,2940
solapur_eoc-metal,exceptions,39
solapur_eoc-metal,hold_slack_ns,0.025413
solapur_eoc-metal,max_delays_ns,6.451
solapur_eoc-metal,multicycles,0
solapur_eoc-metal,period_ns,6.451
solapur_eoc-metal,power_mw,54.4007
solapur_eoc-metal,setup_slack_ns,0.021827
solapur_eoc-metal,synth_cells,109118
solapur_eoc-metal,timed_endpoints,76239
solapur_eoc-metal,wire_length_um,1.21447e+07
solapur_eoc-spares,bench_throughput_mhits,190.7
solapur_eoc-spares,cell_area_um2,3.74807e+06
solapur_eoc-spares,core_area_um2,7.06591e+06
solapur_eoc-spares,die_area_um2,7.20173e+06
solapur_eoc-spares,excepted_endpoints,2940
solapur_eoc-spares,exceptions,39
solapur_eoc-spares,hold_slack_ns,0.019923
solapur_eoc-spares,max_delays_ns,6.451
solapur_eoc-spares,multicycles,0
solapur_eoc-spares,period_ns,6.451
solapur_eoc-spares,power_mw,54.4006
solapur_eoc-spares,setup_slack_ns,0.021726
solapur_eoc-spares,synth_cells,109118
solapur_eoc-spares,timed_endpoints,76239
solapur_eoc-spares,wire_length_um,1.21447e+07
