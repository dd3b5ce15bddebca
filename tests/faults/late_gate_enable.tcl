# deliberate test bug: ten delay cells in front of the enable pin of the
# clock gate of u_cfg.g_counter[0], so that its gating check fails.
read_db $::env(DB)
set block [ord::get_db_block]

# The gate stands one level above the leaves: follow its clock through
# the leaf buffers to the registers.
proc clock_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            set out [$inst findITerm X]
            if {[$out getNet] ne "NULL"} {
                lappend sinks {*}[clock_sinks [$out getNet]]
            }
        } else {
            lappend sinks [$inst getName]
        }
    }
    return $sinks
}
set gate ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1" || [string match spare_* [$inst getName]]} continue
    foreach name [clock_sinks [[$inst findITerm GCLK] getNet]] {
        # The database escapes the brackets of a name.
        if {[string match {u_cfg.g_counter?0?.value*} [string map {\\ ""} $name]]} {
            set gate $inst
        }
    }
}
if {$gate eq ""} {
    error "no clock gate in front of u_cfg.g_counter\[0\] in $::env(DB)"
}

# DELAY CHAIN
set delay [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set enable [$gate findITerm GATE]
set net [$enable getNet]
lassign [$enable getAvgXY] found x y
$enable disconnect
for {set index 0} {$index < 10} {incr index} {
    set cell [odb::dbInst_create $block $delay late_enable_$index]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $net
    set net [odb::dbNet_create $block late_enable_net_$index]
    [$cell findITerm X] connect $net
}
$enable connect $net
puts "[$gate getName]: enable behind ten sg13g2_dlygate4sd3_1"
write_db $::env(DB)
