// Core-side register file, with the descriptor master copies and the cfg bus to the slices.
module top_register_file #(
  parameter int SLICES = 8,
  parameter int CHANNELS = 4,
  parameter int MISS_ENTRIES = 32
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    request,          // from the reg_clk side, asynchronous
  input  logic                    request_write,    // stable while request is high
  input  logic [7:0]              request_addr,
  input  logic [31:0]             request_wdata,
  output logic                    acknowledge,
  output logic [31:0]             read_data,        // held from the acknowledge until the next access
  output logic                    ready,            // out of reset and the request seen low since
  output logic                    cfg_valid,        // first spine stage towards the slices
  output logic                    cfg_write,
  output logic [7:0]              cfg_addr,
  output logic [31:0]             cfg_wdata,
  input  logic [SLICES-1:0][31:0] cfg_rdata         // edge flops, zero except for the addressed slice
);

  localparam logic [31:0] ID_VALUE = 32'h4154_4C42;
  localparam logic [31:0] PARAM_VALUE = {8'd0, 8'(CHANNELS), 8'(SLICES), 8'(MISS_ENTRIES)};
  localparam logic [25:0] DESCRIPTOR_RESET = 26'h1FF_FFFF;

  // Completion waits for the slowest use of the cfg bus: the counter read travels out through two
  // spine stages, is registered in the slice and returns through two more.
  localparam logic [2:0] ACCESS_CYCLES = 3'd4;

  logic                   request_seen;
  logic                   busy;
  logic [2:0]             wait_count;
  logic [15:0][25:0]      descriptor;
  logic [31:0]            count_read;
  logic [31:0]            count_bus;
  logic                   start;
  logic                   descriptor_write;
  logic                   count_access;
  logic [31:0]            result;

  synchronizer u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_seen)
  );

  // After a core reset the register side withdraws any request it still holds and raises it again
  // once it sees ready, so an access never starts on a request from before the reset.
  assign start = request_seen && ready && !busy && !acknowledge;
  assign descriptor_write = request_write && request_addr[7:4] == 4'h0;
  assign count_access = request_addr[7:5] == 3'b001;

  // CFG BUS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_valid <= 1'b0;
    end else begin
      cfg_valid <= start && (descriptor_write || (!request_write && count_access));
    end
    if (start) begin
      cfg_write <= request_write;
      cfg_addr <= request_addr;
      cfg_wdata <= request_wdata;
    end
  end

  // DESCRIPTOR MASTER COPIES
  always_ff @(posedge clk) begin
    for (int i = 0; i < 16; i++) begin
      if (!rst_n) begin
        descriptor[i] <= DESCRIPTOR_RESET;
      end else if (start && descriptor_write && request_addr[3:0] == 4'(i)) begin
        descriptor[i] <= request_wdata[25:0];
      end
    end
  end

  // COUNTER RETURN BUS
  always_comb begin
    count_bus = '0;
    for (int s = 0; s < SLICES; s++) begin
      count_bus = count_bus | cfg_rdata[s];
    end
  end

  always_ff @(posedge clk) begin
    count_read <= count_bus;
  end

  // READ DATA
  always_comb begin
    result = '0;
    if (!cfg_write) begin
      if (cfg_addr[7:4] == 4'h0) begin
        result = {6'd0, descriptor[cfg_addr[3:0]]};
      end else if (cfg_addr == 8'h10) begin
        result = ID_VALUE;
      end else if (cfg_addr == 8'h11) begin
        result = PARAM_VALUE;
      end else if (cfg_addr[7:5] == 3'b001) begin
        result = count_read;
      end
    end
  end

  // READY AFTER RESET
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else if (!request_seen) begin
      ready <= 1'b1;
    end
  end

  // HANDSHAKE
  // A request that falls while the access is under way ends it without an acknowledge, which
  // happens when reg_rst_n drops the request or the register side withdraws it after a core reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      acknowledge <= 1'b0;
      wait_count <= '0;
    end else if (start) begin
      busy <= 1'b1;
      wait_count <= '0;
    end else if (busy && !request_seen) begin
      busy <= 1'b0;
    end else if (busy && wait_count == ACCESS_CYCLES) begin
      busy <= 1'b0;
      acknowledge <= 1'b1;
    end else if (busy) begin
      wait_count <= wait_count + 1'b1;
    end else if (acknowledge && !request_seen) begin
      acknowledge <= 1'b0;
    end
  end

  // READ DATA HOLD
  // The core reset leaves read_data as it is, since an acknowledge raised before the reset may
  // still be crossing and the register side may still load it.
  always_ff @(posedge clk) begin
    if (busy && wait_count == ACCESS_CYCLES) begin
      read_data <= result;
    end
  end

endmodule
