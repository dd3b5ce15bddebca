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

# LEAF LEVELS
# Leaf buffers take seven sinks, so that each can take one SRAM clock pin
# later within the Liberty fanout of 8. A gate or a branch buffer drives
# five leaf buffers at most within 120 um, through its sg13g2_buf_4: with
# eight within 200 um the gates ran 0.09 ns (core_clk) and 0.38 ns
# (utp_clk) behind the branch buffers at the median. The branch buffer is
# sg13g2_buf_1, whose output stage is the gate's.
source flow/scripts/leaves.tcl
set ::branch_drive sg13g2_buf_4
set middle_high [ord::dbu_to_microns [[[macro u_buf_bank3] getBBox] yMax]]
foreach clock {core_clk utp_clk} {
    build_leaf_level [[$block findBTerm $clock] getNet] sg13g2_buf_2 sg13g2_buf_1 $middle_high
}

# SRAM LEAVES
# An SRAM clock pin is a sink of the leaf level like an ungated flop, so it
# sits at the flops' depth and the tree builder sees only its branch. Its
# leaf becomes sg13g2_buf_8: a sg13g2_buf_2 leaf that drove an SRAM clock
# pin and seven flops slewed 179 ps at typical at its flops in run
# gating2, and 119 ps as sg13g2_buf_8 on the same wires. In 1.1 the SRAMs
# joined the nearest ungated leaf after the tree was built, which for the
# hash was 802 um away in run base12.
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set net [[$inst findITerm A_CLK] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set leaf [$iterm getInst]
            $leaf swapMaster [[ord::get_db] findMaster sg13g2_buf_8]
            puts "[$inst getName] on [$leaf getName], [expr {[llength [$net getITerms]] - 2}] other sinks"
        }
    }
}
detailed_placement
estimate_parasitics -placement

# PIN BUFFERS
# The outside drives each clock pin as sg13g2_buf_4 does, which slews over
# the tree's limit at slow across the 800 um from the core_clk pin to the
# root. A sg13g2_buf_16 on the first row inside each clock pin is the
# tree's first cell, and everything that the pin drove hangs on it.
proc pin_buffer {port} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    set net [$bterm getNet]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set core [$block getCoreArea]
    set master [[ord::get_db] findMaster sg13g2_buf_16]
    set inst [odb::dbInst_create $block $master ${port}_pin_buffer]
    set site_x [expr {[$core xMin] + (($x - [$core xMin] - [$master getWidth] / 2) / 480) * 480}]
    set top [expr {[$box yMin] > [$core yMax]}]
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {($top && [$row_box yMax] == [$core yMax]) || (!$top && [$row_box yMin] == [$core yMin])} {
            $inst setOrient [$row getOrient]
            $inst setLocation $site_x [$row_box yMin]
        }
    }
    $inst setPlacementStatus FIRM
    set output [odb::dbNet_create $block ${port}_pin_net]
    $output setSigType CLOCK
    foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $output
    }
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $output
    return $output
}
set core_clk_net [pin_buffer core_clk]
set utp_clk_net [pin_buffer utp_clk]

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
#
# The root buffer stands in channel B below that gap, beside the south
# trunk buffer, and the pin buffer's net to it is common to both trees.
# Without the root, the pin buffer's net ran on through the gap to the
# north trunk buffer and slewed over 0.22 ns on global routes, and the
# balance stage's repeater on it, 180 um west of the gap, reached the
# north trunk buffer round a bank (0.718 ns, run base12b). With the root
# at the pin (1.0), its net to the north trunk buffer ran 2.9 mm (1.9 mm
# of it on Metal5) for 1.1 mm of distance in run release_rebuild, and
# global routes of it differed by up to 0.6 ns of north-tree delay from
# one round to the next, far more than any pad.
set clock_net $core_clk_net
set buffer_master [[ord::get_db] findMaster sg13g2_buf_16]
set middle_row [list [macro u_buf_bank3] [macro u_buf_bank4] [macro u_buf_bank5]]
set middle_low [ord::dbu_to_microns [[[lindex $middle_row 0] getBBox] yMin]]
set middle_high [ord::dbu_to_microns [[[lindex $middle_row 0] getBBox] yMax]]
set gap_x [expr {([ord::dbu_to_microns [[[lindex $middle_row 1] getBBox] xMax]] + \
    [ord::dbu_to_microns [[[lindex $middle_row 2] getBBox] xMin]]) / 2}]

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
set root_net [trunk_buffer core_clk_root [expr {$gap_x - 4.0}] [expr {$middle_low - 60.0}] $clock_net]
set north_net [trunk_buffer core_clk_north [expr {$gap_x - 4.0}] [expr {$middle_high + 10.0}] $root_net]
set south_net [trunk_buffer core_clk_south [expr {$gap_x - 4.0}] [expr {$middle_low - 40.0}] $root_net]
set north 0
set south 0
foreach iterm $sinks {
    if {[$iterm isOutputSignal]} continue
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
# The builder makes a tree only on the nets named, so the leaf nets keep
# the groups made above. A buffer every 300 um along the trunk keeps
# core_clk under 2.3 ns of insertion; at 150 um it reached 3.1.
set tree_nets [list [$north_net getName] [$south_net getName] [$utp_clk_net getName]]
clock_tree_synthesis -clk_nets [join $tree_nets " "] -buf_list {sg13g2_buf_8 sg13g2_buf_4} \
    -sink_clustering_enable -sink_clustering_size 7 -sink_clustering_max_diameter 80 \
    -distance_between_buffers 300 -repair_clock_nets

# LEAVES ACROSS THE MIDDLE ROW
# The core_clk trees are split by channel above, but the builder clusters
# the UTOPIA clock's sinks by straight distance. In the closure build one
# utp_clk leaf held three synchronizer flops below bank 3 and three flops
# above it; its net ran round the bank and those clock pins slewed 405 ps
# at typical. A leaf with sinks both above and below the middle row, within
# the row's length, gets a second buffer of its own master for the group
# farther from it, at that group's centre. The new buffer is fed from the
# leaf's input, or from the leaf's output where the input already drives
# eight pins (the Liberty fanout limit). In the closure2 trials another
# utp_clk leaf buffer stood in channel A over six flops that all stood in
# channel B, and their clock pins slewed 184 ps: such a buffer moves to
# its sinks.
set row_left [ord::dbu_to_microns [[[lindex $middle_row 0] getBBox] xMin]]
set row_right [ord::dbu_to_microns [[[lindex $middle_row 2] getBBox] xMax]]

proc group_centre {group} {
    set sum_x 0.0
    set sum_y 0.0
    foreach entry $group {
        lassign $entry iterm x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
}

proc place_on_row {inst x y} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set site_x [expr {[$core xMin] + round(([ord::microns_to_dbu $x] - [$core xMin]) / 480.0) * 480}]
    set row_y [expr {[$core yMin] + round(([ord::microns_to_dbu $y] - [$core yMin]) / 3780.0) * 3780}]
    foreach row [$block getRows] {
        if {[[$row getBBox] yMin] == $row_y} {
            $inst setOrient [$row getOrient]
        }
    }
    $inst setLocation $site_x $row_y
    $inst setPlacementStatus PLACED
}

set leaf_splits 0
set leaf_moves 0
foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    set output [$inst findITerm X]
    set net [$output getNet]
    if {$net eq "NULL"} continue
    set north {}
    set south {}
    set north_in_row 0
    set south_in_row 0
    set leaf 1
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {[string match clkbuf_* [[$iterm getInst] getName]]} {
            set leaf 0
            break
        }
        lassign [$iterm getAvgXY] found x y
        set x [ord::dbu_to_microns $x]
        set y [ord::dbu_to_microns $y]
        set in_row [expr {$x > $row_left && $x < $row_right}]
        if {$y > $middle_high} {
            lappend north [list $iterm $x $y]
            if {$in_row} { set north_in_row 1 }
        } else {
            lappend south [list $iterm $x $y]
            if {$in_row && $y < $middle_low} { set south_in_row 1 }
        }
    }
    if {!$leaf} continue
    lassign [$inst getLocation] buffer_x buffer_y
    set buffer_x [ord::dbu_to_microns $buffer_x]
    set buffer_y [ord::dbu_to_microns $buffer_y]

    # A leaf buffer that stands across the row from all its sinks moves to
    # their centre, and its input net takes the way round the bank.
    set across ""
    if {[llength $north] == 0 && $south_in_row && $buffer_y > $middle_high} {
        set across $south
    } elseif {[llength $south] == 0 && $north_in_row && $buffer_y < $middle_low} {
        set across $north
    }
    if {$across ne ""} {
        lassign [group_centre $across] x y
        place_on_row $inst $x $y
        puts [format "leaf %s moved across the row: %d sinks, buffer from %.0f, %.0f to %.0f, %.0f um" \
            [$net getName] [llength $across] $buffer_x $buffer_y $x $y]
        incr leaf_moves
        continue
    }
    if {!$north_in_row || !$south_in_row} continue
    set far ""
    set far_distance -1.0
    foreach group [list $north $south] {
        lassign [group_centre $group] x y
        set distance [expr {abs($x - $buffer_x) + abs($y - $buffer_y)}]
        if {$distance > $far_distance} {
            set far $group
            set far_distance $distance
        }
    }
    set feed [[$inst findITerm A] getNet]
    if {[llength [$feed getITerms]] > 8} {
        set feed $net
    }
    set name clkbuf_split_$leaf_splits
    set split [odb::dbInst_create $block [$inst getMaster] $name]
    lassign [group_centre $far] x y
    place_on_row $split $x $y
    set split_net [odb::dbNet_create $block clknet_split_$leaf_splits]
    $split_net setSigType CLOCK
    [$split findITerm A] connect $feed
    [$split findITerm X] connect $split_net
    foreach entry $far {
        set iterm [lindex $entry 0]
        $iterm disconnect
        $iterm connect $split_net
    }
    puts [format "leaf %s split: %d of %d sinks on %s at %.0f, %.0f um, fed from %s" [$net getName] \
        [llength $far] [expr {[llength $north] + [llength $south]}] $name $x $y [$feed getName]]
    incr leaf_splits
}
puts "$leaf_splits clock leaves split across the middle row, $leaf_moves leaf buffers moved across it"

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

# TREE SLEW
# Each net of the tree is held to 0.20 ns at slow on the placement
# estimate, below the 0.25 ns limit, since routes round the macro rows
# come out longer, by stronger drivers only. The estimate puts every wire
# on Metal2 (2.5 ohm/um), so nets are cut only on the balance stage's
# global routes: cut here, the tree stage of run base12b put 15
# sg13g2_buf_16 repeaters on the north tree. The pin buffers' nets are
# left to the balance stage too: the estimate read the 826 um core_clk
# net at 0.245 ns, where the routed net reads about 0.12 ns.
source flow/scripts/clock_slew.tcl
report_clock_slews "tree, placement" 0.25
for {set round 1} {$round <= 3} {incr round} {
    if {[repair_clock_slews 0.20 clock_slew *_pin_buffer 1] == 0} break
    detailed_placement
    estimate_parasitics -placement
}
report_clock_slews "tree repaired, placement" 0.25
write_db $build/4_1_cts_tree.odb

# REPAIR
# Timed on global routes: a net between channel A and channel B runs round
# a macro row or through a gap between banks, where the placement estimate
# draws a straight line. This is the first stage where every net can be
# routed quickly; before the tree the clock nets have 6,504 pins, and a
# resize next to one that the router left out stopped the resizer
# (signal 11 in GlobalRouter::addDirtyNet). Hold at the SRAM inputs is
# long (about 1 ns at slow), and delay cells on those pins meet it at both
# corners.
#
# The Liberty's slew limit is 2.5 ns. A net between the channels that
# slews 1 to 7 ns at global route stays under it or close, and in the
# closure build the repair after routing had to buffer 172 such nets, 130
# of which had read over 0.9 ns here. The flow's own goal of 1 ns buffers
# them while the routes are still global.
adjust_route_layers
global_route -congestion_iterations 30 -allow_congestion -verbose -congestion_report_file $build/4_1_cts_congestion.rpt
estimate_parasitics -global_routing
report_clock_slews "tree, global route" 0.25
report_worst_slack -max
report_worst_slack -min
set_max_transition 1.0 [current_design]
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

# The legalization above also moves tree cells, by up to 144 um in run
# release11, so the tree is read once more.
report_clock_slews "tree legalized, placement" 0.25
for {set round 1} {$round <= 2} {incr round} {
    if {[repair_clock_slews 0.20 clock_slew *_pin_buffer 1] == 0} break
    detailed_placement
    estimate_parasitics -placement
}
report_clock_slews "tree legalized and repaired, placement" 0.25

# SUMMARY
report_clock_latency -scene slow
report_clock_latency -scene fast
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_design_area

write_db $build/4_1_cts.odb
