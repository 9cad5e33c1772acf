name,figure,value
rsdec,bench_cycles_per_codeword,204
rsdec,cell_area_um2,1.0245e+06
rsdec,core_area_um2,2.86774e+06
rsdec,die_area_um2,2.95281e+06
rsdec,excepted_endpoints,4954
rsdec,exceptions,10
rsdec,hold_slack_ns,0.084424
rsdec,max_delays_ns,7.3
rsdec,period_ns,7.3
rsdec,power_mw,32.7234
rsdec,setup_slack_ns,0.56287
rsdec,synth_cells,48947
rsdec,timed_endpoints,37918
rsdec,wire_length_um,3.53823e+06
rsdec_sky130,bench_cycles_per_codeword,204
rsdec_sky130,cell_area_um2,404855
rsdec_sky130,core_area_um2,0
rsdec_sky130,die_area_um2,0
rsdec_sky130,synth_cells,41154
rsdec_sky130,wire_length_um,0
