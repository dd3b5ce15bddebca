# LIBRARIES
# Both corners are loaded in every stage: slow for setup, fast for hold.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set srams {
    RM_IHPSG13_1P_512x64_c2_bm_bist
    RM_IHPSG13_1P_256x64_c2_bm_bist
    RM_IHPSG13_1P_512x32_c2_bm_bist
    RM_IHPSG13_1P_512x16_c2_bm_bist
}

define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach sram $srams {
    read_liberty -corner slow $sram_dir/lib/${sram}_slow_1p08V_125C.lib
    read_liberty -corner fast $sram_dir/lib/${sram}_fast_1p32V_m55C.lib
}

# BUILD
set build $::env(BUILD_DIR)
set sdc $::env(SDC)

# CONSTRAINTS
# A constraint that names nothing stops the stage, and so does any finding
# of check_setup (unconstrained endpoints, unclocked registers, loops).
proc read_constraints {file} {
    utl::teeStringBegin
    read_sdc $file
    set log [utl::teeStringEnd]
    if {[regexp {\[WARNING STA-[0-9]+\][^\n]*not found} $log found]} {
        utl::error FLW 1 "$file: $found"
    }
}

proc check_constraints {} {
    utl::teeStringBegin
    check_setup -verbose
    set log [utl::teeStringEnd]
    if {[string trim $log] ne ""} {
        utl::error FLW 2 "check_setup is not clean"
    }
}

# ROUTING LAYERS
# Signals and clocks route on Metal2 to Metal5, within the Metal1 to Metal5
# that the block may use: Metal1 holds the cells' pins and rails, TopMetal1
# the grid, and TopMetal2 belongs to the chip.
set signal_layers Metal2-Metal5

# GLOBAL ROUTE LAYERS
# Metal2 is kept light because it holds most pin access and crowding it
# slows detailed routing; Metal3 carries the channel buses. The placement
# and tree stages time their repair on global routes with the same
# adjustments.
proc adjust_route_layers {} {
    set_global_routing_layer_adjustment Metal2 0.65
    set_global_routing_layer_adjustment Metal3 0.5
    set_global_routing_layer_adjustment Metal4-Metal5 0.15
}

# SUPPLIES
# Every supply pin of every instance must be on a supply net.
proc check_supplies {} {
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                if {[incr open] <= 5} {
                    puts "[$inst getName]/[[$iterm getMTerm] getName] is on no net"
                }
            }
        }
    }
    if {$open} {
        utl::error FLW 3 "$open supply pins are on no net"
    }
}
