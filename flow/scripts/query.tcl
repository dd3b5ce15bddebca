# The one macro whose instance path ends in NAME/u_macro.
proc macro {name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match "*${name}?u_macro" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "macro $name: [llength $found] instances match"
    }
    return [lindex $found 0]
}

proc width {inst} { ord::dbu_to_microns [[$inst getMaster] getWidth] }
proc height {inst} { ord::dbu_to_microns [[$inst getMaster] getHeight] }

# A port list as names, for the pin placer.
proc port_names {patterns} {
    set names {}
    foreach port [get_ports $patterns] {
        lappend names [get_full_name $port]
    }
    return $names
}

# MACRO LEGALITY
# Every macro lies in the core, on the manufacturing grid, fixed, and clear
# of every other macro and of every cell.
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[[ord::get_db] getTech] getManufacturingGrid]
    set macros {}
    set faults {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend macros $inst }
    }
    foreach macro $macros {
        set box [$macro getBBox]
        set name [$macro getName]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name leaves the core"
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} {
            lappend faults "$name is off the manufacturing grid"
        }
        if {[$macro getPlacementStatus] ni {FIRM LOCKED}} {
            lappend faults "$name is [$macro getPlacementStatus]"
        }
    }
    foreach inst [$block getInsts] {
        if {![$inst isPlaced]} continue
        set box [$inst getBBox]
        foreach macro $macros {
            if {$inst eq $macro || ([[$inst getMaster] isBlock] && [$inst getId] > [$macro getId])} continue
            set other [$macro getBBox]
            if {[$box xMax] > [$other xMin] && [$box xMin] < [$other xMax] && [$box yMax] > [$other yMin] && [$box yMin] < [$other yMax]} {
                lappend faults "[$inst getName] overlaps [$macro getName]"
            }
        }
    }
    foreach fault [lrange $faults 0 9] {
        puts $fault
    }
    if {[llength $faults]} {
        utl::error FLW 4 "[llength $faults] macro placement faults"
    }
}
