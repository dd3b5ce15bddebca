source flow/scripts/setup.tcl
read_db $build/3_2_chains.odb
set ::flow_scan_free 1
read_constraints $sdc
source flow/scripts/query.tcl
source flow/scripts/rc.tcl
set_routing_layers -signal $signal_layers -clock $signal_layers
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# SRAM READ FLOPS
# Each wrapper registers its macro's read data. Every such flop moves to
# its own output pin, in a strip along the macro's pin edge beyond the
# halo, and legalization then moves it a few sites at most. Placed freely,
# one flop stood 280 um from its pin and broke the pin's capacitance limit.
# As regions in the placer, these thin strips made it diverge (GPL-0305).
set block [ord::get_db_block]
set halo 10.0
set strip 20.0
set moved 0
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set wrapper [join [lrange [split [$macro getName] .] 0 end-1] .]
    lassign [box_of $macro] x0 y0 x1 y1
    lassign [[$macro findITerm "A_DOUT\[0\]"] getAvgXY] - - pin_y
    if {[ord::dbu_to_microns $pin_y] < ($y0 + $y1) / 2} {
        set low [expr {$y0 - $halo - $strip}]
        set high [expr {$y0 - $halo}]
    } else {
        set low [expr {$y1 + $halo}]
        set high [expr {$y1 + $halo + $strip}]
    }
    foreach flop [flops $wrapper rdata] {
        foreach iterm [[[$flop findITerm D] getNet] getITerms] {
            if {[$iterm getInst] eq $macro} {
                lassign [$iterm getAvgXY] - pin_x
                set x [expr {min(max([ord::dbu_to_microns $pin_x], $x0), $x1 - [width $flop])}]
                $flop setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu [expr {($low + $high) / 2}]]
                incr moved
            }
        }
    }
}
puts "$moved SRAM read flops moved to their pins"
detailed_placement
estimate_parasitics -placement

# PORT BUFFERS
# Every switching port gets a buffer of its own. buffer_ports skips an input
# under case analysis, so test_mode gets one by hand.
buffer_ports -inputs -outputs
insert_buffer -net test_mode -buffer_cell sg13g2_buf_2 -buffer_name test_mode_buffer -net_name test_mode_buffered

# REPAIR
# Long wires get a buffer every 400 um, since the write bus and the read
# gather span the banks and the SRAM inputs allow only 0.6 ns of slew.
repair_design -max_wire_length 400 -slew_margin 10 -cap_margin 10
repair_timing -setup -repair_tns 100 -max_passes 10

# SRAM PIN DIODES
# After the buffers, so that each diode stands on the net that reaches
# its pin (flow/scripts/diodes.tcl).
source flow/scripts/diodes.tcl
guard_sram_pins

# LEGALIZE
detailed_placement
check_placement -verbose
check_macros
global_connect
check_supplies
check_power_grid -net VDD
check_power_grid -net VSS
check_constraints
estimate_parasitics -placement

# SUMMARY
# In the flow's view, with scan_en free; flow/scripts/report.tcl times the
# database as sign-off sets the modes.
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_design_area

write_db $build/3_3_place.odb
