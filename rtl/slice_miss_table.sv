// Merged miss table with its waiter SRAM, fill sequencing, replay and miss completion.
module slice_miss_table #(
  parameter int ENTRIES = 32
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // Translation key match at T1
  input  logic [31:0]         t1_page,
  output logic [ENTRIES-1:0]  t1_match_any,

  // Metadata key match at M1
  input  logic [26:0]         m1_sector,
  output logic [ENTRIES-1:0]  m1_match_any,

  // Actions at M2
  input  logic                m2_valid,
  input  logic                m2_is_request,
  input  logic                m2_is_replay,
  input  logic                m2_is_inv,
  input  logic                m2_inside,
  input  logic [1:0]          m2_mode,
  input  logic                m2_t_hit,
  input  logic                m2_m_hit,
  input  logic [31:0]         m2_page,
  input  logic [26:0]         m2_sector,
  input  logic [ENTRIES-1:0]  m2_t_match,
  input  logic [ENTRIES-1:0]  m2_m_match,
  input  logic [44:0]         m2_payload,
  input  logic                m2_advance,
  input  logic [2:0]          new_requests_ahead,
  input  logic [2:0]          pending_allocations,
  output logic                m2_queue_block,
  output logic                admit_room,
  output logic                m2_waiter,
  output logic [4:0]          m2_waiter_entry,

  // Metadata waiters between M2 and R1
  input  logic                s1_waiter,
  input  logic [4:0]          s1_waiter_entry,
  input  logic                s2_waiter,
  input  logic [4:0]          s2_waiter_entry,

  // Allocation seen by younger requests
  output logic                alloc_valid,
  output logic                alloc_metadata,
  output logic [ENTRIES-1:0]  alloc_onehot,

  // Entries still named by requests in flight
  input  logic [ENTRIES-1:0]  inflight_t_match,

  // Metadata rows still in use by hits in flight
  input  logic                m2_hit_row_valid,
  input  logic [7:0]          m2_hit_row,
  input  logic                s1_hit_row_valid,
  input  logic [7:0]          s1_hit_row,

  // Request queues
  output logic                enqueue,
  output logic [1:0]          enqueue_channel,
  output logic [44:0]         enqueue_data,
  input  logic [3:0]          queue_full,

  // Replay into M1
  output logic                replay_valid,
  output logic [44:0]         replay_payload,
  output logic [23:0]         replay_ppn,
  input  logic                replay_taken,
  output logic                replay_flush,

  // Miss completion into the return slots, one even and one odd slot per cycle
  output logic [1:0]          completion_valid,
  output logic [11:0]         completion_slots,
  output logic [7:0]          completion_sizes,

  // Fill buffer
  input  logic                fill_head_valid,
  input  logic                fill_second_valid,
  input  logic [6:0]          fill_head_tag,
  input  logic [63:0]         fill_head_data,
  output logic                fill_pop,

  // Translation install
  output logic                t_install_read,
  output logic                t_install_write,
  output logic [5:0]          t_install_set,
  output logic [25:0]         t_install_tag,
  output logic [23:0]         t_install_ppn,

  // Metadata install
  output logic [5:0]          m_fill_set,
  output logic [1:0]          m_fill_way,
  output logic [20:0]         m_fill_tag,
  output logic [127:0]        m_fill_codes,
  input  logic [1:0]          m_victim_way,
  output logic                m_fill_clear,
  output logic                m_fill_sector_write,
  output logic                m_fill_tag_read,
  output logic                m_fill_tag_write,
  input  logic                tag_port_free,

  // Invalidate
  input  logic                inv_travelling,
  input  logic [1:0]          inv_kind,
  input  logic [31:0]         inv_address,
  input  logic [1:0]          m2_inv_kind,
  output logic                fill_installing,

  // Counter events
  output logic                count_translation_miss,
  output logic                count_metadata_miss
);

  localparam int WAITERS = 8;

  typedef enum logic [3:0] {
    FILL_IDLE,
    FILL_T_READ,
    FILL_T_WRITE,
    FILL_M_BEAT1,
    FILL_M_WAIT,
    FILL_M_DRAIN,
    FILL_M_SECTOR,
    FILL_M_TAG_READ,
    FILL_M_TAG_WRITE,
    FILL_M_COMPLETE
  } fill_state_t;

  // ENTRY STATE
  logic [ENTRIES-1:0] entry_valid;
  logic [ENTRIES-1:0] entry_metadata;
  logic [ENTRIES-1:0] entry_marked;
  logic [ENTRIES-1:0] entry_filled;
  logic [5:0]         entry_primary [ENTRIES];
  logic [3:0]         entry_count [ENTRIES];
  logic [3:0]         entry_done [ENTRIES];   // translation waiters replayed, or metadata rows held
  logic [31:0]        entry_key [ENTRIES];
  logic [ENTRIES-1:0] key_clock;
  logic [ENTRIES-1:0] entry_open;

  // M2 decision
  logic               need_translation;
  logic               need_metadata;
  logic               need_entry;
  logic [ENTRIES-1:0] target;
  logic [ENTRIES-1:0] merge_target;
  logic               target_any;
  logic [5:0]         target_index;
  logic [3:0]         target_count;
  logic               target_filled;
  logic               target_marked;
  logic               overflow_marked;
  logic [5:0]         target_primary;
  logic [31:0]        target_key;
  logic               overflow_filled;
  logic [ENTRIES-1:0] free_onehot;
  logic [5:0]         free_index;
  logic               free_any;
  logic               replay_room;
  logic               merge;
  logic               allocate;
  logic               allocate_primary;
  logic               act;
  logic [5:0]         free_total;
  logic [5:0]         free_count;
  logic [31:0]        new_key;
  logic [1:0]         request_channel;
  logic [5:0]         waiter_entry;

  // Waiter SRAM
  logic               waiter_enable;
  logic               waiter_write;
  logic [7:0]         waiter_address;
  logic [44:0]        waiter_payload;
  logic [63:0]        waiter_read_data;
  logic               m2_may_write;
  logic [63:0]        waiter_write_data;
  logic [7:0]         m2_row_address;
  logic [7:0]         replay_row_address;
  logic               translation_waiter;

  // Staging of metadata waiters
  logic [1:0]         stage_count;
  logic [5:0]         stage_entry;
  logic [2:0]         stage_row;
  logic               row_write;
  logic [13:0]        stage_lane [3];
  logic [13:0]        new_lane;
  logic               stage_same;
  logic               stage_full_write;
  logic               stage_flush_write;

  // Fill engine
  fill_state_t        fill_state;
  logic [5:0]         fill_entry;
  logic [23:0]        fill_ppn;
  logic [31:0]        fill_key;
  logic [127:0]       fill_codes;
  logic [1:0]         fill_way;
  logic [5:0]         group_entry;
  logic [ENTRIES-1:0] group;
  logic               group_fill;
  logic               group_ppn_write;
  logic [23:0]        group_ppn;
  logic               group_free;
  logic               head_marked;
  logic [31:0]        head_key;
  logic               drain_busy;
  logic               translation_install_blocked;
  logic               metadata_install_blocked;
  logic               tag_pending;
  logic               tag_held;
  logic               tag_wanted;

  // Completion engine
  logic               completion_phase;
  logic               completion_lanes_on;
  logic [ENTRIES-1:0] completion_member;
  logic [ENTRIES-1:0] completion_candidates;
  logic               completion_any;
  logic [5:0]         completion_pick;
  logic [3:0]         completion_pick_rows;
  logic               completion_pick_staged;
  logic               completion_pick_busy;
  logic               completion_issue;
  logic               completion_take;
  logic               completion_read_valid;
  logic               completion_pending_join;
  logic [13:0]        completion_lane [4];
  logic [2:0]         completion_count;
  logic [2:0]         completion_next;
  logic [2:0]         completion_left;
  logic [2:0]         completion_left_next;
  logic [1:0]         completion_step;
  logic [13:0]        lane_first;
  logic [13:0]        lane_second;
  logic               first_valid;
  logic               second_valid;
  logic [13:0]        bank_lane [2];
  logic [1:0]         bank_valid;
  logic [3:0]         lane_code [2];
  logic [3:0]         lane_size [2];

  // Replay engine
  logic               replay_active;
  logic               replay_select;
  logic               replay_issue;
  logic               replay_buffer_room;
  logic               replay_read_valid;
  logic [1:0]         replay_buffered;
  logic [2:0]         replay_in_flight;
  logic [3:0]         replay_issued;
  logic [3:0]         replay_count;
  logic [3:0]         replay_done_count;
  logic [3:0]         replay_pick_done;
  logic [44:0]        replay_second;
  logic [5:0]         replay_entry;
  logic [ENTRIES-1:0] replay_candidates;
  logic [5:0]         replay_pick;
  logic [23:0]        replay_pick_ppn;
  logic               replay_stalled;
  logic               replay_resolved;
  logic               replay_consumed;

  // Fields of the entries named by the engines
  logic               fill_marked;

  // Freeing
  logic [ENTRIES-1:0] translation_free;
  logic [ENTRIES-1:0] free_now;

  // KEY MATCH
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_match
    logic live;

    assign live = entry_valid[entry] && !entry_marked[entry] && !entry_filled[entry];
    assign entry_open[entry] = entry_count[entry] != 4'(WAITERS);
    assign t1_match_any[entry] = live && !entry_metadata[entry] && entry_key[entry] == t1_page;
    assign m1_match_any[entry] = live && entry_metadata[entry] && entry_key[entry] == {5'b0, m1_sector};
  end

  // M2 DECISION
  assign need_translation = m2_valid && m2_is_request && m2_inside && !m2_t_hit;
  assign need_metadata = m2_valid && (m2_is_request || m2_is_replay) && m2_inside && m2_t_hit
                         && m2_mode != 2'd0 && !m2_m_hit;
  assign need_entry = need_translation || need_metadata;
  // The match names every entry of the key, a primary and its overflow entries, which share the primary, the fill
  // state and the key. At most one of them has room, so the merge target is one-hot.
  assign target = need_translation ? m2_t_match : m2_m_match;
  assign target_any = |target;
  assign merge_target = target & entry_open;

  always_comb begin
    target_index = 6'b0;
    target_count = 4'b0;
    target_filled = 1'b0;
    target_marked = 1'b0;
    target_primary = 6'b0;
    target_key = 32'b0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (merge_target[entry]) begin
        target_index = target_index | 6'(entry);
        target_count = target_count | entry_count[entry];
      end
      if (target[entry]) begin
        target_filled = target_filled | entry_filled[entry];
        target_marked = target_marked | entry_marked[entry];
        target_primary = target_primary | entry_primary[entry];
        target_key = target_key | entry_key[entry];
      end
    end
  end

  always_comb begin
    free_onehot = '0;
    free_index = 6'b0;
    free_any = 1'b0;
    for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
      if (!entry_valid[entry]) begin
        free_index = 6'(entry);
      end
    end
    free_any = !(&entry_valid);
    for (int entry = 0; entry < ENTRIES; entry++) begin
      free_onehot[entry] = free_any && free_index == 6'(entry);
    end
  end

  // A replayed waiter leaves the last free entries to the new requests behind it, whose admission counted on them.
  assign replay_room = free_count >= {3'b0, new_requests_ahead} + 6'd2;
  assign merge = need_entry && |merge_target;
  assign allocate = need_entry && !merge && free_any && (m2_is_request || replay_room);
  assign allocate_primary = allocate && !target_any;
  assign act = m2_advance && m2_valid;
  assign request_channel = need_translation ? m2_page[1:0] : m2_sector[1:0];
  assign m2_queue_block = m2_valid && need_entry && !target_any && queue_full[request_channel];
  assign waiter_entry = merge ? target_index : free_index;

  // A metadata waiter goes on to R1 with its response, less the size.
  assign m2_waiter = need_metadata && (merge || allocate);
  assign m2_waiter_entry = waiter_entry[4:0];

  // An overflow entry allocated at the edge of its primary's fill joins that fill.
  assign overflow_filled = target_any && (target_filled || (group_fill && target_primary == group_entry));

  // A request that matched before an invalidate marked its key may still overflow the marked entries. The overflow
  // entry takes the mark, so that no request after the invalidate can join the old key's fill through it.
  assign overflow_marked = target_any && target_marked;

  always_comb begin
    new_key = {5'b0, m2_sector};
    if (need_translation && target_any && target_filled) begin
      new_key = target_key;
    end else if (need_translation && target_any && group_ppn_write && target_primary == group_entry) begin
      new_key = {8'b0, group_ppn};
    end else if (need_translation) begin
      new_key = m2_page;
    end
  end

  // Allocations made at M2
  // The forwarding to younger requests and invalidates leaves out an entry that takes an invalidate's mark: it never
  // matches, and a request that joined it would get the old key's fill after the invalidate is done.
  assign alloc_valid = act && allocate && !overflow_marked;
  assign alloc_metadata = need_metadata;
  assign alloc_onehot = free_onehot;

  assign enqueue = act && allocate_primary;
  assign enqueue_channel = request_channel;
  assign enqueue_data = {need_metadata, free_index, need_translation ? {6'b0, m2_page} : {11'b0, m2_sector}};
  assign count_translation_miss = enqueue && need_translation;
  assign count_metadata_miss = enqueue && need_metadata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_count <= 6'(ENTRIES);
    end else begin
      free_count <= free_total;
    end
  end

  always_comb begin
    free_total = 6'b0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      free_total = free_total + {5'b0, !entry_valid[entry]};
    end
  end

  assign admit_room = free_count >= {3'b0, pending_allocations} + 6'd4;

  // STAGING OF METADATA WAITERS
  // A metadata waiter is its slot, tile pa[12:8] and mode. Waiters of one entry gather here and go to the SRAM
  // four to a row, or fewer when a waiter of another entry arrives first.
  assign new_lane = {m2_payload[28:22], m2_payload[41:37], m2_payload[1:0]};
  assign stage_same = stage_count != 2'd0 && stage_entry == waiter_entry;
  assign stage_full_write = m2_waiter && stage_same && stage_count == 2'd3;
  assign stage_flush_write = m2_waiter && stage_count != 2'd0 && !stage_same;
  assign translation_waiter = need_translation && (merge || allocate);

  // A metadata entry's rows form a stack, so that completion can take the top row while waiters still join.
  always_comb begin
    stage_row = 3'b0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (stage_entry == 6'(entry)) begin
        stage_row = entry_done[entry][2:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_count <= 2'd0;
    end else if (act && m2_waiter) begin
      if (stage_full_write) begin
        stage_count <= 2'd0;
      end else if (stage_same) begin
        stage_count <= stage_count + 2'd1;
      end else begin
        stage_count <= 2'd1;
      end
    end else if (completion_take) begin
      stage_count <= 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (act && m2_waiter && !stage_same) begin
      stage_entry <= waiter_entry;
      stage_lane[0] <= new_lane;
    end
    if (act && m2_waiter && stage_same && stage_count == 2'd1) begin
      stage_lane[1] <= new_lane;
    end
    if (act && m2_waiter && stage_same && stage_count == 2'd2) begin
      stage_lane[2] <= new_lane;
    end
  end

  // WAITER SRAM
  // Entry e owns rows 8e to 8e+7. A translation waiter w sits in row {e, w}, and a metadata entry stacks its rows
  // from row 8e up, with the count of waiters less one in bits 57:56.
  assign row_write = act && (stage_full_write || stage_flush_write);
  assign m2_may_write = m2_valid && !m2_queue_block && (translation_waiter || stage_full_write || stage_flush_write);

  always_comb begin
    m2_row_address = {waiter_entry[4:0], target_count[2:0] & {3{merge}}};
    waiter_write_data = {19'b0, m2_payload};
    if (stage_full_write) begin
      m2_row_address = {stage_entry[4:0], stage_row};
      waiter_write_data = {6'b0, 2'd3, new_lane, stage_lane[2], stage_lane[1], stage_lane[0]};
    end else if (stage_flush_write) begin
      m2_row_address = {stage_entry[4:0], stage_row};
      waiter_write_data = {6'b0, stage_count - 2'd1, 14'b0, stage_lane[2], stage_lane[1], stage_lane[0]};
    end
  end

  always_comb begin
    waiter_write = act && (translation_waiter || stage_full_write || stage_flush_write);
    waiter_address = m2_row_address;
    waiter_enable = waiter_write;
    if (completion_issue) begin
      waiter_enable = 1'b1;
      waiter_address = {completion_pick[4:0], completion_pick_rows[2:0] - 3'd1};
    end else if (replay_issue) begin
      waiter_enable = 1'b1;
      waiter_address = replay_row_address;
    end
  end

  assign replay_row_address = {replay_entry[4:0], replay_issued[2:0]};

  sram_256x64 u_waiter_sram (
    .clk   (clk),
    .ce    (waiter_enable),
    .we    (waiter_write),
    .addr  (waiter_address),
    .wdata (waiter_write_data),
    .rdata (waiter_read_data)
  );

  // FILL ENGINE
  always_comb begin
    head_marked = 1'b0;
    head_key = 32'b0;
    fill_marked = 1'b0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (fill_head_tag[5:0] == 6'(entry)) begin
        head_marked = entry_marked[entry];
        head_key = entry_key[entry];
      end
      if (fill_entry == 6'(entry)) begin
        fill_marked = entry_marked[entry];
      end
    end
  end
  assign group_entry = (fill_state == FILL_IDLE) ? fill_head_tag[5:0] : fill_entry;

  // An invalidate between its lookup and its application at M2 would miss a way installed meanwhile, so a fill
  // that it covers answers its waiters without installing. Fills never wait for an invalidate.
  assign translation_install_blocked = inv_travelling && (inv_kind[1] || (inv_kind == 2'd0 && inv_address == fill_key));
  assign metadata_install_blocked = inv_travelling
                                    && (inv_kind[1] || (inv_kind == 2'd1 && inv_address[26:0] == fill_key[26:0]));

  // A primary can be freed and reused while an overflow that names it still replays, so a fill takes only the
  // entries that are not yet filled.
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_group
    assign group[entry] = entry_valid[entry] && !entry_filled[entry] && entry_primary[entry] == group_entry;
  end

  assign drain_busy = (m2_hit_row_valid && m2_hit_row == {fill_key[5:0], fill_way})
                      || (s1_hit_row_valid && s1_hit_row == {fill_key[5:0], fill_way});

  // The tag write needs the set's other tags. They are read in a cycle whose tag read the pipeline does not need,
  // and only in FILL_M_TAG_READ at the cost of a pipeline cycle.
  assign tag_wanted = !tag_held && !tag_pending;

  always_comb begin
    fill_pop = 1'b0;
    group_fill = 1'b0;
    group_ppn_write = 1'b0;
    group_ppn = fill_ppn;
    t_install_read = 1'b0;
    t_install_write = 1'b0;
    m_fill_clear = 1'b0;
    m_fill_sector_write = 1'b0;
    m_fill_tag_read = 1'b0;
    m_fill_tag_write = 1'b0;
    unique case (fill_state)
      FILL_IDLE: begin
        if (fill_head_valid && !fill_head_tag[6] && head_marked) begin
          fill_pop = 1'b1;
          group_fill = 1'b1;
          group_ppn_write = 1'b1;
          group_ppn = fill_head_data[23:0];
        end else if (fill_head_valid && !fill_head_tag[6]) begin
          fill_pop = 1'b1;
        end else if (fill_head_valid && fill_head_tag[6] && fill_second_valid) begin
          fill_pop = 1'b1;
        end
      end
      FILL_T_READ: begin
        t_install_read = 1'b1;
      end
      // The entry stops matching at the edge of the install write, so a request reads the new way or joins the entry.
      FILL_T_WRITE: begin
        t_install_write = !fill_marked && !translation_install_blocked;
        group_fill = 1'b1;
        group_ppn_write = 1'b1;
      end
      FILL_M_BEAT1: begin
        fill_pop = fill_head_valid;
        group_fill = fill_head_valid && fill_marked;
        m_fill_tag_read = tag_wanted && tag_port_free && !fill_marked;
      end
      // The victim's valid bit is cleared first and its sector row is written only once no hit on it is left in
      // M2 or S1. The tag and valid bit follow last, so no request pairs a tag with the wrong sector row.
      FILL_M_WAIT: begin
        m_fill_clear = 1'b1;
        m_fill_tag_read = tag_wanted && tag_port_free;
      end
      FILL_M_DRAIN: begin
        m_fill_tag_read = tag_wanted && tag_port_free;
      end
      FILL_M_SECTOR: begin
        m_fill_sector_write = 1'b1;
        m_fill_tag_read = tag_wanted && tag_port_free;
      end
      FILL_M_TAG_READ: begin
        m_fill_tag_read = tag_wanted;
      end
      FILL_M_TAG_WRITE: begin
        m_fill_tag_write = !fill_marked && !metadata_install_blocked;
        group_fill = 1'b1;
      end
      default: begin
      end
    endcase
  end

  assign fill_installing = fill_state == FILL_T_READ || fill_state == FILL_T_WRITE
                           || fill_state == FILL_M_DRAIN || fill_state == FILL_M_SECTOR
                           || fill_state == FILL_M_TAG_READ || fill_state == FILL_M_TAG_WRITE;

  assign t_install_set = fill_key[5:0];
  assign t_install_tag = fill_key[31:6];
  assign t_install_ppn = fill_ppn;
  assign m_fill_set = fill_key[5:0];
  assign m_fill_way = (fill_state == FILL_M_WAIT) ? m_victim_way : fill_way;
  assign m_fill_tag = fill_key[26:6];
  assign m_fill_codes = fill_codes;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_state <= FILL_IDLE;
    end else begin
      unique case (fill_state)
        FILL_IDLE: begin
          if (fill_pop && !group_fill) begin
            fill_state <= fill_head_tag[6] ? FILL_M_BEAT1 : FILL_T_READ;
          end
        end
        FILL_T_READ: begin
          fill_state <= FILL_T_WRITE;
        end
        FILL_T_WRITE: begin
          fill_state <= FILL_IDLE;
        end
        FILL_M_BEAT1: begin
          if (fill_head_valid) begin
            fill_state <= fill_marked ? FILL_M_COMPLETE : FILL_M_WAIT;
          end
        end
        FILL_M_WAIT: begin
          fill_state <= FILL_M_DRAIN;
        end
        FILL_M_DRAIN: begin
          if (!drain_busy) begin
            fill_state <= FILL_M_SECTOR;
          end
        end
        FILL_M_SECTOR: begin
          fill_state <= (tag_held || tag_pending) ? FILL_M_TAG_WRITE : FILL_M_TAG_READ;
        end
        FILL_M_TAG_READ: begin
          if (tag_held || tag_pending) begin
            fill_state <= FILL_M_TAG_WRITE;
          end
        end
        FILL_M_TAG_WRITE: begin
          fill_state <= FILL_M_COMPLETE;
        end
        FILL_M_COMPLETE: begin
          if (group_free) begin
            fill_state <= FILL_IDLE;
          end
        end
        default: begin
          fill_state <= FILL_IDLE;
        end
      endcase
    end
  end

  // The tags read for the fill are held in the metadata block from the cycle after the read.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_pending <= 1'b0;
      tag_held <= 1'b0;
    end else begin
      tag_pending <= m_fill_tag_read;
      if (fill_state == FILL_IDLE) begin
        tag_held <= 1'b0;
      end else if (tag_pending) begin
        tag_held <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fill_state == FILL_IDLE && fill_pop) begin
      fill_entry <= fill_head_tag[5:0];
      fill_ppn <= fill_head_data[23:0];
      fill_key <= head_key;
      fill_codes[63:0] <= fill_head_data;
    end
    if (fill_state == FILL_M_BEAT1 && fill_head_valid) begin
      fill_codes[127:64] <= fill_head_data;
    end
    if (fill_state == FILL_M_WAIT) begin
      fill_way <= m_victim_way;
    end
  end

  // MISS COMPLETION
  // Completion runs from the second beat on, alongside the install. It reads the rows of each entry of the fill
  // in turn, or takes the staged row, and completes two waiters of the registered row per cycle.
  assign completion_phase = fill_state == FILL_M_BEAT1 || fill_state == FILL_M_WAIT || fill_state == FILL_M_DRAIN
                            || fill_state == FILL_M_SECTOR || fill_state == FILL_M_TAG_READ
                            || fill_state == FILL_M_TAG_WRITE || fill_state == FILL_M_COMPLETE;
  assign completion_lanes_on = completion_phase && fill_state != FILL_M_BEAT1;

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_completion
    assign completion_member[entry] = entry_valid[entry] && entry_metadata[entry] && entry_primary[entry] == fill_entry;
    assign completion_candidates[entry] = completion_member[entry]
                                          && (entry_done[entry] != 4'd0
                                              || (stage_count != 2'd0 && stage_entry == 6'(entry)));
  end

  assign completion_any = completion_phase && completion_candidates != '0;

  always_comb begin
    completion_pick = 6'b0;
    completion_pick_rows = 4'b0;
    for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
      if (completion_candidates[entry]) begin
        completion_pick = 6'(entry);
        completion_pick_rows = entry_done[entry];
      end
    end
  end

  assign completion_pick_staged = stage_count != 2'd0 && stage_entry == completion_pick;

  // A waiter in S1 or S2 has not yet written its response, so its entry's rows wait until it has passed R1.
  assign completion_pick_busy = (s1_waiter && s1_waiter_entry == completion_pick[4:0])
                                || (s2_waiter && s2_waiter_entry == completion_pick[4:0]);

  assign completion_pending_join = need_metadata && |(m2_m_match & entry_filled);

  // The return keeps the sizes of even and odd slots apart, each with one write port, so a cycle completes the
  // next waiter of the row and the one after it when their slots differ in parity. Waiters that arrived together
  // hold consecutive slots. A read is issued only when the row register will be empty at the edge its data arrives.
  assign completion_left = completion_count - completion_next;
  assign lane_first = completion_lane[completion_next[1:0]];
  assign lane_second = completion_lane[completion_next[1:0] + 2'd1];
  assign first_valid = completion_lanes_on && completion_left != 3'd0;
  assign second_valid = first_valid && completion_left > 3'd1 && lane_first[7] != lane_second[7];
  assign completion_step = {1'b0, first_valid} + {1'b0, second_valid};
  assign completion_left_next = completion_left - {1'b0, completion_step};
  assign completion_issue = completion_any && !completion_pick_busy && completion_pick_rows != 4'd0
                            && !completion_read_valid && completion_left_next <= 3'd1 && !m2_may_write;
  assign completion_take = completion_any && !completion_pick_busy && completion_pick_rows == 4'd0
                           && completion_pick_staged && !completion_read_valid && completion_left_next == 3'd0
                           && !need_metadata;

  assign group_free = fill_state == FILL_M_COMPLETE && !completion_any && !completion_read_valid
                      && completion_left_next == 3'd0 && !completion_pending_join;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      completion_read_valid <= 1'b0;
      completion_count <= 3'd0;
      completion_next <= 3'd0;
    end else begin
      completion_read_valid <= completion_issue;
      if (completion_read_valid) begin
        completion_count <= {1'b0, waiter_read_data[57:56]} + 3'd1;
        completion_next <= 3'd0;
      end else if (completion_take) begin
        completion_count <= {1'b0, stage_count};
        completion_next <= 3'd0;
      end else begin
        completion_next <= completion_next + {1'b0, completion_step};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (completion_read_valid) begin
      for (int lane = 0; lane < 4; lane++) begin
        completion_lane[lane] <= waiter_read_data[14*lane +: 14];
      end
    end else if (completion_take) begin
      for (int lane = 0; lane < 3; lane++) begin
        completion_lane[lane] <= stage_lane[lane];
      end
    end
  end

  // Bank 0 takes the even slot and bank 1 the odd one.
  always_comb begin
    bank_lane[0] = lane_first;
    bank_lane[1] = lane_second;
    if (lane_first[7]) begin
      bank_lane[0] = lane_second;
      bank_lane[1] = lane_first;
    end
    bank_valid[0] = (first_valid && !lane_first[7]) || (second_valid && !lane_second[7]);
    bank_valid[1] = (first_valid && lane_first[7]) || (second_valid && lane_second[7]);
  end

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    assign lane_code[lane] = fill_codes[4*bank_lane[lane][6:2] +: 4];

    always_comb begin
      unique case (bank_lane[lane][1:0])
        2'd1: lane_size[lane] = (lane_code[lane] > 4'd8) ? 4'd8 : lane_code[lane];
        2'd2: lane_size[lane] = 4'((5'(lane_code[lane]) + 5'd1) >> 1);
        2'd3: lane_size[lane] = (lane_code[lane] == 4'd15) ? 4'd0 : 4'd8;
        default: lane_size[lane] = 4'd8;
      endcase
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        completion_valid[lane] <= 1'b0;
      end else begin
        completion_valid[lane] <= bank_valid[lane];
      end
    end

    always_ff @(posedge clk) begin
      completion_slots[6*lane +: 6] <= bank_lane[lane][13:8];
      completion_sizes[4*lane +: 4] <= lane_size[lane];
    end
  end

  // REPLAY
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_replay
    assign replay_candidates[entry] = entry_valid[entry] && !entry_metadata[entry] && entry_filled[entry]
                                      && entry_done[entry] != entry_count[entry];
  end

  always_comb begin
    replay_pick = 6'b0;
    replay_pick_ppn = 24'b0;
    for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
      if (replay_candidates[entry]) begin
        replay_pick = 6'(entry);
        replay_pick_ppn = entry_key[entry][23:0];
      end
    end
  end

  always_comb begin
    replay_pick_done = 4'b0;
    replay_count = 4'b0;
    replay_done_count = 4'b0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (replay_pick == 6'(entry)) begin
        replay_pick_done = entry_done[entry];
      end
      if (replay_entry == 6'(entry)) begin
        replay_count = entry_count[entry];
        replay_done_count = entry_done[entry];
      end
    end
  end

  // Waiters are read ahead of their result at M2, one per cycle, into a buffer of two. A waiter that finds no
  // free entry at M2 flushes the younger replays behind it, and the replay starts again from that waiter once an
  // entry frees. The entry changes only when none of its waiters is in flight.
  assign replay_resolved = act && m2_is_replay;
  assign replay_consumed = !need_metadata || merge || allocate;
  assign replay_flush = replay_resolved && !replay_consumed;
  assign replay_select = replay_in_flight == 3'd0 && !replay_stalled && (!replay_active || replay_issued == replay_count);
  assign replay_buffer_room = {1'b0, replay_buffered} + {2'b0, replay_read_valid} - {2'b0, replay_taken} <= 3'd1;
  assign replay_issue = replay_active && !replay_stalled && replay_issued != replay_count && !m2_may_write
                        && !completion_issue && replay_buffer_room && !replay_flush;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_active <= 1'b0;
      replay_stalled <= 1'b0;
      replay_read_valid <= 1'b0;
      replay_buffered <= 2'd0;
      replay_in_flight <= 3'd0;
    end else begin
      if (replay_select) begin
        replay_active <= replay_candidates != '0;
      end
      if (replay_flush) begin
        replay_stalled <= 1'b1;
      end else if (free_now != '0) begin
        replay_stalled <= 1'b0;
      end
      replay_read_valid <= replay_issue;
      if (replay_flush) begin
        replay_read_valid <= 1'b0;
        replay_buffered <= 2'd0;
        replay_in_flight <= 3'd0;
      end else begin
        replay_buffered <= replay_buffered + {1'b0, replay_read_valid} - {1'b0, replay_taken};
        replay_in_flight <= replay_in_flight + {2'b0, replay_issue} - {2'b0, replay_resolved};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (replay_select) begin
      replay_entry <= replay_pick;
      replay_ppn <= replay_pick_ppn;
      replay_issued <= replay_pick_done;
    end else if (replay_flush) begin
      replay_issued <= replay_done_count;
    end else if (replay_issue) begin
      replay_issued <= replay_issued + 4'd1;
    end
  end

  // REPLAY BUFFER
  assign waiter_payload = waiter_read_data[44:0];

  always_ff @(posedge clk) begin
    if (replay_read_valid && (replay_buffered == 2'd0 || (replay_buffered == 2'd1 && replay_taken))) begin
      replay_payload <= waiter_payload;
    end else if (replay_taken) begin
      replay_payload <= replay_second;
    end
    if (replay_read_valid) begin
      replay_second <= waiter_payload;
    end
  end

  assign replay_valid = replay_buffered != 2'd0;

  // FREEING
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_free
    assign translation_free[entry] = entry_valid[entry] && !entry_metadata[entry] && entry_filled[entry]
                                     && entry_done[entry] == entry_count[entry] && !inflight_t_match[entry]
                                     && !(replay_active && replay_entry == 6'(entry));
    assign free_now[entry] = translation_free[entry]
                             || (group_free && entry_valid[entry] && entry_metadata[entry] && entry_filled[entry]);
  end

  // ENTRY UPDATE
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic allocate_this;
    logic join_this;
    logic key_write;

    assign allocate_this = act && allocate && free_onehot[entry];
    assign join_this = act && merge && merge_target[entry];
    assign key_write = allocate_this || (group_ppn_write && group[entry] && !entry_metadata[entry]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_valid[entry] <= 1'b0;
      end else if (allocate_this) begin
        entry_valid[entry] <= 1'b1;
      end else if (free_now[entry]) begin
        entry_valid[entry] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (allocate_this) begin
        entry_metadata[entry] <= need_metadata;
        entry_primary[entry] <= target_any ? target_primary : 6'(entry);
      end
    end

    always_ff @(posedge clk) begin
      if (allocate_this) begin
        entry_marked[entry] <= overflow_marked;
      end else if (act && m2_is_inv) begin
        unique case (m2_inv_kind)
          2'd0: entry_marked[entry] <= entry_marked[entry] || m2_t_match[entry];
          2'd1: entry_marked[entry] <= entry_marked[entry] || m2_m_match[entry];
          default: entry_marked[entry] <= 1'b1;
        endcase
      end
    end

    always_ff @(posedge clk) begin
      if (allocate_this) begin
        entry_filled[entry] <= overflow_filled;
      end else if (group_fill && group[entry]) begin
        entry_filled[entry] <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (allocate_this) begin
        entry_count[entry] <= 4'd1;
      end else if (join_this) begin
        entry_count[entry] <= entry_count[entry] + 4'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (allocate_this) begin
        entry_done[entry] <= 4'd0;
      end else if (completion_issue && completion_pick == 6'(entry)) begin
        entry_done[entry] <= entry_done[entry] - 4'd1;
      end else if (row_write && stage_entry == 6'(entry)) begin
        entry_done[entry] <= entry_done[entry] + 4'd1;
      end else if (replay_resolved && replay_consumed && replay_entry == 6'(entry)) begin
        entry_done[entry] <= entry_done[entry] + 4'd1;
      end
    end

    clock_gate u_key_clock_gate (
      .clk     (clk),
      .enable  (key_write || !rst_n),
      .scan_en (scan_en),
      .gclk    (key_clock[entry])
    );

    logic [31:0] key;

    always_ff @(posedge key_clock[entry]) begin
      if (allocate_this) begin
        key <= new_key;
      end else if (key_write) begin
        key <= {8'b0, group_ppn};
      end
    end

    assign entry_key[entry] = key;
  end

endmodule
