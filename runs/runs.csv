run,netlist,stage_reached,setup_wns_ns,setup_tns_ns,hold_wns_ns,overflow,drc_count,die_area_um2,cell_area_um2,utilization_pct,note
flow_bringup,temporary netlist,3_3_place,-0.11,-0.11,-0.60,not run,not run,4166497,323606,47.6,scripts brought up; core Metal5 straps dropped
trial1_place,RTL,3_3_place,-0.11,-1.05,-0.65,not run,not run,4480842,839953,55.6,scan_en unbuffered and A_DIN slew 2.18 ns behind the figure
trial2_place,RTL,3_3_place,-0.28,-5.86,-0.65,not run,not run,4480842,893498,56.8,free scan_en and wire limit 400 um; slew clean; TNS in the flow view
trial2_place_A,RTL,3_3_place,-0.12,-0.67,-0.65,not run,not run,4480842,893474,56.8,free scan_en; wire limit 400 um; full repair_timing
trial2_place_B,RTL,3_3_place,0.80,0.00,-0.59,not run,not run,4480842,884349,56.6,A with timing-driven global placement; adopted for trial 3
trial2_place_C,RTL,3_3_place,-0.17,-2.23,-0.65,not run,not run,4480842,857155,56.0,A with wire limit 1000 um
trial3_place,RTL,3_3_place,0.78,0.00,-0.60,not run,not run,4609781,884146,56.5,floorplan as the specification draws it
trial3_place_b0frm,RTL,3_3_place,0.44,0.00,-0.60,not run,not run,4609781,883981,56.5,trial 3 with the frame port at the B0 budget (4.43 ns); current flow
