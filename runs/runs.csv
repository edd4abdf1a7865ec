run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
corr_tile_place_1,corr_tile,place,1.673,0.000,0.091,0.0000,,456820,ideal clocks; slow setup and fast hold with placement parasitics; groups placed as a ring
