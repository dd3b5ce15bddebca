source flow/scripts/setup.tcl

# NETLIST
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach sram $srams {
    read_lef $sram_dir/lef/$sram.lef
}
read_verilog $build/synth.v
link_design kakapo_iwu
read_constraints $sdc
source flow/scripts/rc.tcl

# SYNTHESIS BUFFERS
# ABC's buffers go before the area is counted (the stock flow's
# REMOVE_ABC_BUFFERS). Placement repair buffers the nets that need it.
remove_buffers

# TIE CELLS
# Each tie load gets a tie cell of its own beside it (the flops without a
# reset and the SRAMs' test pins), so no tie net crosses the block.
repair_tie_fanout -separation 5 sg13g2_stdcell_slow_1p08V_125C/sg13g2_tielo/L_LO
repair_tie_fanout -separation 5 sg13g2_stdcell_slow_1p08V_125C/sg13g2_tiehi/L_HI

# AREA
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cell_count
    }
}
puts [format "Floorplan area: %d cells, %.0f um2 of cells, %.0f um2 of macros" $cell_count $cell_area $macro_area]

# OUTLINE
# The die is a 4:1 rectangle and the core holds cells and macros at 52%
# (IHP needs no taps). The core keeps a margin of 5 rows (18.9 um) above
# and below and of 40 sites (19.2 um, the whole sites nearest 18.9 um) at
# the sides, so its corners lie on whole rows and sites and on the routing
# grid. With those margins the die stays exactly 4:1 for an even number of
# rows. The row count was the even one whose core came nearest 52% for the
# netlist at RTL freeze (274 rows), and it is now fixed, so that a later
# netlist keeps the outline and reports its own utilization.
set site_width 0.48
set row_height 3.78
set margin_y [expr {5 * $row_height}]
set margin_x [expr {40 * $site_width}]

set rows 274
set core_height [expr {$rows * $row_height}]
set die_height [expr {$core_height + 2 * $margin_y}]
set die_width [expr {4 * $die_height}]
set core_width [expr {$die_width - 2 * $margin_x}]
puts [format "Outline: die %.2f x %.2f um, core %.2f x %.2f um, margins %.2f and %.2f um, utilization %.2f%%" \
    $die_width $die_height $core_width $core_height $margin_x $margin_y \
    [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# TRACKS
# The cells' pins lie on a 0.48 um by 0.42 um grid on every routing layer
# that signals use.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

write_db $build/2_1_floorplan.odb
