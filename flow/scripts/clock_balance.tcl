source flow/scripts/setup.tcl
read_db $build/4_1_cts.odb
set ::flow_scan_free 1
set ::clock_tree_built 1
read_constraints $sdc
source flow/scripts/query.tcl
source flow/scripts/rc_clock.tcl
set_routing_layers -signal $signal_layers -clock $signal_layers
adjust_route_layers

# CLOCK BALANCE
# A stage of its own, timed on global routes with layer capacitance fitted
# to the extracted clock nets of run release_rebuild. The platform's
# values put Metal5 at 0.086 fF/um against 0.18 extracted, and the long
# trunk nets run on Metal5, so the trees that hang on them read early. In
# that run the balance stage read 0.30 ns of core_clk skew, a fresh global
# route of the same database with the same values read 0.53 ns, and the
# extraction of the routed database 0.77 ns. With the fitted values a
# sink's arrival misses the extracted one by 0.048 ns (one sigma), against
# 0.063 with the platform's.
#
# Every round routes the whole design again, because the incremental
# routes of the pads left the timer with a tree 0.2 ns narrower than a
# full route gave. The earlier trunk is padded until the medians of the
# two trees lie within 0.05 ns, then up to six rounds bring every leaf
# group within 0.25 ns of the latest sink of its clock, which leaves
# room for the sigma above under the 0.5 ns that the tree must meet once
# extracted.
source flow/scripts/balance.tcl

proc route_and_estimate {} {
    global_route -congestion_iterations 50 -allow_congestion
    estimate_parasitics -global_routing
}

pin_access
route_and_estimate
report_core_clk "global route"

# TREE SLEW
# The tree stage held every tree net to 0.20 ns at slow on the placement
# estimate, by stronger drivers. On global routes, with the fitted clock
# capacitance, a net over 0.22 ns gets a stronger driver, or is cut,
# before anything is balanced.
source flow/scripts/leaves.tcl
source flow/scripts/clock_slew.tcl
report_clock_slews "global route" 0.25
for {set round 1} {$round <= 3} {incr round} {
    if {[repair_clock_slews 0.22 clock_slew] == 0} break
    detailed_placement
    route_and_estimate
}
report_clock_slews "tree repaired, global route" 0.25
for {set round 1} {$round <= 6} {incr round} {
    set padded [pad_early_trunk 0.05 sg13g2_buf_8 trunk_pad]
    if {$padded == 0} break
    detailed_placement
    route_and_estimate
}
report_core_clk "trunks balanced"
# The target starts at the latest sink of this route and drops to each
# later round's latest sink when that is earlier, so that one route's
# detour does not hold it. In run release11 a held target took 1,690
# more pads than run gating2 on the same tree. It never rises, so a sink
# made later by a pad does not start the balance again.
foreach {clock prefix} {core_clk clock_pad utp_clk utp_pad} {
    set target [clock_latest $clock]
    for {set round 1} {$round <= 6} {incr round} {
        set target [expr {min($target, [clock_latest $clock])}]
        set padded [pad_early_leaves $clock 0.25 sg13g2_buf_2 $prefix $target]
        if {$padded == 0} break
        detailed_placement
        route_and_estimate
        report_clock $clock "balance round $round"
    }
}
report_core_clk "balanced"
report_clock_slews "balanced, global route" 0.25
check_placement -verbose

write_db $build/4_2_balance.odb
