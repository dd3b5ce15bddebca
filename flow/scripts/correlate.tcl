# Usage: DB=build/kakapo_iwu/5_2_route.odb STAGE=route OUT=... openroad -exit flow/scripts/correlate.tcl
# Setup slack at slow of every endpoint that misses by less than 2 ns more
# than the worst, on one stage's database: the placement estimate at
# placement, fresh global routes at global route, and the stage's own
# slow-corner SPEF once routed.
source flow/scripts/setup.tcl
read_db $::env(DB)
set block [ord::get_db_block]
set ::clock_tree_built [expr {[$block findInst core_clk_north] ne "NULL"}]
read_constraints $sdc
source flow/scripts/rc.tcl
set_routing_layers -signal $signal_layers -clock $signal_layers

switch $::env(STAGE) {
    place {
        estimate_parasitics -placement
    }
    grt {
        adjust_route_layers
        global_route -congestion_iterations 30 -allow_congestion
        estimate_parasitics -global_routing
    }
    route {
        read_spef -corner slow [file rootname $::env(DB)]_slow.spef
    }
    default {
        utl::error FLW 50 "unknown stage $::env(STAGE)"
    }
}

# LOOP AND WORST ENDPOINTS
set out [open $::env(OUT) w]
foreach path_end [find_timing_paths -path_delay max -scenes slow -sort_by_slack -group_path_count 2000 -endpoint_path_count 1] {
    set pin [get_full_name [get_property $path_end endpoint]]
    puts $out [format "%s %.3f %s" $::env(STAGE) [get_property $path_end slack] $pin]
}
close $out
report_worst_slack -max
