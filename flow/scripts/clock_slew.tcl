# CLOCK TREE SLEW
# The tree is walked from each clock port through buffers, inverters and
# clock gates. Each net of the tree is judged by the worst slew at its
# load pins at the slow corner, with the parasitics that the caller set.

proc clock_tree_cell {inst} {
    regexp {^sg13g2_(buf|inv|dlygate|slgcp|lgcp)} [[$inst getMaster] getName]
}

# Every net of both trees, each as {net driver}, the driver an instance or
# the port.
proc clock_tree_nets {} {
    set block [ord::get_db_block]
    set found {}
    set queue {}
    foreach port {core_clk utp_clk} {
        lappend queue [[$block findBTerm $port] getNet]
    }
    set seen [dict create]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        set driver port
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        lappend found [list $net $driver]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![clock_tree_cell $inst]} continue
            if {[[$inst getMaster] getName] in {sg13g2_slgcp_1 sg13g2_lgcp_1} && [[$iterm getMTerm] getName] ne "CLK"} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
    }
    return $found
}

proc on_macro {x y} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {$x > [ord::dbu_to_microns [$box xMin]] - 12.0 && $x < [ord::dbu_to_microns [$box xMax]] + 12.0 &&
            $y > [ord::dbu_to_microns [$box yMin]] - 12.0 && $y < [ord::dbu_to_microns [$box yMax]] + 12.0} {
            return 1
        }
    }
    return 0
}

proc net_slew {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        if {$pin eq ""} continue
        set slew [get_property $pin slew_max]
        if {[string is double -strict $slew]} { set worst [expr {max($worst, $slew)}] }
    }
    return $worst
}

# The net's kind, from its driver's name and master.
proc clock_net_kind {driver} {
    if {$driver eq "port"} { return port }
    set name [$driver getName]
    set master [[$driver getMaster] getName]
    if {[string match spare_* $name]} { return spare }
    if {$master eq "sg13g2_slgcp_1"} { return gate }
    if {[string match *_gate_drive_* $name]} { return gate_drive }
    if {[string match *_branch_drive_* $name]} { return branch_drive }
    if {[string match *_branch_* $name]} { return branch }
    if {[regexp {_leaf_[0-9]+$} $name] || [string match clkbuf_split_* $name]} { return leaf }
    if {[string match *_pad_* $name]} { return pad }
    return upper
}

proc report_clock_slews {label limit} {
    set kinds [dict create]
    foreach entry [clock_tree_nets] {
        lassign $entry net driver
        set kind [clock_net_kind $driver]
        set slew [net_slew $net]
        if {![dict exists $kinds $kind]} { dict set kinds $kind [list 0 0 0.0 ""] }
        lassign [dict get $kinds $kind] count over worst worst_net
        incr count
        if {$slew > $limit} { incr over }
        if {$slew > $worst} {
            set worst $slew
            set worst_net [$net getName]
        }
        dict set kinds $kind [list $count $over $worst $worst_net]
    }
    dict for {kind figures} $kinds {
        lassign $figures count over worst worst_net
        puts [format "%s: clock %s nets %d, %d over %.3f ns, worst %.3f ns on %s" $label $kind $count $over $limit $worst $worst_net]
    }
}

# A net over the limit gets a stronger driver, one step a round. A net
# whose driver is a gate, a branch buffer or already sg13g2_buf_16 is cut
# instead, unless only resizing is asked for: a new buffer (sg13g2_buf_8
# behind a sg13g2_buf_16, sg13g2_buf_4 behind a gate, else the driver's
# size) takes the loads farther from the driver, half of them, or the
# only one.
set ::clock_ladder {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

proc repair_clock_slews {limit prefix {skip ""} {resize_only 0}} {
    set block [ord::get_db_block]
    set resized 0
    set cut 0
    foreach entry [clock_tree_nets] {
        lassign $entry net driver
        if {$driver eq "port" || [string match spare_* [$driver getName]]} continue
        if {$skip ne "" && [string match $skip [$driver getName]]} continue
        set slew [net_slew $net]
        if {$slew <= $limit} continue
        set master [[$driver getMaster] getName]
        set step [lsearch $::clock_ladder $master]
        set kind [clock_net_kind $driver]
        if {$step >= 0 && $step < [llength $::clock_ladder] - 1 && $kind ne "branch"} {
            $driver swapMaster [[ord::get_db] findMaster [lindex $::clock_ladder [expr {$step + 1}]]]
            puts [format "clock slew %s: %.3f ns, %s made %s" [$net getName] $slew [$driver getName] \
                [lindex $::clock_ladder [expr {$step + 1}]]]
            incr resized
            continue
        }
        if {$resize_only} continue
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            lassign [$iterm getAvgXY] found x y
            lappend loads [list $iterm [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        }
        # Loads on both sides of the middle macro row are cut by the row,
        # the side away from the driver going to the new buffer. Cut by
        # distance, both halves of one utp_clk net kept loads across bank 3
        # and the buffer stood on the bank (run base12c).
        lassign [$driver getLocation] driver_x driver_y
        set driver_x [ord::dbu_to_microns $driver_x]
        set driver_y [ord::dbu_to_microns $driver_y]
        lassign [box_of [macro u_buf_bank3]] - row_low - row_high
        set above {}
        set below {}
        foreach load $loads {
            if {[lindex $load 2] > $row_high} { lappend above $load } else { lappend below $load }
        }
        if {[llength $loads] < 2} {
            set far $loads
        } elseif {[llength $above] && [llength $below]} {
            set far [expr {$driver_y > $row_high ? $below : $above}]
        } else {
            set ranked [lsort -real -index 3 [lmap load $loads {
                lassign $load iterm x y
                list $iterm $x $y [expr {-abs($x - $driver_x) - abs($y - $driver_y)}]
            }]]
            set far [lrange $ranked 0 [expr {[llength $ranked] / 2 - 1}]]
        }

        # The new buffer stands half way from the driver to the far
        # loads' centre, so that both nets get shorter. Where that falls
        # on a macro it moves along the same line to the nearest point
        # clear of macros. At the far loads it would leave the driver's
        # wire as long as before, so a net with no such point is left.
        lassign [leaf_centre $far] far_x far_y
        set spot ""
        foreach fraction {0.5 0.45 0.55 0.4 0.6 0.35 0.65 0.3 0.7 0.25 0.75 0.2 0.8} {
            set x [expr {$driver_x + $fraction * ($far_x - $driver_x)}]
            set y [expr {$driver_y + $fraction * ($far_y - $driver_y)}]
            if {![on_macro $x $y]} {
                set spot [list $x $y]
                break
            }
        }
        if {$spot eq ""} {
            puts [format "clock slew %s: %.3f ns, no point clear of macros between driver and loads, not cut" \
                [$net getName] $slew]
            continue
        }
        lassign $spot middle_x middle_y
        set middle [list [list {} $middle_x $middle_y]]
        switch -- $master {
            sg13g2_buf_16 { set buffer_master sg13g2_buf_8 }
            sg13g2_buf_1 { set buffer_master sg13g2_buf_1 }
            default { set buffer_master [expr {$step >= 0 ? $master : "sg13g2_buf_4"}] }
        }
        set index 0
        while {[$block findInst ${prefix}_$index] ne "NULL"} { incr index }
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_master] ${prefix}_$index]
        set output [odb::dbNet_create $block ${prefix}_net_$index]
        $output setSigType CLOCK
        [$inst findITerm A] connect $net
        [$inst findITerm X] connect $output
        place_leaf $inst $middle
        puts [format "clock slew %s: %.3f ns, %d of %d loads on %s at %.0f, %.0f um" [$net getName] $slew \
            [llength $far] [llength $loads] [$inst getName] $middle_x $middle_y]
        foreach load $far {
            set iterm [lindex $load 0]
            $iterm disconnect
            $iterm connect $output
        }
        incr cut
    }
    puts "clock slew repair over $limit ns: $resized drivers resized, $cut nets cut"
    expr {$resized + $cut}
}
