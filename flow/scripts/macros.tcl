source flow/scripts/setup.tcl
read_db $build/2_1_floorplan.odb
read_constraints $sdc
source flow/scripts/query.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set x0 [ord::dbu_to_microns [$core xMin]]
set y0 [ord::dbu_to_microns [$core yMin]]
set x1 [ord::dbu_to_microns [$core xMax]]
set y1 [ord::dbu_to_microns [$core yMax]]

set hash    [macro u_vcc_hash]
set reasm   [macro u_ctx_reasm]
set crc     [macro u_ctx_crc]
set session [macro u_ctx_session]
set link    [macro u_link]
set way0    [macro u_mac_way0]
set way1    [macro u_mac_way1]
foreach k {0 1 2 3 4 5} {
    set bank($k) [macro u_buf_bank$k]
}
set bank_width [width $bank(0)]
set bank_height [height $bank(0)]

# Macro origins stand on whole sites and rows from the core's origin,
# rounded away from the neighbour they are measured from.
set site 0.48
set row 3.78
proc west {x} { global x0 site; expr {$x0 + floor(($x - $x0) / $site + 1e-9) * $site} }
proc east {x} { global x0 site; expr {$x0 + ceil(($x - $x0) / $site - 1e-9) * $site} }
proc down {y} { global y0 row; expr {$y0 + floor(($y - $y0) / $row + 1e-9) * $row} }

# GAPS
# Macros in a row stand at least 40 um apart. The west region is 260 um
# wide, for the UTOPIA pins and the receive unit's input registers. On the
# south edge the configuration gap is 100 um and the frame gap 110 um, each
# wide enough for its 72 pins two tracks apart. The east strip beside the
# MAC ways takes the rest of the core width and holds the lookup pins.
set gap 40.0
set west_region 260.0
set cfg_gap 100.0
set frm_gap 110.0

# NORTH ROW
# R0, pins facing south into channel A, top against the core's top edge:
# hash, banks 0 to 2, way 1.
set north_y [down [expr {$y1 - $bank_height}]]
set hash_x  [east [expr {$x0 + $west_region}]]
set bank0_x [east [expr {$hash_x + [width $hash] + $gap}]]
set bank1_x [east [expr {$bank0_x + $bank_width + $gap}]]
set bank2_x [east [expr {$bank1_x + $bank_width + $gap}]]
set way_x   [east [expr {$bank2_x + $bank_width + $gap}]]
set east_strip [expr {$x1 - $way_x - [width $way1]}]
if {$east_strip < $gap} {
    error [format "north row: the east strip is %.1f um, at least %.1f needed" $east_strip $gap]
}
place_macro -macro_name [$hash getName]    -location [list $hash_x $north_y]  -orientation R0 -exact
place_macro -macro_name [$bank(0) getName] -location [list $bank0_x $north_y] -orientation R0 -exact
place_macro -macro_name [$bank(1) getName] -location [list $bank1_x $north_y] -orientation R0 -exact
place_macro -macro_name [$bank(2) getName] -location [list $bank2_x $north_y] -orientation R0 -exact
place_macro -macro_name [$way1 getName]    -location [list $way_x $north_y]   -orientation R0 -exact

# MIDDLE ROW
# MX, banks 3 to 5 under banks 0 to 2, pins facing north into channel A.
# Channel A is 150 um high: about 200 wires at half the Metal3 and Metal5
# tracks, 33 um of cells at the bank pins and two halos. Channel B below
# takes the rest.
set channel_a 150.0
set middle_y [down [expr {$north_y - $channel_a - $bank_height}]]
place_macro -macro_name [$bank(3) getName] -location [list $bank0_x $middle_y] -orientation MX -exact
place_macro -macro_name [$bank(4) getName] -location [list $bank1_x $middle_y] -orientation MX -exact
place_macro -macro_name [$bank(5) getName] -location [list $bank2_x $middle_y] -orientation MX -exact

# SOUTH ROW
# MX, pins facing north into channel B. Way 0 stands under way 1, and the
# row runs west from it: the frame gap, session context, link list, the
# configuration gap, CRC and reassembly contexts. What is left at the west
# end belongs to the west region. Every macro of the row stands on the
# core's bottom edge. With the 256x64 contexts level with the others' pin
# edge, the rows left under them filled with flops that could be reached
# only round the contexts, and their clock and data wires detoured.
set pin_edge [expr {$y0 + $bank_height}]
set session_x [west [expr {$way_x - $frm_gap - [width $session]}]]
set link_x    [west [expr {$session_x - $gap - [width $link]}]]
set crc_x     [west [expr {$link_x - $cfg_gap - [width $crc]}]]
set reasm_x   [west [expr {$crc_x - $gap - [width $reasm]}]]
if {$reasm_x < $x0 + $west_region} {
    error [format "south row: the reassembly context starts at %.1f um, inside the west region" [expr {$reasm_x - $x0}]]
}
place_macro -macro_name [$reasm getName] -location [list $reasm_x $y0] -orientation MX -exact
place_macro -macro_name [$crc getName] -location [list $crc_x $y0] -orientation MX -exact
place_macro -macro_name [$link getName] -location [list $link_x $y0] -orientation MX -exact
place_macro -macro_name [$session getName] -location [list $session_x $y0] -orientation MX -exact
place_macro -macro_name [$way0 getName] -location [list $way_x $y0] -orientation MX -exact

puts [format "Rows: north at y %.2f, middle at y %.2f; channel A %.2f um, channel B %.2f um" \
    [expr {$north_y - $y0}] [expr {$middle_y - $y0}] \
    [expr {$north_y - $middle_y - $bank_height}] [expr {$middle_y - $pin_edge}]]
puts [format "Gaps: west region %.2f, configuration %.2f, frame %.2f, east strip %.2f um" \
    [expr {$reasm_x - $x0}] [expr {$link_x - $crc_x - [width $crc]}] [expr {$way_x - $session_x - [width $session]}] $east_strip]

# HALOS
# Rows are cut 10 um around every macro, so no cell crowds its pins. A
# 40 um gap keeps a 20 um column of rows, for delay cells and the wrapper
# flops of its neighbours.
set halo 10.0
cut_rows -halo_width_x $halo -halo_width_y $halo

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}
check_macros

write_db $build/2_2_macros.odb
