# deliberate test bug: delay cells in place of the first two clock buffers
# above the flop behind lkp_rsp_valid that are not sg13g2_buf_2, which are
# its branch's drive buffer and branch buffer. Its leaf buffer and the
# pads of the balance stage (sg13g2_buf_2) on the way are passed over,
# since a delay cell in place of a pad adds too little.
read_db $::env(DB)
set block [ord::get_db_block]

set flop ""
foreach inst [$block getInsts] {
    if {[string match {u_mac.lkp_rsp_valid$*} [$inst getName]]} {
        set flop $inst
    }
}
if {$flop eq ""} {
    error "no flop u_mac.lkp_rsp_valid in $::env(DB)"
}

proc driver_of {pin} {
    foreach iterm [[$pin getNet] getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

# CLOCK BUFFERS
# Up the tree from the flop's clock pin until two tree buffers are found.
set delay [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set pin [$flop findITerm CLK]
set swapped 0
for {set level 0} {$level < 6 && $swapped < 2} {incr level} {
    set driver [driver_of $pin]
    if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]] || [string match spare_* [$driver getName]]} {
        error "no clock buffer above [$flop getName] at level $level"
    }
    set pin [$driver findITerm A]
    if {[[$driver getMaster] getName] eq "sg13g2_buf_2"} continue
    puts "[$driver getName]: [[$driver getMaster] getName] made sg13g2_dlygate4sd3_1"
    $driver swapMaster $delay
    incr swapped
}
if {$swapped < 2} {
    error "fewer than two tree buffers above [$flop getName]"
}
write_db $::env(DB)
