source flow/scripts/setup.tcl
read_db $build/2_2_macros.odb
read_constraints $sdc
source flow/scripts/query.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set x0 [ord::dbu_to_microns [$core xMin]]
set x1 [ord::dbu_to_microns [$core xMax]]
set y1 [ord::dbu_to_microns [$core yMax]]
proc left_of {inst} { ord::dbu_to_microns [[$inst getBBox] xMin] }
proc right_of {inst} { ord::dbu_to_microns [[$inst getBBox] xMax] }
proc top_of {inst} { ord::dbu_to_microns [[$inst getBBox] yMax] }

# Pins keep clear of the macros' halos beside their gap and stand two
# tracks apart.
set clear 10.0
set pitch [expr {2 * 0.48}]

# UTOPIA RECEIVE
# North edge, in the gap west of the hash table.
set_io_pin_constraint -region [format "top:%.2f-%.2f" [expr {$x0 + $clear}] [expr {[left_of [macro u_vcc_hash]] - $clear}]] \
    -pin_names [port_names {utp_*}]

# CONFIGURATION, CORE CLOCK AND RESET
# South edge, in the gap between the CRC context and the link list: the
# request stream west, the clock and reset in the middle, replies east.
set cfg_left [expr {[right_of [macro u_ctx_crc]] + $clear}]
set cfg_right [expr {[left_of [macro u_link]] - $clear}]
set cfg_in [port_names {cfg_in_valid cfg_in_data[*] cfg_in_last cfg_out_ready}]
set cfg_out [port_names {cfg_in_ready cfg_out_valid cfg_out_data[*] cfg_out_last}]
set clock_left [expr {$cfg_left + ([llength $cfg_in] + 2) * $pitch}]
set clock_right [expr {$clock_left + 3 * $pitch}]
set_io_pin_constraint -region [format "bottom:%.2f-%.2f" $cfg_left $clock_left] -pin_names $cfg_in
set_io_pin_constraint -region [format "bottom:%.2f-%.2f" $clock_left $clock_right] -pin_names [port_names {core_clk core_rst_n}]
set_io_pin_constraint -region [format "bottom:%.2f-%.2f" $clock_right $cfg_right] -pin_names $cfg_out

# FRAME OUTPUT
# South edge, in the frame gap between the session context and MAC way 0,
# under the exit of channel A.
set_io_pin_constraint -region [format "bottom:%.2f-%.2f" [expr {[right_of [macro u_ctx_session]] + $clear}] [expr {[left_of [macro u_mac_way0]] - $clear}]] \
    -pin_names [port_names {frm_*}]

# MAC LOOKUP
# South edge, in the east strip beside MAC way 0.
set_io_pin_constraint -region [format "bottom:%.2f-%.2f" [expr {[right_of [macro u_mac_way0]] + $clear}] [expr {$x1 - $clear}]] \
    -pin_names [port_names {lkp_*}]

# TEST
# West edge, above the reassembly context.
set_io_pin_constraint -region [format "left:%.2f-%.2f" [expr {[top_of [macro u_ctx_reasm]] + $clear}] [expr {$y1 - $clear}]] \
    -pin_names [port_names {test_mode scan_en scan_in[*] scan_out[*]}]

place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 2 -min_distance_in_tracks

write_db $build/2_3_pins.odb
