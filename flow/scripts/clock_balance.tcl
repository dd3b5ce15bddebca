source flow/scripts/setup.tcl
read_db $build/4_1_cts.odb
set ::flow_scan_free 1
set ::clock_tree_built 1
read_constraints $sdc
source flow/scripts/query.tcl
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $signal_layers
adjust_route_layers

# CLOCK BALANCE
# A stage of its own, timed with the platform's layer capacitance. On run
# 4 that gave the tree 2.07 ns of insertion against 2.17 ns extracted,
# while the values fitted to the dense signal buses read the tree about
# 15% late and padded nearly every leaf. In the routing stage's session,
# a change of layer values between balance and repair stopped the
# resizer (EST-0104).
#
# The earlier trunk is padded until the medians of the two trees lie
# within 0.05 ns, then up to four rounds, each rerouting the pads it
# adds, bring every leaf group within 0.30 ns of the latest core_clk sink.
source flow/scripts/balance.tcl
pin_access
global_route -congestion_iterations 50 -allow_congestion
estimate_parasitics -global_routing
report_core_clk "global route"
for {set round 1} {$round <= 6} {incr round} {
    global_route -start_incremental
    set padded [pad_early_trunk 0.05 sg13g2_buf_8 trunk_pad]
    if {$padded} {
        detailed_placement
    }
    global_route -end_incremental
    if {$padded == 0} break
    estimate_parasitics -global_routing
}
report_core_clk "trunks balanced"
foreach {clock prefix} {core_clk clock_pad utp_clk utp_pad} {
    set target [clock_latest $clock]
    for {set round 1} {$round <= 4} {incr round} {
        global_route -start_incremental
        set padded [pad_early_leaves $clock 0.30 sg13g2_buf_2 $prefix $target]
        if {$padded} {
            detailed_placement
        }
        global_route -end_incremental
        if {$padded == 0} break
        estimate_parasitics -global_routing
        report_clock $clock "balance round $round"
    }
}
check_placement -verbose

write_db $build/4_2_balance.odb
