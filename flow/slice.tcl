set design_top translator_slice

# OUTLINE
# The die holds the five macros, their halos and the placed cells (4,450 um2) at 53% of the rest.
# Width is a multiple of 0.432 um (sites and M5 tracks), height of 2.16 um (rows and M4 tracks).
set die_width 116.208
set die_height 129.60
set core_margin 0.54

# ROUTING
# The slice owns M1 to M6. M1 carries cell pins and rails, so signal routing starts on M2.
set min_routing_layer M2
set max_routing_layer M6
set pin_layer_horizontal M4
set pin_layer_vertical M5

# MACROS
set macro_halo 2.0
set pin_channel 5.0
set macro_orientation {
  fakeram7_64x256    MY
  fakeram_256x128    R0
  fakeregfile_128x64 R0
  fakeram_256x64     R0
}
set tag_macro_pattern *tag*

# PINS
# Each line: edge, span along the edge as fractions from its west or south end, ports in order.
set pin_plan {
  top    0.04 0.58 {tex_req_valid tex_req_ready tex_req_data}
  top    0.62 0.96 {tex_rsp_valid tex_rsp_ready tex_rsp_data}
  bottom 0.04 0.28 {cfg_valid cfg_write cfg_addr cfg_wdata cfg_rdata}
  bottom 0.28 0.40 {inv_valid inv_kind inv_addr inv_done}
  bottom 0.40 0.54 {rst_n clk scan_en scan_in scan_out}
  bottom 0.54 0.76 {alloc_enq_valid alloc_enq_channel alloc_grant_valid alloc_grant_channel alloc_req_valid alloc_req_channel alloc_req_data}
  bottom 0.76 0.96 {fill_valid fill_tag fill_data fill_credit}
}

# POWER
set strap_pitch_m5 2.16
set strap_pitch_m6 4.32

# PLACEMENT
set place_density 0.62

# The tree clocks each clock gate 74 to 93 ps before the registers' mean at SS, 86 ps at the
# median (run E1), and placement times the gates' enables with that offset.
set clock_gate_latency -85.0

# SCAN
# Each pair: clock port and number of chains, numbered in that order on scan_in and scan_out.
set scan_chains {clk 7}
set scan_chain_limit 1000
set sync_first_stage *meta*

# UTILISATION
set utilisation_target 59
set utilisation_tolerance 3
