run,level,commit,stage,wns_ns,tns_ns,hold_wns_ns,overflow,drc,cell_area_um2,note
tile-place-1,xbr_tile,34c4878,place,-0.092,-0.24,-0.626,,,512423,"1,440 x 1,410 core at 54.9%; a tie cell per reset pin; functional SDC, ideal clocks; tile RTL uncommitted"
tile-place-2,xbr_tile,34c4878,place,-1.070,-28.92,-0.654,,,491187,"1,440 x 1,504.44 core, shared tie cells; scan legs crossed the band"
tile-place-3,xbr_tile,34c4878,place,-0.440,-1.10,-0.654,,,,"scan bands over the flops; weak gates with 1.2 to 1.4 ns slew"
tile-place-4,xbr_tile,34c4878,place,-0.314,-6.62,-0.638,0,,487865,"SLEW_MARGIN 60; 50.3%; flow view with free test controls -1.253/-1231.8; overflow from a global route trial"
tile-cts-trial-1,xbr_tile,34c4878,cts,-0.081,-1.2,,,,562651,"flow view after post_cts repair; every clock buffer buf_16; skew 1.27 ns"
tile-cts-trial-2,xbr_tile,34c4878,cts,0.001,0.0,,,,527990,"flow view after post_cts repair; CTS_BUF_LIST up to buf_8; skew 1.34 ns; hold not repaired (359 endpoints)"
tile-place-5,xbr_tile,312d143,place,-0.595,-2.75,-0.641,,,416318,"ROUTE_DEPTH 32; 378-row core (1,440 x 1,428.84) at 49.5%; sign-off view, ideal clocks; worst path the egress pop to fill"
tile-cts-1,xbr_tile,312d143,cts,0.030,0.0,,,,443358,"398-row core; gated branches built by script, SRAMs on own leaves, balanced; nominal clock spread 0.151 ns at slow; no failing hold endpoint; sign-off view, placement parasitics"
tile-cts-2,xbr_tile,312d143,cts,0.023,0.0,,,,441425,"378-row core; each gate drives its branch; spread 0.153 ns at slow; 498 hold buffers, no failing hold endpoint"
tile-grt-1,xbr_tile,312d143,grt,0.007,0.0,0.087,0,,445611,"flow view after repair; Metal2 39.3%, Metal3 43.0%; 87 antenna violations repaired"
tile-route-1,xbr_tile,312d143,route,0.200,0.0,0.033,0,0,445715,"extracted, nominal RC; clock spread 0.280 ns routed; sign-off: one net split by extraction, B_DOUT[5] at 64.38 fF"
tile-cts-3,xbr_tile,312d143,cts,0.027,0.0,0.099,,,441413,"buf_8 beside each gate drives its branch; spread 0.181 ns at slow; 450 hold buffers"
tile-grt-2,xbr_tile,312d143,grt,0.002,0.0,0.089,0,,444584,"flow view after repair; Metal2 39.4%, Metal3 43.1%; 92 antenna violations repaired"
tile-route-2,xbr_tile,312d143,route,0.217,0.0,0.051,0,0,444695,"routed-tile ECO (5 B_DOUT buffers, _09411_ routed again); extracted, nominal RC; clock spread 0.215 ns routed"
tile-route-3,xbr_tile,90db0fa,signoff,0.166,0.0,0.042,0,0,443701,"rebuilt after the routing-table fix; whole sign-off run: 26 checks pass, gatesim and mutants fail (runs/tile/11_signoff.rst)"
top-place-2,xbr_top,718bf46,place,-1.568,-242.1,-0.003,0,,159780,"tile abstract with a budget timing model (estimate); 922 nets cross the center line, 49% of the arm tracks (runs/top/placement.rst)"
top-place-3,xbr_top,84bfec9,place,0.380,0.0,-0.485,,,159070,"routed tile's views at slow and fast; spine chains 8 to 10 stitched; sign-off view, ideal clocks; hold repaired after the tree"
top-route-1,xbr_top,0f1a798 (earlier working tree),route,,,,0,0,,"clock layers Metal5 to TopMetal1: 46 signal nets on TopMetal1; sign-off slack passed, capacitance 318.7 fF on place7579/X (runs/top/routing.rst)"
top-cts-3,xbr_top,84bfec9,cts,0.028,0.0,0.018,,,,"trunk of 8 delay cells, taps 3.423 ns, spine mean 4.773 ns at slow (placement parasitics); 152 hold buffers"
top-grt-3,xbr_top,84bfec9,grt,0.001,0.0,0.103,0,,191338,"clock layers Metal4 to Metal5, CAP_MARGIN 50; 3,652 diodes beside tile pins and the gates they drive"
top-route-3,xbr_top,84bfec9,route,0.270,0.0,0.075,0,0,191588,"sign-off SPEF; taps 3.540 to 3.541 ns; spine registers 5.091 to 5.363 ns at slow, over the 5.1 ns cap"
top-cts-4,xbr_top,9c5633a,cts,-0.026,-0.03,0.001,,,,"spine branch stops 0.30 ns short of the tiles' mean leaf; 388 hold buffers"
top-grt-4,xbr_top,9c5633a,grt,0.022,0.0,0.126,0,,195369,"as top-grt-3"
top-route-4,xbr_top,9c5633a,route,0.642,0.0,0.117,0,0,195663,"flow SPEF, one extraction for both corners; spine registers 4.644 to 4.878 ns, tiles' mean leaf 4.893 ns at slow"
top-route-5,xbr_top,9084f1c,route,-0.086,-0.11,-0.077,0,0,201037,"slacks from flat timing; current tile's views, synthesis to GDS with 4 threads; flat timing: link output hold -0.085 ns slow, -0.077 ns fast; tiles 4.912 to 5.137 ns (runs/top/closure.rst)"
top-route-6,xbr_top,5ecc8cd,route,-0.035,,0.042,0,0,209752,"slacks from flat timing; flow asks 0.35 ns more hold at link outputs; flat link output hold +0.302 ns slow, +0.066 ns fast; a tile register at 5.165 ns"
top-route-7,xbr_top,5ecc8cd,route,0.103,0.0,0.026,0,0,205275,"slacks from flat timing; trunk and spine branch centered; flat timing passes; spine registers 4.730 to 5.120 ns"
top-eco-8,xbr_top,44007f9,eco,0.027,0.0,0.042,0,0,205275,"slacks from flat timing; spine branch dlygate4sd2 swapped for dlygate4sd1; flat timing, insertion 4.650 to 5.039 ns, skew 0.555 ns and tap spread 2.5 ps pass"
tile-route-4,xbr_tile,a32bc42,signoff,0.393,0.0,0.044,0,0,444460,"370-row core, band straps, capture registers at B_DOUT, stricter antenna model (633 nets repaired at global route), hold ECO of six delay cells; 52.0% routed; sign-off passes but for goals (stale pending row) and record (runs/tile/13_rebuild.rst)"
top-grt-9,xbr_top,0b59ea6,grt,,,,318,,,"first top of the 370-row tile at placement density 0.60: global routing overflowed 318 edges at the spine center after 30 extra iterations"
top-route-9,xbr_top,64840eb,route,0.238,0.0,0.090,0,0,,"density 0.50, H-tree drawn on Metal5 and TopMetal1, spine leaves balanced (110 buffers); sign-off parasitics and slack; flat setup +0.189, insertion 4.781 to 5.027 ns, skew 0.418 ns, taps 2.7 ps (runs/top/rebuild.rst)"
tile-route-5,xbr_tile,9febafe,signoff,0.300,0.0,0.044,0,0,453228,"release 1.1 run: straps over the rails, link output hold asked in the tile, fed at the top straps' crossings; SIGNOFF PASS, 29 checks; IR 0.069%"
top-route-10,xbr_top,9febafe,signoff,0.109,0.0,-0.020,0,0,221086,"release 1.1 run: 10 um TopMetal2 straps fed at their ends (IR 0.265%), fanout 8, SLEW_MARGIN 60; SIGNOFF FAIL on one hold endpoint (scan_in[8]); flat +0.055/+0.006 ns"
top-route-11,xbr_top,e266f36,signoff,0.190,0.0,0.077,0,0,222108,"release run of e266f36: 0.2 ns more hold asked at the scan and APB inputs; SIGNOFF PASS, 30 checks; strict antenna 12 markers in the tile; hand-off stopped at the models"
tile-route-6,xbr_tile,87fe2d1,signoff,0.223,0.0,0.029,0,0,458553,"release 1.1 run: no shared tie on SRAM pins, SRAM LEF gate areas net of the macro's own metal; SIGNOFF PASS, 29 checks; IR 0.045%; strict antenna 0 markers"
top-route-12,xbr_top,87fe2d1,signoff,0.239,0.0,0.093,0,0,217850,"release 1.1 run: SIGNOFF PASS, 30 checks; IR 0.277%; flat +0.191/+0.029 ns; hand-off read-back fails on the models (tile in place 0.171 ns)"
top-handoff-1,xbr_top,ffd8093,handoff,,,,,,,"make handoff with the late and early model views on the 87fe2d1 build: top and tile models within 0.005 ns of flat timing at slow, typ and fast; GDS and SDC read-backs pass"
top-clock-2,xbr_top,3641d1a,signoff,0.169,0.0,0.098,0,0,,"trial, not landed: root net, trunk and split drawn with the trunk folded into two rows (scripts kept as a patch then, in the flow since 7af2333); SIGNOFF FAIL on one net at 316.1 of 300 fF; flat +0.120/+0.029 ns"
tile-route-7,xbr_tile,ffd8093,signoff,0.223,0.0,0.029,0,0,458553,"release 1.1 run: same layout and figures as 87fe2d1; SIGNOFF PASS, 29 checks"
top-route-13,xbr_top,ffd8093,signoff,0.239,0.0,0.093,0,0,217850,"release 1.1 run: same layout and figures as 87fe2d1; SIGNOFF PASS, 30 checks; every own check passes; hand-off read back at every corner"
top-clock-3,xbr_top,3641d1a,grt,,,,,,,"trial, not landed: folded trunk with repair_design after antenna repair; 540 buffers in 244 nets for diode fanout; incremental global route stopped after 56 min"
top-clock-4,xbr_top,d479475,signoff,0.118,0.0,0.108,0,0,216619,"trial: folded trunk, keep-out round via landings, 33 drivers resized after antenna repair; every check passes but record; flat +0.118/+0.029 ns; nearest other Metal5 0.540 um"
tile-route-8,xbr_tile,7af2333,signoff,0.223,0.0,0.029,0,0,458553,"release 1.1 run: same tile layout and figures as ffd8093; SIGNOFF PASS, 29 checks (30 with --release)"
top-route-14,xbr_top,7af2333,signoff,0.118,0.0,0.108,0,0,216619,"release 1.1 run: clock drawn from the root pin, same top as trial top-clock-4; SIGNOFF PASS, 30 checks (31 with --release); every own check passes"
top-eco1-1,xbr_top_eco1,26ac20f,signoff,0.117,0.0,0.109,0,0,217801,"ECO 1 trial on the release 1.1 routed top: 81 cells added, 124 nets routed again, none moved; every check passes but those that need the patched bench (not yet written) and record; first trial failed fanout 10 of 8 at the decode"
tile-route-9,xbr_tile,47fdb47,signoff,0.223,0.0,0.029,0,0,458553,"release 1.2 run: tile as in release 1.1; SIGNOFF PASS, 29 checks (30 with --release)"
top-route-15,xbr_top,47fdb47,signoff,0.118,0.0,0.108,0,0,216619,"release 1.2 run: release top, final.odb byte for byte release 1.1's; SIGNOFF PASS, 30 checks (31 with --release)"
top-eco1-2,xbr_top_eco1,47fdb47,signoff,0.117,0.0,0.109,0,0,217801,"release 1.2 run: ECO top, final.odb byte for byte trial top-eco1-1's; 81 cells added, 157 nets routed again, none moved; SIGNOFF PASS, 31 checks (32 with --release)"
tile-route-10,xbr_tile,46d2aa1,signoff,0.223,0.0,0.029,0,0,458553,"session build for release 1.3: tile as in release 1.2; SIGNOFF PASS, 30 checks, record within release 1.2's figures"
top-eco2-1,xbr_top_eco2,ef771c0,edit,,,,,,,"ECO 2 trial 1, stage script uncommitted: stopped at the eg_stop tap, antenna diodes counted as loads (net8649: 8 gates, 33 diodes)"
top-eco2-2,xbr_top_eco2,ef771c0,edit,,,,,,,"ECO 2 trial 2, stage script uncommitted: stopped at u_core_reset_apb, its two stages cleared from two branches of the spine reset"
top-eco2-3,xbr_top_eco2,8073dd0,signoff,0.088,0.0,0.108,0,0,218020,"ECO 2 trial 3 on the release 1.2 top: 20 cells added, 39 nets touched, 66 routed again, none moved; SIGNOFF PASS, 32 checks (33 with --release at 1b29767); setup -0.029 ns from a new full-flag run beside a worst-path net"
tile-route-11,xbr_tile,1b29767,signoff,0.223,0.0,0.029,0,0,458553,"clean-clone make signoff of release 1.3 (stopped at the landing): final.odb as the session build's; SIGNOFF PASS, 29 checks"
top-route-16,xbr_top,1b29767,signoff,0.118,0.0,0.108,0,0,216619,"same run: release top, final.odb as the session build's; SIGNOFF PASS, 30 checks; own checks and hand-off pass"
top-eco1-3,xbr_top_eco1,1b29767,signoff,0.117,0.0,0.109,0,0,217801,"same run: ECO 1 top with the shared ECO procedures, final.odb as the session build's; SIGNOFF PASS, 31 checks"
top-eco2-4,xbr_top_eco2,1b29767,signoff,0.088,0.0,0.108,0,0,218020,"same run: ECO 2 top, final.odb as the session build's; SIGNOFF PASS, 32 checks; own checks and hand-off not reached"
