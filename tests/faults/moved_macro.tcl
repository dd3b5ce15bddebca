# deliberate test bug: bank 4 moved 20.16 um (42 sites) east, out of its
# column under bank 1
read_db $::env(PLACED)
set bank [[ord::get_db_block] findInst u_buf.u_buf_bank4.u_macro]
if {$bank eq "NULL"} {
    error "no u_buf.u_buf_bank4.u_macro in $::env(PLACED)"
}
set status [$bank getPlacementStatus]
lassign [$bank getLocation] x y
$bank setPlacementStatus PLACED
$bank setLocation [expr {$x + [ord::microns_to_dbu 20.16]}] $y
$bank setPlacementStatus $status
write_db $::env(PLACED)
