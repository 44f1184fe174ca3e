// Four-state check that no control output of the translator is unknown once its reset has acted.
module reset_x_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int SLICES = 8;
  localparam int CHANNELS = 4;
  localparam realtime CORE_PERIOD = 1.176;
  localparam realtime REG_PERIOD = 10.0;
  localparam int CORE_SETTLE_CYCLES = 8;
  localparam int REG_SETTLE_CYCLES = 4;
  localparam int L2_LATENCY = 12;
  localparam int FILL_CREDITS = 8;
  localparam int WAIT_LIMIT = 2000;
  localparam int ERROR_LIMIT = 20;
  localparam longint WATCHDOG_CYCLES = 20000;

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  initial forever #(CORE_PERIOD / 2.0) clk = ~clk;

  // The register clock starts off the core clock's edges, so that the order of the crossings
  // does not depend on the simulator.
  initial begin
    #3.101;
    forever #(REG_PERIOD / 2.0) reg_clk = ~reg_clk;
  end

  // DESIGN PORTS
  logic [7:0]   tex_req_valid = '0;
  logic [7:0]   tex_req_ready;
  logic [767:0] tex_req_data = '0;
  logic [7:0]   tex_rsp_valid;
  logic [7:0]   tex_rsp_ready = '1;
  logic [511:0] tex_rsp_data;
  logic [3:0]   l2_req_valid;
  logic [3:0]   l2_req_credit = '0;
  logic [191:0] l2_req_data;
  logic [3:0]   l2_fill_valid = '0;
  logic [3:0]   l2_fill_credit;
  logic [255:0] l2_fill_data = '0;
  logic [39:0]  l2_fill_tag = '0;
  logic         inv_valid = 1'b0;
  logic         inv_ready;
  logic [1:0]   inv_kind = 2'd0;
  logic [31:0]  inv_addr = '0;
  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [7:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_en = 1'b0;
  logic [63:0]  scan_in = '0;
  logic [63:0]  scan_out;

  texture_translator dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .reg_clk        (reg_clk),
    .reg_rst_n      (reg_rst_n),
    .tex_req_valid  (tex_req_valid),
    .tex_req_ready  (tex_req_ready),
    .tex_req_data   (tex_req_data),
    .tex_rsp_valid  (tex_rsp_valid),
    .tex_rsp_ready  (tex_rsp_ready),
    .tex_rsp_data   (tex_rsp_data),
    .l2_req_valid   (l2_req_valid),
    .l2_req_credit  (l2_req_credit),
    .l2_req_data    (l2_req_data),
    .l2_fill_valid  (l2_fill_valid),
    .l2_fill_credit (l2_fill_credit),
    .l2_fill_data   (l2_fill_data),
    .l2_fill_tag    (l2_fill_tag),
    .inv_valid      (inv_valid),
    .inv_ready      (inv_ready),
    .inv_kind       (inv_kind),
    .inv_addr       (inv_addr),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // CYCLE COUNT AND WATCHDOG
  longint cycle = 0;
  int error_count = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle >= WATCHDOG_CYCLES) begin
      $error("watchdog: still running after %0d cycles", cycle);
      $display("XCHECK FAIL");
      $finish;
    end
  end

  function automatic void fail(string message);
    error_count++;
    if (error_count <= ERROR_LIMIT) $error("cycle %0d: %s", cycle, message);
  endfunction

  // UNKNOWN CONTROL OUTPUTS
  // Judging starts once the reset has passed the synchronizers and the slice pipeline at power-up,
  // and goes on through every later reset, in which nothing may turn unknown again. Data ports are
  // judged only in cycles where their valid or acknowledge is high.
  bit core_judged = 0;
  bit register_judged = 0;
  int core_low_cycles = 0;
  int register_low_cycles = 0;

  always @(posedge clk) begin
    if (!rst_n && core_low_cycles < CORE_SETTLE_CYCLES) core_low_cycles++;
    if (core_low_cycles >= CORE_SETTLE_CYCLES) core_judged = 1;
  end

  always @(posedge reg_clk) begin
    if (!reg_rst_n && register_low_cycles < REG_SETTLE_CYCLES) register_low_cycles++;
    if (register_low_cycles >= REG_SETTLE_CYCLES) register_judged = 1;
  end

  always @(negedge clk) begin
    if (core_judged) begin
      if ($isunknown(tex_req_ready)) fail($sformatf("tex_req_ready %b unknown", tex_req_ready));
      if ($isunknown(tex_rsp_valid)) fail($sformatf("tex_rsp_valid %b unknown", tex_rsp_valid));
      if ($isunknown(l2_req_valid)) fail($sformatf("l2_req_valid %b unknown", l2_req_valid));
      if ($isunknown(l2_fill_credit)) fail($sformatf("l2_fill_credit %b unknown", l2_fill_credit));
      if ($isunknown(inv_ready)) fail("inv_ready unknown");
      for (int unit = 0; unit < SLICES; unit++) begin
        if (tex_rsp_valid[unit] === 1'b1 && $isunknown(tex_rsp_data[64*unit +: 64])) begin
          fail($sformatf("tex_rsp_data of unit %0d unknown while its valid is high", unit));
        end
      end
      for (int c = 0; c < CHANNELS; c++) begin
        if (l2_req_valid[c] === 1'b1 && $isunknown(l2_req_data[48*c +: 48])) begin
          fail($sformatf("l2_req_data of channel %0d unknown while its valid is high", c));
        end
      end
    end
  end

  always @(negedge reg_clk) begin
    if (register_judged) begin
      if ($isunknown(reg_ack)) fail("reg_ack unknown");
      if (reg_ack === 1'b1 && $isunknown(reg_rdata)) fail("reg_rdata unknown while reg_ack is high");
    end
  end

  // TEXTURE UNITS
  // Each unit presents its queue in order and takes every response. A core reset empties the
  // queues, as the texture units share rst_n with the translator.
  logic [95:0] request_queue[SLICES][$];
  longint accepted[SLICES];
  longint answered[SLICES];

  always @(posedge clk) begin
    for (int unit = 0; unit < SLICES; unit++) begin
      if (!rst_n) begin
        request_queue[unit].delete();
        tex_req_valid[unit] <= 1'b0;
        accepted[unit] = 0;
        answered[unit] = 0;
      end else begin
        if (tex_req_valid[unit] && tex_req_ready[unit] === 1'b1) begin
          void'(request_queue[unit].pop_front());
          accepted[unit]++;
        end
        if (tex_rsp_valid[unit] === 1'b1 && tex_rsp_ready[unit]) answered[unit]++;
        tex_req_valid[unit] <= request_queue[unit].size() > 0;
        if (request_queue[unit].size() > 0) tex_req_data[96*unit +: 96] <= request_queue[unit][0];
      end
    end
  end

  function automatic logic [95:0] make_request(int unit, bit [31:0] page, int sector, int format, int tile_x, int tag);
    logic [47:0] va;
    va = {page, 3'(sector), 5'(tag), 8'h00};
    return {20'(tag + 256 * unit), 4'(format), 12'd0, 12'(tile_x), va};
  endfunction

  function automatic bit [31:0] page_of(int unit, int index);
    return 32'h0003_0000 + 32'(unit * 16 + index);
  endfunction

  function automatic longint total(longint counts[SLICES]);
    longint sum;
    sum = 0;
    for (int unit = 0; unit < SLICES; unit++) sum += counts[unit];
    return sum;
  endfunction

  // L2 CHANNELS
  // Each request is answered after a fixed latency, one beat for a translation and two for a
  // metadata sector. The request credit returns in the next cycle, and fills wait for fill credits.
  logic [47:0] l2_queue[CHANNELS][$];
  longint l2_due[CHANNELS][$];
  int l2_credits[CHANNELS];
  int l2_beat[CHANNELS];
  logic [47:0] l2_sending[CHANNELS];
  bit l2_busy[CHANNELS];
  bit l2_hold = 0;
  longint l2_requests = 0;

  always @(posedge clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (!rst_n) begin
        l2_queue[c].delete();
        l2_due[c].delete();
        l2_credits[c] = FILL_CREDITS;
        l2_busy[c] = 0;
        l2_req_credit[c] <= 1'b0;
        l2_fill_valid[c] <= 1'b0;
      end else begin
        l2_req_credit[c] <= l2_req_valid[c] === 1'b1;
        if (l2_req_valid[c] === 1'b1) begin
          l2_queue[c].push_back(l2_req_data[48*c +: 48]);
          l2_due[c].push_back(cycle + L2_LATENCY);
          l2_requests++;
        end
        if (l2_fill_credit[c] === 1'b1) l2_credits[c]++;
        if (!l2_busy[c] && !l2_hold && l2_queue[c].size() > 0 && l2_due[c][0] <= cycle
            && l2_credits[c] >= (l2_queue[c][0][47] ? 2 : 1)) begin
          l2_sending[c] = l2_queue[c].pop_front();
          void'(l2_due[c].pop_front());
          l2_credits[c] -= l2_sending[c][47] ? 2 : 1;
          l2_beat[c] = 0;
          l2_busy[c] = 1;
        end
        l2_fill_valid[c] <= l2_busy[c];
        if (l2_busy[c]) begin
          l2_fill_tag[10*c +: 10] <= {l2_sending[c][47], l2_sending[c][46:44], l2_sending[c][43:38]};
          if (l2_sending[c][47]) begin
            l2_fill_data[64*c +: 64] <= {16{4'(l2_beat[c] * 7 + 3)}} ^ 64'h0123_4567_89AB_CDEF;
          end else begin
            l2_fill_data[64*c +: 64] <= {40'd0, l2_sending[c][23:0] ^ 24'h5A_0000};
          end
          l2_beat[c]++;
          if (l2_beat[c] == (l2_sending[c][47] ? 2 : 1)) l2_busy[c] = 0;
        end
      end
    end
  end

  // REGISTER PORT
  // A register reset in the middle of an access withdraws the request, as the master resets too.
  task automatic register_access(bit write, bit [7:0] address, bit [31:0] value, output bit [31:0] read_value,
                                 output bit completed);
    int waited;
    completed = 0;
    read_value = '0;
    @(negedge reg_clk);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = value;
    waited = 0;
    while (reg_ack !== 1'b1 && reg_rst_n && waited < 100) begin
      @(negedge reg_clk);
      waited++;
    end
    if (!reg_rst_n) begin
      reg_req = 1'b0;
      return;
    end
    if (reg_ack !== 1'b1) begin
      fail($sformatf("register access to %02h not acknowledged", address));
      reg_req = 1'b0;
      return;
    end
    read_value = reg_rdata;
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack !== 1'b0 && waited < 100) begin
      @(negedge reg_clk);
      waited++;
    end
    completed = reg_ack === 1'b0;
  endtask

  task automatic register_expect(bit [7:0] address, bit [31:0] expected);
    bit [31:0] value;
    bit completed;
    register_access(1'b0, address, '0, value, completed);
    if (!completed) fail($sformatf("register read of %02h did not complete", address));
    else if (value !== expected) fail($sformatf("register %02h reads %08h, expected %08h", address, value, expected));
  endtask

  task automatic register_write(bit [7:0] address, bit [31:0] value);
    bit [31:0] ignored;
    bit completed;
    register_access(1'b1, address, value, ignored, completed);
    if (!completed) fail($sformatf("register write to %02h did not complete", address));
  endtask

  // SMALL STEPS
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_answered(string phase);
    int waited;
    waited = 0;
    while ((total(answered) < total(accepted) || outstanding_requests() > 0) && waited < WAIT_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (total(answered) != total(accepted) || outstanding_requests() > 0) begin
      fail($sformatf("%s: %0d of %0d requests answered", phase, total(answered), total(accepted)));
    end
  endtask

  function automatic int outstanding_requests();
    int count;
    count = 0;
    for (int unit = 0; unit < SLICES; unit++) count += request_queue[unit].size();
    return count;
  endfunction

  task automatic invalidate_all();
    int waited;
    @(negedge clk);
    inv_valid = 1'b1;
    inv_kind = 2'd2;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (inv_ready !== 1'b1 && waited < WAIT_LIMIT);
    @(negedge clk);
    inv_valid = 1'b0;
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
    end while (inv_ready !== 1'b1 && waited < WAIT_LIMIT);
    if (inv_ready !== 1'b1) fail("the invalidate was not completed");
  endtask

  task automatic core_reset(int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    wait_cycles(cycles);
    rst_n = 1'b1;
  endtask

  // Requests of every kind on every unit: a translation and metadata miss, a merged miss, an
  // uncompressed format, a tile outside its extent, and the first request again as a hit
  task automatic request_mix(int round);
    for (int unit = 0; unit < SLICES; unit++) begin
      request_queue[unit].push_back(make_request(unit, page_of(unit, round), 0, 1, 0, 0));
      request_queue[unit].push_back(make_request(unit, page_of(unit, round), 5, 1, 1, 1));
      request_queue[unit].push_back(make_request(unit, page_of(unit, round), 2, 2, 2, 2));
      request_queue[unit].push_back(make_request(unit, page_of(unit, round), 3, 3, 200, 3));
    end
  endtask

  // RUN
  initial begin
    longint accepted_before;
    bit [31:0] ignored;
    bit completed;

    // Power-up with both resets low
    repeat (40) @(negedge clk);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    wait_cycles(30);

    // Registers and descriptors
    register_expect(8'h10, 32'h4154_4C42);
    register_write(8'h02, 32'h00FF_FFFF);
    register_write(8'h03, 32'h0206_4064);
    register_expect(8'h02, 32'h00FF_FFFF);
    register_expect(8'h21, 32'd0);

    // Misses, merges, outside tiles and hits
    request_mix(0);
    wait_answered("first requests");
    request_mix(0);
    request_mix(1);
    wait_answered("hits and new misses");
    $display("%0d requests answered, %0d L2 requests", total(answered), l2_requests);
    if (l2_requests == 0) fail("no request reached the L2");

    // Invalidate of everything
    invalidate_all();
    request_mix(0);
    wait_answered("requests after the invalidate");

    // Core reset in mid-traffic, with fills held and a register read waiting for the core
    l2_hold = 1;
    request_mix(2);
    request_mix(3);
    wait_cycles(40);
    fork
      register_access(1'b0, 8'h20, '0, ignored, completed);
    join_none
    core_reset(12);
    l2_hold = 0;
    request_mix(2);
    wait_answered("requests after the core reset");
    wait fork;
    register_expect(8'h10, 32'h4154_4C42);

    // Register reset in the middle of a write, with traffic in the core
    request_mix(4);
    fork
      register_access(1'b1, 8'h04, 32'h0100_0FFF, ignored, completed);
    join_none
    repeat (2) @(negedge reg_clk);
    reg_rst_n = 1'b0;
    repeat (4) @(negedge reg_clk);
    reg_rst_n = 1'b1;
    wait fork;
    register_expect(8'h10, 32'h4154_4C42);
    wait_answered("requests across the register reset");

    // Idle after both resets
    accepted_before = total(accepted);
    wait_cycles(50);
    $display("%0d requests answered in the last phases, %0d L2 requests in all", total(answered), l2_requests);
    if (accepted_before == 0) fail("no request was accepted after the core reset");

    if (error_count > 0) begin
      $display("%0d errors", error_count);
      $display("XCHECK FAIL");
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

endmodule
