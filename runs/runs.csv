run,level,stage reached,setup WNS (ps),setup TNS (ps),loop WNS (ps),hold WNS (ps),overflow,DRC,cell area (um2),cells,record
tile_01,mvu_tile,detailed placement,172.0,0.0,240.2,7.5,-,not routed,2984.2,24533,tile_01.rst
tile_02,mvu_tile,detailed placement,161.7,0.0,234.0,9.9,-,not routed,2985.4,24552,tile_02.rst
tile_03,mvu_tile,global placement (detailed placement failed),188.0,0.0,240.2,-9.3,-,not routed,2974.8,24398,tile_03.rst
tile_04,mvu_tile,global placement (detailed placement failed),164.3,0.0,235.8,-10.1,-,not routed,2970.7,24352,tile_04.rst
tile_05,mvu_tile,detailed placement,136.5,0.0,228.6,12.5,0.099,not routed,2983.6,24531,tile_05.rst
top_01,mvu_top,detailed placement,64.0,0.0,-,7.7,0,not routed,2547.8,16159,top_01.rst
top_02,mvu_top,detailed placement,4.4,0.0,-,7.9,0,not routed,2550.0,16100,top_02.rst
tile_06,mvu_tile,GDS (routed and filled),98.3,0.0,164.8,7.2,0,0,3172.8,26167,tile_06.rst
tile_07,mvu_tile,GDS (routed and filled),98.4,0.0,164.8,7.2,0,0,3172.1,26158,tile_07.rst
top_03,mvu_top,detailed placement,3.6,0.0,-,7.9,-,not routed,2569.5,16223,top_03.rst
top_04,mvu_top,clock tree,-58.7,-301.3,-,7.7,-,not routed,3122.8,22352,top_04.rst
top_05,mvu_top,global route (before repair),-129.8,-3522.3,-,-129.7,0,not routed,3122.8,22352,top_05.rst
tile_08,mvu_tile,GDS (routed and filled; SIGNOFF PASS),141.4,0.0,169.2,3.9,0,0,3170.3,26131,tile_08.rst
freeze,both,"RTL freeze at 7aa0c0b: LANES 4; mvu_tile 25,342 cells, outline 59.616 x 84.240 um; mvu_top 13,429 own cells, outline 576.288 x 231.660 um",-,-,-,-,-,-,-,-,README.md
top_06,mvu_top,global route (tile clock branches; no repair),-350.0,-6244.6,-,-105.8,0,not routed,2731.1,16967,top_06.rst
top_07,mvu_top,"global route with repair; detailed route unfinished at the stop (7 violations at iteration 39)",-33.0,-167.5,-,-18.4,0,7 (route unfinished),3736.5,29401,top_07.rst
top_08,mvu_top,"routed to GDS, 0 router violations; ECO reported only; sign-off run started",20.8,0.0,-,-31.9,0,0 (router),3797.0,30249,top_08.rst
tile_09,mvu_tile,GDS rebuilt from a clean checkout (SIGNOFF PASS),141.4,0.0,169.2,3.9,0,0,3170.3,26131,tile_09.rst
top_09,mvu_top,"routed to GDS, 0 router violations; ECO stopped; SIGNOFF OPEN after the routing and lvs rows closed",-97.4,-337.0,169.2,-59.7,0,0 (router),3832.7,30078,top_09.rst
top_10,mvu_top,"routed to GDS, 0 router violations after the reroute; sign-off passes slack, routing and lvs; open on clock slew, one pin's slew and the SRAM abstract's M4 markers",20.6,0.0,169.2,8.1,0,0 (router),3550.3,23899,top_10.rst
top_11,mvu_top,"routed, 0 router violations, on a new machine; figures of the route's extraction; the ECO was still routing at the stop",-1.3,-1.3,-,-55.3,0,0 (router),3577.3,24103,top_11.rst
top_11b,mvu_top,"global route from top_11's placement, every leaf buffer over 10 um from its sinks moved; rejected",-114.8,-1086.4,-,-81.8,0,not routed,3563.9,23950,top_11.rst
top_11c,mvu_top,"global route from top_11's placement, the ring_clk leaf buffers (over 40 um from their sinks) moved; every clock pin under 75 ps at SS",0.6,0.0,-,-3.7,0,not routed,3490.7,23251,top_11.rst
top_11d,mvu_top,"global route from top_11c's tree, the SRAM read gates delayed to the registers' mean; clock spread 136.3 ps at SS",-9.2,-9.2,-,-3.8,0,not routed,3472.9,23094,top_11.rst
top_12,mvu_top,"ECO round on the route (0 violations), stalled at 484 router violations; reroute unfinished",-134.8,-326.6,-,-3.7,0,484 router violations after the ECO,3609.4,24440,top_12.rst
top_13,mvu_top,"ECO on top_12's route with the changed nets estimated, routed from the guides (0 violations), then a last ECO of 6 hold buffers routed in ECO mode; sign-off: electrical, clocks, lvs and ir pass, one hold endpoint at FF misses by 0.2 ps",19.6,0.0,-,-0.2,0,0 (router),3604.6,24324,top_13.rst
tile_10,mvu_tile,GDS rebuilt on a new machine (SIGNOFF PASS),141.4,0.0,169.2,3.9,0,0,3170.3,26131,tile_10.rst
top_14,mvu_top,"rebuilt from an empty build folder, ECO and last ECO routed to 0 violations; SIGNOFF OPEN with only drc open on its tool row, flat timing passing in both modes",17.2,0.0,169.2,4.3,0,0 (router),3708.5,25341,top_14.rst
tile_11,mvu_tile,"GDS and views with an SLVT clock tree, insertion 184.2 ps in the SS view (third attempt at the clk insertion); not signed off",135.6,0.0,170.4,6.7,0,0,3166.9,26082,top_15.rst
top_15a,mvu_top,"global route, west pin, SLVT top tree; port registers at 706.1 ps",-37.9,-77.0,-,-19.2,0,not routed,3495.1,23327,top_15.rst
top_15b,mvu_top,"global route, west pin, SLVT top tree and tile_11's views; port registers at 683.5 ps",-38.6,-379.1,-,-1.6,0,not routed,3463.6,23090,top_15.rst
top_15c,mvu_top,"global route, pin at the middle of the north edge, LVT; port registers at 539.2 ps",5.2,0.0,-,-1.4,0,not routed,3455.7,23026,top_15.rst
top_15d,mvu_top,"global route, north pin, SLVT top tree; port registers at 593.7 ps",2.8,0.0,-,8.0,0,not routed,3388.7,22335,top_15.rst
top_15e,mvu_top,"global route, north pin, SLVT top tree and tile_11's views; port registers at 554.4 ps",-25.8,-58.3,-,-4.9,0,not routed,3397.1,22409,top_15.rst
tile_12,mvu_tile,"release 1.0: make signoff on a clean checkout of commit 2888f0c, GDS and views byte for byte tile_10's (SIGNOFF PASS, also with --release)",141.4,0.0,169.2,3.9,0,0,3170.3,26131,release_1.0.rst
top_16,mvu_top,"release 1.0: make signoff on a clean checkout of commit 2888f0c, DEF and netlist byte for byte top_14's; SIGNOFF OPEN with only drc open on its tool row, every own check passing; make handoff read back",17.2,0.0,169.2,4.3,0,0 (router),3708.5,25341,release_1.0.rst
tile_13b,mvu_tile,"release 1.1 outline with the lane regions at 0.78: detailed placement stopped (DPL-0017 on a file entry)",-,-,-,-,-,not routed,-,-,tile_13.rst
tile_13,mvu_tile,"release 1.1 outline, 56.160 x 79.110 um at 70%: GDS and views, SIGNOFF PASS",93.2,0.0,167.6,6.5,0,0,3172.6,26181,tile_13.rst
top_17,mvu_top,"release 1.1 spine with 10.26 um bands, global route: east-west overflow over the SRAMs, detours after the repair; port registers 151.5 ps from the mean",-577.4,-4905.5,-,-89.4,0,not routed,3544.9,24194,top_17.rst
top_18,mvu_top,"release 1.1 spine with 12.15 um bands: routed to GDS; its last ECO routes from the guides and resizes 16 clock drivers; SIGNOFF FAIL on clocks only (4 clock pins at 60.6 ps of slew at TT on one long leaf; 60 scan_in port registers at +61.9 ps, pending); 4,383 hold cells",7.9,0.0,-,4.1,0,0,3349.8,22397,top_18.rst
top_18g,mvu_top,"side run from top_18's placement: the weight port gate on an early branch; global route after repair, 3,540 hold buffers, port registers 80.4 ps from the mean; not adopted",-12.8,-24.1,-,-17.0,0,not routed,-,21598,top_18.rst
top_19,mvu_top,"third hold-cell attempt from top_18's inputs: late input port registers on clock branches of their own (TOP_PORT_BRANCHES = 1); 3,554 hold cells at global route and 4,203 routed (top_18: 3,801 and 4,383), scan_in port registers inside the window at global route; its last ECO's route from the guides moved setup from +24.9 to -22.9 ps, sign-off: clocks pass, setup -7.0 ps on one endpoint",-7.0,-7.0,-,6.6,0,0,-,22357,top_19.rst
top_20,mvu_top,"top_19's last-ECO database through the swap stage (3 SLVT swaps, no wire changed): setup +11.2 ps at SS and hold +5.6 ps at FF in sign-off; clocks pass (port skew 48.5 ps, slew 50.7 ps at TT); drc open on its tool row; 4,203 hold cells (pending)",11.2,0.0,-,5.6,0,0,3368.5,22357,top_20.rst
tile_14,mvu_tile,"release 1.1 run: make signoff on a clean checkout of 84545bb; the same layout as tile_13 (final DEF, netlist and views byte for byte); SIGNOFF PASS",93.2,0.0,167.6,6.5,0,0,3172.6,26181,release_1.1.rst
top_21,mvu_top,"release 1.1 run: make signoff on a clean checkout of 84545bb; the same layout as top_20 (final DEF and netlist byte for byte); SIGNOFF OPEN with only drc open on its tool row, every own check passing but the pending hold cells (4,203)",11.2,0.0,167.6,5.6,0,0,3368.5,22357,release_1.1.rst
tile_15,mvu_tile,"drn_data minimum output delay -15 ps (was +15 ps) in the specification, SDC and sign-off configuration; rebuilt from synthesis, every recorded figure equal to tile_14's; SIGNOFF PASS; the old SDC fails the corrected configuration's sdc check",93.2,0.0,167.6,6.5,0,0,3172.6,26181,tile_15.rst
top_22,mvu_top,"the status crossing repaired (acknowledge follows the request through a core reset), new synthesis and layout on release 1.1's flow; make signoff: setup +28.7 ps, 2,999 hold cells (target met), but one long ring_clk net leaves four buffer inputs at 333 ps of slew and ring_in at -10.5 ps hold at FF (pending); drc on its tool row; hand-off read back",28.7,0.0,167.6,-10.5,0,0,3255.6,21215,top_22.rst
top_23,mvu_top,"top_22 from the last ECO on, which now moves clock tree sinks over 150 um from their driver to a nearer driver of the same level (ring_clk's four far loads) and repairs hold behind the move; SIGNOFF OPEN with only drc open on its tool row (29 passed); every own check passes, flat timing included; 3,005 hold cells; hand-off read back",19.5,0.0,167.6,3.1,0,0,3256.2,21221,top_23.rst
