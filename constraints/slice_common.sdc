# PORT GROUPS
set texture_inputs [get_ports {tex_req_valid tex_req_data* tex_rsp_ready}]
set texture_outputs [get_ports {tex_req_ready tex_rsp_valid tex_rsp_data*}]
set spine_inputs [get_ports -filter "direction == input" {rst_n alloc_* fill_* inv_* cfg_*}]
set spine_outputs [get_ports -filter "direction == output" {alloc_* fill_* inv_* cfg_*}]
set scan_inputs [get_ports {scan_en scan_in*}]
set scan_outputs [get_ports scan_out*]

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

# The SRAM views exist at the typical corner only, so their arcs take 10% at every corner.
set sram_cells [get_lib_cells {*/fakeram7_64x256 */fakeram_256x128 */fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells
