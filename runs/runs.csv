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
route_ihp_150_1,detailed route,2,57755,1027854,0.647,0.000,0.086,0,0,route_ihp_150.rst
route_ihp_150_2,detailed route,2,58145,1036117,0.930,0.000,0.100,0,0,route_ihp_150.rst
route_ihp_150_3,detailed route,2,58718,1058599,0.856,0.000,0.106,0,0,route_ihp_150.rst
route_ihp_150_4,detailed route,2,58145,1036117,0.930,0.000,0.100,0,0,route_ihp_150.rst
route_ihp_150_5,detailed route,2,57881,1034983,0.917,0.000,0.092,0,0,route_ihp_150.rst
route_ihp_150_6,detailed route,2,59127,1043108,0.913,0.000,0.083,0,0,route_ihp_150.rst
route_ihp_150_7,detailed route,2,58876,1040934,0.858,0.000,0.090,0,0,route_ihp_150.rst
route_ihp_150_8,detailed route,2,59301,1042596,0.574,0.000,0.082,0,0,route_ihp_150.rst
route_ihp_150_9,detailed route,2,60783,1055877,0.830,0.000,0.080,0,0,route_ihp_150.rst
route_ihp_150_10,detailed route,2,58806,1043193,0.732,0.000,0.106,0,0,route_ihp_150.rst
route_ihp_150_11,detailed route,2,59518,1046998,0.281,0.000,0.054,0,0,route_ihp_150.rst
route_ihp_150_12,detailed route,2,59425,1044193,0.775,0.000,0.067,0,0,route_ihp_150.rst
route_ihp_150_13,detailed route,2,60085,1052651,0.748,0.000,0.072,0,0,route_ihp_150.rst
route_ihp_150_14,detailed route,2,58648,1042792,0.916,0.000,0.064,0,0,route_ihp_150.rst
route_ihp_150_15,detailed route,2,60196,1054107,0.768,0.000,0.064,0,0,route_ihp_150.rst
route_ihp_150_16,detailed route,2,60511,1054041,0.802,0.000,0.102,0,0,route_ihp_150.rst
signoff_ihp_5,sign-off,2,58145,1036117,0.934,0.000,0.100,0,0,route_ihp_150.rst
signoff_ihp_6,sign-off,2,60510,1054128,0.731,0.000,0.105,0,0,signoff_ihp_6.rst
spares_ihp_1,detailed route,2,61142,1064164,0.838,0.000,0.105,0,0,spares_ihp.rst
spares_ihp_2,detailed route,2,61797,1075925,0.776,0.000,0.053,0,0,spares_ihp.rst
spares_ihp_3,detailed route,2,61797,1075925,0.776,0.000,0.053,0,0,spares_ihp.rst
spares_ihp_4,detailed route,2,61735,1071899,0.700,0.000,0.058,0,0,spares_ihp.rst
spares_ihp_5,detailed route,2,60901,1067843,0.723,0.000,0.083,0,0,spares_ihp.rst
spares_ihp_6,detailed route,2,60901,1067843,0.723,0.000,0.083,0,0,spares_ihp.rst
spares_ihp_7,detailed route,2,60760,1062690,0.856,0.000,0.064,0,0,spares_ihp.rst
spares_ihp_8,detailed route,2,60901,1067843,0.723,0.000,0.083,0,0,spares_ihp.rst
spares_ihp_9,detailed route,2,60791,1062605,0.397,0.000,0.086,0,0,spares_ihp.rst
spares_ihp_10,detailed route,2,61291,1065158,0.518,0.000,0.067,0,0,spares_ihp.rst
signoff_ihp_7,sign-off,2,60959,1068159,0.723,0.000,0.083,0,0,signoff_ihp_7.rst
spares_review_1,detailed route,2,60760,1062690,0.856,0.000,0.064,0,0,spares_review.rst
spares_review_2,detailed route,2,60760,1062690,0.856,0.000,0.064,0,0,spares_review.rst
spares_review_3,detailed route,2,61655,1071338,0.509,0.000,0.083,0,0,spares_review.rst
spares_review_4,detailed route,2,60901,1067843,0.723,0.000,0.083,0,0,spares_review.rst
eco_ihp_1,metal-only change,2,60901,1067843,0.707,0.000,0.083,0,0,eco_ihp.rst
eco_ihp_2,metal-only change,2,60901,1067843,0.707,0.000,0.083,0,0,eco_ihp.rst
signoff_ihp_8,sign-off,2,60959,1068159,0.707,0.000,0.083,0,0,signoff_ihp_8.rst
spin_ihp_1,detailed route,2,61140,1063567,0.465,0.000,0.106,0,,spin_ihp.rst
spin_ihp_2,detailed route,2,60557,1073802,0.402,0.000,0.087,0,,spin_ihp.rst
spin_ihp_3,detailed route,2,60919,1069897,0.012,0.000,0.107,0,,spin_ihp.rst
spin_ihp_4,detailed route,2,60291,1060876,0.009,0.000,0.104,0,,spin_ihp.rst
spin_ihp_5,detailed route,2,62600,1084636,0.507,0.000,0.093,0,,spin_ihp.rst
spin_ihp_6,detailed route,2,59833,1053248,0.614,0.000,0.084,0,,spin_ihp.rst
spin_ihp_7,detailed route,2,,,0.198,0.000,0.063,0,,spin_ihp.rst
spin_ihp_8,detailed route,2,59886,1053932,0.656,0.000,0.086,0,0,spin_ihp.rst
spin_ihp_10,detailed route,2,59872,1054027,0.681,0.000,0.101,0,,spin_ihp.rst
spin_ihp_12,detailed route,2,60097,1060880,0.612,0.000,0.093,0,,spin_ihp.rst
spin_ihp_15,detailed route,2,60284,1057458,0.623,0.000,0.099,0,,spin_ihp.rst
spin_ihp_16,detailed route,2,60142,1056369,0.618,0.000,0.098,0,,spin_ihp.rst
spin_ihp_17,detailed route,2,60375,1058167,0.628,0.000,0.099,0,,spin_ihp.rst
signoff_ihp_9,sign-off,2,60375,1058483,0.628,0.000,0.099,0,0,signoff_ihp_9.rst
compact_A1,detailed route,2,60008,1055571,0.667,0.000,0.089,0,,compact_ihp.rst
compact_A2,detailed route,2,61494,1073103,0.543,0.000,0.098,0,0,compact_ihp.rst
compact_B1,global route,2,,,,,,52,,compact_ihp.rst
compact_B2,global route,2,,,,,,315,,compact_ihp.rst
compact_A3,global route,2,,,,,,2,,compact_ihp.rst
compact_A4,global route,2,,,,,,1,,compact_ihp.rst
compact_A5,detailed route,2,59703,1054504,0.289,0.000,0.090,0,0,compact_ihp.rst
compact_A6,detailed route,2,60515,1059591,1.112,0.000,0.084,0,0,compact_ihp.rst
compact_A7,detailed route,2,60876,1062897,1.110,0.000,0.103,0,0,compact_ihp.rst
compact_A8,global route,2,,,,,,1,,compact_ihp.rst
compact_A9,detailed route,2,59765,1055046,1.052,0.000,0.106,0,0,compact_ihp.rst
compact_signoff_1,sign-off,2,59823,1055362,1.052,0.000,0.106,0,0,compact_ihp.rst
signoff_ihp_10,sign-off,2,59765,1055046,1.052,0.000,0.106,0,0,signoff_ihp_10.rst
sym_A3bx,global route,2,59311,1054027,,,,0,,sym1024_ihp.rst
sym_B1bx,global route,2,59049,1047364,,,,0,,sym1024_ihp.rst
sym_first,detailed route,2,60684,1065851,1.050,0.000,0.109,0,0,sym1024_ihp.rst
sym5,detailed route,2,60622,1066305,1.041,0.000,0.081,0,0,sym1024_ihp.rst
sym7,detailed route,2,59260,1050371,0.708,0.000,0.082,0,0,sym1024_ihp.rst
sym8,detailed route,2,59978,1059082,0.939,0.000,0.068,0,0,sym1024_ihp.rst
sym9,detailed route,2,59517,1056353,0.968,0.000,0.081,0,0,sym1024_ihp.rst
sym10,detailed route,2,60621,1066296,1.041,0.000,0.081,0,0,sym1024_ihp.rst
sym11,detailed route,2,60560,1065755,1.041,0.000,0.081,0,0,sym1024_ihp.rst
sym12,detailed route,2,59378,1055268,1.025,0.000,0.070,0,0,sym1024_ihp.rst
sym13,detailed route,2,60212,1063146,1.039,0.000,0.070,0,0,sym1024_ihp.rst
sym14,detailed route,2,60077,1060867,0.815,0.000,0.072,0,0,sym1024_ihp.rst
sym15,global route,2,,,,,,1,,sym1024_ihp.rst
sym16,detailed route,2,59765,1056888,0.771,0.000,0.072,0,0,sym1024_ihp.rst
signoff_ihp_11,sign-off,2,59437,1055589,1.023,0.000,0.071,0,0,signoff_ihp_11.rst
relayout_rsdec,detailed route,2,59803,1053089,0.629,0.000,0.073,0,0,relayout_ihp_1.rst
sym_r1,detailed route,2,59219,1051245,0.856,0.000,0.085,0,0,relayout_ihp_1.rst
sym_r2,detailed route,2,59305,1051835,0.818,0.000,0.078,0,0,relayout_ihp_1.rst
sym_r3,detailed route,2,59961,1058109,0.960,0.000,0.085,0,0,relayout_ihp_1.rst
sym_r4,detailed route,2,59300,1051523,0.874,0.000,0.090,0,0,relayout_ihp_1.rst
sym_r5,detailed route,2,59300,1051517,0.882,0.000,0.084,0,0,relayout_ihp_1.rst
sym_r6,detailed route,2,60178,1060188,1.045,0.000,0.084,0,0,relayout_ihp_1.rst
sym_e1,eco,2,,,0.896,,0.085,,,relayout_ihp_1.rst
sym_e2,eco,2,,,0.960,,0.090,,,relayout_ihp_1.rst
sym_e3,eco,2,,,1.045,,0.084,,,relayout_ihp_1.rst
sym_e4,eco,2,,,1.024,,0.084,,,relayout_ihp_1.rst
compact_r1,global route,2,,,,,,7,,relayout_ihp_1.rst
compact_r2,detailed route,2,62153,1087323,1.024,0.000,0.105,0,0,relayout_ihp_1.rst
compact_r3,detailed route,2,60592,1065993,1.053,0.000,0.106,0,0,relayout_ihp_1.rst
compact_r4,global route,2,,,,,,15,,relayout_ihp_1.rst
compact_r5,global route,2,,,,,,5,,relayout_ihp_1.rst
compact_r6,global route,2,,,,,,1,,relayout_ihp_1.rst
compact_r7,global route,2,,,,,,1,,relayout_ihp_1.rst
compact_r8,global route,2,,,,,,2,,relayout_ihp_1.rst
compact_r9,detailed route,2,60211,1060268,0.107,0.000,0.102,0,0,relayout_ihp_1.rst
compact_r10,detailed route,2,59864,1054856,1.073,0.000,0.105,0,0,relayout_ihp_1.rst
signoff_ihp_12,sign-off,2,59803,1053089,1.262,0.000,0.074,0,0,signoff_ihp_12.rst
signoff_ihp_13,sign-off,2,60178,1060188,1.043,0.000,0.084,0,0,signoff_ihp_13.rst
