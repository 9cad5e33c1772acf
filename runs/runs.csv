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
cts_ihp_1,clock tree,2,56748,1022636,0.791,0.000,0.100,,,cts_ihp_1.rst
route_ihp_1,detailed route,2,57294,1025923,0.810,0.000,0.074,0,0,route_ihp_1.rst
route_ihp_2,detailed route,2,57419,1023383,0.738,0.000,0.085,3,0,route_ihp_1.rst
route_ihp_3,detailed route,2,57422,1023806,0.552,0.000,0.078,0,0,route_ihp_1.rst
eco_ihp_1,eco,2,60496,,0.797,0.000,0.150,,0,eco_ihp_1.rst
signoff_ihp_1,sign-off,2,57422,1023806,0.552,0.000,0.078,0,0,signoff_ihp_1.rst
route_ihp_4,detailed route,2,57515,1027194,0.927,0.000,0.091,0,0,route_ihp_4.rst
signoff_ihp_2,sign-off,2,57515,1027194,0.601,0.000,0.092,0,0,signoff_ihp_2.rst
signoff_ihp_3,sign-off,2,57564,1028034,0.877,0.000,0.074,0,0,signoff_ihp_3.rst
eco_ihp_2,eco,2,60928,,0.876,0.000,0.150,,0,eco_ihp_2.rst
signoff_ihp_4,sign-off,2,57292,1024501,0.563,0.000,0.084,0,0,signoff_ihp_4.rst
