source flow/scripts/setup.tcl
read_db $build/3_3_place.odb
set ::flow_scan_free 1
read_constraints $sdc
source flow/scripts/query.tcl
source flow/scripts/rc.tcl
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

# CORE_CLK TRUNK
# The middle macro row separates channel A from channel B, and a clock
# net between them detours up to 800 um round a bank. The tree builder
# sees straight distances, so it would feed many channel A leaves from
# branches in channel B. Instead the sinks above the middle row, in channel
# A, form a north tree and all others a south tree, each with its own trunk
# buffer. The gaps between the middle banks and the ends of the row open
# onto channel B, so their sinks join the south tree. The north trunk
# buffer stands in channel A at the mouth of the gap between banks 4 and
# 5, so one net crosses the row, through the gap.
set clock_port [$block findBTerm core_clk]
set clock_net [$clock_port getNet]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_16]
set middle_row [list [macro u_buf_bank3] [macro u_buf_bank4] [macro u_buf_bank5]]
set middle_low [ord::dbu_to_microns [[[lindex $middle_row 0] getBBox] yMin]]
set middle_high [ord::dbu_to_microns [[[lindex $middle_row 0] getBBox] yMax]]
set gap_x [expr {([ord::dbu_to_microns [[[lindex $middle_row 1] getBBox] xMax]] + \
    [ord::dbu_to_microns [[[lindex $middle_row 2] getBBox] xMin]]) / 2}]
set pin_x [ord::dbu_to_microns [[$clock_port getBBox] xMin]]

# A trunk buffer stands on the first row at or above y and stays there
# (FIRM). Left to the legalizer, the north one moved 216 um from the gap,
# and the two trees came 0.39 ns apart at global route.
proc trunk_buffer {name x y input} {
    global block buffer_master
    set inst [odb::dbInst_create $block $buffer_master $name]
    set core [$block getCoreArea]
    set site_x [expr {[$core xMin] + round(([ord::microns_to_dbu $x] - [$core xMin]) / 480.0) * 480}]
    set row_y [expr {[$core yMin] + int(ceil(([ord::microns_to_dbu $y] - [$core yMin]) / 3780.0)) * 3780}]
    foreach row [$block getRows] {
        if {[[$row getBBox] yMin] == $row_y && [[$row getBBox] xMin] <= $site_x && [[$row getBBox] xMax] > $site_x} {
            $inst setOrient [$row getOrient]
        }
    }
    $inst setLocation $site_x $row_y
    $inst setPlacementStatus FIRM
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $net
    return $net
}

set sinks [$clock_net getITerms]
set root_net [trunk_buffer core_clk_root $pin_x 25.0 $clock_net]
set north_net [trunk_buffer core_clk_north [expr {$gap_x - 4.0}] [expr {$middle_high + 10.0}] $root_net]
set south_net [trunk_buffer core_clk_south $pin_x [expr {$middle_low - 40.0}] $root_net]
set north 0
set south 0
foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    $iterm disconnect
    if {[ord::dbu_to_microns $y] > $middle_high} {
        $iterm connect $north_net
        incr north
    } else {
        $iterm connect $south_net
        incr south
    }
}
puts "core_clk trunk: $north sinks north and $south south of y $middle_high um, north trunk at x $gap_x um"

# TREE
# Leaves take 7 sinks so that every leaf buffer can take one SRAM later and
# stay within the Liberty fanout of 8. A buffer every 300 um along the
# trunk keeps core_clk under 2.3 ns of insertion; at 150 um it reached 3.1.
# With a list of nets the builder makes a tree only below those named, so
# the UTOPIA clock and its three gated nets are named too.
set tree_nets [list [$north_net getName] [$south_net getName] utp_clk]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
        lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}
clock_tree_synthesis -clk_nets [join $tree_nets " "] -buf_list {sg13g2_buf_8 sg13g2_buf_4} \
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
        if {![string match *_${clock_net}_* [$net getName]] || [llength [$net getITerms]] > 8} continue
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
# Timed on global routes: a net between channel A and channel B runs round
# a macro row or through a gap between banks, where the placement estimate
# draws a straight line. This is the first stage where every net can be
# routed quickly; before the tree the clock nets have 6,504 pins, and a
# resize next to one that the router left out stopped the resizer
# (signal 11 in GlobalRouter::addDirtyNet). Hold at the SRAM inputs is
# long (about 1 ns at slow), and delay cells on those pins meet it at both
# corners.
adjust_route_layers
global_route -congestion_iterations 30 -allow_congestion
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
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
