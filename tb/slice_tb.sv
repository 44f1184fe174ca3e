// Slice testbench for a full miss table at a chosen entry count.
module slice_tb #(
  parameter int MISS_ENTRIES = 0  // 0 keeps the slice's own default
);
  timeunit 1ns;
  timeprecision 1ps;

  import translator_model::*;
  import translator_scoreboard::*;

  localparam longint WATCHDOG_CYCLES = 20000;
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
  logic inv_valid = 1'b0;
  logic [1:0] inv_kind = 2'd0;
  logic [31:0] inv_addr = 32'd0;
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
      .inv_valid (inv_valid), .inv_kind (inv_kind), .inv_addr (inv_addr), .inv_done (inv_done),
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
      .inv_valid (inv_valid), .inv_kind (inv_kind), .inv_addr (inv_addr), .inv_done (inv_done),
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

  // INVALIDATE MONITOR
  // The slice takes an invalidate at the edge that samples inv_valid and completes it at the edge that samples
  // inv_done.
  longint invalidates_completed = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (inv_valid === 1'b1) invalidate_seen(int'(inv_kind), inv_addr);
      if ($isunknown(inv_done)) fail("inv_done unknown");
      if (inv_done === 1'b1) begin
        invalidate_finished(cycle);
        invalidates_completed++;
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

  task automatic wait_answered(int limit, string label);
    int waited;
    waited = 0;
    while (outstanding() > 0 && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (outstanding() > 0) finish_with($sformatf("%s: %0d requests still unanswered after %0d cycles", label, outstanding(), limit));
  endtask

  function automatic bit [26:0] current_key(bit [31:0] page, int sector);
    bit [2:0] sector_bits;
    sector_bits = sector[2:0];
    return {page_frame(page, page_generation(page)), sector_bits};
  endfunction

  // RUN
  string test_name;
  bit test_started = 0;

  initial begin
    reset_model();
    core_reset_seen();
    if (!$value$plusargs("test=%s", test_name)) test_name = "table_full";
    wait_cycles(20);
    rst_n = 1'b1;
    wait_cycles(10);
    $display("test %s, slice with %0d miss entries", test_name, miss_entries);
    case (test_name)
      "table_full", "invalidate_overflow": test_started = 1;
      default: finish_with($sformatf("unknown test %s", test_name));
    endcase
  end

  // TABLE FULL
  initial begin
    longint sent;
    wait (test_started);
    if (test_name == "table_full") begin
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
  end

  // INVALIDATE AGAINST A FULL ENTRY PAIR
  // A page, or a sector of a cached page, misses with sixteen waiters, which fill its primary entry and one overflow
  // entry, and the L2 takes the request and so reads the old value while the fill is held. The page or sector is
  // remapped as its invalidate (of the page, the sector or everything) arrives. The unit sends requests to it every
  // cycle or every other cycle from an offset around the arrival and takes responses in half of the cycles, so a
  // request that matched the full entries before their mark overflows them into a marked entry right behind the
  // invalidate. The fills are released 16 cycles after the arrival. The scoreboard fails any response taken after
  // inv_done that carries the old value. A sector's marked overflow is forwarded only to M1, whose request entered T1
  // before the invalidate passed M2 and so is answered before inv_done, which leaves the sector rounds without a
  // failing path on the forwarding.
  task automatic overflow_round(int kind, int offset, int spacing, int round);
    bit [31:0] page;
    bit [26:0] key;
    int sector;
    int tiles[$];
    longint arrival;
    longint completed_before;
    int waited;

    page = 32'h0060_0000 + 32'h100 * kind + round;
    sector = 1 + round % 7;
    if (kind == INVALIDATE_SECTOR) begin
      push_request(0, address_of(page, 0, 0), 0);
      wait_answered(500, "invalidate overflow warm-up");
    end
    key = current_key(page, sector);
    for (int tile = 0; tile < 32; tile++) begin
      bit [39:0] pa;
      bit [4:0] tile_bits;
      tile_bits = tile[4:0];
      pa = {key, tile_bits, 8'd0};
      if (size_from_code(1, code_of(sector_codes(key, sector_generation(key)), pa))
          != size_from_code(1, code_of(sector_codes(key, sector_generation(key) + 1), pa))) begin
        tiles.push_back(tile);
      end
    end
    if (tiles.size() == 0) finish_with($sformatf("invalidate overflow: sector %07h has no tile whose size changes", key));

    // Sixteen waiters with the fill held
    for (int c = 0; c < CHANNELS; c++) l2_hold[c] = 1;
    for (int index = 0; index < 16; index++) begin
      if (kind == INVALIDATE_SECTOR) push_request(0, address_of(page, sector, tiles[index % tiles.size()]), 0);
      else push_request(0, address_of(page, index % 8, index), 0);
    end
    waited = 0;
    while ((issue_queue[0].size() > 0 || presenting[0]
            || (kind == INVALIDATE_SECTOR ? key_requests(0, 1, {11'd0, key}) : key_requests(0, 0, {6'd0, page})) == 0)
           && waited < 200) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= 200) finish_with($sformatf("invalidate overflow, kind %0d round %0d: the sixteen waiters did not reach the L2", kind, round));
    wait_cycles(12);

    // Invalidate with the remap, and the stream behind it
    if (kind == INVALIDATE_SECTOR) bump_sector(key);
    else bump_page(page);
    response_ready_percent[0] = 50;
    arrival = cycle + 8;
    for (int index = 0; index < 24; index++) begin
      bit [47:0] va;
      if (kind == INVALIDATE_SECTOR) va = address_of(page, sector, tiles[(16 + index) % tiles.size()]);
      else va = address_of(page, index % 8, 16 + index);
      push_request(0, va, 0, 12'd0, 12'd0, int'(arrival) + offset + spacing * index);
    end
    while (cycle + 1 < arrival) @(negedge clk);
    completed_before = invalidates_completed;
    inv_valid = 1'b1;
    inv_kind = 2'(kind);
    inv_addr = kind == INVALIDATE_SECTOR ? {5'd0, key} : page;
    @(negedge clk);
    inv_valid = 1'b0;
    while (cycle < arrival + 16) @(negedge clk);
    for (int c = 0; c < CHANNELS; c++) l2_hold[c] = 0;
    waited = 0;
    while (invalidates_completed == completed_before && waited < 2000) begin
      @(negedge clk);
      waited++;
    end
    if (invalidates_completed == completed_before) finish_with($sformatf("invalidate overflow, kind %0d round %0d: no inv_done", kind, round));
    wait_answered(2000, $sformatf("invalidate overflow, kind %0d round %0d", kind, round));
    $display("invalidate overflow, kind %0d offset %0d spacing %0d: arrival at %0d, inv_done at %0d, errors so far %0d", kind, offset, spacing,
             arrival, invalidate_history[$].complete_cycle, error_count);
    response_ready_percent[0] = 100;
    wait_cycles(10);
  endtask

  initial begin
    wait (test_started);
    if (test_name == "invalidate_overflow") begin
      l2_latency_min = 2;
      l2_latency_max = 2;
      for (int kind = 0; kind < 3; kind++) begin
        for (int offset = -6; offset <= 3; offset++) begin
          for (int spacing = 1; spacing <= 2; spacing++) begin
            overflow_round(kind, offset, spacing, 20 * spacing + offset + 6);
          end
        end
      end
      $display("requests accepted %0d, responses %0d, invalidates completed %0d", accepted_count[0], response_count[0],
               invalidates_completed);
      finish_with("");
    end
  end

endmodule
