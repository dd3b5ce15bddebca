# B0 retimes the switch port and moves the lookup port to the east edge.
# These entries come ahead of the base limits, so they bind in func.
kind = "block"
kit = "ihp-sg13g2"

[[timing.port]]
name = "lkp_*"
modes = ["func"]
input_ns = [0.0, 4.26]
output_ns = [0.0, 4.26]

[[timing.port]]
name = "frm_*"
modes = ["func"]
input_ns = [0.0, 4.43]
output_ns = [0.0, 4.43]
