source flow/scripts/setup.tcl
read_db $build/2_7_spares.odb
set ::flow_scan_free 1
read_constraints $sdc
source flow/scripts/rc.tcl
set_routing_layers -signal $signal_layers -clock $signal_layers

# GLOBAL PLACEMENT
# The block is mostly SRAM, so a local density of 60% keeps each unit's
# cells together without crowding the channels. Timing-driven placement
# runs with the scan flops in place but the chains not yet stitched.
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# The placer's resizer stops (RSZ-2008, wire step options empty) on a net
# over the fanout limit whose loads are held in a region, such as the reset
# or the output FIFO's read pointer. Those nets are kept from it and
# buffered by the placement stage.
set held_nets {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] <= 9} continue
    foreach iterm [$net getITerms] {
        if {[[$iterm getInst] getGroup] ne "NULL"} {
            lappend held_nets [get_nets [$net getName]]
            break
        }
    }
}
puts "[llength $held_nets] nets over the fanout limit reach a region"
set_dont_touch $held_nets
global_placement -density 0.60 -routability_driven -timing_driven -pad_left 1 -pad_right 1
unset_dont_touch $held_nets

# The regions have done their work. The detailed placer failed to legalize
# around them (DPL-0036 beside the contexts), and without them it moves
# the loops' cells a few sites at most.
foreach group [[ord::get_db_block] getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [[ord::get_db_block] getRegions] {
    odb::dbRegion_destroy $region
}

write_db $build/3_1_global.odb
