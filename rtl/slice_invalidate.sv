// One-entry invalidate register that sends the invalidate down the lookup pipeline.
module slice_invalidate (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        inv_valid,
  input  logic [1:0]  inv_kind,
  input  logic [31:0] inv_addr,
  output logic        inv_done,

  input  logic        inject,
  input  logic        applied,
  output logic        waiting,
  output logic        travelling,
  output logic [1:0]  kind,
  output logic [31:0] address
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= 1'b0;
      travelling <= 1'b0;
      inv_done <= 1'b0;
    end else begin
      if (inv_valid) begin
        waiting <= 1'b1;
      end else if (inject) begin
        waiting <= 1'b0;
      end
      if (inject) begin
        travelling <= 1'b1;
      end else if (applied) begin
        travelling <= 1'b0;
      end
      inv_done <= applied;
    end
  end

  always_ff @(posedge clk) begin
    if (inv_valid) begin
      kind <= inv_kind;
      address <= inv_addr;
    end
  end

endmodule
