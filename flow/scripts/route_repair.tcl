source flow/scripts/setup.tcl

# Each round reads one database and its SPEF and writes the next, so that
# a second round sees the wires that the first one added.
set source $::env(REPAIR_FROM)
set target $::env(REPAIR_TO)
read_db $build/$source.odb
set ::flow_scan_free 1
set ::clock_tree_built 1
read_constraints $sdc
source flow/scripts/query.tcl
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

# SLEW VIOLATORS
# Read before any repair: repair_design estimates afresh the nets that it
# visits, and afterwards the timer no longer sees their extracted slew.
# In the closure2 trials it visited the three nets over their pins' limit,
# changed nothing and left them.
utl::teeStringBegin
report_check_types -violators -max_slew
set slew_report [utl::teeStringEnd]

# REPAIR
# Fill comes out first to make room and goes back at the end. Only new
# cells and the cells that legalization moves lose their wires.
remove_fillers
set block [ord::get_db_block]
set before {}
set before_master {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [$inst getLocation]
    dict set before_master [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental

# TRUNKS ON THE EXTRACTED TREE
# The balance stage pads the earlier trunk on global-route estimates with
# the platform's layer values. In the closure2 trials the extracted north
# tree then ran later than the south one, and its latest sink passed the
# 3.0 ns insertion limit. While one tree's median sink runs more than
# 0.06 ns (half a pad) after the other's, the pad of that tree's trunk
# next to its trunk buffer is taken out again, and its input net is
# rerouted. The leaf pads below then balance the rest.
source flow/scripts/balance.tcl
set ::trunk_nets {}

proc trunk_members {trunk} {
    set members [dict create]
    set todo [list [[[ord::get_db_block] findInst $trunk] findITerm X]]
    while {[llength $todo] > 0} {
        set todo [lassign $todo output]
        set net [$output getNet]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set next [[$iterm getInst] findITerm X]
            if {$next eq "NULL"} {
                set next [[$iterm getInst] findITerm GCLK]
            }
            if {$next ne "NULL"} {
                dict set members [[$iterm getInst] getName] 1
                lappend todo $next
            }
        }
    }
    return $members
}

proc trunk_medians {} {
    set north [trunk_members core_clk_north]
    set south [trunk_members core_clk_south]
    set north_arrivals {}
    set south_arrivals {}
    foreach pin [core_clk_sinks] {
        set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {[llength $driver] != 1} continue
        set name [get_full_name [get_cells -of_objects $driver]]
        if {[dict exists $north $name]} {
            lappend north_arrivals [get_property $pin arrival_max_rise]
        } elseif {[dict exists $south $name]} {
            lappend south_arrivals [get_property $pin arrival_max_rise]
        }
    }
    list [median $north_arrivals] [median $south_arrivals]
}

# The pad that drives the trunk buffer, if another pad drives that pad.
# The first pad, on the root's long net, stays: without it the net would
# need new parasitics before the next median is read, and the pad-to-pad
# nets are about 12 um, so their parasitics stand as they are.
proc trunk_driver {inst} {
    foreach iterm [[[$inst findITerm A] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc trunk_last_pad {trunk} {
    set pad [trunk_driver [[ord::get_db_block] findInst $trunk]]
    if {$pad eq "" || ![string match trunk_pad_* [$pad getName]]} {
        return ""
    }
    set before [trunk_driver $pad]
    if {$before eq "" || ![string match trunk_pad_* [$before getName]]} {
        return ""
    }
    return $pad
}

proc remove_trunk_pad {pad} {
    set input [[$pad findITerm A] getNet]
    set output [[$pad findITerm X] getNet]
    set loads {}
    foreach iterm [$output getITerms] {
        if {![$iterm isOutputSignal]} { lappend loads $iterm }
    }
    puts "trunk pad [$pad getName] taken out, [llength $loads] load(s) moved to [$input getName]"
    odb::dbInst_destroy $pad
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $input
    }
    odb::dbNet_destroy $output
    lappend ::trunk_nets [$input getName]
}

for {set round 0} {$round < 4} {incr round} {
    lassign [trunk_medians] north_median south_median
    puts [format "trunk medians: north %.3f ns, south %.3f ns" $north_median $south_median]
    if {$north_median - $south_median > 0.06} {
        set later core_clk_north
    } elseif {$south_median - $north_median > 0.06} {
        set later core_clk_south
    } else {
        break
    }
    set pad [trunk_last_pad $later]
    if {$pad eq ""} break
    remove_trunk_pad $pad
}

# CLOCK BALANCE
# The balance stage has brought each tree within 0.25 ns on global
# routes. Here only a leaf group more than 0.40 ns ahead of the latest
# extracted sink gets a pad, so that the skew keeps 0.1 ns of margin to
# the 0.5 ns that we hold, and the repair stays a touch-up: with 1.0's
# window of 0.30 ns it padded 828 of 934 leaf groups in run release.
report_core_clk "extracted"
pad_early_leaves core_clk 0.40 sg13g2_buf_2 clock_pad
pad_early_leaves utp_clk 0.40 sg13g2_buf_2 utp_pad

# CLOCK SLEW
# The repair below leaves clock nets alone, so a tree net over 0.23 ns at
# slow once extracted gets a stronger driver here, or a second buffer
# where its driver is already the strongest. 0.23 ns at slow is sign-off's
# 150 ps at typical at the flops' clock pins.
source flow/scripts/leaves.tcl
source flow/scripts/clock_slew.tcl
report_clock_slews "extracted" 0.25
repair_clock_slews 0.23 clock_mend

repair_design -slew_margin 10 -cap_margin 10

# LONG NETS
# A net between the channels detours round a macro row, up to 2 mm for
# 300 um of distance, which the repair cannot buffer from the routes
# (RSZ-0075). Every such net whose driver slews over 1 ns at slow gets a
# strong buffer at the driver's pin. So does every pin over its
# capacitance limit, which the repair leaves alone where an SRAM output
# drives a read flop placed far from it. So does the driver of every net
# that slews over a pin's limit once extracted: in the closure2 trials
# single inverters drove the write data of a MAC way 230 um to its pins,
# which the resizer left at 0.69 ns against the SRAM's 0.595 ns.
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
foreach line [split $slew_report "\n"] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
        set pin [get_pins -quiet $name]
        if {[llength $pin] != 1} {
            utl::error FLW 32 "slew report names $name, which is not one pin"
        }
        if {[sta::is_clock $pin]} continue
        set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {[llength $driver] != 1} {
            puts "slew at $name: its net has no driver pin to buffer"
            continue
        }
        if {$driver ni $long_pins} {
            lappend long_pins $driver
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
# Hold aims 0.08 ns over zero: in the closure2 trials an aim of 0.05 ns in
# both rounds ended at +0.018 ns at sign-off, after the second round's
# rerouting.
repair_timing -hold -hold_margin 0.08

# The setup repair aims at the margin of +0.25 ns that the specification
# asks at the final layout; the extracted parasitics make that aim
# reliable. It can stop on a net whose routes it cannot rebuild
# (RSZ-0074). What it changed until then stays, and the flow goes on.
if {[catch {repair_timing -setup -setup_margin 0.25 -repair_tns 100 -max_passes 5} message]} {
    puts "setup repair stopped: $message"
}

# SRAM PIN DIODES
# A pin whose diode the repair put behind a new buffer gets one again; a
# new diode is a new cell, legalized and routed below.
source flow/scripts/diodes.tcl
guard_sram_pins

# LEGALIZATION
# Only the cells that the repair added or resized are legalized: every
# other placed cell is locked around detailed_placement and placed again
# after it. Unlocked, legalization moved 475 routed neighbours of the new
# and resized cells (median 3.8 um) on run release11, more cells than the
# repair itself changed, and each lost its wires.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {![dict exists $before $name]} continue
    if {[dict get $before_master $name] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
puts "legalized with [llength $locked] cells locked"

# CHANGE COUNT
# Added, resized and moved standard cells against the standard cells of
# the routed database, fill, diodes and spares aside.
set base 0
foreach name [dict keys $before] {
    if {[regexp {^(FILLER_|spare_)} $name] || [string match sg13g2_fill_* [dict get $before_master $name]] ||
        [dict get $before_master $name] eq "sg13g2_antennanp" || [string match RM_IHPSG13_* [dict get $before_master $name]]} continue
    incr base
}
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [is_spare $inst] || $master eq "sg13g2_antennanp" || [string match sg13g2_fill_* $master]} continue
    if {![dict exists $before $name]} {
        incr added
    } elseif {[dict get $before_master $name] ne $master} {
        incr resized
    } elseif {[dict get $before $name] ne [$inst getLocation]} {
        incr moved
    }
}
set changed [expr {$added + $resized + $moved}]
puts [format "repair change: %d added, %d resized, %d moved, %d of %d standard cells (%.2f%%, limit 1%%)" \
    $added $resized $moved $changed $base [expr {100.0 * $changed / $base}]]

# WIRES TO REBUILD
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

# So is a trunk net that lost a pad, unless a later removal took it too.
foreach name $::trunk_nets {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        dict set touched $name $net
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
# Decap cells first, plain fill in the gaps of one or two sites. Placed
# after routing on the release 1.1 database they broke no Metal1 spacing
# (M1.b) and LVS passed (run record Decap cells as fill after routing).
filler_placement {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect
check_supplies

# OUTPUTS
report_design_area
write_db $build/$target.odb
write_def $build/$target.def
write_verilog $build/$target.v
