source flow/scripts/setup.tcl

# Each round reads one database and its SPEF and writes the next, so that
# a second round sees the wires that the first one added.
set source $::env(REPAIR_FROM)
set target $::env(REPAIR_TO)
read_db $build/$source.odb
set ::flow_scan_free 1
set ::clock_tree_built 1
read_constraints $sdc
source flow/scripts/rc.tcl
set_routing_layers -signal $signal_layers -clock $signal_layers
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# PARASITICS
# Extracted in a session of their own (flow/scripts/report.tcl), because
# extraction here would drop the router's patches from the database.
read_spef -corner slow $build/${source}_slow.spef
read_spef -corner fast $build/${source}_fast.spef
report_worst_slack -max
report_worst_slack -min

# REPAIR
# Fill comes out first to make room and goes back at the end. Only new
# cells and the cells that legalization moves lose their wires.
remove_fillers
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [$inst getLocation]
}
global_route -start_incremental

# CLOCK BALANCE
# One round of pads on the extracted tree, as in the global route stage.
source flow/scripts/balance.tcl
report_core_clk "extracted"
pad_early_leaves 0.30 sg13g2_buf_2 clock_pad

repair_design -slew_margin 10 -cap_margin 10

# LONG NETS
# A net between the channels detours round a macro row, up to 2 mm for
# 300 um of distance, which the repair cannot buffer from the routes
# (RSZ-0075). Every such net whose driver slews over 1 ns at slow gets a
# strong buffer at the driver's pin. So does every pin over its
# capacitance limit, which the repair leaves alone where an SRAM output
# drives a read flop placed far from it.
set long_pins {}
foreach pin [get_pins -hierarchical -filter "direction == output" *] {
    if {[get_property $pin slew_max] > 1.0 && ![sta::is_clock $pin]} {
        lappend long_pins $pin
    }
}
utl::teeStringBegin
report_check_types -violators -max_capacitance
set capacitance_report [utl::teeStringEnd]
foreach line [split $capacitance_report "\n"] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
        set pin [get_pins -quiet $name]
        if {[llength $pin] != 1} {
            utl::error FLW 31 "capacitance report names $name, which is not one pin"
        }
        if {$pin ni $long_pins} {
            lappend long_pins $pin
        }
    }
}
set count 0
foreach pin $long_pins {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    set net [get_nets -of_objects $pin]
    puts "long net [get_full_name $net] from [get_full_name $pin], slew [get_property $pin slew_max]"
    insert_buffer -net $net -buffer_cell sg13g2_buf_8 -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name long_buffer_$count -net_name long_net_$count
    incr count
}
puts "buffered $count long nets"
repair_timing -hold -hold_margin 0.05

# The setup repair can stop on a net whose routes it cannot rebuild
# (RSZ-0074). What it changed until then stays, and the flow goes on.
if {[catch {repair_timing -setup -repair_tns 100 -max_passes 5} message]} {
    puts "setup repair stopped: $message"
}

# WIRES TO REBUILD
detailed_placement
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [$inst getLocation]} continue
    foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}

# A net that the diodes of the last route did not mend is routed afresh.
set antenna_report $build/${source}_antennas.rpt
if {[file exists $antenna_report]} {
    set file [open $antenna_report]
    foreach line [split [read $file] "\n"] {
        if {[regexp {^Net: (\S+)} $line -> name]} {
            dict set touched $name [$block findNet $name]
        }
    }
    close $file
}
puts "rerouting [dict size $touched] nets"
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -congestion_report_file $build/${target}_congestion.rpt

# DETAILED ROUTE
set route_args [list -output_drc $build/${target}_drc.rpt -or_seed 42 -verbose 1]
detailed_route {*}$route_args
set rounds 0
while {[check_antennas] && $rounds < 3} {
    repair_antennas sg13g2_antennanp -ratio_margin 20
    detailed_route {*}$route_args
    incr rounds
}
check_antennas -report_file $build/${target}_antennas.rpt

# FILL
# Plain fill only, because the decap cells break Metal1 spacing (M1.b).
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect
check_supplies

# OUTPUTS
report_design_area
write_db $build/$target.odb
write_def $build/$target.def
write_verilog $build/$target.v
