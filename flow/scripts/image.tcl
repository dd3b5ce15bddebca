# Usage: IMAGE=runs/NAME.png DB=build/kakapo_iwu/3_3_place.odb openroad -exit flow/scripts/image.tcl
# The GUI runs headless (QT_QPA_PLATFORM=offscreen). AREA="x0 y0 x1 y1"
# in microns draws that part of the die only, and HIGHLIGHT="spare_*"
# marks the instances whose names match.
read_db $::env(DB)

# PICTURE
# Macros, cells and pins, with the supply grid dimmed to its TopMetal1
# straps so that the cells stay visible.
set highlight [expr {[info exists ::env(HIGHLIGHT)] ? $::env(HIGHLIGHT) : ""}]
gui::show "
    gui::set_display_controls {Nets/Power} visible false
    gui::set_display_controls {Nets/Ground} visible false
    gui::set_display_controls {Misc/Scale bar} visible true
    gui::set_display_controls {Instances/Physical/*} visible true
    if {{$highlight} ne {}} {
        foreach inst \[\[ord::get_db_block\] getInsts\] {
            if {\[string match {$highlight} \[\$inst getName\]\]} { gui::highlight_inst \[\$inst getName\] 0 }
        }
    }
    gui::fit
    save_image -width 1600 [expr {[info exists ::env(AREA)] ? "-area {$::env(AREA)}" : ""}] $::env(IMAGE)
" false
