// Spine flops at one slice's south edge, in both directions.
module top_spine_edge #(
  parameter int SLICE = 0
) (
  input  logic        clk,

  // CENTRE SIDE
  input  logic        centre_rst_n,
  input  logic        centre_grant_valid,
  input  logic [1:0]  centre_grant_channel,
  input  logic        centre_fill_valid,
  input  logic [63:0] centre_fill_data,
  input  logic [6:0]  centre_fill_tag,
  input  logic        centre_inv_valid,
  input  logic [1:0]  centre_inv_kind,
  input  logic [31:0] centre_inv_addr,
  input  logic        centre_cfg_valid,
  input  logic        centre_cfg_write,
  input  logic [7:0]  centre_cfg_addr,
  input  logic [31:0] centre_cfg_wdata,
  output logic        centre_enq_valid,
  output logic [1:0]  centre_enq_channel,
  output logic        centre_req_valid,
  output logic [1:0]  centre_req_channel,
  output logic [44:0] centre_req_data,
  output logic        centre_fill_credit,
  output logic        centre_inv_done,
  output logic [31:0] centre_cfg_rdata,

  // SLICE SIDE
  output logic        slice_rst_n,
  output logic        slice_grant_valid,
  output logic [1:0]  slice_grant_channel,
  output logic        slice_fill_valid,
  output logic [63:0] slice_fill_data,
  output logic [6:0]  slice_fill_tag,
  output logic        slice_inv_valid,
  output logic [1:0]  slice_inv_kind,
  output logic [31:0] slice_inv_addr,
  output logic        slice_cfg_valid,
  output logic        slice_cfg_write,
  output logic [7:0]  slice_cfg_addr,
  output logic [31:0] slice_cfg_wdata,
  input  logic        slice_enq_valid,
  input  logic [1:0]  slice_enq_channel,
  input  logic        slice_req_valid,
  input  logic [1:0]  slice_req_channel,
  input  logic [44:0] slice_req_data,
  input  logic        slice_fill_credit,
  input  logic        slice_inv_done,
  input  logic [31:0] slice_cfg_rdata
);

  // TOWARDS THE SLICE
  always_ff @(posedge clk) begin
    slice_rst_n <= centre_rst_n;
    slice_grant_valid <= centre_grant_valid;
    slice_grant_channel <= centre_grant_channel;
    slice_fill_valid <= centre_fill_valid;
    slice_fill_data <= centre_fill_data;
    slice_fill_tag <= centre_fill_tag;
    slice_inv_valid <= centre_inv_valid;
    slice_inv_kind <= centre_inv_kind;
    slice_inv_addr <= centre_inv_addr;
    slice_cfg_valid <= centre_cfg_valid;
    slice_cfg_write <= centre_cfg_write;
    slice_cfg_addr <= centre_cfg_addr;
    slice_cfg_wdata <= centre_cfg_wdata;
  end

  // TOWARDS THE CENTRE
  // Counter read data is forced to zero unless this slice is addressed, so that the centre can
  // OR the eight returns into one bus.
  always_ff @(posedge clk) begin
    centre_enq_valid <= slice_enq_valid;
    centre_enq_channel <= slice_enq_channel;
    centre_req_valid <= slice_req_valid;
    centre_req_channel <= slice_req_channel;
    centre_req_data <= slice_req_data;
    centre_fill_credit <= slice_fill_credit;
    centre_inv_done <= slice_inv_done;
    centre_cfg_rdata <= (slice_cfg_addr[4:2] == 3'(SLICE)) ? slice_cfg_rdata : 32'd0;
  end

endmodule
