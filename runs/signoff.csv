name,figure,value
rsdec,bench_cycles_per_codeword,204
rsdec,cell_area_um2,1.05309e+06
rsdec,core_area_um2,2.86774e+06
rsdec,die_area_um2,2.95281e+06
rsdec,excepted_endpoints,5006
rsdec,exceptions,10
rsdec,hold_slack_ns,0.073528
rsdec,max_delays_ns,7.3
rsdec,period_ns,7.3
rsdec,power_mw,28.4279
rsdec,setup_slack_ns,1.26165
rsdec,synth_cells,48615
rsdec,timed_endpoints,38002
rsdec,wire_length_um,3.64679e+06
rsdec_150,bench_cycles_per_codeword,204
rsdec_150,cell_area_um2,1.05309e+06
rsdec_150,core_area_um2,2.86774e+06
rsdec_150,die_area_um2,2.95281e+06
rsdec_150,excepted_endpoints,5006
rsdec_150,exceptions,10
rsdec_150,hold_slack_ns,0.073528
rsdec_150,max_delays_ns,13.967
rsdec_150,period_ns,6.667
rsdec_150,power_mw,30.6201
rsdec_150,setup_slack_ns,0.628649
rsdec_150,synth_cells,48615
rsdec_150,timed_endpoints,38002
rsdec_150,wire_length_um,3.64679e+06
rsdec_150_eco1,bench_cycles_per_codeword,204
rsdec_150_eco1,cell_area_um2,1.06816e+06
rsdec_150_eco1,core_area_um2,2.86774e+06
rsdec_150_eco1,die_area_um2,2.95281e+06
rsdec_150_eco1,excepted_endpoints,4956
rsdec_150_eco1,exceptions,10
rsdec_150_eco1,hold_slack_ns,0.083121
rsdec_150_eco1,max_delays_ns,13.967
rsdec_150_eco1,period_ns,6.667
rsdec_150_eco1,power_mw,36.6513
rsdec_150_eco1,setup_slack_ns,0.706976
rsdec_150_eco1,synth_cells,48766
rsdec_150_eco1,timed_endpoints,37924
rsdec_150_eco1,wire_length_um,3.52805e+06
rsdec_compact,bench_cycles_per_codeword,204
rsdec_compact,cell_area_um2,1.05486e+06
rsdec_compact,core_area_um2,2.42537e+06
rsdec_compact,die_area_um2,2.50364e+06
rsdec_compact,excepted_endpoints,31877
rsdec_compact,exceptions,13
rsdec_compact,hold_slack_ns,0.104846
rsdec_compact,max_delays_ns,57.3
rsdec_compact,period_ns,7.3
rsdec_compact,power_mw,28.2744
rsdec_compact,setup_slack_ns,1.07113
rsdec_compact,synth_cells,48615
rsdec_compact,timed_endpoints,47507
rsdec_compact,wire_length_um,3.74099e+06
rsdec_eco1,bench_cycles_per_codeword,204
rsdec_eco1,cell_area_um2,1.06816e+06
rsdec_eco1,core_area_um2,2.86774e+06
rsdec_eco1,die_area_um2,2.95281e+06
rsdec_eco1,excepted_endpoints,4956
rsdec_eco1,exceptions,10
rsdec_eco1,hold_slack_ns,0.083121
rsdec_eco1,max_delays_ns,7.3
rsdec_eco1,period_ns,7.3
rsdec_eco1,power_mw,33.9104
rsdec_eco1,setup_slack_ns,1.33998
rsdec_eco1,synth_cells,48766
rsdec_eco1,timed_endpoints,37924
rsdec_eco1,wire_length_um,3.52805e+06
rsdec_sky130,bench_cycles_per_codeword,204
rsdec_sky130,cell_area_um2,404562
rsdec_sky130,core_area_um2,0
rsdec_sky130,die_area_um2,0
rsdec_sky130,synth_cells,41442
rsdec_sky130,wire_length_um,0
rsdec_sym1024,bench_cycles_per_codeword,204
rsdec_sym1024,cell_area_um2,1.06051e+06
rsdec_sym1024,core_area_um2,2.30888e+06
rsdec_sym1024,die_area_um2,2.38525e+06
rsdec_sym1024,excepted_endpoints,31927
rsdec_sym1024,exceptions,13
rsdec_sym1024,hold_slack_ns,0.084193
rsdec_sym1024,max_delays_ns,57.3
rsdec_sym1024,period_ns,7.3
rsdec_sym1024,power_mw,32.1712
rsdec_sym1024,setup_slack_ns,1.04332
rsdec_sym1024,synth_cells,48572
rsdec_sym1024,timed_endpoints,47439
rsdec_sym1024,wire_length_um,3.64191e+06
