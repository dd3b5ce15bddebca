# LEAF BALANCE
# The tree builder balances on straight distances, and the routes round
# the macro rows leave some leaf groups well ahead of the latest sink. A
# leaf group (a leaf buffer or a gate and its flops) whose earliest sink
# is more than the window ahead of the latest sink of its clock gets one
# buffer in front of the leaf each round. The caller supplies parasitics
# that follow the routes (global routes or extraction) and reroutes the
# new nets.

proc clock_sinks {clock} {
    set pins [all_registers -clock $clock -edge_triggered -clock_pins]
    if {$clock eq "core_clk"} {
        foreach inst [[ord::get_db_block] getInsts] {
            if {[[$inst getMaster] isBlock]} {
                lappend pins [get_pins [$inst getName]/A_CLK]
            }
        }
    }
    return $pins
}

proc core_clk_sinks {} {
    clock_sinks core_clk
}

proc report_clock {clock label} {
    set arrivals [lsort -real [lmap pin [clock_sinks $clock] {get_property $pin arrival_max_rise}]]
    puts [format "%s: %s %d sinks from %.3f to %.3f ns, skew %.3f ns" $label $clock [llength $arrivals] \
        [lindex $arrivals 0] [lindex $arrivals end] [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
}

proc report_core_clk {label} {
    report_clock core_clk $label
    report_clock utp_clk $label
}

proc clock_latest {clock} {
    lindex [lsort -real [lmap pin [clock_sinks $clock] {get_property $pin arrival_max_rise}]] end
}

# With a target, groups are padded up to it rather than to the latest sink
# of this round, so that a sink made later by a pad does not start the
# whole balance again.
proc pad_early_leaves {clock window cell prefix {target 0.0}} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $cell]
    set groups [dict create]
    set latest 0.0
    foreach pin [clock_sinks $clock] {
        set arrival [get_property $pin arrival_max_rise]
        set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {[llength $driver] != 1} {
            utl::error FLW 30 "[get_full_name $pin] has no single clock driver"
        }
        set leaf [[sta::sta_to_db_inst [get_cells -of_objects $driver]] getName]
        if {![dict exists $groups $leaf] || $arrival < [dict get $groups $leaf]} {
            dict set groups $leaf $arrival
        }
        set latest [expr {max($latest, $arrival)}]
    }
    if {$target > 0.0} {
        set latest $target
    }
    set floor [expr {$latest - $window}]

    # Each pad takes the leaf buffer's place and the legalizer moves it
    # beside it.
    set padded 0
    set index 0
    dict for {name arrival} $groups {
        if {$arrival >= $floor} continue
        set leaf [$block findInst $name]
        set input [$leaf findITerm A]
        if {$input eq "NULL"} {
            set input [$leaf findITerm CLK]
        }
        set parent [$input getNet]
        while {[$block findInst ${prefix}_$index] ne "NULL"} { incr index }
        set pad [odb::dbInst_create $block $master ${prefix}_$index]
        set net [odb::dbNet_create $block ${prefix}_net_$index]
        $net setSigType CLOCK
        lassign [$leaf getLocation] x y
        $pad setLocation $x $y
        $pad setPlacementStatus PLACED
        $input disconnect
        [$pad findITerm A] connect $parent
        [$pad findITerm X] connect $net
        $input connect $net
        incr padded
    }
    puts [format "%s balance: latest sink %.3f ns, %d of %d leaf groups padded" $clock $latest $padded [dict size $groups]]
    return $padded
}

# TRUNK BALANCE
# The north tree hangs on a long root net through the gap between banks 4
# and 5 and arrives after the south one. Each call puts one buffer in front
# of the earlier trunk buffer, when the median arrivals of the two trees'
# sinks lie more than the window apart, and returns 1 if it did.
proc median {values} {
    set sorted [lsort -real $values]
    lindex $sorted [expr {[llength $sorted] / 2}]
}

proc pad_early_trunk {window cell prefix} {
    set block [ord::get_db_block]
    set middle_high [ord::dbu_to_microns [[[macro u_buf_bank3] getBBox] yMax]]
    set north {}
    set south {}
    foreach pin [core_clk_sinks] {
        lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
        if {[ord::dbu_to_microns $y] > $middle_high} {
            lappend north [get_property $pin arrival_max_rise]
        } else {
            lappend south [get_property $pin arrival_max_rise]
        }
    }
    set north_median [median $north]
    set south_median [median $south]
    puts [format "core_clk trunks: north median %.3f ns, south median %.3f ns" $north_median $south_median]
    if {abs($north_median - $south_median) <= $window} {
        return 0
    }
    set trunk [$block findInst [expr {$north_median < $south_median ? "core_clk_north" : "core_clk_south"}]]
    set input [$trunk findITerm A]
    set parent [$input getNet]
    set index 0
    while {[$block findInst ${prefix}_$index] ne "NULL"} { incr index }
    set pad [odb::dbInst_create $block [[ord::get_db] findMaster $cell] ${prefix}_$index]
    set net [odb::dbNet_create $block ${prefix}_net_$index]
    $net setSigType CLOCK
    lassign [$trunk getLocation] x y
    $pad setLocation $x $y
    $pad setPlacementStatus PLACED
    $input disconnect
    [$pad findITerm A] connect $parent
    [$pad findITerm X] connect $net
    $input connect $net
    puts "core_clk trunks: [$pad getName] in front of [$trunk getName]"
    return 1
}
