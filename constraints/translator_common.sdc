# PORT GROUPS
set texture_inputs [get_ports {tex_req_valid* tex_req_data* tex_rsp_ready*}]
set texture_outputs [get_ports {tex_req_ready* tex_rsp_valid* tex_rsp_data*}]
set channel_inputs [get_ports {l2_req_credit* l2_fill_valid* l2_fill_data* l2_fill_tag*}]
set channel_outputs [get_ports {l2_req_valid* l2_req_data* l2_fill_credit*}]
set invalidate_inputs [get_ports {inv_valid inv_kind* inv_addr*}]
set invalidate_outputs [get_ports inv_ready]
set register_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata*}]

# Chain 7 is the register block's chain on reg_clk. The other 63 run on clk.
set core_scan_names {scan_en}
for {set chain 0} {$chain < 64} {incr chain} {
    if {$chain != 7} {
        lappend core_scan_names "scan_in\[$chain\]" "scan_out\[$chain\]"
    }
}
set core_scan_inputs [get_ports -filter "direction == input" $core_scan_names]
set core_scan_outputs [get_ports -filter "direction == output" $core_scan_names]
set register_scan_input [get_ports {scan_in[7]}]
set register_scan_output [get_ports {scan_out[7]}]

# UNCERTAINTY
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# PORT ENVIRONMENT
set_load 5 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# REGISTER PORT CROSSINGS
# reg_clk and clk are asynchronous. Every path between them ends at a synchroniser's first stage or at a register
# that a synchronised request or acknowledge enables, so it is bounded to one core period and has no hold check.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# ASYNCHRONOUS RESETS
# rst_n and reg_rst_n are asynchronous at the ports and feed only their domains' reset synchronisers,
# so each is bounded to one core period and has no hold check.
set_max_delay 1176 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
