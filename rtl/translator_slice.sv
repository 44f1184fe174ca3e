// Texture page translator slice serving one texture unit.
module translator_slice #(
  parameter int MISS_ENTRIES = translator_pkg::MISS_ENTRIES
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        tex_req_valid,
  output logic        tex_req_ready,
  input  logic [95:0] tex_req_data,
  output logic        tex_rsp_valid,
  input  logic        tex_rsp_ready,
  output logic [63:0] tex_rsp_data,

  output logic        alloc_enq_valid,
  output logic [1:0]  alloc_enq_channel,
  input  logic        alloc_grant_valid,
  input  logic [1:0]  alloc_grant_channel,
  output logic        alloc_req_valid,
  output logic [1:0]  alloc_req_channel,
  output logic [44:0] alloc_req_data,

  input  logic        fill_valid,
  input  logic [63:0] fill_data,
  input  logic [6:0]  fill_tag,
  output logic        fill_credit,

  input  logic        inv_valid,
  input  logic [1:0]  inv_kind,
  input  logic [31:0] inv_addr,
  output logic        inv_done,

  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic [31:0] cfg_rdata,

  input  logic        scan_en,
  input  logic [6:0]  scan_in,
  output logic [6:0]  scan_out
);

  localparam int ENTRIES = MISS_ENTRIES;

  // Intake
  logic        in_valid;
  logic [47:0] in_va;
  logic [19:0] in_tag;
  logic [6:0]  in_slot;
  logic [1:0]  in_mode;
  logic        in_inside;
  logic        in_pop;
  logic        accept;
  logic [6:0]  slot_tail;
  logic        slot_room_next;

  // Invalidate
  logic        inv_waiting;
  logic        inv_travelling;
  logic [1:0]  inv_kind_held;
  logic [31:0] inv_address_held;
  logic        inv_inject;
  logic        inv_applied;

  // T1
  logic        t1_valid;
  logic        t1_request;
  logic [47:0] t1_va;
  logic [19:0] t1_tag;
  logic [6:0]  t1_slot;
  logic [1:0]  t1_mode;
  logic        t1_inside;
  logic        t1_read_ok;
  logic        t1_load;
  logic        t1_go;
  logic [3:0]  t1_ways;
  logic [23:0] t1_ppn;
  logic [ENTRIES-1:0] t1_match_any;
  logic [ENTRIES-1:0] t1_match;
  logic        in_admit;
  logic        next_t1_valid;
  logic [47:0] next_t1_va;

  // T2
  logic        t2_valid;
  logic        t2_request;
  logic [47:0] t2_va;
  logic [19:0] t2_tag;
  logic [6:0]  t2_slot;
  logic [1:0]  t2_mode;
  logic        t2_inside;
  logic [23:0] t2_ppn;
  logic [3:0]  t2_t_ways;
  logic [ENTRIES-1:0] t2_t_match;
  logic [ENTRIES-1:0] t2_match_next;
  logic        t2_go;
  logic        t2_free;
  logic [26:0] t2_sector;
  logic        t2_no_lookup;
  logic        t2_known_miss;
  logic        m1_enter_free;
  logic        tag_port_free;

  // M1
  logic        m1_valid;
  logic        m1_request;
  logic        m1_replay;
  logic        m1_inv;
  logic [47:0] m1_va;
  logic [19:0] m1_tag;
  logic [6:0]  m1_slot;
  logic [1:0]  m1_mode;
  logic        m1_inside;
  logic        m1_t_hit;
  logic [23:0] m1_ppn;
  logic [3:0]  m1_t_ways;
  logic [ENTRIES-1:0] m1_t_match;
  logic [ENTRIES-1:0] m1_t_match_next;
  logic        m1_read_ok;
  logic        m1_skip;        // tag read given to a fill, known to miss
  logic        m1_data_ok;
  logic        m1_known_miss;
  logic [26:0] m1_sector;
  logic        m1_hit;
  logic [1:0]  m1_way;
  logic [3:0]  m1_ways;
  logic [ENTRIES-1:0] m1_match_any;
  logic [ENTRIES-1:0] m1_m_match;
  logic        next_m1_valid;
  logic [5:0]  next_m1_set;

  // M2
  logic        m2_valid;
  logic        m2_request;
  logic        m2_replay;
  logic        m2_inv;
  logic [47:0] m2_va;
  logic [19:0] m2_tag;
  logic [6:0]  m2_slot;
  logic [1:0]  m2_mode;
  logic        m2_inside;
  logic        m2_t_hit;
  logic [23:0] m2_ppn;
  logic [3:0]  m2_t_ways;
  logic [ENTRIES-1:0] m2_t_match;
  logic        m2_m_hit;
  logic [1:0]  m2_m_way;
  logic [3:0]  m2_m_ways;
  logic [ENTRIES-1:0] m2_m_match;
  logic [26:0] m2_sector;
  logic        m2_queue_block;
  logic        m2_to_s1;
  logic        m2_waiter;
  logic [4:0]  m2_waiter_entry;

  // S1 and S2
  logic        s1_valid;
  logic        s1_partial;
  logic [4:0]  s1_entry;
  logic [6:0]  s1_slot;
  logic [19:0] s1_tag;
  logic [39:0] s1_pa;
  logic [1:0]  s1_mode;
  logic        s1_inside;
  logic [7:0]  s1_row;
  logic        s1_read_ok;
  logic        s1_code_needed;
  logic [3:0]  s1_code;
  logic [3:0]  s1_size;
  logic        s2_valid;
  logic        s2_partial;
  logic [4:0]  s2_entry;
  logic [6:0]  s2_slot;
  logic [63:0] s2_data;

  // Holds
  logic        back_hold;
  logic        back_advance;
  logic [2:0]  pending_allocations;
  logic [2:0]  new_requests_ahead;

  // Miss table
  logic        admit_room;
  logic        alloc_valid;
  logic        alloc_metadata;
  logic [ENTRIES-1:0] alloc_onehot;
  logic        forward_t1;
  logic        forward_t2;
  logic        forward_m1_page;
  logic        forward_m1_sector;
  logic        enqueue;
  logic [1:0]  enqueue_channel;
  logic [44:0] enqueue_data;
  logic [3:0]  queue_full;
  logic        replay_valid;
  logic [44:0] replay_payload;
  logic [23:0] replay_ppn;
  logic        replay_taken;
  logic        replay_flush;
  logic [1:0]  completion_valid;
  logic [11:0] completion_slots;
  logic [7:0]  completion_sizes;
  logic        fill_head_valid;
  logic        fill_second_valid;
  logic [6:0]  fill_head_tag;
  logic [63:0] fill_head_data;
  logic        fill_pop;
  logic        t_install_read;
  logic        t_install_write;
  logic [5:0]  t_install_set;
  logic [25:0] t_install_tag;
  logic [23:0] t_install_ppn;
  logic [5:0]  m_fill_set;
  logic [1:0]  m_fill_way;
  logic [20:0] m_fill_tag;
  logic [127:0] m_fill_codes;
  logic [1:0]  m_victim_way;
  logic        m_fill_clear;
  logic        m_fill_sector_write;
  logic        m_fill_tag_read;
  logic        m_fill_tag_write;
  logic        fill_installing;
  logic        count_translation_miss;
  logic        count_metadata_miss;
  logic [ENTRIES-1:0] inflight_t_match;

  // Invalidate application
  logic        inv_clear_translation;
  logic        inv_clear_metadata;
  logic        inv_clear_all;

  // Port gating
  logic        intake_ready;
  logic        response_valid;
  logic        inv_applied_pulse;
  logic        enqueue_pulse;
  logic        request_pulse;
  logic        credit_pulse;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [6:0]  scan_unused;
  /* verilator lint_on UNUSEDSIGNAL */

  assign scan_unused = scan_in;
  assign scan_out = 7'b0;

  // PORTS IN RESET
  // Every output below comes from a register that the synchronous reset clears, so no port has a
  // path from rst_n alone, which the shift mode's half-period budgets at both ends can't take.
  assign tex_req_ready = intake_ready;
  assign tex_rsp_valid = response_valid;
  assign inv_done = inv_applied_pulse;
  assign alloc_enq_valid = enqueue_pulse;
  assign alloc_req_valid = request_pulse;
  assign fill_credit = credit_pulse;

  // INTAKE
  slice_intake u_intake (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .tex_req_valid  (tex_req_valid),
    .tex_req_ready  (intake_ready),
    .tex_req_data   (tex_req_data),
    .cfg_valid      (cfg_valid),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .slot_tail      (slot_tail),
    .slot_room_next (slot_room_next),
    .accept         (accept),
    .in_valid       (in_valid),
    .in_va          (in_va),
    .in_tag         (in_tag),
    .in_slot        (in_slot),
    .in_mode        (in_mode),
    .in_inside      (in_inside),
    .in_pop         (in_pop)
  );

  slice_invalidate u_invalidate (
    .clk            (clk),
    .rst_n          (rst_n),
    .inv_valid      (inv_valid),
    .inv_kind       (inv_kind),
    .inv_addr       (inv_addr),
    .inv_done       (inv_applied_pulse),
    .accept         (accept),
    .enter          (in_pop),
    .response_taken (response_valid && tex_rsp_ready),
    .inject         (inv_inject),
    .applied        (inv_applied),
    .waiting        (inv_waiting),
    .travelling     (inv_travelling),
    .kind           (inv_kind_held),
    .address        (inv_address_held)
  );

  // HOLDS
  assign back_hold = (m1_valid && !m1_data_ok)
                     || (s1_valid && s1_code_needed && !s1_read_ok)
                     || m2_queue_block;
  assign back_advance = !back_hold;
  assign replay_taken = replay_valid && back_advance;
  assign t2_go = t2_valid && back_advance && !replay_valid;
  assign t2_free = !t2_valid || t2_go;

  assign pending_allocations = 3'(t1_valid && t1_request && t1_inside)
                               + 3'(t2_valid && t2_request && t2_inside)
                               + 3'(m1_valid && m1_request && m1_inside)
                               + 3'(m2_valid && m2_request && m2_inside)
                               + 3'(m1_valid && m1_replay)
                               + 3'(m2_valid && m2_replay);
  assign new_requests_ahead = 3'(t1_valid && t1_request && t1_inside)
                              + 3'(t2_valid && t2_request && t2_inside)
                              + 3'(m1_valid && m1_request && m1_inside);

  // A new request leaves the skid buffer only while enough entries stay free for every allocation ahead of it and
  // for two chained waiters. It waits there rather than in T1, so an invalidate never queues behind it.
  assign in_admit = !in_inside || admit_room;
  assign t1_go = t1_valid && t1_read_ok && t2_free;
  assign t1_load = !t1_valid || t1_go;
  assign inv_inject = t1_load && inv_waiting && !fill_installing;
  assign in_pop = t1_load && in_valid && in_admit && !inv_inject;

  // T1 STAGE
  always_comb begin
    next_t1_valid = t1_valid;
    next_t1_va = t1_va;
    if (t1_load) begin
      next_t1_valid = inv_inject || in_pop;
      next_t1_va = in_va;
      if (inv_inject) begin
        next_t1_va = {inv_address_held, inv_address_held[2:0], 13'b0};
      end
    end
  end

  // A held stage reads its SRAM again at every edge. The read is valid only if no fill took the port at the last edge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      t1_valid <= 1'b0;
      t1_read_ok <= 1'b0;
    end else begin
      t1_valid <= next_t1_valid;
      t1_read_ok <= !(t_install_read || t_install_write);
    end
  end

  always_ff @(posedge clk) begin
    if (t1_load) begin
      t1_request <= !inv_inject;
      t1_va <= next_t1_va;
      t1_tag <= in_tag;
      t1_slot <= in_slot;
      t1_mode <= inv_inject ? inv_kind_held : in_mode;
      t1_inside <= inv_inject || in_inside;
    end
  end

  slice_translation u_translation (
    .clk           (clk),
    .rst_n         (rst_n),
    .lookup_read   (next_t1_valid && !t_install_read && !t_install_write),
    .lookup_set    (next_t1_va[21:16]),
    .t1_set        (t1_va[21:16]),
    .t1_tag        (t1_va[47:22]),
    .t1_ways       (t1_ways),
    .t1_ppn        (t1_ppn),
    .install_read  (t_install_read),
    .install_write (t_install_write),
    .install_set   (t_install_set),
    .install_tag   (t_install_tag),
    .install_ppn   (t_install_ppn),
    .clear_ways    (inv_clear_translation),
    .clear_set     (m2_va[21:16]),
    .clear_mask    (m2_t_ways),
    .clear_all     (inv_clear_all)
  );

  // FORWARDING OF ALLOCATIONS
  assign forward_t1 = alloc_valid && !alloc_metadata && t1_va[47:16] == m2_va[47:16];
  assign forward_t2 = alloc_valid && !alloc_metadata && t2_va[47:16] == m2_va[47:16];
  assign forward_m1_page = alloc_valid && !alloc_metadata && m1_va[47:16] == m2_va[47:16];
  assign forward_m1_sector = alloc_valid && alloc_metadata && m1_sector == m2_sector;

  always_comb begin
    t1_match = t1_match_any;
    if (forward_t1) begin
      t1_match = t1_request ? alloc_onehot : (t1_match_any | alloc_onehot);
    end
    t2_match_next = t2_t_match;
    if (forward_t2) begin
      t2_match_next = t2_request ? alloc_onehot : (t2_t_match | alloc_onehot);
    end
    m1_t_match_next = m1_t_match;
    if (forward_m1_page) begin
      m1_t_match_next = m1_inv ? (m1_t_match | alloc_onehot) : alloc_onehot;
    end
    m1_m_match = m1_match_any;
    if (forward_m1_sector) begin
      m1_m_match = m1_inv ? (m1_match_any | alloc_onehot) : alloc_onehot;
    end
  end

  // T2 STAGE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      t2_valid <= 1'b0;
    end else if (t2_free) begin
      t2_valid <= t1_go;
    end
  end

  always_ff @(posedge clk) begin
    if (t2_free) begin
      t2_request <= t1_request;
      t2_va <= t1_va;
      t2_tag <= t1_tag;
      t2_slot <= t1_slot;
      t2_mode <= t1_mode;
      t2_inside <= t1_inside;
      t2_ppn <= t1_request ? t1_ppn : t1_va[42:19];
      t2_t_ways <= t1_ways;
      t2_t_match <= t1_match;
    end else begin
      t2_t_match <= t2_match_next;
    end
  end

  // M1 STAGE
  always_comb begin
    next_m1_valid = m1_valid;
    next_m1_set = m1_sector[5:0];
    if (back_advance) begin
      next_m1_valid = replay_valid || t2_go;
      next_m1_set = replay_valid ? {replay_ppn[2:0], replay_payload[44:42]} : {t2_ppn[2:0], t2_va[15:13]};
    end
  end

  // FREE TAG READS
  // A request entering M1 needs no tag read when it missed in translation, lies outside its extent, is
  // uncompressed, or goes to the sector that the request in M1 has just missed. Its read can then go to a fill,
  // and it passes M1 as a miss. Its sector cannot appear meanwhile, because only the fill engine writes tags,
  // and a request to the sector being written must read.
  assign t2_sector = {t2_ppn, t2_va[15:13]};
  assign m1_known_miss = m1_valid && (m1_request || m1_replay) && m1_inside && m1_t_hit && m1_mode != 2'd0
                         && (m1_skip || (m1_read_ok && !m1_hit));
  assign t2_no_lookup = t2_request && (!t2_inside || t2_mode == 2'd0 || t2_t_ways == 4'b0);
  assign t2_known_miss = t2_request && m1_known_miss && t2_sector == m1_sector
                         && !(m_fill_tag_write && t2_sector == {m_fill_tag, m_fill_set});
  assign m1_enter_free = t2_go && (t2_no_lookup || t2_known_miss);
  assign tag_port_free = !next_m1_valid || m1_enter_free;
  assign m1_data_ok = m1_read_ok || m1_skip;

  // A replay that finds no entry at M2 flushes the replays behind it in M1 and the one entering M1.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m1_valid <= 1'b0;
      m1_read_ok <= 1'b0;
      m1_skip <= 1'b0;
    end else begin
      m1_valid <= next_m1_valid && !(replay_flush && replay_valid);
      m1_read_ok <= !(m_fill_tag_read || m_fill_tag_write);
      m1_skip <= m1_enter_free && (m_fill_tag_read || m_fill_tag_write);
    end
  end

  always_ff @(posedge clk) begin
    if (back_advance && replay_valid) begin
      m1_request <= 1'b0;
      m1_replay <= 1'b1;
      m1_inv <= 1'b0;
      m1_va <= {32'b0, replay_payload[44:29]};
      m1_slot <= replay_payload[28:22];
      m1_tag <= replay_payload[21:2];
      m1_mode <= replay_payload[1:0];
      m1_inside <= 1'b1;
      m1_t_hit <= 1'b1;
      m1_ppn <= replay_ppn;
      m1_t_ways <= 4'b0;
      m1_t_match <= '0;
    end else if (back_advance) begin
      m1_request <= t2_request;
      m1_replay <= 1'b0;
      m1_inv <= !t2_request;
      m1_va <= t2_va;
      m1_slot <= t2_slot;
      m1_tag <= t2_tag;
      m1_mode <= t2_mode;
      m1_inside <= t2_inside;
      m1_t_hit <= |t2_t_ways;
      m1_ppn <= t2_ppn;
      m1_t_ways <= t2_t_ways;
      m1_t_match <= t2_match_next;
    end else begin
      m1_t_match <= m1_t_match_next;
    end
  end

  assign m1_sector = {m1_ppn, m1_va[15:13]};
  assign s1_code_needed = s1_inside && s1_mode != 2'd0 && !s1_partial;

  slice_metadata u_metadata (
    .clk               (clk),
    .rst_n             (rst_n),
    .lookup_read       (next_m1_valid && !m_fill_tag_read && !m_fill_tag_write),
    .lookup_set        (next_m1_set),
    .m1_set            (m1_sector[5:0]),
    .m1_tag            (m1_sector[26:6]),
    .m1_hit            (m1_hit),
    .m1_way            (m1_way),
    .m1_ways           (m1_ways),
    .sector_read       (back_advance ? m2_to_s1 : s1_valid),
    .sector_row        (back_advance ? {m2_sector[5:0], m2_m_way} : s1_row),
    .s1_tile           (s1_pa[12:8]),
    .s1_code           (s1_code),
    .fill_set          (m_fill_set),
    .fill_way          (m_fill_way),
    .fill_tag          (m_fill_tag),
    .fill_codes        (m_fill_codes),
    .victim_way        (m_victim_way),
    .fill_clear        (m_fill_clear),
    .fill_sector_write (m_fill_sector_write),
    .fill_tag_read     (m_fill_tag_read),
    .fill_tag_write    (m_fill_tag_write),
    .clear_ways        (inv_clear_metadata),
    .clear_set         (m2_sector[5:0]),
    .clear_mask        (m2_m_ways),
    .clear_all         (inv_clear_all)
  );

  // M2 STAGE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m2_valid <= 1'b0;
    end else if (back_advance) begin
      m2_valid <= m1_valid && !(replay_flush && m1_replay);
    end
  end

  always_ff @(posedge clk) begin
    if (back_advance) begin
      m2_request <= m1_request;
      m2_replay <= m1_replay;
      m2_inv <= m1_inv;
      m2_va <= m1_va;
      m2_slot <= m1_slot;
      m2_tag <= m1_tag;
      m2_mode <= m1_mode;
      m2_inside <= m1_inside;
      m2_t_hit <= m1_t_hit;
      m2_ppn <= m1_ppn;
      m2_t_ways <= m1_t_ways;
      m2_t_match <= m1_t_match_next;
      m2_m_hit <= m1_hit && !m1_skip;
      m2_m_way <= m1_way;
      m2_m_ways <= m1_ways;
      m2_m_match <= m1_m_match;
    end
  end

  assign m2_sector = {m2_ppn, m2_va[15:13]};

  assign inflight_t_match = (t2_valid ? t2_t_match : '0) | (m1_valid ? m1_t_match : '0) | (m2_valid ? m2_t_match : '0);

  // Invalidate applied at M2
  assign inv_applied = m2_valid && m2_inv && back_advance;
  assign inv_clear_translation = inv_applied && m2_mode == 2'd0;
  assign inv_clear_metadata = inv_applied && m2_mode == 2'd1;
  assign inv_clear_all = inv_applied && m2_mode[1];

  slice_miss_table #(
    .ENTRIES (ENTRIES)
  ) u_miss_table (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .scan_en                (scan_en),
    .t1_page                (t1_va[47:16]),
    .t1_match_any           (t1_match_any),
    .m1_sector              (m1_sector),
    .m1_match_any           (m1_match_any),
    .m2_valid               (m2_valid),
    .m2_is_request          (m2_request),
    .m2_is_replay           (m2_replay),
    .m2_is_inv              (m2_inv),
    .m2_inside              (m2_inside),
    .m2_mode                (m2_mode),
    .m2_t_hit               (m2_t_hit),
    .m2_m_hit               (m2_m_hit),
    .m2_page                (m2_va[47:16]),
    .m2_sector              (m2_sector),
    .m2_t_match             (m2_t_match),
    .m2_m_match             (m2_m_match),
    .m2_payload             ({m2_va[15:0], m2_slot, m2_tag, m2_mode}),
    .m2_advance             (back_advance),
    .new_requests_ahead     (new_requests_ahead),
    .pending_allocations    (pending_allocations),
    .m2_queue_block         (m2_queue_block),
    .admit_room             (admit_room),
    .m2_waiter              (m2_waiter),
    .m2_waiter_entry        (m2_waiter_entry),
    .s1_waiter              (s1_valid && s1_partial),
    .s1_waiter_entry        (s1_entry),
    .s2_waiter              (s2_valid && s2_partial),
    .s2_waiter_entry        (s2_entry),
    .alloc_valid            (alloc_valid),
    .alloc_metadata         (alloc_metadata),
    .alloc_onehot           (alloc_onehot),
    .inflight_t_match       (inflight_t_match),
    .m2_hit_row_valid       (m2_valid && m2_to_s1 && m2_inside && m2_mode != 2'd0),
    .m2_hit_row             ({m2_sector[5:0], m2_m_way}),
    .s1_hit_row_valid       (s1_valid && s1_code_needed),
    .s1_hit_row             (s1_row),
    .enqueue                (enqueue),
    .enqueue_channel        (enqueue_channel),
    .enqueue_data           (enqueue_data),
    .queue_full             (queue_full),
    .replay_valid           (replay_valid),
    .replay_payload         (replay_payload),
    .replay_ppn             (replay_ppn),
    .replay_taken           (replay_taken),
    .replay_flush           (replay_flush),
    .completion_valid       (completion_valid),
    .completion_slots       (completion_slots),
    .completion_sizes       (completion_sizes),
    .fill_head_valid        (fill_head_valid),
    .fill_second_valid      (fill_second_valid),
    .fill_head_tag          (fill_head_tag),
    .fill_head_data         (fill_head_data),
    .fill_pop               (fill_pop),
    .t_install_read         (t_install_read),
    .t_install_write        (t_install_write),
    .t_install_set          (t_install_set),
    .t_install_tag          (t_install_tag),
    .t_install_ppn          (t_install_ppn),
    .m_fill_set             (m_fill_set),
    .m_fill_way             (m_fill_way),
    .m_fill_tag             (m_fill_tag),
    .m_fill_codes           (m_fill_codes),
    .m_victim_way           (m_victim_way),
    .m_fill_clear           (m_fill_clear),
    .m_fill_sector_write    (m_fill_sector_write),
    .m_fill_tag_read        (m_fill_tag_read),
    .m_fill_tag_write       (m_fill_tag_write),
    .tag_port_free          (tag_port_free),
    .inv_travelling         (inv_travelling),
    .inv_kind               (inv_kind_held),
    .inv_address            (inv_address_held),
    .m2_inv_kind            (m2_mode),
    .fill_installing        (fill_installing),
    .count_translation_miss (count_translation_miss),
    .count_metadata_miss    (count_metadata_miss)
  );

  // S1 STAGE
  assign m2_to_s1 = m2_valid && (m2_request || m2_replay)
                    && (!m2_inside || (m2_t_hit && (m2_mode == 2'd0 || m2_m_hit)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_read_ok <= 1'b0;
    end else begin
      if (back_advance) begin
        s1_valid <= m2_to_s1 || m2_waiter;
      end
      s1_read_ok <= !m_fill_sector_write;
    end
  end

  // A metadata waiter goes on to R1 with its address and tag, and completion supplies its size.
  always_ff @(posedge clk) begin
    if (back_advance) begin
      s1_partial <= m2_waiter;
      s1_entry <= m2_waiter_entry;
      s1_slot <= m2_slot;
      s1_tag <= m2_tag;
      s1_pa <= m2_inside ? {m2_ppn, m2_va[15:0]} : 40'b0;
      s1_mode <= m2_mode;
      s1_inside <= m2_inside;
      s1_row <= {m2_sector[5:0], m2_m_way};
    end
  end

  always_comb begin
    unique case (s1_mode)
      2'd1: s1_size = (s1_code > 4'd8) ? 4'd8 : s1_code;
      2'd2: s1_size = 4'((5'(s1_code) + 5'd1) >> 1);
      2'd3: s1_size = (s1_code == 4'd15) ? 4'd0 : 4'd8;
      default: s1_size = 4'd8;
    endcase
    if (!s1_inside) begin
      s1_size = 4'd0;
    end
    if (s1_partial) begin
      s1_size = 4'hF;
    end
  end

  // S2 STAGE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else if (back_advance) begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (back_advance) begin
      s2_partial <= s1_partial;
      s2_entry <= s1_entry;
      s2_slot <= s1_slot;
      s2_data <= {s1_tag, s1_size, s1_pa};
    end
  end

  // RETURN
  slice_return u_return (
    .clk              (clk),
    .rst_n            (rst_n),
    .slot_take        (accept),
    .slot_tail        (slot_tail),
    .slot_room_next   (slot_room_next),
    .s2_write         (s2_valid && back_advance),
    .s2_partial       (s2_partial),
    .s2_slot          (s2_slot),
    .s2_data          (s2_data),
    .completion_valid (completion_valid),
    .completion_slots (completion_slots),
    .completion_sizes (completion_sizes),
    .tex_rsp_valid    (response_valid),
    .tex_rsp_ready    (tex_rsp_ready),
    .tex_rsp_data     (tex_rsp_data)
  );

  // L2 REQUESTS AND FILLS
  slice_request_queues u_request_queues (
    .clk                 (clk),
    .rst_n               (rst_n),
    .enqueue             (enqueue),
    .enqueue_channel     (enqueue_channel),
    .enqueue_data        (enqueue_data),
    .queue_full          (queue_full),
    .alloc_enq_valid     (enqueue_pulse),
    .alloc_enq_channel   (alloc_enq_channel),
    .alloc_grant_valid   (alloc_grant_valid),
    .alloc_grant_channel (alloc_grant_channel),
    .alloc_req_valid     (request_pulse),
    .alloc_req_channel   (alloc_req_channel),
    .alloc_req_data      (alloc_req_data)
  );

  slice_fill_buffer u_fill_buffer (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .fill_valid   (fill_valid),
    .fill_data    (fill_data),
    .fill_tag     (fill_tag),
    .fill_credit  (credit_pulse),
    .head_valid   (fill_head_valid),
    .second_valid (fill_second_valid),
    .head_data    (fill_head_data),
    .head_tag     (fill_head_tag),
    .pop          (fill_pop)
  );

  // COUNTERS
  slice_counters u_counters (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .events    ({count_metadata_miss, count_translation_miss, t2_go && t2_request && t2_inside && |t2_t_ways, accept}),
    .cfg_valid (cfg_valid),
    .cfg_write (cfg_write),
    .cfg_addr  (cfg_addr),
    .cfg_rdata (cfg_rdata)
  );

endmodule
