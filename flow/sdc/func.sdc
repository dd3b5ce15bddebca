# CLOCKS
# The two clocks are asynchronous. No clock groups are declared: every
# crossing is bounded instead, in crossings.sdc and at the end of this file.
create_clock -name core_clk -period 8.51 [get_ports core_clk]
create_clock -name utp_clk -period 20.0 [get_ports utp_clk]
set_clock_uncertainty -setup 0.256 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]
set_clock_uncertainty -setup 0.6 [get_clocks utp_clk]
set_clock_uncertainty -hold 0.05 [get_clocks utp_clk]

# MODE
# Function: resets come through their synchronizers and scan is idle. The
# flow's placement and repair leave scan_en free (flow_scan_free), since
# the repair skips a constant net and its thousands of scan enable pins.
set_case_analysis 0 [get_ports test_mode]
set flow_scan_free [expr {[info exists ::flow_scan_free] && $::flow_scan_free}]
if {!$flow_scan_free} {
    set_case_analysis 0 [get_ports scan_en]
}

source flow/sdc/environment.sdc
set core_outside [at_mean_arrival core_clk]
set utp_outside [at_mean_arrival utp_clk]

# UTOPIA RECEIVE
set utp_inputs [get_ports {utp_rx_data[*] utp_rx_prty utp_rx_soc utp_rx_clav}]
set utp_outputs [get_ports {utp_rx_enb_n utp_rx_addr[*]}]
set_input_delay {*}$utp_outside -max 9.0 $utp_inputs
set_input_delay {*}$utp_outside -min 0.0 $utp_inputs
set_output_delay {*}$utp_outside -max 9.0 $utp_outputs
set_output_delay {*}$utp_outside -min 0.0 $utp_outputs

# CONFIGURATION
set cfg_inputs [get_ports {cfg_in_valid cfg_in_data[*] cfg_in_last cfg_out_ready}]
set cfg_outputs [get_ports {cfg_in_ready cfg_out_valid cfg_out_data[*] cfg_out_last}]
set_input_delay {*}$core_outside -max 3.83 $cfg_inputs
set_input_delay {*}$core_outside -min 0.0 $cfg_inputs
set_output_delay {*}$core_outside -max 3.83 $cfg_outputs
set_output_delay {*}$core_outside -min 0.0 $cfg_outputs

# FRAME OUTPUT
# Held to the B0 budget of 4.43 ns rather than A0's 3.40 ns, because B0
# retimes the switch port but may not touch these pins or their registers.
set frm_budget 4.43
set frm_inputs [get_ports frm_ready]
set frm_outputs [get_ports {frm_valid frm_data[*] frm_sop frm_eop frm_bytes[*]}]
set_input_delay {*}$core_outside -max $frm_budget $frm_inputs
set_input_delay {*}$core_outside -min 0.0 $frm_inputs
set_output_delay {*}$core_outside -max $frm_budget $frm_outputs
set_output_delay {*}$core_outside -min 0.0 $frm_outputs

# MAC LOOKUP
# A0 budget unless the B0 constraints (eco/b0/func.sdc) set their own.
if {![info exists lkp_budget]} {
    set lkp_budget 3.40
}
set lkp_inputs [get_ports {lkp_req_valid lkp_req_mac[*]}]
set lkp_outputs [get_ports {lkp_req_ready lkp_rsp_valid lkp_rsp_hit lkp_rsp_vc[*]}]
set_input_delay {*}$core_outside -max $lkp_budget $lkp_inputs
set_input_delay {*}$core_outside -min 0.0 $lkp_inputs
set_output_delay {*}$core_outside -max $lkp_budget $lkp_outputs
set_output_delay {*}$core_outside -min 0.0 $lkp_outputs

# RESETS
# The reset pins are asynchronous. Their delay counts from the pin, and the
# reset bound in crossings.sdc limits the path into each synchronizer.
set_input_delay {*}$core_outside 0.0 [get_ports core_rst_n]
set_input_delay {*}$utp_outside 0.0 [get_ports utp_rst_n]

# TEST
# Idle in function, held to the block's general budget.
set test_inputs [get_ports {test_mode scan_en}]
set_input_delay {*}$core_outside -max 3.40 $test_inputs
set_input_delay {*}$core_outside -min 0.0 $test_inputs
if {$flow_scan_free} {
    # Left free for the flow, scan_en counts from core_clk. Its paths into
    # the UTOPIA domain exist only in shift, where shift.sdc times them.
    set_false_path -from [get_ports scan_en] -to [get_clocks utp_clk]
}
source flow/sdc/scan_ports.sdc
foreach bit {0 1 2 3 4 5 6 7} {
    set scan_in [get_ports "scan_in\[$bit\]"]
    set scan_out [get_ports "scan_out\[$bit\]"]
    set_input_delay {*}[at_mean_arrival [scan_in_clock $bit]] -max 3.40 $scan_in
    set_input_delay {*}[at_mean_arrival [scan_in_clock $bit]] -min 0.0 $scan_in
    set_output_delay {*}[at_mean_arrival [scan_out_clock $bit]] -max 3.40 $scan_out
    set_output_delay {*}[at_mean_arrival [scan_out_clock $bit]] -min 0.0 $scan_out
}

source flow/sdc/crossings.sdc

# Reset pins into their synchronizers
# Each reset pin reaches its logic through one synchronizer per domain. In
# shift the pins reach every flop straight, as timed in shift.sdc.
set reset_pins [get_ports {core_rst_n utp_rst_n}]
set reset_sync [get_cells -hierarchical *.u_pin_sync.stage1*]
set reset_sync_d [get_pins -of_objects $reset_sync -filter "direction == input && name == D"]
set_max_delay $crossing_bound -ignore_clock_latency -from $reset_pins -to $reset_sync_d
set_false_path -hold -from $reset_pins -to $reset_sync_d

# Scan lockup latch
# The one chain that passes from the UTOPIA domain into the core does so
# through a lockup latch. Only shift uses that path, and shift.sdc times it
# with both clocks together; in function it is a crossing like the others.
# The latch exists once the chains are stitched.
set lockup [get_cells -quiet scan_lockup_latch]
if {[llength $lockup]} {
    set_max_delay $crossing_bound -ignore_clock_latency -from $lockup -to [get_clocks core_clk]
    set_false_path -hold -from $lockup -to [get_clocks core_clk]
}
