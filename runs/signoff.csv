name,figure,value
solapur_eoc,bench_throughput_mhits,189.5
solapur_eoc,cell_area_um2,3.57824e+06
solapur_eoc,core_area_um2,7.06591e+06
solapur_eoc,die_area_um2,7.20173e+06
solapur_eoc,excepted_endpoints,2940
solapur_eoc,exceptions,38
solapur_eoc,hold_slack_ns,-0.664578
solapur_eoc,max_delays_ns,6.451
solapur_eoc,multicycles,0
solapur_eoc,period_ns,6.451
solapur_eoc,power_mw,108.244
solapur_eoc,setup_slack_ns,-3.82847
solapur_eoc,synth_cells,112191
solapur_eoc,timed_endpoints,84867
solapur_eoc,wire_length_um,1.1882e+07
