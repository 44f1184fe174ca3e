// Probe of the core side of the register port, bound into top_register_file by the make bench only.
module register_file_probe
  import translator_scoreboard::*;
(
  input logic        clk,
  input logic        rst_n,
  input logic        start,
  input logic        acknowledge,
  input logic [31:0] read_data
);

  realtime last_edge = -1.0;
  realtime period = 0.0;

  initial register_probe_bound = 1;

  always @(posedge clk) begin
    realtime now;
    now = $realtime;
    if (last_edge >= 0.0) period = now - last_edge;
    last_edge = now;
    register_core_period = period;
  end

  // ACCESS STARTS
  // An access whose reg_ack has risen must never be started again, also when the core leaves a reset while the
  // request is still high.
  always @(posedge clk) begin
    if (rst_n === 1'b1 && start === 1'b1) begin
      register_starts++;
      if (register_replied) fail($sformatf("the core side started the access to %02h again after its reg_ack rose",
                                           register_reply_address));
    end
  end

  always @(posedge acknowledge) register_acknowledge_time = $realtime;

  // READ DATA AGAINST THE REPLY
  // reg_rdata loads read_data at the reply, which must lie more than a clk period from any change of read_data.
  always @(read_data) begin
    realtime now;
    now = $realtime;
    register_data_change_time = now;
    if (register_reply_time >= 0.0 && now - register_reply_time < period) begin
      fail($sformatf("read_data changed %0.3f ns after the reply that loaded it into reg_rdata", now - register_reply_time));
    end
  end

endmodule

bind top_register_file register_file_probe u_probe (
  .clk         (clk),
  .rst_n       (rst_n),
  .start       (start),
  .acknowledge (acknowledge),
  .read_data   (read_data)
);
