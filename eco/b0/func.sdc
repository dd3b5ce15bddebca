# B0 retimes the switch port. Its lookup budget is set here and read by
# flow/sdc/func.sdc, which already holds the frame port to 4.43 ns.
set lkp_budget 4.26
source flow/sdc/func.sdc
