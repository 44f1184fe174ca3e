// Compressed-texture page translator of one shader cluster, eight slices around a central spine.
module texture_translator (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,

  // TEXTURE UNITS
  input  logic [7:0]   tex_req_valid,
  output logic [7:0]   tex_req_ready,
  input  logic [767:0] tex_req_data,
  output logic [7:0]   tex_rsp_valid,
  input  logic [7:0]   tex_rsp_ready,
  output logic [511:0] tex_rsp_data,

  // L2 CHANNELS
  output logic [3:0]   l2_req_valid,
  input  logic [3:0]   l2_req_credit,
  output logic [191:0] l2_req_data,
  input  logic [3:0]   l2_fill_valid,
  output logic [3:0]   l2_fill_credit,
  input  logic [255:0] l2_fill_data,
  input  logic [39:0]  l2_fill_tag,

  // INVALIDATE
  input  logic         inv_valid,
  output logic         inv_ready,
  input  logic [1:0]   inv_kind,
  input  logic [31:0]  inv_addr,

  // REGISTER PORT
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // SCAN
  input  logic         scan_en,
  input  logic [63:0]  scan_in,
  output logic [63:0]  scan_out
);

  localparam int SLICES = 8;
  localparam int CHANNELS = 4;
  localparam int SLICE_CHAINS = 7;
  localparam int TOP_CHAINS = 8;

  localparam int MISS_ENTRIES_PARAM = translator_pkg::MISS_ENTRIES;

  // RESETS
  logic core_rst_n;
  logic register_rst_n;
  logic slice_rst_n;

  top_reset u_reset (
    .clk            (clk),
    .reg_clk        (reg_clk),
    .rst_n          (rst_n),
    .reg_rst_n      (reg_rst_n),
    .core_rst_n     (core_rst_n),
    .register_rst_n (register_rst_n),
    .slice_rst_n    (slice_rst_n)
  );

  // SPINE SIGNALS
  logic [SLICES-1:0]       grant_valid;
  logic [SLICES-1:0][1:0]  grant_channel;
  logic [SLICES-1:0]       fill_valid;
  logic [SLICES-1:0][63:0] fill_data;
  logic [SLICES-1:0][6:0]  fill_tag;
  logic                    broadcast_valid;
  logic [1:0]              broadcast_kind;
  logic [31:0]             broadcast_addr;
  logic                    cfg_valid;
  logic                    cfg_write;
  logic [7:0]              cfg_addr;
  logic [31:0]             cfg_wdata;

  logic [SLICES-1:0]       edge_enq_valid;
  logic [SLICES-1:0][1:0]  edge_enq_channel;
  logic [SLICES-1:0]       edge_req_valid;
  logic [SLICES-1:0][1:0]  edge_req_channel;
  logic [SLICES-1:0][44:0] edge_req_data;
  logic [SLICES-1:0]       edge_fill_credit;
  logic [SLICES-1:0]       edge_inv_done;
  logic [SLICES-1:0][31:0] edge_cfg_rdata;

  logic [SLICES-1:0]       enq_valid;
  logic [SLICES-1:0][1:0]  enq_channel;
  logic [SLICES-1:0]       req_valid;
  logic [SLICES-1:0][1:0]  req_channel;
  logic [SLICES-1:0][44:0] req_data;
  logic [SLICES-1:0]       fill_credit;
  logic [SLICES-1:0]       inv_done;

  // SLICES AND THEIR EDGE FLOPS
  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    logic        rst_n_slice;
    logic        grant_valid_slice;
    logic [1:0]  grant_channel_slice;
    logic        fill_valid_slice;
    logic [63:0] fill_data_slice;
    logic [6:0]  fill_tag_slice;
    logic        inv_valid_slice;
    logic [1:0]  inv_kind_slice;
    logic [31:0] inv_addr_slice;
    logic        cfg_valid_slice;
    logic        cfg_write_slice;
    logic [7:0]  cfg_addr_slice;
    logic [31:0] cfg_wdata_slice;
    logic        enq_valid_slice;
    logic [1:0]  enq_channel_slice;
    logic        req_valid_slice;
    logic [1:0]  req_channel_slice;
    logic [44:0] req_data_slice;
    logic        fill_credit_slice;
    logic        inv_done_slice;
    logic [31:0] cfg_rdata_slice;

    top_spine_edge #(
      .SLICE (s)
    ) u_spine_edge (
      .clk                  (clk),
      .centre_rst_n         (slice_rst_n),
      .centre_grant_valid   (grant_valid[s]),
      .centre_grant_channel (grant_channel[s]),
      .centre_fill_valid    (fill_valid[s]),
      .centre_fill_data     (fill_data[s]),
      .centre_fill_tag      (fill_tag[s]),
      .centre_inv_valid     (broadcast_valid),
      .centre_inv_kind      (broadcast_kind),
      .centre_inv_addr      (broadcast_addr),
      .centre_cfg_valid     (cfg_valid),
      .centre_cfg_write     (cfg_write),
      .centre_cfg_addr      (cfg_addr),
      .centre_cfg_wdata     (cfg_wdata),
      .centre_enq_valid     (edge_enq_valid[s]),
      .centre_enq_channel   (edge_enq_channel[s]),
      .centre_req_valid     (edge_req_valid[s]),
      .centre_req_channel   (edge_req_channel[s]),
      .centre_req_data      (edge_req_data[s]),
      .centre_fill_credit   (edge_fill_credit[s]),
      .centre_inv_done      (edge_inv_done[s]),
      .centre_cfg_rdata     (edge_cfg_rdata[s]),
      .slice_rst_n          (rst_n_slice),
      .slice_grant_valid    (grant_valid_slice),
      .slice_grant_channel  (grant_channel_slice),
      .slice_fill_valid     (fill_valid_slice),
      .slice_fill_data      (fill_data_slice),
      .slice_fill_tag       (fill_tag_slice),
      .slice_inv_valid      (inv_valid_slice),
      .slice_inv_kind       (inv_kind_slice),
      .slice_inv_addr       (inv_addr_slice),
      .slice_cfg_valid      (cfg_valid_slice),
      .slice_cfg_write      (cfg_write_slice),
      .slice_cfg_addr       (cfg_addr_slice),
      .slice_cfg_wdata      (cfg_wdata_slice),
      .slice_enq_valid      (enq_valid_slice),
      .slice_enq_channel    (enq_channel_slice),
      .slice_req_valid      (req_valid_slice),
      .slice_req_channel    (req_channel_slice),
      .slice_req_data       (req_data_slice),
      .slice_fill_credit    (fill_credit_slice),
      .slice_inv_done       (inv_done_slice),
      .slice_cfg_rdata      (cfg_rdata_slice)
    );

    translator_slice u_slice (
      .clk                 (clk),
      .rst_n               (rst_n_slice),
      .tex_req_valid       (tex_req_valid[s]),
      .tex_req_ready       (tex_req_ready[s]),
      .tex_req_data        (tex_req_data[96*s +: 96]),
      .tex_rsp_valid       (tex_rsp_valid[s]),
      .tex_rsp_ready       (tex_rsp_ready[s]),
      .tex_rsp_data        (tex_rsp_data[64*s +: 64]),
      .alloc_enq_valid     (enq_valid_slice),
      .alloc_enq_channel   (enq_channel_slice),
      .alloc_grant_valid   (grant_valid_slice),
      .alloc_grant_channel (grant_channel_slice),
      .alloc_req_valid     (req_valid_slice),
      .alloc_req_channel   (req_channel_slice),
      .alloc_req_data      (req_data_slice),
      .fill_valid          (fill_valid_slice),
      .fill_data           (fill_data_slice),
      .fill_tag            (fill_tag_slice),
      .fill_credit         (fill_credit_slice),
      .inv_valid           (inv_valid_slice),
      .inv_kind            (inv_kind_slice),
      .inv_addr            (inv_addr_slice),
      .inv_done            (inv_done_slice),
      .cfg_valid           (cfg_valid_slice),
      .cfg_write           (cfg_write_slice),
      .cfg_addr            (cfg_addr_slice),
      .cfg_wdata           (cfg_wdata_slice),
      .cfg_rdata           (cfg_rdata_slice),
      .scan_en             (scan_en),
      .scan_in             (scan_in[TOP_CHAINS + SLICE_CHAINS*s +: SLICE_CHAINS]),
      .scan_out            (scan_out[TOP_CHAINS + SLICE_CHAINS*s +: SLICE_CHAINS])
    );
  end

  // The top's own chains are stitched after synthesis.
  assign scan_out[TOP_CHAINS-1:0] = '0;

  // CENTRE SPINE FLOPS
  top_spine_centre #(
    .SLICES (SLICES)
  ) u_spine_centre (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .edge_enq_valid   (edge_enq_valid),
    .edge_enq_channel (edge_enq_channel),
    .edge_req_valid   (edge_req_valid),
    .edge_req_channel (edge_req_channel),
    .edge_req_data    (edge_req_data),
    .edge_fill_credit (edge_fill_credit),
    .edge_inv_done    (edge_inv_done),
    .enq_valid        (enq_valid),
    .enq_channel      (enq_channel),
    .req_valid        (req_valid),
    .req_channel      (req_channel),
    .req_data         (req_data),
    .fill_credit      (fill_credit),
    .inv_done         (inv_done)
  );

  // ALLOCATOR AND CROSSBARS
  top_allocator #(
    .SLICES   (SLICES),
    .CHANNELS (CHANNELS)
  ) u_allocator (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .enq_valid     (enq_valid),
    .enq_channel   (enq_channel),
    .l2_req_credit (l2_req_credit),
    .grant_valid   (grant_valid),
    .grant_channel (grant_channel)
  );

  top_request_crossbar #(
    .SLICES   (SLICES),
    .CHANNELS (CHANNELS)
  ) u_request_crossbar (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .request_valid   (req_valid),
    .request_channel (req_channel),
    .request_data    (req_data),
    .l2_req_valid    (l2_req_valid),
    .l2_req_data     (l2_req_data)
  );

  top_fill_crossbar #(
    .SLICES   (SLICES),
    .CHANNELS (CHANNELS)
  ) u_fill_crossbar (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .l2_fill_valid  (l2_fill_valid),
    .l2_fill_data   (l2_fill_data),
    .l2_fill_tag    (l2_fill_tag),
    .l2_fill_credit (l2_fill_credit),
    .fill_credit    (fill_credit),
    .fill_valid     (fill_valid),
    .fill_data      (fill_data),
    .fill_tag       (fill_tag)
  );

  // INVALIDATE
  top_invalidate #(
    .SLICES (SLICES)
  ) u_invalidate (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .inv_valid       (inv_valid),
    .inv_ready       (inv_ready),
    .inv_kind        (inv_kind),
    .inv_addr        (inv_addr),
    .slice_done      (inv_done),
    .broadcast_valid (broadcast_valid),
    .broadcast_kind  (broadcast_kind),
    .broadcast_addr  (broadcast_addr)
  );

  // REGISTERS
  logic        request;
  logic        request_write;
  logic [7:0]  request_addr;
  logic [31:0] request_wdata;
  logic        acknowledge;
  logic [31:0] read_data;
  logic        register_ready;

  top_register_port u_register_port (
    .reg_clk       (reg_clk),
    .reg_rst_n     (register_rst_n),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .request       (request),
    .request_write (request_write),
    .request_addr  (request_addr),
    .request_wdata (request_wdata),
    .acknowledge   (acknowledge),
    .read_data     (read_data),
    .ready         (register_ready)
  );

  top_register_file #(
    .SLICES       (SLICES),
    .CHANNELS     (CHANNELS),
    .MISS_ENTRIES (MISS_ENTRIES_PARAM)
  ) u_register_file (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .request       (request),
    .request_write (request_write),
    .request_addr  (request_addr),
    .request_wdata (request_wdata),
    .acknowledge   (acknowledge),
    .read_data     (read_data),
    .ready         (register_ready),
    .cfg_valid     (cfg_valid),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_rdata     (edge_cfg_rdata)
  );

endmodule
