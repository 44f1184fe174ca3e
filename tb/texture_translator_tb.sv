// Self-checking testbench of the texture translator, one run per +test name.
module texture_translator_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import translator_model::*;
  import translator_scoreboard::*;

  localparam longint WATCHDOG_CYCLES = 24000;
  localparam realtime REG_PERIOD = 10.0;
  localparam int INVALIDATE_LIMIT = 2000;
  localparam int APPLY_CYCLES = 24;
  localparam int LONE_MISS_LATENCY = 47;

  // CLOCKS
  longint watchdog_cycles = WATCHDOG_CYCLES;
  realtime clk_period = 1.176;
  int error_limit = 20;
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  initial begin
    real period_argument;
    if ($value$plusargs("period_ns=%f", period_argument)) clk_period = period_argument;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  // The register clock starts 3.101 ns late so that its edges never meet an edge of clk at the
  // picosecond resolution, which keeps every simulator's order of the crossings the same. A case can
  // stretch one low phase so that the next rising edge falls a chosen time after a rising edge of
  // clk, which moves every later edge with it.
  int reg_clk_offset_ps = 0;
  bit reg_clk_align = 0;

  initial begin
    #3.101;
    forever begin
      #(REG_PERIOD / 2.0);
      reg_clk = 1'b1;
      #(REG_PERIOD / 2.0);
      reg_clk = 1'b0;
      if (reg_clk_align) begin
        realtime now;
        longint period_ps;
        longint rise_ps;
        longint stretch_ps;
        now = $realtime;
        period_ps = longint'($rtoi(clk_period * 1000.0 + 0.5));
        rise_ps = longint'($rtoi(now * 1000.0 + 0.5)) + longint'($rtoi(REG_PERIOD * 500.0 + 0.5));
        stretch_ps = ((period_ps / 2 + longint'(reg_clk_offset_ps) - rise_ps) % period_ps + period_ps) % period_ps;
        #(real'(stretch_ps) / 1000.0);
        reg_clk_align = 0;
      end
    end
  end

  // DESIGN PORTS
  logic [7:0] tex_req_valid;
  logic [7:0] tex_req_ready;
  logic [767:0] tex_req_data;
  logic [7:0] tex_rsp_valid;
  logic [7:0] tex_rsp_ready;
  logic [511:0] tex_rsp_data;
  logic [3:0] l2_req_valid;
  logic [3:0] l2_req_credit;
  logic [191:0] l2_req_data;
  logic [3:0] l2_fill_valid;
  logic [3:0] l2_fill_credit;
  logic [255:0] l2_fill_data;
  logic [39:0] l2_fill_tag;
  logic inv_valid = 1'b0;
  logic inv_ready;
  logic [1:0] inv_kind = 2'd0;
  logic [31:0] inv_addr = 32'd0;
  logic reg_req;
  logic reg_write;
  logic [7:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic scan_en = 1'b0;
  logic [63:0] scan_in = 64'd0;
  logic [63:0] scan_out;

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

  // TEXTURE UNITS AND L2 CHANNELS
  for (genvar u = 0; u < SLICES; u++) begin : g_unit
    texture_unit u_unit (
      .clk       (clk),
      .rst_n     (rst_n),
      .unit      (3'(u)),
      .req_valid (tex_req_valid[u]),
      .req_data  (tex_req_data[96*u +: 96]),
      .req_ready (tex_req_ready[u]),
      .rsp_valid (tex_rsp_valid[u]),
      .rsp_ready (tex_rsp_ready[u]),
      .rsp_data  (tex_rsp_data[64*u +: 64])
    );
  end

  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    l2_channel_model u_channel (
      .clk         (clk),
      .rst_n       (rst_n),
      .channel     (2'(c)),
      .req_valid   (l2_req_valid[c]),
      .req_data    (l2_req_data[48*c +: 48]),
      .req_credit  (l2_req_credit[c]),
      .fill_valid  (l2_fill_valid[c]),
      .fill_data   (l2_fill_data[64*c +: 64]),
      .fill_tag    (l2_fill_tag[10*c +: 10]),
      .fill_credit (l2_fill_credit[c])
    );
  end

  register_port_driver u_register (
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .rst_n     (rst_n),
    .reg_req   (reg_req),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata)
  );

  // CYCLE COUNT AND WATCHDOG
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!finished && cycle >= watchdog_cycles) finish_failed($sformatf("watchdog: test still running after %0d cycles", cycle));
    if (!finished && error_count >= error_limit) finish_failed("too many errors");
  end

  // CORE RESET WINDOW
  // The ports are judged from six cycles after rst_n falls, when the two synchroniser flops and the
  // two pipeline flops to the slices have all taken the reset, to the cycle after rst_n rises. A
  // reset shorter than six cycles may end before the slices take it, so its end is not judged.
  int reset_low_cycles = 0;
  int last_reset_cycles = 0;
  int cycles_since_rise = 1000;
  longint reset_rise_cycle = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      if (reset_low_cycles == 0) begin
        core_reset_seen();
        reset_descriptors();
      end
      reset_low_cycles++;
      cycles_since_rise = 0;
    end else begin
      if (reset_low_cycles > 0) begin
        reset_applied(cycle);
        reset_rise_cycle = cycle;
        last_reset_cycles = reset_low_cycles;
      end
      reset_low_cycles = 0;
      if (cycles_since_rise < 1000) cycles_since_rise++;
    end
    if ((!rst_n && reset_low_cycles >= 6) || (rst_n && cycles_since_rise <= 1 && reset_rise_cycle > 0 && last_reset_cycles >= 6)) begin
      if (tex_req_ready !== 8'd0) fail($sformatf("tex_req_ready %02h while the core is in reset", tex_req_ready));
      if (inv_ready !== 1'b0) fail("inv_ready high while the core is in reset");
      if (l2_fill_credit !== 4'd0) fail("l2_fill_credit pulsed while the core is in reset");
      if (l2_req_valid !== 4'd0) fail("l2_req_valid high while the core is in reset");
    end
  end

  // INVALIDATE MONITOR
  bit invalidate_outstanding = 0;
  longint invalidates_completed = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      invalidate_outstanding = 0;
    end else begin
      if ($isunknown(inv_ready)) fail("inv_ready unknown");
      if (invalidate_outstanding && inv_ready === 1'b1) begin
        invalidate_finished(cycle);
        invalidate_outstanding = 0;
        invalidates_completed++;
      end
      if (inv_valid && inv_ready === 1'b1) begin
        invalidate_seen(int'(inv_kind), inv_addr);
        invalidate_outstanding = 1;
      end
    end
  end

  // SMALL STEPS
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // A failing step only raises the failure, and one process reports it, because every step that can fail is
  // compiled into its caller
  event failed;

  task automatic finish_failed(string reason);
    $display("ERROR cycle %0d: %s", cycle, reason);
    finished = 1;
    -> failed;
  endtask

  initial begin
    @(failed);
    show_outstanding();
    $display("FIGURE cycles %0d", cycle);
    $display("BENCH FAIL");
    $finish;
  end

  function automatic void show_outstanding();
    for (int unit = 0; unit < SLICES; unit++) begin
      string oldest;
      oldest = "";
      if (pending[unit].size() > 0) begin
        oldest = $sformatf(", oldest tag %05h va %012h accepted at %0d", pending[unit][0].fields.tag,
                           pending[unit][0].fields.va, pending[unit][0].accept_cycle);
      end
      $display("unit %0d: %0d queued, %0d waiting for a response%s", unit, issue_queue[unit].size(), pending[unit].size(),
               oldest);
    end
    for (int c = 0; c < CHANNELS; c++) begin
      $display("channel %0d: %0d requests or fills in the L2, %0d fill credits", c, l2_pending[c], l2_credits[c]);
    end
  endfunction

  task automatic check(bit condition, string message);
    if (!condition) fail(message);
  endtask

  task automatic register_write(bit [7:0] address, bit [31:0] value);
    bit [31:0] ignored;
    bit completed;
    u_register.access(1'b1, address, value, ignored, completed);
    check(completed, $sformatf("register write to %02h did not complete", address));
  endtask

  task automatic register_read(bit [7:0] address, output bit [31:0] value);
    bit completed;
    u_register.access(1'b0, address, 32'd0, value, completed);
    check(completed, $sformatf("register read of %02h did not complete", address));
  endtask

  task automatic register_expect(bit [7:0] address, bit [31:0] expected);
    bit [31:0] value;
    register_read(address, value);
    check(value == expected, $sformatf("register %02h reads %08h, expected %08h", address, value, expected));
  endtask

  // An invalidate completes only once every request accepted up to its acceptance is answered, so a test that
  // holds fills releases them between the start and the wait.
  longint invalidate_completed_before;
  longint invalidate_accept_cycle;
  int invalidate_raised_kind;
  bit [31:0] invalidate_raised_address;
  bench_request invalidate_older[SLICES][$];

  task automatic invalidate_start(int kind, bit [31:0] address);
    int waited;
    invalidate_completed_before = invalidates_completed;
    invalidate_raised_kind = kind;
    invalidate_raised_address = address;
    @(negedge clk);
    inv_valid = 1'b1;
    inv_kind = 2'(kind);
    inv_addr = address;
    waited = 0;
    while (!invalidate_outstanding && invalidates_completed == invalidate_completed_before && waited < INVALIDATE_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    inv_valid = 1'b0;
    if (!invalidate_outstanding && invalidates_completed == invalidate_completed_before) begin
      finish_failed($sformatf("invalidate of kind %0d at %08h not accepted after %0d cycles", kind, address, waited));
    end

    // Requests still unanswered at the first falling edge after the acceptance were all accepted up to it
    invalidate_accept_cycle = invalidate_history[$].accept_cycle;
    for (int unit = 0; unit < SLICES; unit++) invalidate_older[unit] = pending[unit];
    @(negedge clk);
    check(inv_ready === 1'b0 || invalidates_completed != invalidate_completed_before,
          "inv_ready stayed high after an invalidate was accepted");
  endtask

  task automatic invalidate_wait();
    int waited;
    waited = 0;
    while (invalidates_completed == invalidate_completed_before && waited < INVALIDATE_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (invalidates_completed == invalidate_completed_before) begin
      finish_failed($sformatf("invalidate of kind %0d at %08h not completed after %0d cycles", invalidate_raised_kind,
                              invalidate_raised_address, waited));
    end
  endtask

  task automatic invalidate(int kind, bit [31:0] address);
    invalidate_start(kind, address);
    invalidate_wait();
  endtask

  task automatic reset_core(int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    wait_cycles(cycles);
    rst_n = 1'b1;
  endtask

  task automatic wait_l2_requests(int unit, int kind, longint target, int limit);
    int waited;
    waited = 0;
    while (l2_requests_by_slice[unit][kind] < target && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    check(l2_requests_by_slice[unit][kind] >= target,
          $sformatf("slice %0d sent %0d L2 requests of kind %0d, expected %0d", unit, l2_requests_by_slice[unit][kind],
                    kind, target));
  endtask

  function automatic int l2_outstanding();
    int total;
    total = 0;
    for (int c = 0; c < CHANNELS; c++) total += l2_pending[c];
    return total;
  endfunction

  task automatic set_hold(bit hold);
    for (int c = 0; c < CHANNELS; c++) l2_hold[c] = hold;
    if (!hold) l2_release.delete();
  endtask

  function automatic void release_fill(int unit, int kind, bit [37:0] address);
    bit [2:0] unit_bits;
    unit_bits = unit[2:0];
    l2_release[{unit_bits, kind[0], address}] = 1;
  endfunction

  task automatic drain(int limit);
    int waited;
    waited = 0;
    while ((outstanding() > 0 || l2_outstanding() > 0) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (outstanding() > 0 || l2_outstanding() > 0) begin
      finish_failed($sformatf("traffic did not drain within %0d cycles", limit));
    end
  endtask

  task automatic finish_test();
    set_hold(0);
    for (int c = 0; c < CHANNELS; c++) l2_withhold[c] = 0;
    for (int unit = 0; unit < SLICES; unit++) response_ready_percent[unit] = 100;
    drain(6000);
    wait_cycles(20);
    for (int c = 0; c < CHANNELS; c++) begin
      check(l2_credits[c] == 8, $sformatf("channel %0d: L2 holds %0d fill credits after the drain, expected 8", c, l2_credits[c]));
    end
    check(tex_rsp_valid === 8'd0, "responses left over after the drain");
    $display("requests accepted %0d, responses %0d, hit latencies checked %0d (worst %0d cycles)",
             total_accepted(), total_responses(), fast_checked, fast_latency_worst);
    if (finished) return;
    $display("FIGURE cycles %0d", cycle);
    if (error_count > 0) begin
      $display("%0d errors", error_count);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    finished = 1;
    $finish;
  endtask

  function automatic longint total_accepted();
    longint total;
    total = 0;
    for (int unit = 0; unit < SLICES; unit++) total += accepted_count[unit];
    return total;
  endfunction

  function automatic longint total_responses();
    longint total;
    total = 0;
    for (int unit = 0; unit < SLICES; unit++) total += response_count[unit];
    return total;
  endfunction

  // PAGE CHOICE
  // Each test and phase draws pages from its own range so that no two phases share a cache entry.
  function automatic bit [31:0] page_number(int phase, int unit, int index);
    return 32'h0010_0000 * (phase + 1) + 32'h0000_1000 * unit + index;
  endfunction

  function automatic bit [31:0] page_with_frame_bits(int phase, int unit, int index, bit [2:0] low_bits);
    int found;
    found = 0;
    for (int candidate = 0; candidate < 4096; candidate++) begin
      bit [31:0] page;
      page = page_number(phase, unit, candidate);
      if (page_frame(page, page_generation(page)) [2:0] == low_bits) begin
        if (found == index) return page;
        found++;
      end
    end
    return 32'd0;
  endfunction

  function automatic bit [26:0] current_key(bit [31:0] page, int sector);
    bit [2:0] sector_bits;
    sector_bits = sector[2:0];
    return {page_frame(page, page_generation(page)), sector_bits};
  endfunction

  task automatic warm(int unit, bit [31:0] page, int sector, int format = 1);
    push_request(unit, address_of(page, sector, 0), format);
  endtask

  // HIT PASS
  // Every request goes to a page, and in a compressed mode a sector, that the bench knows is cached, so each must be
  // answered within the hit latency limit.
  task automatic hit_pass(int per_unit, int format, int minimum);
    longint checked_before;
    int pushed;
    bit compressed;
    drain(3000);
    compressed = descriptor_mode(descriptor[format]) != 0;
    for (int unit = 0; unit < SLICES; unit++) response_ready_percent[unit] = 100;
    checked_before = fast_checked;
    pushed = 0;
    for (int unit = 0; unit < SLICES; unit++) begin
      bit [23:0] resident[bit [31:0]];
      bit [47:0] addresses[$];
      resident = page_resident[unit];
      foreach (resident[page]) begin
        if (!page_known(unit, page)) continue;
        for (int sector = 0; sector < 8; sector++) begin
          bit [47:0] va;
          va = address_of(page, sector, 0);
          if (!compressed) begin
            addresses.push_back(va);
            break;
          end
          if (sector_known(unit, sector_key(resident[page], va))) addresses.push_back(va);
        end
      end
      if (addresses.size() == 0) continue;
      for (int index = 0; index < per_unit; index++) begin
        push_request(unit, addresses[index % addresses.size()] | (48'(index % 32) << 8), format);
        pushed++;
      end
    end
    drain(3000);
    $display("hit pass: %0d requests to cached entries, %0d answered as hits (worst %0d cycles)", pushed,
             fast_checked - checked_before, fast_latency_worst);
    check(pushed >= minimum, $sformatf("hit pass found %0d cached entries to request, expected %0d", pushed, minimum));
    check(fast_checked - checked_before == longint'(pushed),
          $sformatf("hit pass: %0d of %0d requests were timed as hits", fast_checked - checked_before, pushed));
  endtask

  // The first request is presented in the first cycle after rst_n rises and must be taken as soon
  // as the reset has passed the synchroniser and the pipeline to the slices.
  task automatic check_first_access();
    wait_cycles(2);
    while (cycle < reset_rise_cycle + 12) @(negedge clk);
    for (int unit = 0; unit < SLICES; unit++) begin
      check(first_accept_after_reset[unit] >= 0 && first_accept_after_reset[unit] - reset_rise_cycle <= 8,
            $sformatf("unit %0d: first request after reset accepted at cycle %0d, reset ended at %0d", unit,
                      first_accept_after_reset[unit], reset_rise_cycle));
    end
    $display("first request after reset accepted %0d cycles after rst_n rose", first_accept_after_reset[0] - reset_rise_cycle);
  endtask

  task automatic read_parameters();
    bit [31:0] value;
    register_expect(ADDRESS_ID, ID_VALUE);
    register_read(ADDRESS_PARAM, value);
    check(value[15:8] == 8'(SLICES), $sformatf("PARAM reports %0d slices", value[15:8]));
    check(value[23:16] == 8'(CHANNELS), $sformatf("PARAM reports %0d channels", value[23:16]));
    check(value[31:24] == 8'd0, "PARAM bits 31:24 are not zero");
    check(value[7:0] >= 16 && value[7:0] <= 48, $sformatf("PARAM reports %0d miss entries", value[7:0]));
    miss_entries = int'(value[7:0]);
    $display("PARAM %08h: %0d miss entries", value, miss_entries);
  endtask

  // DIRECTED CASES
  // Each row is a case that its run takes where it calls run_cases, once for every value from first to last. Each
  // kind of case runs in a process of its own, so that its steps are compiled once however many rounds it takes.
  typedef enum int {
    RUN_INVALIDATE,
    RUN_FILL_RACE,
    RUN_TABLE_FULL,
    RUN_CREDIT_WITHHOLD,
    RUN_DESCRIPTOR,
    RUN_RESET_CORE,
    RUN_REGISTER_RESET
  } case_run_t;

  typedef enum int {
    CASE_SECTOR_FILLS,
    CASE_UNCOMPRESSED_ROW,
    CASE_SPARSE_HITS,
    CASE_REPLACEMENT_ORDER,
    CASE_FULL_ENTRY,
    CASE_STALLED_REPLAY,
    CASE_REUSED_PRIMARY,
    CASE_BLOCKED_INVALIDATE,
    CASE_SET_READ,
    CASE_SLOW_MASTER,
    CASE_PAGE_OVERFLOW,
    CASE_SECTOR_OVERFLOW,
    CASE_ALL_OVERFLOW,
    CASE_READ_BEFORE_RESET,
    CASE_READ_AT_ACKNOWLEDGE,
    CASE_WRITE_AT_REPLY
  } case_kind_t;

  typedef struct packed {
    int run;
    int kind;
    int first;
    int last;
    int phase;                       // page range of the first value
    int held;                        // misses held ahead of the case
    int late;                        // cycles added to each unit's request
    int stagger;                     // cycles added per unit, modulo 4
  } case_row_t;

  localparam int CASE_ROWS = 29;
  localparam case_row_t CASES[CASE_ROWS] = '{
    //  run                  kind                     first last phase held late stagger
    '{RUN_INVALIDATE,      CASE_SECTOR_FILLS,        0,   23,   7,    0,   0,   0},
    '{RUN_INVALIDATE,      CASE_PAGE_OVERFLOW,       0,   3,    8,    0,   0,   0},
    '{RUN_INVALIDATE,      CASE_ALL_OVERFLOW,        0,   3,    8,    0,   0,   0},
    '{RUN_INVALIDATE,      CASE_SECTOR_OVERFLOW,     0,   1,    8,    0,   0,   0},
    '{RUN_FILL_RACE,       CASE_UNCOMPRESSED_ROW,    0,   0,    10,   0,   0,   0},
    '{RUN_FILL_RACE,       CASE_SPARSE_HITS,         0,   4,    11,   0,   0,   0},
    '{RUN_FILL_RACE,       CASE_REPLACEMENT_ORDER,   0,   0,    12,   0,   0,   0},
    '{RUN_FILL_RACE,       CASE_SET_READ,            0,   23,   20,   0,   0,   0},
    '{RUN_TABLE_FULL,      CASE_FULL_ENTRY,          0,   3,    5,    7,   0,   0},
    '{RUN_TABLE_FULL,      CASE_FULL_ENTRY,          0,   3,    16,   7,   3,   1},
    '{RUN_TABLE_FULL,      CASE_FULL_ENTRY,          0,   3,    20,   16,  3,   1},
    '{RUN_TABLE_FULL,      CASE_STALLED_REPLAY,      0,   0,    15,   0,   0,   0},
    '{RUN_TABLE_FULL,      CASE_REUSED_PRIMARY,      0,   2,    14,   0,   0,   0},
    '{RUN_CREDIT_WITHHOLD, CASE_BLOCKED_INVALIDATE,  0,   11,   1,    0,   0,   0},
    '{RUN_DESCRIPTOR,      CASE_SLOW_MASTER,         6,   6,    0,    0,   0,   0},

    // Register rows: held is the core reset in clk cycles, late the ns from reg_req to rst_n for a
    // read and the reg_clk cycles that the master keeps reg_req high after reg_ack for a write, and
    // value v puts a rising edge of reg_clk 6 + 8 * stagger * v ps after a rising edge of clk before
    // the access. The 6 ps keep every edge of reg_clk and rst_n off the edges of clk.
    '{RUN_RESET_CORE,      CASE_READ_BEFORE_RESET,   0,   3,    0,    5,   25,  37},
    '{RUN_RESET_CORE,      CASE_READ_BEFORE_RESET,   0,   3,    0,    5,   10,  37},
    '{RUN_RESET_CORE,      CASE_READ_AT_ACKNOWLEDGE, 0,   3,    0,    10,  0,   37},
    '{RUN_RESET_CORE,      CASE_READ_AT_ACKNOWLEDGE, 0,   3,    0,    20,  0,   37},
    '{RUN_RESET_CORE,      CASE_READ_AT_ACKNOWLEDGE, 0,   3,    0,    30,  0,   37},
    '{RUN_RESET_CORE,      CASE_WRITE_AT_REPLY,      0,   3,    0,    4,   0,   37},
    '{RUN_RESET_CORE,      CASE_WRITE_AT_REPLY,      0,   3,    0,    4,   6,   37},
    '{RUN_REGISTER_RESET,  CASE_READ_BEFORE_RESET,   0,   146,  0,    5,   25,  1},
    '{RUN_REGISTER_RESET,  CASE_READ_BEFORE_RESET,   0,   146,  0,    5,   10,  1},
    '{RUN_REGISTER_RESET,  CASE_READ_AT_ACKNOWLEDGE, 0,   146,  0,    10,  0,   1},
    '{RUN_REGISTER_RESET,  CASE_READ_AT_ACKNOWLEDGE, 0,   146,  0,    20,  0,   1},
    '{RUN_REGISTER_RESET,  CASE_READ_AT_ACKNOWLEDGE, 0,   146,  0,    30,  0,   1},
    '{RUN_REGISTER_RESET,  CASE_WRITE_AT_REPLY,      0,   146,  0,    4,   0,   1},
    '{RUN_REGISTER_RESET,  CASE_WRITE_AT_REPLY,      0,   146,  0,    4,   6,   1}
  };

  case_row_t active_row;
  int active_value;
  bit case_busy = 0;

  task automatic run_cases(int run);
    foreach (CASES[row]) begin
      if (CASES[row].run != run) continue;
      for (int value = CASES[row].first; value <= CASES[row].last; value++) begin
        active_row = CASES[row];
        active_value = value;
        case_busy = 1;
        wait (!case_busy);
      end
    end
  endtask

  // One process for each kind of case
  initial forever begin
    wait (case_busy && active_row.kind == CASE_SECTOR_FILLS);
    case_sector_fills(active_value, active_row.phase);
    case_busy = 0;
  end

  initial forever begin
    wait (case_busy && active_row.kind == CASE_UNCOMPRESSED_ROW);
    case_uncompressed_row(active_row.phase);
    case_busy = 0;
  end

  initial forever begin
    wait (case_busy && active_row.kind == CASE_SPARSE_HITS);
    case_sparse_hits(active_value, active_row.first, active_row.last, active_row.phase);
    case_busy = 0;
  end

  initial forever begin
    wait (case_busy && active_row.kind == CASE_REPLACEMENT_ORDER);
    case_replacement_order(active_row.phase);
    case_busy = 0;
  end

  initial forever begin
    wait (case_busy && active_row.kind == CASE_FULL_ENTRY);
    case_full_entry(active_value, active_row.phase + active_value, active_row.held, active_row.late, active_row.stagger);
    case_busy = 0;
  end

  initial forever begin
    wait (case_busy && active_row.kind == CASE_STALLED_REPLAY);
    case_stalled_replay(active_row.phase);
    case_busy = 0;
  end

  initial forever begin
    wait (case_busy && active_row.kind == CASE_REUSED_PRIMARY);
    case_reused_primary(active_value, active_row.phase);
    case_busy = 0;
  end

  initial forever begin
    wait (case_busy && active_row.kind == CASE_BLOCKED_INVALIDATE);
    case_blocked_invalidate(active_value, active_row.phase + active_value);
    case_busy = 0;
  end

  initial forever begin
    wait (case_busy && active_row.kind == CASE_SET_READ);
    case_set_read(active_value, active_row.first, active_row.last, active_row.phase);
    case_busy = 0;
  end

  initial forever begin
    wait (case_busy && active_row.kind == CASE_SLOW_MASTER);
    case_slow_master(active_value);
    case_busy = 0;
  end

  initial forever begin
    wait (case_busy && active_row.kind == CASE_PAGE_OVERFLOW);
    case_marked_overflow(INVALIDATE_PAGE, active_value, active_row.phase);
    case_busy = 0;
  end

  initial forever begin
    wait (case_busy && active_row.kind == CASE_SECTOR_OVERFLOW);
    case_marked_overflow(INVALIDATE_SECTOR, active_value, active_row.phase);
    case_busy = 0;
  end

  initial forever begin
    wait (case_busy && active_row.kind == CASE_ALL_OVERFLOW);
    case_marked_overflow(INVALIDATE_ALL, active_value, active_row.phase);
    case_busy = 0;
  end

  // Metadata fills of every slice against a sector invalidate
  // Every unit misses on the same sector, in unit order two cycles apart, so that the L2 sends their fills in unit
  // order two cycles apart. The fills are released 0 to 23 cycles after the misses are on the L2 port and 24 cycles
  // before the invalidate of the sector is raised, so that in some round each unit's fill lands in every cycle of
  // the window in which the invalidate travels.
  task automatic case_sector_fills(int delay, int phase);
    bit [31:0] page;
    bit [26:0] key;
    int tiles[$];
    longint start;
    page = page_number(phase, 0, delay);
    key = current_key(page, 4);
    for (int unit = 0; unit < SLICES; unit++) warm(unit, page, 0);
    drain(2000);
    set_hold(1);
    changed_tiles(key, sector_generation(key), sector_generation(key) + 1, tiles);
    if (tiles.size() == 0) tiles.push_back(0);
    start = cycle;
    for (int unit = 0; unit < SLICES; unit++) begin
      push_request(unit, address_of(page, 4, tiles[0]), 1, 12'd0, 12'd0, int'(start) + 2 * unit);
    end
    for (int unit = 0; unit < SLICES; unit++) wait_key_request(unit, 1, {11'd0, key}, 100);
    bump_sector(key);
    fork
      automatic int release_delay = delay;
      automatic bit [37:0] release_address = {11'd0, key};
      begin
        wait_cycles(release_delay);
        for (int unit = 0; unit < SLICES; unit++) release_fill(unit, 1, release_address);
      end
    join_none
    wait_cycles(24);
    invalidate(INVALIDATE_SECTOR, {5'd0, key});
    wait_cycles(12);
    set_hold(0);
    drain(2000);
    for (int unit = 0; unit < SLICES; unit++) push_request(unit, address_of(page, 4, tiles[0] + 32), 1);
    drain(2000);
  endtask

  initial forever begin
    wait (case_busy && active_row.kind == CASE_READ_BEFORE_RESET);
    register_across_reset(RESET_AFTER_REQUEST, 6 + 8 * active_row.stagger * active_value, active_row.held, active_row.late);
    case_busy = 0;
  end

  initial forever begin
    wait (case_busy && active_row.kind == CASE_READ_AT_ACKNOWLEDGE);
    register_across_reset(RESET_AFTER_ACKNOWLEDGE, 6 + 8 * active_row.stagger * active_value, active_row.held, 0);
    case_busy = 0;
  end

  initial forever begin
    wait (case_busy && active_row.kind == CASE_WRITE_AT_REPLY);
    u_register.release_delay = active_row.late;
    register_across_reset(RESET_AFTER_REPLY, 6 + 8 * active_row.stagger * active_value, active_row.held, 0);
    u_register.release_delay = 0;
    case_busy = 0;
  end

  // Invalidate against a full primary and overflow entry
  // Every unit misses on page P, or on a sector of the cached page B, with sixteen waiters, which fill a primary entry
  // and one overflow entry in every slice. The L2 takes the requests and so reads the old value, and the fills are
  // held until 16 cycles after an invalidate of the page, the sector or everything is raised with the remap. Every
  // unit then sends twelve requests to it, one per cycle from round + 2 cycles after the raise, and takes a response
  // at most every fifth cycle, so that the responses behind the ones the invalidate waits for trail its completion.
  // A request that matched the full entries before their mark overflows them into a marked entry, and no response
  // taken after inv_ready rises may carry the old value, which the scoreboard checks. A sector's marked overflow is
  // forwarded only to M1, whose request is in the invalidate's done count, so its rounds meet the race without a
  // failing path through it.
  task automatic case_marked_overflow(int kind, int round, int phase);
    bit [31:0] page;
    bit [26:0] key;
    int sector;
    int tiles[$];
    longint raise_cycle;
    page = page_number(phase, 0, 16 * kind + round);
    sector = 1 + round;
    if (kind == INVALIDATE_SECTOR) begin
      for (int unit = 0; unit < SLICES; unit++) warm(unit, page, 0);
      drain(2000);
    end
    key = current_key(page, sector);
    changed_tiles(key, sector_generation(key), sector_generation(key) + 1, tiles);
    check(tiles.size() > 0, $sformatf("marked overflow: sector %07h has no tile whose size changes", key));
    if (tiles.size() == 0) tiles.push_back(0);

    // Sixteen waiters in every slice with the fills held
    set_hold(1);
    for (int unit = 0; unit < SLICES; unit++) begin
      for (int index = 0; index < 16; index++) begin
        if (kind == INVALIDATE_SECTOR) push_request(unit, address_of(page, sector, tiles[index % tiles.size()]), 1);
        else push_request(unit, address_of(page, index % 8, index), 1);
      end
    end
    for (int unit = 0; unit < SLICES; unit++) begin
      if (kind == INVALIDATE_SECTOR) wait_key_request(unit, 1, {11'd0, key}, 200);
      else wait_key_request(unit, 0, {6'd0, page}, 200);
    end
    wait_cycles(16);

    // Invalidate with the remap, and the streams behind it
    if (kind == INVALIDATE_SECTOR) bump_sector(key);
    else bump_page(page);
    raise_cycle = cycle + 8;
    for (int unit = 0; unit < SLICES; unit++) begin
      response_ready_every[unit] = 5;
      for (int index = 0; index < 12; index++) begin
        bit [47:0] va;
        if (kind == INVALIDATE_SECTOR) va = address_of(page, sector, tiles[(16 + index) % tiles.size()]);
        else va = address_of(page, index % 8, 16 + index);
        push_request(unit, va, 1, 12'd0, 12'd0, int'(raise_cycle) + 2 + round + index);
      end
    end
    fork
      automatic longint release_cycle = raise_cycle + 16;
      begin
        while (cycle < release_cycle) @(negedge clk);
        set_hold(0);
      end
    join_none
    while (cycle + 1 < raise_cycle) @(negedge clk);
    if (kind == INVALIDATE_SECTOR) invalidate_start(INVALIDATE_SECTOR, {5'd0, key});
    else invalidate_start(kind, page);
    invalidate_wait();
    $display("marked overflow, kind %0d round %0d: invalidate accepted at %0d, inv_ready high again at %0d", kind, round,
             invalidate_history[$].accept_cycle, invalidate_history[$].complete_cycle);
    drain(2000);
    for (int unit = 0; unit < SLICES; unit++) response_ready_every[unit] = 1;
  endtask

  // Uncompressed requests on the row of a metadata fill
  // After an invalidate-all every set is empty, so a fill takes way 0 and a request that finds no tag reports way 0
  // too. Uncompressed requests to the missing sector read no codes, so they must not hold back its sector write. A
  // second miss on another sector among them must then find the fill engine free and be answered at about the lone
  // latency, like the first.
  task automatic case_uncompressed_row(int phase);
    bench_request misses[$];
    bench_request stream[$];
    int worst;
    invalidate(INVALIDATE_ALL, 32'd0);
    for (int unit = 0; unit < SLICES; unit++) warm(unit, page_number(phase, unit, 0), 0, 0);
    drain(2000);
    l2_latency_min = 20;
    l2_latency_max = 20;
    for (int unit = 0; unit < SLICES; unit++) begin
      bit [31:0] page;
      page = page_number(phase, unit, 0);
      misses.push_back(queue_request(unit, address_of(page, 4 + unit % 4, 0), 1));
      for (int index = 0; index < 100; index++) begin
        stream.push_back(queue_request(unit, address_of(page, 4 + unit % 4, index + 1), 0));
        if (index == 10) misses.push_back(queue_request(unit, address_of(page, unit % 4, 0), 1));
      end
    end
    wait_answered(stream, 2000, "uncompressed requests on the fill's row");
    worst = 0;
    foreach (misses[i]) begin
      int latency;
      latency = int'(misses[i].response_cycle - misses[i].accept_cycle);
      if (latency > worst) worst = latency;
      check(latency <= LONE_MISS_LATENCY + 8,
            $sformatf("unit %0d: a metadata miss among uncompressed requests to a filling sector was answered after %0d cycles",
                      misses[i].unit, latency));
    end
    $display("uncompressed requests on the fill's row: metadata misses answered within %0d cycles", worst);
    l2_latency_min = 1;
    l2_latency_max = 1;
    drain(2000);
  endtask

  // Sparse hits around a metadata fill
  // A hit on a cached sector every fifth cycle, at five phases across units and rounds, so that in some round a hit
  // enters M1 in the cycle of the fill's tag write while the cycles before it left M1 empty. The hit must read the
  // tags again and never be taken for a miss, so its sector is fetched only once.
  task automatic case_sparse_hits(int round, int first, int last, int phase);
    longint start;
    if (round == first) begin
      for (int unit = 0; unit < SLICES; unit++) begin
        warm(unit, page_number(phase, unit, 0), 1);
        warm(unit, page_number(phase, unit, 1), 0, 0);
      end
      drain(2000);
    end
    start = cycle + 4;
    for (int unit = 0; unit < SLICES; unit++) begin
      int offset;
      offset = (unit + round) % 5;
      void'(queue_request(unit, address_of(page_number(phase, unit, 1), 2 + round, 0), 1, int'(start)));
      for (int index = 0; index < 16; index++) begin
        void'(queue_request(unit, address_of(page_number(phase, unit, 0), 1, index), 1, int'(start) + 1 + offset + 5 * index));
      end
    end
    drain(2000);
    if (round == last) begin
      for (int unit = 0; unit < SLICES; unit++) begin
        longint fetched;
        fetched = key_requests(unit, 1, {11'd0, current_key(page_number(phase, unit, 0), 1)});
        check(fetched == 1, $sformatf("unit %0d: a cached sector hit every fifth cycle around fills was fetched %0d times",
                                      unit, fetched));
      end
    end
  endtask

  // Replacement order in every metadata set
  // After an invalidate-all each set of every slice takes six sectors in turn. The first four fill the invalid ways
  // 0 to 3 and leave the pointer at way 0, the fifth replaces way 0 and the sixth way 1, so the fifth sector must
  // still hit afterwards.
  task automatic case_replacement_order(int phase);
    bit [31:0] pages[SLICES][8][6];
    invalidate(INVALIDATE_ALL, 32'd0);
    for (int unit = 0; unit < SLICES; unit++) begin
      for (int low = 0; low < 8; low++) begin
        for (int turn = 0; turn < 6; turn++) begin
          pages[unit][low][turn] = page_with_frame_bits(phase, unit, turn, 3'(low));
          warm(unit, pages[unit][low][turn], 0, 0);
        end
      end
    end
    drain(3000);
    for (int turn = 0; turn < 6; turn++) begin
      for (int unit = 0; unit < SLICES; unit++) begin
        for (int low = 0; low < 8; low++) begin
          for (int sector = 0; sector < 8; sector++) push_request(unit, address_of(pages[unit][low][turn], sector, turn), 1);
        end
      end
      drain(4000);
    end
    for (int unit = 0; unit < SLICES; unit++) begin
      for (int low = 0; low < 8; low++) begin
        for (int sector = 0; sector < 8; sector++) push_request(unit, address_of(pages[unit][low][4], sector, 9), 1);
      end
    end
    drain(3000);
    for (int unit = 0; unit < SLICES; unit++) begin
      int refetched;
      refetched = 0;
      for (int low = 0; low < 8; low++) begin
        for (int sector = 0; sector < 8; sector++) begin
          longint fetched;
          fetched = key_requests(unit, 1, {11'd0, current_key(pages[unit][low][4], sector)});
          if (fetched != 1) begin
            refetched++;
            if (refetched == 1) begin
              fail($sformatf("unit %0d: the fifth sector of set %0d was fetched %0d times, so a later fill replaced it", unit,
                             8 * low + sector, fetched));
            end
          end
        end
      end
      check(refetched == 0, $sformatf("unit %0d: %0d of 64 sets lost their fifth sector", unit, refetched));
    end

    // Six sectors in a set leave the bench unsure which are cached, so the hit pass gets fresh entries
    invalidate(INVALIDATE_ALL, 32'd0);
    for (int unit = 0; unit < SLICES; unit++) begin
      for (int index = 0; index < 4; index++) warm(unit, page_number(phase + 1, unit, index), index);
    end
  endtask

  // A request that meets a full entry at its fill
  // The held misses take the lowest entries, so the next page takes the entry after them and its eight requests fill
  // that entry. Its fill is then released and one more request follows, so that it takes an overflow entry just
  // before the fill, takes one at the edge of the fill with the PPN from the full entry's key, or reads the installed
  // page just after it. The frames are chosen with bit 6 set.
  task automatic case_full_entry(int round, int phase, int held, int late, int stagger);
    bit [31:0] pages[SLICES];
    for (int unit = 0; unit < SLICES; unit++) begin
      for (int candidate = 0; candidate < 4096; candidate++) begin
        bit [31:0] page;
        bit [23:0] frame;
        page = page_number(phase, unit, 100 + candidate);
        frame = page_frame(page, page_generation(page));
        if (frame[6]) begin
          pages[unit] = page;
          break;
        end
      end
    end
    set_hold(1);
    for (int unit = 0; unit < SLICES; unit++) begin
      for (int index = 0; index < held; index++) push_request(unit, address_of(page_number(phase, unit, index), 0, index), 0);
      for (int index = 0; index < 8; index++) push_request(unit, address_of(pages[unit], index, 3 * index), 0);
    end
    for (int unit = 0; unit < SLICES; unit++) wait_key_request(unit, 0, {6'd0, pages[unit]}, 400);
    wait_cycles(20);
    for (int unit = 0; unit < SLICES; unit++) begin
      release_fill(unit, 0, {6'd0, pages[unit]});
      push_request(unit, address_of(pages[unit], 1, 25), 0, 12'd0, 12'd0, int'(cycle) + round + late + stagger * (unit % 4));
    end
    wait_cycles(60);
    set_hold(0);
    drain(3000);
  endtask

  // A stalled replay holds no pipeline slot
  // Held metadata misses leave eight entries free, so that all eight requests to a missing page are admitted. The
  // page takes one entry and each of its waiters needs a chained entry, so the replay stalls at the last waiter.
  // Requests outside their extent must then still be taken one per cycle.
  task automatic case_stalled_replay(int phase);
    bench_request burst[SLICES][$];
    longint sent_before[SLICES];
    int waited;
    bit waiting;
    register_write(8'h0B, make_descriptor(1, 12'd7, 12'd7));
    for (int unit = 0; unit < SLICES; unit++) begin
      for (int index = 0; index < (miss_entries - 2) / 7; index++) warm(unit, page_number(phase, unit, index), 0);
    end
    drain(2000);
    set_hold(1);
    for (int unit = 0; unit < SLICES; unit++) begin
      sent_before[unit] = l2_requests_by_slice[unit][1];
      for (int index = 0; index < miss_entries - 8; index++) begin
        push_request(unit, address_of(page_number(phase, unit, index / 7), 1 + index % 7, index % 32), 1);
      end
    end
    for (int unit = 0; unit < SLICES; unit++) wait_l2_requests(unit, 1, sent_before[unit] + longint'(miss_entries - 8), 400);
    for (int unit = 0; unit < SLICES; unit++) begin
      for (int sector = 0; sector < 8; sector++) push_request(unit, address_of(page_number(phase, unit, 100), sector, sector), 1);
    end
    for (int unit = 0; unit < SLICES; unit++) wait_key_request(unit, 0, {6'd0, page_number(phase, unit, 100)}, 400);
    wait_cycles(60);
    for (int unit = 0; unit < SLICES; unit++) release_fill(unit, 0, {6'd0, page_number(phase, unit, 100)});
    wait_cycles(80);

    // Forty requests outside the extent of format 11 on every unit
    for (int unit = 0; unit < SLICES; unit++) begin
      for (int index = 0; index < 40; index++) begin
        bench_request request;
        request = make_request(unit, address_of(page_number(phase, unit, 200 + index), index % 8, index), 11, 12'd100, 12'd0);
        issue_queue[unit].push_back(request);
        burst[unit].push_back(request);
      end
    end
    waited = 0;
    waiting = 1;
    while (waiting && waited < 400) begin
      @(negedge clk);
      waited++;
      waiting = 0;
      for (int unit = 0; unit < SLICES; unit++) begin
        if (issue_queue[unit].size() > 0 || presenting[unit]) waiting = 1;
      end
    end
    for (int unit = 0; unit < SLICES; unit++) begin
      longint span;
      span = burst[unit][39].accept_cycle - burst[unit][0].accept_cycle + 1;
      check(!waiting && span <= 42, $sformatf("unit %0d: 40 requests outside their extent took %0d cycles beside a stalled replay",
                                              unit, span));
    end
    set_hold(0);
    drain(3000);
  endtask

  // A primary reused while its overflow waits to replay
  // Page A takes entry 0 with eight waiters and C three entries with 24. Held metadata misses then take 0, 7 or 14
  // more entries by round, and four more requests to A take an overflow entry at 4, 11 or 18. The metadata fills are
  // let through first, and then both translation fills together with a stream of new pages, so that a new page
  // takes entry 0 as soon as A's waiters there have replayed, and its fill lands while C's waiters still replay. The
  // overflow must then replay A's waiters with A's frame.
  task automatic case_reused_primary(int round, int phase);
    bit [31:0] first_page;
    bit [31:0] between_page;
    longint released;
    first_page = page_number(phase, 0, 100 * round);
    between_page = page_number(phase, 0, 100 * round + 1);
    for (int unit = 0; unit < SLICES; unit++) begin
      for (int index = 0; index < round; index++) warm(unit, page_number(phase, unit, 100 * round + 50 + index), 0);
    end
    drain(2000);
    set_hold(1);
    for (int unit = 0; unit < SLICES; unit++) begin
      for (int index = 0; index < 8; index++) push_request(unit, address_of(first_page, index, index), 0);
      for (int index = 0; index < 24; index++) push_request(unit, address_of(between_page, index % 8, index), 0);
      for (int index = 0; index < 7 * round; index++) begin
        push_request(unit, address_of(page_number(phase, unit, 100 * round + 50 + index / 7), 1 + index % 7, index), 1);
      end
      for (int index = 0; index < 4; index++) push_request(unit, address_of(first_page, index, 8 + index), 0);
    end
    for (int unit = 0; unit < SLICES; unit++) begin
      wait_key_request(unit, 0, {6'd0, first_page}, 400);
      wait_key_request(unit, 0, {6'd0, between_page}, 400);
    end
    wait_cycles(80);

    // The held metadata misses complete first, so that the new pages find free entries
    for (int unit = 0; unit < SLICES; unit++) begin
      for (int index = 0; index < 7 * round; index++) begin
        release_fill(unit, 1, {11'd0, current_key(page_number(phase, unit, 100 * round + 50 + index / 7), 1 + index % 7)});
      end
    end
    wait_cycles(40 * round);
    released = cycle;
    for (int unit = 0; unit < SLICES; unit++) begin
      release_fill(unit, 0, {6'd0, first_page});
      release_fill(unit, 0, {6'd0, between_page});
      for (int index = 0; index < 20; index++) begin
        bit [31:0] page;
        page = page_number(phase, unit, 100 * round + 10 + index);
        release_fill(unit, 0, {6'd0, page});
        push_request(unit, address_of(page, 0, index), 0, 12'd0, 12'd0, int'(released) + 4 + index);
      end
    end
    wait_cycles(150);
    set_hold(0);
    drain(3000);
  endtask

  // Page invalidate behind a miss that waits at M2
  // Channel 3 keeps its credits, unit 7 uses them up and every other unit fills its queue for channel 3, so a
  // further miss X on channel 3 waits at M2. X and a miss on channel 0 right behind it are presented at offsets that
  // sweep the arrival of a page invalidate, so that on some unit in some round the invalidate waits in M1 between
  // them. It must still clear the page, which every unit requests again once it is done.
  task automatic case_blocked_invalidate(int round, int phase);
    bit [31:0] page;
    longint raise_cycle;
    page = page_number(phase, 0, 2);
    for (int unit = 0; unit < SLICES; unit++) warm(unit, page, 0, 2);
    drain(2000);
    l2_withhold[3] = 1;
    for (int index = 0; index < 4; index++) push_request(7, address_of(page_number(phase, 7, 3 + 4 * index), 0, index), 2);
    while (l2_buffered[3] < 4) @(negedge clk);
    for (int unit = 0; unit < 7; unit++) begin
      for (int index = 0; index < 4; index++) push_request(unit, address_of(page_number(phase, unit, 3 + 4 * index), 0, index), 2);
    end
    wait_cycles(40);
    raise_cycle = cycle + 10;
    for (int unit = 0; unit < 7; unit++) begin
      int offset;
      offset = round + unit - 6;
      push_request(unit, address_of(page_number(phase, unit, 19), 0, 5), 2, 12'd0, 12'd0, int'(raise_cycle) + offset);
      push_request(unit, address_of(page_number(phase, unit, 20), 0, 6), 2, 12'd0, 12'd0, int'(raise_cycle) + offset);
    end
    while (cycle < raise_cycle) @(negedge clk);
    bump_page(page);
    invalidate_start(INVALIDATE_PAGE, page);
    wait_cycles(30);
    l2_withhold[3] = 0;
    invalidate_wait();
    drain(2000);
    for (int unit = 0; unit < SLICES; unit++) push_request(unit, address_of(page, 1, 7), 2);
    drain(2000);
  endtask

  // Set read of a metadata fill against one free cycle
  // Unit 0 hits a cached sector in every cycle while a fill of another sector of the page lands. One request of the
  // stream, at a position swept across the fill, goes to format 0, which this run keeps uncompressed, so it needs
  // neither a tag read nor a sector read. Without it the fill costs the stream three refused requests, for its set
  // read, its sector write and its tag write. The free request saves the set read wherever it enters M1 in one of
  // the four cycles from the cycle after the first beat to the sector write, and one more refusal at two positions
  // where it meets the writes, so over the sweep it saves exactly six.
  int set_read_refused[$];

  task automatic case_set_read(int position, int first, int last, int phase);
    bench_request stream[$];
    bit [31:0] page;
    bit [26:0] key;
    longint start;
    int saved;
    int outside;
    string profile;
    page = page_number(phase, 0, position);
    key = current_key(page, 1);
    warm(0, page, 0);
    drain(2000);
    set_hold(1);
    push_request(0, address_of(page, 1, 0), 1);
    wait_key_request(0, 1, {11'd0, key}, 200);
    wait_cycles(10);
    start = cycle + 2;
    for (int index = 0; index < 48; index++) begin
      stream.push_back(queue_request(0, address_of(page, 0, index % 32), index == position ? 0 : 1, int'(start) + index));
    end
    while (cycle < start + 2) @(negedge clk);
    release_fill(0, 1, {11'd0, key});
    wait_answered(stream, 1000, "set read against a free cycle");
    set_hold(0);
    drain(2000);
    if (position == first) set_read_refused.delete();
    set_read_refused.push_back(int'(stream[47].accept_cycle - stream[0].accept_cycle + 1) - 48);
    if (position == last) begin
      saved = 0;
      outside = 0;
      profile = "";
      foreach (set_read_refused[i]) begin
        saved += 3 - set_read_refused[i];
        if (set_read_refused[i] < 1 || set_read_refused[i] > 3) outside++;
        profile = $sformatf("%s %0d", profile, set_read_refused[i]);
      end
      $display("set read: refused requests by position of the free cycle:%s", profile);
      check(outside == 0 && set_read_refused[0] == 3 && set_read_refused[$] == 3,
            $sformatf("set read: a fill cost the stream other than one to three refused requests:%s", profile));
      check(saved == 6, $sformatf("set read: the free cycle saved %0d refused requests over the sweep, expected 6:%s", saved,
                                  profile));
    end
  endtask

  // Register access across a core reset
  // With reg_clk at the row's phase, a read of DESC10, which holds a value other than its reset value, is raised and
  // rst_n falls 25 ns (or 10 ns, within the access) after reg_req rises, or 1.0 ns after the core side raises its
  // acknowledge at the eighth rising edge of clk after the register side's request. Or rst_n falls 1 ps after reg_ack
  // rises for a write of DESC2, whose master may keep reg_req high a few cycles longer. rst_n stays low for the row's
  // number of clk cycles. reg_ack may still rise at one of the first three rising edges of reg_clk after the fall,
  // for an access carried out before the reset, and a read then carries the value read before it. Apart from that no
  // reg_ack rises in the reset, a read pending when it ends returns the value after it, and both descriptors read
  // back their reset value. Where the probe is bound, an access answered from before the reset is not started again
  // after it, and one pending at its end is started exactly once.
  localparam int RESET_AFTER_REQUEST = 0;
  localparam int RESET_AFTER_ACKNOWLEDGE = 1;
  localparam int RESET_AFTER_REPLY = 2;
  localparam bit [31:0] HELD_DESCRIPTOR = 32'h02D5_621A;
  localparam bit [31:0] WRITTEN_DESCRIPTOR = 32'h0123_ABCD;

  task automatic register_across_reset(int trigger, int offset_ps, int reset_cycles, int request_ns);
    bit write;
    bit [7:0] address;
    bit [31:0] value;
    bit completed;
    realtime fall_time;
    realtime rise_time;
    realtime acknowledge_time;
    longint edges_at_fall;
    longint starts_at_fall;
    int edges;
    bit answered_before;
    string label;

    write = trigger == RESET_AFTER_REPLY;
    address = write ? 8'h02 : 8'h0A;
    if (write) label = $sformatf("register write of %02h across a %0d-cycle core reset, reg_req held %0d cycles", address, reset_cycles,
                                 u_register.release_delay);
    else label = $sformatf("register read of %02h across a %0d-cycle core reset", address, reset_cycles);
    if (trigger == RESET_AFTER_REQUEST) label = $sformatf("%s %0d ns after reg_req", label, request_ns);
    label = $sformatf("%s, reg_clk %0d ps after clk", label, offset_ps);
    if (!write) register_write(address, HELD_DESCRIPTOR);
    reg_clk_offset_ps = offset_ps;
    reg_clk_align = 1;
    wait (!reg_clk_align);
    @(negedge reg_clk);

    // Access and reset
    fall_time = -1.0;
    acknowledge_time = -1.0;
    fork
      u_register.access(write, address, WRITTEN_DESCRIPTOR, value, completed);
      begin
        @(posedge reg_req);
        if (trigger == RESET_AFTER_REQUEST) begin
          #(1.0 * request_ns);
        end else if (trigger == RESET_AFTER_ACKNOWLEDGE) begin
          @(posedge reg_clk);
          repeat (8) @(posedge clk);
          acknowledge_time = $realtime;
          #1.0;
        end else begin
          @(posedge reg_ack);
          #0.001;
        end
        rst_n = 1'b0;
        fall_time = $realtime;
        edges_at_fall = u_register.reg_clk_edges;
        starts_at_fall = register_starts;
        if (register_probe_bound && trigger == RESET_AFTER_ACKNOWLEDGE) begin
          check(register_acknowledge_time == acknowledge_time,
                $sformatf("%s: the core side raised its acknowledge at %0.3f ns, not at %0.3f ns", label, register_acknowledge_time,
                          acknowledge_time));
        end
        #(clk_period * reset_cycles);
        rst_n = 1'b1;
        rise_time = $realtime;
      end
    join

    // Outcome at the ports
    wait_cycles(12);
    check(completed, $sformatf("%s: not completed", label));
    acknowledge_time = u_register.ack_rise_time;
    edges = int'(u_register.ack_rise_edges - edges_at_fall);
    answered_before = acknowledge_time < fall_time || edges <= 3;
    $display("%s: rst_n low from %0.3f to %0.3f ns, reg_ack rose at %0.3f ns (%0d reg_clk edges after the fall) with %08h",
             label, fall_time, rise_time, acknowledge_time, edges, value);
    if (completed && !write) begin
      if (answered_before) begin
        check(value == HELD_DESCRIPTOR, $sformatf("%s: reg_ack rose %0d reg_clk edges after rst_n fell with %08h, not the value %08h read before the reset",
                                                  label, edges, value, HELD_DESCRIPTOR));
      end else if (acknowledge_time < rise_time) begin
        fail($sformatf("%s: reg_ack rose %0d reg_clk edges after rst_n fell, with the core still in reset", label, edges));
      end else begin
        check(value == {6'd0, DESCRIPTOR_RESET[25:0]},
              $sformatf("%s: reg_ack rose after the reset with %08h, not the value %08h after it", label, value, DESCRIPTOR_RESET));
      end
    end

    // Starts on the core side after the fall
    if (completed && register_probe_bound) begin
      longint starts;
      starts = register_starts - starts_at_fall;
      if (answered_before) begin
        check(starts == 0, $sformatf("%s: answered from before the reset, but started again %0d times after it", label, starts));
      end else begin
        check(starts == 1, $sformatf("%s: pending at the end of the reset, but started %0d times after it", label, starts));
      end
    end
    register_expect(address, DESCRIPTOR_RESET);
  endtask

  // Master slow to lower its request
  // reg_req stays high for the given number of reg_clk cycles after each acknowledge, and reg_ack must stay high
  // until it falls.
  task automatic case_slow_master(int release_delay);
    bit [31:0] first_value;
    bit [31:0] second_value;
    first_value = make_descriptor(3, 12'd200, 12'd50);
    second_value = make_descriptor(1, 12'd40, 12'd40);
    u_register.release_delay = release_delay;
    register_write(8'h0A, first_value);
    register_expect(8'h0A, first_value);
    register_expect(ADDRESS_ID, ID_VALUE);
    register_write(8'h0A, second_value);
    register_expect(8'h0A, second_value);
    u_register.release_delay = 0;
  endtask

  // TEST: SMOKE
  task automatic test_smoke();
    check_first_access();
    drain(2000);
    read_parameters();

    // Descriptors of every mode
    register_write(8'h00, make_descriptor(0, 12'd255, 12'd255));
    register_write(8'h01, make_descriptor(1, 12'd255, 12'd255));
    register_write(8'h02, make_descriptor(2, 12'd255, 12'd255));
    register_write(8'h03, make_descriptor(3, 12'd255, 12'd255));
    register_write(8'h04, make_descriptor(1, 12'd15, 12'd7));
    register_expect(8'h02, make_descriptor(2, 12'd255, 12'd255));
    register_write(8'h0F, 32'hFFFF_FFFF);
    register_expect(8'h0F, DESCRIPTOR_MASK);
    register_expect(8'h0E, DESCRIPTOR_RESET);
    register_write(8'h12, 32'h1234_5678);
    register_expect(8'h12, 32'd0);
    register_expect(8'h40, 32'd0);

    // Misses, then the same addresses again as hits
    for (int round = 0; round < 3; round++) begin
      for (int unit = 0; unit < SLICES; unit++) begin
        for (int index = 0; index < 4; index++) begin
          for (int format = 0; format < 5; format++) begin
            bit [11:0] tile_x;
            tile_x = (format == 4 && index == 1) ? 12'd20 : 12'(3 + round);
            push_request(unit, address_of(page_number(0, unit, index), (index + format) % 8, format * 5 + round),
                         format, tile_x, 12'd3);
          end
        end
        push_request(unit, address_of(page_number(0, unit, 0), 1, 9), 4, 12'd15, 12'd8);
      end
      drain(3000);
    end

    // Every way of one translation set, then the formats left at their reset descriptor
    // Four pages share translation set 7 in every slice, and each is hit once all four are cached. Formats 5 to 15
    // are requested after the writes above, so a slice copy that took another format's write shows in the answer.
    for (int unit = 0; unit < SLICES; unit++) begin
      for (int way = 0; way < 4; way++) warm(unit, page_number(0, unit, 7 + 64 * way), 0);
    end
    drain(2000);
    for (int unit = 0; unit < SLICES; unit++) begin
      for (int way = 0; way < 4; way++) push_request(unit, address_of(page_number(0, unit, 7 + 64 * way), 0, 9), 1);
      for (int format = 5; format < 16; format++) begin
        push_request(unit, address_of(page_number(0, unit, 7 + 64 * (format % 4)), 0, format), format, 12'(3 + format),
                     12'd3);
      end
    end
    drain(2000);

    // Counters against the bench's own counts
    for (int unit = 0; unit < SLICES; unit++) begin
      bit [31:0] requests;
      bit [31:0] hits;
      bit [31:0] translation_misses;
      bit [31:0] metadata_misses;
      bit [7:0] base;
      base = ADDRESS_COUNT + 8'(unit * 4);
      register_read(base, requests);
      register_read(base + 8'd1, hits);
      register_read(base + 8'd2, translation_misses);
      register_read(base + 8'd3, metadata_misses);
      check(requests == 32'(accepted_count[unit]),
            $sformatf("slice %0d counts %0d requests, the bench sent %0d", unit, requests, accepted_count[unit]));
      check(hits <= requests, $sformatf("slice %0d counts %0d hits of %0d requests", unit, hits, requests));
      check(translation_misses >= 32'(l2_requests_by_slice[unit][0]),
            $sformatf("slice %0d counts %0d translation misses, it sent %0d", unit, translation_misses,
                      l2_requests_by_slice[unit][0]));
      check(metadata_misses >= 32'(l2_requests_by_slice[unit][1]),
            $sformatf("slice %0d counts %0d metadata misses, it sent %0d", unit, metadata_misses,
                      l2_requests_by_slice[unit][1]));
    end
    check(fast_checked >= 8 * 30, $sformatf("only %0d hit latencies were checked", fast_checked));

    // Counters over a pass of hits
    // Seven hits on every slice must move the request and hit counters by exactly seven and the miss counters not at
    // all, so that a counter bit that is stuck shows.
    expect_counter_steps(7);

    // Counters over merged misses
    // With every fill held, four requests to one missing page make one translation entry and four requests to one
    // missing sector of a cached page make one metadata entry. The other six requests merge and are not misses.
    expect_merged_miss_steps();
  endtask

  task automatic expect_merged_miss_steps();
    bit [31:0] counts_before[SLICES][4];
    bit [31:0] after;
    int expected[4];
    expected = '{8, 4, 1, 1};
    for (int unit = 0; unit < SLICES; unit++) begin
      for (int counter = 0; counter < 4; counter++) begin
        register_read(ADDRESS_COUNT + 8'(unit * 4 + counter), counts_before[unit][counter]);
      end
    end
    set_hold(1);
    for (int unit = 0; unit < SLICES; unit++) begin
      for (int index = 0; index < 4; index++) push_request(unit, address_of(page_number(6, unit, 0), index, 3 * index + 1), 0);
      for (int index = 0; index < 4; index++) begin
        push_request(unit, address_of(page_number(0, unit, 7), 5, 5 * index + 2), 1, 12'd3, 12'd3);
      end
    end
    wait_cycles(80);
    set_hold(0);
    drain(2000);
    for (int unit = 0; unit < SLICES; unit++) begin
      for (int counter = 0; counter < 4; counter++) begin
        register_read(ADDRESS_COUNT + 8'(unit * 4 + counter), after);
        check(after - counts_before[unit][counter] == 32'(expected[counter]),
              $sformatf("slice %0d counter %0d moved from %0d to %0d over merged misses, expected a step of %0d", unit,
                        counter, counts_before[unit][counter], after, expected[counter]));
      end
    end
  endtask

  task automatic expect_counter_steps(int hits);
    bit [31:0] counts_before[SLICES][4];
    bit [31:0] after;
    int expected[4];
    expected = '{hits, hits, 0, 0};
    for (int unit = 0; unit < SLICES; unit++) begin
      for (int counter = 0; counter < 4; counter++) begin
        register_read(ADDRESS_COUNT + 8'(unit * 4 + counter), counts_before[unit][counter]);
      end
    end
    for (int unit = 0; unit < SLICES; unit++) begin
      for (int index = 0; index < hits; index++) begin
        push_request(unit, address_of(page_number(0, unit, 7 + 64 * (index % 4)), 0, index), 1, 12'd3, 12'd3);
      end
    end
    drain(2000);
    for (int unit = 0; unit < SLICES; unit++) begin
      for (int counter = 0; counter < 4; counter++) begin
        register_read(ADDRESS_COUNT + 8'(unit * 4 + counter), after);
        check(after - counts_before[unit][counter] == 32'(expected[counter]),
              $sformatf("slice %0d counter %0d moved from %0d to %0d over %0d hits, expected a step of %0d", unit, counter,
                        counts_before[unit][counter], after, hits, expected[counter]));
      end
    end
  endtask

  // TEST: WORKLOAD
  task automatic test_workload();
    longint window_start_count;
    longint window_end_count;
    longint phase_base[SLICES];
    int window_cycles;
    int sustained_cycles;
    int latency;
    longint checked_before;
    real rate;

    read_parameters();

    // Warm four pages of four sectors on every unit
    for (int unit = 0; unit < SLICES; unit++) begin
      for (int index = 0; index < 4; index++) begin
        for (int sector = 0; sector < 4; sector++) warm(unit, page_number(1, unit, index), sector);
      end
    end
    drain(2000);

    // Hits at full rate on every unit
    hit_pass(200, 1, SLICES * 200);

    // Hits and merged misses with fills held
    // Each unit starts with four hits, which are timed, before the misses that every later request waits behind.
    set_hold(1);
    checked_before = fast_checked;
    for (int unit = 0; unit < SLICES; unit++) begin
      bit [31:0] missing_page;
      bit [31:0] warm_page;
      missing_page = page_number(1, unit, 100);
      warm_page = page_number(1, unit, 0);
      phase_base[unit] = accepted_count[unit];
      for (int hit = 0; hit < 4; hit++) push_request(unit, address_of(page_number(1, unit, hit), hit, 20 + hit), 1);
      push_request(unit, address_of(warm_page, 5, 0), 1);
      push_request(unit, address_of(missing_page, 0, 0), 1);
      for (int repeat_index = 0; repeat_index < 14; repeat_index++) begin
        push_request(unit, address_of(warm_page, 5, 1 + 2 * repeat_index), 1);
        push_request(unit, address_of(warm_page, 5, 2 + 2 * repeat_index), 1);
        push_request(unit, address_of(missing_page, (2 * repeat_index + 1) % 8, repeat_index), 1);
        push_request(unit, address_of(missing_page, (2 * repeat_index + 2) % 8, repeat_index), 1);
        for (int hit = 0; hit < 4; hit++) begin
          push_request(unit, address_of(page_number(1, unit, 1 + hit % 3), (repeat_index + hit) % 4, hit), 1);
        end
      end
    end
    for (int unit = 0; unit < SLICES; unit++) begin
      while (accepted_count[unit] < phase_base[unit] + 6) @(negedge clk);
    end
    window_start_count = total_accepted();
    window_cycles = 100;
    wait_cycles(window_cycles);
    window_end_count = total_accepted();
    $display("Hits and merged misses with every fill held. Each unit repeats two metadata merges, two translation merges and four hits.");
    $display("FIGURE requests_per_cycle %0.3f", real'(window_end_count - window_start_count) / real'(window_cycles));
    check(window_end_count - window_start_count >= 8 * window_cycles,
          $sformatf("%0d requests accepted in %0d cycles of hits and merges, expected %0d",
                    window_end_count - window_start_count, window_cycles, 8 * window_cycles));
    set_hold(0);
    drain(3000);
    check(fast_checked - checked_before >= SLICES * 4,
          $sformatf("%0d hits timed at the start of the held-fill window, expected %0d", fast_checked - checked_before,
                    SLICES * 4));

    // Sustained stream with fills at a fixed L2 latency
    latency = 24;
    l2_latency_min = latency;
    l2_latency_max = latency;
    sustained_cycles = 2000;
    for (int unit = 0; unit < SLICES; unit++) begin
      for (int index = 0; index < sustained_cycles + 400; index++) begin
        int walk;
        int position;
        bit [47:0] base;
        walk = index % 2;
        position = index / 2;
        base = {page_number(2 + walk, unit, 0), 16'h0000};
        push_request(unit, base + 48'(position / 2) * 48'd256 + 48'h40, 1, 12'(position % 64), 12'(walk));
      end
    end
    wait_cycles(50);
    window_start_count = total_accepted();
    $display("FIGURE sustained_start_ns %0.1f", $realtime);
    wait_cycles(sustained_cycles);
    window_end_count = total_accepted();
    $display("FIGURE sustained_end_ns %0.1f", $realtime);
    $display("Sustained stream with a fixed L2 latency of %0d cycles. Each unit alternates two linear walks and reads every tile", latency);
    $display("twice, so 1 request in 64 misses in metadata, 1 in 512 misses in translation and the others hit or merge.");
    $display("FIGURE sustained_requests_per_cycle %0.3f", real'(window_end_count - window_start_count) / real'(sustained_cycles));
    for (int unit = 0; unit < SLICES; unit++) issue_queue[unit].delete();
    drain(3000);

    // Merged misses with fills flowing
    // Format 0 becomes uncompressed, so that its requests fetch only a translation.
    register_write(8'h00, make_descriptor(0, 12'hFFF, 12'hFFF));
    l2_latency_min = 60;
    l2_latency_max = 60;
    merged_window(1, 5, rate);
    $display("Every unit requests new pages of format 0, eight requests per page, with fills at an L2 latency of 60. Each replayed waiter takes a pipeline slot, so no rate is set.");
    $display("FIGURE merged_translation_requests_per_cycle %0.3f", rate);

    // Translations of 40 pages per unit, cached without their metadata
    for (int unit = 0; unit < SLICES; unit++) begin
      for (int index = 0; index < 40; index++) warm(unit, page_number(4, unit, index), 0, 0);
    end
    drain(3000);
    merged_window(0, 4, rate);
    $display("Every unit requests new metadata sectors of cached pages, eight requests per sector, with fills at an L2 latency of 60.");
    $display("FIGURE merged_requests_per_cycle %0.3f", rate);
  endtask

  // MERGED MISS WINDOW
  // Each unit gets groups of eight requests to one new page, or to one new sector of the cached pages, and is kept at
  // least eight requests ahead, so that the window never runs short at any rate up to one per cycle. The window opens
  // 1,000 cycles in, because from an empty miss table the metadata rate takes about 800 cycles to settle.
  task automatic merged_window(bit translation, int phase, output real rate);
    bench_request stream[$];
    int next_group[SLICES];
    int groups;
    int warm_cycles;
    int window_cycles;
    longint start_count;
    groups = 320;
    warm_cycles = 1000;
    window_cycles = 1000;
    next_group = '{default: 0};
    start_count = 0;
    for (int unit = 0; unit < SLICES; unit++) response_ready_percent[unit] = 100;
    for (int step = 0; step < warm_cycles + window_cycles; step++) begin
      if (step == warm_cycles) start_count = total_accepted();
      for (int unit = 0; unit < SLICES; unit++) begin
        while (issue_queue[unit].size() < 8 && next_group[unit] < groups) begin
          int group;
          group = next_group[unit];
          for (int index = 0; index < 8; index++) begin
            if (translation) begin
              stream.push_back(queue_request(unit, address_of(page_number(phase, unit, group), index, 4 * index + group % 4), 0));
            end else begin
              stream.push_back(queue_request(unit, address_of(page_number(phase, unit, group / 8), group % 8, 4 * index + group % 4), 1));
            end
          end
          next_group[unit]++;
        end
      end
      @(negedge clk);
    end
    rate = real'(total_accepted() - start_count) / real'(window_cycles);
    for (int unit = 0; unit < SLICES; unit++) begin
      check(next_group[unit] < groups, $sformatf("merged misses: unit %0d used all %0d groups, so its window ran short", unit, groups));
    end

    // Every request of the window answered and checked
    wait_answered(stream, 3000, "merged misses");
    $display("merged misses: %0d requests in %0d groups, every response checked", stream.size(), stream.size() / 8);
  endtask

  // TEST: CORE RESET
  task automatic test_reset_core();
    longint reset_end;
    longint write_done;
    bit [31:0] new_descriptor3;
    bit [31:0] new_descriptor5;
    bit write_finished;

    read_parameters();
    new_descriptor3 = make_descriptor(2, 12'd100, 12'd100);
    new_descriptor5 = make_descriptor(3, 12'd200, 12'd200);
    register_write(8'h03, new_descriptor3);

    // Traffic with request queues and fill buffers full
    l2_withhold[3] = 1;
    l2_latency_min = 1;
    l2_latency_max = 3;
    set_hold(1);
    for (int unit = 0; unit < SLICES; unit++) begin
      for (int index = 0; index < 60; index++) begin
        push_request(unit, address_of(page_number(0, unit, index % 20), index % 8, index), index % 2 == 0 ? 3 : 1,
                     12'(index % 120), 12'd5);
      end
    end
    wait_cycles(150);
    set_hold(0);
    wait_cycles(4);

    // Reset in mid-traffic, with a register write raised while the core is in reset
    reset_probe = 1;
    @(negedge clk);
    rst_n = 1'b0;
    wait_cycles(6);
    write_finished = 0;
    fork
      begin
        register_write(8'h05, new_descriptor5);
        write_finished = 1;
      end
    join_none
    wait_cycles(60);
    for (int unit = 0; unit < SLICES; unit++) issue_queue[unit].delete();
    for (int unit = 0; unit < SLICES; unit++) begin
      for (int index = 0; index < 30; index++) begin
        push_request(unit, address_of(page_number(1, unit, index % 6), index % 8, index), index % 3 == 0 ? 3 : 0,
                     12'(100 + index), 12'd5);
      end
    end
    l2_withhold[3] = 0;
    reset_probe = 0;
    rst_n = 1'b1;
    reset_end = cycle;
    check_first_access();
    while (!write_finished) @(negedge clk);
    write_done = cycle;
    check(u_register.ack_rise_time > u_register.core_reset_rise_time,
          "the register write raised in reset was acknowledged before the reset ended");
    $display("register write raised in reset completed %0d cycles after the reset ended", write_done - reset_end);
    register_expect(8'h03, DESCRIPTOR_RESET);
    register_expect(8'h05, new_descriptor5);
    for (int unit = 0; unit < SLICES; unit++) begin
      for (int index = 0; index < 20; index++) begin
        push_request(unit, address_of(page_number(1, unit, index % 6), index % 8, index + 40), index % 2 == 0 ? 5 : 3,
                     12'(150 + index), 12'd5);
      end
    end
    drain(3000);

    // Reset of one side
    // A 10-cycle core reset comes while the L2 model keeps four requests of channel 2 without returning their
    // credits and fills run on the other channels. Pages cached before the reset get new frames, so a cache
    // entry, credit or fill that outlived the reset shows at the ports.
    begin
      longint channel_requests;
      for (int unit = 0; unit < SLICES; unit++) warm(unit, page_number(2, unit, 0), 0);
      drain(2000);
      l2_withhold[2] = 1;
      for (int unit = 0; unit < SLICES; unit++) begin
        for (int index = 0; index < 4; index++) begin
          push_request(unit, address_of(page_number(2, unit, 6 + 4 * index), 0, 0), 1);
          push_request(unit, address_of(page_number(2, unit, 5 + 4 * index), 0, 0), 1);
        end
      end
      while (l2_buffered[2] < 4) @(negedge clk);
      wait_cycles(3);
      for (int unit = 0; unit < SLICES; unit++) bump_page(page_number(2, unit, 0));
      reset_probe = 1;
      @(negedge clk);
      rst_n = 1'b0;
      wait_cycles(2);
      for (int unit = 0; unit < SLICES; unit++) begin
        issue_queue[unit].delete();
        push_request(unit, address_of(page_number(2, unit, 0), 0, 3), 1);
        for (int index = 0; index < 6; index++) push_request(unit, address_of(page_number(2, unit, 30 + 4 * index), 1, 0), 1);
      end
      wait_cycles(8);
      reset_probe = 0;
      rst_n = 1'b1;
      channel_requests = l2_requests[2];
      check_first_access();
      wait_cycles(100);
      check(l2_requests[2] - channel_requests == 4,
            $sformatf("channel 2 took %0d requests after the reset, its 4 credits allow exactly 4", l2_requests[2] - channel_requests));
      l2_withhold[2] = 0;
    end

    // Counters cleared by a core reset
    drain(3000);
    reset_core(8);
    wait_cycles(12);
    for (int unit = 0; unit < SLICES; unit++) begin
      for (int counter = 0; counter < 4; counter++) register_expect(ADDRESS_COUNT + 8'(unit * 4 + counter), 32'd0);
    end

    // Register accesses across a core reset at four phases of reg_clk
    if (!register_probe_bound) $display("register file probe not bound, so the register rows are judged at the ports alone");
    run_cases(RUN_RESET_CORE);
    for (int unit = 0; unit < SLICES; unit++) warm(unit, page_number(2, unit, 0), 0);
    drain(2000);
  endtask

  // TEST: REGISTER ACCESS ACROSS A CORE RESET
  // Every register row at 147 phases of reg_clk, 8 ps apart across the clk period. The run needs the probe in the
  // register file.
  task automatic test_register_reset();
    read_parameters();
    if (!register_probe_bound) finish_failed("register_reset needs the probe that the make bench binds into the register file");
    watchdog_cycles = 300000;
    run_cases(RUN_REGISTER_RESET);
    $display("register rows: %0d accesses started by the core side", register_starts);
    for (int unit = 0; unit < SLICES; unit++) warm(unit, page_number(2, unit, 0), 0);
    drain(2000);
  endtask

  // TEST: REGISTER RESET
  task automatic test_reset_reg();
    bit [31:0] value;
    bit completed;
    longint accepted_before[SLICES];
    bit [31:0] first_value;
    bit [31:0] second_value;
    bit access_finished;

    read_parameters();
    register_write(8'h07, make_descriptor(1, 12'd120, 12'd120));
    first_value = make_descriptor(2, 12'd60, 12'd200);
    second_value = make_descriptor(3, 12'd200, 12'd60);
    l2_latency_min = 5;
    l2_latency_max = 20;
    for (int unit = 0; unit < SLICES; unit++) begin
      for (int index = 0; index < 16; index++) warm(unit, page_number(0, unit, index / 4), index % 4);
    end
    drain(2000);

    // Hits of formats 1 and 7 from here on, so that the core runs at full rate through the reset
    for (int unit = 0; unit < SLICES; unit++) begin
      for (int index = 0; index < 900; index++) begin
        push_request(unit, address_of(page_number(0, unit, index % 4), (index / 4) % 4, index), index % 2 == 0 ? 7 : 1,
                     12'(index % 150), 12'(index % 130));
      end
    end
    wait_cycles(100);

    // Register reset in the middle of a write
    access_finished = 0;
    fork
      begin
        u_register.access(1'b1, 8'h07, first_value, value, completed);
        access_finished = 1;
      end
    join_none
    @(negedge reg_clk);
    @(negedge reg_clk);
    check(reg_req === 1'b1 && reg_ack === 1'b0, "the register write was not in its handshake when the reset came");
    for (int unit = 0; unit < SLICES; unit++) accepted_before[unit] = accepted_count[unit];
    reg_rst_n = 1'b0;
    repeat (8) @(negedge reg_clk);
    check(access_finished, "the register write did not end at the register reset");
    check(!completed, "a register write completed through a register reset");
    for (int unit = 0; unit < SLICES; unit++) begin
      check(accepted_count[unit] - accepted_before[unit] >= 40,
            $sformatf("unit %0d: %0d requests accepted during the register reset", unit,
                      accepted_count[unit] - accepted_before[unit]));
    end
    reg_rst_n = 1'b1;

    // First access after the register reset
    register_expect(ADDRESS_ID, ID_VALUE);
    register_write(8'h07, second_value);
    register_expect(8'h07, second_value);
    wait_cycles(200);
    for (int unit = 0; unit < SLICES; unit++) issue_queue[unit].delete();
    drain(3000);

    // Register reset as a core reset ends
    // A read raised while the core is in reset is started by the core in its first cycles after the reset. The
    // register reset withdraws the request a few cycles later, so the read must end without an acknowledge.
    @(negedge clk);
    rst_n = 1'b0;
    wait_cycles(8);
    access_finished = 0;
    fork
      begin
        u_register.access(1'b0, ADDRESS_ID, 32'd0, value, completed);
        access_finished = 1;
      end
    join_none
    repeat (3) @(negedge reg_clk);
    check(reg_req === 1'b1, "the register read was not raised in the core reset");
    wait_cycles(2);
    reg_rst_n = 1'b0;
    @(negedge reg_clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (6) @(negedge reg_clk);
    check(access_finished && !completed, "a register read withdrawn by the register reset was acknowledged");
    reg_rst_n = 1'b1;
    register_expect(ADDRESS_ID, ID_VALUE);
    register_expect(8'h07, DESCRIPTOR_RESET);
    for (int unit = 0; unit < SLICES; unit++) begin
      for (int index = 0; index < 16; index++) warm(unit, page_number(1, unit, index / 4), index % 4);
    end
    drain(2000);
  endtask

  // TEST: INVALIDATE
  task automatic test_invalidate();
    longint translations[SLICES];
    longint sectors[SLICES];
    read_parameters();
    l2_latency_min = 2;
    l2_latency_max = 6;

    // Page invalidate between a miss and its fill
    // One unit at a time, because the invalidate completes only after the held request is answered. The fills are
    // released once the invalidate has reached M2, and the request after it must miss again.
    for (int unit = 0; unit < SLICES; unit++) begin
      set_hold(1);
      push_request(unit, address_of(page_number(0, unit, 0), 0, 1), 1);
      wait_l2_requests(unit, 0, 1, 100);
      bump_page(page_number(0, unit, 0));
      invalidate_start(INVALIDATE_PAGE, page_number(0, unit, 0));
      wait_cycles(APPLY_CYCLES);
      set_hold(0);
      invalidate_wait();
      push_request(unit, address_of(page_number(0, unit, 0), 0, 1), 1);
      wait_l2_requests(unit, 0, 2, 100);
    end
    drain(2000);

    // Sector invalidate between a miss and its fill
    for (int unit = 0; unit < SLICES; unit++) begin
      bit [26:0] key;
      set_hold(1);
      sectors[unit] = l2_requests_by_slice[unit][1];
      push_request(unit, address_of(page_number(0, unit, 0), 3, 2), 1);
      wait_l2_requests(unit, 1, sectors[unit] + 1, 100);
      key = current_key(page_number(0, unit, 0), 3);
      bump_sector(key);
      invalidate_start(INVALIDATE_SECTOR, {5'd0, key});
      wait_cycles(APPLY_CYCLES);
      set_hold(0);
      invalidate_wait();
      push_request(unit, address_of(page_number(0, unit, 0), 3, 2), 1);
      wait_l2_requests(unit, 1, sectors[unit] + 2, 100);
    end
    drain(2000);

    // Invalidate-all between misses and their fills
    // The requests after the invalidate are presented once it has reached M2, so they allocate new entries and send
    // their L2 requests while the marked entries' fills are still held.
    set_hold(1);
    for (int unit = 0; unit < SLICES; unit++) begin
      translations[unit] = l2_requests_by_slice[unit][0];
      sectors[unit] = l2_requests_by_slice[unit][1];
      push_request(unit, address_of(page_number(0, unit, 1), 2, 4), 1);
      push_request(unit, address_of(page_number(0, unit, 0), 5, 4), 1);
    end
    for (int unit = 0; unit < SLICES; unit++) begin
      wait_l2_requests(unit, 0, translations[unit] + 1, 100);
      wait_l2_requests(unit, 1, sectors[unit] + 1, 100);
    end
    for (int unit = 0; unit < SLICES; unit++) begin
      bump_page(page_number(0, unit, 1));
      bump_sector(current_key(page_number(0, unit, 0), 5));
    end
    invalidate_start(INVALIDATE_ALL, 32'd0);
    for (int unit = 0; unit < SLICES; unit++) begin
      push_request(unit, address_of(page_number(0, unit, 1), 2, 4), 1, 12'd0, 12'd0, int'(cycle) + APPLY_CYCLES);
      push_request(unit, address_of(page_number(0, unit, 0), 5, 4), 1, 12'd0, 12'd0, int'(cycle) + APPLY_CYCLES);
    end
    for (int unit = 0; unit < SLICES; unit++) wait_l2_requests(unit, 0, translations[unit] + 3, 100);
    set_hold(0);
    invalidate_wait();
    drain(2000);

    // Page and sector invalidates of cached entries
    for (int unit = 0; unit < SLICES; unit++) begin
      warm(unit, page_number(0, unit, 2), 0);
      warm(unit, page_number(0, unit, 2), 6);
    end
    drain(2000);
    for (int unit = 0; unit < SLICES; unit++) begin
      bump_sector(current_key(page_number(0, unit, 2), 6));
      invalidate(INVALIDATE_SECTOR, {5'd0, current_key(page_number(0, unit, 2), 6)});
      push_request(unit, address_of(page_number(0, unit, 2), 6, 7), 1);
    end
    drain(2000);
    for (int unit = 0; unit < SLICES; unit++) begin
      bump_page(page_number(0, unit, 2));
      invalidate(INVALIDATE_PAGE, page_number(0, unit, 2));
      push_request(unit, address_of(page_number(0, unit, 2), 0, 7), 1);
    end
    drain(2000);

    // No marks
    // The L2 reads the old value when it takes the request and holds the fill until the invalidate has reached M2,
    // so a fill that still installed would answer the later requests with the old value.
    for (int unit = 0; unit < SLICES; unit++) begin
      bit [26:0] key;
      set_hold(1);
      push_request(unit, address_of(page_number(2, unit, 0), 3, 0), 1);
      release_fill(unit, 0, {6'd0, page_number(2, unit, 0)});
      key = current_key(page_number(2, unit, 0), 3);
      wait_key_request(unit, 1, {11'd0, key}, 200);
      bump_sector(key);
      invalidate_start(INVALIDATE_SECTOR, {5'd0, key});
      wait_cycles(APPLY_CYCLES);
      set_hold(0);
      invalidate_wait();
      set_hold(1);
      push_request(unit, address_of(page_number(2, unit, 1), 2, 0), 1);
      wait_key_request(unit, 0, {6'd0, page_number(2, unit, 1)}, 200);
      bump_page(page_number(2, unit, 1));
      invalidate_start(INVALIDATE_PAGE, page_number(2, unit, 1));
      wait_cycles(APPLY_CYCLES);
      set_hold(0);
      invalidate_wait();
    end
    drain(2000);
    for (int unit = 0; unit < SLICES; unit++) begin
      for (int tile = 0; tile < 8; tile++) push_request(unit, address_of(page_number(2, unit, 0), 3, 4 * tile + 1), 1);
      push_request(unit, address_of(page_number(2, unit, 1), 2, 5), 1);
    end
    drain(2000);

    set_hold(1);
    for (int unit = 0; unit < SLICES; unit++) begin
      push_request(unit, address_of(page_number(2, unit, 2), 6, 0), 1);
      release_fill(unit, 0, {6'd0, page_number(2, unit, 2)});
      push_request(unit, address_of(page_number(2, unit, 3), 1, 0), 1);
    end
    for (int unit = 0; unit < SLICES; unit++) begin
      wait_key_request(unit, 1, {11'd0, current_key(page_number(2, unit, 2), 6)}, 200);
      wait_key_request(unit, 0, {6'd0, page_number(2, unit, 3)}, 200);
    end
    for (int unit = 0; unit < SLICES; unit++) begin
      bump_sector(current_key(page_number(2, unit, 2), 6));
      bump_page(page_number(2, unit, 3));
    end
    invalidate_start(INVALIDATE_ALL, 32'd0);
    wait_cycles(APPLY_CYCLES);
    set_hold(0);
    invalidate_wait();
    drain(2000);
    for (int unit = 0; unit < SLICES; unit++) begin
      for (int tile = 0; tile < 8; tile++) push_request(unit, address_of(page_number(2, unit, 2), 6, 4 * tile + 2), 1);
      push_request(unit, address_of(page_number(2, unit, 3), 1, 5), 1);
    end
    drain(2000);

    // Invalidates meeting an allocation
    // Every unit misses on the same page, or on the same sector of a cached page, one cycle later than the unit
    // before it, so that across the units and rounds the invalidate of that page or sector passes the allocation
    // in each stage of the lookup pipeline.
    for (int round = 0; round < 4; round++) begin
      bit [31:0] page;
      bit [26:0] key;
      int sector;
      int start;
      page = page_number(4, 0, round);
      sector = 1 + round;
      if (round >= 2) begin
        for (int unit = 0; unit < SLICES; unit++) warm(unit, page, 0);
        drain(2000);
      end
      start = int'(cycle) + 4 + 4 * (round % 2);
      for (int unit = 0; unit < SLICES; unit++) begin
        push_request(unit, address_of(page, sector, unit), 1, 12'd0, 12'd0, start + unit);
      end
      wait_cycles(9);
      if (round < 2) begin
        bump_page(page);
        invalidate(INVALIDATE_PAGE, page);
      end else begin
        key = current_key(page, sector);
        bump_sector(key);
        invalidate(INVALIDATE_SECTOR, {5'd0, key});
      end
      drain(2000);
    end

    // Fills that land while an invalidate is applied
    // Unit 0's held fill is released one cycle later in each round, from 12 cycles before the invalidate of its page or
    // sector is raised to 11 after, so that in some round the fill reaches the slice in each cycle between the
    // invalidate's lookup and its application. The L2 took the old value, so a fill that installed in that window
    // would answer the later request with it. Rounds 0 to 23 hold a translation fill and rounds 24 to 47 a metadata
    // fill.
    register_write(8'h00, make_descriptor(0, 12'hFFF, 12'hFFF));
    l2_latency_min = 1;
    l2_latency_max = 1;
    for (int round = 0; round < 48; round++) begin
      bit [31:0] page;
      bit [26:0] key;
      int sector;
      bit metadata;
      metadata = round >= 24;
      sector = 1 + round % 7;
      page = page_number(6, 0, round);
      if (metadata) begin
        warm(0, page, 0);
        drain(2000);
      end
      set_hold(1);
      translations[0] = l2_requests_by_slice[0][0];
      sectors[0] = l2_requests_by_slice[0][1];
      if (metadata) begin
        key = current_key(page, sector);
        push_request(0, address_of(page, sector, round), 1);
        wait_l2_requests(0, 1, sectors[0] + 1, 100);
        bump_sector(key);
      end else begin
        push_request(0, address_of(page, 0, round), 0);
        wait_l2_requests(0, 0, translations[0] + 1, 100);
        bump_page(page);
      end
      fork
        automatic int delay = round % 24;
        automatic bit release_metadata = metadata;
        automatic bit [37:0] release_address = metadata ? {11'd0, key} : {6'd0, page};
        begin
          wait_cycles(delay);
          release_fill(0, release_metadata ? 1 : 0, release_address);
        end
      join_none
      wait_cycles(12);
      if (metadata) begin
        invalidate(INVALIDATE_SECTOR, {5'd0, key});
      end else begin
        invalidate(INVALIDATE_PAGE, page);
      end
      wait_cycles(12);
      set_hold(0);
      drain(2000);
      if (metadata) begin
        push_request(0, address_of(page, sector, round + 8), 1);
      end else begin
        push_request(0, address_of(page, 0, round + 8), 0);
      end
      drain(2000);
    end
    run_cases(RUN_INVALIDATE);
    l2_latency_min = 2;
    l2_latency_max = 6;

    // Invalidate-all on idle entries and sets
    for (int unit = 0; unit < SLICES; unit++) begin
      for (int index = 0; index < 16; index++) warm(unit, page_number(1, unit, index * 5), index % 8);
    end
    drain(2000);
    wait_cycles(200);
    for (int unit = 0; unit < SLICES; unit++) begin
      for (int index = 0; index < 16; index++) begin
        if (index % 2 == 0) begin
          bump_page(page_number(1, unit, index * 5));
        end else begin
          bump_sector(current_key(page_number(1, unit, index * 5), index % 8));
        end
      end
    end
    invalidate(INVALIDATE_ALL, 32'd0);
    for (int unit = 0; unit < SLICES; unit++) begin
      for (int index = 0; index < 16; index++) warm(unit, page_number(1, unit, index * 5), index % 8);
    end
  endtask

  // TEST: WHOLE FILLS
  task automatic test_fill_whole();
    longint beats_before;
    longint stream_start;
    read_parameters();
    l2_latency_min = 1;
    l2_latency_max = 1;

    // Split fills
    // Sectors 4 to 7 of a cached page have keys ending in 0 to 3, so their misses go to channels 0 to 3. The
    // four two-beat fills leave the L2 in the same cycles, and a crossbar that granted them beat by beat would
    // hand the slice beats of different fills in a row.
    for (int round = 0; round < 2; round++) begin
      int unit;
      longint released;
      unit = round == 0 ? 0 : 7;
      warm(unit, page_number(0, unit, round), 0);
      drain(1000);
      set_hold(1);
      for (int sector = 4; sector < 8; sector++) push_request(unit, address_of(page_number(0, unit, round), sector, sector), 1);
      for (int sector = 4; sector < 8; sector++) begin
        for (int tile = 0; tile < 2; tile++) push_request(unit, address_of(page_number(0, unit, round), sector, 16 + tile), 1);
      end
      wait_l2_requests(unit, 1, 5, 200);
      wait_cycles(5);
      released = cycle;
      set_hold(0);
      drain(1000);
      wait_cycles(20);
      for (int c = 0; c < CHANNELS; c++) begin
        check(l2_fill_start[c] >= released && l2_fill_start[c] == l2_fill_start[0],
              $sformatf("unit %0d: the fill on channel %0d started at cycle %0d, on channel 0 at %0d, released at %0d", unit,
                        c, l2_fill_start[c], l2_fill_start[0], released));
        check(l2_credits[c] == 8, $sformatf("channel %0d: L2 holds %0d fill credits after four whole fills", c, l2_credits[c]));
      end
    end

    // Sustained fill stream on every channel
    beats_before = 0;
    for (int c = 0; c < CHANNELS; c++) beats_before += l2_beats[c];
    stream_start = cycle;
    for (int unit = 0; unit < SLICES; unit++) begin
      for (int index = 0; index < 160; index++) push_request(unit, address_of(page_number(1, unit, index / 8), index % 8, 0), 1);
    end
    drain(4000);
    begin
      longint beats;
      beats = 0;
      for (int c = 0; c < CHANNELS; c++) beats += l2_beats[c];
      $display("fill stream: %0d beats in %0d cycles on four channels", beats - beats_before, cycle - stream_start);
    end
  endtask

  // TEST: FILL RACE
  // Each unit keeps one metadata set full and follows which page's sector each way holds and where the
  // replacement pointer stands.
  localparam int RACE_SECTOR = 1;
  localparam int RACE_PAGES = 32;
  localparam int RACE_STREAM = 48;

  bit [31:0] race_pages[SLICES][RACE_PAGES];
  int race_way_page[SLICES][4];
  int race_pointer[SLICES];
  int race_next_page[SLICES];

  function automatic void race_install(int unit, int page_index);
    int way;
    way = race_pointer[unit];
    for (int w = 3; w >= 0; w--) begin
      if (race_way_page[unit][w] < 0) way = w;
    end
    race_way_page[unit][way] = page_index;
    race_pointer[unit] = (way + 1) % 4;
  endfunction

  task automatic race_fresh_sector(int unit);
    int page_index;
    page_index = race_next_page[unit];
    race_next_page[unit]++;
    warm(unit, race_pages[unit][page_index], RACE_SECTOR);
    race_install(unit, page_index);
  endtask

  // Sector B of a new page replaces the way under the pointer while that way's sector A is requested every cycle
  task automatic race_round();
    bench_request stream[SLICES][$];
    int victim[SLICES];
    int incoming[SLICES];
    longint victim_requests[SLICES];
    longint released;
    bit waiting;

    // Translation of the incoming page cached through another sector
    for (int unit = 0; unit < SLICES; unit++) begin
      incoming[unit] = race_next_page[unit];
      race_next_page[unit]++;
      warm(unit, race_pages[unit][incoming[unit]], (RACE_SECTOR + 4) % 8);
    end
    drain(2000);

    // Miss on sector B with its fill held
    l2_hold[RACE_SECTOR % 4] = 1;
    for (int unit = 0; unit < SLICES; unit++) begin
      victim[unit] = race_way_page[unit][race_pointer[unit]];
      victim_requests[unit] = key_requests(unit, 1, {11'd0, current_key(race_pages[unit][victim[unit]], RACE_SECTOR)});
      push_request(unit, address_of(race_pages[unit][incoming[unit]], RACE_SECTOR, 0), 5);
    end
    waiting = 1;
    while (waiting) begin
      waiting = 0;
      for (int unit = 0; unit < SLICES; unit++) begin
        if (key_requests(unit, 1, {11'd0, current_key(race_pages[unit][incoming[unit]], RACE_SECTOR)}) == 0) waiting = 1;
      end
      if (waiting) @(negedge clk);
    end

    // Requests to the victim's sector A from before the fill until after its install
    for (int unit = 0; unit < SLICES; unit++) begin
      for (int index = 0; index < RACE_STREAM; index++) begin
        bench_request request;
        request = make_request(unit, address_of(race_pages[unit][victim[unit]], RACE_SECTOR, index % 32), 5, 12'd0, 12'd0);
        issue_queue[unit].push_back(request);
        stream[unit].push_back(request);
      end
    end
    wait_cycles(10);
    released = cycle;
    for (int unit = 0; unit < SLICES; unit++) begin
      release_fill(unit, 1, {11'd0, current_key(race_pages[unit][incoming[unit]], RACE_SECTOR)});
    end
    waiting = 1;
    while (waiting) begin
      waiting = 0;
      for (int unit = 0; unit < SLICES; unit++) begin
        if (issue_queue[unit].size() > 0 || presenting[unit]) waiting = 1;
      end
      if (waiting) @(negedge clk);
    end
    wait_cycles(20);
    set_hold(0);
    drain(2000);

    // The stream spans the fill, and the way the bench expected was the one replaced
    for (int unit = 0; unit < SLICES; unit++) begin
      bit [38:0] incoming_key;
      longint fill_end;
      longint refetched;
      int around;
      incoming_key = {1'b1, 11'd0, current_key(race_pages[unit][incoming[unit]], RACE_SECTOR)};
      fill_end = l2_key_fill_end[unit].exists(incoming_key) ? l2_key_fill_end[unit][incoming_key] : -1;
      around = 0;
      foreach (stream[unit][i]) begin
        if (stream[unit][i].accept_cycle >= fill_end - 4 && stream[unit][i].accept_cycle < fill_end + 4) around++;
      end
      check(fill_end >= released && stream[unit][0].accept_cycle <= fill_end - 4
            && stream[unit][RACE_STREAM - 1].accept_cycle >= fill_end + 12,
            $sformatf("unit %0d: requests to the victim accepted from %0d to %0d, fill sent at %0d", unit,
                      stream[unit][0].accept_cycle, stream[unit][RACE_STREAM - 1].accept_cycle, fill_end));
      check(around >= 6, $sformatf("unit %0d: %0d requests to the victim accepted in the 8 cycles around its fill", unit, around));
      refetched = key_requests(unit, 1, {11'd0, current_key(race_pages[unit][victim[unit]], RACE_SECTOR)}) - victim_requests[unit];
      check(refetched == 1, $sformatf("unit %0d: the sector in way %0d was fetched %0d times after the fill, expected once", unit,
                                      race_pointer[unit], refetched));
      race_install(unit, incoming[unit]);
      if (refetched > 0) race_install(unit, victim[unit]);
    end
  endtask

  task automatic test_fill_race();
    bit [31:0] set_pages[SLICES][5];
    read_parameters();
    register_write(8'h00, make_descriptor(0, 12'hFFF, 12'hFFF));
    register_write(8'h05, make_descriptor(2, 12'hFFF, 12'hFFF));
    l2_latency_min = 1;
    l2_latency_max = 1;

    // Row, tag and valid written together
    // Pages whose frames end in the unit number put sector RACE_SECTOR in one metadata set. The set is filled way by
    // way, and before each round extra fills step the pointer to the round's value, so the victim is chosen by
    // each pointer value in turn.
    for (int unit = 0; unit < SLICES; unit++) begin
      int found;
      found = 0;
      for (int candidate = 0; candidate < 4096 && found < RACE_PAGES; candidate++) begin
        bit [31:0] page;
        bit [23:0] frame;
        page = page_number(4, unit, candidate);
        frame = page_frame(page, page_generation(page));
        if (frame[2:0] == 3'(unit)) begin
          race_pages[unit][found] = page;
          found++;
        end
      end
      race_pointer[unit] = 0;
      race_next_page[unit] = 0;
      for (int way = 0; way < 4; way++) race_way_page[unit][way] = -1;
    end
    for (int way = 0; way < 4; way++) begin
      for (int unit = 0; unit < SLICES; unit++) race_fresh_sector(unit);
      drain(2000);
    end
    for (int round = 0; round < 4; round++) begin
      bit stepped;
      stepped = 1;
      while (stepped) begin
        stepped = 0;
        for (int unit = 0; unit < SLICES; unit++) begin
          if (race_pointer[unit] != round) begin
            race_fresh_sector(unit);
            stepped = 1;
          end
        end
        if (stepped) drain(2000);
      end
      race_round();
    end

    // Requests to the sectors of a full set while a fill replaces one of them
    for (int round = 0; round < 2; round++) begin
      int sector;
      sector = 2 + round;
      for (int unit = 0; unit < SLICES; unit++) begin
        for (int index = 0; index < 5; index++) set_pages[unit][index] = page_with_frame_bits(round, unit, index, 3'(unit));
        for (int index = 0; index < 4; index++) warm(unit, set_pages[unit][index], sector);
        warm(unit, set_pages[unit][4], (sector + 4) % 8);
      end
      drain(2000);
      for (int c = 0; c < CHANNELS; c++) l2_hold[c] = c == sector % 4;
      for (int unit = 0; unit < SLICES; unit++) push_request(unit, address_of(set_pages[unit][4], sector, 1), 1);
      for (int unit = 0; unit < SLICES; unit++) wait_l2_requests(unit, 1, 6 * round + 6, 200);
      for (int unit = 0; unit < SLICES; unit++) begin
        for (int index = 0; index < 48; index++) begin
          push_request(unit, address_of(set_pages[unit][(index + unit + round) % 4], sector, index % 32), 1);
        end
      end
      wait_cycles(8);
      set_hold(0);
      drain(2000);
    end

    // A request held at a full entry while the entry is freed and given to another sector
    set_hold(1);
    push_request(0, address_of(page_number(3, 0, 0), 0, 0), 1);
    for (int sector = 1; sector < 8; sector++) push_request(0, address_of(page_number(3, 0, 0), sector, 0), 1);
    for (int index = 1; index < miss_entries - 2; index++) push_request(0, address_of(page_number(3, 0, index), 0, 0), 0);
    push_request(0, address_of(page_number(3, 0, 0), 3, 9), 1);
    push_request(0, address_of(page_number(3, 0, 0), 6, 9), 1);
    for (int index = miss_entries - 2; index < miss_entries + 3; index++) push_request(0, address_of(page_number(3, 0, index), 0, 0), 0);
    wait_cycles(150);
    release_fill(0, 0, {6'd0, page_number(3, 0, 0)});
    release_fill(0, 0, {6'd0, page_number(3, 0, 1)});
    release_fill(0, 0, {6'd0, page_number(3, 0, 2)});
    wait_cycles(100);
    set_hold(0);
    drain(3000);
    run_cases(RUN_FILL_RACE);
  endtask

  // TEST: TABLE FULL
  task automatic test_table_full();
    longint sent;
    int full_units[4] = '{0, 5, 6, 7};
    int full_leads[4] = '{0, 3, 7, 12};
    read_parameters();
    l2_latency_min = 5;
    l2_latency_max = 5;
    warm(2, page_number(0, 2, 50), 0);
    drain(1000);
    set_hold(1);

    // One entry with eight waiters in eight sectors, then the table filled
    // The entry with the waiters is allocated after a different number of other misses on each of these units, so it
    // sits at a different place in the table.
    foreach (full_units[i]) begin
      for (int index = 1; index <= full_leads[i]; index++) begin
        push_request(full_units[i], address_of(page_number(0, full_units[i], index), index % 8, 0), 1);
      end
      for (int sector = 0; sector < 8; sector++) begin
        push_request(full_units[i], address_of(page_number(0, full_units[i], 0), sector, sector), 1);
      end
      for (int index = full_leads[i] + 1; index < miss_entries + 3; index++) begin
        push_request(full_units[i], address_of(page_number(0, full_units[i], index), index % 8, 0), 1);
      end
    end

    // More than eight requests to one missing page and to one missing sector
    for (int index = 0; index < 12; index++) push_request(1, address_of(page_number(0, 1, 0), index % 8, index), 1);
    for (int index = 0; index < 12; index++) push_request(2, address_of(page_number(0, 2, 50), 3, index), 1);
    wait_cycles(200);
    foreach (full_units[i]) begin
      sent = l2_requests_by_slice[full_units[i]][0];
      $display("slice %0d holds %0d translation entries with every fill held", full_units[i], sent);
      check(sent >= miss_entries - 2 && sent <= miss_entries,
            $sformatf("slice %0d sent %0d translation requests with a table of %0d entries", full_units[i], sent,
                      miss_entries));
    end
    check(l2_requests_by_slice[1][0] == 1, $sformatf("slice 1 sent %0d requests for one missing page", l2_requests_by_slice[1][0]));
    check(l2_requests_by_slice[2][1] == 2, $sformatf("slice 2 sent %0d requests for one missing sector", l2_requests_by_slice[2][1] - 1));

    // The page with eight waiters is filled first while the table stays full
    foreach (full_units[i]) release_fill(full_units[i], 0, {6'd0, page_number(0, full_units[i], 0)});
    wait_cycles(100);
    set_hold(0);
    drain(4000);

    // Held fill path
    // Eight requests to eight uncached sectors of one missing page and one to a second missing page on the same
    // channel arrive with only the reserve and two entries free. Both translation fills come back to back and the
    // metadata fills stay held for 50 cycles, so the first page's waiters must replay while the second's fill waits.
    fill_table_with_sectors(3, 2, miss_entries - 5);
    for (int sector = 0; sector < 8; sector++) push_request(3, address_of(page_number(2, 3, 100), sector, sector), 1);
    push_request(3, address_of(page_number(2, 3, 104), 2, 0), 1);
    wait_key_request(3, 0, {6'd0, page_number(2, 3, 100)}, 400);
    wait_key_request(3, 0, {6'd0, page_number(2, 3, 104)}, 400);
    release_fill(3, 0, {6'd0, page_number(2, 3, 100)});
    release_fill(3, 0, {6'd0, page_number(2, 3, 104)});
    wait_cycles(50);
    set_hold(0);
    drain(3000);

    // No entry kept for chained waiters
    // One request to each of MISS_ENTRIES missing pages, each in an uncached sector. Every translation fill is
    // returned as soon as it is requested and every metadata fill is held until no more translation requests come.
    begin
      longint sent_before;
      set_hold(1);
      sent_before = l2_requests_by_slice[4][0];
      for (int index = 0; index < miss_entries; index++) begin
        push_request(4, address_of(page_number(3, 4, index), index % 8, index % 32), 1);
        release_fill(4, 0, {6'd0, page_number(3, 4, index)});
      end
      wait_cycles(300);
      $display("%0d of %0d translation fills returned before any metadata fill", l2_requests_by_slice[4][0] - sent_before,
               miss_entries);
      check(l2_requests_by_slice[4][0] - sent_before >= longint'(miss_entries - 4),
            $sformatf("only %0d translation requests were sent with the metadata fills held", l2_requests_by_slice[4][0] - sent_before));
      set_hold(0);
      drain(3000);
    end

    // M2 holds a new miss
    // Two translation misses take the last entries outside the reserve and a third request to the second page
    // follows one cycle behind. Both translation fills return as soon as they are requested while the metadata
    // fills stay held, so the replayed waiters and the third request all need entries when none is free.
    fill_table_with_sectors(5, 4, miss_entries - 5);
    release_fill(5, 0, {6'd0, page_number(4, 5, 100)});
    release_fill(5, 0, {6'd0, page_number(4, 5, 101)});
    push_request(5, address_of(page_number(4, 5, 100), 3, 0), 1);
    push_request(5, address_of(page_number(4, 5, 101), 4, 0), 1);
    push_request(5, address_of(page_number(4, 5, 101), 5, 1), 1);
    wait_cycles(50);
    set_hold(0);
    drain(3000);

    // Full entries at their fill, a stalled replay and a reused primary
    register_write(8'h00, make_descriptor(0, 12'hFFF, 12'hFFF));
    run_cases(RUN_TABLE_FULL);
  endtask

  // Metadata misses on cached pages until the given number of entries is taken, with every fill held
  task automatic fill_table_with_sectors(int unit, int phase, int count);
    longint sent_before;
    for (int index = 0; index < (count + 6) / 7; index++) warm(unit, page_number(phase, unit, index), 0);
    drain(2000);
    set_hold(1);
    sent_before = l2_requests_by_slice[unit][1];
    for (int index = 0; index < count; index++) begin
      push_request(unit, address_of(page_number(phase, unit, index / 7), 1 + index % 7, index % 32), 1);
    end
    wait_l2_requests(unit, 1, sent_before + longint'(count), 400);
  endtask

  task automatic wait_key_request(int unit, int kind, bit [37:0] address, int limit);
    int waited;
    waited = 0;
    while (key_requests(unit, kind, address) == 0 && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    check(key_requests(unit, kind, address) > 0,
          $sformatf("slice %0d sent no L2 request of kind %0d for %010h within %0d cycles", unit, kind, address, limit));
  endtask

  // TEST: CREDIT WITHHOLD
  task automatic test_credit_withhold();
    longint requests_before[CHANNELS];
    int stream;
    read_parameters();
    register_write(8'h02, make_descriptor(0, 12'hFFF, 12'hFFF));
    l2_latency_min = 8;
    l2_latency_max = 8;
    stream = 60;
    l2_withhold[1] = 1;
    for (int c = 0; c < CHANNELS; c++) requests_before[c] = l2_requests[c];
    for (int unit = 0; unit < SLICES; unit++) begin
      push_request(unit, address_of(page_number(0, unit, 1), 0, 0), 2);
      push_request(unit, address_of(page_number(0, unit, 5), 0, 0), 2);
      for (int index = 0; index < stream; index++) begin
        int offsets[3] = '{0, 2, 3};
        push_request(unit, address_of(page_number(0, unit, 16 + 4 * (index / 3) + offsets[index % 3]), index % 8, 0), 2);
      end
    end
    wait_cycles(600);
    begin
      longint others;
      others = 0;
      for (int c = 0; c < CHANNELS; c++) begin
        $display("channel %0d: %0d requests while channel 1 held its credits", c, l2_requests[c] - requests_before[c]);
        if (c != 1) others += l2_requests[c] - requests_before[c];
      end
      check(l2_requests[1] - requests_before[1] == 4, $sformatf("channel 1 took %0d requests on 4 credits", l2_requests[1] - requests_before[1]));
      check(others == SLICES * stream,
            $sformatf("%0d requests reached the other channels while channel 1 was blocked, expected %0d", others,
                      SLICES * stream));
    end
    l2_withhold[1] = 0;
    drain(3000);
    channel_round_robin();
    run_cases(RUN_CREDIT_WITHHOLD);
  endtask

  // Channel order while every slice waits
  // Channel 0 keeps its request credits while every unit misses on 16 pages of channel 0 in an uncompressed format,
  // so each slice's queue for channel 0 fills and its other queues stay empty. Once the channel takes requests again,
  // every slice requests it at each grant, and the channel's round-robin pointer then names the slices in turn: each
  // request comes from the slice after the one before it, 7 followed by 0, until some slice runs out of requests.
  // Each slice has at least 15 requests left at the release, so the first 120 are judged.
  localparam int ORDER_PAGES = 16;
  localparam int ORDER_JUDGED = SLICES * (ORDER_PAGES - 1);
  int channel_order[$];
  bit channel_order_recorded = 0;

  always @(posedge clk) begin
    if (channel_order_recorded && l2_req_valid[0] === 1'b1) channel_order.push_back(int'(l2_req_data[46:44]));
  end

  task automatic channel_round_robin();
    longint taken_before;
    int out_of_turn;
    int first_out;
    taken_before = l2_requests[0];
    l2_withhold[0] = 1;
    for (int unit = 0; unit < SLICES; unit++) begin
      for (int index = 0; index < ORDER_PAGES; index++) begin
        push_request(unit, address_of(page_number(2, unit, 4 * index), index % 8, index), 2);
      end
    end
    wait_cycles(400);
    check(l2_requests[0] - taken_before == 4, $sformatf("channel 0 took %0d requests on 4 credits", l2_requests[0] - taken_before));
    channel_order.delete();
    channel_order_recorded = 1;
    l2_withhold[0] = 0;
    drain(3000);
    channel_order_recorded = 0;
    check(channel_order.size() == SLICES * ORDER_PAGES - 4,
          $sformatf("channel 0 took %0d requests after the release, expected %0d", channel_order.size(),
                    SLICES * ORDER_PAGES - 4));
    out_of_turn = 0;
    first_out = -1;
    for (int i = 1; i < ORDER_JUDGED && i < channel_order.size(); i++) begin
      if (channel_order[i] != (channel_order[i - 1] + 1) % SLICES) begin
        if (first_out < 0) first_out = i;
        out_of_turn++;
      end
    end
    if (first_out >= 0) begin
      fail($sformatf("channel 0 request %0d of the release came from slice %0d after slice %0d, %0d of %0d out of turn",
                     first_out, channel_order[first_out], channel_order[first_out - 1], out_of_turn, ORDER_JUDGED - 1));
    end else begin
      $display("channel 0: the first %0d requests after the release named the slices in turn", ORDER_JUDGED);
    end
  endtask

  // TEST: DESCRIPTOR
  task automatic test_descriptor();
    bit [31:0] values[6];
    int worst_ack;
    read_parameters();
    values[0] = make_descriptor(2, 12'd100, 12'd200);
    values[1] = make_descriptor(3, 12'd200, 12'd50);
    values[2] = make_descriptor(0, 12'd150, 12'd150);
    values[3] = make_descriptor(1, 12'd40, 12'd40);
    values[4] = make_descriptor(2, 12'd255, 12'd255);
    values[5] = make_descriptor(3, 12'd60, 12'd255);
    register_write(8'h06, make_descriptor(1, 12'd150, 12'd150));
    register_write(8'h09, make_descriptor(2, 12'd150, 12'd150));
    l2_latency_min = 20;
    l2_latency_max = 30;
    for (int unit = 0; unit < SLICES; unit++) begin
      for (int index = 0; index < 1200; index++) begin
        push_request(unit, address_of(page_number(0, unit, index % 10), index % 8, index), index % 3 == 0 ? 9 : 6,
                     12'((index * 7) % 220), 12'((index * 13) % 230));
      end
    end
    wait_cycles(60);
    worst_ack = 0;
    for (int step = 0; step < 6; step++) begin
      register_write(step % 3 == 2 ? 8'h09 : 8'h06, values[step]);
      $display("descriptor write %0d acknowledged %0d reg_clk cycles after the request", step, u_register.ack_cycles);
      if (u_register.ack_cycles > worst_ack) worst_ack = u_register.ack_cycles;
      wait_cycles(80);
    end
    register_expect(8'h06, values[4]);
    register_expect(8'h09, values[5]);
    check(worst_ack <= 8, $sformatf("a descriptor write took %0d reg_clk cycles to acknowledge", worst_ack));
    run_cases(RUN_DESCRIPTOR);
  endtask

  // TEST: RANDOM
  // Every draw is a statement of its own, because simulators evaluate the arguments of one call
  // in different orders.
  function automatic bit [31:0] random_descriptor();
    int mode;
    int last_x;
    int last_y;
    mode = int'(random_below(4));
    last_x = 100 + int'(random_below(300));
    last_y = 100 + int'(random_below(300));
    return make_descriptor(mode, 12'(last_x), 12'(last_y));
  endfunction

  function automatic bit [31:0] random_page();
    int unit;
    int index;
    unit = int'(random_below(8));
    index = int'(random_below(24));
    return page_number(0, unit, index);
  endfunction

  task automatic test_random();
    int first_seed;
    read_parameters();
    for (int format = 0; format < 8; format++) register_write(8'(format), random_descriptor());
    l2_latency_min = 2;
    l2_latency_max = 60;
    l2_random_order = 1;
    l2_take_percent = 70;

    // Two rounds, the second drawn from the next seed
    if (!$value$plusargs("seed=%d", first_seed)) first_seed = 1;
    for (int round = 0; round < 2; round++) begin
      if (round > 0) begin
        drain(6000);
        seed_random(first_seed + round);
        $display("random round %0d, seed %0d", round, first_seed + round);
      end
      random_round();
    end

    // Pages touched again after the last invalidate
    // A response to a request accepted while an invalidate was open does not mark its entry cached, and the
    // invalidates stay open until the older responses are taken, so the hit pass would otherwise find nothing.
    drain(6000);
    for (int unit = 0; unit < SLICES; unit++) begin
      for (int index = 0; index < 4; index++) warm(unit, page_number(0, unit, index), index);
    end
  endtask

  task automatic random_round();
    int requests;
    for (int unit = 0; unit < SLICES; unit++) response_ready_percent[unit] = 60 + int'(random_below(35));
    requests = 700;
    for (int unit = 0; unit < SLICES; unit++) begin
      int gap;
      gap = int'(cycle);
      for (int index = 0; index < requests; index++) begin
        bit [31:0] page;
        int sector;
        int tile;
        int format;
        int tile_x;
        int tile_y;
        if (random_below(4) == 0) begin
          page = page_number(0, 0, int'(random_below(8)));
        end else begin
          page = page_number(0, unit, int'(random_below(24)));
        end
        if (random_below(20) == 0) gap += int'(random_below(30));
        gap += 1;
        sector = int'(random_below(8));
        tile = int'(random_below(32));
        format = int'(random_below(8));
        tile_x = int'(random_below(400));
        tile_y = int'(random_below(400));
        push_request(unit, address_of(page, sector, tile), format, 12'(tile_x), 12'(tile_y), gap);
      end
    end
    for (int step = 0; step < 6; step++) begin
      int kind;
      wait_cycles(150 + int'(random_below(200)));
      kind = int'(random_below(3));
      if (kind == INVALIDATE_PAGE) begin
        bit [31:0] page;
        page = random_page();
        bump_page(page);
        invalidate(INVALIDATE_PAGE, page);
      end else if (kind == INVALIDATE_SECTOR) begin
        bit [31:0] page;
        bit [26:0] key;
        page = random_page();
        key = current_key(page, int'(random_below(8)));
        bump_sector(key);
        invalidate(INVALIDATE_SECTOR, {5'd0, key});
      end else begin
        for (int index = 0; index < 6; index++) bump_page(random_page());
        invalidate(INVALIDATE_ALL, 32'd0);
      end
      if (step == 3) begin
        int format;
        format = int'(random_below(8));
        register_write(8'(format), random_descriptor());
      end
    end
  endtask

  // TEST: REVIEW
  function automatic bench_request queue_request(int unit, bit [47:0] va, int format, int not_before = 0);
    bench_request request;
    request = make_request(unit, va, format, 12'd0, 12'd0);
    request.not_before = not_before;
    issue_queue[unit].push_back(request);
    return request;
  endfunction

  function automatic int unanswered(bench_request requests[$]);
    int count;
    count = 0;
    foreach (requests[i]) begin
      if (!requests[i].answered) count++;
    end
    return count;
  endfunction

  task automatic wait_answered(bench_request requests[$], int limit, string label);
    int waited;
    waited = 0;
    while (unanswered(requests) > 0 && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (unanswered(requests) > 0) begin
      finish_failed($sformatf("%s: %0d of %0d requests still unanswered after %0d cycles", label, unanswered(requests),
                              requests.size(), limit));
    end
  endtask

  function automatic int live_entries(int unit);
    int count;
    count = 0;
    for (int entry = 0; entry < 64; entry++) count += int'(entry_live[unit][entry]);
    return count;
  endfunction

  function automatic int fewest_accepted_since(bench_request requests[$], longint since);
    int count[SLICES];
    int fewest;
    count = '{default: 0};
    foreach (requests[i]) begin
      if (requests[i].accept_cycle >= since) count[requests[i].unit]++;
    end
    fewest = count[0];
    for (int unit = 1; unit < SLICES; unit++) begin
      if (count[unit] < fewest) fewest = count[unit];
    end
    return fewest;
  endfunction

  // Tiles of a sector whose size in mode 1 differs between two generations of its codes
  function automatic void changed_tiles(bit [26:0] key, int unsigned old_generation, int unsigned new_generation,
                                        ref int tiles[$]);
    tiles.delete();
    for (int tile = 0; tile < 32; tile++) begin
      bit [39:0] pa;
      bit [4:0] tile_bits;
      tile_bits = tile[4:0];
      pa = {key, tile_bits, 8'd0};
      if (size_from_code(1, code_of(sector_codes(key, old_generation), pa))
          != size_from_code(1, code_of(sector_codes(key, new_generation), pa))) begin
        tiles.push_back(tile);
      end
    end
  endfunction

  // One round of an invalidate against held fills: kind 0 misses on page A, kind 1 on a sector of the cached page B,
  // kind 2 on both
  task automatic review_invalidate_round(int kind, int round);
    bench_request stream[$];
    bit [31:0] page;
    bit [31:0] cached_page;
    bit [26:0] key;
    bit uses_page;
    bit uses_sector;
    int sector;
    int tiles[$];
    int unsigned page_old;
    int unsigned sector_old;
    longint raise_cycle;
    longint completed_before;
    longint complete;
    longint accepted_at;
    int old_before;
    int new_before;
    int old_after;
    int new_after;
    int after_total;
    int behind;
    int rule_faults;
    bit toggle;
    int next_index;
    longint stream_begin;

    page = page_number(13, 0, 16 * kind + 2 * round);
    cached_page = page_number(13, 0, 16 * kind + 2 * round + 1);
    sector = 1 + round;
    uses_page = kind != INVALIDATE_SECTOR;
    uses_sector = kind != INVALIDATE_PAGE;
    if (uses_sector) begin
      for (int unit = 0; unit < SLICES; unit++) warm(unit, cached_page, 0);
      drain(2000);
    end
    key = current_key(cached_page, sector);
    page_old = page_generation(page);
    sector_old = sector_generation(key);
    changed_tiles(key, sector_old, sector_old + 1, tiles);
    check(tiles.size() > 0, $sformatf("invalidate and fill: sector %07h has no tile whose size changes", key));
    if (tiles.size() == 0) tiles.push_back(0);

    // Misses with their fills held
    set_hold(1);
    for (int unit = 0; unit < SLICES; unit++) begin
      if (uses_page) stream.push_back(queue_request(unit, address_of(page, 0, 0), 0));
      if (uses_sector) stream.push_back(queue_request(unit, address_of(cached_page, sector, tiles[0]), 1));
    end
    for (int unit = 0; unit < SLICES; unit++) begin
      if (uses_page) wait_key_request(unit, 0, {6'd0, page}, 200);
      if (uses_sector) wait_key_request(unit, 1, {11'd0, key}, 200);
    end
    raise_cycle = cycle + 14;

    // Fill releases, five cycles apart across the units
    for (int unit = 0; unit < SLICES; unit++) begin
      fork
        automatic int release_unit = unit;
        automatic longint release_cycle = raise_cycle - 14 + round + 5 * unit;
        automatic bit release_page = uses_page;
        automatic bit release_sector = uses_sector;
        automatic bit [31:0] release_address = page;
        automatic bit [26:0] release_key = key;
        begin
          while (cycle < release_cycle) @(negedge clk);
          if (release_page) release_fill(release_unit, 0, {6'd0, release_address});
          if (release_sector) release_fill(release_unit, 1, {11'd0, release_key});
        end
      join_none
    end

    // Invalidate with the remap, and requests every cycle until every unit has 8 accepted after the rise
    completed_before = invalidates_completed;
    fork
      begin
        while (cycle < raise_cycle) @(negedge clk);
        if (uses_page) bump_page(page);
        if (uses_sector) bump_sector(key);
        if (kind == INVALIDATE_PAGE) begin
          invalidate_start(INVALIDATE_PAGE, page);
        end else if (kind == INVALIDATE_SECTOR) begin
          invalidate_start(INVALIDATE_SECTOR, {5'd0, key});
        end else begin
          invalidate_start(INVALIDATE_ALL, 32'd0);
        end
        invalidate_wait();

        // An invalidate-all also drops B's translation, whose new fill is let through at once
        if (kind == INVALIDATE_ALL) begin
          for (int unit = 0; unit < SLICES; unit++) release_fill(unit, 0, {6'd0, cached_page});
        end
      end
      begin
        toggle = 0;
        next_index = 1;
        stream_begin = cycle;
        while (invalidates_completed == completed_before || fewest_accepted_since(stream, invalidate_history[$].complete_cycle) < 8) begin
          if (invalidates_completed != completed_before && cycle > invalidate_history[$].complete_cycle + 1000) begin
            finish_failed($sformatf("invalidate and fill, kind %0d round %0d: fewer than 8 requests per unit accepted in 1000 cycles after the rise",
                                    kind, round));
          end
          for (int unit = 0; unit < SLICES; unit++) begin
            if (issue_queue[unit].size() == 0 && cycle >= stream_begin + (3 * unit + 5 * round) % 8) begin
              if (uses_page && (!uses_sector || toggle)) begin
                stream.push_back(queue_request(unit, address_of(page, next_index % 8, next_index), 0));
              end else begin
                stream.push_back(queue_request(unit, address_of(cached_page, sector, tiles[next_index % tiles.size()]), 1));
              end
            end
          end
          toggle = !toggle;
          next_index++;
          @(negedge clk);
        end
      end
    join
    complete = invalidate_history[$].complete_cycle;
    accepted_at = invalidate_history[$].accept_cycle;
    set_hold(0);
    wait_answered(stream, 2000, $sformatf("invalidate and fill, kind %0d round %0d", kind, round));
    drain(2000);

    // Old and new values before and after the rise
    old_before = 0;
    new_before = 0;
    old_after = 0;
    new_after = 0;
    after_total = 0;
    behind = 0;
    rule_faults = 0;
    foreach (stream[i]) begin
      bench_request request;
      response_t response;
      bit [39:0] old_pa;
      bit [39:0] new_pa;
      bit [3:0] old_size;
      bit [3:0] new_size;
      bit is_old;
      bit is_new;
      bit after;
      request = stream[i];
      response = response_t'(request.response);
      if (page_of(request.fields.va) == page) begin
        old_pa = {page_frame(page, page_old), request.fields.va[15:0]};
        new_pa = {page_frame(page, page_old + 1), request.fields.va[15:0]};
        old_size = 4'd8;
        new_size = 4'd8;
      end else begin
        old_pa = {page_frame(cached_page, page_generation(cached_page)), request.fields.va[15:0]};
        new_pa = old_pa;
        old_size = 4'(size_from_code(1, code_of(sector_codes(key, sector_old), old_pa)));
        new_size = 4'(size_from_code(1, code_of(sector_codes(key, sector_old + 1), old_pa)));
      end
      is_old = response.pa == old_pa && response.size == old_size;
      is_new = response.pa == new_pa && response.size == new_size;
      after = request.accept_cycle >= complete;
      if (!after && request.accept_cycle >= accepted_at) behind++;
      if (after) begin
        after_total++;
        old_after += int'(is_old);
        new_after += int'(is_new);
      end else begin
        old_before += int'(is_old);
        new_before += int'(is_new);
      end

      // The scoreboard's rule: either value before the rise, only the new one after it
      if (response_allowed(request.fields, request.descriptor_choices, request.accept_cycle, old_pa, old_size) == after
          || !response_allowed(request.fields, request.descriptor_choices, request.accept_cycle, new_pa, new_size)) begin
        rule_faults++;
      end
    end
    $display("invalidate and fill, kind %0d round %0d: invalidate accepted at %0d, inv_ready high again at %0d", kind, round, accepted_at,
             complete);
    $display("invalidate and fill, kind %0d round %0d: before the rise %0d old and %0d new (%0d accepted after the acceptance), after it %0d old and %0d new",
             kind, round, old_before, new_before, behind, old_after, new_after);
    check(old_after == 0, $sformatf("invalidate and fill, kind %0d round %0d: %0d requests accepted after inv_ready rose got the old value",
                                    kind, round, old_after));
    check(after_total >= SLICES * 8, $sformatf("invalidate and fill, kind %0d round %0d: only %0d requests accepted after the rise",
                                               kind, round, after_total));
    check(old_before + new_before + old_after + new_after == stream.size(),
          $sformatf("invalidate and fill, kind %0d round %0d: %0d of %0d responses carry neither the old nor the new value", kind, round,
                    stream.size() - (old_before + new_before + old_after + new_after), stream.size()));
    check(rule_faults == 0, $sformatf("invalidate and fill, kind %0d round %0d: the scoreboard's rule failed on %0d requests", kind, round,
                                      rule_faults));
  endtask

  // Requests just behind an invalidate: p misses on a held sector and r, right behind it, either hits the
  // invalidated page or joins the invalidated sector's held entry. Unit u presents p at offset base + u from the
  // raise, so that one unit's pair enters T1 in the cycles between the invalidate's lookup and its M2.
  task automatic review_behind_invalidate(int kind, int base);
    bench_request later[$];
    bench_request all_requests[$];
    bit [31:0] hit_page;
    bit [31:0] cached_page;
    bit [26:0] slow_key;
    bit [26:0] key;
    int tiles[$];
    int unsigned old_generation;
    longint raise_cycle;
    longint complete;
    int after_rise;
    int old_after;
    int sector;

    sector = 1 + (base + 8) % 6;
    hit_page = page_number(15, 0, 4 * kind + (base + 8) / 4);
    cached_page = page_number(15, 1, 4 * kind + (base + 8) / 4);
    for (int unit = 0; unit < SLICES; unit++) begin
      warm(unit, hit_page, 0);
      warm(unit, cached_page, 0);
    end
    slow_key = current_key(cached_page, 7);
    key = current_key(cached_page, sector);
    changed_tiles(key, sector_generation(key), sector_generation(key) + 1, tiles);
    if (tiles.size() == 0) tiles.push_back(0);
    old_generation = kind == INVALIDATE_PAGE ? page_generation(hit_page) : sector_generation(key);
    drain(2000);

    set_hold(1);
    if (kind == INVALIDATE_SECTOR) begin
      for (int unit = 0; unit < SLICES; unit++) all_requests.push_back(queue_request(unit, address_of(cached_page, sector, tiles[0]), 1));
      for (int unit = 0; unit < SLICES; unit++) wait_key_request(unit, 1, {11'd0, key}, 200);
    end
    raise_cycle = cycle + 8;
    for (int unit = 0; unit < SLICES; unit++) begin
      bench_request behind;
      all_requests.push_back(queue_request(unit, address_of(cached_page, 7, 3), 1, int'(raise_cycle) + base + unit));
      if (kind == INVALIDATE_PAGE) behind = queue_request(unit, address_of(hit_page, 0, 5), 1, int'(raise_cycle) + base + unit);
      else behind = queue_request(unit, address_of(cached_page, sector, tiles[0]), 1, int'(raise_cycle) + base + unit);
      all_requests.push_back(behind);
      later.push_back(behind);
    end

    // The invalidated page or sector is released 30 cycles after the raise and the slow sector 80 cycles after it
    fork
      begin
        while (cycle < raise_cycle + 30) @(negedge clk);
        for (int unit = 0; unit < SLICES; unit++) begin
          if (kind == INVALIDATE_SECTOR) release_fill(unit, 1, {11'd0, key});
          else begin
            release_fill(unit, 0, {6'd0, hit_page});
            release_fill(unit, 1, {11'd0, current_key(hit_page, 0)});
          end
        end
        while (cycle < raise_cycle + 80) @(negedge clk);
        for (int unit = 0; unit < SLICES; unit++) release_fill(unit, 1, {11'd0, slow_key});
      end
    join_none
    while (cycle < raise_cycle) @(negedge clk);
    if (kind == INVALIDATE_PAGE) begin
      bump_page(hit_page);
      invalidate_start(INVALIDATE_PAGE, hit_page);
    end else begin
      bump_sector(key);
      invalidate_start(INVALIDATE_SECTOR, {5'd0, key});
    end
    invalidate_wait();
    complete = invalidate_history[$].complete_cycle;
    wait_answered(all_requests, 1000, $sformatf("behind an invalidate, kind %0d offset %0d", kind, base));
    set_hold(0);
    drain(2000);

    after_rise = 0;
    old_after = 0;
    foreach (later[i]) begin
      response_t response;
      bit old_value;
      response = response_t'(later[i].response);
      if (kind == INVALIDATE_PAGE) begin
        old_value = response.pa[39:16] == page_frame(hit_page, old_generation);
      end else begin
        old_value = response.size == 4'(size_from_code(1, code_of(sector_codes(key, old_generation), response.pa)))
                    && response.size != 4'(size_from_code(1, code_of(sector_codes(key, old_generation + 1), response.pa)));
      end
      if (later[i].response_cycle >= complete) after_rise++;
      if (later[i].response_cycle >= complete && old_value) old_after++;
    end
    $display("behind an invalidate, kind %0d offset %0d: accepted at %0d, inv_ready high again at %0d, %0d requests behind it answered after the rise, %0d of them with the old value",
             kind, base, invalidate_history[$].accept_cycle, complete, after_rise, old_after);
    check(old_after == 0, $sformatf("behind an invalidate, kind %0d offset %0d: %0d responses after inv_ready rose carry the old value",
                                    kind, base, old_after));
  endtask

  // Late joiners around a metadata fill: each unit's sector first gets a given number of waiters with its fill
  // held, and the fill is released while four more requests to the sector arrive from an offset of the unit's own.
  // With hits, a hit on a cached sector follows each joiner, so the fill finds no free cycle for its set read.
  task automatic review_late_joiners(int first_waiters, int base, bit with_hits);
    bench_request stream[$];
    bit [26:0] key[SLICES];
    bit [31:0] page[SLICES];
    longint release_cycle;
    int extra;
    int sector;

    sector = 1 + (base + 8) / 8 % 7;
    for (int unit = 0; unit < SLICES; unit++) begin
      page[unit] = page_number(16, unit, 2 * first_waiters + (base + 8) / 8 + 20 * int'(with_hits));
      warm(unit, page[unit], 0);
      key[unit] = current_key(page[unit], sector);
    end
    drain(2000);
    set_hold(1);
    for (int unit = 0; unit < SLICES; unit++) begin
      for (int index = 0; index < first_waiters; index++) stream.push_back(queue_request(unit, address_of(page[unit], sector, index), 1));
    end
    for (int unit = 0; unit < SLICES; unit++) wait_key_request(unit, 1, {11'd0, key[unit]}, 200);
    wait_cycles(12);
    release_cycle = cycle + 10;
    for (int unit = 0; unit < SLICES; unit++) begin
      for (int index = 0; index < 4; index++) begin
        int start;
        start = int'(release_cycle) + base + unit + (with_hits ? 2 * index : index);
        stream.push_back(queue_request(unit, address_of(page[unit], sector, 16 + index), 1, start));
        if (with_hits) stream.push_back(queue_request(unit, address_of(page[unit], 0, 16 + index), 1, start + 1));
      end
    end
    while (cycle < release_cycle) @(negedge clk);
    for (int unit = 0; unit < SLICES; unit++) release_fill(unit, 1, {11'd0, key[unit]});
    wait_answered(stream, 600, $sformatf("late joiners, %0d first waiters, offset %0d", first_waiters, base));
    set_hold(0);
    drain(2000);
    extra = 0;
    for (int unit = 0; unit < SLICES; unit++) extra += int'(key_requests(unit, 1, {11'd0, key[unit]})) - 1;
    check(extra == 0, $sformatf("late joiners, %0d first waiters, offset %0d: %0d L2 requests beyond one per sector",
                                first_waiters, base, extra));
  endtask

  // Core reset against completion: each unit has eight waiters on one sector and two on another, the first fill
  // is released at an offset of the unit's own from the reset, and the second is still held when it comes.
  task automatic review_reset_completion(int base);
    bench_request after[$];
    bit [31:0] page[SLICES];
    longint reset_cycle;
    for (int unit = 0; unit < SLICES; unit++) begin
      page[unit] = page_number(17, unit, base + 8);
      warm(unit, page[unit], 0);
    end
    drain(2000);
    l2_latency_min = 1;
    l2_latency_max = 1;
    set_hold(1);
    for (int unit = 0; unit < SLICES; unit++) begin
      for (int index = 0; index < 8; index++) push_request(unit, address_of(page[unit], 3, index), 1);
      for (int index = 0; index < 2; index++) push_request(unit, address_of(page[unit], 4, index), 1);
    end
    for (int unit = 0; unit < SLICES; unit++) wait_key_request(unit, 1, {11'd0, current_key(page[unit], 4)}, 200);
    reset_cycle = cycle + 12;
    for (int unit = 0; unit < SLICES; unit++) begin
      fork
        automatic int release_unit = unit;
        automatic bit [26:0] release_key = current_key(page[unit], 3);
        automatic longint release_at = reset_cycle + base + unit;
        begin
          while (cycle < release_at) @(negedge clk);
          release_fill(release_unit, 1, {11'd0, release_key});
        end
      join_none
    end
    while (cycle < reset_cycle) @(negedge clk);
    reset_core(8);
    set_hold(0);
    for (int unit = 0; unit < SLICES; unit++) begin
      bump_page(page[unit]);
      for (int index = 0; index < 12; index++) after.push_back(queue_request(unit, address_of(page[unit], index % 3, index), 1));
    end
    wait_answered(after, 1000, $sformatf("reset against completion, offset %0d", base));
    drain(2000);
  endtask

  // Bypass against a head read and a held output register: hits behind metadata misses, with responses taken
  // in every cycle, in 60% of cycles or in 25%
  task automatic review_bypass(int ready_percent);
    bench_request stream[$];
    for (int unit = 0; unit < SLICES; unit++) begin
      for (int index = 0; index < 4; index++) warm(unit, page_number(18, unit, 8 * (ready_percent / 25) + index), 0);
    end
    drain(2000);
    l2_latency_min = 2;
    l2_latency_max = 2;
    for (int unit = 0; unit < SLICES; unit++) response_ready_percent[unit] = ready_percent;
    for (int unit = 0; unit < SLICES; unit++) begin
      for (int index = 0; index < 48; index++) begin
        bit [31:0] page;
        page = page_number(18, unit, 8 * (ready_percent / 25) + index % 4);
        if (index % 6 == unit % 3) stream.push_back(queue_request(unit, address_of(page, 1 + index / 8, index), 1));
        else stream.push_back(queue_request(unit, address_of(page, 0, index), 1));
      end
    end
    wait_answered(stream, 2000, $sformatf("bypass, responses taken in %0d%% of cycles", ready_percent));
    for (int unit = 0; unit < SLICES; unit++) response_ready_percent[unit] = 100;
    drain(2000);
  endtask

  // Rate window with fills at an L2 latency of 60. Mix 0 gives each unit one request to a new sector of a cached
  // page and then seven hits, and mix 1 alternates between two new sectors for sixteen requests.
  task automatic review_rate_window(int mix, int phase, output real rate);
    bench_request stream[$];
    int next_group[SLICES];
    int groups;
    int warm_cycles;
    int window_cycles;
    longint start_count;

    // Sector 0 of every page lies in sets that no new sector uses, so the hits stay cached
    for (int unit = 0; unit < SLICES; unit++) begin
      for (int index = 0; index < 40; index++) warm(unit, page_number(phase, unit, index), 0, 0);
      for (int index = 0; index < 4; index++) warm(unit, page_number(phase + 1, unit, index), 0);
    end
    drain(4000);
    l2_latency_min = 60;
    l2_latency_max = 60;
    groups = mix == 0 ? 270 : 135;
    warm_cycles = 1000;
    window_cycles = 1000;
    next_group = '{default: 0};
    start_count = 0;
    for (int step = 0; step < warm_cycles + window_cycles; step++) begin
      if (step == warm_cycles) start_count = total_accepted();
      for (int unit = 0; unit < SLICES; unit++) begin
        while (issue_queue[unit].size() < 8 && next_group[unit] < groups) begin
          int group;
          group = next_group[unit];
          if (mix == 0) begin
            stream.push_back(queue_request(unit, address_of(page_number(phase, unit, group / 7), 1 + group % 7, group % 32), 1));
            for (int hit = 0; hit < 7; hit++) begin
              stream.push_back(queue_request(unit, address_of(page_number(phase + 1, unit, (group + hit) % 4), 0, 4 * hit + group % 4), 1));
            end
          end else begin
            for (int index = 0; index < 16; index++) begin
              int sector_index;
              sector_index = 2 * group + index % 2;
              stream.push_back(queue_request(unit, address_of(page_number(phase, unit, sector_index / 7), 1 + sector_index % 7,
                                                              2 * index + group % 2), 1));
            end
          end
          next_group[unit]++;
        end
      end
      @(negedge clk);
    end
    rate = real'(total_accepted() - start_count) / real'(window_cycles);
    for (int unit = 0; unit < SLICES; unit++) begin
      check(next_group[unit] < groups, $sformatf("rate window %0d: unit %0d used all %0d groups, so its window ran short", mix, unit, groups));
    end
    wait_answered(stream, 4000, $sformatf("rate window %0d", mix));
  endtask

  task automatic test_review_rates();
    real rate;
    read_parameters();
    review_rate_window(0, 20, rate);
    $display("Every unit sends one request to a new metadata sector of a cached page and then seven hits, with fills at an L2 latency of 60.");
    $display("FIGURE install_mix_requests_per_cycle %0.3f", rate);
    check(rate >= 7.0, $sformatf("install mix: %0.3f requests per cycle for the block, below 7.0", rate));
    drain(4000);
    review_rate_window(1, 22, rate);
    $display("Every unit alternates between two new metadata sectors of cached pages for sixteen requests, with fills at an L2 latency of 60.");
    $display("FIGURE alternating_requests_per_cycle %0.3f", rate);
    check(rate >= 7.0, $sformatf("alternating merges: %0.3f requests per cycle for the block, below 7.0", rate));
  endtask

  // A lone metadata miss on an idle slice, from acceptance to the taken response
  task automatic review_lone_miss(output int latency);
    bench_request lone[$];
    longint request_cycle;
    bit [31:0] page;
    page = page_number(19, 0, 0);
    warm(0, page, 0);
    drain(2000);
    wait_cycles(20);
    l2_latency_min = 20;
    l2_latency_max = 20;
    lone.push_back(queue_request(0, address_of(page, 3, 0), 1));
    while (key_requests(0, 1, {11'd0, current_key(page, 3)}) == 0 && unanswered(lone) > 0) @(negedge clk);
    request_cycle = cycle;
    wait_answered(lone, 500, "lone miss");
    latency = int'(lone[0].response_cycle - lone[0].accept_cycle);
    $display("lone miss: accepted at %0d, on the L2 port by %0d, last fill beat sent at %0d, answered at %0d", lone[0].accept_cycle,
             request_cycle, l2_key_fill_end[0][{1'b1, 11'd0, current_key(page, 3)}], lone[0].response_cycle);
    drain(2000);
  endtask

  task automatic test_review();
    bench_request stream[$];
    read_parameters();

    // MISS TABLE FULL AT M2
    // Forty requests of one slice go to consecutive uncached pages, each in an uncached sector, so that every one
    // takes a translation entry and its replay then chains a metadata entry. The fills are held until the table
    // stops taking misses and are then released together. A second pass does the same on every slice with the fills
    // flowing at an L2 latency of 60.
    begin
      longint sent_before;
      longint sent;
      longint last_change;
      longint released;
      int peak;
      l2_latency_min = 4;
      l2_latency_max = 4;
      set_hold(1);
      sent_before = l2_requests_by_slice[0][0];
      for (int index = 0; index < 40; index++) begin
        stream.push_back(queue_request(0, address_of(page_number(10, 0, index), index % 8, index % 32), 1));
      end
      sent = l2_requests_by_slice[0][0];
      last_change = cycle;
      while (cycle - last_change < 60) begin
        @(negedge clk);
        if (l2_requests_by_slice[0][0] != sent) begin
          sent = l2_requests_by_slice[0][0];
          last_change = cycle;
        end
      end
      $display("table full: slice 0 took %0d translation entries for 40 requests with its fills held", sent - sent_before);
      check(sent - sent_before >= longint'(miss_entries - 4) && sent - sent_before < 40,
            $sformatf("table full: slice 0 sent %0d translation requests, so its table of %0d entries never filled",
                      sent - sent_before, miss_entries));
      released = cycle;
      set_hold(0);
      wait_answered(stream, 3000, "table full, fills held until the table was full");
      $display("table full: the 40 requests were answered within %0d cycles of the release", cycle - released);
      drain(2000);

      stream.delete();
      l2_latency_min = 60;
      l2_latency_max = 60;
      released = cycle;
      peak = 0;
      for (int unit = 0; unit < SLICES; unit++) begin
        for (int index = 0; index < 40; index++) begin
          stream.push_back(queue_request(unit, address_of(page_number(11, unit, index), index % 8, index % 32), 1));
        end
      end
      while (unanswered(stream) > 0 && cycle - released < 4000) begin
        @(negedge clk);
        if (live_entries(0) > peak) peak = live_entries(0);
      end
      if (unanswered(stream) > 0) begin
        finish_failed($sformatf("table full, fills flowing at an L2 latency of 60: %0d of %0d requests still unanswered after 4000 cycles",
                                unanswered(stream), stream.size()));
      end
      $display("table full: 8 x 40 requests answered in %0d cycles with fills flowing, slice 0 had up to %0d misses on the L2",
               cycle - released, peak);
      drain(2000);
    end

    // FILLED TRANSLATION ENTRY AGAINST ANOTHER PAGE
    // Page P misses with twelve requests, which fill its entry and one overflow entry. Page Q is the page whose
    // number equals P's frame, so the key flops of P's entries hold Q's number from the fill until the last waiter
    // leaves. Q is requested every cycle, or every other cycle in odd rounds, from before P's fill until its replay
    // is over, and Q's own fill stays held. P's fill is released one cycle later on each unit and eight cycles later
    // in each round, from 8 cycles before the stream starts to 23 after it.
    register_write(8'h00, make_descriptor(0, 12'hFFF, 12'hFFF));
    l2_latency_min = 1;
    l2_latency_max = 1;
    stream.delete();
    for (int round = 0; round < 4; round++) begin
      bit [31:0] first_pages[SLICES];
      bit [31:0] second_pages[SLICES];
      int format;
      int spacing;
      longint start;
      bit waiting;
      format = round / 2;
      spacing = 1 + round % 2;
      for (int unit = 0; unit < SLICES; unit++) begin
        first_pages[unit] = page_number(12, unit, round);
        second_pages[unit] = {8'h00, page_frame(first_pages[unit], page_generation(first_pages[unit]))};
        check(second_pages[unit] != first_pages[unit]
              && page_frame(second_pages[unit], page_generation(second_pages[unit])) != page_frame(first_pages[unit], 0),
              $sformatf("filled key: page %08h does not make a collision", first_pages[unit]));
      end
      if (round == 0) begin
        $display("filled key: page %08h has frame %06h, so its entry's key equals page %08h, whose frame is %06h",
                 first_pages[0], page_frame(first_pages[0], 0), second_pages[0], page_frame(second_pages[0], 0));
      end
      set_hold(1);
      for (int unit = 0; unit < SLICES; unit++) begin
        for (int index = 0; index < 12; index++) stream.push_back(queue_request(unit, address_of(first_pages[unit], index % 8, index), format));
      end
      for (int unit = 0; unit < SLICES; unit++) wait_key_request(unit, 0, {6'd0, first_pages[unit]}, 200);
      start = cycle + 4;
      for (int unit = 0; unit < SLICES; unit++) begin
        for (int index = 0; index < 48; index++) begin
          stream.push_back(queue_request(unit, address_of(second_pages[unit], index % 8, index % 32), format,
                                         int'(start) + spacing * index));
        end
        fork
          automatic int release_unit = unit;
          automatic bit [31:0] release_page = first_pages[unit];
          automatic longint release_cycle = start - 8 + 8 * round + unit;
          begin
            while (cycle < release_cycle) @(negedge clk);
            release_fill(release_unit, 0, {6'd0, release_page});
          end
        join_none
      end
      waiting = 1;
      while (waiting) begin
        waiting = 0;
        for (int unit = 0; unit < SLICES; unit++) begin
          if (issue_queue[unit].size() > 0 || presenting[unit]) waiting = 1;
        end
        if (waiting) @(negedge clk);
      end
      wait_cycles(30);
      set_hold(0);
      drain(3000);
    end
    begin
      int foreign;
      foreign = 0;
      foreach (stream[i]) begin
        response_t response;
        bit [31:0] page;
        response = response_t'(stream[i].response);
        page = page_of(stream[i].fields.va);
        if (!stream[i].answered || response.pa[39:16] != page_frame(page, page_generation(page))) foreign++;
      end
      $display("filled key: %0d responses to the pages and to the pages equal to their frames, %0d without their own frame",
               stream.size(), foreign);
      check(foreign == 0, $sformatf("filled key: %0d responses without their own page's frame", foreign));
    end

    // INVALIDATE AGAINST A FILL IN FLIGHT
    // Every unit misses on one shared page A (page invalidate), on one uncached sector of a cached page B (sector
    // invalidate), or on both (invalidate-all), and the fills stay held. The page or sector is remapped in the L2 as
    // the invalidate is raised, so the held fills carry the old value. Each unit's fills are released at a cycle of
    // their own, five cycles apart across the units and one cycle later in each round, from 14 cycles before the
    // invalidate is raised to 25 after. Every unit requests the missing page or sector every cycle, starting 0 to 7
    // cycles late so that the entries hold different numbers of waiters when the invalidate passes, until it has 8
    // requests accepted after inv_ready rises again.
    l2_latency_min = 1;
    l2_latency_max = 1;
    for (int kind = 0; kind < 3; kind++) begin
      for (int round = 0; round < 5; round++) review_invalidate_round(kind, round);
    end

    // INVALIDATE COMPLETION
    // Unit 3 holds tex_rsp_ready low for 400 cycles with hits and misses outstanding, and channel 2 keeps its request
    // credits for 250 cycles, so slice 5's queue for channel 2 fills and its pipeline waits at M2. A page whose
    // translation unit 3's held responses carry is invalidated in between. inv_ready must stay low until every
    // request accepted up to the invalidate's acceptance has been answered.
    begin
      bit [31:0] held_page;
      longint hold_start;
      longint credit_cycle;
      longint ready_cycle;
      longint complete;
      int older;
      int late;
      l2_latency_min = 4;
      l2_latency_max = 4;
      for (int unit = 0; unit < SLICES; unit++) begin
        for (int index = 0; index < 4; index++) warm(unit, page_number(14, unit, 4 * index + 1), index);
      end
      drain(2000);
      held_page = page_number(14, 3, 1);
      hold_start = cycle;
      credit_cycle = -1;
      ready_cycle = -1;
      response_ready_percent[3] = 0;
      l2_withhold[2] = 1;
      fork
        begin
          while (cycle < hold_start + 250) @(negedge clk);
          l2_withhold[2] = 0;
          credit_cycle = cycle;
        end
        begin
          while (cycle < hold_start + 400) @(negedge clk);
          response_ready_percent[3] = 100;
          ready_cycle = cycle;
        end
      join_none
      for (int index = 0; index < 24; index++) push_request(3, address_of(page_number(14, 3, 4 * (index % 4) + 1), index % 4, index), 1);
      for (int index = 0; index < 8; index++) push_request(3, address_of(page_number(14, 3, 4 * index + 3), 0, index), 0);
      for (int index = 0; index < 16; index++) push_request(3, address_of(held_page, 0, index + 8), 1);
      for (int index = 0; index < 12; index++) push_request(5, address_of(page_number(14, 5, 4 * index + 2), 0, index), 0);
      for (int unit = 0; unit < SLICES; unit++) begin
        if (unit == 3 || unit == 5) continue;
        for (int index = 0; index < 16; index++) push_request(unit, address_of(page_number(14, unit, 4 * (index % 4) + 1), index % 4, index), 1);
      end
      wait_cycles(60);
      check(l2_buffered[2] == 4, $sformatf("invalidate completion: channel 2 holds %0d requests, so its credits are not used up",
                                           l2_buffered[2]));
      check(pending[3].size() >= 40, $sformatf("invalidate completion: unit 3 has only %0d responses outstanding", pending[3].size()));
      bump_page(held_page);
      invalidate_start(INVALIDATE_PAGE, held_page);
      invalidate_wait();
      complete = invalidate_history[$].complete_cycle;
      older = 0;
      late = 0;
      for (int unit = 0; unit < SLICES; unit++) begin
        int unit_late;
        unit_late = 0;
        foreach (invalidate_older[unit][i]) begin
          older++;
          if (!invalidate_older[unit][i].answered || invalidate_older[unit][i].response_cycle >= complete) unit_late++;
        end
        if (unit_late > 0) begin
          fail($sformatf("invalidate completion: inv_ready rose at cycle %0d with %0d of unit %0d's requests accepted by cycle %0d still unanswered",
                         complete, unit_late, unit, invalidate_accept_cycle));
        end
        late += unit_late;
      end
      $display("invalidate completion: invalidate accepted at %0d with %0d requests outstanding, inv_ready high again at %0d",
               invalidate_accept_cycle, older, complete);
      $display("invalidate completion: channel 2 credits back at %0d, unit 3 ready again at %0d (-1 while still low)",
               credit_cycle, ready_cycle);
      $display("invalidate completion: %0d of those requests were unanswered when inv_ready rose", late);
      check(ready_cycle >= 0 && complete > ready_cycle,
            $sformatf("invalidate completion: inv_ready rose at cycle %0d while unit 3 still held tex_rsp_ready low", complete));
      for (int unit = 0; unit < SLICES; unit++) begin
        for (int index = 0; index < 4; index++) push_request(unit, address_of(held_page, 0, 20 + index), 1);
      end
      drain(2000);
    end

    // REQUESTS BEHIND AN INVALIDATE
    // A page or sector invalidate is raised while every unit presents a miss on a held sector and, right behind it,
    // a hit on the invalidated page or a join to the invalidated sector's held entry, at offsets that sweep the
    // cycles in which the invalidate is between T1 and M2. No response taken after inv_ready rises may carry the
    // old value.
    l2_latency_min = 1;
    l2_latency_max = 1;
    for (int kind = 0; kind < 2; kind++) begin
      review_behind_invalidate(kind, -1);
      review_behind_invalidate(kind, 7);
    end

    // LATE JOINERS AROUND A FILL
    // One or eight waiters, so that the entry is open or full, and joiners from 4 cycles before the fill's release
    // to 25 after it, once with hits that need the tag port between them. Every joiner is answered, and each
    // sector is fetched once.
    for (int first = 0; first < 2; first++) begin
      for (int base = -4; base <= 12; base += 8) begin
        review_late_joiners(first == 0 ? 1 : 8, base, 0);
        review_late_joiners(first == 0 ? 1 : 8, base, 1);
      end
    end

    // BYPASS AGAINST A HEAD READ
    review_bypass(100);
    review_bypass(60);
    review_bypass(25);

    // LONE MISS LATENCY
    begin
      int latency;
      review_lone_miss(latency);
      $display("lone miss: a metadata miss on an idle slice is answered %0d cycles after its acceptance at an L2 latency of 20",
               latency);
      check(latency == LONE_MISS_LATENCY, $sformatf("lone miss: answered after %0d cycles, the specification gives %0d",
                                                    latency, LONE_MISS_LATENCY));
    end

    // CORE RESET AGAINST COMPLETION
    // Ten waiters on two sectors per unit, the first sector's fill released from 8 cycles before the reset to 7
    // after it, and new misses to the same page after the reset
    for (int base = -8; base <= 0; base += 8) review_reset_completion(base);
  endtask

  // RUN
  // Each test runs in a process of its own, so that it compiles to a function of its own and the functions build in
  // parallel
  string test_name;
  bit test_started = 0;
  bit test_done = 0;

  initial begin
    int seed;
    reset_model();
    core_reset_seen();
    if (!$value$plusargs("test=%s", test_name)) test_name = "smoke";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    seed_random(seed);
    l2_trace = $test$plusargs("trace_l2");
    if ($value$plusargs("error_limit=%d", error_limit)) $display("stopping after %0d errors", error_limit);
    $display("test %s, seed %0d, core clock period %0.3f ns", test_name, seed, clk_period);

    // Requests queued before the reset ends are presented in its first cycle
    if (test_name == "smoke") begin
      for (int unit = 0; unit < SLICES; unit++) begin
        push_request(unit, address_of(page_number(5, unit, 0), 0, 0), 0);
        push_request(unit, address_of(page_number(5, unit, 0), 1, 1), 0);
      end
    end
    repeat (4) @(negedge reg_clk);
    reg_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    wait_cycles(2);

    case (test_name)
      "smoke", "workload", "reset_core", "reset_reg", "invalidate", "fill_whole", "fill_race", "table_full", "credit_withhold",
      "descriptor", "random", "review", "review_rates", "register_reset": test_started = 1;
      default: finish_failed($sformatf("unknown test %s", test_name));
    endcase
    wait (test_done);

    // Hits on what the run left cached
    if (test_name == "credit_withhold") begin
      hit_pass(32, 2, SLICES * 32);
    end else if (test_name == "table_full") begin
      hit_pass(32, 1, 4 * 32);
    end else begin
      hit_pass(32, 1, SLICES * 32);
    end
    finish_test();
  end

  initial begin
    wait (test_started);
    if (test_name == "smoke") begin
      test_smoke();
      test_done = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "workload") begin
      test_workload();
      test_done = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "reset_core") begin
      test_reset_core();
      test_done = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "reset_reg") begin
      test_reset_reg();
      test_done = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "invalidate") begin
      test_invalidate();
      test_done = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "fill_whole") begin
      test_fill_whole();
      test_done = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "fill_race") begin
      test_fill_race();
      test_done = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "table_full") begin
      test_table_full();
      test_done = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "credit_withhold") begin
      test_credit_withhold();
      test_done = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "descriptor") begin
      test_descriptor();
      test_done = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "random") begin
      test_random();
      test_done = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "review") begin
      test_review();
      test_done = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "register_reset") begin
      test_register_reset();
      test_done = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "review_rates") begin
      test_review_rates();
      test_done = 1;
    end
  end

endmodule
