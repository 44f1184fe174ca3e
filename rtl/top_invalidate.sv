// Invalidate broadcast to the slices, held off until every slice has applied it.
module top_invalidate #(
  parameter int SLICES = 8
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              inv_valid,
  output logic              inv_ready,
  input  logic [1:0]        inv_kind,
  input  logic [31:0]       inv_addr,
  input  logic [SLICES-1:0] slice_done,          // from the spine flops beside the unit
  output logic              broadcast_valid,     // first spine stage towards the slices
  output logic [1:0]        broadcast_kind,
  output logic [31:0]       broadcast_addr
);

  logic              accept;
  logic [SLICES-1:0] done_seen;
  logic [SLICES-1:0] done_now;

  assign accept = inv_valid & inv_ready;
  assign done_now = done_seen | slice_done;

  // ACCEPT AND BROADCAST
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      broadcast_valid <= 1'b0;
    end else begin
      broadcast_valid <= accept;
    end
    if (accept) begin
      broadcast_kind <= inv_kind;
      broadcast_addr <= inv_addr;
    end
  end

  // DONE COLLECTION
  // The done flags reset to all ones, so inv_ready rises in the first cycle after reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_seen <= '1;
      inv_ready <= 1'b0;
    end else if (accept) begin
      done_seen <= '0;
      inv_ready <= 1'b0;
    end else begin
      done_seen <= done_now;
      inv_ready <= &done_now;
    end
  end

endmodule
