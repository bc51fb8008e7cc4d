run,commit,stage reached,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
sizing-1,60d4800,synthesis (quick),,,,,,,"LANES 4: 60376 cells, LANES 2: 45839 cells, one mapping script; decided LANES = 2"
bench-1,bd28fa2,RTL bench,,,,,,,"LANES 4: 10 of 10 runs pass, 1.0 beat per cycle, page count cycle 6, scan 273 cycles"
bench-2,60d4800,RTL bench,,,,,,,"LANES 2: 9 of 10 runs pass; reset_each stops on the bench's own schedule check"
place-1,0c9fc04,detailed placement,+20.9 (+44.8 func),0,-16.4 (ideal clocks),0,not run,18514,"62336 cells synthesized, core 200.88 x 167.40 um, 51.94% at start"
cts-0,0c9fc04,clock tree (stock settings; stopped in repair),-207.7 at outputs,-30032,,,not run,,"port budgets did not follow the tree: 145 output endpoints (page_count_, rec_) short; stopped"
mutants-1,f6b932a,RTL coverage and mutants,,,,,,,"lines 99.4%, branches 97.8%, mutants 27 of 30 and 20 of 20 control; 3 survivors"
gatesim-1,0c9fc04,synthesized netlist in simulation,,,,,,,"62327 cells; 9 of 10 runs pass from three random starts and all ones; registers fails as on the RTL before f6b932a"
gatesim-2,f6b932a,synthesized netlist in simulation,,,,,,,"all 10 runs pass on the synthesized netlist from three random starts and all ones; final netlist not built"
cts-1,ae1aca1,global route after clock tree,-44.0,-318,+9.1,0,not run,,"clk insertion mean 404 ps (limit 350), skew 149 ps (limit 80); 15377 hold buffers; 83046 cells; scan chains stitched"
mutants-2,367f3f3,RTL coverage and mutants,,,,,,,"lines 99.4%, branches 97.8%, mutants 30 of 30 and 20 of 20 control; new bench sequences for the three survivors of mutants-1"
scanflush-1,69a5e10,scan shift simulation on the global-routed netlist,,,,,,,"16 chains (15 x 918-919 on clk, 1 x 150 on axi_aclk), 13930 scan flops, all flush; a chain broken at SI or SE fails"
cts-2,f66dde4,global route after clock tree,+1.0,0,+10.0,0,not run,,"clk 224/251/278 ps at SS, skew 54 ps SS / 51 ps FF; 10351 hold buffers; 75495 cells; clock gates at the leaf level"
rulecheck-1,402d166,rule check on the global-routed database and a damaged copy,,,,,,,"global route only: trunk wires not yet routed (check fails as it must); 0 reserved-track shapes; 0 of 23305 listed cells without padding; damaged copy raises each count by 1"
clockcheck-1,a3d0c46,clock check on global-routed databases,,,,,,,"cts-1 tree fails (469 ps max, 139 ps skew at SS); cts-2 tree passes func and shift at SS and FF (294 ps max, 62 ps skew, placement parasitics)"
route-1,285b7dc,signoff (first full run),-25.6,-90.3,-26.2 (shift),0,12 (V7.M7.EN.1),11022,"routed clean (0 router violations), clk 197/220/246 ps skew 48.5 ps at SS; netlist name clash stopped 7 checks; slew, port buffer, trunk layers, crossings listed; IR 1.71% (estimate) on a renamed copy"
route-2,7cadc14,signoff (make signoff from a clean checkout),-12.1,-136.8,-0.15,0,0,11024,"SIGNOFF FAIL: 25 passed, failed ir (VSS 2.0006%), slack, electrical (1 pin); clk 202/232/271 ps skew 69.2 ps at SS; rule check trunks 1455 pieces off M6/M7; scan flush pass; 75272 cells"
floorplan-chains-1,a0f0a9f,floorplan check on the globally placed database,,,,,,,"16 chains stitched in memory and traced: 13930 flops, 150 to 919 a chain, one domain each, parity even; a cut SI fails 3 checks; 13 s added"
reset-random-1,96022dc,reset check from random start states (Verilator),,,,,,,"16 seeds, 9 control outputs over 427 cycles after reset agree; deleting the AXI state reset (which the four-state check misses) or the record queue count reset fails it; 29 s"
route-3-base,a0f0a9f,signoff before the ECO round,+2.09,0,+2.20,0,0,11031,"SIGNOFF FAIL: slew 36 pins at SS and 38 at FF over 320 ps; setup, hold and IR pass, so their pending rows were removed; IR 1.70% VDD, 1.58% VSS; trunk pieces 1429, longest 7.9 um"
route-3,cfc1d97,signoff after the ECO round (make eco; make signoff),+4.43,0,+4.95,0,0,11033,"SIGNOFF PASS (29 passed); make signoff fails on the own rule check: 1441 trunk pieces off M6/M7; ECO added 11 cells, resized 6, routed 39 nets again with 0 violations; clk 203/233/273 ps skew 69.7 ps at SS"
route-4,c196ad7,make signoff from a clean checkout (one run),+4.43,0,+4.95,0,0,11033,"SIGNOFF PASS (29 passed); make signoff fails only on the own rule check: 1441 trunk pieces off M6/M7 (1429 before the ECO round); every figure equal to route-3; 232 min at NUM_CORES=12, detailed route 76 min"
trunk-alone-1,c196ad7,detailed route of the 236 trunk nets alone on the route-4 global-route database,,,,,0,,"rule check: 1378 trunk pieces off M6/M7 (1429 in the full route of route-4), 5115 stubs; 26 min at 8 threads, peak 19.6 GB; not taken to a full route"
route-5,88ed8a4,make signoff from a clean checkout (one run),+4.43,0,+4.95,0,0,11033,"SIGNOFF PASS (28 passed, die area goal included); make signoff fails only on the own rule check: 1441 trunk pieces off M6/M7; every database and figure equal to route-4; abstract 794 of 794 reserved M7 tracks free; 252 min at NUM_CORES=12, detailed route 84 min"
release-1.0,8eed32a,make signoff from a clean checkout (one run),+4.43,0,+4.95,0,0,11033,"SIGNOFF PASS (28 passed), and SIGNOFF PASS with --release; make signoff fails only on the own rule check: 1441 trunk pieces off M6/M7; every database and figure equal to route-4 and route-5; four more drc draws (seeds 11 to 14) clean; views with parasitics, model comparison equal to model-compare-1; 253 min at NUM_CORES=12, detailed route 80 min"
trunk-windows-1,da5b30a,detailed route of the 236 trunk nets alone with M2 to M5 closed outside 0.25 um pin windows (release-1.0 global-route database),,,,,114,,"rule check: 388 trunk pieces off M6/M7 (1378 in trunk-alone-1); 114 router violations after 16 iterations, 84 of them at 45 of the 84 trunk pins that lie under M6 strap pairs with no M6 landing in their window; 47 min at 12 threads, peak 20.8 GB; not taken to a full route"
trunk-landing-1,415f806,landing check and tree-cell moves on the release-1.0 clock-tree database; global route of the moved placement,+22.0,0,-49.0,0,,,"155 of 1495 trunk pins without a via landing in release-1.0 (115 at M6, 40 at M5), 0 after 145 tree cells moved (59.9 um) and 135 cells moved aside; setup and hold at placement parasitics unchanged (21.9/-49.0 ps before); global route overflow 0, 0 blocked pins after its repairs; stage 1196 s"
trunk-passes-1,3bea964,trunks routed alone in 9 passes on the trunk-landing-1 global route,,,,,3,,"rule check: 137 trunk pieces off M6/M7 on 100 nets (136 join two overlapping windows of one net); 3 router violations (M5 against the window obstructions); 1497 of 1497 trunk pins connected; 51 min of routing at 12 threads; not taken to a full run"
trunk-landing-2,85a6636,landing check with end-of-line and corner rules on cut windows; tree-cell moves on the release-1.0 clock-tree database; global route of the moved placement,+19.4,0,+5.2,0,,,"189 of 1495 trunk pins without a landing in release-1.0 (474 windows cut; 155 blocked uncut, 34 by the cuts), 0 after 177 tree cells moved (90.3 um, at most 2.21 um) and 175 cells moved aside (at most 11.9 um); placement setup 21.9 to 22.0 ps, hold -49.0 to -49.3 ps; global route overflow 0, 75263 cells, 13399 hold buffers, 0 blocked pins; WNS and hold are the global-route repair report; stage 1786 s"
trunk-passes-2,85a6636,trunks routed alone in 9 passes and 2 retries on the trunk-landing-2 global route,,,,,2,,"rule check PASS: 0 trunk pieces off M6/M7, 7960 stubs; 2 router markers at one pin (clkbuf_5_19_0_clk_buffered_regs/Y, M5 0.020 um from the window edge, its landing taken by earlier passes' M6 trunks); 1497 of 1497 trunk pins connected; 61 min at 12 threads; gate missed, not taken to a full run"
trunk-passes-3,9f56d43,trunks routed alone in 9 passes and 3 retries on the trunk-landing-2 global route with every landing kept free on M6,,,,,0,,"gate met: rule check PASS with 0 trunk pieces off M6/M7 (7929 stubs), 0 router markers, 1497 of 1497 trunk pins connected; 71 min at 8 threads; not yet taken to a full run"
route-6,ab32245,"make signoff from a clean clone with the trunk stage: landing moves, global route, trunk passes, detailed route with the trunks held, ECO round, views and the signoff command",+11.85,0,+5.05,0,39,11024,"rule check PASS with 0 trunk pieces off M6/M7 (7929 stubs) and every own check passing; signoff FAIL on routing (39 corner-spacing markers between held trunk shapes on M2/M3 and signal wires) and drc (16 M3.S.6; 15 and 17 in seeds 11 and 12); [frozen] against 5_1_grt pass; clk skew 72.2 ps at SS; 75260 placed cells, 13403 hold buffers; flow stages built from 25a1282, signoff config of ab32245"
route-7,caf5724,"make signoff in the route-6 clone with the corner repair after the ECO round, three attempts (cb10804, e86196b, caf5724); stopped in the repair's first detailed route",+11.85,0,+5.05,0,,,"ECO round equal to route-6 (6 added, 2 resized; setup +11.85, hold +5.05 at ECO); repair flagged 226 shapes on 74 nets; 1304, 540 and 532 corner squares; router 1193/456 then 910/188 violations, then DRT-1231 (no access point for g_lane[1].u_lane/g_entry[1].stored[166]$_DFF_P_/SI) each time; no GDS or sign-off"
route-8,06630ca,"make signoff in the route-6 clone from the ECO round's database: corner repair with split nets routed again, views and the signoff command",+11.88,0,+5.04,0,2,11024,"DRT-1231 gone: 26 then 16 nets split on their own pins at gcell lines routed again; 2 repair rounds, 0 router violations; signoff FAIL on routing (2 corner-spacing markers, M2 lane_dropped_count[7] and M3 net7222, both at a signal pin's access via beside a trunk landing) and drc (1 M3.S.6); 26 items pass incl. frozen; every own check passes, rule check 0 trunk pieces; clk skew 72.1 ps at SS; not a clean clone"
route-9,d5b6c0c,"make signoff in the route-6 clone from route-8's repair output (copied by hand into the new 6_corners.odb stage file): scripted corner edits, views, signoff command and own checks",+11.88,0,+5.04,0,0,11024,"SIGNOFF PASS (28 checks, routing 6/6, drc 3/3 in 72 of 357 windows) and every own check: rule check 0 trunk pieces off M6/M7 (7929 stubs); 3 patch edits (trunk M2 area patch moved, signal M2 patch dropped, signal M3 patch extended); clk skew 72.1 ps SS, 69.7 ps FF; frozen 4/4; not a clean clone, so not a release"
release-1.1,fc2ae1c,"make signoff NUM_CORES=12 SIGNOFF_CORES=8 SIGNOFF_RECORD=1 from a clean clone of the release commit, RTL to GDS, ECO round, corner repair and edits, views, signoff command and own checks",+11.88,0,+5.04,0,0,11024,"SIGNOFF PASS (28 checks) and every own check: rule check 0 trunk pieces off M6/M7 (7929 stubs); every stage database equal to route-9 by MD5; clk skew 72.1 ps SS, 69.7 ps FF; frozen 4/4; 75260 placed cells, 13403 hold buffers; 6 h 37 min"
reset-random-3,f9778ba,reset check from random start states with every window word read (Verilator),,,,,,,"16 seeds, 35 registers and 7424 window words at their reset values, 1569525 cycle pairs agree; removing the valid mask of log count reads or the free-spare mask of remap reads fails 16 of 16 runs; 138 s"
route-10,b105acd,"detailed route of release-1.1 global-route database with corner squares held (10 threads, repository copy), then corner edits by rule on it and on release-1.1 repaired database",,,,0,0,,"0 router violations, 86.7 min, 30.6 GB peak, wire 421713 um; 64247 squares (M2 87, M3 18796, M4 22532, M5 22832); 8 candidate corner shapes at 2 places (226 on 74 nets on release-1.1 ECO database without squares); rule edits mend 2 places on each database; signoff --only routing passes on release-1.1 database edited by rule; ECO round with squares not run"
bench-2,00dae1e,RTL bench coverage and mutants,,,,,,,"new runs step_order and settings_copy and AXI cases in reset_each; release-1.1 RTL fails 3 of 16 items, 6f5c704 hangs in interleaved steps, b997d44 reports a late page twice; 00dae1e passes 16 of 16, all 12 runs with LANES 4, coverage 99.5% lines 97.8% branches, mutants 30 of 30 and 20 of 20"
cts-3,524a72d,"clock tree stage of the fixed flow on route-11 3_place.odb (repository copy, 2 threads): branch buffers moved to their leaves",+24.4,,+5.7,,,,"26 branch buffers moved 20.6 to 132.4 um; clk skew at SS 140.0 -> 76.1 ps, at FF 136.0 -> 70.6 ps, max insertion 360.2 -> 303.6 ps; worst hold after repair -78.6 -> +5.7 ps; hold buffers 16091 -> 12087; estimated parasitics"
route-11,068372e,"make signoff NUM_CORES=12 SIGNOFF_CORES=8 SIGNOFF_RECORD=1 from a clean clone of the mended RTL; stopped in the trunk passes",-17.1,-425.4,+3.9,0,,,"clk skew 135.0 ps at SS and 349.1 ps insertion at the global route (140.0 and 360.2 after the clock tree); branch buffers of the right half at the macro column edge up to 132 um from their leaves; 79668 cells, 17711 hold buffers; estimated parasitics; no detailed route or sign-off"
route-12,790344a,"back end of the cts-3 build (repository copy, make signoff NUM_CORES=12): trunk passes, detailed route, ECO, corner edits, views, signoff",+11.3,0,+5.2,0,0,10939,"SIGNOFF FAIL on electrical alone: scan_out_driver_10 (BUFx2, 144 um to scan_out[10]) 323.9 ps against 320 after two ECO rounds, since repair_design sizes drivers on estimated wire; fixed by 9f7052b (driver sized to BUFx3, 216.6 ps); every other check and own check passed, clk skew 50.4 ps at SS"
release-1.2,9f7052b,"make signoff NUM_CORES=12 SIGNOFF_CORES=8 SIGNOFF_RECORD=1 from a clean clone (made at 790344a, fast-forwarded to 9f7052b during placement; 9f7052b changes flow/eco.tcl alone)",+11.29,0,+5.19,0,0,10939,"SIGNOFF PASS 28 checks and every own check; 5 h 14 min; shift +5527.5 ps; clk 259.4 ps insertion 50.4 ps skew at SS, 182.2 / 44.2 ps at FF; 74382 cells, 12432 hold buffers; IR 1.70% (estimate); 0 trunk pieces off M6/M7; 1 corner place mended by rule; ECO 12 added 2 resized"
bench-3,43cff13,RTL bench coverage and mutants,,,,,,,"step_order: a page of the step after next during a scan, four cases; release-1.2 RTL (a7628bb) fails step_order at LANES 2 and 4 (Layer plane 0 step 36 layers 5-5 not expected, state 01); e424e8d RTL passes 16 of 16, all 12 runs with LANES 4, coverage 99.5% lines 97.8% branches, mutants 30 of 30 and 20 of 20"
release-1.3,43cff13,"make signoff NUM_CORES=12 SIGNOFF_CORES=8 SIGNOFF_RECORD=1 from a clean clone (made at e424e8d, fast-forwarded to 43cff13 during the clock tree; the commits between change tb/ and doc/ alone)",+10.79,0,+5.02,0,0,10973,"SIGNOFF PASS 28 checks and every own check; 5 h 14 min; shift +5517.9 ps; clk 258.8 ps insertion 53.5 ps skew at SS, 182.5 / 48.7 ps at FF; 74557 cells, 12992 hold buffers; IR 1.70% (estimate); 0 trunk pieces off M6/M7; 0 corner places; ECO 9 added 3 resized"
bench-4,1cb4086,RTL bench and coverage (LANES 4 copy) and fault check,,,,,,,"make bench-lanes4: design 14 of 14, bench 16 of 16, coverage 99.45% lines 97.80% branches, scan 273 cycles; fault begin_scan_one_plane passes the two-lane bench (16 of 16) and fails 0 of 12 four-lane runs; signoff --only faults 1 of 1"
