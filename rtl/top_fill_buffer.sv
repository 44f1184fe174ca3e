// Fill buffer of one L2 channel that offers an incoming beat at once while it is empty.
module top_fill_buffer #(
  parameter int WIDTH = 74,
  parameter int DEPTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             write_valid,
  input  logic [WIDTH-1:0] write_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [DEPTH-1:0][WIDTH-1:0] entry;
  logic [POINTER_BITS-1:0]     write_pointer;
  logic [POINTER_BITS-1:0]     read_pointer;
  logic [POINTER_BITS:0]       count;

  // HEAD
  // A beat that arrives at an empty buffer is offered in its write cycle, which takes back the cycle of the
  // port register. If it is popped at once, both pointers step and the count stays at zero.
  assign head_valid = count != '0 || write_valid;
  assign head_data = (count != '0) ? entry[read_pointer] : write_data;

  // STORAGE
  always_ff @(posedge clk) begin
    if (write_valid) begin
      entry[write_pointer] <= write_data;
    end
  end

  // POINTERS AND OCCUPANCY
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (write_valid) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      case ({write_valid, pop})
        2'b10: count <= count + 1'b1;
        2'b01: count <= count - 1'b1;
        default: count <= count;
      endcase
    end
  end

endmodule
