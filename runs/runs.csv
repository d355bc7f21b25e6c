run,date,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells
synthesis_depth_10,2026-12-23 09:45,synthesis,n/a,n/a,n/a,n/a,n/a,1672836,97465
synthesis_depth_11,2026-12-23 09:45,synthesis,n/a,n/a,n/a,n/a,n/a,1716331,100090
synthesis_depth_12,2026-12-23 09:46,synthesis,n/a,n/a,n/a,n/a,n/a,1766298,103645
synthesis_depth_13,2026-12-23 09:46,synthesis,n/a,n/a,n/a,n/a,n/a,1812568,106521
synthesis_depth_14,2026-12-23 09:46,synthesis,n/a,n/a,n/a,n/a,n/a,1857273,109055
synthesis_depth_16,2026-12-23 09:46,synthesis,n/a,n/a,n/a,n/a,n/a,1948631,114499
placement_depth_16,2026-12-23 09:36,placement,-1.199,-66.610,-0.623,n/a,n/a,n/a,114633
placement_depth_11_first_tree,2026-12-23 10:03,placement,-3.574,-16.240,-0.623,0.0989,n/a,2281314,100090
placement_depth_11,2026-12-23 12:15,placement,0.147,0.000,-0.626,0.0989,n/a,2275105,100090
route_1_metal5_joined,2026-12-23 15:21,global route,n/a,n/a,n/a,118947,n/a,n/a,100090
route_2_adjustments,2026-12-23 15:27,global route,n/a,n/a,n/a,118336,n/a,n/a,100090
route_3_no_core_metal5,2026-12-23 15:41,detailed route,n/a,n/a,n/a,0,0,n/a,100090
first_pass_e17087b,2026-12-23 17:40,GDS,0.092,0.000,0.019,0,0,2451080,100090
closure_a,2026-12-24 03:17,signoff,0.117,0.000,0.084,0,0,2354030,100090
eco_b,2026-12-24 08:58,signoff,0.103,0.000,0.064,0,0,2355254,100090
release_1_0_a,2026-12-24 13:55,signoff,0.117,0.000,0.084,0,0,2354030,100090
release_1_0_b,2026-12-24 16:47,signoff,0.103,0.000,0.064,0,0,2355254,100090
c_first_layout,2026-12-25 01:12,signoff power slack electrical clocks,0.121,0.000,0.093,0,n/a,n/a,85591
closure_c,2026-12-25 03:56,signoff,0.240,0.000,0.095,0,0,2363000,85591
release_1_1_attempt_a,2026-12-25 08:54,signoff,0.117,0.000,0.084,0,0,2354030,100090
mend_a,2026-12-25 23:16,signoff,0.067,0.000,0.086,0,0,2361148,100257
mend_c_first,2026-12-25 23:47,signoff stopped after electrical failed,n/a,n/a,n/a,0,n/a,n/a,85695
mend_b_first,2026-12-26 00:14,signoff stopped after electrical failed,n/a,n/a,n/a,0,n/a,n/a,100257
mend_b,2026-12-26 01:18,signoff,0.067,0.000,0.030,0,0,2362537,100257
mend_c,2026-12-26 02:14,signoff,0.100,0.000,0.080,0,0,2358319,85695
release_1_1_a,2026-12-26 06:00,signoff,0.067,0.000,0.086,0,0,2361148,100257
release_1_1_c,2026-12-26 07:03,signoff,0.100,0.000,0.080,0,0,2358319,85695
release_1_1_b,2026-12-26 08:12,signoff,0.067,0.000,0.030,0,0,2362537,100257
