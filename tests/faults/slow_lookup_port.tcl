# deliberate test bug: delay cells in place of every buffer between the
# lkp_req_ready flop and its pin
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
write_db $::env(DB)
