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

# The SRAM read flops take a strip of this depth along each pin edge (see
# the placement stage), and the loop regions begin beyond it.
set strip 20.0

# The gates on the paths from the source flops to the D pins of the target
# flops, that is the loop itself. A gate that drives a wide net, such as a
# reset, belongs to no loop.
proc cone {targets sources} {
    set ends {}
    foreach inst $targets {
        lappend ends [get_pins "[$inst getName]/D"]
    }
    set starts {}
    foreach inst $sources {
        lappend starts [get_pins "[$inst getName]/Q"]
    }
    set reached {}
    foreach cell [get_fanout -from $starts -flat -only_cells] {
        dict set reached [get_full_name $cell] 1
    }
    set found {}
    foreach cell [get_fanin -to $ends -flat -only_cells] {
        if {![dict exists $reached [get_full_name $cell]]} continue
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

# Each loop gets a box about twice its cells' area, since the placer keeps
# other cells out of a region: in boxes as wide as channel B the placer's
# wire length grew by half. The CRC-32 loop stands at the top of channel
# B under the gap between banks 3 and 4, through which wr_data reaches the
# banks, and above the CRC context. The aligner stands at the frame gap,
# between the session context and way 0.

# CRC-32 LOOP
# The write-data registers' enable mux is a loop of its own (wr_data back
# to wr_data while the write waits). In the closure build it stood outside
# the region, pulled towards the cell words at the west end of channel A,
# and the write grant from the buffer manager in channel B ran there and
# back to reach it: the worst setup path, crossing the middle row three
# times. It now stands with its registers.
set crc_flops [flops u_reasm {crc_value wr_data}]
set data_flops [flops u_reasm wr_data]
set crc_cells [lsort -unique [concat $crc_flops [cone [flops u_reasm crc_value] $crc_flops] \
    [cone $data_flops $data_flops]]]
lassign [box_of [macro u_buf_bank3]] - middle_low gap_west
lassign [box_of [macro u_buf_bank4]] gap_east
set gap_x [expr {($gap_west + $gap_east) / 2}]
set top [expr {$middle_low - $halo}]
region crc_loop [expr {$gap_x - 180.0}] [expr {$top - 150.0}] [expr {$gap_x + 180.0}] $top $crc_cells

# ALIGNER LOOP
set aligner_flops [flops u_encap {q0 q1 q0_valid q1_valid residue shift data_left out_left header header_mask first_beat second_beat pre_left skip_left hold_[a-z]+ frm_[a-z]+}]
set aligner_cells [concat $aligner_flops [cone $aligner_flops $aligner_flops]]
lassign [box_of [macro u_ctx_session]] - - - session_top
lassign [box_of [macro u_mac_way0]] way_x
set bottom [expr {$session_top + $halo + $strip}]
region aligner_loop [expr {$way_x - 360.0}] $bottom $way_x [expr {$bottom + 260.0}] $aligner_cells

write_db $build/2_6_regions.odb
