// Translation cache of 64 sets by 4 ways, with valid and replacement state in flops.
module slice_translation (
  input  logic        clk,
  input  logic        rst_n,

  // Lookup port
  input  logic        lookup_read,
  input  logic [5:0]  lookup_set,
  input  logic [5:0]  t1_set,
  input  logic [25:0] t1_tag,
  output logic [3:0]  t1_ways,
  output logic [23:0] t1_ppn,

  // Install
  input  logic        install_read,
  input  logic        install_write,
  input  logic [5:0]  install_set,
  input  logic [25:0] install_tag,
  input  logic [23:0] install_ppn,

  // Invalidate
  input  logic        clear_ways,
  input  logic [5:0]  clear_set,
  input  logic [3:0]  clear_mask,
  input  logic        clear_all
);

  logic [255:0] read_data;
  logic [255:0] write_data;
  logic         port_enable;
  logic         port_write;
  logic [5:0]   port_address;
  logic [3:0]   valid [64];
  logic [1:0]   next_victim [64];
  logic [3:0]   set_valid;
  logic [1:0]   victim;

  // SRAM PORT
  assign port_write = install_write;
  assign port_enable = lookup_read || install_read || install_write;
  assign port_address = (install_read || install_write) ? install_set : lookup_set;

  sram_64x256 u_sram (
    .clk   (clk),
    .ce    (port_enable),
    .we    (port_write),
    .addr  (port_address),
    .wdata (write_data),
    .rdata (read_data)
  );

  // WAY COMPARE
  assign set_valid = valid[t1_set];

  always_comb begin
    t1_ppn = '0;
    for (int way = 0; way < 4; way++) begin
      t1_ways[way] = set_valid[way] && (read_data[64*way +: 26] == t1_tag);
      if (t1_ways[way]) begin
        t1_ppn = t1_ppn | read_data[64*way+26 +: 24];
      end
    end
  end

  // VICTIM AND MERGE
  always_comb begin
    victim = next_victim[install_set];
    for (int way = 3; way >= 0; way--) begin
      if (!valid[install_set][way]) begin
        victim = 2'(way);
      end
    end
  end

  // Each way is selected by a constant index, because a part-select written at a variable
  // offset is read wrongly by the Yosys front end that the mutation runs use.
  always_comb begin
    write_data = read_data;
    for (int way = 0; way < 4; way++) begin
      if (victim == 2'(way)) begin
        write_data[64*way +: 64] = {14'b0, install_ppn, install_tag};
      end
    end
  end

  // VALID AND REPLACEMENT
  always_ff @(posedge clk) begin
    if (!rst_n || clear_all) begin
      for (int set = 0; set < 64; set++) begin
        valid[set] <= 4'b0;
      end
    end else begin
      if (clear_ways) begin
        valid[clear_set] <= valid[clear_set] & ~clear_mask;
      end
      if (install_write) begin
        valid[install_set][victim] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int set = 0; set < 64; set++) begin
        next_victim[set] <= 2'b0;
      end
    end else if (install_write) begin
      next_victim[install_set] <= victim + 2'd1;
    end
  end

endmodule
