source flow/scripts/setup.tcl
read_db $build/2_6_regions.odb
read_constraints $sdc
source flow/scripts/query.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set site_width 480
set row_height 3780

# GROUP MIX
# Two rows of one group, west to east. Every input is tied low but the
# gate's enable, which the first register drives. Reset holds that
# register at 0, so the gate stays closed in every mode. With its enable
# tied, the timer would stop the clock at the gate (a constant enable)
# and leave both registers without a clock.
set group_rows {
    {sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_tielo}
    {sg13g2_slgcp_1 sg13g2_nand2_2 sg13g2_nand2_2 sg13g2_nor2_2 sg13g2_a21oi_2 sg13g2_mux2_2 sg13g2_inv_4 sg13g2_buf_4 sg13g2_tielo sg13g2_tielo}
}

# KEEP-OUTS
# A group stays clear of each macro's halo and of the read-flop strip
# along its pin edge. The loop regions may hold a fixed group, which the
# placer works round like a macro: kept out of the aligner's region, the
# group in the gap between the session context and way 0 stood 258 um
# from its nearest neighbour.
set halo 12.0
set strip 32.0
set keep_outs {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lassign [box_of $inst] x0 y0 x1 y1
    set pins_up [expr {[$inst getOrient] eq "MX"}]
    lappend keep_outs [list [expr {$x0 - $halo}] [expr {$y0 - ($pins_up ? $halo : $strip)}] \
        [expr {$x1 + $halo}] [expr {$y1 + ($pins_up ? $strip : $halo)}]]
}
proc clear {x0 y0 x1 y1} {
    global keep_outs core
    if {$x0 < [ord::dbu_to_microns [$core xMin]] + 5.0 || $x1 > [ord::dbu_to_microns [$core xMax]] - 5.0 ||
        $y0 < [ord::dbu_to_microns [$core yMin]] + 5.0 || $y1 > [ord::dbu_to_microns [$core yMax]] - 5.0} {
        return 0
    }
    foreach box $keep_outs {
        lassign $box bx0 by0 bx1 by1
        if {$x1 > $bx0 && $x0 < $bx1 && $y1 > $by0 && $y0 < $by1} { return 0 }
    }
    return 1
}

# SITES
# A 190 um grid in x and 175 um in y over the whole core. A site that
# falls on a keep-out moves up or down by up to 60 um, and is dropped if
# it finds no room.
set width 0.0
foreach row $group_rows {
    set row_width 0.0
    foreach name $row {
        set row_width [expr {$row_width + [ord::dbu_to_microns [[[ord::get_db] findMaster $name] getWidth]]}]
    }
    set width [expr {max($width, $row_width)}]
}
set height [expr {[llength $group_rows] * [ord::dbu_to_microns $row_height]}]
set sites {}
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]
for {set x [expr {$core_x + 95.0}]} {$x + $width < [ord::dbu_to_microns [$core xMax]]} {set x [expr {$x + 190.0}]} {
    foreach y {80.0 255.0 430.0 605.0 780.0 955.0} {
        foreach shift {0 -15 15 -30 30 -45 45 -60 60} {
            set y0 [expr {$y + $shift}]
            if {[clear [expr {$x - 2.0}] [expr {$y0 - 2.0}] [expr {$x + $width + 2.0}] [expr {$y0 + $height + 2.0}]]} {
                lappend sites [list $x $y0]
                break
            }
        }
    }
}

# The gaps between the south row's macros hold the configuration and
# frame pins and their registers, and the grid can miss a gap: each gap
# wide enough for a group gets one at its centre unless a site stands
# within 100 um.
set south {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getBBox] yMin] == [$core yMin]} {
        lappend south [box_of $inst]
    }
}
set south [lsort -real -index 0 $south]
for {set index 1} {$index < [llength $south]} {incr index} {
    set west [lindex [lindex $south [expr {$index - 1}] ] 2]
    set east [lindex [lindex $south $index] 0]
    set x [expr {($west + $east - $width) / 2}]
    set y [expr {$core_y + 60.0}]
    if {![clear [expr {$x - 2.0}] [expr {$y - 2.0}] [expr {$x + $width + 2.0}] [expr {$y + $height + 2.0}]]} continue
    set near 0
    foreach site $sites {
        if {hypot([lindex $site 0] - $x, [lindex $site 1] - $y) < 100.0} { set near 1 }
    }
    if {!$near} { lappend sites [list $x $y] }
}

# GROUPS
# Each group is fixed on whole sites and rows. A group west of the middle
# row's banks stands among the UTOPIA logic and takes utp_clk at its
# gate, every other group core_clk.
set west_edge [lindex [box_of [macro u_buf_bank3]] 0]
set index 0
foreach site $sites {
    lassign $site x y
    set prefix spare_$index
    set site_x [expr {[$core xMin] + int(round(([ord::microns_to_dbu $x] - [$core xMin]) / double($site_width))) * $site_width}]
    set row_y [expr {[$core yMin] + int(round(([ord::microns_to_dbu $y] - [$core yMin]) / double($row_height))) * $row_height}]
    set cells {}
    foreach row $group_rows {
        set orient R0
        foreach dbrow [$block getRows] {
            if {[[$dbrow getBBox] yMin] == $row_y} { set orient [$dbrow getOrient] }
        }
        set cell_x $site_x
        foreach name $row {
            set master [[ord::get_db] findMaster $name]
            set inst [odb::dbInst_create $block $master ${prefix}_[llength $cells]]
            $inst setOrient $orient
            $inst setLocation $cell_x $row_y
            $inst setPlacementStatus FIRM
            lappend cells $inst
            incr cell_x [$master getWidth]
        }
        incr row_y $row_height
    }

    # Ties: each tie cell drives at most eight inputs, the fanout limit.
    set ties {}
    foreach inst $cells {
        if {[[$inst getMaster] getName] eq "sg13g2_tielo"} {
            set net [odb::dbNet_create $block [$inst getName]_low]
            [$inst findITerm L_LO] connect $net
            lappend ties $net
        }
    }
    set gate [lindex $cells 3]
    set gated [odb::dbNet_create $block ${prefix}_gclk]
    $gated setSigType CLOCK
    [$gate findITerm GCLK] connect $gated
    set enable [odb::dbNet_create $block ${prefix}_enable]
    [[lindex $cells 0] findITerm Q] connect $enable
    [$gate findITerm GATE] connect $enable
    set clock [expr {$x < $west_edge ? "utp_clk" : "core_clk"}]
    [$gate findITerm CLK] connect [[$block findBTerm $clock] getNet]
    set tied 0
    foreach inst $cells {
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] ne "NULL"} continue
            if {[[$iterm getMTerm] getName] eq "CLK"} {
                $iterm connect $gated
                continue
            }
            $iterm connect [lindex $ties [expr {$tied / 8}]]
            incr tied
        }
    }
    if {$tied > 8 * [llength $ties]} {
        utl::error FLW 40 "$prefix ties $tied inputs on [llength $ties] tie cells"
    }
    incr index
}
global_connect

# The repairs leave the logic spares and their ties alone. The registers
# and the gate stay free, because the tree stages connect their clock pins.
set held {}
foreach inst [spare_cells] {
    if {[[$inst getMaster] isSequential] || [[$inst getMaster] getName] eq "sg13g2_slgcp_1"} continue
    lappend held [get_cells [$inst getName]]
}
set_dont_touch $held

# SUMMARY
set area 0.0
foreach inst [spare_cells] {
    set master [$inst getMaster]
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
puts [format "spare cells: %d groups, %d cells, %.0f um2" $index [llength [spare_cells]] $area]

write_db $build/2_7_spares.odb
