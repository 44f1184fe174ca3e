// Metadata tags of 64 sets by 4 ways and their 256 rows of 4-bit size codes.
module slice_metadata (
  input  logic         clk,
  input  logic         rst_n,

  // Tag lookup
  input  logic         lookup_read,
  input  logic [5:0]   lookup_set,
  input  logic [5:0]   m1_set,
  input  logic [20:0]  m1_tag,
  output logic         m1_hit,
  output logic [1:0]   m1_way,
  output logic [3:0]   m1_ways,

  // Sector read
  input  logic         sector_read,
  input  logic [7:0]   sector_row,
  input  logic [4:0]   s1_tile,
  output logic [3:0]   s1_code,

  // Fill
  input  logic [5:0]   fill_set,
  input  logic [1:0]   fill_way,
  input  logic [20:0]  fill_tag,
  input  logic [127:0] fill_codes,
  output logic [1:0]   victim_way,
  input  logic         fill_clear,
  input  logic         fill_sector_write,
  input  logic         fill_tag_read,
  input  logic         fill_tag_write,

  // Invalidate
  input  logic         clear_ways,
  input  logic [5:0]   clear_set,
  input  logic [3:0]   clear_mask,
  input  logic         clear_all
);

  logic [255:0] tag_data;
  logic [255:0] tag_write_data;
  logic         fill_read_done;
  logic [20:0]  fill_set_tags [4];
  logic         tag_enable;
  logic [5:0]   tag_address;
  logic [127:0] sector_data;
  logic         sector_enable;
  logic [7:0]   sector_address;
  logic [3:0]   valid [64];
  logic [1:0]   next_victim [64];
  logic [3:0]   set_valid;

  // TAG SRAM
  assign tag_enable = lookup_read || fill_tag_read || fill_tag_write;
  assign tag_address = (fill_tag_read || fill_tag_write) ? fill_set : lookup_set;

  // The fill's read of its set may come several cycles before its write, so the set's tags are held here. Only
  // the fill engine writes the tags, so they are still current at the write.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_read_done <= 1'b0;
    end else begin
      fill_read_done <= fill_tag_read;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_read_done) begin
      for (int way = 0; way < 4; way++) begin
        fill_set_tags[way] <= tag_data[64*way +: 21];
      end
    end
  end

  // Constant way indices, as in the translation cache's merge.
  always_comb begin
    for (int way = 0; way < 4; way++) begin
      tag_write_data[64*way +: 64] = {43'b0, (fill_way == 2'(way)) ? fill_tag : fill_set_tags[way]};
    end
  end

  sram_64x256 u_tag_sram (
    .clk   (clk),
    .ce    (tag_enable),
    .we    (fill_tag_write),
    .addr  (tag_address),
    .wdata (tag_write_data),
    .rdata (tag_data)
  );

  // TAG COMPARE
  assign set_valid = valid[m1_set];

  always_comb begin
    m1_way = 2'b0;
    for (int way = 0; way < 4; way++) begin
      m1_ways[way] = set_valid[way] && (tag_data[64*way +: 21] == m1_tag);
      if (m1_ways[way]) begin
        m1_way = 2'(way);
      end
    end
  end

  assign m1_hit = |m1_ways;

  // SECTOR SRAM
  assign sector_enable = sector_read || fill_sector_write;
  assign sector_address = fill_sector_write ? {fill_set, fill_way} : sector_row;

  sram_256x128 u_sector_sram (
    .clk   (clk),
    .ce    (sector_enable),
    .we    (fill_sector_write),
    .addr  (sector_address),
    .wdata (fill_codes),
    .rdata (sector_data)
  );

  assign s1_code = sector_data[4*s1_tile +: 4];

  // VICTIM
  always_comb begin
    victim_way = next_victim[fill_set];
    for (int way = 3; way >= 0; way--) begin
      if (!valid[fill_set][way]) begin
        victim_way = 2'(way);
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
      if (fill_clear) begin
        valid[fill_set][fill_way] <= 1'b0;
      end
      if (fill_tag_write) begin
        valid[fill_set][fill_way] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int set = 0; set < 64; set++) begin
        next_victim[set] <= 2'b0;
      end
    end else if (fill_tag_write) begin
      next_victim[fill_set] <= fill_way + 2'd1;
    end
  end

endmodule
