// Dual round-robin allocator from the slices' request queues to the L2 channels.
module top_allocator #(
  parameter int SLICES = 8,
  parameter int CHANNELS = 4
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic [SLICES-1:0]            enq_valid,      // from the spine flops beside the allocator
  input  logic [SLICES-1:0][1:0]       enq_channel,
  input  logic [CHANNELS-1:0]          l2_req_credit,
  output logic [SLICES-1:0]            grant_valid,    // first spine stage towards the slices
  output logic [SLICES-1:0][1:0]       grant_channel
);

  localparam int QUEUE_DEPTH = 4;
  localparam int L2_CREDITS = 4;

  // Queued requests and L2 credits are thermometer codes, so that "not empty" is bit 0.
  logic [SLICES-1:0][CHANNELS-1:0][QUEUE_DEPTH-1:0] queued;
  logic [CHANNELS-1:0][L2_CREDITS-1:0]              credit;
  logic [SLICES-1:0][CHANNELS-1:1]                  request_mask;
  logic [CHANNELS-1:0][SLICES-1:1]                  grant_mask;

  logic [SLICES-1:0][CHANNELS-1:0]   eligible;
  logic [SLICES-1:0][CHANNELS-1:0]   request;
  logic [SLICES-1:0][CHANNELS-1:1]   request_next_mask;
  logic [CHANNELS-1:0][SLICES-1:0]   channel_request;
  logic [CHANNELS-1:0][SLICES-1:0]   grant;
  logic [CHANNELS-1:0][SLICES-1:1]   grant_next_mask;
  logic [SLICES-1:0]                 slice_granted;
  logic [CHANNELS-1:0]               channel_granted;
  logic [SLICES-1:0][1:0]            requested_channel;

  // Pointers are masks of the positions above them, so that pointer 0 is the empty mask.
  function automatic logic [CHANNELS-1:1] start_mask_channels(int pointer);
    for (int i = 1; i < CHANNELS; i++) begin
      start_mask_channels[i] = pointer != 0 && i >= pointer;
    end
  endfunction

  function automatic logic [SLICES-1:1] start_mask_slices(int pointer);
    for (int i = 1; i < SLICES; i++) begin
      start_mask_slices[i] = pointer != 0 && i >= pointer;
    end
  endfunction

  // REQUEST PHASE
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      for (int c = 0; c < CHANNELS; c++) begin
        eligible[s][c] = queued[s][c][0] & credit[c][0];
      end
    end
  end

  for (genvar s = 0; s < SLICES; s++) begin : g_request
    top_round_robin #(
      .WIDTH (CHANNELS)
    ) u_pick (
      .request    (eligible[s]),
      .start_mask (request_mask[s]),
      .grant      (request[s]),
      .next_mask  (request_next_mask[s])
    );
  end

  // GRANT PHASE
  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      for (int s = 0; s < SLICES; s++) begin
        channel_request[c][s] = request[s][c];
      end
    end
  end

  for (genvar c = 0; c < CHANNELS; c++) begin : g_grant
    top_round_robin #(
      .WIDTH (SLICES)
    ) u_pick (
      .request    (channel_request[c]),
      .start_mask (grant_mask[c]),
      .grant      (grant[c]),
      .next_mask  (grant_next_mask[c])
    );
  end

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      slice_granted[s] = 1'b0;
      for (int c = 0; c < CHANNELS; c++) begin
        slice_granted[s] = slice_granted[s] | grant[c][s];
      end
    end
    for (int c = 0; c < CHANNELS; c++) begin
      channel_granted[c] = |grant[c];
    end
  end

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      requested_channel[s] = '0;
      for (int c = 0; c < CHANNELS; c++) begin
        requested_channel[s] = requested_channel[s] | (request[s][c] ? 2'(c) : 2'd0);
      end
    end
  end

  // POINTERS
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      if (!rst_n) begin
        request_mask[s] <= start_mask_channels(s % CHANNELS);
      end else if (slice_granted[s]) begin
        request_mask[s] <= request_next_mask[s];
      end
    end
    for (int c = 0; c < CHANNELS; c++) begin
      if (!rst_n) begin
        grant_mask[c] <= start_mask_slices((2 * c) % SLICES);
      end else if (channel_granted[c]) begin
        grant_mask[c] <= grant_next_mask[c];
      end
    end
  end

  // QUEUED REQUEST COUNTS
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (!rst_n) begin
          queued[s][c] <= '0;
        end else begin
          case ({enq_valid[s] && enq_channel[s] == 2'(c), grant[c][s]})
            2'b10: queued[s][c] <= {queued[s][c][QUEUE_DEPTH-2:0], 1'b1};
            2'b01: queued[s][c] <= {1'b0, queued[s][c][QUEUE_DEPTH-1:1]};
            default: queued[s][c] <= queued[s][c];
          endcase
        end
      end
    end
  end

  // L2 REQUEST CREDITS
  always_ff @(posedge clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (!rst_n) begin
        credit[c] <= '1;
      end else begin
        case ({l2_req_credit[c], channel_granted[c]})
          2'b10: credit[c] <= {credit[c][L2_CREDITS-2:0], 1'b1};
          2'b01: credit[c] <= {1'b0, credit[c][L2_CREDITS-1:1]};
          default: credit[c] <= credit[c];
        endcase
      end
    end
  end

  // GRANT TO THE SLICES
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      if (!rst_n) begin
        grant_valid[s] <= 1'b0;
      end else begin
        grant_valid[s] <= slice_granted[s];
      end
      grant_channel[s] <= requested_channel[s];
    end
  end

endmodule
