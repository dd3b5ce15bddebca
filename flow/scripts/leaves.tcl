# LEAF LEVELS
# Every clock gate stands one level above the leaves, in the place of a
# branch buffer, so that a gate adds no level to its flops' clock path.
# Before the tree is built, the flops of each gate are cut by placement
# into leaf groups of seven on a leaf buffer, and the leaf buffers into
# groups of five at most on a copy of the gate. The ungated flops get the
# same levels, with a branch buffer in the gate's place. The tree builder
# then sees only gate clock pins and branch buffer inputs. No group spans
# the middle macro row.
#
# The kit's gates have drive 1 only. A sg13g2_slgcp_1 driving five leaf
# buffers over up to 120 um slews 0.3 to 0.5 ns at slow, over the tree's
# 0.25 ns limit, so each gate copy and each branch buffer drives one
# sg13g2_buf_4 beside it, and that buffer drives the leaf buffers.
# Spare gates keep their clock pin on the clock net and get no leaves.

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

# The strong buffer behind a gate copy or a branch buffer, standing beside
# it at its group's centre.
proc drive_group {net name group} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $::branch_drive]
    set inst [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $output
    place_leaf $inst $group
    move_sinks $group $output
}

proc new_buffer {master name input group} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $net
    place_leaf $inst $group
    return $net
}

# Leaf buffers on a placeholder net, one for each group of at most seven
# sinks of one side, and their input pins as entries for the next level.
proc build_leaves {entries name_prefix master row_high} {
    set block [ord::get_db_block]
    set leaves {}
    foreach side [split_by_row $entries $row_high] {
        if {[llength $side] == 0} continue
        foreach group [cut_groups $side 7] {
            set index [llength $::leaf_names($name_prefix)]
            set name ${name_prefix}_$index
            lappend ::leaf_names($name_prefix) $name
            set net [new_buffer $master $name $::leaf_parking $group]
            move_sinks $group $net
            lappend leaves [sink_entry [[$block findInst $name] findITerm A]]
        }
    }
    return $leaves
}

# Returns the counts of gate copies, branch buffers and leaf buffers.
proc build_leaf_level {clock_net leaf_master branch_master row_high} {
    set block [ord::get_db_block]
    set leaf_buffer [[ord::get_db] findMaster $leaf_master]
    set branch_buffer [[ord::get_db] findMaster $branch_master]
    set prefix [$clock_net getName]
    set ungated {}
    set gates {}
    foreach iterm [$clock_net getITerms] {
        if {[$iterm isOutputSignal] || [is_spare [$iterm getInst]]} continue
        if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_slgcp_1"} {
            lappend gates [$iterm getInst]
        } else {
            lappend ungated [sink_entry $iterm]
        }
    }
    set ::leaf_parking [odb::dbNet_create $block ${prefix}_leaf_parking]
    set ::leaf_names(${prefix}_leaf) {}
    set ::leaf_names(${prefix}_gated_leaf) {}

    # GATED BRANCHES
    set copies 0
    set drives 0
    foreach gate $gates {
        set gated_net [[$gate findITerm GCLK] getNet]
        set entries [lmap iterm [$gated_net getITerms] {
            if {[$iterm isOutputSignal]} continue
            sink_entry $iterm
        }]
        set leaves [build_leaves $entries ${prefix}_gated_leaf $leaf_buffer $row_high]
        set groups {}
        foreach side [split_by_row $leaves $row_high] {
            if {[llength $side] > 0} {
                lappend groups {*}[cut_groups $side 5 120.0]
            }
        }
        place_leaf $gate [lindex $groups 0]
        drive_group $gated_net ${prefix}_gate_drive_$drives [lindex $groups 0]
        incr drives
        foreach group [lrange $groups 1 end] {
            set copy [odb::dbInst_create $block [$gate getMaster] ${prefix}_gate_$copies]
            set net [odb::dbNet_create $block ${prefix}_gated_$copies]
            $net setSigType CLOCK
            foreach pin {CLK GATE SCE} {
                [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            [$copy findITerm GCLK] connect $net
            place_leaf $copy $group
            drive_group $net ${prefix}_gate_drive_$drives $group
            incr drives
            incr copies
        }
    }

    # FREE BRANCHES
    set leaves [build_leaves $ungated ${prefix}_leaf $leaf_buffer $row_high]
    set branches 0
    foreach side [split_by_row $leaves $row_high] {
        if {[llength $side] == 0} continue
        foreach group [cut_groups $side 5 120.0] {
            set net [new_buffer $branch_buffer ${prefix}_branch_$branches $clock_net $group]
            drive_group $net ${prefix}_branch_drive_$branches $group
            incr branches
        }
    }
    odb::dbNet_destroy $::leaf_parking

    set gated_leaves [llength $::leaf_names(${prefix}_gated_leaf)]
    set free_leaves [llength $::leaf_names(${prefix}_leaf)]
    puts [format "%s leaf levels: %d gates with %d copies over %d leaf buffers, %d ungated sinks on %d leaf buffers under %d branch buffers" \
        $prefix [llength $gates] $copies $gated_leaves [llength $ungated] $free_leaves $branches]
    list $copies $branches [expr {$gated_leaves + $free_leaves}]
}
