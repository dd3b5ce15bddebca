source flow/scripts/setup.tcl
read_db $build/5_1_grt.odb
set ::flow_scan_free 1
set ::clock_tree_built 1
read_constraints $sdc
source flow/scripts/rc.tcl
set_routing_layers -signal $signal_layers -clock $signal_layers

# DETAILED ROUTE
# The layers come from set_routing_layers. The seed is fixed so that a
# rerun gives the same wires.
set route_args [list -output_drc $build/5_2_drt_drc.rpt -or_seed 42 -verbose 1]
detailed_route {*}$route_args

# ANTENNAS
# Each repair places diodes and routes again, at most three times.
set rounds 0
while {[check_antennas] && $rounds < 3} {
    repair_antennas sg13g2_antennanp -ratio_margin 20
    detailed_route {*}$route_args
    incr rounds
}
check_antennas -report_file $build/5_2_route_antennas.rpt

# OUTPUT
# Timing is repaired on extracted parasitics in flow/scripts/route_repair.tcl,
# which also places the fill.
write_db $build/5_2_route.odb
