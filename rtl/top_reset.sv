// Reset synchronizers for both clock domains and the first stage of the slices' reset pipeline.
module top_reset (
  input  logic clk,
  input  logic reg_clk,
  input  logic rst_n,
  input  logic reg_rst_n,
  output logic core_rst_n,       // synchronous, for the top's core logic
  output logic register_rst_n,   // synchronous, for the reg_clk logic
  output logic slice_rst_n       // one stage on, for the edge flop in front of each slice
);

  synchronizer u_core_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (core_rst_n)
  );

  synchronizer u_register_sync (
    .clk (reg_clk),
    .d   (reg_rst_n),
    .q   (register_rst_n)
  );

  // SLICE RESET PIPELINE
  always_ff @(posedge clk) begin
    slice_rst_n <= core_rst_n;
  end

endmodule
