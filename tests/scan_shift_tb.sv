// Scan shift of a slice or top netlist, with every chain flushed from scan_in to scan_out.
module scan_shift_tb #(
  parameter bit TOP = 1'b0             // texture_translator, else translator_slice
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = TOP ? 64 : 7;
  localparam int REG_CLK_CHAIN = TOP ? 7 : -1;
  localparam realtime SHIFT_PERIOD = 10.0;
  localparam int PATTERN_BITS = 192;
  localparam int ERROR_LIMIT = 20;

  // CLOCKS AND SCAN PORTS
  // Both clocks start high, so that no rising edge comes before the first pattern bit. The
  // register clock runs a quarter period behind the core clock, so that a flop on the other
  // clock moves its bit at the wrong time and its chain shows one flop short or long.
  logic clk = 1'b1;
  logic reg_clk = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = 'x;
  logic [CHAINS-1:0] scan_out;

  initial forever #(SHIFT_PERIOD / 2.0) clk = ~clk;

  initial begin
    #(SHIFT_PERIOD / 4.0);
    forever #(SHIFT_PERIOD / 2.0) reg_clk = ~reg_clk;
  end

  // DESIGN
  // Every functional input is held low, resets included, because a flop in shift takes only its
  // scan input.
  if (TOP) begin : g_top
    texture_translator dut (
      .clk            (clk),
      .rst_n          (1'b0),
      .reg_clk        (reg_clk),
      .reg_rst_n      (1'b0),
      .tex_req_valid  (8'd0),
      .tex_req_ready  (),
      .tex_req_data   (768'd0),
      .tex_rsp_valid  (),
      .tex_rsp_ready  (8'd0),
      .tex_rsp_data   (),
      .l2_req_valid   (),
      .l2_req_credit  (4'd0),
      .l2_req_data    (),
      .l2_fill_valid  (4'd0),
      .l2_fill_credit (),
      .l2_fill_data   (256'd0),
      .l2_fill_tag    (40'd0),
      .inv_valid      (1'b0),
      .inv_ready      (),
      .inv_kind       (2'd0),
      .inv_addr       (32'd0),
      .reg_req        (1'b0),
      .reg_write      (1'b0),
      .reg_addr       (8'd0),
      .reg_wdata      (32'd0),
      .reg_ack        (),
      .reg_rdata      (),
      .scan_en        (scan_en),
      .scan_in        (scan_in),
      .scan_out       (scan_out)
    );
  end else begin : g_slice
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
  end

  // EXPECTED CHAINS
  int expected_length[CHAINS];
  bit expected_inverted[CHAINS];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), expected_length[chain])
          || !$value$plusargs($sformatf("inverted%0d=%%d", chain), expected_inverted[chain])) begin
        $fatal(1, "chain %0d: no +length%0d or +inverted%0d given", chain, chain, chain);
      end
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

  // CLOCK DOMAINS
  // Domain 0 is clk and domain 1 is reg_clk.
  function automatic int chain_domain(int chain);
    return chain == REG_CLK_CHAIN ? 1 : 0;
  endfunction

  task automatic clock_edge(int domain, bit rising);
    if (domain == 0 && rising) @(posedge clk);
    else if (domain == 0) @(negedge clk);
    else if (rising) @(posedge reg_clk);
    else @(negedge reg_clk);
  endtask

  // SHIFT
  // Bit i is presented before the i-th rising edge of the chain's clock. The flops start unknown,
  // so the number of edges before a chain's output is first known is its length, and bit i is
  // expected at the output after edge i + length - 1.
  int first_known[CHAINS];
  int mismatches[CHAINS];
  int error_count = 0;

  task automatic shift_domain(int domain);
    int longest = -1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (chain_domain(chain) == domain && expected_length[chain] > longest) longest = expected_length[chain];
    end
    if (longest < 0) return;
    for (int edge_index = 0; edge_index < longest + PATTERN_BITS; edge_index++) begin
      clock_edge(domain, 1'b0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (chain_domain(chain) == domain) scan_in[chain] = pattern_bit(chain, edge_index % PATTERN_BITS);
      end
      clock_edge(domain, 1'b1);
      #1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        int index;
        if (chain_domain(chain) != domain) continue;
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
  endtask

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      first_known[chain] = -1;
      mismatches[chain] = 0;
    end
    #1;
    fork
      shift_domain(0);
      shift_domain(1);
    join

    // RESULTS
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d on %s: %0d flops traced, output first known after %0d edges, %0d of %0d pattern bits wrong",
               chain, chain_domain(chain) ? "reg_clk" : "clk", expected_length[chain], first_known[chain],
               mismatches[chain], PATTERN_BITS);
      if (first_known[chain] != expected_length[chain]) begin
        error_count++;
        $error("chain %0d: shifts through %0d flops, the traced chain has %0d", chain, first_known[chain],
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
