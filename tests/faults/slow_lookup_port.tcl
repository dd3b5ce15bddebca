# deliberate test bug: delay cells in place of every buffer between the
# lkp_req_ready flop and its pin, and four more in series behind the flop
read_db $::env(DB)
set block [ord::get_db_block]
set delay [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]

set net [[$block findBTerm lkp_req_ready] getNet]
set swapped 0
while 1 {
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} break
    puts "[$driver getName]: [[$driver getMaster] getName] made sg13g2_dlygate4sd3_1"
    $driver swapMaster $delay
    incr swapped
    set net [[$driver findITerm A] getNet]
}
if {$swapped < 2} {
    error "only $swapped buffers between lkp_req_ready and its flop"
}

# The chain of swapped buffers can be short, so the flop's output also
# goes through delay cells of its own.
set output ""
foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set output $iterm }
}
if {$output eq ""} {
    error "no driver on [$net getName]"
}
lassign [[$output getInst] getLocation] x y
for {set index 0} {$index < 4} {incr index} {
    set cell [odb::dbInst_create $block $delay fault_delay_$index]
    set cell_net [odb::dbNet_create $block fault_delay_net_$index]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    $output disconnect
    $output connect $cell_net
    [$cell findITerm A] connect $cell_net
    [$cell findITerm X] connect $net
    set net $cell_net
    puts "fault_delay_$index: sg13g2_dlygate4sd3_1 behind [[$output getInst] getName]"
}
write_db $::env(DB)
