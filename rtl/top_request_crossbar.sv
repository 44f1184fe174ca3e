// Request crossbar from the slices' spine flops to the L2 channel ports.
module top_request_crossbar #(
  parameter int SLICES = 8,
  parameter int CHANNELS = 4
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic [SLICES-1:0]         request_valid,
  input  logic [SLICES-1:0][1:0]    request_channel,
  input  logic [SLICES-1:0][44:0]   request_data,    // {kind, entry, address}
  output logic [CHANNELS-1:0]       l2_req_valid,
  output logic [CHANNELS-1:0][47:0] l2_req_data      // {kind, slice, entry, address}
);

  logic [CHANNELS-1:0][SLICES-1:0] select;
  logic [CHANNELS-1:0][47:0]       word;

  // The allocator grants a channel to one slice per cycle and every slice answers after the same
  // delay, so at most one slice at a time selects a channel and the mux can be AND-OR.
  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      word[c] = '0;
      for (int s = 0; s < SLICES; s++) begin
        select[c][s] = request_valid[s] && request_channel[s] == 2'(c);
        word[c] = word[c] | ({48{select[c][s]}} & {request_data[s][44], 3'(s), request_data[s][43:0]});
      end
    end
  end

  // CHANNEL OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (!rst_n) begin
        l2_req_valid[c] <= 1'b0;
      end else begin
        l2_req_valid[c] <= |select[c];
      end
      l2_req_data[c] <= word[c];
    end
  end

endmodule
