source flow/scripts/setup.tcl
read_db $build/2_3_pins.odb
read_constraints $sdc

# SCAN FLOPS
# Every flop becomes its scan twin here, before the power grid: on IHP
# scan_replace crashes once the grid is built. The chains are stitched by
# placement after global placement.
set_dft_config -max_chains 8 -clock_mixing clock_mix
report_dft_config
scan_replace

write_db $build/2_4_scan.odb
