// Request intake with a two-entry skid buffer, surface descriptors and the extent check.
module slice_intake (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        tex_req_valid,
  output logic        tex_req_ready,
  input  logic [95:0] tex_req_data,

  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [7:0]  cfg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] cfg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic [6:0]  slot_tail,
  input  logic        slot_room_next,
  output logic        accept,

  output logic        in_valid,
  output logic [47:0] in_va,
  output logic [19:0] in_tag,
  output logic [6:0]  in_slot,
  output logic [1:0]  in_mode,
  output logic        in_inside,
  input  logic        in_pop
);

  localparam logic [25:0] DESCRIPTOR_RESET = 26'h1FF_FFFF;

  logic [25:0] descriptor [16];
  logic [15:0] descriptor_clock;
  logic [77:0] skid [2];
  logic        read_pointer;
  logic        write_pointer;
  logic [1:0]  occupancy;
  logic [1:0]  occupancy_next;
  logic [47:0] va;
  logic [11:0] tile_x;
  logic [11:0] tile_y;
  logic [3:0]  format;
  logic [19:0] tag;
  logic [25:0] selected;
  logic        in_extent;

  // DESCRIPTOR COPIES
  for (genvar index = 0; index < 16; index++) begin : g_descriptor
    logic write_this;

    assign write_this = cfg_valid && cfg_write && cfg_addr == 8'(index);

    clock_gate u_clock_gate (
      .clk     (clk),
      .enable  (write_this || !rst_n),
      .scan_en (scan_en),
      .gclk    (descriptor_clock[index])
    );

    logic [25:0] value;

    always_ff @(posedge descriptor_clock[index]) begin
      if (!rst_n) begin
        value <= DESCRIPTOR_RESET;
      end else begin
        value <= cfg_wdata[25:0];
      end
    end

    assign descriptor[index] = value;
  end

  // EXTENT CHECK
  assign va = tex_req_data[47:0];
  assign tile_x = tex_req_data[59:48];
  assign tile_y = tex_req_data[71:60];
  assign format = tex_req_data[75:72];
  assign tag = tex_req_data[95:76];
  assign selected = descriptor[format];
  assign in_extent = (tile_x <= selected[11:0]) && (tile_y <= selected[23:12]);

  // SKID BUFFER
  assign accept = tex_req_valid && tex_req_ready;
  assign occupancy_next = occupancy + {1'b0, accept} - {1'b0, in_pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= 1'b0;
      write_pointer <= 1'b0;
      occupancy <= 2'b0;
      tex_req_ready <= 1'b0;
    end else begin
      if (accept) begin
        write_pointer <= !write_pointer;
      end
      if (in_pop) begin
        read_pointer <= !read_pointer;
      end
      occupancy <= occupancy_next;
      tex_req_ready <= (occupancy_next != 2'd2) && slot_room_next;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      skid[write_pointer] <= {in_extent, selected[25:24], slot_tail, tag, va};
    end
  end

  assign in_valid = occupancy != 2'd0;
  assign {in_inside, in_mode, in_slot, in_tag, in_va} = skid[read_pointer];

endmodule
