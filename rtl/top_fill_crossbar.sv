// Credit-based fill crossbar from the L2 channels to the slices, one whole fill at a time per slice.
module top_fill_crossbar #(
  parameter int SLICES = 8,
  parameter int CHANNELS = 4
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic [CHANNELS-1:0]       l2_fill_valid,
  input  logic [CHANNELS-1:0][63:0] l2_fill_data,
  input  logic [CHANNELS-1:0][9:0]  l2_fill_tag,     // {kind, slice, entry}
  output logic [CHANNELS-1:0]       l2_fill_credit,
  input  logic [SLICES-1:0]         fill_credit,     // from the spine flops beside the crossbar
  output logic [SLICES-1:0]         fill_valid,      // first spine stage towards the slices
  output logic [SLICES-1:0][63:0]   fill_data,
  output logic [SLICES-1:0][6:0]    fill_tag         // {kind, entry}
);

  localparam int SLICE_CREDITS = 8;

  logic [CHANNELS-1:0]             port_valid;
  logic [CHANNELS-1:0][73:0]       port_beat;
  logic [CHANNELS-1:0]             head_valid;
  logic [CHANNELS-1:0][73:0]       head;
  logic [CHANNELS-1:0]             head_kind;
  logic [CHANNELS-1:0][2:0]        head_slice;
  logic [CHANNELS-1:0]             pop;

  logic [SLICES-1:0][3:0]          credit;
  logic [SLICES-1:0]               second_beat;      // second beat of a metadata fill is next
  logic [SLICES-1:0][1:0]          second_channel;
  logic [SLICES-1:0][CHANNELS-1:1] pointer_mask;

  logic [SLICES-1:0][CHANNELS-1:0] candidate;
  logic [SLICES-1:0][CHANNELS-1:0] choice;
  logic [SLICES-1:0][CHANNELS-1:1] choice_next_mask;
  logic [SLICES-1:0]               choice_kind;
  logic [SLICES-1:0]               start;
  logic [SLICES-1:0]               finish;
  logic [SLICES-1:0][CHANNELS-1:0] send;
  logic [SLICES-1:0][1:0]          choice_channel;
  logic [SLICES-1:0][73:0]         beat;

  // Pointers are masks of the channels above them, so that pointer 0 is the empty mask.
  function automatic logic [CHANNELS-1:1] start_mask(int pointer);
    for (int i = 1; i < CHANNELS; i++) begin
      start_mask[i] = pointer != 0 && i >= pointer;
    end
  endfunction

  // PORT REGISTERS
  // A beat is registered beside the south edge and written into its buffer a cycle later, so that the
  // port's budget meets one flop and not the buffer's write enables.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= '0;
    end else begin
      port_valid <= l2_fill_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      port_beat[c] <= {l2_fill_tag[c], l2_fill_data[c]};
    end
  end

  // CHANNEL BUFFERS
  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    top_fill_buffer #(
      .WIDTH (74),
      .DEPTH (8)
    ) u_buffer (
      .clk         (clk),
      .rst_n       (rst_n),
      .write_valid (port_valid[c]),
      .write_data  (port_beat[c]),
      .pop         (pop[c]),
      .head_valid  (head_valid[c]),
      .head_data   (head[c])
    );

    assign head_kind[c] = head[c][73];
    assign head_slice[c] = head[c][72:70];
  end

  // CANDIDATE FILLS PER SLICE
  // While a slice waits for a second beat, the head of that channel is the second beat and names
  // the same slice, so no other slice can take the channel in between.
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      for (int c = 0; c < CHANNELS; c++) begin
        candidate[s][c] = head_valid[c] && head_slice[c] == 3'(s);
      end
    end
  end

  for (genvar s = 0; s < SLICES; s++) begin : g_slice_choice
    top_round_robin #(
      .WIDTH (CHANNELS)
    ) u_pick (
      .request    (candidate[s]),
      .start_mask (pointer_mask[s]),
      .grant      (choice[s]),
      .next_mask  (choice_next_mask[s])
    );
  end

  // START ONLY WITH CREDITS FOR EVERY BEAT
  // A fill that lacks credits keeps its turn, so a metadata fill is never passed over for good.
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      choice_kind[s] = |(choice[s] & head_kind);
      choice_channel[s] = '0;
      for (int c = 0; c < CHANNELS; c++) begin
        choice_channel[s] = choice_channel[s] | (choice[s][c] ? 2'(c) : 2'd0);
      end
      start[s] = !second_beat[s] && (|choice[s]) && (choice_kind[s] ? credit[s] >= 4'd2 : credit[s] >= 4'd1);
      finish[s] = second_beat[s] && head_valid[second_channel[s]];
      for (int c = 0; c < CHANNELS; c++) begin
        send[s][c] = (start[s] && choice[s][c]) || (finish[s] && second_channel[s] == 2'(c));
      end
    end
    for (int c = 0; c < CHANNELS; c++) begin
      pop[c] = 1'b0;
      for (int s = 0; s < SLICES; s++) begin
        pop[c] = pop[c] | send[s][c];
      end
    end
  end

  // SLICE STATE
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      if (!rst_n) begin
        credit[s] <= 4'(SLICE_CREDITS);
        second_beat[s] <= 1'b0;
        pointer_mask[s] <= start_mask(s % CHANNELS);
      end else begin
        credit[s] <= credit[s] - (start[s] ? (choice_kind[s] ? 4'd2 : 4'd1) : 4'd0) + (fill_credit[s] ? 4'd1 : 4'd0);
        if (start[s]) begin
          pointer_mask[s] <= choice_next_mask[s];
        end
        if (start[s] && choice_kind[s]) begin
          second_beat[s] <= 1'b1;
        end else if (finish[s]) begin
          second_beat[s] <= 1'b0;
        end
      end
      if (start[s]) begin
        second_channel[s] <= choice_channel[s];
      end
    end
  end

  // OUTPUT REGISTERS
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      beat[s] = '0;
      for (int c = 0; c < CHANNELS; c++) begin
        beat[s] = beat[s] | ({74{send[s][c]}} & head[c]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      if (!rst_n) begin
        fill_valid[s] <= 1'b0;
      end else begin
        fill_valid[s] <= |send[s];
      end
      fill_data[s] <= beat[s][63:0];
      fill_tag[s] <= {beat[s][73], beat[s][69:64]};
    end
    for (int c = 0; c < CHANNELS; c++) begin
      if (!rst_n) begin
        l2_fill_credit[c] <= 1'b0;
      end else begin
        l2_fill_credit[c] <= pop[c];
      end
    end
  end

endmodule
