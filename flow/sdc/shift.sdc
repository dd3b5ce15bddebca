# CLOCKS
# The tester drives both clock pins from one source at the shift rate, so
# the two clocks are timed together.
create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name utp_clk -period 40.0 [get_ports utp_clk]
set_clock_uncertainty -setup 1.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# MODE
# Shift: every reset comes straight from its pin and every flop takes its
# scan input.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source flow/sdc/environment.sdc
set core_outside [at_mean_arrival core_clk]
set utp_outside [at_mean_arrival utp_clk]

# SCAN
set test_inputs [get_ports {test_mode scan_en}]
set_input_delay {*}$core_outside -max 16.0 $test_inputs
set_input_delay {*}$core_outside -min 0.0 $test_inputs
source flow/sdc/scan_ports.sdc
foreach bit {0 1 2 3 4 5 6 7} {
    set scan_in [get_ports "scan_in\[$bit\]"]
    set scan_out [get_ports "scan_out\[$bit\]"]
    set_input_delay {*}[at_mean_arrival [scan_in_clock $bit]] -max 16.0 $scan_in
    set_input_delay {*}[at_mean_arrival [scan_in_clock $bit]] -min 0.0 $scan_in
    set_output_delay {*}[at_mean_arrival [scan_out_clock $bit]] -max 16.0 $scan_out
    set_output_delay {*}[at_mean_arrival [scan_out_clock $bit]] -min 0.0 $scan_out
}

# RESETS
# In test mode the tester holds every flop's reset from the pins.
set_input_delay {*}$core_outside -max 16.0 [get_ports core_rst_n]
set_input_delay {*}$core_outside -min 0.0 [get_ports core_rst_n]
set_input_delay {*}$utp_outside -max 16.0 [get_ports utp_rst_n]
set_input_delay {*}$utp_outside -min 0.0 [get_ports utp_rst_n]

# FUNCTIONAL PORTS
# Held to the shift budget, since their flops shift with the rest.
set utp_inputs [get_ports {utp_rx_data[*] utp_rx_prty utp_rx_soc utp_rx_clav}]
set utp_outputs [get_ports {utp_rx_enb_n utp_rx_addr[*]}]
set core_inputs [get_ports {cfg_in_valid cfg_in_data[*] cfg_in_last cfg_out_ready frm_ready lkp_req_valid lkp_req_mac[*]}]
set core_outputs [get_ports {cfg_in_ready cfg_out_valid cfg_out_data[*] cfg_out_last frm_valid frm_data[*] frm_sop frm_eop frm_bytes[*] lkp_req_ready lkp_rsp_valid lkp_rsp_hit lkp_rsp_vc[*]}]
set_input_delay {*}$utp_outside -max 16.0 $utp_inputs
set_input_delay {*}$utp_outside -min 0.0 $utp_inputs
set_output_delay {*}$utp_outside -max 16.0 $utp_outputs
set_output_delay {*}$utp_outside -min 0.0 $utp_outputs
set_input_delay {*}$core_outside -max 16.0 $core_inputs
set_input_delay {*}$core_outside -min 0.0 $core_inputs
set_output_delay {*}$core_outside -max 16.0 $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs

source flow/sdc/crossings.sdc
