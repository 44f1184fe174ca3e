set design_top texture_translator
set slice_master translator_slice
set slice_count 8

# OUTLINE
# The slices stand in one row, slice 0 at the west, over the spine and under a strip of the
# top's own rows that holds the texture-port buffers. With the slice's outline this gives a
# die of about 987 x 165 um, or 6.0 to 1.
set core_margin 0.54
set slice_channel 8.0
set spine_height 30.0
set port_strip_height 4.0

# Slices go on a grid that keeps their M5 pins and M6 supply pins on the top's tracks.
set slice_grid 0.192

# ROUTING
# The top owns M1 to M7 for signals. M8 and M9 carry power only.
set min_routing_layer M2
set max_routing_layer M7
set pin_layer_horizontal M4
set pin_layer_vertical M5
# The trunk and the upper tree route on M6 and M7 alone. Left free to use M4, the router put one
# branch of the trunk on M4 and its slices took their clock 60 ps after the others.
set min_clock_routing_layer M6

# CLOCK TREE
# The trunk and the tree to the slice pins are built of one strong cell. Repeaters stand at most
# one slice pitch apart, and each tap stands 3 um east of its slice's leaf buffer.
set clock_trunk_cell BUFx16f_ASAP7_75t_L
set clock_repeater_spacing 125.0
set clock_tap_offset 3.0
set clock_delay_cell BUFx4_ASAP7_75t_L

# MACROS
# The channels between slices carry wires only, so the halo takes their rows away.
set macro_halo [expr {$slice_channel / 2}]
set macro_orientation [list $slice_master R0]

# SPINE EDGE
# Each slice's spine flops are fenced into a band of the spine right under the slice, so that
# the slice's pins see one short wire from them.
set spine_edge_regexp {^g_slice\\?\[([0-9]+)\\?\]\.u_spine_edge\.}
set spine_edge_band 8.0

# REGISTER FENCES
# The core-side register file stands at the spine's centre, so that its cfg broadcast reaches
# both end slices within a cycle. The register port and the request synchroniser stay at the
# west end by the register pins, so that no long wire lies between the synchroniser's stages.
# Each fence (width and height in um) sits under the spine-edge bands and holds its flops and
# their logic at about half density. Other cells may share it.
set register_port_regexp {^(u_register_port|u_register_file\.u_request_sync)\.}
set register_port_fence {20.0 10.0}
set register_file_regexp {^u_register_file\.}
set register_file_fence {60.0 10.0}

# PINS
# The texture ports of each slice stand over it in the spans of the slice's own pins, which the
# floorplan adds to this list. Spans are fractions of the edge from its west or south end.
set slice_pin_spans {
  {tex_req_valid tex_req_ready tex_req_data} 96 0.04 0.58
  {tex_rsp_valid tex_rsp_ready tex_rsp_data} 64 0.62 0.96
}
set pin_plan {
  bottom 0.30 0.37 {l2_req_valid[0] l2_req_credit[0] l2_fill_valid[0] l2_fill_credit[0] l2_fill_tag[9:0] l2_req_data[47:0] l2_fill_data[63:0]}
  bottom 0.37 0.44 {l2_req_valid[1] l2_req_credit[1] l2_fill_valid[1] l2_fill_credit[1] l2_fill_tag[19:10] l2_req_data[95:48] l2_fill_data[127:64]}
  bottom 0.46 0.54 {inv_valid inv_ready inv_kind inv_addr}
  bottom 0.56 0.63 {l2_req_valid[2] l2_req_credit[2] l2_fill_valid[2] l2_fill_credit[2] l2_fill_tag[29:20] l2_req_data[143:96] l2_fill_data[191:128]}
  bottom 0.63 0.70 {l2_req_valid[3] l2_req_credit[3] l2_fill_valid[3] l2_fill_credit[3] l2_fill_tag[39:30] l2_req_data[191:144] l2_fill_data[255:192]}
  left   0.005 0.075 {scan_en scan_in}
  left   0.075 0.095 {clk rst_n reg_clk reg_rst_n}
  left   0.095 0.155 {reg_req reg_write reg_addr reg_wdata reg_ack reg_rdata}
  left   0.155 0.195 {scan_out}
}

# POWER
# The top's rows get rails and M5 and M6 straps like the slice. An M7, M8 and M9 mesh covers the
# whole die and joins the slices' M6 pins through M7. The M9 straps are 2 um wide, the deck's
# maximum, on the bump sites' lines. The M8 straps are 1.6 um wide at 5.4 um, the closest pitch at
# which a pair keeps the 1 um wide-metal spacing.
set strap_pitch_m5 2.16
set strap_pitch_m6 4.32
set strap_pitch_m7 10.88
set strap_pitch_m8 5.4
set strap_pitch_m9 21.6

# PLACEMENT
# A cell that global placement leaves over a slice belongs to the spine's logic, not to the
# port strip above the slices.
set place_density 0.55
set cells_over_macros south

# SCAN
set scan_chains {clk 7 reg_clk 1}
set scan_chain_limit 1000
set sync_first_stage *meta*

# UTILISATION
# No utilisation is set for the top, whose rows are sized by the spine's wires.
set utilisation_target {}

# HOLD REPAIR ON GLOBAL ROUTES
# Flop paths of the top lose some hold from global to detailed routes. While the estimate priced
# the trunk over M2, paths between two taps lost up to about 15 ps, and the margin was 25 ps. With
# the trunk priced at its rule, no endpoint within 35 ps of hold on global routes lost more than
# 11.4 ps to the final extraction (run E1).
set route_hold_margin 15
