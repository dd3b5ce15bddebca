# Usage: DB=build/kakapo_iwu/final.odb openroad -exit flow/scripts/b0_budgets.tcl
# Times the port paths of a routed database, A0 or B0, with the B0
# constraints, and fails where a setup or hold slack is negative: the
# frame port at 4.43 ns, as the A0 constraints already hold it, and the
# lookup port at 4.26 ns in place of A0's 3.40 ns. Parasitics are the
# corner SPEFs that flow/scripts/report.tcl writes beside the database.
source flow/scripts/setup.tcl
read_db $::env(DB)
set prefix [file rootname $::env(DB)]
foreach corner {slow fast} {
    if {![file exists ${prefix}_$corner.spef]} {
        utl::error FLW 40 "no parasitics ${prefix}_$corner.spef"
    }
    read_spef -corner $corner ${prefix}_$corner.spef
}
set ::clock_tree_built 1
read_sdc eco/b0/func.sdc

# PORT PATHS
set frm_inputs [get_ports frm_ready]
set frm_outputs [get_ports {frm_valid frm_data[*] frm_sop frm_eop frm_bytes[*]}]
set lkp_inputs [get_ports {lkp_req_valid lkp_req_mac[*]}]
set lkp_outputs [get_ports {lkp_req_ready lkp_rsp_valid lkp_rsp_hit lkp_rsp_vc[*]}]
set groups [dict create \
    "frame inputs (4.43 ns)"   [list -from $frm_inputs] \
    "frame outputs (4.43 ns)"  [list -to $frm_outputs] \
    "lookup inputs (4.26 ns)"  [list -from $lkp_inputs] \
    "lookup outputs (4.26 ns)" [list -to $lkp_outputs]]
# Each group's worst path at slow for setup and at fast for hold, read
# from the timer's endpoint summary.
proc worst_slack {args} {
    utl::teeStringBegin
    report_checks {*}$args -format end -digits 3
    set text [utl::teeStringEnd]
    set slack ""
    foreach line [split $text "\n"] {
        if {[regexp {(-?[0-9.]+) \((MET|VIOLATED)\)} $line -> value]} {
            set slack $value
            break
        }
    }
    if {$slack eq ""} {
        utl::error FLW 41 "no timed path for $args"
    }
    return $slack
}
set rows {}
set failed {}
dict for {name selection} $groups {
    set setup [worst_slack {*}$selection -path_delay max -scenes slow]
    set hold [worst_slack {*}$selection -path_delay min -scenes fast]
    lappend rows [format "%-26s %9.3f ns %9.3f ns" $name $setup $hold]
    if {$setup < 0 || $hold < 0} { lappend failed $name }
}
puts [format "%-26s %12s %12s" "ports" "setup slow" "hold fast"]
puts [join $rows "\n"]
report_checks -from $lkp_inputs -path_delay max -scenes slow -format full_clock_expanded
report_checks -to $lkp_outputs -path_delay max -scenes slow -format full_clock_expanded
report_checks -from $frm_inputs -path_delay max -scenes slow -format full_clock_expanded

# VERDICT
foreach name $failed {
    puts "FAIL $name"
}
if {[llength $failed]} {
    puts "b0_budgets: [llength $failed] failed"
    exit 1
}
puts "b0_budgets: all met"
