source flow/scripts/setup.tcl
read_db $build/2_6_regions.odb
set ::flow_scan_free 1
read_constraints $sdc
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $signal_layers

# GLOBAL PLACEMENT
# The block is mostly SRAM, so a local density of 60% keeps each unit's
# cells together without crowding the channels. Timing-driven placement
# runs with the scan flops in place but the chains not yet stitched.
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# The placer's resizer stopped on the reset net (RSZ-2008, wire step options
# empty), so wide nets are kept from it and buffered by the placement stage.
set wide_nets {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] > 500} {
        lappend wide_nets [get_nets [$net getName]]
    }
}
set_dont_touch $wide_nets
global_placement -density 0.60 -routability_driven -timing_driven -pad_left 1 -pad_right 1
unset_dont_touch $wide_nets

write_db $build/3_1_global.odb
