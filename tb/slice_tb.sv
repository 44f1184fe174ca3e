// Slice testbench for a full miss table at a chosen entry count.
module slice_tb #(
  parameter int MISS_ENTRIES = 0  // 0 keeps the slice's own default
);
  timeunit 1ns;
  timeprecision 1ps;

  import translator_model::*;
  import translator_scoreboard::*;

  localparam longint WATCHDOG_CYCLES = 12000;
  localparam int SLICE_FILL_CREDITS = 8;
  localparam int L2_REQUEST_CREDITS = 4;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  initial forever #0.588 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!finished && cycle >= WATCHDOG_CYCLES) finish_with("watchdog: test still running");
  end

  // SLICE PORTS
  logic tex_req_valid;
  logic tex_req_ready;
  logic [95:0] tex_req_data;
  logic tex_rsp_valid;
  logic tex_rsp_ready;
  logic [63:0] tex_rsp_data;
  logic alloc_enq_valid;
  logic [1:0] alloc_enq_channel;
  logic alloc_grant_valid = 1'b0;
  logic [1:0] alloc_grant_channel = 2'd0;
  logic alloc_req_valid;
  logic [1:0] alloc_req_channel;
  logic [44:0] alloc_req_data;
  logic fill_valid = 1'b0;
  logic [63:0] fill_data = 64'd0;
  logic [6:0] fill_tag = 7'd0;
  logic fill_credit;
  logic inv_done;
  logic [31:0] cfg_rdata;
  logic [6:0] scan_out;

  if (MISS_ENTRIES == 0) begin : g_default
    translator_slice dut (
      .clk (clk), .rst_n (rst_n),
      .tex_req_valid (tex_req_valid), .tex_req_ready (tex_req_ready), .tex_req_data (tex_req_data),
      .tex_rsp_valid (tex_rsp_valid), .tex_rsp_ready (tex_rsp_ready), .tex_rsp_data (tex_rsp_data),
      .alloc_enq_valid (alloc_enq_valid), .alloc_enq_channel (alloc_enq_channel),
      .alloc_grant_valid (alloc_grant_valid), .alloc_grant_channel (alloc_grant_channel),
      .alloc_req_valid (alloc_req_valid), .alloc_req_channel (alloc_req_channel), .alloc_req_data (alloc_req_data),
      .fill_valid (fill_valid), .fill_data (fill_data), .fill_tag (fill_tag), .fill_credit (fill_credit),
      .inv_valid (1'b0), .inv_kind (2'd0), .inv_addr (32'd0), .inv_done (inv_done),
      .cfg_valid (1'b0), .cfg_write (1'b0), .cfg_addr (8'd0), .cfg_wdata (32'd0), .cfg_rdata (cfg_rdata),
      .scan_en (1'b0), .scan_in (7'd0), .scan_out (scan_out)
    );
    initial miss_entries = dut.MISS_ENTRIES;
  end else begin : g_sized
    translator_slice #(.MISS_ENTRIES(MISS_ENTRIES)) dut (
      .clk (clk), .rst_n (rst_n),
      .tex_req_valid (tex_req_valid), .tex_req_ready (tex_req_ready), .tex_req_data (tex_req_data),
      .tex_rsp_valid (tex_rsp_valid), .tex_rsp_ready (tex_rsp_ready), .tex_rsp_data (tex_rsp_data),
      .alloc_enq_valid (alloc_enq_valid), .alloc_enq_channel (alloc_enq_channel),
      .alloc_grant_valid (alloc_grant_valid), .alloc_grant_channel (alloc_grant_channel),
      .alloc_req_valid (alloc_req_valid), .alloc_req_channel (alloc_req_channel), .alloc_req_data (alloc_req_data),
      .fill_valid (fill_valid), .fill_data (fill_data), .fill_tag (fill_tag), .fill_credit (fill_credit),
      .inv_valid (1'b0), .inv_kind (2'd0), .inv_addr (32'd0), .inv_done (inv_done),
      .cfg_valid (1'b0), .cfg_write (1'b0), .cfg_addr (8'd0), .cfg_wdata (32'd0), .cfg_rdata (cfg_rdata),
      .scan_en (1'b0), .scan_in (7'd0), .scan_out (scan_out)
    );
    initial miss_entries = MISS_ENTRIES;
  end

  texture_unit u_unit (
    .clk       (clk),
    .rst_n     (rst_n),
    .unit      (3'd0),
    .req_valid (tex_req_valid),
    .req_data  (tex_req_data),
    .req_ready (tex_req_ready),
    .rsp_valid (tex_rsp_valid),
    .rsp_ready (tex_rsp_ready),
    .rsp_data  (tex_rsp_data)
  );

  // L2 CHANNELS
  logic [3:0] l2_req_valid = 4'd0;
  logic [47:0] l2_req_word = 48'd0;
  logic [3:0] l2_req_credit;
  logic [3:0] l2_fill_valid;
  logic [63:0] l2_fill_data[CHANNELS];
  logic [9:0] l2_fill_tag[CHANNELS];
  logic [3:0] l2_fill_credit = 4'd0;

  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    l2_channel_model u_channel (
      .clk         (clk),
      .rst_n       (rst_n),
      .channel     (2'(c)),
      .req_valid   (l2_req_valid[c]),
      .req_data    (l2_req_word),
      .req_credit  (l2_req_credit[c]),
      .fill_valid  (l2_fill_valid[c]),
      .fill_data   (l2_fill_data[c]),
      .fill_tag    (l2_fill_tag[c]),
      .fill_credit (l2_fill_credit[c])
    );
  end

  // SPINE MODEL
  // One grant per cycle to a queue that holds a request and whose channel holds an L2 credit, and
  // whole fills into the slice's eight-beat buffer, as the top does.
  int queued[CHANNELS];
  int request_credits[CHANNELS];
  int slice_credits;
  int grant_pointer;
  bit [73:0] channel_beats[CHANNELS][$];
  int fill_channel;
  int fill_beats_left;

  always @(posedge clk) begin
    if (!rst_n) begin
      foreach (queued[c]) begin
        queued[c] = 0;
        request_credits[c] = L2_REQUEST_CREDITS;
        channel_beats[c].delete();
      end
      slice_credits = SLICE_FILL_CREDITS;
      grant_pointer = 0;
      fill_channel = -1;
      fill_beats_left = 0;
      alloc_grant_valid <= 1'b0;
      l2_req_valid <= 4'd0;
      l2_fill_credit <= 4'd0;
      fill_valid <= 1'b0;
    end else begin

      // Enqueues, credits and requests
      if (alloc_enq_valid) queued[alloc_enq_channel]++;
      for (int c = 0; c < CHANNELS; c++) begin
        if (l2_req_credit[c]) request_credits[c]++;
        if (l2_fill_valid[c]) channel_beats[c].push_back({l2_fill_tag[c], l2_fill_data[c]});
      end
      if (fill_credit) begin
        slice_credits++;
        if (slice_credits > SLICE_FILL_CREDITS) fail("slice returned a fill credit with no beat in its buffer");
      end
      l2_req_valid <= 4'd0;
      if (alloc_req_valid) begin
        l2_req_valid[alloc_req_channel] <= 1'b1;
        l2_req_word <= {alloc_req_data[44], 3'd0, alloc_req_data[43:0]};
      end

      // Grant
      alloc_grant_valid <= 1'b0;
      for (int step = 0; step < CHANNELS; step++) begin
        int c;
        c = (grant_pointer + step) % CHANNELS;
        if (queued[c] > 0 && request_credits[c] > 0) begin
          alloc_grant_valid <= 1'b1;
          alloc_grant_channel <= 2'(c);
          queued[c]--;
          request_credits[c]--;
          grant_pointer = (c + 1) % CHANNELS;
          break;
        end
      end

      // Fill beats
      l2_fill_credit <= 4'd0;
      fill_valid <= 1'b0;
      if (fill_beats_left == 0) begin
        for (int step = 0; step < CHANNELS; step++) begin
          int c;
          int beats;
          c = (fill_channel + 1 + step + CHANNELS) % CHANNELS;
          if (channel_beats[c].size() == 0) continue;
          beats = channel_beats[c][0][73] ? 2 : 1;
          if (channel_beats[c].size() >= beats && slice_credits >= beats) begin
            fill_channel = c;
            fill_beats_left = beats;
            slice_credits -= beats;
            break;
          end
        end
      end
      if (fill_beats_left > 0) begin
        bit [73:0] beat;
        beat = channel_beats[fill_channel].pop_front();
        fill_valid <= 1'b1;
        fill_data <= beat[63:0];
        fill_tag <= {beat[73], beat[69:64]};
        l2_fill_credit[fill_channel] <= 1'b1;
        fill_beats_left--;
      end
    end
  end

  // STEPS
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic finish_with(string reason);
    if (reason != "") begin
      error_count++;
      $display("ERROR cycle %0d: %s", cycle, reason);
    end
    $display("FIGURE cycles %0d", cycle);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    finished = 1;
    $finish;
  endtask

  // TABLE FULL
  initial begin
    longint sent;
    reset_model();
    core_reset_seen();
    wait_cycles(20);
    rst_n = 1'b1;
    wait_cycles(10);
    $display("slice with %0d miss entries", miss_entries);
    l2_latency_min = 5;
    l2_latency_max = 5;
    for (int c = 0; c < CHANNELS; c++) l2_hold[c] = 1;

    // One entry with eight waiters in eight uncached sectors, then more pages than entries
    for (int sector = 0; sector < 8; sector++) push_request(0, address_of(32'h0050_0000, sector, sector), 0);
    for (int index = 1; index < miss_entries + 3; index++) push_request(0, address_of(32'h0050_0000 + index, index % 8, 0), 0);
    wait_cycles(300);
    sent = l2_requests_by_slice[0][0];
    $display("%0d translation requests with every fill held", sent);
    if (sent < miss_entries - 2 || sent > miss_entries) begin
      fail($sformatf("%0d translation requests from a table of %0d entries", sent, miss_entries));
    end

    // The page with eight waiters first, then every fill
    l2_release[{3'd0, 1'b0, 38'h0050_0000}] = 1;
    wait_cycles(100);
    for (int c = 0; c < CHANNELS; c++) l2_hold[c] = 0;
    while (outstanding() > 0) @(negedge clk);
    wait_cycles(20);
    for (int c = 0; c < CHANNELS; c++) begin
      if (l2_credits[c] != 8) fail($sformatf("channel %0d: L2 holds %0d fill credits after the drain", c, l2_credits[c]));
    end
    if (slice_credits != SLICE_FILL_CREDITS) fail($sformatf("the slice holds %0d fill credits after the drain", slice_credits));
    $display("requests accepted %0d, responses %0d", accepted_count[0], response_count[0]);
    finish_with("");
  end

endmodule
