run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
corr_tile_place_1,corr_tile,place,1.673,0.000,0.091,0.0000,,456820,ideal clocks; slow setup and fast hold with placement parasitics; groups placed as a ring
corr_top_place_1,corr_top,place,0.589,0.000,-0.233,0.0000,,188250,ideal clocks; tiles as placed-tile views; hold misses only at SRAM inputs; area is standard cells without the 471699 um2 of SRAMs
corr_tile_place_2,corr_tile,place,1.841,0.000,0.092,0.0000,,399871,LAGS 56; ideal clocks; slow setup and fast hold with placement parasitics
