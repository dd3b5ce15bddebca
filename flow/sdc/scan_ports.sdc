# SCAN PORT CLOCKS
# A scan input counts from the clock of the first flop on its chain, and a
# scan output from the clock of the last, since chains that hold UTOPIA
# flops start (and may end) in that domain. The walk passes port buffers.
# Before the chains are stitched the ports meet no flop and count from
# core_clk.
proc scan_flop_clock {cell} {
    set clock_pin [get_pins -quiet -of_objects $cell -filter "name == CLK"]
    if {$clock_pin eq ""} { return "" }
    foreach clock [get_property $clock_pin clocks] {
        return [get_name $clock]
    }
    return ""
}

proc scan_in_clock {bit} {
    set net [get_nets -quiet "scan_in\[$bit\]"]
    for {set step 0} {$step < 16 && $net ne ""} {incr step} {
        # Antenna diodes on the net are loads with neither clock nor
        # output: pass over them to the buffer or flop that carries the
        # chain on.
        set next ""
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set cell [get_cells -of_objects $load]
            set clock [scan_flop_clock $cell]
            if {$clock ne ""} { return $clock }
            set output [get_pins -quiet -of_objects $cell -filter "direction == output"]
            if {$output ne ""} {
                set next [get_nets -quiet -of_objects $output]
                break
            }
        }
        set net $next
    }
    return core_clk
}

proc scan_out_clock {bit} {
    set net [get_nets -quiet "scan_out\[$bit\]"]
    for {set step 0} {$step < 16 && $net ne ""} {incr step} {
        set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
        if {$driver eq ""} break
        set cell [get_cells -of_objects $driver]
        set clock [scan_flop_clock $cell]
        if {$clock ne ""} { return $clock }
        set net [get_nets -quiet -of_objects [get_pins -quiet -of_objects $cell -filter "direction == input"]]
    }
    return core_clk
}
