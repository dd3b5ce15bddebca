# deliberate test bug: ten delay cells in front of the enable pin of the
# clock gate of u_cfg.g_counter[0], so that its gating check fails.
read_db $::env(DB)
set block [ord::get_db_block]

set gate ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[string match {u_cfg.g_counter?0?.value*} [[$iterm getInst] getName]]} {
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
