run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
corr_tile_place_1,corr_tile,place,1.673,0.000,0.091,0.0000,,456820,ideal clocks; slow setup and fast hold with placement parasitics; groups placed as a ring
corr_top_place_1,corr_top,place,0.589,0.000,-0.233,0.0000,,188250,ideal clocks; tiles as placed-tile views; hold misses only at SRAM inputs; area is standard cells without the 471699 um2 of SRAMs
corr_tile_place_2,corr_tile,place,1.841,0.000,0.092,0.0000,,399871,LAGS 56; ideal clocks; slow setup and fast hold with placement parasitics
corr_tile_route_1,corr_tile,cts,0.454,0.000,0.091,,,433233,propagated clocks and placement parasitics; scan_en and test_mode free; 6 balance buffers; skew 0.193 ns at slow
corr_tile_route_1,corr_tile,global_route,0.464,0.000,0.084,0.0000,,434001,global-route parasitics; scan_en and test_mode free; 18 antenna diodes
corr_tile_route_1,corr_tile,final,1.478,0.000,0.044,0.0000,0,434017,extracted nominal RC; router 0 violations; sign-off setup +1.192 and hold +0.037; deck drc 0 markers; routed skew 0.300 ns at slow
corr_top_route_1,corr_top,cts,0.569,0.000,0.089,,,237717,placement parasitics after the tree and repair; 1220 hold buffers; clk insertion 3.80 and skew 0.54 ns at slow once routed
corr_top_route_1,corr_top,global_route,0.147,0.000,-0.081,0.0000,,,after repair on the global routes and antenna repair; global-route parasitics; hold is repaired after the tree
corr_top_route_1,corr_top,final,-0.656,-0.656,0.039,0.0000,0,246172,extracted; the one miss is scan_in[9] into the hclk chain (constraints); res_ready +0.209; clk skew across the hierarchy 0.535 ns at slow; area is cells without SRAMs
corr_top_eco_1,corr_top,eco,0.218,0.000,0.101,,0,,three ECO rounds on the routed top of corr_top_route_1: clock sink buffers; repair and driver buffers on the extraction; hold margin 0.1 ns; flow's nominal extraction
corr_top_eco_1,corr_top,final,0.148,0.000,0.072,0.0000,0,248511,signoff PASS with --record (slow setup; fast hold); clock slew 144 ps at typical; skew across the hierarchy 0.519 ns (own check); area is cells without SRAMs
corr_tile_closure_1,corr_tile,final,1.192,0.000,0.054,0.0000,0,448375,clean builds of cf8f68b (four clones, equal DEFs); corner RC; sign-off +1.1916/+0.0537 SIGNOFF PASS; hold margin 0.15 at the tree
corr_top_closure_1,corr_top,global_route,0.352,0.000,-0.282,0.0000,,,clean build of cf8f68b; repair again on the global routes (11 violations in round 1, none in round 2); corner RC estimates
corr_top_closure_1,corr_top,final,0.164,0.000,0.147,0.0000,0,258002,clean builds of cf8f68b (two clones, equal DEFs); ECO rounds 5_3 and 5_4 then clean; sign-off +0.1644/+0.1344 SIGNOFF OPEN (hclk port skew 0.817, die 0.09% over, reset_race); flat skew 0.845 ns; area is cells without SRAMs
corr_top_closure_2,corr_top,global_route,0.388,0.000,0.003,0.0000,,,clean build of 76cb9d7; reset-echo RTL; full route after each repair; adjustment 0.05 on Metal3; no overflow; after the antenna repair
corr_top_closure_2,corr_top,final,0.342,0.000,0.139,0.0000,0,259927,clean build of 76cb9d7 (scratch build byte-equal); ECO rounds 5_3 to 5_7 with two clock balance rounds, then clean; sign-off +0.3416/+0.1393 SIGNOFF PASS (--record); flat skew 0.390 ns; hclk port skew 0.368 ns; area is cells without SRAMs
handoff_views_1,both,handoff,,,,,,,"copy of release 1.0 build (2b0e194); self-contained SDCs 8/8 within 0.000002 ns; bounded views: worst excess over flat +2.2 ps tile, +0.7 ps top; top signoff with bounded tile views SIGNOFF PASS (+0.3416/+0.1393); clean build of fb6da07: DEFs byte-equal to 1.0, tile SIGNOFF PASS, stopped (wrapper SDC race)"
handoff_views_1,both,final,0.342,0.000,0.139,0.0000,0,259927,"clean build of 437ed05: DEFs byte-equal to release 1.0; SIGNOFF PASS corr_tile (28) and corr_top (30), --release PASS both; model-compare PASS 30 of 30; hand-off SDC test 8 of 8; make checks all passed"
clock_tree_1,corr_top,route,,,,,,,"trial 1 on a copy of release 1.1's build: clock nets without registers on Metal4 and Metal5, leaf buffers at their registers, repeaters on every long clock net, hclk balanced; flat before the ECO: skew 0.622 ns, insertion 4.072 ns, clock-path slew 0.313 ns, clock pin 148 ps (typ)"
clock_tree_1,corr_top,route,,,,,,,"trial 3: leaf balance at global route (90th percentile target); flat before the ECO: skew 0.450 ns, insertion 4.235 ns, tile pins 2.662 ns over the plan's 2.6 ns, clock-path slew 0.389 ns, clock pin 140 ps"
clock_tree_1,corr_top,route,,,,,,,"trial 4: tile pins held to 2.55 ns at the tree stage; flat before the ECO: skew 0.443 ns, insertion 4.158 ns, tile pins 2.585 ns, clock-path slew 0.330 ns, clock pin 134 ps; every release target met"
clock_tree_1,corr_tile,final,1.295,0.000,0.109,0.0000,0,454714,"release layout of ab66b3d with spares (28 groups, 392 cells) and the inner-net buffer; signoff PASS (28); insertion 1.664 ns, skew 0.162 ns at slow"
clock_tree_1,corr_top,final,0.255,0.000,0.119,0.0000,0,265369,"release layout of ab66b3d; ECO two editing rounds, then clean; signoff PASS (30) with the record rewritten; frozen clock tree 6 of 6; flat setup +0.295 hold +0.074; before the ECO skew 0.444 insertion 4.232 tile pins 2.597; final skew 0.464 insertion 4.251 tile pins 2.600 ns; area is standard cells without SRAMs"
eco_1,corr_top,final,0.255,0.000,0.119,0.0000,0,265369,"version 0x02 on release 1.2's base layers: 11 nets rewired to 4 spare cells of group x2017_y163 and routed alone; frozen base_layers and Metal1 to TopMetal2 20 of 20, cells added/removed/resized/moved 0, nets rerouted 11; signoff PASS (31); flat setup +0.294 hold +0.074; clock figures as release 1.2; area is standard cells without SRAMs"
resets_1,corr_top,final,0.143,0.000,0.149,0.0000,0,271456,"release 1.4 working build at 3ec341a: version 0x02 with unreset crossing data, code response and memory address and data; SRAM capture flops and ECO driver buffers kept at their drivers; signoff PASS (31) with --record; flat setup +0.201 hold +0.109; insertion 3.924 skew 0.327 tile pins 2.380 ns; model-compare failed on the tile view (prof_valid +25.0 ps); area is standard cells without SRAMs"
handoff_views_2,corr_top,final,0.143,0.000,0.149,0.0000,0,271456,"release 1.5 on the layout of resets_1: views fitted and compared by the worst path at each pin; model-compare 48 of 48 (tile view +3.0 ps at worst, was +25.0 ps); signoff PASS (31) with --record, record unchanged; area is standard cells without SRAMs"
