source flow/scripts/setup.tcl
read_db $build/2_4_scan.odb
read_constraints $sdc

set block [ord::get_db_block]
set x0 [ord::dbu_to_microns [[$block getCoreArea] xMin]]

# SUPPLY NETS
# The SRAM array supply joins the periphery supply, since the block has one.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
check_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Metal1 rails under the rows and TopMetal1 straps, 2.2 um wide, VSS and
# VDD alternating every 54.72 um (24 TopMetal1 tracks), joined to every
# rail of their net by a via stack. The first strap's centre stands on the
# first TopMetal1 track inside the core (tracks at 1.46 um plus multiples of
# 2.28 um). The straps are the block's supply pins. Metal5 carries signals
# outside the SRAMs, and TopMetal2 stays empty for the chip.
set strap_offset [expr {1.46 + ceil(($x0 + 1.1 - 1.46) / 2.28) * 2.28 - $x0}]
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 109.44 -spacing 52.52 -offset $strap_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM GRID
# The SRAMs bring their supplies up on Metal4 stripes over their whole
# area. Metal5 stripes, 2.0 um wide, VDD and VSS alternating every 7.56 um,
# cross them and join the TopMetal1 straps above. At least two VDD stripes
# cross the band of VDD! pins at each macro's pin edge.
define_pdn_grid -name sram -macro -cells $srams -halo 10.0
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 15.12 -spacing 5.56 -offset 2.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# SHORT ROW PIECES
# A row piece narrower than the strap pitch (the 20 um columns in the 40 um
# gaps, the configuration and frame gaps) can miss the straps of one net.
# pdngen adds straps in the gaps between macros itself. A piece that no
# strap of a net overlaps by half its width gets one on the TopMetal1 track
# that stands farthest from the other straps, and the grid is built again.
proc strap_centres {net} {
    set centres {}
    foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal1"} {
                lappend centres [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
            }
        }
    }
    return [lsort -real -unique $centres]
}
proc row_pieces {} {
    set pieces {}
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        lappend pieces [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]]
    }
    return [lsort -unique $pieces]
}
proc uncovered {net pieces} {
    set missing {}
    foreach piece $pieces {
        lassign $piece low high
        set covered 0
        foreach centre [strap_centres $net] {
            if {$centre >= $low && $centre <= $high} { set covered 1; break }
        }
        if {!$covered} { lappend missing $piece }
    }
    return $missing
}

set pieces [row_pieces]
set taken [concat [strap_centres VDD] [strap_centres VSS]]
set added 0
foreach net {VDD VSS} {
    foreach piece [uncovered $net $pieces] {
        lassign $piece low high
        set best ""
        for {set track [expr {int(ceil(($low + 1.1 - 1.46) / 2.28))}]} {1.46 + $track * 2.28 <= $high - 1.1} {incr track} {
            set centre [expr {1.46 + $track * 2.28}]
            set room [tcl::mathfunc::min {*}[lmap other $taken {expr {abs($other - $centre)}}]]
            if {$best eq "" || $room > [lindex $best 1]} { set best [list $centre $room] }
        }
        if {$best eq "" || [lindex $best 1] < 2.2 + 1.64} {
            utl::error FLW 5 [format "no room for a %s strap over the row piece %.2f to %.2f um" $net $low $high]
        }
        set centre [lindex $best 0]
        if {$centre in $taken} continue
        lappend taken $centre
        add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -nets $net -number_of_straps 1 -pitch 109.44 \
            -offset [expr {$centre - $x0}]
        incr added
    }
}
if {$added} {
    pdngen -ripup
    pdngen
}
puts "Short row pieces: $added straps added"
foreach net {VDD VSS} {
    if {[llength [uncovered $net $pieces]]} {
        utl::error FLW 6 "[llength [uncovered $net $pieces]] row pieces without a $net strap"
    }
    foreach centre [strap_centres $net] {
        if {abs(fmod($centre - 1.46 + 1e-6, 2.28)) > 2e-6} {
            utl::error FLW 7 "$net strap at $centre um is off the TopMetal1 tracks"
        }
    }
}

# The grid must hold together and reach every SRAM; the cells are checked
# once they are placed.
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $build/2_5_pdn.odb
