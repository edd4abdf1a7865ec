run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
corr_tile_place_1,corr_tile,place,1.673,0.000,0.091,0.0000,,456820,ideal clocks; slow setup and fast hold with placement parasitics; groups placed as a ring
corr_top_place_1,corr_top,place,0.589,0.000,-0.233,0.0000,,188250,ideal clocks; tiles as placed-tile views; hold misses only at SRAM inputs; area is standard cells without the 471699 um2 of SRAMs
corr_tile_place_2,corr_tile,place,1.841,0.000,0.092,0.0000,,399871,LAGS 56; ideal clocks; slow setup and fast hold with placement parasitics
corr_tile_route_1,corr_tile,cts,0.454,0.000,0.091,,,433233,propagated clocks and placement parasitics; scan_en and test_mode free; 6 balance buffers; skew 0.193 ns at slow
corr_tile_route_1,corr_tile,global_route,0.464,0.000,0.084,0.0000,,434001,global-route parasitics; scan_en and test_mode free; 18 antenna diodes
corr_tile_route_1,corr_tile,final,1.478,0.000,0.044,0.0000,0,434017,extracted nominal RC; router 0 violations; sign-off setup +1.192 and hold +0.037; deck drc 0 markers; routed skew 0.300 ns at slow
corr_top_route_1,corr_top,global_route,-0.641,-16.283,-0.033,0.0000,,,after antenna cells; global-route parasitics; misses on res_ready paths
corr_top_route_1,corr_top,final,-0.784,-16.611,-0.006,0.0000,0,716794,extracted; 1 antenna net left; skew across the hierarchy 0.610 ns at slow; area is cells and SRAMs
