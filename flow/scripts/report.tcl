# Usage: DB=build/kakapo_iwu/3_3_place.odb openroad -exit flow/scripts/report.tcl
# Timing of a database in function, as sign-off sets the modes, with
# placement parasitics or, once routed, extracted ones. Clocks are
# propagated once the database holds a tree.
source flow/scripts/setup.tcl
read_db $::env(DB)
set block [ord::get_db_block]
# The tree stage names the core_clk trunk buffers core_clk_north and core_clk_south.
set ::clock_tree_built [expr {[$block findInst core_clk_north] ne "NULL"}]
read_constraints $sdc
source flow/scripts/rc.tcl
set_routing_layers -signal $signal_layers -clock $signal_layers

set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
# EXTRACTION CORNERS
# The extraction annotates neither timing corner by itself. Its nominal
# SPEF is written, and each corner reads a copy whose capacitance unit is
# scaled, 1.12 at slow and 0.88 at fast, which are sign-off's max and min
# RC corners of the same rules. Timed at nominal, the routed trial read
# 0.34 ns more setup slack than sign-off and missed a 64 fF pin limit.
if {$routed} {
    set prefix [file rootname $::env(DB)]
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $prefix.spef
    foreach {corner scale} {slow 1.12 fast 0.88} {
        exec sed -e "s/^\\*C_UNIT 1 PF\$/*C_UNIT $scale PF/" $prefix.spef > ${prefix}_$corner.spef
        if {[exec grep -c "^\\*C_UNIT $scale PF\$" ${prefix}_$corner.spef] != 1} {
            utl::error FLW 20 "no capacitance unit to scale in $prefix.spef"
        }
        read_spef -corner $corner ${prefix}_$corner.spef
    }
} else {
    estimate_parasitics -placement
}

set prefix [file rootname $::env(DB)]
report_checks -path_delay max -scenes slow -sort_by_slack -group_path_count 40 -format full_clock_expanded -fields {slew cap fanout} > ${prefix}_setup.rpt
report_checks -path_delay min -scenes fast -sort_by_slack -group_path_count 40 -format full_clock_expanded -fields {slew cap fanout} > ${prefix}_hold.rpt
report_checks -path_delay min -scenes slow -sort_by_slack -group_path_count 40 -format full_clock_expanded -fields {slew cap fanout} > ${prefix}_hold_slow.rpt
report_check_types -violators -max_slew -max_capacitance > ${prefix}_electrical.rpt

if {$::clock_tree_built} {
    report_clock_latency -scene slow
    report_clock_latency -scene fast
}
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
puts "slew violations [sta::max_slew_violation_count], capacitance violations [sta::max_capacitance_violation_count]"
report_design_area

# SPARE CELLS
# Apart from the design's cell figures. A routed database gets the list of
# spares, their places and their free pins, for a metal-only change.
source flow/scripts/query.tcl
set spare_area 0.0
set spares [spare_cells]
foreach inst $spares {
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
puts [format "spare cells: %d, %.0f um2" [llength $spares] $spare_area]
if {$routed} {
    set list [open ${prefix}_spares.txt w]
    puts $list "# instance cell x_um y_um orient tied_inputs open_outputs clock"
    foreach inst $spares {
        lassign [$inst getLocation] x y
        set tied {}
        set open {}
        set clock -
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} continue
            set net [$iterm getNet]
            if {[$iterm isOutputSignal] && ($net eq "NULL" || [llength [$net getITerms]] == 1)} {
                lappend open [$mterm getName]
            } elseif {[$iterm isInputSignal] && $net ne "NULL" && [string match spare_*_low [$net getName]]} {
                lappend tied [$mterm getName]
            }
            if {[$mterm getName] eq "CLK" && $net ne "NULL"} {
                set clock [$net getName]
            }
        }
        puts $list [format "%s %s %.2f %.2f %s %s %s %s" [$inst getName] [[$inst getMaster] getName] \
            [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [$inst getOrient] \
            [expr {[llength $tied] ? [join $tied ,] : "-"}] [expr {[llength $open] ? [join $open ,] : "-"}] $clock]
    }
    close $list
}
