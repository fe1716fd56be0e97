run,level,stage,commit,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,utilization_pct,note
place-0,kce_pipe,place,76f44dc,-115.7,-17464.1,,,,3338.0,59.1,repair_design only; cpl_haddr through head decode
place-0,kce_home,place,76f44dc,-93.0,-270.9,,,,1279.2,63.2,repair_design only; rst_n to host_rsp_ready
place-1,kce_pipe,place,76f44dc+flow,-54.6,-7050.5,,,,3337.8,59.1,repair_timing added; SLVT 7.3%
place-1,kce_home,place,76f44dc+flow,-60.6,-167.4,,,,1285.1,63.4,repair_timing added; SLVT 6.6%
place-2,kce_pipe,place,76f44dc+flow,-13.8,-85.5,,,,3335.2,59.1,scan flops sized within SDFH; SLVT 5.4%
place-2,kce_home,place,76f44dc+flow,-49.6,-138.9,,,,1281.7,63.3,scan flops sized within SDFH; 8 chains; SLVT 6.7%
place-3,kce_pipe,place,f8820ef,-2.6,-5.4,,,,3408.6,60.4,scan enable tree built at placement; budgets of e10edc6; SLVT 2.9%
cts-1,kce_home,cts,76f44dc+flow,-14226.7,,-95.3,,,,,scan_en free and unbuffered: a chain of 36 buffers from repair; stopped
cts-2,kce_pipe,cts,76f44dc+flow,-152.4,-9422.6,-112.2,,,3893.1,69.0,SRAM clocks on one shared leaf 113 ps late; hold chains broke setup
cts-2,kce_home,cts,76f44dc+flow,-128.7,-278.7,3.6,,,1574.4,77.7,2543 hold buffers; root gate enable from host_rsp_valid
cts-3,kce_pipe,cts,76f44dc+flow,-64.1,-3834.7,-37.0,,,3856.2,68.3,own buffer per SRAM clock; req data fields 162 ps budget against hold
cts-3,kce_home,cts,f8820ef,-170.1,-270.7,-0.1,,,1463.3,72.2,HB delay cells for hold: 793 buffers; root gate enable from fetch_valid
cts-4,kce_pipe,cts,28db04f,-247.0,-7135.0,-85.9,,,3886.3,68.8,HB delay cells in hold repair broke setup on the SRAM write data; withdrawn for the pipeline
groute-home-1,kce_home,groute,28db04f,,,,6739,,1463.3,72.2,44 um outline; 6739 overflowing gcells mostly vertical at 60-160 um; stopped
place-4,kce_pipe,place,5236584,-5.7,-30.3,,,,3410.0,60.4,committed RTL and budgets of 82f8b67; SLVT 2.9%
cts-5,kce_pipe,cts,5236584,-72.6,-5051.0,-28.2,,,3858.2,68.3,misses all on request data fields (760/20 ps budget) into the input queue
place-5,kce_home,place,25ede58,1.1,0.0,,,,1366.6,68.0,51.894 um outline with an 8.64 um route channel; start 53.0%; SLVT 6.3%
cts-6,kce_home,cts,25ede58,-81.9,-88.4,3.3,,,1508.5,75.1,628 HB hold cells; root gate enable from host_rsp_valid
groute-2,kce_pipe,groute,353fa33,-24.7,-541.9,-38.9,0,,3860.3,68.4,no hold repair at global route; SLVT 5.1%
route-1,kce_pipe,route,353fa33,,,,0,,3860.3,68.4,detailed route stopped: DRT-0255 on 9 replica SRAM pins whose M4 pins lie off the tracks
groute-home-2,kce_home,groute,353fa33,,,,,,1508.5,75.1,51.894 um outline with route channel; no convergence after 50 extra iterations; stopped
place-6,kce_pipe,place,5eaf3c7,0.9,0.0,,,,3442.5,61.2,SRAM bottoms on 2.16 um; SLVT 5.1%
cts-7,kce_pipe,cts,5eaf3c7,-102.9,-7810.1,-10.2,,,3887.1,69.1,gated branch 349 ps mean against free 385; misses on request data fields; SLVT 5.1%
groute-3,kce_pipe,groute,5eaf3c7,-460.7,-5604.9,-39.8,0,,3893.2,69.2,-2.0 ps after setup repair; legalisation then left 33 fF wires with 440 ps slews at the context SRAM; detailed route stopped
top-cts-1,kce_top,cts,47c9bdb,-140.5,-6706.9,-24.5,,,3964.2,8.3,partitions balanced on mean latency; top mean 719 ps at SS; 8287 hold buffers; misses at u_home/host_rsp_valid
top-groute-1,kce_top,groute,47c9bdb,,,,13234,,,,host hold buffers in the home channel crossed the home; stopped before repair
groute-4,kce_pipe,groute,5eaf3c7+repair,-229.8,,,0,,,,second slew repair on global-route parasitics from the groute-3 clock tree checkpoint
place-7,kce_home,place,b3573dd,84.2,0.0,,,,1368.3,68.1,RTL of 6afe7a4 (root gate enable from flops only); SLVT 6.3%
cts-8,kce_home,cts,b3573dd,7.3,0.0,1.6,,,1518.0,75.6,timing met after the tree; 630 HB hold cells; gated 456 ps mean against free 475
place-8,kce_pipe,place,b3573dd,-8.1,-16.0,,,,3443.1,61.2,request field hold floor of d7dc9fc; SLVT 5.1%
cts-9,kce_pipe,cts,b3573dd,-24.3,-171.0,-12.3,,,3868.0,68.7,request field hold floor: misses now u_fetch.state to tag SRAM and scan_in hold at FF; gated 351 ps mean against free 385
groute-5,kce_pipe,groute,b3573dd,-355.7,-3223.8,-31.3,0,,3893.0,69.2,-0.1 ps after setup repair; routed detours into the context and tag SRAM pins after the incremental route; detailed route not started
groute-home-3,kce_home,groute,b3573dd,,,,,,1518.0,75.6,timing met after the tree; global route again without convergence after 21 extra iterations; stopped
top-cts-2,kce_top,cts,6c20e74,-140.5,-1763.8,-53.4,,,3853.7,8.0,host nets left to the home; 6771 hold buffers; lane ingress -99.3 ps at SS; host pins -140.5 setup and -53.4 hold
place-9,kce_pipe,place,2eec41e,-0.7,-2.6,,,,3443.7,61.2,soft keep-out 3.24 um in front of the SRAM pin edges during global placement; SLVT 5.1%
cts-10,kce_pipe,cts,2eec41e,-42.2,-807.4,3.5,,,3898.1,69.2,BUFx12 SRAM clock buffers; 1255 hold buffers legalised at +22% HPWL (was +46%); misses on request ports only
groute-6,kce_pipe,groute,2eec41e,-5.9,-92.0,-20.4,0,,3897.7,69.2,usage 35.7% (was 42.8%); setup misses on request and retire ports; hold on the east tag SRAM write data at FF
top-groute-2,kce_top,groute,e7a6db2,-173.0,-41599.5,,4,,,,lower layer adjustments; 4 overflowing edges on host_req_valid and host_req_ready which the top's register block also loads; WNS before repair
place-10,kce_home,place,357651f,-59.0,-1185.2,,,,1290.2,65.4,rows in the channel beside the middle east context macro and none west of the tags; start 53.8%; SLVT 6.5%
cts-11,kce_home,cts,357651f,-4.5,-23.9,3.0,,,1445.0,73.2,686 HB hold cells; BUFx12 SRAM clock buffers
groute-home-4,kce_home,groute,357651f,-43.7,-1153.1,-50.5,112,,1469.1,74.4,first route 0 overflow (246 gcells after two iterations; was 5700); 112 after repair and re-route at the channel foot; stopped on the gate
top-place-1,kce_top,place,ca5fe69,-16.3,,,,,,,partition views from their clock-tree databases; +28.7 ps with placed views; host into u_home/host_rsp_valid
groute-home-5,kce_home,groute,bf991e5,-11.8,-58.4,-51.0,0,,1457.6,73.8,M5 adjustment 0.05; first route clean after 20 extra iterations and clean after repair; hold on the version SRAM inputs at FF
route-2,kce_pipe,route,2eec41e,,,,0,,3897.7,69.2,"detailed route from groute-6; 11132 violations after iteration 0, 2226 after 1 and 1726 after 2; no DRT-0255; stopped unfinished at the end of the session"
route-home-1,kce_home,route,bf991e5,,,,0,,1457.6,73.8,detailed route stopped on DRT-0255 (32 messages) at pins of the east context macros; macros on the row grid leave M4 pins off the tracks
synthesis-1,all,synth,76f44dc,,,,,,,,pipe 19719 cells (REPLAY_DEPTH 8; 17389 at 4; 24206 at 12); home 7550; top 23955 after first placement
groute-home-6,kce_home,groute,1368e16,-6.9,-26.1,-55.1,0,,1475.0,74.5,SRAMs on the M4 track pitch; context macro clocked 151 ps late at FF through a 165 um run from its source
cts-12,kce_home,cts,9c932c0,12.6,0.0,3.2,,,1460.2,73.7,BUFx12 repeaters on SRAM clock runs over 50 um
groute-home-7,kce_home,groute,9c932c0,-45.3,-76.3,-30.1,0,,1464.3,73.9,hold worst at SS on scan_in into fill_context SI; setup on the tag macro read into fill_context
route-home-2,kce_home,route,9c932c0,,,,0,0,1464.3,73.9,detailed route 5920/1022/885/176/27/0 violations in 49 min on 6 threads; no DRT-0255
eco-home-1,kce_home,eco,60705ac,-31.4,-209.8,-18.7,,0,1464.3,73.9,extracted -71.7 ps before; 272 LVT to SLVT swaps; buffer ECO abandoned (233358 router violations after 30% of the first pass)
finish-home-1,kce_home,finish,26671eb,-31.4,-209.8,-34.9,,0,1464.3,73.9,GDS written; final hold -34.9 SS and -33.3 FF with the mean clock arrival measured on extracted wires
groute-7,kce_pipe,groute,9c932c0,-205.0,-16726.1,-5.1,477,,3930.2,69.8,packed-array netlist; 1808 hold buffers from the tree stage in bins at 85% by the west pins; stopped
groute-8,kce_pipe,groute,fb5a170,-4.4,-9.8,-24.7,0,,3850.9,68.4,density margin 0.08; global route converged in 77 s
route-pipe-3,kce_pipe,route,fb5a170,,,,0,0,3850.9,68.4,detailed route 9916/2053/1538/45/8/5/5/0 violations in 64 min on 8 threads
eco-pipe-1,kce_pipe,eco,60705ac,0.7,0.0,-35.5,,0,3850.9,68.4,extracted -7.3 ps before; 16 LVT to SLVT swaps
finish-pipe-1,kce_pipe,finish,26671eb,-2.0,-2.4,-27.5,,0,3850.9,68.4,GDS written; hold -27.5 SS and -24.2 FF
top-trial-1,kce_top,groute,44d5712,-135.6,-3657.5,-137.4,0,,4370.8,9.5,partition views from their tree-stage databases; top scan stage in; host read strobe: no overflow; hold repair stopped at RSZ-0064 after the tree
groute-9,kce_pipe,groute,846ccf6+trial,-11.4,-152.3,4.2,0,,3906.3,69.4,working-tree trial not landed: every port buffered in placement and hold repaired at global route with a 10 ps margin; hold met
groute-home-8,kce_home,groute,846ccf6+trial,-153.9,-13344.2,-6.6,80,,1527.0,77.1,same trial: 539 port buffers took the home to 77.1% and global route overflowed; not landed
route-pipe-4,kce_pipe,route,846ccf6+trial,,,,0,,3906.3,69.4,detailed route of the groute-9 trial stopped after its first pass (11186 violations) to free the cores for the top
top-cts-3,kce_top,cts,c0b96ff,-8.8,-397.2,-139.0,,,4256.4,9.3,partition views from finish-pipe-1 and finish-home-1; hold repair left -135.6 ps at SS from 1903 endpoints
top-groute-3,kce_top,groute,c0b96ff,-128.5,-19351.8,-103.7,0,,4349.6,9.5,route clean; the stage failed on a congestion report left by top-groute-2 and its database was kept
top-route-1,kce_top,route,4fa2e0d,,,,0,703,,,stopped after pass 8 at 703 router violations (577 M3 shorts) converging by about 60 a pass; no routed database
signoff-pipe-1,kce_pipe,signoff,f331f2c,-1.8,,-27.4,,0,3852.1,,"full sign-off of finish-pipe-1: open slack, electrical (232 unbuffered ports), clocks (skew 52.9 ps), IR 1.43%; every other check passes; figures in runs/signoff.csv"
signoff-home-1,kce_home,signoff,f331f2c,-31.4,,-40.7,,0,1464.3,,"full sign-off of finish-home-1: open slack, electrical (39 slew pins, 11 unbuffered ports), clocks (skew 61.6 ps, clock slew 109 ps), IR 0.77%; every other check passes; figures in runs/signoff.csv"
checks-1,all,checks,9b0ff81,,,,,,,,scan shift through all 124 chains PASS; start utilization pipe 51.8% home 53.8% FAIL; channels 10.15-10.19 um PASS; SLVT 6.2/11.2/9.3% PASS; top from its global-route database
checks-2,all,checks,e4f132d,,,,,,,,idle power 19.71% of full load FAIL; summed IR VDD 2.64% VSS 3.35% FAIL; partitions final and top at global route
top-trial-2,kce_top,cts,66297b5,-18.4,-197.0,-31.3,,,4184.2,9.1,placement density 0.35 with 2-site padding and tree buffers every 50 um; hold +4.9 SS / -31.3 FF (was -135.6/-139.0); views of finish-pipe-1 and finish-home-1
top-trial-2,kce_top,groute,66297b5,-30.4,-892.9,-27.2,0,,4239.9,9.3,setup -30.4 SS (was -128.5); hold +5.5 SS / -27.2 FF (was -81.2/-103.7); densest 5 um bin 55% (was 92%)
groute-pipe-10,kce_pipe,groute,7650a37,-10.6,-21.5,-3.2,0,,3931.1,69.8,clear-queue fix; every port buffered; hold repair at global route (margin 10 ps)
route-pipe-4,kce_pipe,route,7650a37,,,,0,0,3931.1,69.8,detailed route 47 min on 8 threads: 11691 2261 1892 179 10 0
finish-pipe-2,kce_pipe,finish,7650a37,1.2,0.0,-5.7,0,0,3931.1,69.8,ECO 192 Vt swaps; final report setup +1.2 SS hold -5.7 SS / -4.7 FF
signoff-pipe-2,kce_pipe,signoff,7650a37,0.4,,-6.3,,0,3932.3,,full sign-off of finish-pipe-2: open slack (hold -6.3 ps) and IR 1.43%; electrical and clocks now pass; figures in runs/signoff.csv
groute-top-4,kce_top,groute,4a71262,-34.3,-736.9,-39.1,0,,4238.7,9.3,views of finish-pipe-2 and finish-home-1; density 0.35; hold -0.4 SS / -39.1 FF
top-route-2,kce_top,route,4a71262,,,,0,109,4238.7,9.3,12-pass cap on 8 threads (76 min): 12706 3869 3368 732 470 361 333 304 286 280 145 121 109
finish-top-1,kce_top,finish,4a71262,-45.0,-1284.7,-60.5,0,109,4238.7,9.3,first top GDS with both partitions merged; hold -27.0 SS / -60.5 FF
flat-top-1,all,flat,4a71262,-88.7,,-52.1,,,,,flat timing of the final netlists and SPEFs: func SS setup -88.7 hold -24.1; func FF hold -52.1; shift SS hold +13.8; shift FF hold -19.6
top-trial-3,kce_top,groute,4a71262+,-47.3,,-25.8,0,,4209.3,9.2,trial grid (not landed): M5 0.12 um and M6 0.288 um straps at 10.8 um pitch between the M2 rails and the M9 straps; same placement as groute-top-4; hold -11.1 SS / -25.8 FF; not routed
groute-home-9,kce_home,groute,d6b9acb,-25.2,-90.0,1.8,0,,1522.9,76.9,tag SRAM clocks 2 and 1 tree buffers earlier (tag paths off the top 5); hold repaired here at a 15 ps margin (70 buffers); 9 ports that met logic buffered; worst setup g_fetch read_pointer into u_issue.candidate_set; port-register skew at SS +62.4 ps (135 over 47.6) and 5 clock pins over 60 ps on estimated wires
groute-home-10,kce_home,groute,32d990b+trial,-67.3,-1131.9,-21.3,11,,1536.5,77.6,trial not landed: groute-home-9 with 37 clock gates moved by one buffer towards the mean arrival (30 ps tolerance); hold repair began at -41 ps on 674 endpoints and global route overflowed
groute-home-11,kce_home,groute,32d990b+trial,-25.8,-134.5,-9.3,0,,1526.7,77.1,trial not landed: groute-home-10 with leaf clusters of 16 sinks and 50 um; port-register skew +51.8 ps (24 over 47.6) but hold -9.3 ps at FF; 16 clock pins over 60 ps and 3 slew misses
groute-home-12,kce_home,groute,32d990b+trial,-23.8,-289.1,-15.1,0,,1509.5,76.2,trial not landed: groute-home-10 with the tree's delay buffers resized to BUFx4; latency rose 30 ps; skew +76.6 ps (397 over) and 29 clock pins over 60 ps
signoff-top-1,kce_top,signoff,4a71262,-45.0,,-59.4,,105,4241.7,,full sign-off of finish-top-1: FAIL on structure crossings parasitics electrical slack clocks routing lvs drc ir; see runs/signoff-top-1.rst
eco-pipe-3,kce_pipe,eco,32d990b+trial,0.5,,-2.7,,,3931.1,69.8,trial on the routed database of finish-pipe-2 (not landed): constraints read after the SPEF and hold repaired by SLVT-to-LVT swaps; signoff slack only: hold met at SS (was -6.3) and -0.8 TT / -2.7 FF on cpl_retire[2]
top-trial-4,kce_top,groute,ecf90a0+trial,-107.7,-1327.7,-2.7,0,,4227.1,9.3,host strip with 340 host port buffers; top grid on M5/M6 straps with 0.114 um stacks of at most four columns; M8/M9 at 10 um; hold FF -2.7 (was -39.1) SS +5.4; setup -107.7 (was -34.3) from a register-block leaf clocked 205 ps late across the pipeline column
groute-pipe-11,kce_pipe,groute,ecf90a0+trial,,,,,,,,macro straps and hold margin 20 at global route: 6313 endpoints under the margin and hold repair still running after an hour; stopped
groute-pipe-12,kce_pipe,groute,ecf90a0+trial,-11.1,-83.8,2.7,0,,3938.4,70.0,each SRAM with its own M5 straps at 1.08 um (macro grid halo 0.2 um); hold margin 10
route-home-3,kce_home,route,d6b9acb,,,,0,0,1522.9,76.9,detailed route of groute-home-9 in 83 min on 6 threads (machine shared): 6477 1407 1469 363 120 50 10 9 9 then 0 after a stubborn-tiles pass
eco-home-2,kce_home,eco,d6b9acb,-0.2,-0.2,-12.5,,0,1522.9,76.9,extracted -76.9 ps SS setup before; 230 LVT to SLVT swaps; hold -7.7 SS / -12.5 FF left (scan_in[6] into u_host.base[37]_reg at FF); eco.tcl as in the working tree with its hold-guarded swaps
finish-home-2,kce_home,finish,d6b9acb,-0.2,-0.2,-12.5,,0,1522.9,76.9,GDS and views written; flow STA on extracted wires: 5 pins over 320 ps at SS (worst 337.9 ps wire1410/A on clear_done[1]); port-register skew +75.4 ps SS (141 over 47.6) and +57.4 ps FF; 5 clock pins over 60 ps (u_host.base[35..37])
groute-top-5,kce_top,groute,aaf68c3,-93.8,,-2.7,0,,4227.1,9.3,host strip and port buffers; grid through M5/M6 straps; views of finish-pipe-2 and finish-home-1; hold +3.1 SS / -2.7 FF
top-route-3,kce_top,route,aaf68c3,,,,0,2,4227.1,9.3,12 passes on 8 threads (44 min): 8743 1477 830 47 4 3 3 2 2 2 2 2
finish-top-2,kce_top,finish,aaf68c3,-26.3,-320.3,-27.9,0,2,4229.3,9.3,GDS with both partitions merged; final report hold -5.7 SS / -27.9 FF
signoff-home-2,kce_home,signoff,d6b9acb,-0.2,,-19.4,,0,1522.9,,"full sign-off of finish-home-2 (build/signoff-home-v3, no --record): 23 pass; open slack (setup -0.2 SS; hold -7.7 SS / -12.2 TT / -19.4 FF at scan_in[6] into u_host.base[37]_reg), electrical (6 pins over 320 ps, port buffers pass), clocks (skew 75.6 ps SS, clock slew 197 ps TT on 4 pins), IR 0.83%/0.61%; record fails as figures moved"
checks-3,all,checks,aaf68c3,,,,,,,,scan shift PASS on all 124 chains (top finish-top-2); reset PASS; utilization FAIL pipe 52.58% home 53.76%; channels PASS; SLVT PASS; idle power 20.14% FAIL; summed IR VDD 4.09% VSS 2.92% FAIL; partitions finish-pipe-2 and finish-home-1
finish-pipe-3,kce_pipe,finish,ecf90a0+trial,-0.9,,1.8,0,0,3938.4,70.0,macro M5 straps at 1.08 um; route 0 markers on 6 threads; ECO 54 Vt swaps (setup -12.5 to -0.2 ps); final report hold +7.3 SS / +1.8 FF
signoff-top-2,kce_top,signoff,aaf68c3,-26.3,,-24.5,,2,4229.3,,full sign-off of finish-top-2: structure crossings parasitics lvs now pass; fail sdc (scan_in budget; config fixed at f17b629); open routing (2) drc (68 V8) ir (5.37% VDD) electrical (25 slews) slack clocks (148.5 ps)
signoff-pipe-3,kce_pipe,signoff,ed2faf9,-1.6,,1.8,,0,3939.6,,full sign-off of finish-pipe-3: open slack (output setup -1.6 ps at cpl_valid[3]) and IR 0.82%/0.70% (was 1.43%/1.38%); hold met at every corner
signoff-home-3,kce_home,signoff,d6b9acb,-0.2,,-19.4,,0,1522.9,,recorded full sign-off of finish-home-2 (same database as signoff-home-2): open slack electrical clocks ir
top-trial-5,kce_top,cts,aaf68c3+trial,-9.4,-63.1,-3.9,,,4205.7,9.2,top-trial-4 without -balance_levels: the same tree to the last digit (registers 549.8 to 739.2 ps at SS; 1493 of 4633 beyond 47.6 ps of the mean); groute not run
top-trial-6,kce_top,cts,aaf68c3+trial,-9.4,-63.1,-3.9,,,4205.7,9.2,top-trial-5 with -obstruction_aware: the same tree again; groute stopped
flat-top-2,all,flat,851250e,-66.1,,-69.6,,,,,flat timing on finish-pipe-3 finish-home-2 finish-top-2 (top built on the earlier views): func SS setup -66.1 hold -61.1; func FF hold -69.6; shift SS hold +16.0; shift FF hold -21.8
signoff-top-2-sdc,kce_top,signoff,f17b629,,,,,,,,signoff run --only sdc on finish-top-2 with the scan_in budget entry: sdc PASS (20 of 20)
pipe-4,kce_pipe,finish,a29c9af,2.0,0.0,2.9,0,0,3938.2,70.0,rebuilt on an empty folder at 7 threads; groute 320 s; route 2933 s to 0 markers; ECO at SS TT FF with 3 ps setup and 7 ps hold margins (71 swaps): setup -6.4 to +2.0 ps; sign-off so-pipe-1: slack met at every corner; only IR open (0.82%/0.70%)
home-3,kce_home,finish,a29c9af,5.5,0.0,-10.8,0,0,1523.7,75.4,outline 52.866 x 257.04 um in the die-area goal (start 52.70%); M5 offset 1.73 um gives the channel rows two straps a net; route 5284 s to 0 markers; ECO 123 swaps: setup -61.2 to +5.5 ps; hold -8.2 SS / -10.8 FF left; sign-off so-home-1: IR passes; slack (hold) clocks electrical open
top-clock-1,kce_top,groute,7a7e6b9+trial,-25.5,-472.0,2.5,0,,,,trial on the partitions' tree-stage views: scripted clock spine; port registers within 19.8 ps of the mean at SS (stock tree 61.9 ps with 22 beyond 47.6); 11 clock pins up to 71.2 ps slew at TT on one leaf
top-grid-1,kce_top,route,474d538+trial,,,,,,,,"trial route for extraction only: no M8 over the partitions, 0.544 um M9 pairs and five-column stacks; sign-off IR 0.91%/0.77% (stock grid on the same route 4.68%/4.04%); strap pair spacing 0.5 um there (committed 1.0 um for M9.S.8)"
home-clock-1,kce_home,groute,a29c9af+trial,-21.7,-114.9,6.7,0,,,,"trial: far registers get their own leaf and groups are balanced to the mean; port registers -47.3..+37.4 ps (was -69.1..+70.3, 211 beyond 47.6); farthest register 23.4 um from its leaf (was 86.5)"
pipe-ir-1,kce_pipe,power,a29c9af+trial,,,,,,,,flow's own IR analysis calibrated to so-pipe-1 (5.72/4.91 mV): M6 at 2.7 um and SRAM straps at 0.54 um give 2.34/2.28 mV at the tags; global route without overflow
top-3,kce_top,finish,474d538,-38.3,-332.9,-23.5,0,0,4312.1,9.5,on the views of pipe-4 and home-3; spine and new grid; route 1902 s to 0 markers in 5 passes; hold -23.5 SS / -14.0 FF (lane inputs into g_port[0].u_ingress.order_tag)
flat-top-3,all,flat,474d538,-79.5,,-14.7,,,,,flat timing of top-3 pipe-4 home-3: func SS setup -79.5 hold -14.7; func FF hold -5.4; shift SS hold +23.2; shift FF hold +7.3
home-v2,kce_home,signoff,26146d9+trial,4.2,,-3.2,0,0,,,"trial home with the clock change of home-clock-1, routed and signed off (so-home-v2): hold -3.2 ps at FF on 1 endpoint (home-3 -16.0 / -12.5); port-register skew 49.3 ps with 24 over (was 71.4 with 211); clock pin slew met (was 121.9 ps); 13 slew pins (was 51); IR met"
checks-4,all,checks,c7cc0d0,,,,,,,,make checks in make signoff (signoff-4) on pipe-4 home-3 top-3: scan shift PASS (124 chains); reset PASS; utilization PASS pipe 52.58% home 52.70%; channels PASS; SLVT PASS; summed IR PASS VDD 1.72% VSS 1.67% from the sign-off reports; idle power FAIL 19.63%
signoff-4,all,signoff,c7cc0d0,-38.3,,-23.8,,0,,,"make signoff on pipe-4 home-3 top-3: pipe OPEN (ir 0.82%); home OPEN (slack hold -16.0, clocks, electrical; IR met 0.31%); top OPEN (slack -38.3 / -23.8, clocks slew 75.4 ps, electrical 1 pin, levels; IR 0.90%/0.97%, routing and drc met)"
pipe-v2,kce_pipe,signoff,26146d9+trial,3.2,,-4.8,0,0,,,"trial pipeline with M6 at 2.7 um and SRAM straps at 0.54 um (pipe-ir-1), routed on 4 threads and judged by signoff --only ir slack routing drc (so-pipe-v2): IR 0.34% / 0.42% (was 0.82% / 0.70%); routing and drc met; hold -1.8 / -3.2 / -4.8 ps on 3 to 4 cpl_retire inputs"
so-pipe-1,kce_pipe,signoff,a29c9af,2.1,,2.9,,0,3939.4,,full sign-off of pipe-4 before signoff-4 (same database): slack met; IR 0.82% / 0.70% open; source of the IR trace in pipe-ir-1
so-home-1,kce_home,signoff,a29c9af,5.5,,-16.0,,0,1523.7,,full sign-off of home-3 before signoff-4 (same database): IR met 0.31%; hold -16.0 SS / -12.5 FF; port skew 71.4 ps; clock pin slew 121.9 ps; 51 slew pins
idle-breakdown-1,all,power,c7cc0d0,,,,,,,,"idle standard-cell power of checks-4 by group (checks/power_breakdown.tcl at TT): free-running clock tree 54.0% (delay buffers 1.92 mW), registers on it 24.9%, two always-enabled banks (input queue entry, host data) 17.3%, leakage 3.3%; shutting the two banks and gating p1_access would give 14.8%"
eco-route-1,partitions,eco,eb2061f,,,,,,,,"hold and slew buffers on the swapped routed partitions, routed incrementally at 7 threads: with the neighbours' wires destroyed the router stood at 13146 (home) and 13302 (pipeline) markers after 25 minutes and was stopped; buffer insertion left out of the ECO (b50390f)"
pipe-5,kce_pipe,finish,b50390f,3.2,0.0,-6.6,0,0,3947.6,70.1,chain of signoff-5 at 7 threads with the 2.7 um M6 grid of pipe-v2; groute 435 s; route 3577 s to 0 markers; ECO 181 Vt swaps; sign-off IR 0.34%/0.42% met; hold -4.8 ps at FF on 4 cpl_retire inputs
home-5,kce_home,finish,b50390f,4.2,0.0,-1.7,0,0,,,"chain of signoff-5 at 7 threads with the far-register leaves and balance to the mean of home-v2; groute 571 s; route 4732 s to 0 markers; ECO 172 Vt swaps; sign-off hold -3.2 ps at FF (1 endpoint), port skew 49.3 ps (24 over), 13 slew pins"
top-5,kce_top,finish,c424457,-27.1,-133.7,-12.4,0,0,4428.7,9.8,"on the views of pipe-5 and home-5; 45 far-register leaves; port-input hold repair at groute with 30 ps more; route 2115 s to 0 markers; ECO 201 Vt swaps; sign-off setup -27.1 ps, hold -12.4 ps on dispatch scan inputs, clock pin slew 64.2 ps (6 pins)"
flat-top-5,all,flat,c424457,-48.6,,-23.1,,,,,flat timing of top-5 pipe-5 home-5: func SS setup -48.6 hold -23.1; func FF hold -10.5; shift SS hold +25.0; shift FF hold +6.2
signoff-5,all,signoff,53bbe88,-27.1,,-12.4,,0,,,"make signoff's steps on pipe-5 home-5 top-5 (partitions at c424457 while the top was built, top at 53bbe88 which changed only the pending list): pipe OPEN (hold -4.8 ps; IR 0.34%/0.42% met); home OPEN (hold -3.2 ps, port skew 49.3 ps, 13 slew pins); top OPEN (setup -27.1, hold -12.4, clock pin slew 64.2 ps, 4 slew pins, levels; IR 1.03%/0.91%, routing and drc met); --release on the partitions: FAIL (open rows)"
checks-5,all,checks,53bbe88,,,,,,,,make checks on pipe-5 home-5 top-5: scan shift PASS (124 chains); reset PASS; utilization PASS; channels PASS; SLVT PASS; idle power FAIL 19.49%; summed IR PASS VDD 1.37% VSS 1.33% (power check rerun after the top's sign-off had ended)
handoff-5,all,handoff,53bbe88,,,,,,,,make handoff on the databases of signoff-5: 33 files; every file that a sign-off run read matches it (handoff PASS); bad-input case handoff_report_altered rejected
so-pipe-5,kce_pipe,signoff,515704d,4.0,,-4.8,,0,,,preliminary full sign-off of pipe-5 to learn its open items: FAIL only on the stale IR row (IR 0.34%/0.42% met) and hold -1.8/-3.2/-4.8 ps on cpl_retire inputs
so-home-5,kce_home,signoff,515704d,4.2,,-3.2,,0,,,"preliminary full sign-off of home-5: OPEN on hold -3.2 ps at FF, port skew 49.3 ps (24 over), 13 slew pins; clock pin slew and IR met"
so-top-5,kce_top,signoff,c424457,-27.1,,-12.4,,,,,"preliminary sign-off of top-5 with --only slack clocks electrical ir levels routing: setup -27.1 ps, hold -12.4 ps, clock pin slew 64.2 ps (6 pins), 4 slew pins; IR 1.03%/0.91%, routing and port skew met"
eco-route-2,kce_pipe,eco,56b76de,,,,,,,,hold buffers (33) routed incrementally without neighbours' wires: DRT-1231 at u_fetch.entry_context[5][42]_reg/SE in pass 0; retry with that cell's 5 nets at 4593 markers at 70% of pass 0; stopped after 18 min
eco-route-2,kce_home,eco,56b76de,,,,,,,,8 hold and 10 slew buffers routed incrementally without neighbours' wires: 1163 markers after pass 0; DRT-1231 at fill_context[28]_reg/SE in pass 1; retry at 4290 markers at 70% of pass 0; stopped after 18 min
top-groute-3,kce_top,groute,319a7a4,8.2,0.0,5.0,0,,4447.8,9.8,"trial on top-5 tree and views: setup margin 15 ps, hold keeps 10 ps setup, second hold round after legalisation, home arcs 5% more early derate in port repair; was -27.6 ps setup and -10.6 ps hold at FF"
pipe-6a,kce_pipe,finish,8cce9fa,3.4,0.0,4.4,0,0,3960.9,70.4,first chain-6 pipeline (idle-gated RTL; cpl_retire hold floor 60 ps; two hold rounds at global route): preliminary sign-off so-pipe-6 met slack and slew but port-register skew 60.2 ps at SS (56 of 2108 over 47.6 ps); rebuilt with the tree balanced to the mean
home-6a,kce_home,groute,bdd1a93,,,,,,,,first chain-6 home: a 100 um wire bound added 712 buffers and legalisation failed (DPL-0036)
home-6b,kce_home,groute,8cce9fa,,,,,,,,150 um wire bound (158 buffers): the incremental global route after the port buffers was still resolving congestion after 25 minutes and was stopped
home-6c,kce_home,groute,e0a6b76,-99.6,-3023.7,15.0,223,,1573.5,77.9,"no wire bound, two hold rounds with fetch-input margin and scan-input delay cells: the second round put hold buffers on the version macro address; 223 overflowing edges; setup -99.6 ps"
home-6d,kce_home,groute,a8fba45,-80.4,-2083.4,-18.0,14,,1568.0,77.6,one hold round with fetch-input margin and scan-input delay cells: 14 overflowing edges; setup -80.4 ps at the version macro write data (op_bucket[0]_reg through a hold buffer); hold -18.0 ps table_base[39]
home-6e,kce_home,groute,3e509bc,-150.6,-2890.1,-47.4,12,,1562.9,77.4,"flow of home-5 on the idle-gated RTL: 12 overflowing edges; the balance to the mean put 79 buffers in front of gates; the frozen home RTL with the same flow passed (trial home-oldrtl: -21.7 ps setup, +6.7 ps hold, no overflow)"
pipe-6b,kce_pipe,finish,a8fba45,-4.8,-31.4,2.1,0,0,3919.4,69.6,"pipeline with the tree balanced to the mean: preliminary sign-off so-pipe-6b met port-register skew, clock slew, slew and hold; setup -7.2 ps at SS on req_set into the tag macro address (86 endpoints)"
home-gb,kce_home,groute,3e509bc+trial,-142.9,-1541.0,-56.8,14,,1558.9,77.2,trial of the idle-gated home with at most one trim buffer in front of each gate (34 moves: 33 gate buffers and 1 removal): still 14 overflowing edges and -142.9 ps setup; the change was not kept
congestion-top-5,kce_top,groute,3e509bc,,,,0,,,,"global-route demand map of top-5's groute database from its route guides (flow/congestion_map.sh): worst 5 um bin 108% of its tracks (8 bins over; guides are widened around pins and blockages are not subtracted, and the route itself had no overflow); hot spots in the lane strip and the channel west of the home"
so-home-head,kce_home,signoff,64a6768,,,,,,,,"sign-off --only equiv rtl structure design on the head: equiv and rtl fail on 137 host data registers, since home-5's layout is of the frozen RTL; pending rows added"
so-top-head,kce_top,signoff,64a6768,,,,,,,,"sign-off --only equiv rtl structure design levels on the head: equiv, rtl, design and structure pass on top-5; levels open (pipe-6 OPEN, home-5 OPEN and changed since)"
home-7-trial,kce_home,cts,24d22e8+trial,,,,,,,,tree stage on the placed databases of home-6e (idle-gated RTL) and of trial eco-dev (frozen RTL) with the arrival of each gate group written out: far-register leaves fed through repeaters from ICGx1 gate outputs put eight g_fetch[2] entry-key groups 80 to 117 ps late and the balance then made 80 moves; with far leaves kept off gate outputs 23 moves and a mean arrival of 462.8 ps at SS
pipe-7-prune-trial,kce_pipe,groute,2bebba7+trial,-30.7,-2202.8,9.4,0,,,,"removal of hold buffers on paths short of 15 ps of setup whose hold slack less their delay stays above 10 ps, on pipe-6's global-route database: 21 candidates of 2590 hold buffers, one removed, worst setup unchanged; not kept"
home-7,kce_home,finish,2bebba7,4.6,0.0,-4.0,0,0,1537.6,76.1,idle-gated RTL with far leaves kept off clock-gate outputs: global route -17.9 ps setup and +2.5 ps hold with no overflow; routed with 0 markers; ECO 202 Vt swaps; hold -4.0 ps at FF on one scan connection
pipe-7,kce_pipe,finish,2bebba7,-4.8,-31.4,2.1,0,0,3919.4,69.6,rebuilt from the tree stage since its script changed; final netlist identical to pipe-6's
so-home-7,kce_home,signoff,2bebba7,,,,,,,,sign-off --only slack clocks electrical ir equiv rtl on home-7: equiv rtl clocks ir pass (port registers 44.4 ps from the mean at SS); setup +1.1 ps; hold -4.0 ps at FF (1 endpoint); 22 slew pins over 320 ps (worst 583 ps behind hold2884) and 1 capacitance pin; pending rows set
signoff-pipe-7,kce_pipe,signoff,2bebba7,,,,,,,,make signoff-kce_pipe --record on pipe-7: SIGNOFF OPEN on slack alone (setup -7.2 ps at SS)
signoff-home-7,kce_home,signoff,2bebba7,,,,,,,,make signoff-kce_home --record on home-7: SIGNOFF OPEN on slack (hold -4.0 ps at FF) and electrical (22 slew pins); 26 checks passed
top-7,kce_top,finish,b75846f,-14.4,,-4.4,0,0,4419.0,9.7,top on the views of pipe-7 and home-7: tree within 47.6 ps of the mean for all 4633 registers; global route +4.0 ps setup and +5.0 ps FF hold with no overflow; routed with 0 markers; ECO 197 Vt swaps took setup from -51.3 to -14.4 ps; hold -4.4 ps at TT on 3 scan connections
flat-top-7,kce_top,flat,b75846f,-63.9,-11446.3,-8.0,,,,,"flat timing on top-7 with pipe-7 and home-7 netlists and parasitics: func setup -63.9 ps at SS (dispatch lane_request into u_pipe3 p1_access), hold +1.1 ps SS and -8.0 ps FF (lane_key into u_pipe1 input entries); shift hold +12.2 ps SS and +5.1 ps FF"
so-top-7,kce_top,signoff,b75846f,,,,,,,,"sign-off --only slack clocks electrical levels ir on top-7: clocks (port registers 33.2 ps from the mean, clock pin slew 54.4 ps at TT) and IR (1.04% / 1.01%) pass; setup -14.4 ps on 7 endpoints; hold -4.4 ps TT and -3.5 ps FF on 3; 3 slew pins; pending rows set"
signoff-top-7,kce_top,signoff,b75846f,,,,,,,,"make signoff-kce_top --record on top-7: SIGNOFF OPEN on slack, electrical and levels; 26 checks passed"
checks-7,all,checks,b75846f,,,,,,,,"make checks on chain 7: every own check passes: scan shift through all 124 chains, four-state reset, utilization, channels, SLVT share, idle power 11.21% of full load (5.92 of 52.82 mW; 19.49% in checks-5) and summed IR drop VDD 1.37% / VSS 1.44%"
ci-7,all,ci,b75846f,,,,,,,,fresh clone .ci/run with an empty HOME and CI=true: exit 0 in about 33 min
pictures-7,all,pictures,b75846f,,,,,,,,make pictures on chain 7: layout pictures of the three levels; top static drop map worst 7.25 mV; top global-route demand map worst 5 um bin 125% of its tracks (13 bins over; guides widened around pins and blockages not subtracted; the route had no overflow)
handoff-7,all,handoff,b75846f,,,,,,,,make handoff on chain 7: PASS 33 files; every file a sign-off run read matches that run
release-pipe-7,kce_pipe,signoff,61192f1,,,,,,,,signoff run --release on pipe-7: SIGNOFF FAIL on slack alone (28 checks passed); the release bars admit no open row
release-home-7,kce_home,signoff,61192f1,,,,,,,,signoff run --release on home-7: SIGNOFF FAIL on slack and electrical (27 checks passed); the release bars admit no open row
pipe-8,kce_pipe,finish,c58fd31,-4.8,,2.1,0,0,3919.4,69.6,rebuilt by make on a new machine at 7 threads: global route -32.9 ps as in pipe-7; routed with 0 markers in 6804 s (pipe-7: 4017 s); ECO 212 Vt swaps
home-8,kce_home,finish,c58fd31,9.1,0.0,-1.8,0,0,1540.3,76.3,rebuilt by make on a new machine at 7 threads: tree as in home-7 but global route -48.2 ps setup with 9867 cells (home-7 record: -17.9 ps and 9847); routed with 0 markers in about 9900 s; ECO 214 Vt swaps took setup from -68.5 to +9.1 ps; hold -1.8 ps at FF on one scan connection
home-det-1,kce_home,groute,c58fd31,-48.2,,,0,,1540.3,76.3,global route stage run again on home-8's tree database at 7 threads on the same machine: the same log line for line apart from run times and the same report; the stage repeats on one machine
home-rd-1,kce_home,groute,c58fd31+trial,,,,,,,,repair_design at the stage's 20% margin run once more on home-8's final global-route database (not saved): its 13 slew and 2 capacitance violations (hold2882/Y 35.7 fF on the estimate) all repaired with 18 buffers in 12 nets and 2 resizes; the misses arise after the stage's own slew repair
so-home-8,kce_home,signoff,12be2fc,,,,,,,,sign-off --only slack clocks electrical ir equiv rtl on home-8: equiv rtl clocks ir pass (port registers 43.3 ps from the mean at SS; clock pin slew 28.9 ps); setup +9.1 ps; hold -1.8 ps at FF (1 scan connection); 11 slew pins over 320 ps (worst 673 ps behind hold2882) and 2 capacitance pins; pending rows set
signoff-pipe-8,kce_pipe,signoff,12be2fc,,,,,,,,make signoff-kce_pipe --record on pipe-8: SIGNOFF OPEN on slack alone (setup -7.2 ps at SS); the 21 recorded figures equal signoff-pipe-7's
signoff-home-8,kce_home,signoff,12be2fc,,,,,,,,make signoff-kce_home --record on home-8: SIGNOFF OPEN on slack (hold -1.8 ps at FF) and electrical (11 slew and 2 capacitance pins); 26 checks passed
ci-8,all,ci,12be2fc,,,,,,,,fresh clone .ci/run with an empty HOME and CI=true at the lowest priority beside the top's build: exit 0 in about 59 min
top-8,kce_top,finish,12be2fc,4.5,0.0,-6.8,0,0,4438.1,9.8,top at 14 threads on the views of pipe-8 and home-8 with slew repaired again and scan delay cells at global route: global route -18.9 ps setup and +7.6 ps FF hold with no overflow and 199 scan delay cells; routed with 0 markers in 2030 s; ECO 74 Vt swaps took setup from -29.9 to +4.5 ps; hold -6.8 ps at FF
flat-top-8,kce_top,flat,12be2fc,-49.0,,-2.7,,,,,"flat timing on top-8 with pipe-8 and home-8 netlists and parasitics: func setup -49.0 ps at SS (dispatch lane_request into u_pipe2's tag macro), hold -1.4 ps SS and -2.7 ps FF (lane_length into u_pipe2 input entries); shift hold +31.1 ps SS and +2.8 ps FF"
so-top-8,kce_top,signoff,7f963c6,,,,,,,,sign-off --only slack clocks electrical levels ir on top-8 (pending rows of top-7): setup met at every corner (+4.5 ps at SS); hold -4.2 / -4.5 / -6.6 ps on 2 to 4 scan connections; 3 slew pins (worst 333 ps); clocks pass (port registers 26.4 ps from the mean at SS; clock pin slew 52.4 ps at TT); IR 0.90% / 0.90%; levels fail as the partitions are OPEN
signoff-top-8a,kce_top,signoff,7f963c6,,,,,,,,make signoff-kce_top --record on top-8 beside the top's --release run and the own checks: the routing check's openroad and the release run's own process were killed for memory (48 GB); both runs were stopped and the sign-off started again alone
signoff-top-8,kce_top,signoff,0f91a67,,,,,,,,"make signoff-kce_top --record on top-8 run alone: SIGNOFF OPEN on slack (hold -4.2 / -4.5 / -6.6 ps on 2 to 4 scan connections), electrical (3 slew pins, worst 333 ps) and levels; setup met (+4.5 ps at SS); 26 checks passed"
checks-8,all,checks,0f91a67,,,,,,,,"make checks on chain 8 beside the top's sign-off: scan shift through all 124 chains, four-state reset, utilization, channels and SLVT share pass; idle power and summed IR drop fail: the gate-level bench build reached its 3000 s time limit"
ir-sum-8,all,checks,0f91a67,,,,,,,,checks/ir_sum.py build/signoff run alone on chain 8's sign-off reports: VDD 1.25% (top 6.29 mV + home 2.43 mV) and VSS 1.33% (top 6.27 mV + pipe 3.06 mV) against 2%
handoff-8,all,handoff,0f91a67,,,,,,,,make handoff on chain 8 (working tree with the README and run-table changes of e211c5c not yet committed): PASS 33 files; every file a sign-off run read matches that run
pictures-8,all,pictures,e211c5c,,,,,,,,make pictures on chain 8: layout pictures of the three levels; top static drop map worst 6.29 mV; top global-route demand map worst 5 um bin 120% of its tracks (11 bins over; guides widened around pins and blockages not subtracted; the route had no overflow)
home-9a,kce_home,groute,8440819,,,,886,,,,partitions' global route with a last slew repair (up to 3 rounds of repair and legalisation; the stage fails on a capacitance violation left) and at the home 35 scan delay cells under 15 ps: the scan cells' incremental route congested; slew 72 / 28 / 15 and then 32 violations on the estimate; stage failed on 886 overflowing edges; reverted (c79be02); the pipeline's run was stopped in its first global route
home-rd-2,kce_home,groute,8440819,,,,,,,,"trial of the new last slew repair on a copy of home-8's global-route database (read again; not the stage's own estimate): with no round it reports 13 slew and 2 capacitance violations, so the stage check would fail there; 31 scan delay cells and two rounds left 0 and 0"
checks-power-8b,all,checks,8440819,,,,,,,,make checks-power on chain 8 beside the home's build and the top's release run: the gate-level bench build reached its 3000 s time limit again; idle power and summed IR drop FAIL
release-top-8b,kce_top,signoff,8440819,,,,,,,,"signoff run --release on top-8 beside the home's build and the own checks at lower priority: its clocks check reached the command's own 60-minute time-out (ERROR); stopped after 64 minutes, no verdict"
top-si-1,kce_top,analysis,ab51454,,,,,,,,minimum slack of all 4633 scan inputs on top-8's global-route estimate against its extraction: mean loss 0.3 to 1.0 ps on nets under 40 um and up to 59.8 ps over 80 um; 624 inputs under 15 ps at global route of which the scan-hold search (200 paths a group) gave 199 a delay cell
top-eco-1,kce_top,eco,c79be02,,,,,,,,trial of hold and slew buffers in the top's ECO on a copy of top-8: 26 hold and 2 slew buffers (hold -6.8 to +7.0 ps on the flow's extraction); first attempt stopped on a new buffer over a locked cell (DPL-0033); second with a free legalisation routed 815 nets at 0 markers at 10% of the first pass and was stopped for the flow run
partitions-9,partitions,finish,f79fec7,,,,,,,,"partitions' stages run again after the revert: global route with chain 8's inputs (route stamps matched); eco, finish and views again since eco_buffers.tcl changed: final.odb byte for byte chain 8's; final.spef differs only in its date line; final.gds only in structure dates"
signoff-pipe-9,kce_pipe,signoff,ba2005c,,,,,,,,make signoff-kce_pipe --record on partitions-9 (content of pipe-8) beside the top's ECO stage: SIGNOFF OPEN on slack alone (setup -7.2 ps at SS); the 21 recorded figures equal signoff-pipe-8's (runs/signoff.csv unchanged)
signoff-home-9,kce_home,signoff,ba2005c,,,,,,,,make signoff-kce_home --record on partitions-9 (content of home-8) beside the top's ECO stage: SIGNOFF OPEN on slack (hold -1.8 ps at FF) and electrical; the 21 recorded figures equal signoff-home-8's (runs/signoff.csv unchanged)
top-9,kce_top,eco,f79fec7,,,,,760,,,make kce_top at ba2005c with the top's ECO buffers on (f79fec7): global route repeated top-8 (-18.9 ps setup; route stage up to date); ECO 74 swaps then 26 hold and 2 slew buffers; incremental route 3210 and 799 markers then DRT-1231 on g_port[1].u_order.queue_tag[166]_reg/D; started again it stayed at 760 markers (623 metal spacing; 623 west of x = 60 um) over its last 9 passes; eco 5553 s; finish stopped after writing the buffered final.odb; buffers switched off again (bdd7471)
ci-10,all,ci,bdd7471,,,,,,,,.ci/run on a fresh clone at bdd7471 with an empty HOME and CI=true at lower priority beside a top trial: exit 0 in about 51 minutes (apt installs included)
top-groute-4,kce_top,groute,bdd7471,,,,,,,,"trial on a copy of top-8's tree database at 8 threads: scan input ports among the inputs whose minimum delay is lowered 30 ps for hold repair, the uncapped scan-hold search and the last slew rounds; hold repair put in 86, 17 and 47 buffers; the uncapped scan-hold step was still inserting delay cells (611 RSZ-0069 warnings, one per insertion on a single-load net) when the trial was stopped for the end of the session, so no figure was reached"
scan-hold-neg,kce_top,groute,9c3e0e9,,,,,,,,trial runs/trials/scan_hold_neg.tcl on a copy of top-9's global-route database: scan_hold.tcl sourced with no incremental route declared stopped; 10 delay cells made with none open failed the route check (10 new nets without a global route)
top-10a,kce_top,groute,9c3e0e9,-18.9,,5.2,0,,,,"make kce_top at 14 threads from the views: the new scan-hold step gave only 13 scan inputs a delay cell (the timer's unescaped endpoint names matched the database's escaped names only for unbracketed instances); stopped at the start of route; fixed in 258181f (1,666 inputs selected on its database with placement parasitics)"
home-gr-10,kce_home,groute,9c3e0e9,,,,450,,,,"trial of the home's global route on home-8's tree database at 4 threads with the last slew rounds and no scan delay cells: 13 slew and 2 capacitance violations before the rounds; round 1 (18 buffers) congested the incremental route; 37, 6 and 25 slew violations after rounds 1 to 3; 450 overflowing edges; failed"
vbench-10,all,checks,9c3e0e9,,,,,,,,trial build of the idle power check's gate-level bench on chain 8's netlists at 8 build jobs with --output-split 20000 --output-split-cfuncs 20000 at low priority beside the top's build: 4567 s (24 min Verilator); the 40 MB main initial block (about 480000 lines) stays one file; build limit raised to 7200 s in f200d2b
top-10,kce_top,finish,019f26b,3.5,0.0,3.1,0,0,4569.0,10.1,make kce_top at 14 threads from the views of pipe-8 and home-8: 1475 scan delay cells at global route (setup -19.0 ps; hold +8.3 ps at FF; no overflow; 0 slew on the estimate); route 0 markers in 8 passes (2344 s); ECO 105 Vt swaps; flow extraction hold +6.6/+2.0/+3.1 ps at SS/TT/FF; 3 slew pins (place7222/Y 343 ps)
flat-top-10,kce_top,flat,019f26b,-48.3,-9178.5,-2.8,,,,,make kce_top-flat-timing on top-10 and chain 8's partitions: func setup -48.3 ps at SS (lane_request[1] into u_pipe2's tag macro); hold -2.8 ps at FF (lane_key[81] into u_pipe1 entry_access[279]) and +6.6 ps at SS; shift hold +2.4 ps at FF and +36.9 ps at SS
signoff-top-10,kce_top,signoff,f200d2b,3.5,,2.0,,0,4572.0,,make signoff-kce_top --record on top-10 beside the own checks' bench build at lower priority (about 56 min): SIGNOFF FAIL on slack only because the pending row kce_top:slack had nothing under it (removed in 186e651); hold +6.6/+2.0/+3.1 ps at SS/TT/FF; electrical open (3 slew pins; place7222/Y 343 ps); levels open; IR 0.898%/0.899%; port skew 29.0 ps
release-top-10,kce_top,signoff,186e651,,,,,,,,signoff run --release on top-10 (39 min): SIGNOFF FAIL on electrical and levels (28 checks passed; slack passed); the release bars admit no open row
checks-10,all,checks,f200d2b,,,,,,,,make checks-scan checks-reset checks-layout and checks-power on chain 10 (partitions of chain 8 and top-10) at lower priority beside the top's sign-off and the release runs: scan shift PASS at every level (124 chains of 226 to 242 flops through the top); reset PASS; utilization; channels; SLVT (top 8.31%) PASS; idle power and summed IR FAIL: the gate-level bench build reached its 7200 s limit in the compile of the bench's main initial block
ir-sum-10,all,checks,cbb0413,,,,,,,,checks/ir_sum.py build/signoff alone on signoff-top-10 signoff-pipe-9 and signoff-home-9: PASS VDD 1.25% (top 6.29 + home 2.43 mV) and VSS 1.34% (top 6.29 + pipe 3.06 mV) against 2%
release-pipe-10,kce_pipe,signoff,186e651,,,,,,,,signoff run --release on pipe-8's database (the same as chain 10's) beside the home's: SIGNOFF FAIL on slack (28 checks passed)
release-home-10,kce_home,signoff,186e651,,,,,,,,signoff run --release on home-8's database (the same as chain 10's) beside the pipeline's: SIGNOFF FAIL on slack and electrical (27 checks passed)
handoff-10,all,handoff,cbb0413,,,,,,,,"make handoff on chain 10: PASS 33 files in build/handoff; every file that signoff-pipe-9 (3), signoff-home-9 (3) and signoff-top-10 (13) read matches"
ci-11,all,ci,ce23e36,,,,,,,,.ci/run on a fresh clone at ce23e36 with an empty HOME and CI=true at lower priority beside the idle power check's bench build: exit 0 in about 48 minutes (apt installs included)
checks-power-10b,all,checks,cbb0413,,,,,,,,make checks-power alone apart from CI at lower priority on chain 10's netlists (about 77 min; the bench build most of it): idle power PASS 11.17% of load (5.8895 of 52.7490 mW; top own 16.044 load / 2.057 idle; each pipe about 9.0 / 0.783; home 0.700 / 0.700); summed IR PASS VDD 1.25% VSS 1.34%
top-slew-11,kce_top,trial,6189b84,,,,,,,,script on top-10's final database and extraction at SS: of 1799 nets into partition inputs the three slew pins stood at 259/207/221 ps on the placement estimate against 343/323/322 ps extracted; slew at partition pins up to 485 ps (place7199 into bcast_key pins); set_max_transition takes no instance (STA-0100) and set_load on a net replaced its parasitics
pipe-11,kce_pipe,finish,fe780e8,-0.5,-0.6,6.3,0,0,3932.3,69.9,make build-kce_pipe at 7 threads from synthesis with tag macro 2 clocked one BUFx12 later: tree as pipe-8; global route -17.6 ps (pipe-8 -32.9) with no overflow; route 0 markers in 6545 s; ECO 199 Vt swaps took setup from -25.2 to -0.5 ps; worst cpl_retire[0] into the completion registers
signoff-pipe-11,kce_pipe,signoff,6189b84,,,,,,,,make signoff-kce_pipe --record on pipe-11 beside the home's build (about 21 min): SIGNOFF OPEN on slack alone: setup -3.6 ps at SS (cpl_retire[0] into u_completion.g_port[0].g_select[1].next_copy[2]_reg/D; 35 endpoints); hold +11.9/+11.4/+6.3 ps; tag macro 2 inputs +0.6 ps at SS; 27 checks passed
home-11,kce_home,finish,fe780e8,20.2,0.0,-2.9,0,0,1541.3,76.3,make build-kce_home at 7 threads from synthesis with delay cells over 25 um moved to their loads (59) and 38 port buffers: global route no overflow; route 0 markers in 6078 s; on the flow's extraction no capacitance pin but 24 slew pins (fetch_key[75]/[76] port nets of 180 um at 372 ps; place1600 BUFx2 over 160 um; 20 loads of a 79-load BUFx6f net) and hold -2.9 ps at FF (fetch_key[62]); not kept (6189b84)
top-gr-11a,kce_top,trial,6189b84+trial,-19.0,-39.7,8.3,0,,4571.7,10.1,global route of the top on a copy of top-10's tree database at 4 threads with drivers of partition inputs sized up until their slew on the estimate is under 192 ps: 190 steps (place7222 to BUFx3; _25889_ to AO221x2); setup and hold as top-10's global route; no overflow; 1690 s
top-gr-11b,kce_top,trial,6189b84+trial,-19.0,-39.7,8.3,0,,4571.7,10.1,as top-gr-11a with each driver's estimate written before sizing: matched with top-10's extraction the 382 drivers over 150 ps came out up to 1.79 times slower than the estimate (95th percentile 1.31)
top-gr-11c,kce_top,trial,6189b84+trial,-19.0,-39.7,8.3,0,,4573.1,10.1,as top-gr-11a at 170 ps (320 ps over 1.79 less a margin): 281 steps; setup and hold unchanged; no overflow; 1720 s; the step went into the top's global route
home-11b,kce_home,finish,6189b84,,,,0,,,,make build-kce_home at 7 threads from synthesis without the delay-cell move: tree database byte for byte home-8's; global-route report equal to home-8's; route 0 markers after 14 passes in 7636 s; final netlist byte for byte home-8's; SPEF and GDS differ only in date stamps; final timing and electrical reports equal home-8's; no sign-off run
ci-12,all,ci,7f3c5df,,,,,,,,.ci/run on a fresh clone with CI=true and an empty HOME beside the home's route at lower priority: exit 0 in about 49 minutes (apt installs included)
