source flow/scripts/setup.tcl
read_db $build/3_1_global.odb
set ::flow_scan_free 1
read_constraints $sdc
source flow/scripts/query.tcl

set block [ord::get_db_block]
set chain_count 8

# SCAN FLOPS BY DOMAIN
# A flop's domain is the clock that reaches its clock pin, through clock
# gates too. No flop may be left out, and the spare registers stay off
# the chains.
set utp_flops {}
set core_flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] eq "NULL" || [is_spare $inst]} continue
    set clocks [get_property [get_pins -of_objects [get_cells [$inst getName]] -filter "name == CLK"] clocks]
    set names [lmap clock $clocks {get_name $clock}]
    set box [$inst getBBox]
    set entry [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    switch -- $names {
        utp_clk  { lappend utp_flops $entry }
        core_clk { lappend core_flops $entry }
        default  { error "scan flop [$inst getName] has clocks {$names}" }
    }
}

# CHAIN PLAN
# Chains are equally long, within one flop. The UTOPIA flops come first,
# from west to east, filling whole chains, and the one chain where they end
# passes into the core through a lockup latch. The core flops are cut by height into bands,
# one a chain. Each chain runs east along the lower half of its band and
# back west along the upper half, since every scan pin is on the west edge.
set total [expr {[llength $utp_flops] + [llength $core_flops]}]
set utp_flops [lsort -integer -index 1 $utp_flops]
set core_flops [lsort -integer -decreasing -index 2 $core_flops]

set chains {}
set crossings {}
for {set k 0} {$k < $chain_count} {incr k} {
    set length [expr {$total / $chain_count + ($k < $total % $chain_count)}]
    set utp_part [lrange $utp_flops 0 [expr {$length - 1}]]
    set utp_flops [lrange $utp_flops $length end]
    set size [expr {$length - [llength $utp_part]}]
    set band [lrange $core_flops 0 [expr {$size - 1}]]
    set core_flops [lrange $core_flops $size end]
    set half [expr {[llength $band] / 2}]
    set upper [lrange $band 0 [expr {$half - 1}]]
    set lower [lrange $band $half end]
    set order [concat $utp_part [lsort -integer -index 1 $lower] [lsort -integer -decreasing -index 1 $upper]]
    lappend chains [lmap entry $order {lindex $entry 0}]
    lappend crossings [expr {[llength $utp_part] > 0 && [llength $band] > 0 ? [llength $utp_part] : 0}]
}
if {[llength $core_flops] > 0 || [llength $utp_flops] > 0} {
    error "chain plan left flops out"
}

# STITCHING
# The net on a pin, made if the pin has none (an output read only by scan).
proc net_of {inst pin} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] eq "NULL"} {
        $iterm connect [odb::dbNet_create [ord::get_db_block] "scan_[$inst getId]_$pin"]
    }
    $iterm getNet
}
proc new_net {name} {
    odb::dbNet_create [ord::get_db_block] $name
}

set scan_en [[$block findBTerm scan_en] getNet]
set utp_clock [[$block findBTerm utp_clk] getNet]
set latch_master [[ord::get_db] findMaster sg13g2_dllrq_1]
set tie_master [[ord::get_db] findMaster sg13g2_tiehi]
set vdd [$block findNet VDD]
set vss [$block findNet VSS]

for {set k 0} {$k < $chain_count} {incr k} {
    set chain [lindex $chains $k]

    # A chain must not end on a synchronizer's first stage, whose output
    # would then reach scan_out from a crossing: the last flop that is no
    # first stage moves to the end.
    set index [llength $chain]
    while {[incr index -1] >= 0 && [string match "*.stage1*" [[lindex $chain $index] getName]]} {}
    if {$index < 0} {
        error "chain $k holds only synchronizer first stages"
    }
    set chain [concat [lreplace $chain $index $index] [list [lindex $chain $index]]]

    set previous [[$block findBTerm "scan_in\[$k\]"] getNet]
    if {$previous eq "NULL"} {
        set previous [new_net "scan_in\[$k\]"]
        [$block findBTerm "scan_in\[$k\]"] connect $previous
    }
    set index 0
    foreach inst $chain {
        # Lockup latch from the UTOPIA domain into the core, open while
        # utp_clk is low, so the core flop takes the bit half a cycle later.
        # It stands by the last UTOPIA flop, so that its clock pin joins a
        # UTOPIA leaf nearby; beside the first core flop, 1.3 mm from the
        # nearest UTOPIA leaf, its clock slew was 143 ps at typical.
        if {$index > 0 && $index == [lindex $crossings $k]} {
            set latch [odb::dbInst_create $block $latch_master scan_lockup_latch]
            set tie [odb::dbInst_create $block $tie_master scan_lockup_tie]
            set tie_net [new_net scan_lockup_reset_n]
            set latch_out [new_net scan_lockup_q]
            [$latch findITerm D] connect $previous
            [$latch findITerm GATE_N] connect $utp_clock
            [$latch findITerm RESET_B] connect $tie_net
            [$tie findITerm L_HI] connect $tie_net
            [$latch findITerm Q] connect $latch_out
            foreach cell [list $latch $tie] {
                [$cell findITerm VDD] connect $vdd
                [$cell findITerm VSS] connect $vss
                $cell setLocation [[$previous_flop getBBox] xMin] [[$previous_flop getBBox] yMin]
                $cell setPlacementStatus PLACED
            }
            set previous $latch_out
        }
        [$inst findITerm SCD] connect $previous
        [$inst findITerm SCE] connect $scan_en
        set previous [net_of $inst Q]
        set previous_flop $inst
        incr index
    }

    # The chain's last Q drives scan_out in place of its tie cell.
    set port [$block findBTerm "scan_out\[$k\]"]
    set old [$port getNet]
    if {$old ne "NULL"} {
        foreach iterm [$old getITerms] {
            set driver [$iterm getInst]
            if {[[$driver getMaster] getName] eq "sg13g2_tielo"} {
                odb::dbInst_destroy $driver
            }
        }
        $port disconnect
        if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
            odb::dbNet_destroy $old
        }
    }
    $port connect $previous
    puts [format "Chain %d: %d flops, from [[lindex $chain 0] getName] to [[lindex $chain end] getName]" $k [llength $chain]]
}

# Stitched, every scan pin is driven and every endpoint constrained.
check_constraints

write_db $build/3_2_chains.odb
