# CORE_CLK BALANCE
# The tree builder balances on straight distances, and the routes round
# the macro rows leave some leaf groups well ahead of the latest sink. A
# leaf group whose earliest sink is more than the window ahead of the
# latest sink of the clock gets one buffer in front of its leaf buffer
# each round. The caller supplies parasitics that follow the routes
# (global routes or extraction) and reroutes the new nets.

proc core_clk_sinks {} {
    set pins [all_registers -clock core_clk -edge_triggered -clock_pins]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend pins [get_pins [$inst getName]/A_CLK]
        }
    }
    return $pins
}

proc report_core_clk {label} {
    set arrivals [lsort -real [lmap pin [core_clk_sinks] {get_property $pin arrival_max_rise}]]
    puts [format "%s: core_clk %d sinks from %.3f to %.3f ns, skew %.3f ns" $label [llength $arrivals] \
        [lindex $arrivals 0] [lindex $arrivals end] [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
}

proc pad_early_leaves {window cell prefix} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $cell]
    set groups [dict create]
    set latest 0.0
    foreach pin [core_clk_sinks] {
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
    set floor [expr {$latest - $window}]

    # Each pad takes the leaf buffer's place and the legalizer moves it
    # beside it.
    set padded 0
    set index 0
    dict for {name arrival} $groups {
        if {$arrival >= $floor} continue
        set leaf [$block findInst $name]
        set input [$leaf findITerm A]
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
    puts [format "core_clk balance: latest sink %.3f ns, %d of %d leaf groups padded" $latest $padded [dict size $groups]]
    return $padded
}
