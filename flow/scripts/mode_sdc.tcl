# Usage: BUILD_DIR=build/kakapo_iwu SDC=flow/sdc/shift.sdc MODE=shift openroad -exit flow/scripts/mode_sdc.tcl
# The port delays count from a register's clock pin near the mean arrival
# at both corners, so the SDC is read with the corner SPEFs before it is
# written out flat.
source flow/scripts/setup.tcl
read_db $build/final.odb
set views $build/views
foreach corner {slow fast} {
    read_spef -corner $corner $views/kakapo_iwu_$corner.spef
}
set ::clock_tree_built 1
read_constraints $sdc
write_sdc -no_timestamp $views/kakapo_iwu_$::env(MODE).sdc
