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

# Flops of a unit whose register names are in the list.
proc flops {unit names} {
    set pattern "^[string map {. \\.} $unit]\\.([join $names |])(\\\[|\\\$)"
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isSequential] && [regexp $pattern [string map {\\ ""} [$inst getName]]]} {
            lappend found $inst
        }
    }
    return $found
}

proc area {insts} {
    set sum 0.0
    foreach inst $insts {
        set master [$inst getMaster]
        set sum [expr {$sum + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
    return $sum
}

# A region of the given type holding these instances, within x0 y0 x1 y1 um.
proc region {name x0 y0 x1 y1 insts} {
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]
    $region setRegionType INCLUSIVE
    set group [odb::dbGroup_create $region $name]
    foreach inst $insts {
        $group addInst $inst
    }
    set box_area [expr {($x1 - $x0) * ($y1 - $y0)}]
    puts [format "Region %s: %d cells, %.0f um2 of %.0f um2 (%.0f%%)" $name [llength $insts] [area $insts] $box_area [expr {100.0 * [area $insts] / $box_area}]]
}

proc box_of {inst} {
    set box [$inst getBBox]
    list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]
}

# SPARE CELLS
# Every spare cell's name begins with spare_, and no other instance's does.
proc spare_cells {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match spare_* [$inst getName]]} { lappend found $inst }
    }
    return $found
}

proc is_spare {inst} {
    string match spare_* [$inst getName]
}
