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

# CLOCK DETOURS
# The balance stage judged the clock nets on routes of its own, and the
# repair after routing mends a clock net only by its driver. A clock net
# whose route here runs over one and a half times its bounding box and
# 300 um beyond it is routed again. In run release11 one net went round a
# bank over 2,606 um, against 1,109 um on the same places in run gating2.
proc clock_routes {file} {
    set block [ord::get_db_block]
    set names {}
    foreach net [$block getNets] {
        if {[$net getSigType] eq "CLOCK"} { lappend names [$net getName] }
    }
    utl::suppress_message GRT 237
    report_wire_length -net $names -global_route -file $file
    utl::unsuppress_message GRT 237
    set detours {}
    set channel [open $file]
    foreach line [split [read $channel] "\n"] {
        if {![regexp {^grt: (\S+) ([0-9.]+) } $line - name length]} continue
        set net [$block findNet $name]
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            lassign [$iterm getAvgXY] found x y
            lappend xs $x
            lappend ys $y
        }
        foreach bterm [$net getBTerms] {
            set box [[lindex [$bterm getBPins] 0] getBBox]
            lappend xs [$box xMin]
            lappend ys [$box yMin]
        }
        set box [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
            [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
        if {$length > 1.5 * $box + 300.0} {
            lappend detours [list $net $length $box]
        }
    }
    close $channel
    return $detours
}
set detours [clock_routes $build/5_1_grt_clock_routes.txt]
foreach detour $detours {
    lassign $detour net length box
    puts [format "clock detour %s: %.0f um routed, %.0f um box" [$net getName] $length $box]
}
if {[llength $detours]} {
    global_route -start_incremental
    foreach detour $detours {
        set net [lindex $detour 0]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                $iterm disconnect
                $iterm connect $net
            }
        }
    }
    global_route -end_incremental -congestion_report_file $congestion
    check_overflow $congestion
    set after [dict create]
    foreach detour [clock_routes $build/5_1_grt_clock_routes_again.txt] {
        dict set after [[lindex $detour 0] getName] [lindex $detour 1]
    }
    foreach detour $detours {
        lassign $detour net length box
        set name [$net getName]
        puts [format "clock detour %s routed again: %s" $name \
            [expr {[dict exists $after $name] ? [format "still %.0f um" [dict get $after $name]] : "within bounds"}]]
    }
}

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
# A pin whose diode the repair put behind a new buffer gets one again.
source flow/scripts/diodes.tcl
guard_sram_pins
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
