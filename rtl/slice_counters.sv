// Event counters of the slice and their read-back register.
module slice_counters (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [3:0]  events,

  input  logic        cfg_valid,
  input  logic        cfg_write,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  cfg_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] cfg_rdata
);

  logic [31:0] count [4];
  logic [3:0]  count_clock;
  logic        read_counter;

  // COUNTERS
  for (genvar index = 0; index < 4; index++) begin : g_counter
    clock_gate u_clock_gate (
      .clk     (clk),
      .enable  (events[index] || !rst_n),
      .scan_en (scan_en),
      .gclk    (count_clock[index])
    );

    logic [31:0] value;

    always_ff @(posedge count_clock[index]) begin
      if (!rst_n) begin
        value <= 32'b0;
      end else begin
        value <= value + 32'd1;
      end
    end

    assign count[index] = value;
  end

  // READ BACK
  assign read_counter = cfg_valid && !cfg_write && cfg_addr[7:5] == 3'b001;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_rdata <= 32'b0;
    end else if (read_counter) begin
      cfg_rdata <= count[cfg_addr[1:0]];
    end
  end

endmodule
