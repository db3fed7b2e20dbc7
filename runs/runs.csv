run,level,commit,stage reached,WNS (ps),TNS (ps),hold (ps),overflow,DRC count,area (um2),note
r01,dcn_tile,2e7af91,3_place,22.9,0.0,-6.7,0,not run,5970.3,synthesized RTL netlist; ideal clocks; 47.9% utilization
r02,dcn_offset,97a0851,3_place,47.3,0.0,24.4,0,not run,3055.8,throw-away netlist with the real ports and memories; flow bring-up only
r02,dcn_top,97a0851,3_place,-104.8,-161.4,56.5,0,not run,59007.6,throw-away top netlist on the partitions' placed views; flow bring-up only
synth,dcn_tile,8d207d4,1_synth,102.6,0.0,not run,not run,not run,6097.5,ideal clocks and no wires; synthesis's own estimate +2 ps; 4.1% SLVT
synth,dcn_offset,8d207d4,1_synth,91.9,0.0,not run,not run,not run,2800.5,ideal clocks and no wires; synthesis's own estimate +3 ps; 3.1% SLVT
synth,dcn_top,8d207d4,1_synth,117.9,0.0,not run,not run,not run,931.5,partitions as black boxes; top's own paths; synthesis's own estimate +2 ps
r03,dcn_tile,2201f87,3_place,28.8,0.0,-6.7,0,not run,6466.2,LANES 4 netlist; 8 macros; 48.1% utilization; macro row kept inside the core
r03,dcn_offset,2201f87,3_place,56.5,0.0,-6.7,0,not run,3050.6,LANES 4 netlist; 3 macros; 53.2% utilization
r04,dcn_top,2201f87 + work tree,3_place,-534.7,-3147.6,-10.4,0,not run,63621.8,partitions as placed views; 35 macros; scan_en to u_tile3 worst
r05,dcn_tile,2201f87 + work tree,3_place,-51.8,-23652.4,-6.7,0,not run,6476.2,scan_en with 25% of the cycle inside; its tree misses
r05,dcn_offset,2201f87 + work tree,3_place,-13.6,-3071.1,-10.6,0,not run,3085.3,scan_en with 25% of the cycle inside
r05,dcn_top,2201f87 + work tree,3_place,-24.1,-250.4,-10.6,0,not run,63632.9,partitions' views at 25%; feat_valid to windows_left worst
r06,dcn_tile,2201f87 + work tree,3_place,25.5,0.0,-6.7,0,not run,6463.4,scan_en with 50% of the cycle inside
r06,dcn_offset,2201f87 + work tree,3_place,45.0,0.0,-7.4,0,not run,3049.1,scan_en with 50% of the cycle inside
r06,dcn_top,2201f87 + work tree,3_place,-73.1,-1880.6,-8.5,0,not run,63622.7,read_entry to res_data worst; repair spent on scan_out[7]
r07,dcn_top,2201f87 + work tree,3_place,-49.0,-297.2,-10.5,0,not run,63636.0,partition chains joined with 20 lockup latches; feat_valid to windows_left worst
r08,dcn_top,2201f87 + work tree,3_place,-95.0,-408.1,-10.2,0,not run,63711.8,stream control region above u_offset; scan_en to u_tile3 worst
r09,dcn_tile,97e6c6c,3_place,27.8,0.0,-6.7,0,not run,6464.5,final placement; early sign-off partial with 5 of 5 passing
r09,dcn_offset,97e6c6c,3_place,45.0,0.0,-7.4,0,not run,3049.1,final placement; early sign-off partial with 5 of 5 passing
r09,dcn_top,97e6c6c,3_place,-10.3,-10.3,-10.6,0,not run,63678.2,scan_en branch to the partitions; func mode +75.8 ps; early sign-off partial with 5 of 5 passing
ci,dcn_tile,06e9fc6,3_place,not run,not run,not run,not run,not run,not run,CI from a clean checkout; 8 of 12 steps pass; 4502 scan flop supply pins on no net
r10a,dcn_tile,work tree on 1812664,5_1_grt,4.0,0.0,15.0,0,not run,not measured,detailed route refused to start: 840 memory pins off their M4 tracks (DRT-0073); hold at FF
r10a,dcn_offset,work tree on 1812664,5_1_grt,4.0,0.0,15.0,0,not run,not measured,detailed route refused to start: 611 memory pins off their M4 tracks (DRT-0073); hold at FF
r10b,dcn_tile,work tree on 1812664,5_route,2.3,0.0,15.1,0,465,not measured,memories on M4 tracks; 465 markers at bank 2 whose pins lie under an M5 track; WNS and hold at global route
r10b,dcn_offset,work tree on 1812664,5_route,23.1,0.0,14.5,0,0,not measured,memories on M4 tracks; routed clean; WNS and hold at global route
r10c,dcn_tile,a47745b,6_final,1.7,0.0,17.3,0,0,6592.2,memories clear of M5 tracks and on clock buffers of their own; repair on the extracted layout; area without taps (sign-off's); first full sign-off
r10d,dcn_tile,687f48c,6_final,1.7,0.0,17.2,0,0,6652.4,4 port buffers; second full sign-off
r10d,dcn_offset,687f48c,6_final,19.1,0.0,15.1,0,0,3146.8,36 port buffers; first full sign-off: ir 1.04% VDD and 1.08% VSS at the requantization tables
r10e,dcn_offset,84ecc8d,6_final,9.5,0.0,15.0,0,0,3169.8,M5 straps over the memories at 1.35 um
r10s,dcn_tile,3631297,6_final,1.8,0.0,16.5,0,0,6596.3,sign-off of r10d: SIGNOFF PASS; slack at SS and FF from sign-off; IR 0.61%; area without taps (sign-off's)
r10s,dcn_offset,3631297,6_final,11.9,0.0,14.2,0,0,3133.3,sign-off of r10e: SIGNOFF OPEN on structure (ps1_valid to ps3_valid unread); IR 0.71%; area without taps (sign-off's)
r11a,dcn_top,work tree on eeeaed9,5_route,-298.6,-28441.9,11.5,0,1070,not measured,delay cells gathered at the hub and legalized into the channel mouth west of u_offset; extraction refused 276 shorts; WNS is scan_en in the flow's mode
r11b,dcn_top,work tree on eeeaed9,5_1_grt,-2648.4,-1216186.4,-1320.6,0,not run,not measured,hand-built clock nets left as signal nets: repairs buffered the offset's branch to 3.5 ns
r11c,dcn_top,work tree on eeeaed9,5_1_grt,-725.4,-221303.5,-77.5,433,not run,not measured,hard blockages in the four channels; 900 cells pushed into the bands; taken out
r11d,dcn_top,dd5abf2,6_final,-266.4,-14924.6,11.9,0,0,2525.0,clock nets under dont_touch and delay cells in a row; partial sign-off: setup func SS -71.8 (lockup to SI); hold shift SS -126.9 and FF -44.3
r11e,dcn_top,570e63c,6_final,-264.7,-16944.0,10.4,0,0,2544.8,hold also repaired in shift at global and detailed route; first full sign-off FAIL: setup func SS -248.8 (wgt_valid); hold shift SS -130.1 and FF -47.0; ir 43.8%
r11f,dcn_top,97ac025,6_final,-116.1,-246.9,12.4,0,0,2471.9,dead scan output ties removed; full sign-off: setup met in func and shift at SS TT FF; hold shift SS -125.4 TT -75.9 FF -44.1; see r11 for the rest
r12,dcn_offset,28c9e45,6_final,14.4,0.0,15.9,0,0,3133.3,reduction beat from all four partial-sum valids; scan flops' supplies joined at the swap; sign-off SIGNOFF PASS
r12,dcn_tile,26e94ec,6_final,-0.3,-0.6,16.4,0,0,6596.3,scan flops' supplies joined at the swap; sign-off FAIL on slack: bc_tap[2] to e4_tap[2] behind four hold buffers
r13,dcn_tile,cd33c85,6_final,2.6,0.0,12.5,0,0,6596.3,hold margin 10 ps; sign-off SIGNOFF PASS
r14a,dcn_top,74b9d33,6_final,-32.9,-2289.0,met,0,0,2631.9,shift hold pass takes back the flow's hold false paths first; full sign-off: setup func SS -32.9 ps on 155 stream input ends behind hold buffers; ir 16.6% on the M8 feed model
r14b,dcn_top,c8c0f08,6_final,0.0,0.0,-100.1,0,0,2501.8,"scan_en held low in the flow; full sign-off SIGNOFF OPEN (27 passed): setup met in every mode and corner; hold shift SS -100.1 ps on 6 scan_in ends; ir 16.8%; drc, lvs, levels pass"
r15,dcn_top,1fd1ed6,6_final,0.0,0.0,11.4,0,0,2466.1,shift pass takes back every flow exception; reset synchronizers off the chains; setup margin 25 ps; M8 rows every 20 um; full sign-off SIGNOFF OPEN (28 passed): only ir open as a tool row (3.96% on point loads; own-ir-top 0.43%); flat timing met
r16a,dcn_tile,444fd4a,6_final,21.9,0.0,12.7,0,0,2630.4,15 ps minimum port delays; M6 supply pins in 5.4 um pieces; full sign-off SIGNOFF PASS; input ports +27.7 ps setup at SS; IR 0.61%
r16a,dcn_offset,444fd4a,6_final,21.7,0.0,15.2,0,0,1386.2,15 ps minimum port delays; M6 supply pins in 5.4 um pieces; full sign-off SIGNOFF PASS; IR 0.71%
r16a,dcn_top,444fd4a,6_final,0.0,0.0,11.3,0,0,2539.5,M7 straps at 2.7 um over the partitions' pin pieces; slack and IR runs only; IR 0.89% at a 40 um M8 pitch and 1.43% at 85 um
r16b,dcn_top,6770650,6_final,0.0,0.0,5.8,0,0,2536.2,hold repaired first on global routes (5815 hold buffers); full sign-off FAIL on electrical: wgt_valid reached logic past its port buffer
r16c,dcn_top,7e71b07,6_final,0.0,0.0,6.9,0,0,2428.3,port buffers kept through repair; full sign-off SIGNOFF PASS (28 passed) at a 20 um feed; IR 0.90% at 40 um; hold at the stream input flops +6.9 ps at FF
r16d,dcn_top,ff4b204,6_final,0.0,0.0,4.9,0,0,2463.2,hold repair aimed at 15 ps; full sign-off SIGNOFF PASS (28 passed) at a 40 um feed; IR 0.90%; flops +68.2 ps setup at SS; hold +4.9 ps at the stream input flops and +15.6 ps at other registers at FF
r16e,dcn_offset_eco,0f1f443,6_final,17.3,0.0,15.1,0,0,1391.2,ECO 1 in the small form and ECO 2 on the r16a base; 56 cells added and 0 moved; full sign-off SIGNOFF PASS (28 passed)
r17,dcn_tile,c2c6fae,6_final,21.9,0.0,12.7,0,0,2630.4,rebuilt from an empty build folder after the build cache was lost; full sign-off SIGNOFF PASS (28 passed) with the lock compared; figures equal to r16a's
r17,dcn_offset_eco,a4847c6,6_final,17.3,0.0,15.1,0,0,1391.2,ECO stage with repeaters (none needed at this level) on the rebuilt base; 56 cells added and 0 moved; full sign-off SIGNOFF PASS (29 passed)
r17,dcn_top_eco,a4847c6,6_final,0.0,0.0,4.8,0,0,2466.4,ECO 2 at the top with 10 repeaters on the ECO's long nets and APB inputs taken from their port buffers; 31 cells added and 0 moved; full sign-off SIGNOFF PASS (30 passed); IR 0.89%; hold +4.8 ps at the stream input flops at FF
r18,dcn_tile,5d87633,6_final,21.9,0.0,12.7,0,0,2630.4,release run: make signoff SIGNOFF_RELEASE=1 on a clean checkout; SIGNOFF PASS (29 passed) with the release bars
r18,dcn_offset,5d87633,6_final,21.7,0.0,15.2,0,0,1386.2,release run; SIGNOFF PASS (29 passed) with the release bars
r18,dcn_top,5d87633,6_final,0.0,0.0,4.9,0,0,2463.2,release run; SIGNOFF PASS (30 passed) with the release bars; flops +68.2 ps setup at SS; IR 0.90%
r18,dcn_offset_eco,5d87633,6_final,17.3,0.0,15.1,0,0,1391.2,release run; SIGNOFF PASS (30 passed) with the release bars; 56 cells added and 0 moved
r18,dcn_top_eco,5d87633,6_final,0.0,0.0,4.8,0,0,2466.4,release run; first pass failed record only (no committed row at 5d87633); repeated at 1724601 on the same build: SIGNOFF PASS (31 passed); 31 cells added and 0 moved; IR 0.89%
scan-clock,dcn_top,b5cf048,6_final,0.0,0.0,14.9,0,0,2437.8,"top alone on the release partitions; pclk scan flops in one run and no shift hold from registers to scan D pins; sign-off slack/electrical/crossings/exceptions/constrained/sdc only; hold from sign-off, area from the flow (release 1.0 flow: 2575.8); 5533 hold buffers (release 1.0: 6275); ECO top on this base fails electrical (slew 0.425 ns on eco_net_6)"
r19,dcn_tile,e603912,6_final,26.9,0.0,9.6,0,0,2563.9,--record run; SIGNOFF PASS (28 passed)
r19,dcn_offset,e603912,6_final,23.9,0.0,15.0,0,0,1361.3,--record run; SIGNOFF PASS (28 passed)
r19,dcn_top,e603912,6_final,0.0,0.0,11.0,0,0,1729.9,--record run; SIGNOFF PASS (29 passed); flops +89.0 ps setup at SS; IR 1.45%
r19,dcn_offset_eco,e603912,6_final,20.8,0.0,15.0,0,0,1368.6,--record run; SIGNOFF PASS (29 passed); 78 cells added and 0 moved
r19,dcn_top_eco,e603912,6_final,0.0,0.0,11.0,0,0,1734.2,--record run; 27 passed; power/ir/levels errored (partition run still going) and passed with --only; 42 cells added and 0 moved; IR 1.46%
r20,dcn_tile,73fc3c5,6_final,26.9,0.0,9.6,0,0,2563.9,release run 1.1; SIGNOFF PASS (29 passed) with the release bars
r20,dcn_offset,73fc3c5,6_final,23.9,0.0,15.0,0,0,1361.3,release run 1.1; SIGNOFF PASS (29 passed) with the release bars
r20,dcn_top,73fc3c5,6_final,0.0,0.0,11.0,0,0,1729.9,release run 1.1; SIGNOFF PASS (30 passed) with the release bars; flops +89.0 ps setup at SS; IR 1.45%
r20,dcn_offset_eco,73fc3c5,6_final,20.8,0.0,15.0,0,0,1368.6,release run 1.1; SIGNOFF PASS (30 passed) with the release bars; 78 cells added and 0 moved
r20,dcn_top_eco,73fc3c5,6_final,0.0,0.0,11.0,0,0,1734.2,release run 1.1; SIGNOFF PASS (31 passed) with the release bars; 42 cells added and 0 moved; IR 1.46%
r25,dcn_tile_1g2,5c24212,6_final,2.4,0.0,10.1,0,0,2708.5,1.2 GHz grade; flow figures at SS (setup) and FF (hold); spares before routing; 32 memory write-data pins buffered
r25,dcn_offset_1g2,5c24212,6_final,11.2,0.0,13.0,0,0,1462.9,1.2 GHz grade; flow figures; broadcast outputs at 23% of the period
r25,dcn_top_1g2,5c24212,6_final,0.0,0.0,10.3,0,0,2274.2,1.2 GHz grade; flow figures (lockup latch at 0.0 ps); stream port flops; clock balance by flavour swaps on the final routes
r26,dcn_tile_1g2,1de2dc9,6_final,2.2,0.0,10.1,0,0,2652.4,release run 1.3 (make signoff-1g2 SIGNOFF_RELEASE=1); SIGNOFF PASS (29 passed) with the release bars; IR 0.69%
r26,dcn_offset_1g2,1de2dc9,6_final,13.7,0.0,15.0,0,0,1426.5,release run 1.3; SIGNOFF PASS (29 passed) with the release bars; IR 0.76%
r26,dcn_top_1g2,0e229e9,6_final,0.0,0.0,10.2,0,0,2161.5,release run 1.3; SIGNOFF FAIL (29 passed; clocks: one spare flop's clock slew 64.6 ps at TT; record: one figure unrecorded); registers +65.0 ps; IR 1.45%
r27,dcn_tile,dd3426d,6_final,26.9,0.0,9.6,0,0,2563.9,run r27 (PREADY and sample-latency patches); SIGNOFF PASS (29 passed) with the release bars; IR 0.61%
r27,dcn_offset,dd3426d,6_final,23.9,0.0,15.0,0,0,1361.3,run r27 (PREADY and sample-latency patches); SIGNOFF PASS (29 passed) with the release bars; IR 0.71%
r27,dcn_top,dd3426d,6_final,0.0,0.0,11.0,0,0,1733.5,run r27 (PREADY and sample-latency patches); SIGNOFF PASS (31 passed) with the release bars; IR 1.45%
r27,dcn_tile_spare,dd3426d,6_final,27.1,0.0,9.7,0,0,2579.1,run r27 (PREADY and sample-latency patches); SIGNOFF PASS (30 passed) with the release bars; IR 0.58%
r27,dcn_offset_spare,dd3426d,6_final,23.9,0.0,14.9,0,0,1376.3,run r27 (PREADY and sample-latency patches); SIGNOFF PASS (30 passed) with the release bars; IR 0.71%
r27,dcn_top_spare,dd3426d,6_final,0.0,0.0,11.0,0,0,1749.0,run r27 (PREADY and sample-latency patches); SIGNOFF PASS (31 passed) with the release bars; IR 1.45%
r27,dcn_offset_eco,dd3426d,6_final,20.9,0.0,14.9,0,0,1383.6,run r27 (PREADY and sample-latency patches); SIGNOFF PASS (30 passed) with the release bars; IR 0.71%
r27,dcn_top_eco,dd3426d,6_final,0.0,0.0,11.0,0,0,1754.4,run r27 (PREADY and sample-latency patches); SIGNOFF PASS (31 passed) with the release bars; IR 1.47%
r27,dcn_offset_metal,dd3426d,6_final,20.9,0.0,11.5,0,0,1383.6,run r27 (PREADY and sample-latency patches); SIGNOFF PASS (30 passed) with the release bars; IR 0.71%
r27,dcn_top_metal,dd3426d,6_final,0.0,0.0,10.6,0,0,1754.4,run r27 (PREADY and sample-latency patches); SIGNOFF PASS (31 passed) with the release bars; IR 1.47%
r27,dcn_tile_1g2,dd3426d,6_final,2.2,0.0,10.1,0,0,2652.4,run r27 (PREADY and sample-latency patches); SIGNOFF PASS (29 passed) with the release bars; IR 0.69%
r27,dcn_offset_1g2,dd3426d,6_final,13.7,0.0,15.0,0,0,1426.5,run r27 (PREADY and sample-latency patches); SIGNOFF PASS (29 passed) with the release bars; IR 0.76%
r27,dcn_top_1g2,dd3426d,6_final,0.0,0.0,10.9,0,0,2170.3,run r27 (PREADY and sample-latency patches); SIGNOFF FAIL (29 passed) with the release bars (failed: clocks record); IR 0.93%
r28,dcn_top,45f50d4,6_final,0.0,0.0,11.0,0,0,1733.5,run r28 (tops laid out again: held wiring in the ECO and spare stages, cones kept by function, grade spares and swaps); SIGNOFF PASS (31 passed) with the release bars; IR 1.45%
r28,dcn_top_spare,45f50d4,6_final,0.0,0.0,11.1,0,0,1749.1,run r28 (tops laid out again: held wiring in the ECO and spare stages, cones kept by function, grade spares and swaps); SIGNOFF PASS (31 passed) with the release bars; IR 1.45%
r28,dcn_top_eco,45f50d4,6_final,0.0,0.0,11.1,0,0,1752.6,run r28 (tops laid out again: held wiring in the ECO and spare stages, cones kept by function, grade spares and swaps); SIGNOFF PASS (31 passed) with the release bars; IR 1.47%
r28,dcn_top_metal,45f50d4,6_final,0.0,0.0,11.1,0,0,1752.6,run r28 (tops laid out again: held wiring in the ECO and spare stages, cones kept by function, grade spares and swaps); SIGNOFF PASS (31 passed) with the release bars; IR 1.49%
r28,dcn_top_1g2,45f50d4,6_final,0.0,0.0,8.8,0,0,2183.4,run r28 (tops laid out again: held wiring in the ECO and spare stages, cones kept by function, grade spares and swaps); SIGNOFF PASS (31 passed) with the release bars; IR 0.93%
