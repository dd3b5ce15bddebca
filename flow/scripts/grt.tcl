source flow/scripts/setup.tcl
read_db $build/4_2_balance.odb
set ::flow_scan_free 1
set ::clock_tree_built 1
read_constraints $sdc
source flow/scripts/query.tcl
source flow/scripts/rc.tcl
set_routing_layers -signal $signal_layers -clock $signal_layers
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

adjust_route_layers

# GLOBAL ROUTE
# Congestion is allowed here only so that the stage can write the report
# and the database before it stops.
set congestion $build/5_1_grt_congestion.rpt
pin_access
global_route -congestion_iterations 50 -congestion_report_file $congestion -allow_congestion -verbose

proc check_overflow {report} {
    if {[file exists $report] && [file size $report] > 0} {
        write_db $::build/5_1_grt_failed.odb
        utl::error FLW 11 "global route overflows, see $report"
    }
}
check_overflow $congestion

estimate_parasitics -global_routing
report_worst_slack -max
report_tns -max
report_worst_slack -min

# INCREMENTAL REPAIR
# Wire parasitics from the routes replace the placement estimate. The
# flow's slew goal of 1 ns holds here as in the tree stage.
set_max_transition 1.0 [current_design]
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -repair_tns 100 -max_passes 5
repair_timing -hold -hold_margin 0.03
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $congestion
check_overflow $congestion

# ANTENNAS
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
check_placement -verbose
check_antennas -report_file $build/5_1_grt_antennas.rpt
global_connect
check_supplies
check_overflow $congestion

# SUMMARY
estimate_parasitics -global_routing
report_clock_latency -scene slow
report_clock_latency -scene fast
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_design_area

set prefix $build/5_1_grt
report_checks -path_delay max -scenes slow -sort_by_slack -group_path_count 40 -format full_clock_expanded -fields {slew cap fanout} > ${prefix}_setup.rpt
report_checks -path_delay min -scenes fast -sort_by_slack -group_path_count 40 -format full_clock_expanded -fields {slew cap fanout} > ${prefix}_hold.rpt

write_guides $build/5_1_grt.guide
write_db $build/5_1_grt.odb
