// Scan shift of the placed slice netlist, with every chain flushed from scan_in to scan_out.
module scan_shift_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 7;
  localparam realtime SHIFT_PERIOD = 10.0;
  localparam int PATTERN_BITS = 192;
  localparam int ERROR_LIMIT = 20;

  // CLOCK AND SCAN PORTS
  // The clock starts high so that no rising edge comes before the first pattern bit.
  logic clk = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = 'x;
  logic [CHAINS-1:0] scan_out;

  initial forever #(SHIFT_PERIOD / 2.0) clk = ~clk;

  // Every functional input is held low, reset included, because a flop in shift takes only its
  // scan input.
  translator_slice dut (
    .clk                 (clk),
    .rst_n               (1'b0),
    .tex_req_valid       (1'b0),
    .tex_req_ready       (),
    .tex_req_data        (96'd0),
    .tex_rsp_valid       (),
    .tex_rsp_ready       (1'b0),
    .tex_rsp_data        (),
    .alloc_enq_valid     (),
    .alloc_enq_channel   (),
    .alloc_grant_valid   (1'b0),
    .alloc_grant_channel (2'd0),
    .alloc_req_valid     (),
    .alloc_req_channel   (),
    .alloc_req_data      (),
    .fill_valid          (1'b0),
    .fill_data           (64'd0),
    .fill_tag            (7'd0),
    .fill_credit         (),
    .inv_valid           (1'b0),
    .inv_kind            (2'd0),
    .inv_addr            (32'd0),
    .inv_done            (),
    .cfg_valid           (1'b0),
    .cfg_write           (1'b0),
    .cfg_addr            (8'd0),
    .cfg_wdata           (32'd0),
    .cfg_rdata           (),
    .scan_en             (scan_en),
    .scan_in             (scan_in),
    .scan_out            (scan_out)
  );

  // EXPECTED CHAINS
  int expected_length[CHAINS];
  bit expected_inverted[CHAINS];
  int longest;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), expected_length[chain])
          || !$value$plusargs($sformatf("inverted%0d=%%d", chain), expected_inverted[chain])) begin
        $fatal(1, "chain %0d: no +length%0d or +inverted%0d given", chain, chain, chain);
      end
      if (expected_length[chain] > longest) longest = expected_length[chain];
    end
    // A traced chain that this bench has no port for would go unshifted.
    if ($test$plusargs($sformatf("length%0d=", CHAINS))) begin
      $fatal(1, "the netlist has more than %0d chains, which this bench shifts", CHAINS);
    end
  end

  // PATTERN
  // Runs of zeros and ones, then 01 and 0011 toggles, then a pseudo-random stretch that differs
  // between chains, so that a swapped or shortened chain shows as well as a stuck one.
  function automatic bit pattern_bit(int chain, int index);
    bit [15:0] state;
    if (index < 16) return 1'b0;
    if (index < 32) return 1'b1;
    if (index < 64) return index[0];
    if (index < 96) return index[1];
    state = 16'hACE1 ^ 16'(chain * 16'h1F35);
    for (int step = 96; step <= index; step++) state = {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
    return state[0];
  endfunction

  // SHIFT
  // Bit i is presented before the i-th rising edge. The flops start unknown, so the number of
  // edges before a chain's output is first known is its length, and bit i is expected at the
  // output after edge i + length - 1.
  int first_known[CHAINS];
  int mismatches[CHAINS];
  int error_count = 0;

  initial begin
    int total_edges;
    for (int chain = 0; chain < CHAINS; chain++) begin
      first_known[chain] = -1;
      mismatches[chain] = 0;
    end
    #1;
    total_edges = longest + PATTERN_BITS;
    for (int edge_index = 0; edge_index < total_edges; edge_index++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = pattern_bit(chain, edge_index % PATTERN_BITS);
      @(posedge clk);
      #1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        int index;
        if (first_known[chain] < 0 && !$isunknown(scan_out[chain])) first_known[chain] = edge_index + 1;
        index = edge_index + 1 - expected_length[chain];
        if (index >= 0 && index < PATTERN_BITS) begin
          if (scan_out[chain] !== (pattern_bit(chain, index) ^ expected_inverted[chain])) begin
            mismatches[chain]++;
            error_count++;
            if (error_count <= ERROR_LIMIT) begin
              $error("chain %0d: bit %0d arrived as %b after %0d edges, expected %b", chain, index, scan_out[chain],
                     edge_index + 1, pattern_bit(chain, index) ^ expected_inverted[chain]);
            end
          end
        end
      end
    end

    // RESULTS
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops placed, output first known after %0d edges, %0d of %0d pattern bits wrong", chain,
               expected_length[chain], first_known[chain], mismatches[chain], PATTERN_BITS);
      if (first_known[chain] != expected_length[chain]) begin
        error_count++;
        $error("chain %0d: shifts through %0d flops, the placed chain has %0d", chain, first_known[chain],
               expected_length[chain]);
      end
    end
    if (error_count > 0) begin
      $display("SCAN SHIFT FAIL");
    end else begin
      $display("SCAN SHIFT PASS");
    end
    $finish;
  end

endmodule
