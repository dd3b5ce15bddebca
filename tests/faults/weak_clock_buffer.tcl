# deliberate test bug: the drive buffer behind a gate copy or a branch
# buffer with the widest spread of leaf buffers made sg13g2_buf_1, so that
# its net slews over the clock-path limit at slow
read_db $::env(DB)
set block [ord::get_db_block]

# DRIVE BUFFERS
# The tree stage names them *_gate_drive_* and *_branch_drive_*. The one
# with the most leaf buffers on the longest net is taken.
set chosen ""
set chosen_score {0 0}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match spare_* $name]} continue
    if {![string match *_gate_drive_* $name] && ![string match *_branch_drive_* $name]} continue
    if {[[$inst getMaster] getName] ne "sg13g2_buf_4"} continue
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL"} continue
    set loads 0
    set x0 1e12
    set y0 1e12
    set x1 -1e12
    set y1 -1e12
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        set x0 [expr {min($x0, $x)}]
        set y0 [expr {min($y0, $y)}]
        set x1 [expr {max($x1, $x)}]
        set y1 [expr {max($y1, $y)}]
        if {[$iterm isInputSignal]} { incr loads }
    }
    set score [list $loads [ord::dbu_to_microns [expr {$x1 - $x0 + $y1 - $y0}]]]
    if {[lindex $score 0] > [lindex $chosen_score 0] ||
        ([lindex $score 0] == [lindex $chosen_score 0] && [lindex $score 1] > [lindex $chosen_score 1])} {
        set chosen $inst
        set chosen_score $score
    }
}
if {$chosen eq ""} {
    error "no sg13g2_buf_4 named *_gate_drive_* or *_branch_drive_* in $::env(DB)"
}

set weak [[ord::get_db] findMaster sg13g2_buf_1]
puts [format "%s: sg13g2_buf_4 made sg13g2_buf_1, %d loads over %.1f um of half perimeter on %s" \
    [$chosen getName] {*}$chosen_score [[[$chosen findITerm X] getNet] getName]]
$chosen swapMaster $weak
write_db $::env(DB)
