// Eight-beat fill buffer that returns one credit for each beat it releases.
module slice_fill_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        fill_valid,
  input  logic [63:0] fill_data,
  input  logic [6:0]  fill_tag,
  output logic        fill_credit,

  output logic        head_valid,
  output logic        second_valid,
  output logic [63:0] head_data,
  output logic [6:0]  head_tag,
  input  logic        pop
);

  logic [70:0] beats [8];
  logic [2:0]  read_pointer;
  logic [2:0]  write_pointer;
  logic [3:0]  occupancy;
  logic [7:0]  beat_clock;

  // BEAT STORAGE
  for (genvar beat = 0; beat < 8; beat++) begin : g_beat
    clock_gate u_clock_gate (
      .clk     (clk),
      .enable  (!rst_n || (fill_valid && write_pointer == 3'(beat))),
      .scan_en (scan_en),
      .gclk    (beat_clock[beat])
    );

    logic [70:0] value;

    always_ff @(posedge beat_clock[beat]) begin
      value <= {fill_tag, fill_data};
    end

    assign beats[beat] = value;
  end

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= 3'b0;
      write_pointer <= 3'b0;
      occupancy <= 4'b0;
      fill_credit <= 1'b0;
    end else begin
      if (fill_valid) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
      occupancy <= occupancy + {3'b0, fill_valid} - {3'b0, pop};
      fill_credit <= pop;
    end
  end

  assign head_valid = occupancy != 4'd0;
  assign second_valid = occupancy > 4'd1;
  assign head_tag = beats[read_pointer][70:64];
  assign head_data = beats[read_pointer][63:0];

endmodule
