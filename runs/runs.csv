run,netlist,stage_reached,setup_wns_ns,setup_tns_ns,hold_wns_ns,overflow,drc_count,die_area_um2,cell_area_um2,utilization_pct,note
flow_bringup,temporary netlist,3_3_place,-0.11,-0.11,-0.60,not run,not run,4166497,323606,47.6,scripts brought up; core Metal5 straps dropped
trial1_place,RTL,3_3_place,-0.11,-1.05,-0.65,not run,not run,4480842,839953,55.6,scan_en unbuffered and A_DIN slew 2.18 ns behind the figure
trial2_place,RTL,3_3_place,-0.28,-5.86,-0.65,not run,not run,4480842,893498,56.8,free scan_en and wire limit 400 um; slew clean; TNS in the flow view
trial2_place_A,RTL,3_3_place,-0.12,-0.67,-0.65,not run,not run,4480842,893474,56.8,free scan_en; wire limit 400 um; full repair_timing
trial2_place_B,RTL,3_3_place,0.80,0.00,-0.59,not run,not run,4480842,884349,56.6,A with timing-driven global placement; adopted for trial 3
trial2_place_C,RTL,3_3_place,-0.17,-2.23,-0.65,not run,not run,4480842,857155,56.0,A with wire limit 1000 um
trial3_place,RTL,3_3_place,0.78,0.00,-0.60,not run,not run,4609781,884146,56.5,floorplan as the specification draws it
trial3_place_b0frm,RTL,3_3_place,0.44,0.00,-0.60,not run,not run,4609781,883981,56.5,trial 3 with the frame port at the B0 budget (4.43 ns); current flow
trial3_cts,RTL,4_1_cts,0.29,0.00,0.04,not run,not run,4609781,946104,58,tree at 300 um with leaves of 7 and SRAM pins on the leaves; 624 delay cells; core_clk 2.26 ns insertion and 0.53 ns skew
trial3_grt,RTL,5_1_grt,0.32,0.00,-0.48,0,not run,4609781,952439,58,guide parasitics; hold -0.48 ns at slow on u_mac_way1 A_DIN; the stage's own estimate read -0.36 ns setup and -0.03 ns hold in the flow view
trial3_route,RTL,5_2_route,-3.28,-35.01,-0.09,0,0,4609781,952580,58,extracted; CRC-32 nets detour round the middle macro row (0.33 pF each); 1 antenna net left; core_clk skew 0.96 ns at slow
trial3_repair1,RTL,5_3_repair,0.30,0.00,-0.15,0,0,4609781,961587,58,buf_8 on 305 nets that slew over 1 ns; 53 delay cells; hold missed on the write bus into banks 0 and 3
trial3_final,RTL,final,0.29,0.00,0.05,0,0,4609781,962516,58,second repair round (38 delay cells); antennas clean; core_clk skew 0.93 ns at slow (0.74 ns of mean arrivals) misses 0.6 ns
run4_place,RTL,3_3_place,0.34,0.00,-0.64,not run,not run,4609781,883803,56,split tree and contexts on the south edge; the report timed with ideal clocks
run4_grt,RTL,5_1_grt,-0.03,-0.03,-0.01,0,not run,4609781,938651,58,stage estimate in the flow view; core_clk 1.808 to 2.068 ns at global route (skew 0.260 ns) and no leaf padded
run4_route,RTL,5_2_route,-4.37,-23.24,-0.04,0,0,4609781,938792,58,extracted with corner capacitance; CRC-32 nets detour round bank 3 (0.29 and 0.38 pF)
run4_repair1,RTL,5_3_repair,0.53,0.00,-0.05,0,0,4609781,944960,58,buf_8 on 184 long nets and over-limit pins; 3 leaf groups padded
run4_final,RTL,final,0.48,0.00,0.05,0,0,4609781,945277,58,core_clk skew 0.282 ns and insertion 2.167 ns with sign-off's slow parasitics; B0 budgets met on the frame and lookup ports
first_full_pass,RTL,final,0.466,0.00,0.048,0,0,4609781,945277,57.9,make signoff build (netlist identical to run4_final); sign-off's own slack figures; SIGNOFF PASS with 30 checks passed
views_a0,RTL,views,0.466,0.00,0.048,0,not run,4609781,945277,58,make views on the run4 database (6 min 17 s); written SDCs read back with the sign-off figures; rebuilt check passes
b0_eco,RTL,final,0.48,0.00,0.05,not run,0,4609781,945304,58,B0 ECO on the run 4 A0: 60 lookup pins to the east edge; 88 cells moved (0.16%) and 148 nets rerouted; lookup +2.371 ns in and +1.707 ns out at 4.26 ns
b0_signoff,RTL,final,0.466,0.00,0.048,not run,0,4609781,945304,57.9,make signoff-b0 on the b0_eco build; frozen (netlist included) and own checks pass; SIGNOFF PASS with 31 checks passed
closure_route,RTL,5_2_route,-0.25,-0.55,-0.12,0,0,4609781,961193,58,frozen RTL 1de6bc5; loop regions and read flops at pins; repair on global routes at the tree stage; CRC-32 loop +1.159 ns and aligner +0.246 ns before the repair after routing
closure,RTL,final,-0.012,-0.012,0.049,0,0,4609781,978459,58.6,sign-off figures; SIGNOFF FAIL on slack (1 endpoint) and clock-pin slew (405 ps at 15 UTOPIA flops) and one weak fault; own checks pass; core_clk skew 0.405 ns and insertion 2.807 ns
b0_closure,RTL,final,-0.012,-0.012,0.049,0,0,4609781,978590,58.6,B0 ECO on the closure A0: 89 cells moved (0.15%) and 207 nets rerouted; SIGNOFF FAIL on the A0's two misses (slack and clock slew); own checks and check_eco pass
exp1,RTL,final,-0.07,-0.32,-0.04,0,not run,4609781,not read,59,closure2 trial: wr_data enable mux in the CRC-32 region and clock leaf split; global-route stage -1.50 ns before repair (closure -4.00); routed +0.19 ns before repair; latest core_clk sink 3.075 ns extracted
exp2,RTL,final,-0.03,-0.07,-0.04,0,not run,4609781,not read,59,closure2 trial: flow slew goal of 1 ns before routing; 14 long nets buffered after routing (exp1 163); latest core_clk sink 3.067 ns
exp3,RTL,final,0.282,0.00,0.018,0,not run,4609781,not read,59,closure2 trial: trunk pads judged on extraction (latest sink 2.862 ns); sign-off slack and clocks and electrical only: setup +0.282 ns; SRAM A_DIN slew 0.69 ns and utp_clk pin slew 184 ps fail
release,RTL,final,0.294,0.00,0.079,0,0,4609781,980680,58.7,release build of the frozen RTL with the flow of 90aac51 and 0985e1d; make signoff: SIGNOFF PASS kakapo_iwu (31 passed) and every own check; loops +1.461 and +0.157 ns before the repair after routing; core_clk skew 0.390 ns and insertion 2.753 ns; clock-pin slew 112 ps
release_b0,RTL,final,0.294,0.00,0.075,0,0,4609781,980778,58.7,B0 ECO on the release A0: 94 standard cells moved (0.16%) and none added or resized; SIGNOFF PASS kakapo_iwu-b0 (31 passed); check_eco and own checks pass; views/b0 rebuilt 4 of 4
release_rebuild,RTL,final,not read,not read,not read,0,not run,4609781,not read,58.7,release 1.0 rebuilt from 9345438 on this machine for the clock study: balance stage read 0.297 ns of core_clk skew; a full global route of its database 0.525 ns; extraction before the repair after routing 0.767 ns; root net 2927 um routed for 1071 um of distance
gating1,RTL,4_2_balance,not read,not read,not read,not run,not run,4609781,not read,50.3,gated RTL with the root buffer at the pin: trunk pads swung between the trees six times on global-route noise of the root net and the leaf balance padded 1216 of 1653 leaf groups in one round; stopped in the balance stage
gating2,RTL,final,0.378,0.00,0.050,0,0,4609781,902755,57,"first full build of the gated RTL: of f8e9c8c with the flow of e4c0fde; 20.29 mW; extracted skew before the repair 0.483 and 0.349 ns; repair after routing 266 of 49371 cells; sign-off fails only on clock-pin slew (178.84 ps at typical on two leaves with SRAM clock pins); DRC passed in a later signoff run --only drc,faults (3 of 3 items, 5859 s), in which the fault late_gate_enable could not build"
gating2_b0,RTL,final,0.30,0.00,0.08,0,not judged,4609781,not read,57,B0 ECO on the gating2 A0: 93 standard cells moved (0.19%) and none added or resized; 152 nets rerouted; flow extraction setup +0.30 and hold +0.08 ns; B0 budgets met
release11,RTL,final,-6.084,-6.08,0.080,0,not run,4609781,not read,57,clean build at ed42a75 (gated RTL of f8e9c8c; SRAM leaves as sg13g2_buf_8): clock-pin slew 119.5 ps at typical (own probe); sign-off record run failed setup on scan_in[1] into a utp_clk flop (-6.084 ns): an antenna diode on the chain's first net sent the scan port clock walk to core_clk; legalization after the repair moved 475 routed cells (1.34% changed)
release11b,RTL,final,0.352,0.00,0.080,0,see release record,4609781,917491,57,release 1.1 build: run release11's detailed-routed database with the stages after routing rerun at 1b06c4e (scan port walk past antenna diodes; unchanged cells locked in the repair's legalization); 20.90 mW; repair after routing 192 of 51243 cells (0.37%) with none moved
release11b_b0,RTL,final,0.352,0.00,0.080,0,see release record,4609781,917540,57,B0 ECO on the release11b A0: 95 cells moved (1 diode) and none added or resized; 154 nets rerouted; 20.89 mW; B0 budgets met
release11d,RTL,final,0.352,0.00,0.080,0,see release record,4609781,917491,57,make signoff from a clean checkout of 7fdda17: A0 and B0 final.def and final.v equal to run release11b's apart from the clone path in two net names; GDS geometry equal; views equal to the committed ones; every sign-off figure equal apart from the RTL simulation time; SIGNOFF PASS for A0 and B0 and every own check passed
decap_fill,RTL,final,not read,not read,not read,0,0 in Metal1 Activ GatPoly and Cont tables,4609781,not read,57,release11d A0 final.odb with its fill replaced by 2583 sg13g2_decap_8 and 9423 sg13g2_decap_4 ahead of plain fill; M1.b 0; no Via1 landing within 0.44 um of a decap finger; see the record Decap cells as fill after routing
decap_fill_max,RTL,final,not read,not read,not read,0,0 in Metal1 Activ GatPoly Cont NWell and pSD tables,4609781,not read,57,release11d A0 final.odb filled with the platform list: 121006 sg13g2_decap_8 and 10532 sg13g2_decap_4; M1.b 0; no Via1 landing within 0.44 um of a decap finger; plain fill kept in the flow
base12,RTL,balance,not read,not read,not read,not read,not run,4609781,not read,55,RTL a5604e5 with 76 spare groups whose gate enable was tied: spare registers unclocked for the timer (-inf arrival) and tree stage 75 min; see the record Release 1.2 base layers
base12b,RTL,final,0.28,0.00,0.05,0,0 in detailed routing; DRC deck not run,4609781,956517,58,1.2 flow of fa8fe39 from the spare stage (81 groups); extracted before repair core_clk skew 0.333 ns insertion 2.653 ns and every clock net under 0.25 ns at slow; repair 171 of 52351; partial sign-off passed every group run but rebuilt; 23.54 mW
base12c,RTL,route,not read,not read,not read,0,not read,4609781,not read,58,run base12b's placement with the tree of d477a56 (root buffer restored); in detailed routing when the runs of the session stopped
base12b_b0,RTL,final,0.28,0.00,0.05,0,not run,4609781,not read,58,B0 ECO on run base12b's A0: 97 port cells and 1 diode moved; change 97 of 52520 standard cells without spares (0.18%); every spare and clock tree cell unchanged; GDS views and sign-off not run
base12d,RTL,grt,not read,not read,not read,not read,not run,4609781,not read,58,make gds in a new clone at ff11f49: the balance stage cut the one load of utp_clk_pin_net three times at the load (three sg13g2_buf_8 in series; utp_clk 1.480 to 2.259 ns on global routes); stopped in the route stage when run rel12 began
base12e,RTL,balance,not read,not read,not read,not read,not run,4609781,not read,58,run base12d's tree database through the balance stage with the cut on the driver-to-load line (07b8fbc): pin net cut once at the middle; utp_clk balanced 1.528 to 1.788 ns; stopped after the balance stage
rel12,RTL,final,0.380,0.00,0.082,0,see release record,4609781,953612,58,release 1.2 build: make signoff in a new clone at cd8a43f (mended RTL of 75291b3); 22.69 mW; check_clocks skew 0.337 / 0.251 ns insertion 2.539 / 1.683 ns worst tree pin 0.214 ns at slow; repair 222 of 51386 then 9; every own check passed; its sign-off runs stopped in DRC and repeated by signoff run --release
rel12_b0,RTL,final,0.380,0.00,0.056,0,see release record,4609781,953683,58,B0 ECO on run rel12's A0: 100 of 51581 standard cells moved (0.19%); clock tree and spares unchanged; every own check passed
rel13,RTL,final,0.348,0.00,0.080,0,see release record,4609781,923860,58,release 1.3 build: make signoff in a new clone at 365a57e (turn register of iwu_rx) with the flow of 1.2; 21.71 mW; balance cut 2 nets and padded 815 leaf groups; one south-tree clock net detoured (2066 um in an 869 um box) and was cut by the repair after routing; check_clocks skew 0.350 / 0.292 ns insertion 2.477 / 1.766 ns worst tree pin 0.199 ns at slow; repair 178 of 48635 then 36; every own check passed; its sign-off runs stopped after parasitics and repeated by signoff run --release
rel13_b0,RTL,final,0.348,0.00,0.065,0,see release record,4609781,923940,58,B0 ECO on run rel13's A0: 78 of 48828 standard cells moved (0.16%); clock tree and spares unchanged; every own check passed
rel14,RTL,final,0.431,0.00,0.073,0,see release record,4609781,954169,58,release 1.4 build: make gds in a new clone at feaf743 (RTL of 365a57e) with a diode at every SRAM signal input and every cell input on an SRAM output; 5023 SRAM pin diodes (4028 at placement); 21.81 mW; one clock net detoured (clock_slew_net_1 1354 um in a 597 um box) and its driver was upsized after routing; repair 179 of 48896 then 17; GDS antenna check with the SRAMs' metal 0 markers; the chains of make signoff on this build passed every check
rel14_b0,RTL,final,0.431,0.00,0.059,0,see release record,4609781,955361,58,B0 ECO on run rel14's A0: 75 of 49073 standard cells moved (0.15%) and 205 SRAM pin diodes added; clock tree and spares unchanged; GDS antenna check 0 markers; every own check passed
