date,commit,level,stage reached,WNS,TNS,worst hold,overflow,DRC count,cell area,note
2026-12-23 23:09,bd17459 + flow,pse_lane,detailed route (stopped),,,,,,,banks placed exactly: 556 bank pins off the M4 tracks; see lane-banks-off-track.rst
2026-12-23 23:11,bd17459 + flow,pse_lane,fill (stopped),,,,1 edge,0,,only RVT fillers named; see lane-final-timing.rst
2026-12-23 23:12,bd17459 + flow,pse_lane,final,+94.2 ps,0,,1 edge,0,7616 um2 with banks,extracted parasitics not read by the timer; see lane-final-timing.rst
2026-12-23 23:13,bd17459 + flow,pse_lane,final,+50.7 ps,0,,1 edge,0,7616 um2 with banks,SPEF read back; first GDS and views
2026-12-23 23:15,bd17459 + flow,pse_lane,sign-off FAIL,passed,0,passed,1 edge,43297 (GDS without cells),,GDS merge lost every instance; test_mode unread; see lane-signoff-1.rst
2026-12-23 23:42,6646da8 + flow,pse_lane,GDS,+58.6 ps,0,,1 edge,0,7608 um2 with banks,rebuilt after rtl/pse_ingest.sv changed; GDS merge mended
2026-12-23 23:47,6646da8 + flow,pse_lane,sign-off FAIL (OPEN with the pending rows now written),+63.5 ps,0,+9.2 ps (FF),1 edge,0,4766 um2,stale pending rows; gatesim synth reset seed 6; see lane-signoff-2.rst
2026-12-23 23:45,6646da8 + flow,pse_top,GDS,+60.7 ps,0,,530 edges,0,64437 um2 with SRAMs,25% held back at global route; see top-route-reserve.rst
2026-12-24 00:20,6646da8 + flow,pse_top,final,+63.2 ps,0,,10 edges,0,,15% held back; see top-route-reserve.rst
2026-12-24 00:22,6646da8 + flow,pse_top,GDS,+66.9 ps,0,,7 edges,0,,20% held back and kept; see top-route-reserve.rst
2026-12-24 00:27,6646da8 + flow,pse_top,sign-off (ended in drc),passed,0,passed,7 edges,V6.S.1-2-3 and M6.W.2 in PDN stacks (drc unfinished),,structure and ir failed; drc ended with 122 of 250 windows; see top-signoff-1.rst
2026-12-24 01:44,6646da8 + flow,pse_top,GDS,+63.3 ps,0,,8 edges,0,,M5 to M8 stacks limited to four rows of cuts at 80 nm; no sign-off run yet
2026-12-24 02:37,a25d6a0,pse_lane,sign-off PASS,+63.5 ps,0,+9.2 ps (FF),1 edge,0 (16156 stock),4766 um2,third whole run; bench reset windows exact; see lane-signoff-3.rst
2026-12-24 02:45,a25d6a0 + mesh,pse_top,GDS,+42.9 ps,0,,31 edges,0 (M6 to M9 rules),,mesh rebuilt: M9 split into 2 um straps and M8 and M7 at 5.4 um; IR 0.89% VDD (power and ir run) and 0.96% VSS (hand run); see top-ir-mesh.rst
2026-12-24 03:40,17496f7,flat,flat timing and skew,+43.3 ps,0,+7.8 ps (FF),,,,rebuilt mesh; skew 30.7 ps; rec_valid budget -4.5 ps in u_lane0 and u_lane3; see flat-budgets.rst
2026-12-24 04:00,17496f7 + buffer gain (scratch),flat,flat timing func,+65.2 ps,0,+9.2 ps (FF),,,,repair_design -buffer_gain 4 at the top; rec_valid budget -24.0 ps in u_lane2; not taken; see flat-budgets.rst
2026-12-24 04:05,17496f7 + max fanout 24 (scratch),flat,flat timing func,+65.2 ps,0,+9.2 ps (FF),,,,set_max_fanout 24 at the top's repair; rec_valid budgets met but scan_out hold budget -10.9 ps; not taken; see flat-budgets.rst
2026-12-24 04:35,eb4edc7 + lane budgets (scratch),flat,flat timing both modes,+51.3 ps,0,+9.4 ps (FF),,,,top timed against the lane's budgets; every lane port within its budget (least +84.7 ps setup and +34.6 ps hold); 4124 more hold buffers; see flat-budgets.rst
2026-12-24 04:18,bd9ebcd (clean checkout),pse_lane,sign-off PASS,+63.5 ps,0,+9.2 ps (FF),1 edge,0 (stock markers not judged),4766 um2,fourth whole run in make signoff; same layout as the third
2026-12-24 05:32,bd9ebcd (clean checkout),pse_top,sign-off PASS,+48.9 ps,0,+8.4 ps (FF),31 edges,0 (129980 stock markers; 250 of 1247 windows),4692 um2 own cells,second whole run; IR 0.90% VDD 0.96% VSS; see top-signoff-2.rst
2026-12-24 05:44,bd9ebcd (clean checkout),both,make signoff exit 0,+43.3 ps flat,0,+7.8 ps flat (FF),,,,96 min end to end; skew and SLVT pass; lane budgets warn on rec_valid; see top-signoff-2.rst
2026-12-24 06:51,164d99d (clean checkout),pse_lane,sign-off PASS,+63.5 ps,0,+9.2 ps (FF),1 edge,0 (stock markers not judged),4766 um2,fifth whole run in make signoff; same layout
2026-12-24 07:38,164d99d (clean checkout),pse_top,sign-off PASS,+52.0 ps,0,+10.1 ps (FF),39 edges,0 (131963 stock markers; 250 of 1247 windows),4994 um2 own cells,third whole run; top timed against the lane budgets; IR 0.90% VDD 0.96% VSS; see top-signoff-3.rst
2026-12-24 07:39,164d99d (clean checkout),both,make signoff exit 0,+47.0 ps flat,0,+9.5 ps flat (FF),,,,92 min end to end; every lane port within its budget (least +92.3 ps setup +44.6 ps hold); skew 31.5 ps; see top-signoff-3.rst
2026-12-24 14:17,bda5fbe (clean checkout),pse_lane,sign-off PASS,+63.5 ps,0,+9.2 ps (FF),1 edge,0 (stock markers not judged),4766 um2,outline set from the freeze; die_area_um2 goal passed; same final.def as 164d99d; see top-signoff-4.rst
2026-12-24 15:27,bda5fbe (clean checkout),pse_top,sign-off PASS,+49.2 ps,0,+3.1 ps (FF),,0 (134312 stock markers; 250 of 1247 windows),4831 um2 own cells,mode per corner for the lane budgets; 4646 hold buffers; IR 0.96%; 202.8 mW; see top-signoff-4.rst
2026-12-24 15:58,bda5fbe (clean checkout),both,make signoff exit 0,+42.3 ps flat,0,+9.1 ps flat (FF),,,,122 min end to end; every lane port within its budget (least +82.5 ps setup +32.5 ps hold); skew 42.2 ps; see top-signoff-4.rst
2026-12-24 19:13,661756c (clean checkout),pse_lane,sign-off PASS (--release),+63.5 ps,0,+9.2 ps (FF),,0 (16156 stock markers; 36 of 140 windows),4766 um2,release 1.0; record compared 15 of 15; same final.def as bda5fbe; see release-1.0.rst
2026-12-24 20:20,661756c (clean checkout),pse_top,sign-off PASS (--release),+49.2 ps,0,+3.1 ps (FF),,0 (134312 stock markers; 250 of 1247 windows),4831 um2 own cells,release 1.0; record compared 16 of 16; same final.def as bda5fbe; see release-1.0.rst
2026-12-24 20:43,661756c (clean checkout),both,make signoff exit 0,+42.3 ps flat,0,+9.1 ps flat (FF),,,,release 1.0; 117 min on built stages after a first attempt refused --record with --release; skew 42.2 ps; see release-1.0.rst
2026-12-24 18:28,661756c layout (working checkout),pse_lane,review FAIL (--release --seed 2),+63.5 ps,0,+9.2 ps (FF),,0 (15820 stock markers; 36 other windows),4766 um2,only mutants failed: 25 of 30 (bar 26) and 18 of 20; see release-1.0.rst and mutant-survivors.rst
2026-12-24 21:21,661756c (clean checkout),pse_top,review PASS (--release --seed 2),+49.2 ps,0,+3.1 ps (FF),,0 (123673 stock markers; 250 other windows),4831 um2 own cells,mutants 28 of 30 and 18 of 20; see release-1.0.rst
2026-12-24 21:21,661756c (clean checkout),both,make handoff exit 0,,,,,,,38 min; every hand-off SDC gives sign-off's worst slack within 0.001 ps; see release-1.0.rst
2026-12-24 23:45,c57da6e + flow (extraction by OpenROAD; routed repair padding every end under 10 ps),pse_lane,sign-off slack and electrical only,+63.5 ps,0,+11.8 ps (FF),,,,routed repair added 562 hold buffers for 2 ends under the margin; see flow-timing-correction.rst
2026-12-24 23:59,c57da6e + flow (same),pse_top,sign-off slack and electrical only,+59.7 ps,0,+13.4 ps (FF),,,,routed repair added 3242 hold buffers for 1 end under the margin; repair of missed ends only followed
2026-12-25 00:05,c57da6e + flow (estimates scaled; missed ends only),pse_lane,sign-off slack and electrical only,+60.8 ps,0,+10.6 ps (FF),,,,flow read +56.0 ps: the layout tool timed joint inputs together; see flow-timing-correction.rst
2026-12-25 00:20,c57da6e + flow (joint inputs timed one by one; setup margin 0),both,final (flow report only),+45.0 ps lane / +1.5 ps top,0,+10.2 ps / +10.2 ps,,0,,exact timing left the top at res_valid +1.5 ps; setup margins of 60 and 47 ps followed
2026-12-25 00:44,c57da6e + flow (setup margins 60 and 47 ps),both,sign-off slack and electrical only,+105.4 ps lane / +100.2 ps top,0,+10.3 ps / +9.8 ps,,0,4771 um2 / 4955 um2,flow report +105.4 / +100.4 ps; the same layout as 25d9447
2026-12-25 02:36,25d9447 (clean checkout),both,make signoff --record exit 0 (SIGNOFF PASS both),+105.4 ps lane / +100.2 ps top / +103.0 ps flat,0,+10.3 ps / +9.8 ps / +10.35 ps flat,,0 (16499 and 130726 stock markers),4771 um2 / 4955 um2 own cells,99 min; skew 29.2 ps; see release-1.1.rst
2026-12-25 02:45,06cf672 (clean checkout),both,make handoff stopped after the layouts,,,,,,,a clean checkout set the flat runs up for placed inputs; make handoff now builds the layouts first; see release-1.1.rst
2026-12-25 03:44,b91d2fe (clean checkout),both,make handoff exit 0,,,,,,,58 min; every hand-off SDC gives sign-off's worst slack within 0.001 ps; see release-1.1.rst
2026-12-25 03:54,b91d2fe (clean checkout),both,make view-flat FAIL,,,,,,,73 of 80 lane port groups within 2 ps; 3 SS outputs 2.0-2.2 ps and 4 FF scan_in groups 2.4-2.6 ps apart; see release-1.1.rst
2026-12-25 04:36,b91d2fe (clean checkout),both,make signoff --release exit 0 (SIGNOFF PASS both),+105.4 ps lane / +100.2 ps top / +103.0 ps flat,0,+10.3 ps / +9.8 ps / +10.35 ps flat,,0 (16499 and 130726 stock markers),4771 um2 / 4955 um2 own cells,release 1.1; record compared 15 and 16 of 15 and 16; same final.def as 25d9447; 110 min beside the hand-off run; see release-1.1.rst
2026-12-25 05:01,b91d2fe (clean checkout),pse_lane,review PASS (--release --seed 3),+105.4 ps,0,+10.3 ps (FF),,0 (16912 stock markers; 36 other windows),4771 um2,mutants 27 of 30 and 17 of 20; survivors argued in mutant-survivors.rst; see release-1.1.rst
2026-12-25 06:14,b91d2fe (clean checkout),pse_top,review PASS (--release --seed 3),+100.2 ps,0,+9.8 ps (FF),,0 (116387 stock markers; 250 other windows),4955 um2 own cells,mutants 27 of 30 and 19 of 20; 53 min; see release-1.1.rst
2026-12-25 06:33,7ecbc98 (working checkout; release layout),both,--only mutants --seed 3,,,,,,,top 28 of 30 and 19 of 20 (boundary group 2 catches top 4); lane 27 of 30 and 17 of 20 (two-window run catches none of 90 and 92); see mutant-survivors.rst
2026-12-25 06:46,7ecbc98 (working checkout; release layout),both,--only mutants (default draw),,,,,,,top 28 of 30 and 17 of 20; lane 30 of 30 and 17 of 20; survivors unchanged; see mutant-survivors.rst
2026-12-25 08:08,7a17213 + flow (run A),pse_lane,final report,+21.8 ps,0,+7.4 ps (FF),,0,4732 um2,lane budgets 20/-30; margins 26/5/2; power recovery; shift at FF; tree skew 10 ps; 1312 hold buffers; see area-power-recovery.rst
2026-12-25 08:30,7a17213 + flow (run B),both,final report,+25.8 / +19.5 ps,0,+2.9 / +2.5 ps,,0,4640 / 4203 um2,hold repair pads missed ends only; sign-off slack passes; top electrical fails (res_ready port buffer); lane 34.87 mW; see area-power-recovery.rst
2026-12-25 08:50,7a17213 + flow (run C),both,final report,+23.5 / +50.9 ps,0,+2.1 / +2.5 ps,,0,4612 / 4198 um2,tree skew back to 30 ps; 139 and 1690 hold buffers
2026-12-25 09:03,7a17213 + flow (run D),both,final report,+24.9 / +18.1 ps,0,+2.3 / +2.2 ps,,0,4650 / 4225 um2,port buffers fixed (dont_touch); lane +15 um2
2026-12-25 09:16,7a17213 + flow (run E),both,final,,,,,,4613 / 4306 um2,port buffers kept by the tool; top 2681 hold buffers
2026-12-25 09:25,7a17213 + flow + RTL (run F),both,final report,+17.9 / -119.6 ps,,+2.1 / +1.8 ps,,,4519 / 4268 um2,clock gates in result packer and merge; top ports counted from an AXI register chosen in the flow's shift scene; 6149 top hold buffers
2026-12-25 09:40,7a17213 + flow + RTL (run G),pse_top,final report,-157.4 ps,,+2.1 ps,,,4727 um2,merge gates out; shift read with test controls free; same fault
2026-12-25 09:52,7a17213 + flow + RTL (run H),both,final report,+17.9 / +70.7 ps,0,+2.1 / +2.1 ps,,0,4519 / 4210 um2,AXI registers on their own clock in the flow's shift; sign-off slack clocks electrical power sdc pass; top 63.05 mW own
2026-12-25 10:17,44ec973 (clean checkout),pse_lane,record PASS (--record),+18.0 ps,0,+0.7 ps (SS),,0 (36 other windows),4519 um2,33.60 mW; mutants 30 of 30 and 17 of 20; see release-1.2.rst
2026-12-25 11:36,44ec973 (clean checkout),pse_top,record PASS (--record),+70.7 ps,0,+2.0 ps (FF),,0 (250 other windows),4210 um2 own cells,197.47 mW; mutants 28 of 30 and 17 of 20; 1615 hold buffers; see release-1.2.rst
2026-12-25 12:22,d8684d3 (clean checkout),pse_lane,release PASS (--release),+18.0 ps,0,+0.7 ps (SS),,0 (36 other windows),4519 um2,record 15 of 15; same final DEF as the record run; see release-1.2.rst
2026-12-25 13:16,d8684d3 (clean checkout),pse_top,release PASS (--release),+70.7 ps,0,+2.0 ps (FF),,0 (250 other windows),4210 um2 own cells,record 16 of 16; 197.47 mW; own checks pass; make exited 0 in 109 min; see release-1.2.rst
2026-12-25 13:20,d8684d3 (clean checkout),both,make handoff,,,,,,,exit 0 in 99 min; every SDC within 0.001 ps of sign-off's slack; see release-1.2.rst
2026-12-25 14:20,d8684d3 (clean checkout),pse_lane,review PASS (--release --seed 4),+18.0 ps,0,+0.7 ps (SS),,0 (15477 stock markers; 36 other windows),4519 um2,mutants 26 of 30 and 19 of 20; 16.5 min on 12 cores; survivors argued in mutant-survivors.rst; see release-1.2.rst
2026-12-25 15:04,d8684d3 (clean checkout),pse_top,review PASS (--release --seed 4),+70.7 ps,0,+2.0 ps (FF),,0 (135509 stock markers; 250 other windows),4210 um2 own cells,mutants 28 of 30 and 19 of 20 (3 proved equivalent); 43.7 min on 12 cores; see release-1.2.rst
2026-12-25 20:58,ab70e3b (clean checkout),pse_lane_eco,record PASS (make signoff --record),+14.3 ps,0,+0.9 ps (TT),,0 (16557 stock markers),4527 um2,revision 2 ECO: 36 cells added; 72 nets rerouted; no start cell moved; see release-1.3.rst
2026-12-25 20:58,ab70e3b (clean checkout),pse_top_eco,record PASS (make signoff --record),+70.7 ps,0,+2.0 ps (FF),,0 (128322 stock markers),4210 um2 own cells,revision 2 ECO: 4 cells added; 8 nets rerouted; clock tree kept; see release-1.3.rst
2026-12-26 00:02,2cadc6c (clean checkout),pse_lane_eco,release PASS (make signoff --release),+14.3 ps,0,+0.9 ps (TT),,0 (16557 stock markers),4527 um2,record 15 of 15; 36 cells added; 72 nets rerouted; 14.2 min; see release-1.3.rst
2026-12-26 00:33,2cadc6c (clean checkout),pse_top_eco,release PASS (make signoff --release),+70.7 ps,0,+2.0 ps (FF),,0 (128322 stock markers),4210 um2 own cells,record 16 of 16; 4 cells added; 8 nets rerouted; own checks pass but view-flat (47 of 80); make exited 2 in 84 min; see release-1.3.rst
2026-12-26 00:33,2cadc6c (clean checkout),both (revision 2),make handoff HANDOFF_REVISION=2,,,,,,,exit 0 in 58 min; every SDC within 0.001 ps of sign-off's slack; see release-1.3.rst
2026-12-26 00:54,2cadc6c (clean checkout),pse_lane_eco,review PASS (--release --seed 5),+14.3 ps,0,+0.9 ps (TT),,0 (16763 stock markers; 36 other windows),4527 um2,mutants 26 of 30 and 20 of 20; 14.7 min on 8 cores; survivors argued in mutant-survivors.rst; see release-1.3.rst
2026-12-26 01:31,2cadc6c (clean checkout),pse_top_eco,review PASS (--release --seed 5),+70.7 ps,0,+2.0 ps (FF),,0 (124325 stock markers; 250 other windows),4210 um2 own cells,mutants 30 of 30 and 20 of 20; 31.0 min on 8 cores; see release-1.3.rst
2026-12-26 07:30,adbed96 (working build),pse_top,final report (first layout of the repairs),-122.8 ps,,,,,,s_axi_arvalid to u_counters.snapshot_high at the middle clk edge of the AXI cycle; snapshot moved to pse_regs on axi_clk; see top-repairs.rst
2026-12-26 07:40,48de07f (working build),pse_top,signoff --only slack electrical PASS,+65.4 ps,0,+1.3 ps (FF),,,4171 um2 own cells,second layout of the repairs; see top-repairs.rst
2026-12-26 08:07,c74322a (working build),pse_top,whole signoff FAIL (levels; record),+65.4 ps,0,+1.3 ps (FF),,0 (130491 stock markers; 250 windows),4171 um2 own cells,28 passed; no lane run had judged the GDS in that build; record held 1.2's figures (power 63.0 mW without the lanes); see top-repairs.rst
2026-12-26 08:39,7905826 (clean checkout),CI,.ci/run with an empty HOME,,,,,,,passed in 892 s
2026-12-26 09:15,0091c33 (clean checkout),both,record PASS (make signoff --record),+14.3 / +65.4 ps,0,+0.9 (TT) / +1.3 ps (FF),,0 (16557 / 130491 stock markers),4527 / 4171 um2,make exited 2 in 66 min: top proof UNCHECKABLE (relative library path) and view-flat read the SS view at FF; both mended; see top-repairs.rst
2026-12-26 10:53,c2f9854 (clean checkout),both,record PASS (make signoff --record),+14.3 / +65.4 ps,0,+0.9 (TT) / +1.3 ps (FF),,0 (16557 / 130491 stock markers),4527 / 4171 um2,both proofs equivalent; own checks pass but view-flat (42 of 80; largest -12.87 ps); make exited 2 in 68 min; see top-repairs.rst
2026-12-26 10:30,c2f9854 (clean checkout),both,make handoff,,,,,,,exit 0 in 46 min; every SDC within 0.001 ps of sign-off's slack; see top-repairs.rst
2026-12-26 11:06,c2f9854 (clean checkout),pse_top,review PASS (--only bench coverage mutants --seed 6),,,,,,,mutants 27 of 30 and 14 of 20 at the bars; 9 min on 8 cores; survivors in mutant-survivors.rst
2026-12-26 11:13,9ccbd89 (clean checkout),CI,.ci/run with an empty HOME,,,,,,,passed in 932 s
2026-12-26 11:45,c2f9854 (record build),pse_top,view-flat trace,,,,,,,scan_in groups measure the reference registers' distance (11.25 ps at SS); check mended: 48 of 80 within 2 ps; see view-flat-reference.rst
2026-12-26 12:29,6d2e8e4 (working build),pse_top,whole signoff PASS,+68.0 ps,0,+2.2 ps (FF),,0 (128142 stock markers; 250 windows),4148 um2 own cells,BUFx12f at every lane clock pin; 30 passed; view-flat 60 of 80; see view-flat-reference.rst
2026-12-26 13:49,6d2e8e4 (clean checkout),both,record PASS (make signoff --record),+14.3 / +68.0 ps,0,+0.9 (TT) / +2.2 ps (FF),,0 (16557 / 128142 stock markers),4527 / 4148 um2,both proofs equivalent; own checks pass but view-flat (60 of 80; largest +4.39 ps); make exited 2 in 74 min; see view-flat-reference.rst
2026-12-26 13:19,6d2e8e4 (clean checkout),both,make handoff,,,,,,,exit 0 in 48 min; every SDC within 0.001 ps of sign-off's slack; see view-flat-reference.rst
2026-12-26 14:09,34e1db9 (clean checkout),CI,.ci/run with an empty HOME,,,,,,,passed in 990 s
