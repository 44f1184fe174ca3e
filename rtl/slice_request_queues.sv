// Four L2 request queues of four entries, one per channel.
module slice_request_queues (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        enqueue,
  input  logic [1:0]  enqueue_channel,
  input  logic [44:0] enqueue_data,
  output logic [3:0]  queue_full,

  output logic        alloc_enq_valid,
  output logic [1:0]  alloc_enq_channel,
  input  logic        alloc_grant_valid,
  input  logic [1:0]  alloc_grant_channel,
  output logic        alloc_req_valid,
  output logic [1:0]  alloc_req_channel,
  output logic [44:0] alloc_req_data
);

  logic [44:0] entries [4][4];
  logic [1:0]  read_pointer [4];
  logic [1:0]  write_pointer [4];
  logic [2:0]  occupancy [4];

  // QUEUE STATE
  always_ff @(posedge clk) begin
    for (int channel = 0; channel < 4; channel++) begin
      if (!rst_n) begin
        read_pointer[channel] <= 2'b0;
        write_pointer[channel] <= 2'b0;
        occupancy[channel] <= 3'b0;
      end else begin
        if (enqueue && enqueue_channel == 2'(channel)) begin
          write_pointer[channel] <= write_pointer[channel] + 2'd1;
        end
        if (alloc_grant_valid && alloc_grant_channel == 2'(channel)) begin
          read_pointer[channel] <= read_pointer[channel] + 2'd1;
        end
        occupancy[channel] <= occupancy[channel]
                              + {2'b0, enqueue && enqueue_channel == 2'(channel)}
                              - {2'b0, alloc_grant_valid && alloc_grant_channel == 2'(channel)};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (enqueue) begin
      entries[enqueue_channel][write_pointer[enqueue_channel]] <= enqueue_data;
    end
  end

  always_comb begin
    for (int channel = 0; channel < 4; channel++) begin
      queue_full[channel] = occupancy[channel][2];
    end
  end

  // SPINE REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_enq_valid <= 1'b0;
      alloc_req_valid <= 1'b0;
    end else begin
      alloc_enq_valid <= enqueue;
      alloc_req_valid <= alloc_grant_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (enqueue) begin
      alloc_enq_channel <= enqueue_channel;
    end
    if (alloc_grant_valid) begin
      alloc_req_channel <= alloc_grant_channel;
      alloc_req_data <= entries[alloc_grant_channel][read_pointer[alloc_grant_channel]];
    end
  end

endmodule
