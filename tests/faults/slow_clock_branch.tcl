# deliberate test bug: a delay cell in place of the clock buffer that
# drives the leaf buffer of the flop behind lkp_rsp_valid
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

# CLOCK BUFFERS
# Up two levels from the flop's clock pin.
set pin [$flop findITerm CLK]
foreach level {leaf branch} {
    set driver ""
    foreach iterm [[$pin getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
        error "no $level buffer above [$flop getName]"
    }
    set pin [$driver findITerm A]
}
puts "[$driver getName]: [[$driver getMaster] getName] made sg13g2_dlygate4sd3_1"
$driver swapMaster [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
write_db $::env(DB)
