# LEAF LEVEL
# Every clock gate stands at the leaf level of its tree, in the place of a
# leaf buffer, so that a gate adds no level. Before the tree is built, the
# flops of each gate are cut by placement into groups of a few flops, each
# on a copy of the gate, and the ungated flops into groups of eight at most
# on a leaf buffer. The tree builder then sees only leaf buffer inputs and
# gate clock pins. No group spans the middle macro row.

# Halves a list of {iterm x y} along its longer side until each part holds
# at most limit entries within a span of 80 um, the cluster diameter that
# the tree builder used for leaves in 1.0. A part that is too wide is cut
# at the middle of its box, so that scattered ungated flops never share a
# leaf across two bank columns. A part with too many entries is cut by
# count, so the parts come out of nearly equal size.
proc cut_groups {entries limit {span 80.0}} {
    set count [llength $entries]
    set xs [lmap entry $entries {lindex $entry 1}]
    set ys [lmap entry $entries {lindex $entry 2}]
    set low_x [tcl::mathfunc::min {*}$xs]
    set low_y [tcl::mathfunc::min {*}$ys]
    set span_x [expr {[tcl::mathfunc::max {*}$xs] - $low_x}]
    set span_y [expr {[tcl::mathfunc::max {*}$ys] - $low_y}]
    set axis [expr {$span_x >= $span_y ? 1 : 2}]
    if {max($span_x, $span_y) > $span} {
        set middle [expr {$axis == 1 ? $low_x + $span_x / 2 : $low_y + $span_y / 2}]
        set low {}
        set high {}
        foreach entry $entries {
            if {[lindex $entry $axis] <= $middle} {
                lappend low $entry
            } else {
                lappend high $entry
            }
        }
        return [concat [cut_groups $low $limit $span] [cut_groups $high $limit $span]]
    }
    if {$count <= $limit} {
        return [list $entries]
    }
    set sorted [lsort -real -index $axis $entries]
    set parts [expr {($count + $limit - 1) / $limit}]
    set low_parts [expr {$parts / 2}]
    set low_count [expr {int(round(double($count) * $low_parts / $parts))}]
    concat [cut_groups [lrange $sorted 0 [expr {$low_count - 1}]] $limit $span] \
        [cut_groups [lrange $sorted $low_count end] $limit $span]
}

proc sink_entry {iterm} {
    lassign [$iterm getAvgXY] found x y
    list $iterm [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]
}

proc split_by_row {entries row_high} {
    set north {}
    set south {}
    foreach entry $entries {
        if {[lindex $entry 2] > $row_high} {
            lappend north $entry
        } else {
            lappend south $entry
        }
    }
    list $north $south
}

proc leaf_centre {group} {
    set sum_x 0.0
    set sum_y 0.0
    foreach entry $group {
        set sum_x [expr {$sum_x + [lindex $entry 1]}]
        set sum_y [expr {$sum_y + [lindex $entry 2]}]
    }
    list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
}

proc place_leaf {inst group} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    lassign [leaf_centre $group] x y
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

proc move_sinks {group net} {
    foreach entry $group {
        set iterm [lindex $entry 0]
        $iterm disconnect
        $iterm connect $net
    }
}

# Returns the counts of gate copies and leaf buffers made on the net.
proc build_leaf_level {clock_net gate_limit leaf_limit leaf_master row_high} {
    set block [ord::get_db_block]
    set buffer [[ord::get_db] findMaster $leaf_master]
    set prefix [$clock_net getName]
    set ungated {}
    set gates {}
    foreach iterm [$clock_net getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_slgcp_1"} {
            lappend gates [$iterm getInst]
        } else {
            lappend ungated [sink_entry $iterm]
        }
    }

    # GATE COPIES
    set copies 0
    foreach gate $gates {
        set gated_net [[$gate findITerm GCLK] getNet]
        set entries [lmap iterm [$gated_net getITerms] {
            if {[$iterm isOutputSignal]} continue
            sink_entry $iterm
        }]
        set groups {}
        foreach side [split_by_row $entries $row_high] {
            if {[llength $side] > 0} {
                lappend groups {*}[cut_groups $side $gate_limit]
            }
        }
        place_leaf $gate [lindex $groups 0]
        foreach group [lrange $groups 1 end] {
            set copy [odb::dbInst_create $block [$gate getMaster] ${prefix}_gate_$copies]
            set net [odb::dbNet_create $block ${prefix}_gated_$copies]
            $net setSigType CLOCK
            foreach pin {CLK GATE SCE} {
                [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            [$copy findITerm GCLK] connect $net
            place_leaf $copy $group
            move_sinks $group $net
            incr copies
        }
    }

    # LEAF BUFFERS
    set leaves 0
    foreach side [split_by_row $ungated $row_high] {
        if {[llength $side] == 0} continue
        foreach group [cut_groups $side $leaf_limit] {
            set leaf [odb::dbInst_create $block $buffer ${prefix}_leaf_$leaves]
            set net [odb::dbNet_create $block ${prefix}_leaf_net_$leaves]
            $net setSigType CLOCK
            [$leaf findITerm A] connect $clock_net
            [$leaf findITerm X] connect $net
            place_leaf $leaf $group
            move_sinks $group $net
            incr leaves
        }
    }
    puts [format "%s leaf level: %d gates with %d copies, %d ungated sinks on %d leaf buffers" \
        $prefix [llength $gates] $copies [llength $ungated] $leaves]
    list $copies $leaves
}
