// Register port handshake in reg_clk, passing each access to the core side as a held request.
module top_register_port (
  input  logic        reg_clk,
  input  logic        reg_rst_n,         // synchronous, from the reg_clk reset synchronizer
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        request,           // to the core side, held until its acknowledge
  output logic        request_write,
  output logic [7:0]  request_addr,
  output logic [31:0] request_wdata,
  input  logic        acknowledge,       // from the core side, in clk
  input  logic [31:0] read_data,         // stable while acknowledge is high
  input  logic        ready              // from the core side, in clk: out of reset
);

  logic acknowledge_seen;
  logic ready_seen;
  logic start;
  logic reply;
  logic withdraw;

  synchronizer u_acknowledge_sync (
    .clk (reg_clk),
    .d   (acknowledge),
    .q   (acknowledge_seen)
  );

  synchronizer u_ready_sync (
    .clk (reg_clk),
    .d   (ready),
    .q   (ready_seen)
  );

  // A new request waits until the acknowledge of the last one is seen low and the core side is
  // ready. An acknowledge that the core side raises just after reg_rst_n drops a request lasts a
  // few clk cycles, well inside the register domain's reset, so it can never answer the next
  // request. The request falls with the reply, so the core side never carries out an
  // acknowledged access again, also when it leaves a reset while it still sees the request high.
  assign start = reg_req && !request && !reg_ack && !acknowledge_seen && ready_seen;
  assign reply = reg_req && request && acknowledge_seen && ready_seen && !reg_ack;

  // CORE RESET WITHDRAWAL
  // The core side drops ready in its reset and raises it only once it sees the request low, so a
  // request held across a core reset is withdrawn here and raised again after it. The core side
  // then carries the access out after the reset, and the read data it holds does not change
  // until the new request.
  assign withdraw = request && !ready_seen && !reg_ack;

  // REQUEST TO THE CORE SIDE
  // A request withdrawn by the master before its acknowledge is dropped, and it gets no
  // acknowledge. This happens when the master resets in the cycles before the reset synchronizer
  // asserts here.
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      request <= 1'b0;
    end else if (start) begin
      request <= 1'b1;
    end else if (!reg_req || reply || withdraw) begin
      request <= 1'b0;
    end
    if (start) begin
      request_write <= reg_write;
      request_addr <= reg_addr;
      request_wdata <= reg_wdata;
    end
  end

  // ACKNOWLEDGE AND READ DATA
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      reg_ack <= 1'b0;
    end else if (reply) begin
      reg_ack <= 1'b1;
    end else if (reg_ack && !reg_req && !acknowledge_seen) begin
      reg_ack <= 1'b0;
    end
    if (reply) begin
      reg_rdata <= read_data;
    end
  end

endmodule
