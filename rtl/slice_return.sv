// In-order return of responses through 128 slots of the return register file.
module slice_return (
  input  logic        clk,
  input  logic        rst_n,

  // Slot allocation
  input  logic        slot_take,
  output logic [6:0]  slot_tail,
  output logic        slot_room_next,

  // Hit pipeline
  input  logic        s2_valid,
  input  logic [6:0]  s2_slot,
  input  logic [63:0] s2_data,
  output logic        s2_accept,

  // Miss completion
  input  logic        completion_valid,
  input  logic [6:0]  completion_slot,
  input  logic [63:0] completion_data,

  // Response port
  output logic        tex_rsp_valid,
  input  logic        tex_rsp_ready,
  output logic [63:0] tex_rsp_data
);

  logic [127:0] done;
  logic [6:0]   head;
  logic [7:0]   slots_used;
  logic         buffer_valid;
  logic [6:0]   buffer_slot;
  logic [63:0]  buffer_data;
  logic         read_inflight;
  logic [63:0]  read_data;
  logic [63:0]  out_data [3];
  logic [1:0]   out_count;
  logic [1:0]   out_kept;
  logic         out_pop;
  logic         room;
  logic         head_done;
  logic         read_issue;
  logic         buffer_bypass;
  logic         s2_bypass;
  logic         buffer_write;
  logic         s2_write;
  logic         s2_to_buffer;
  logic         buffer_load;
  logic         write_enable;
  logic [6:0]   write_slot;
  logic [63:0]  write_data;
  logic         push;
  logic [63:0]  push_data;
  logic         slot_free;
  logic [7:0]   slots_next;

  // HEAD AND ROOM
  // Room counts the output registers without this cycle's pop, so that tex_rsp_ready reaches
  // only the output registers and not the write port's select. The third output register keeps
  // one response per cycle with a read in flight.
  assign out_pop = tex_rsp_valid && tex_rsp_ready;
  assign room = ({1'b0, out_count} + {2'b0, read_inflight}) < 3'd3;
  assign head_done = done[head];
  assign read_issue = head_done && room;

  // BYPASS WHEN THE SLOT IS THE HEAD
  assign buffer_bypass = buffer_valid && (buffer_slot == head) && !head_done && room && !read_inflight;
  assign s2_bypass = s2_valid && (s2_slot == head) && !head_done && room && !read_inflight;

  // WRITE PORT, COMPLETION FIRST
  assign buffer_write = buffer_valid && !buffer_bypass && !completion_valid;
  assign s2_write = s2_valid && !s2_bypass && !completion_valid && !buffer_write;
  assign s2_to_buffer = s2_valid && !s2_bypass && !s2_write && (!buffer_valid || buffer_bypass || buffer_write);
  assign s2_accept = s2_bypass || s2_write || s2_to_buffer;
  assign buffer_load = s2_to_buffer;

  always_comb begin
    write_enable = completion_valid || buffer_write || s2_write;
    write_slot = s2_slot;
    write_data = s2_data;
    if (completion_valid) begin
      write_slot = completion_slot;
      write_data = completion_data;
    end else if (buffer_write) begin
      write_slot = buffer_slot;
      write_data = buffer_data;
    end
  end

  regfile_128x64 u_regfile (
    .clk   (clk),
    .wen   (write_enable),
    .waddr (write_slot),
    .wdata (write_data),
    .ren   (read_issue),
    .raddr (head),
    .rdata (read_data)
  );

  // ONE-ENTRY BUFFER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_valid <= 1'b0;
    end else if (buffer_load) begin
      buffer_valid <= 1'b1;
    end else if (buffer_bypass || buffer_write) begin
      buffer_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (buffer_load) begin
      buffer_slot <= s2_slot;
      buffer_data <= s2_data;
    end
  end

  // COMPLETION FLAGS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= '0;
    end else begin
      if (read_issue) begin
        done[head] <= 1'b0;
      end
      if (write_enable) begin
        done[write_slot] <= 1'b1;
      end
    end
  end

  // SLOT POINTERS
  assign slot_free = read_issue || buffer_bypass || s2_bypass;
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
  assign push = read_inflight || buffer_bypass || s2_bypass;

  always_comb begin
    push_data = read_data;
    if (buffer_bypass) begin
      push_data = buffer_data;
    end else if (s2_bypass) begin
      push_data = s2_data;
    end
  end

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
