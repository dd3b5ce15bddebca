# Usage: DB=build/kakapo_iwu/3_3_place.odb openroad -exit flow/scripts/report.tcl
# Timing of a placed database in function, as sign-off sets the modes,
# with placement parasitics.
source flow/scripts/setup.tcl
read_db $::env(DB)
read_constraints $sdc
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $signal_layers
estimate_parasitics -placement

set prefix [file rootname $::env(DB)]
report_checks -path_delay max -scenes slow -sort_by_slack -group_path_count 40 -format full_clock_expanded -fields {slew cap fanout} > ${prefix}_setup.rpt
report_checks -path_delay min -scenes fast -sort_by_slack -group_path_count 40 -format full_clock_expanded -fields {slew cap fanout} > ${prefix}_hold.rpt
report_check_types -violators -max_slew -max_capacitance > ${prefix}_electrical.rpt

report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
puts "slew violations [sta::max_slew_violation_count], capacitance violations [sta::max_capacitance_violation_count]"
report_design_area
