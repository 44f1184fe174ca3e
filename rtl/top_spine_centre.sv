// Spine flops beside the centre logic for the reports coming from the slices.
module top_spine_centre #(
  parameter int SLICES = 8
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [SLICES-1:0]       edge_enq_valid,
  input  logic [SLICES-1:0][1:0]  edge_enq_channel,
  input  logic [SLICES-1:0]       edge_req_valid,
  input  logic [SLICES-1:0][1:0]  edge_req_channel,
  input  logic [SLICES-1:0][44:0] edge_req_data,
  input  logic [SLICES-1:0]       edge_fill_credit,
  input  logic [SLICES-1:0]       edge_inv_done,
  output logic [SLICES-1:0]       enq_valid,
  output logic [SLICES-1:0][1:0]  enq_channel,
  output logic [SLICES-1:0]       req_valid,
  output logic [SLICES-1:0][1:0]  req_channel,
  output logic [SLICES-1:0][44:0] req_data,
  output logic [SLICES-1:0]       fill_credit,
  output logic [SLICES-1:0]       inv_done
);

  // Reports still in flight from before a core reset are dropped here.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enq_valid <= '0;
      req_valid <= '0;
      fill_credit <= '0;
      inv_done <= '0;
    end else begin
      enq_valid <= edge_enq_valid;
      req_valid <= edge_req_valid;
      fill_credit <= edge_fill_credit;
      inv_done <= edge_inv_done;
    end
    enq_channel <= edge_enq_channel;
    req_channel <= edge_req_channel;
    req_data <= edge_req_data;
  end

endmodule
