source flow/scripts/setup.tcl
read_db $build/3_3_place.odb
set ::flow_scan_free 1
read_constraints $sdc
source flow/scripts/query.tcl
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $signal_layers
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
estimate_parasitics -placement

set block [ord::get_db_block]

# SRAM CLOCK PINS
# The tree builder puts macro clock pins on a tree of their own, which runs
# ahead of the registers. They are taken off the clock before the tree is
# built and hung on the register tree afterwards.
set sram_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm A_CLK]
    lappend sram_clocks [list $inst [[$pin getNet] getName]]
    $pin disconnect
}

# TREE
# Leaves take 7 sinks so that every leaf buffer can take one SRAM later and
# stay within the Liberty fanout of 8. A buffer every 300 um along the
# trunk keeps core_clk under 2.3 ns of insertion; at 150 um it reached 3.1.
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_8 sg13g2_buf_4} \
    -sink_clustering_enable -sink_clustering_size 7 -sink_clustering_max_diameter 80 \
    -distance_between_buffers 300 -repair_clock_nets

# SRAMS ON THE REGISTER TREE
# Each SRAM clock pin joins the nearest leaf net of its own clock, so it
# sits at the depth of the flops.
set leaves {}
foreach inst [$block getInsts] {
    if {[string match clkbuf_leaf_* [$inst getName]]} {
        lappend leaves [$inst findITerm X]
    }
}
foreach entry $sram_clocks {
    lassign $entry inst clock_net
    set pin [$inst findITerm A_CLK]
    lassign [$pin getAvgXY] found x y
    set nearest ""
    set nearest_distance 1e30
    foreach leaf $leaves {
        set net [$leaf getNet]
        if {![string match *_$clock_net [$net getName]] || [llength [$net getITerms]] > 8} continue
        lassign [$leaf getAvgXY] found leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $nearest_distance} {
            set nearest $net
            set nearest_distance $distance
        }
    }
    if {$nearest eq ""} {
        utl::error FLW 10 "no leaf of $clock_net for [$inst getName]"
    }
    $pin connect $nearest
    puts "[$inst getName] on [$nearest getName], [ord::dbu_to_microns $nearest_distance] um"
}

# LEGALIZE THE TREE
detailed_placement
estimate_parasitics -placement

# CLOCKS PROPAGATED
# Port budgets now count from the registers' mean arrival.
set ::clock_tree_built 1
read_constraints $sdc
estimate_parasitics -placement
report_clock_latency -scene slow
report_clock_latency -scene fast
report_worst_slack -max
report_worst_slack -min

# REPAIR
# Hold at the SRAM inputs is long (about 1 ns at slow), and delay cells on
# those pins meet it at both corners.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -repair_tns 100 -max_passes 10
repair_timing -hold -hold_margin 0.04 -max_buffer_percent 15
repair_timing -setup -repair_tns 100 -max_passes 5

# LEGALIZE
detailed_placement
check_placement -verbose
check_macros
global_connect
check_supplies
check_constraints
estimate_parasitics -placement

# SUMMARY
report_clock_latency -scene slow
report_clock_latency -scene fast
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_design_area

write_db $build/4_1_cts.odb
