// Register port master in reg_clk with a monitor of the four-phase handshake.
module register_port_driver
  import translator_model::*;
  import translator_scoreboard::*;
(
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        rst_n,
  output logic        reg_req,
  output logic        reg_write,
  output logic [7:0]  reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata
);

  localparam int ACK_LIMIT = 40;
  localparam realtime CORE_RESET_SETTLE = 40.0;

  int window_format = -1;
  int ack_cycles = 0;
  int release_delay = 0;             // reg_clk cycles that reg_req stays high after reg_ack rises
  realtime ack_rise_time = 0.0;
  longint reg_clk_edges = 0;
  longint ack_rise_edges = 0;        // reg_clk_edges at the last rise of reg_ack
  realtime core_reset_fall_time = 0.0;
  realtime core_reset_rise_time = 0.0;
  bit core_in_reset = 1;
  longint accesses_completed = 0;

  initial begin
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = 8'd0;
    reg_wdata = 32'd0;
  end

  // ACCESS
  // A register reset in the middle of an access drops it and leaves a descriptor write undecided,
  // so the model keeps accepting either value until the next completed write of that format.
  task automatic access(input bit write, input bit [7:0] address, input bit [31:0] wdata,
                        output bit [31:0] rdata, output bit completed);
    int waited;
    completed = 0;
    rdata = 32'd0;
    @(negedge reg_clk);
    while (!reg_rst_n || reg_ack !== 1'b0) @(negedge reg_clk);
    if (write && address < 8'(FORMATS)) begin
      descriptor_write_started(int'(address), wdata);
      window_format = int'(address);
    end
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = wdata;
    waited = 0;
    forever begin
      @(negedge reg_clk);
      if (!reg_rst_n) begin
        reg_req = 1'b0;
        window_format = -1;
        return;
      end
      if (reg_ack === 1'b1) break;
      if (!core_in_reset) waited++;
      if (waited > ACK_LIMIT) begin
        fail($sformatf("register access to %02h not acknowledged after %0d reg_clk cycles", address, ACK_LIMIT));
        reg_req = 1'b0;
        return;
      end
    end
    ack_cycles = waited + 1;
    rdata = reg_rdata;
    if (write && reg_rdata !== 32'd0) begin
      fail($sformatf("register write to %02h acknowledged with read data %08h", address, reg_rdata));
    end

    // A slow master keeps reg_req high for a while, and the acknowledge must stay high with it
    for (int held = 0; held < release_delay; held++) begin
      @(negedge reg_clk);
      if (!reg_rst_n) begin
        reg_req = 1'b0;
        return;
      end
      if (reg_ack !== 1'b1) fail($sformatf("register access to %02h: reg_ack fell while reg_req was held high", address));
    end
    reg_req = 1'b0;
    forever begin
      @(negedge reg_clk);
      if (!reg_rst_n || reg_ack === 1'b0) break;
    end
    completed = 1;
    accesses_completed++;
  endtask

  always @(posedge reg_clk) reg_clk_edges++;

  always @(posedge reg_req) register_replied = 0;

  // A reply loads reg_rdata, so it must lie more than a clk period from any change of the core side's read data
  always @(posedge reg_ack) begin
    ack_rise_time = $realtime;
    ack_rise_edges = reg_clk_edges;
    register_reply_time = ack_rise_time;
    register_replied = 1;
    register_reply_address = reg_addr;
    if (register_probe_bound && register_data_change_time >= 0.0
        && ack_rise_time - register_data_change_time < register_core_period) begin
      fail($sformatf("reg_rdata loaded read_data %0.3f ns after it changed", ack_rise_time - register_data_change_time));
    end
    if (window_format >= 0) begin
      descriptor_write_completed(window_format);
      window_format = -1;
    end
  end

  // CORE RESET SEEN FROM THE REGISTER SIDE
  always @(negedge rst_n) begin
    core_in_reset = 1;
    core_reset_fall_time = $realtime;
  end

  always @(posedge rst_n) begin
    core_in_reset = 0;
    core_reset_rise_time = $realtime;
  end

  // HANDSHAKE MONITOR
  logic previous_req = 1'b0;
  logic previous_ack = 1'b0;
  logic [31:0] previous_rdata = 32'd0;
  int reset_cycles = 0;

  always @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      reset_cycles++;
      if (reset_cycles > 3 && reg_ack !== 1'b0) fail("reg_ack high while the register domain is in reset");
    end else begin
      reset_cycles = 0;
      if ($isunknown(reg_ack)) fail("reg_ack unknown");
      if (previous_ack === 1'b0 && reg_ack === 1'b1) begin
        if (previous_req !== 1'b1) fail("reg_ack rose without a request");
        if (core_in_reset && ack_rise_time - core_reset_fall_time > CORE_RESET_SETTLE) begin
          fail("register access acknowledged while the core is in reset");
        end
      end
      if (previous_ack === 1'b1 && reg_ack === 1'b1 && reg_rdata !== previous_rdata) begin
        fail("reg_rdata changed while reg_ack was high");
      end
      if (previous_ack === 1'b1 && reg_ack === 1'b0 && previous_req === 1'b1) begin
        fail("reg_ack fell while reg_req was high");
      end
    end
    previous_req = reg_req;
    previous_ack = reg_ack;
    previous_rdata = reg_rdata;
  end

endmodule
