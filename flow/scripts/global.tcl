source flow/scripts/setup.tcl
read_db $build/2_5_pdn.odb
set ::flow_scan_free 1
read_constraints $sdc
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $signal_layers

# GLOBAL PLACEMENT
# The block is mostly SRAM, so a local density of 60% keeps each unit's
# cells together without crowding the channels. Timing-driven placement
# runs with the scan flops in place but the chains not yet stitched.
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
global_placement -density 0.60 -routability_driven -timing_driven -pad_left 1 -pad_right 1

write_db $build/3_1_global.odb
