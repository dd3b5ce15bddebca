source flow/scripts/setup.tcl
read_db $build/2_5_pdn.odb
read_constraints $sdc
source flow/scripts/query.tcl

# The placer keeps each group inside its region, and other cells may stand
# there too. Regions are written here, a stage ahead of global placement,
# because the placer's timing-driven rounds dropped regions made in their
# own session.
set block [ord::get_db_block]
set halo 10.0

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

# The gates between the registers and the D pins of these flops. A gate
# that drives a wide net, such as a reset, belongs to no loop.
proc cone {targets} {
    set pins {}
    foreach inst $targets {
        lappend pins [get_pins "[$inst getName]/D"]
    }
    set found {}
    foreach cell [get_fanin -to $pins -flat -only_cells] {
        set inst [sta::sta_to_db_inst $cell]
        if {$inst eq "NULL"} continue
        set master [$inst getMaster]
        if {[$master isSequential] || [$master isBlock]} continue
        set wide 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 17} {
                set wide 1
            }
        }
        if {!$wide} {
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

# SRAM READ FLOPS
# Each wrapper registers its macro's read data, and those flops stand in a
# strip along the macro's pin edge, beyond the halo. Far from its pin, a
# flop's wire broke the macro's output capacitance limit.
set strip 20.0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set wrapper [join [lrange [split [$inst getName] .] 0 end-1] .]
    lassign [box_of $inst] x0 y0 x1 y1
    lassign [[$inst findITerm "A_DOUT\[0\]"] getAvgXY] - pin_x pin_y
    if {[ord::dbu_to_microns $pin_y] < ($y0 + $y1) / 2} {
        set low [expr {$y0 - $halo - $strip}]
        set high [expr {$y0 - $halo}]
    } else {
        set low [expr {$y1 + $halo}]
        set high [expr {$y1 + $halo + $strip}]
    }
    region "[lindex [split $wrapper .] end]_read" $x0 $low $x1 $high [flops $wrapper rdata]
}
set sram_strip_top [expr {$halo + $strip}]

# CRC-32 LOOP
set crc_flops [flops u_reasm {crc_value wr_data}]
set crc_cells [concat $crc_flops [cone [flops u_reasm crc_value]]]
lassign [box_of [macro u_ctx_crc]] x0 y0 x1 y1
lassign [box_of [macro u_buf_bank3]] - middle_low
region crc_loop $x0 [expr {$y1 + $sram_strip_top}] $x1 [expr {$middle_low - $halo}] $crc_cells

# ALIGNER LOOP
set aligner_flops [flops u_encap {q0 q1 q0_valid q1_valid residue shift data_left out_left header header_mask first_beat second_beat pre_left skip_left hold_[a-z]+ frm_[a-z]+}]
set aligner_cells [concat $aligner_flops [cone $aligner_flops]]
lassign [box_of [macro u_ctx_session]] x0 y0 x1 y1
lassign [box_of [macro u_mac_way0]] way_x
region aligner_loop [expr {$way_x - 600.0}] [expr {$y1 + $sram_strip_top}] $way_x [expr {$middle_low - $halo}] $aligner_cells

write_db $build/2_6_regions.odb
