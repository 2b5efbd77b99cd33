run,level,stage reached,cells,cell area um2,utilization %,setup WNS ps,setup TNS ps,hold WNS ps,overflow,DRC count,minutes,record,note
tile-1,rip_tile,detailed placement,19470,2618,,,,,,,10.9,tile_scan_chains.rst,counts from synthesis. 12 chain ports gave chains of 324 and 325 flops
tile-2,rip_tile,detailed placement,20288,,60.2,-56.7,-2065.8,,,,10.6,tile_place_timing.rst,433 feedthrough endpoints failed without repair after placement
tile-3,rip_tile,detailed placement,20228,2935,60.2,0.8,0,,,,11.6,tile_place_timing.rst,setup repair after port buffering
tile-4,rip_tile,detailed placement,20228,2934,60.2,20.8,0,-9.7,0,,8.8,tile_place_timing.rst,placed with the earlier port budgets and timed with the current ones. Hold with ideal clocks. Overflow from a trial global route
top-1,rip_top,floorplan,20860,2523,,,,,,,4.7,top_floorplan.rst,counts from synthesis with the 8 tiles. MPL-0006 in the macro placer
top-3,rip_top,detailed placement,27810,,81.1,,,,689,,14.5,top_floorplan.rst,west ports over the whole edge
top-4,rip_top,detailed placement,27857,,81.1,,,,14,,15.8,top_floorplan.rst,west ports at the bands. Tile views with an unbuffered clock net
top-5,rip_top,detailed placement,26571,2883,80.9,-44.6,-148.2,-4.7,0,,14.5,top_floorplan.rst,tile views for ideal clocks
top-6,rip_top,detailed placement,26571,2883,80.9,12.2,0,-4.7,0,,14.0,top_floorplan.rst,setup repair after port buffering
tile-5,rip_tile,detailed placement,20137,2926,60.0,0.9,0,-9.6,0,,10.8,tile_place_timing.rst,current port budgets from synthesis onwards
ci-1,rip_tile,detailed placement,20137,2926,60.0,,,,,,17.0,tile_floorplan.rst,make ci from an empty build folder. Checks and both early sign-offs passed
tile-6,rip_tile,global route,,3273,67.1,0.5,0,6.0,0,70,,tile_route.rst,clock tree with 2201 hold buffers (5.2% of cell area). Hold at FF. DRC count is the detailed router's after its fourth pass; the route was still running
ci-2,both,detailed placement,,,,,,,,,25,ci-2.rst,.ci/run from a clean clone with an empty HOME: 3 passed and 0 failed
tile-7,rip_tile,GDS and sign-off,23299,3236,62.4,-5.2,-16.7,1.0,0,0,80,tile_route_signoff.rst,outline 64.80 um wide. Placed 56.0%. Setup and hold from signoff at SS and FF. Failed gatesim (bench) and port_buffers
top-7,rip_top,global route,27638,,,0.8,,-3.3,57,,40,top_clock_route.rst,trial on tile views from the tile's global route. Overflow at the east margin (u_tile7 tie nets). Clock gate enable -98 ps before the enable registers were moved
tile-8,rip_tile,GDS and sign-off,23467,3251,62.7,-4.7,-4.7,0.7,0,0,89,tile_route_signoff.rst,buffered feedthroughs and scan outputs and 10 ps setup margin. Setup and hold from signoff. Only output_setup fails (cnt_in[352] to cnt_out[352])
top-8,rip_top,global route,28814,,,-129.4,,-20.8,12,,45,top_clock_route.rst,tile-7 views. Top registers 15 ps below the latest tile (3763 hold buffers). 12 overflowing edges after 30 rounds and a repair that did not converge
top-9,rip_top,GDS and sign-off,27873,,,-1500.5,-469300,-237.6,0,1,,top_clock_route.rst,top registers level with the latest tile (2816 hold buffers). 50 rounds of global route and no repair after it. Setup and hold from sign-off at SS. DRC count is the detailed router's (one M6 short)
ci-3,both,detailed placement,,,56.1,,,,,,14,ci-3.rst,.ci/run from a clean clone of f3c36f5 with an empty HOME: 3 passed and 0 failed
tile-9,rip_tile,ECO and sign-off,23467,3251,62.7,7.0,0,0.7,,0,4,tile_eco.rst,226 feedthrough buffers of the tile-8 database swapped to SLVT with no cell moved and no wire changed. Setup and hold from sign-off. A first attempt that rerouted 553 nets is in the record
ci-4,both,detailed placement,,,56.0,,,,,,15,ci-4.rst,.ci/run from a clean clone of f19c535 with an empty HOME: 3 passed and 0 failed
top-10,rip_top,GDS and sign-off,27105,3181,,-80.0,-400.6,-493.2,1,0,95,top_closure.rst,centre region for global placement and the designed clock structure. Placed and routed on the tile-8 views, finished and signed off with the tile-9 ECO tile. Setup and hold from sign-off (func setup -60.9 ps at SS). Global route as the top's own stage with one overflow; one M6 short left by the detailed router on 12 threads
ci-5,both,detailed placement,,,56.0,,,,,,12,ci-5.rst,.ci/run from a clean clone of a9cac4d with an empty HOME: 3 passed and 0 failed
top-11,rip_top,ECO and sign-off,27986,3269,,-33.0,-82.4,2.8,,0,45,top_eco.rst,"flow/rip_top/eco.tcl on the top-10 database: APB test clock delay chain removed, four tile clock trims, repair after an incremental global route, 8,784 nets rerouted with no router violation. Setup -33.0 ps in shift only (u_tile1 crossbar inputs); func +0.5 ps at SS; 45 pins over the slew limit at SS. Trial 3 of the same script (before trims, tie cells and slew sizing) read -34.2 ps, -1.9 ps of hold and one M2 spacing"
top-12,rip_top,ECO trial and partial sign-off,27986,,,-33.3,-83.4,,,0,25,top_eco.rst,"rejected second stage on top-11: 39 drivers of pins near the slew limit sized up on extracted parasitics; slew worse (75 pins at SS, worst 0.345 ns against 0.332 ns), so the stage was dropped"
ci-6,both,detailed placement,,,56.0,,,,,,15,ci-6.rst,.ci/run from a clean clone of 36af60d with an empty HOME: 3 passed and 0 failed
top-13,rip_top,GDS,27660,,,-128.5,-790.3,-15.5,4,1,65,top_flow_fixes.rst,"top flow from resizing with the fixes at their causes (fanout tree, APB mux input off the tree, scan hops and ties after the tree, repair after global route), on the global placement of run top-10 and the tile-9 views; setup, TNS and hold from the flow's final report at SS with its own extraction; one M6 short at the exchange pins"
top-14,rip_top,closure stage and sign-off,28655,3361,,-25.8,-200.7,-20.1,,0,55,top_flow_fixes.rst,"closure stage on the top-13 database with tile views re-timed with the derates: 657 tile-input drivers sized, 995 hold buffers, 5399 nets rerouted, no router violation; SIGNOFF FAIL (slack, electrical; sdc open as a fault of the command); setup and hold from sign-off, func at SS and FF"
ci-7,both,detailed placement,,,56.0,,,,,,17,ci-7.rst,.ci/run from a clean clone of 66012bf with an empty HOME: 3 passed and 0 failed
tile-10,rip_tile,closure trial (stopped),,,,0.3,0,2.6,,1832,45,top_flow_fixes.rst,"trial: input margins for the top (25 ps hold at link and crossbar inputs, 30 and 20 ps more setup at crossbar ready and count inputs); setup and hold with the margins from the global-route estimate; 252 cells to SLVT, 18 hold buffers, 619 nets rerouted; the detailed route stopped on DRT-1231 and its retry was stopped at 8,450 violations, so no routed tile"
ci-8,both,detailed placement,,,56.0,,,,,,26,ci-8.rst,.ci/run from a clean clone of a2c17f0 with an empty HOME: 3 passed and 0 failed
tile-11,rip_tile,closure stage and sign-off,22728,3269,63.0,6.8,0,0.8,,0,250,clean_run.rst,"clean make signoff from fed8e61, resumed at a2c17f0 for the closure stage: base identical to tile-8 (-4.68 ps), closure stage with input margins (252 cells to SLVT, 28 up, 175 hold buffers, every signal net routed again in 93 min on 14 threads); SIGNOFF PASS in both workloads; setup and hold from sign-off"
top-15,rip_top,closure stage (stopped before sign-off),,,,-30.4,-413.4,,,0,30,clean_run.rst,"clean make signoff, top from the tile-11 views: routed base -5.16 ps; the closure stage had no dont-use list, hold repair put a 127 ps HB4xp67 on the scan enable trunk, so u_tile0/test_se fell to -30.4 ps (final report at SS); sign-off stopped at its start"
top-16,rip_top,closure stage and sign-off,26992,3235,81.7,-5.9,-5.9,-0.6,,0,122,clean_run.rst,"closure stage of 697e267 on the same routed top: dont-use list set, tile clocks trimmed by 1 or 2 delay buffers to RVT (u_tile1 to u_tile7), 2 hold buffers, 3655 nets rerouted, no router violation; func +5.3 ps setup at SS and +4.7 ps hold at FF; misses only in staggered shift (setup and hold figures of the table); sign-off OPEN on slack and sdc once the electrical rows went; project checks pass but for flat timing in staggered shift"
ci-9,both,detailed placement,,,56.1,,,,,,26,ci-9.rst,.ci/run from a clean clone of 6dd8657 with an empty HOME: 3 passed and 0 failed
top-17,rip_top,closure stage and sign-off,26998,3235,81.7,5.4,0,4.8,,0,133,top_shift_closure.rst,"closure stage of 87a68fd on the routed top of the clean run: own reset drivers for u_tile1 and u_tile6, a hold buffer at each of the four gate_enable inputs, staggered-shift budgets of tiles 1 to 6 from the mean tile register arrival; 26 cells added, 5024 nets rerouted, no router violation; every mode met at SS, TT and FF (staggered shift +34.5 ps setup at SS, +6.5 ps hold at FF); sign-off FAIL on stale slack rows read at its start, OPEN on sdc with them gone; every project check passes, flat timing included; setup and hold from sign-off"
top-17v,rip_top,sign-off,26998,3235,81.7,9.7,0,2.8,,0,84,tile_views_slew.rst,"the top-17 database signed off at bfa2c2d with tile views whose setup, hold and feed-through arcs are tables over input slew (seven runs of the model writer); staggered shift +20.8 ps setup at SS against +19.1 ps flat (+34.5 ps with the single-slew views), func +9.7 ps against +8.2 ps flat; worst hold +2.8 ps at FF on the crossbar ready inputs of u_tile0 (+3.2 ps flat); sign-off OPEN on sdc alone in both workloads; every project check passes; setup and hold from sign-off"
tile-12,rip_tile,closure stage and sign-off,22892,3276,,+7.0,0,+0.6,0,0,90,clean_signoff.rst,"clean make signoff on a new machine: base flow at 4d6e955 on 14 threads (detailed route 30 min, same violation counts as tile-11), closure stage at db448ac with the dont-use list (339 BUFx2 hold buffers) and the route of changed nets only (DRT-1231 in round 1, clean in round 2). SIGNOFF PASS in both workloads"
top-18,rip_top,closure stage and sign-off,27026,,,-15.3,-59.4,-3.6,0,0,86,clean_signoff.rst,"same clean make signoff, top built on the slew-indexed views of tile-12. SIGNOFF FAIL in both workloads on slack (crossbar ready window of tile-12, test_shift_phase -63.3 ps at SS); sdc open as before; flat timing FAIL"
tile-13,rip_tile,closure stage and sign-off,22918,,,+6.9,0,+0.6,0,0,47,closure_top20.rst,"new machine, build/ empty: base flow at 65fea06 (same inputs as tile-12), closure stage at 8f561cf with 45 ps of setup and 40 ps of hold margin on the crossbar ready inputs (365 BUFx2 hold buffers, DRT-1231 in round 1, clean in round 2). SIGNOFF PASS in both workloads, signed off at 2571244"
top-20,rip_top,closure stage and sign-off,26983,,,+2.6,0,-1.4,,0,,closure_top20.rst,"top on the views of tile-13; first try stopped at global route (ODB-0369 in the new detour routine), second stopped by hand in the closure stage (-125 ps after it took out 18 repair buffers), third at 2571244: setup met in every mode (test_shift_phase met), hold -1.1 ps func and -1.4 ps capture at FF on u_tile0 link inputs, one slew pin (0.338 ns), one router violation on the south-edge exchange ports; SIGNOFF FAIL in both workloads on routing and electrical, slack and sdc open"
top-21t,rip_top,detailed route (stopped),,,,-10.2,-43.9,,0,1,,clean_top21.rst,"trial at 52be5b2 on the views of tile-13, 4 threads: test pins 1 um above the south band took global route overflow from 10 to 0 and the slack after repair from -25.7 to -10.2 ps (estimate); its detailed route kept an M6 short and an M5 spacing violation at the exchange pins under the VSS strap at x = 327.24 um, which led to e678b5d; stopped by hand"
tile-14,rip_tile,closure stage and sign-off,23319,3307,63.7,+6.9,0,+3.6,0,0,88,clean_top21.rst,"clean make signoff from an empty build/ at 3f09311 (tile inputs the same at e678b5d): link inputs with 35 ps of hold margin and the stage's hold repair at 8 ps (766 BUFx2 hold buffers, RSZ-0064 at -9.3 ps against the margins); SIGNOFF PASS in both workloads"
top-21,rip_top,closure stage and sign-off,26994,3209,81.7,+3.8,0,+1.0,0,0,56,clean_top21.rst,"same clean make signoff, every top stage at e678b5d: no global route overflow, closure stage routed clean in 12 minutes; setup +15.0 ps func and +3.8 ps shift at SS, hold +1.0 ps at FF (capture); SIGNOFF OPEN in both workloads on the sdc tool row only; project checks PASS"
tile-14r,rip_tile,closure stage and views,23319,3307,63.7,,,,0,0,81,clean_top21.rst,"make tile-final again from an empty build/ in a fresh clone at e678b5d: DEF, netlists, parasitics (but the date), GDS (but time stamps), abstract, timing views and arrival files equal those of tile-14; not signed off on its own"
ci-10,both,detailed placement,,,,,,,,,13,ci-10.rst,.ci/run from a clean clone of 9b939d2 with an empty HOME: 3 passed and 0 failed
tile-15,rip_tile,change 1 ECO stage and sign-off,23348,3310,63.8,+6.9,0,+4.0,,0,76,change1.rst,"release 1.1: release 1.0's tile built again from an empty build/ (make tile-final at 0df8e18, 76 min), then change 1's ECO stage in make signoff at a879d42: CONTROL flop on an ungated leaf, stitched into chain 5 (6 chains of 300, 7 of 299), 29 cells added (7 hold buffers), none moved, 0 router violations; SIGNOFF OPEN in both workloads on the equiv tool row (32 syndrome registers undecided), which make equiv-syndrome-change1 proves; setup and hold from sign-off"
top-22,rip_top,change 1 ECO stage and sign-off,26998,,81.7,+3.8,0,+0.9,0,0,131,change1.rst,"release 1.1: release 1.0's top built again in make signoff at a879d42, change 1's ECO stage on the views of tile-15: 4 cells added, none moved, 65 nets rerouted, no hold buffer; SIGNOFF OPEN in both workloads on sdc (tool rows) and levels (the tile's open row); project checks PASS; setup and hold from sign-off (minutes: the whole make signoff)"
ci-11,both,detailed placement,,,,,,,,,11,ci-11.rst,".ci/run from a clean clone of e8ae36c with an empty HOME: 4 passed and 0 failed, the change's bench at both levels included"
tile-16,rip_tile,in-place SLVT stage and sign-off,24102,,65.0,+1.6,0,+3.2,,0,,release12.rst,"release 1.2 laid out afresh from rtl/ (buffer VC from the CRC syndrome, scan enable free in capture): base flow at 68b97b9 (01:50-02:22), closure stage after two mends (FLW-0870, GRT-0228) at e79ac64, views at 52c3d65, in-place SLVT stage at ebf5fd8 (18 cells; the closure database read -8.8 ps at SS); SIGNOFF PASS in both workloads; equiv proves all 3893 registers"
top-23,rip_top,in-place SLVT stage and sign-off,27438,,,+6.0,0,+5.2,0,0,,release12.rst,"release 1.2: top flow on the final tile views from 03:34 at ebf5fd8, closure stage again after DRT-1231 at deb9d6d (route round 2 clean), in-place SLVT stage at 7b9b2f7 (7 cells); SIGNOFF OPEN on the sdc tool row alone in both workloads; capture holds SE low at three synchronizer second stages; scan enable fall +65.8 ps setup at SS, +11.6 ps hold at FF"
ci-12,both,detailed placement,,,,,,,,,13,release12.rst,".ci/run from a clean clone of 79cd454 with an empty HOME: 2 passed, 1 failed (top mutants 25 of 30, 83.3%, against 85%); mended in 81ff480"
ci-13,both,detailed placement,,,,,,,,,13,release12.rst,".ci/run from a clean clone of b42c452 with an empty HOME: 2 passed, 1 failed (the early sign-off of the top stopped on the capture constraints: no SE pin at u_core_reset_sync.stage[1] before scan insertion); mended in 719b828"
ci-14,both,detailed placement,,,,,,,,,10,release12.rst,".ci/run from a clean clone of 719b828 with an empty HOME: 3 passed, 0 failed; top mutants 26 of 30"
tile-17,rip_tile,in-place SLVT stage and sign-off,24102,,65.0,+1.6,0,+3.2,,0,48,release12_rebuild.rst,"release 1.2 rebuilt from a clean clone of 7634c0c with an empty build/ in one make signoff SIGNOFF_RECORD=--release (08:10-08:58 to the views, sign-off to 09:16); --release SIGNOFF PASS in both workloads (29 passed); every figure as tile-16; database digest differs from tile-16's"
top-24,rip_top,in-place SLVT stage and sign-off,27438,,,+6.0,0,+5.2,0,0,53,release12_rebuild.rst,"release 1.2 rebuilt in the same invocation (top flow to GDS 08:58-09:51); its staggered-shift sessions stopped on the missing tile arrival files under rip_tile/eco (constraints default, fixed in d8838aa); top sign-off and project checks again at d8838aa on the same databases: --release SIGNOFF FAIL on the sdc tool rows alone (30 passed), project checks PASS; every figure as top-23"
ci-15,both,detailed placement,,,,,,,,,9,release12_rebuild.rst,".ci/run from a clean clone of 83de404 with an empty HOME: 3 passed, 0 failed"
