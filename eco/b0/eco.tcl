source flow/scripts/setup.tcl
source flow/scripts/query.tcl

# A0 DATABASE
# The start folder holds the routed A0 and the corner SPEFs that
# flow/scripts/report.tcl wrote beside it. The constraints are read after
# the parasitics, so that the port delays count from the extracted mean
# clock arrival.
set start $::env(START_DIR)
read_db $start/final.odb
foreach corner {slow fast} {
    read_spef -corner $corner $start/final_$corner.spef
}
set ::flow_scan_free 1
set ::clock_tree_built 1
read_constraints $sdc
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $signal_layers
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

set block [ord::get_db_block]
set lookup_inputs [get_ports -filter "direction == input" lkp_*]
set lookup_outputs [get_ports -filter "direction == output" lkp_*]
set frame_inputs [get_ports -filter "direction == input" frm_*]
set frame_outputs [get_ports -filter "direction == output" frm_*]

# PORT TIMING
# Worst setup slack at slow and hold slack at fast of each port group.
proc worst {args} {
    set path [find_timing_paths {*}$args]
    if {[llength $path] != 1} {
        utl::error FLW 50 "no timed path for $args"
    }
    return [get_property $path slack]
}
proc report_ports {stage} {
    global lookup_inputs lookup_outputs frame_inputs frame_outputs
    puts [format "%-28s %10s %10s" "ports, $stage" "setup" "hold"]
    foreach {name selection} [list \
        "lookup inputs"  [list -from $lookup_inputs] \
        "lookup outputs" [list -to $lookup_outputs] \
        "frame inputs"   [list -from $frame_inputs] \
        "frame outputs"  [list -to $frame_outputs]] {
        puts [format "%-28s %10.3f %10.3f" $name \
            [worst {*}$selection -path_delay max -scenes slow] \
            [worst {*}$selection -path_delay min -scenes fast]]
    }
}
report_ports "A0 pins"
report_worst_slack -max
report_worst_slack -min

# SNAPSHOT
# Every instance's cell and place before the change, to find what the
# change touched.
proc snapshot {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $cells
}
set before [snapshot]

remove_fillers
global_route -start_incremental

# LOOKUP PINS
# Bus order from south to north, in the port order of the RTL.
set buses {lkp_req_valid lkp_req_mac lkp_req_ready lkp_rsp_valid lkp_rsp_hit lkp_rsp_vc}
set keyed {}
foreach name [port_names lkp_*] {
    regexp {^([^\[]+)(\[([0-9]+)\])?$} $name -> bus - bit
    lappend keyed [list [lsearch $buses $bus] [expr {$bit eq "" ? 0 : $bit}] $name]
}
set pins {}
foreach key [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    if {[lindex $key 0] >= 0} {
        lappend pins [lindex $key 2]
    }
}
if {[llength $pins] != [llength [get_ports lkp_*]]} {
    utl::error FLW 51 "[llength $pins] of [llength [get_ports lkp_*]] lookup ports in bus order"
}

# Layer, size and pitch are those of the west edge, which the pin placer
# filled two tracks apart.
set die [$block getDieArea]
foreach bterm [$block getBTerms] {
    if {[[$bterm getBBox] xMin] == [$die xMin]} {
        set west_pin [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
        break
    }
}
set pin_layer [$west_pin getTechLayer]
set pin_depth [ord::dbu_to_microns [$west_pin getDX]]
set pin_width [ord::dbu_to_microns [$west_pin getDY]]
lassign [[$block findTrackGrid $pin_layer] getGridPatternY 0] track_origin track_count track_step
set pitch [expr {2 * $track_step}]

# The pins stand on the east edge, centred on the lookup registers and
# within the gap between the two MAC ways.
set registers {}
foreach path [find_timing_paths -from $lookup_inputs -path_delay max -scenes slow -group_path_count 1000 -endpoint_path_count 1] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects [get_property $path endpoint]]]
    dict set registers [$inst getName] $inst
}
foreach path [find_timing_paths -to $lookup_outputs -path_delay max -scenes slow -group_path_count 1000 -endpoint_path_count 1] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects [get_property $path startpoint]]]
    dict set registers [$inst getName] $inst
}
set sum 0
dict for {name inst} $registers {
    incr sum [lindex [$inst getLocation] 1]
}
set centre [expr {$sum / [dict size $registers]}]
set way0 [[macro u_mac_way0] getBBox]
set way1 [[macro u_mac_way1] getBBox]
set clear [ord::microns_to_dbu 10.0]
set gap_low [expr {min([$way0 yMax], [$way1 yMax]) + $clear}]
set gap_high [expr {max([$way0 yMin], [$way1 yMin]) - $clear}]
set span [expr {([llength $pins] - 1) * $pitch}]
set first [expr {max($gap_low, min($gap_high - $span, $centre - $span / 2))}]
set first [expr {$track_origin + (($first - $track_origin + $track_step - 1) / $track_step) * $track_step}]
puts "[dict size $registers] lookup registers, mean y [ord::dbu_to_microns $centre] um; pins from y [ord::dbu_to_microns $first] um at [ord::dbu_to_microns $pitch] um"

set old_pins {}
set x [expr {[ord::dbu_to_microns [$die xMax]] - $pin_depth / 2}]
set y $first
foreach name $pins {
    dict set old_pins $name [[$block findBTerm $name] getBBox]
    place_pin -pin_name $name -layer [$pin_layer getName] -location [list $x [ord::dbu_to_microns $y]] \
        -pin_size [list $pin_depth $pin_width] -placed_status
    incr y $pitch
}

# PORT CELLS
# A chain of buffers and delay cells runs from each pin towards its
# register. Its cells from the pin up to the first one that lies nearer
# the register than the old pin are the port's own buffer and hold cells,
# and they move to the new pin.
proc is_diode {inst} { expr {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} }
proc is_buffer {inst} {
    set cell [lindex [get_lib_cells -quiet [[$inst getMaster] getName]] 0]
    expr {$cell ne "" && [get_property $cell is_buffer]}
}
proc signal_pins {net direction} {
    set found {}
    foreach pin [$net getITerms] {
        if {![is_diode [$pin getInst]] && [$pin getIoType] eq $direction} {
            lappend found $pin
        }
    }
    return $found
}
proc distance {inst box} {
    lassign [$inst getLocation] x y
    expr {abs($x - ([$box xMin] + [$box xMax]) / 2) + abs($y - ([$box yMin] + [$box yMax]) / 2)}
}
proc port_chain {bterm} {
    set net [$bterm getNet]
    set chain {}
    while 1 {
        if {[$bterm getIoType] eq "INPUT"} {
            set next [signal_pins $net INPUT]
            if {[llength $next] != 1} break
            set inst [[lindex $next 0] getInst]
            if {![is_buffer $inst]} break
            set net [[lindex [signal_pins_of $inst OUTPUT] 0] getNet]
        } else {
            set driver [signal_pins $net OUTPUT]
            if {[llength $driver] != 1 || [llength [signal_pins $net INPUT]] + [llength [$net getBTerms]] != 1} break
            set inst [[lindex $driver 0] getInst]
            if {![is_buffer $inst]} break
            set net [[lindex [signal_pins_of $inst INPUT] 0] getNet]
        }
        lappend chain $inst
    }
    if {[$bterm getIoType] eq "INPUT"} {
        set far [signal_pins $net INPUT]
    } else {
        set far [signal_pins $net OUTPUT]
    }
    return [list $chain [[lindex $far 0] getInst]]
}
proc signal_pins_of {inst direction} {
    set found {}
    foreach pin [$inst getITerms] {
        if {[[$pin getMTerm] getSigType] eq "SIGNAL" && [$pin getIoType] eq $direction && [$pin getNet] ne "NULL"} {
            lappend found $pin
        }
    }
    return $found
}

set core [$block getCoreArea]
set moved {}
set touched_nets {}
foreach name $pins {
    set bterm [$block findBTerm $name]
    dict set touched_nets [[$bterm getNet] getName] [$bterm getNet]
    lassign [port_chain $bterm] chain far
    set old [dict get $old_pins $name]
    set new [$bterm getBBox]
    set report {}
    set moving 1
    foreach inst $chain {
        set moving [expr {$moving && [distance $inst $old] < [distance $inst [$far getBBox]]}]
        if {$moving} {
            set width [[$inst getMaster] getWidth]
            $inst setLocation [expr {[$core xMax] - $width}] [$new yMin]
            lappend moved $inst
            lappend report "[$inst getName] moved"
        } else {
            lappend report "[$inst getName] stays"
        }
    }
    puts "$name: [join $report {, }], register [$far getName]"
}

# A diode on the net of a moved cell goes with that cell, to guard the
# same gate at its new place. Removing it instead left the antenna repair
# with a stale instance, and it crashed.
set diodes {}
foreach inst $moved {
    foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        dict set touched_nets [$net getName] $net
        foreach other [$net getITerms] {
            set diode [$other getInst]
            if {[is_diode $diode] && [lsearch $diodes $diode] < 0} {
                $diode setLocation {*}[$inst getLocation]
                lappend diodes $diode
            }
        }
    }
}
lappend moved {*}$diodes
puts "moved [expr {[llength $moved] - [llength $diodes]}] port cells and [llength $diodes] diodes"

# REPAIR ON THE LOOKUP NETS
# Every other net and every instance but the port cells is held with
# dont_touch, so that the repair buffers and sizes only the lookup nets.
# The flags are saved in the database, so each gets its A0 value back.
set free_cells {}
set lookup_nets $touched_nets
foreach name $pins {
    foreach inst [lindex [port_chain [$block findBTerm $name]] 0] {
        dict set free_cells [$inst getName] 1
        foreach pin [signal_pins_of $inst OUTPUT] {
            dict set lookup_nets [[$pin getNet] getName] 1
        }
    }
}
set held {}
foreach object [concat [$block getNets] [$block getInsts]] {
    dict set held $object [$object isDoNotTouch]
}
foreach net [$block getNets] {
    $net setDoNotTouch [expr {![dict exists $lookup_nets [$net getName]]}]
}
foreach inst [$block getInsts] {
    $inst setDoNotTouch [expr {![dict exists $free_cells [$inst getName]]}]
}
estimate_parasitics -placement
report_ports "moved, placement estimate"
repair_design -slew_margin 10 -cap_margin 10
dict for {object flag} $held {
    $object setDoNotTouch $flag
}

# SRAM PIN DIODES
# A diode that an SRAM pin lacks after the change is added and placed
# with the moved cells (flow/scripts/diodes.tcl).
source flow/scripts/diodes.tcl
set new_diodes [guard_sram_pins]
lappend moved {*}$new_diodes

# LEGALIZATION
# Only the moved, resized and added cells are placed. Every other cell is
# LOCKED for the placer and gets its own status back after it.
set after [snapshot]
set changed {}
set added {}
set resized {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[is_diode $inst] && ![dict exists $before $name]} continue
    if {![dict exists $before $name]} {
        lappend added $name
        dict set changed $name $inst
    } elseif {[lindex [dict get $before $name] 0] ne [lindex [dict get $after $name] 0]} {
        lappend resized $name
        dict set changed $name $inst
    }
}
foreach inst $moved {
    dict set changed [$inst getName] $inst
}
set status {}
foreach inst [$block getInsts] {
    if {![dict exists $changed [$inst getName]]} {
        dict set status [$inst getName] [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
dict for {name placement} $status {
    [$block findInst $name] setPlacementStatus $placement
}
check_placement -verbose

# WIRES TO REBUILD
# Every net on a changed cell, and every lookup pin's net, is routed again.
dict for {name inst} $changed {
    foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched_nets [$net getName] $net
        }
    }
}
dict for {name net} $touched_nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "ECO: [llength $added] cells added, [llength $resized] resized, [llength $moved] moved ([llength $diodes] of them diodes, [llength $new_diodes] new SRAM pin diodes), [dict size $touched_nets] nets rerouted"
puts "added: [lsort -dictionary $added]"
puts "resized: [lsort -dictionary $resized]"
puts "moved: [lsort -dictionary [lmap inst $moved {$inst getName}]]"
puts "rerouted: [lsort -dictionary [dict keys $touched_nets]]"
global_route -end_incremental -congestion_report_file $build/eco_congestion.rpt

# GLOBAL ROUTE TIMING
# The port paths are judged on global routes before the detailed route.
# Every net is estimated here, the unchanged ones too, so only the port
# groups are compared with the extracted figures above.
estimate_parasitics -global_routing
report_ports "B0 pins, global route"

# DETAILED ROUTE
set route_args [list -output_drc $build/eco_drc.rpt -or_seed 42 -verbose 1]
detailed_route {*}$route_args
set rounds 0
while {[check_antennas] && $rounds < 3} {
    repair_antennas sg13g2_antennanp -ratio_margin 20
    detailed_route {*}$route_args
    incr rounds
}
check_antennas -report_file $build/eco_antennas.rpt

# FILL
filler_placement {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect
check_supplies

# OUTPUTS
report_design_area
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
write_verilog -include_pwr_gnd -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $build/final_pg.v
