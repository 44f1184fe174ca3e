// In-order return of responses through 128 slots of the return register file.
module slice_return (
  input  logic        clk,
  input  logic        rst_n,

  // Slot allocation
  input  logic        slot_take,
  output logic [6:0]  slot_tail,
  output logic        slot_room_next,

  // Pipeline at R1
  input  logic        s2_write,
  input  logic        s2_partial,
  input  logic [6:0]  s2_slot,
  input  logic [63:0] s2_data,

  // Miss completion, an even and an odd slot per cycle
  input  logic [1:0]  completion_valid,
  input  logic [11:0] completion_slots,
  input  logic [7:0]  completion_sizes,

  // Response port
  output logic        tex_rsp_valid,
  input  logic        tex_rsp_ready,
  output logic [63:0] tex_rsp_data
);

  logic [127:0] done;
  logic [3:0]   size [2][64];   // by slot parity, then slot[6:1]
  logic [6:0]   head;
  logic [7:0]   slots_used;
  logic         read_inflight;
  logic [3:0]   read_size;
  logic [63:0]  read_data;
  logic [63:0]  read_response;
  logic [63:0]  out_data [3];
  logic [1:0]   out_count;
  logic [1:0]   out_kept;
  logic         out_pop;
  logic         room;
  logic         head_done;
  logic         read_issue;
  logic         s2_bypass;
  logic         write_enable;
  logic         push;
  logic [63:0]  push_data;
  logic         slot_free;
  logic [7:0]   slots_next;

  // HEAD AND ROOM
  // Room counts the output registers without this cycle's pop, so that tex_rsp_ready reaches
  // only the output registers and not the bypass select. The third output register keeps
  // one response per cycle with a read in flight.
  assign out_pop = tex_rsp_valid && tex_rsp_ready;
  assign room = ({1'b0, out_count} + {2'b0, read_inflight}) < 3'd3;
  assign head_done = done[head];
  assign read_issue = head_done && room;

  // BYPASS WHEN THE SLOT IS THE HEAD
  assign s2_bypass = s2_write && !s2_partial && (s2_slot == head) && !head_done && room && !read_inflight;

  // WRITE PORT
  // Only the pipeline writes, so a response is never held at R1. A metadata miss writes its
  // response with the size 15, which no response carries, and completion later puts the size
  // into the size flops.
  assign write_enable = s2_write && !s2_bypass;

  regfile_128x64 u_regfile (
    .clk   (clk),
    .wen   (write_enable),
    .waddr (s2_slot),
    .wdata (s2_data),
    .ren   (read_issue),
    .raddr (head),
    .rdata (read_data)
  );

  // COMPLETION FLAGS AND SIZES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= '0;
    end else begin
      if (read_issue) begin
        done[head] <= 1'b0;
      end
      if (write_enable && !s2_partial) begin
        done[s2_slot] <= 1'b1;
      end
      for (int bank = 0; bank < 2; bank++) begin
        if (completion_valid[bank]) begin
          done[{completion_slots[6*bank +: 6], 1'(bank)}] <= 1'b1;
        end
      end
    end
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_size_bank
    always_ff @(posedge clk) begin
      if (completion_valid[bank]) begin
        size[bank][completion_slots[6*bank +: 6]] <= completion_sizes[4*bank +: 4];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue) begin
      read_size <= size[head[0]][head[6:1]];
    end
  end

  assign read_response = {read_data[63:44], (read_data[43:40] == 4'hF) ? read_size : read_data[43:40], read_data[39:0]};

  // SLOT POINTERS
  assign slot_free = read_issue || s2_bypass;
  assign slots_next = slots_used + {7'b0, slot_take} - {7'b0, slot_free};
  assign slot_room_next = slots_next < 8'd128;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= 7'b0;
      slot_tail <= 7'b0;
      slots_used <= 8'b0;
      read_inflight <= 1'b0;
    end else begin
      if (slot_free) begin
        head <= head + 7'd1;
      end
      if (slot_take) begin
        slot_tail <= slot_tail + 7'd1;
      end
      slots_used <= slots_next;
      read_inflight <= read_issue;
    end
  end

  // OUTPUT REGISTERS
  assign push = read_inflight || s2_bypass;
  assign push_data = read_inflight ? read_response : s2_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_count <= 2'b0;
    end else begin
      out_count <= out_count + {1'b0, push} - {1'b0, out_pop};
    end
  end

  assign out_kept = out_count - {1'b0, out_pop};

  always_ff @(posedge clk) begin
    if (push && out_kept == 2'd0) begin
      out_data[0] <= push_data;
    end else if (out_pop) begin
      out_data[0] <= out_data[1];
    end
    if (push && out_kept == 2'd1) begin
      out_data[1] <= push_data;
    end else if (out_pop) begin
      out_data[1] <= out_data[2];
    end
    if (push && out_kept == 2'd2) begin
      out_data[2] <= push_data;
    end
  end

  assign tex_rsp_valid = out_count != 2'd0;
  assign tex_rsp_data = out_data[0];

endmodule
