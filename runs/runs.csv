run,stage,n_eval,cells,area_um2,wns_ns,tns_ns,hold_ns,overflow,drc,record
synth_ihp_1,synthesis,4,52243,1440007,0.02,0.00,,,,synth_ihp_1.rst
synth_ihp_neval_2,synthesis,2,48724,1362930,0.06,0.00,,,,synth_ihp_1.rst
synth_ihp_neval_3,synthesis,3,50608,1402118,0.08,0.00,,,,synth_ihp_1.rst
synth_ihp_neval_5,synthesis,5,54024,1479008,0.01,0.00,,,,synth_ihp_1.rst
synth_ihp_neval_6,synthesis,6,55671,1517009,0.006,0.00,,,,synth_ihp_1.rst
synth_sky130_1,synthesis,4,44163,3491544,0.06,0.00,,,,synth_ihp_1.rst
floorplan_ihp_1,floorplan,4,52243,1582284,,,,,,floorplan_ihp_1.rst
place_ihp_1,global placement,4,,,0.463,0.000,,0.097,,place_ihp_1.rst
place_ihp_2,global placement,4,59085,1632017,1.034,0.000,,0.097,,place_ihp_1.rst
