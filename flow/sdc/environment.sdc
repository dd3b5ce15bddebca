# OUTSIDE THE BLOCK
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# CLOCK TREE
# Before the tree is built the clocks stay ideal and port delays count from
# the clock pin. Afterwards they count from the mean arrival at the registers.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Every pin of both trees, the first cell at each clock pin down to the
# flop and SRAM clock pins, at every corner.
set_max_transition -clock_path 0.25 [all_clocks]
source /opt/signoff/sdc.tcl
