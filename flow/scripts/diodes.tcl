# SRAM PIN DIODES
# Every signal input of an SRAM, and every standard-cell input on a net
# that an SRAM output drives, has a diode of its own beside it on the same
# net. check_antennas does not see the metal inside the macros: an SRAM's
# own Metal2 from an address pin to its gate is 12.4 um2 on 0.2 um2 of
# gate, 31% of the Metal2 limit of 200 before any route, and on the GDS a
# driver protects a net only from the metal that joins it. The GDS check
# (scripts/check_antennas) counts both. A diode beside the pin joins it on
# the lowest layers, whatever the route above does, so a new route in a
# later stage or in the B0 ECO does not move the fault to another net.
#
# guard_sram_pins adds the diodes that are missing and returns them,
# unplaced for the legalizer, at the pin's side of the macro beyond its
# halo or on the load cell. A pin counts as guarded when a diode on its
# net stands within the reach (SRAM pins 50 um, cell inputs 15 um): at
# placement in run rel14 the densest pin edges put diodes up to 46 um
# from their pins, beyond the read flops and tie cells.

set sram_diode_master sg13g2_antennanp
set sram_diode_halo 10.0

proc sram_diode_is_diode {inst} {
    expr {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"}
}

proc sram_diode_guarded {iterm reach} {
    lassign [$iterm getAvgXY] - x y
    set limit [ord::microns_to_dbu $reach]
    foreach other [[$iterm getNet] getITerms] {
        set inst [$other getInst]
        if {![sram_diode_is_diode $inst] || ![$inst isPlaced]} continue
        set box [$inst getBBox]
        set dx [expr {abs($x - ([$box xMin] + [$box xMax]) / 2)}]
        set dy [expr {abs($y - ([$box yMin] + [$box yMax]) / 2)}]
        if {$dx + $dy <= $limit} {
            return 1
        }
    }
    return 0
}

proc sram_diode_add {iterm x y} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $::sram_diode_master]
    set name "sram_diode_$::sram_diode_count"
    while {[$block findInst $name] ne "NULL"} {
        incr ::sram_diode_count
        set name "sram_diode_$::sram_diode_count"
    }
    incr ::sram_diode_count
    set diode [odb::dbInst_create $block $master $name]
    [$diode findITerm A] connect [$iterm getNet]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    return $diode
}
set sram_diode_count 0

proc guard_sram_pins {} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $::sram_diode_master]
    set width [$master getWidth]
    set height [$master getHeight]
    set halo [ord::microns_to_dbu $::sram_diode_halo]
    set added {}
    set inputs 0
    set loads 0
    foreach macro [$block getInsts] {
        if {![[$macro getMaster] isBlock]} continue
        set box [$macro getBBox]
        foreach iterm [$macro getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
            if {[$iterm isInputSignal]} {
                incr inputs
                if {[sram_diode_guarded $iterm 50.0]} continue
                # Beyond the halo on the macro edge nearest the pin.
                lassign [$iterm getAvgXY] - x y
                set edges [list \
                    [expr {$y - [$box yMin]}] [list $x [expr {[$box yMin] - $halo - $height}]] \
                    [expr {[$box yMax] - $y}] [list $x [expr {[$box yMax] + $halo}]] \
                    [expr {$x - [$box xMin]}] [list [expr {[$box xMin] - $halo - $width}] $y] \
                    [expr {[$box xMax] - $x}] [list [expr {[$box xMax] + $halo}] $y]]
                set best ""
                foreach {gap place} $edges {
                    if {$best eq "" || $gap < $best} {
                        set best $gap
                        set spot $place
                    }
                }
                lappend added [sram_diode_add $iterm {*}$spot]
            } elseif {[$iterm isOutputSignal]} {
                foreach load [$net getITerms] {
                    set inst [$load getInst]
                    if {$inst eq $macro || [[$inst getMaster] isBlock] || [sram_diode_is_diode $inst]} continue
                    if {![$load isInputSignal]} continue
                    incr loads
                    if {[sram_diode_guarded $load 15.0]} continue
                    lappend added [sram_diode_add $load {*}[$inst getLocation]]
                }
            }
        }
    }
    puts "SRAM pin diodes: [llength $added] added for $inputs SRAM inputs and $loads cell inputs on SRAM outputs"
    return $added
}
