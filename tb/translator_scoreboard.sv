// Shared testbench state: requests in flight, expected responses and the L2 request record.
package translator_scoreboard;
  import translator_model::*;

  // BENCH STATE
  longint cycle = 0;
  int error_count = 0;
  int miss_entries = 48;

  bit finished = 0;

  // Nothing is printed after the verdict, so that it stays the last line.
  function automatic void fail(string message);
    error_count++;
    if (!finished) $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  // Each texture unit, each L2 channel and the test thread draw from a stream of their own, so
  // that the order in which a simulator runs processes of one edge does not change the stimulus.
  localparam int STREAM_TEST = 0;
  localparam int STREAM_UNIT = 1;
  localparam int STREAM_CHANNEL = 9;
  localparam int STREAMS = 13;

  bit [63:0] random_state[STREAMS] = '{default: 64'h2545_F491_4F6C_DD1D};

  function automatic void seed_random(int unsigned seed);
    for (int stream = 0; stream < STREAMS; stream++) begin
      random_state[stream] = mix64({seed, 32'(stream)}) | 64'd1;
    end
  endfunction

  function automatic int unsigned random_below(int unsigned limit, int stream = STREAM_TEST);
    bit [63:0] state;
    state = random_state[stream];
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    random_state[stream] = state;
    return limit == 0 ? 0 : int'(state[62:31] % limit);
  endfunction

  // REQUEST RECORD
  class bench_request;
    int unit;
    request_t fields;
    int not_before;
    longint accept_cycle;
    bit [31:0] descriptor_choices[$];
    bit expect_fast;
    bit answered;
    bit [63:0] response;
    longint response_cycle;
  endclass

  bench_request issue_queue[SLICES][$];
  bench_request pending[SLICES][$];
  bit presenting[SLICES] = '{default: 0};
  bit [19:0] next_tag[SLICES] = '{default: 0};
  int response_ready_percent[SLICES] = '{100, 100, 100, 100, 100, 100, 100, 100};
  int response_ready_every[SLICES] = '{default: 1};  // at most one cycle of tex_rsp_ready in this many
  bit reset_probe = 0;
  longint ready_low_cycle[SLICES] = '{default: 0};
  longint accepted_count[SLICES] = '{default: 0};
  longint response_count[SLICES] = '{default: 0};
  longint fast_checked = 0;
  int fast_latency_worst = 0;
  longint first_accept_after_reset[SLICES] = '{default: -1};

  // CACHE RESIDENCY
  // A hit is expected only where the bench knows the entry is cached: the set has held at most
  // four distinct keys since the last invalidate-all, and no invalidate covered the key since.
  bit [23:0] page_resident[SLICES][bit [31:0]];
  bit sector_resident[SLICES][bit [26:0]];
  bit page_set_members[SLICES][64][bit [31:0]];
  bit sector_set_members[SLICES][64][bit [26:0]];

  // L2 REQUEST RECORD
  bit entry_live[SLICES][64] = '{default: '{default: 0}};
  int key_live_count[SLICES][bit [38:0]];
  longint key_live_bound[SLICES][bit [38:0]];
  bit [31:0] known_frames[SLICES][bit [23:0]];
  bit requested_pages[SLICES][bit [31:0]];
  bit requested_sectors[SLICES][bit [34:0]];
  longint l2_requests[CHANNELS] = '{default: 0};
  longint l2_requests_by_slice[SLICES][2] = '{default: '{default: 0}};
  longint l2_beats[CHANNELS] = '{default: 0};
  longint l2_key_requests[SLICES][bit [38:0]];
  longint l2_fill_start[CHANNELS] = '{default: -1};
  longint l2_key_fill_end[SLICES][bit [38:0]];
  int l2_buffered[CHANNELS] = '{default: 0};

  // L2 CONTROL
  bit l2_hold[CHANNELS] = '{default: 0};
  bit l2_withhold[CHANNELS] = '{default: 0};
  int l2_latency_min = 4;
  int l2_latency_max = 4;
  bit l2_random_order = 0;
  bit l2_trace = 0;
  int l2_take_percent = 100;
  bit l2_release[bit [41:0]];
  int l2_pending[CHANNELS] = '{default: 0};
  int l2_credits[CHANNELS] = '{8, 8, 8, 8};

  // REGISTER FILE PROBE
  // The make bench binds a probe into the core side of the register port, which fills these. The register port
  // driver keeps the reply fields.
  bit register_probe_bound = 0;
  longint register_starts = 0;
  realtime register_data_change_time = -1.0;
  realtime register_acknowledge_time = -1.0;
  realtime register_core_period = 0.0;
  realtime register_reply_time = -1.0;
  bit register_replied = 0;              // reg_ack has risen and reg_req has not risen again since
  bit [7:0] register_reply_address = 8'd0;

  // REQUEST ISSUE
  function automatic bench_request make_request(int unit, bit [47:0] va, int format, bit [11:0] tile_x,
                                                bit [11:0] tile_y);
    bench_request request;
    request = new();
    request.unit = unit;
    request.fields.va = va;
    request.fields.format = format[3:0];
    request.fields.tile_x = tile_x;
    request.fields.tile_y = tile_y;
    request.fields.tag = next_tag[unit];
    next_tag[unit] = next_tag[unit] + 20'd1;
    request.not_before = 0;
    return request;
  endfunction

  function automatic void push_request(int unit, bit [47:0] va, int format, bit [11:0] tile_x = 12'd0,
                                       bit [11:0] tile_y = 12'd0, int not_before = 0);
    bench_request request;
    request = make_request(unit, va, format, tile_x, tile_y);
    request.not_before = not_before;
    issue_queue[unit].push_back(request);
  endfunction

  // The byte offset inside the tile changes with the tile number, so every low address bit that a stored request
  // carries shows in its physical address.
  function automatic bit [47:0] address_of(bit [31:0] page, int sector, int tile);
    bit [2:0] sector_bits;
    bit [4:0] tile_bits;
    bit [7:0] offset;
    sector_bits = sector[2:0];
    tile_bits = tile[4:0];
    offset = 8'h40 ^ 8'(tile * 23);
    return {page, sector_bits, tile_bits, offset};
  endfunction

  // ACCEPTANCE
  function automatic bit all_pending_fast(int unit);
    for (int i = 0; i < pending[unit].size(); i++) begin
      if (!pending[unit][i].expect_fast) return 0;
    end
    return 1;
  endfunction

  function automatic void add_page_member(int unit, bit [31:0] page);
    page_set_members[unit][page[5:0]][page] = 1;
  endfunction

  function automatic void add_sector_member(int unit, bit [26:0] key);
    sector_set_members[unit][key[5:0]][key] = 1;
  endfunction

  function automatic bit page_known(int unit, bit [31:0] page);
    return page_resident[unit].exists(page) && page_set_members[unit][page[5:0]].num() <= 4;
  endfunction

  function automatic bit sector_known(int unit, bit [26:0] key);
    return sector_resident[unit].exists(key) && sector_set_members[unit][key[5:0]].num() <= 4;
  endfunction

  function automatic void request_accepted(int unit, bench_request request);
    bit inside_any;
    bit inside_all;
    bit compressed_any;
    bit modes_agree;
    bit [31:0] page;
    bit [31:0] chosen;
    request.accept_cycle = cycle;
    request.descriptor_choices = descriptor_choices(int'(request.fields.format));
    chosen = request.descriptor_choices[0];
    inside_any = 0;
    inside_all = 1;
    compressed_any = 0;
    modes_agree = 1;
    foreach (request.descriptor_choices[i]) begin
      bit in_extent;
      in_extent = inside_extent(request.descriptor_choices[i], request.fields);
      inside_any |= in_extent;
      inside_all &= in_extent;
      compressed_any |= descriptor_mode(request.descriptor_choices[i]) != 0;
      modes_agree &= descriptor_mode(request.descriptor_choices[i]) == descriptor_mode(chosen);
    end
    page = page_of(request.fields.va);
    if (inside_any) begin
      requested_pages[unit][page] = 1;
      add_page_member(unit, page);
      if (compressed_any) requested_sectors[unit][{page, request.fields.va[15:13]}] = 1;
    end
    request.expect_fast = 0;
    if ((inside_all || !inside_any) && modes_agree && all_pending_fast(unit)) begin
      if (!inside_any) begin
        request.expect_fast = 1;
      end else if (page_known(unit, page)) begin
        if (descriptor_mode(chosen) == 0) begin
          request.expect_fast = 1;
        end else begin
          request.expect_fast = sector_known(unit, sector_key(page_resident[unit][page], request.fields.va));
        end
      end
    end
    if (first_accept_after_reset[unit] < 0) first_accept_after_reset[unit] = cycle;
    accepted_count[unit]++;
    pending[unit].push_back(request);
  endfunction

  // RESPONSE CHECK
  // Once an invalidate has completed, no response taken from then on may carry the value it removed, whenever its
  // request was accepted. A completion seen at the same edge as a response may be recorded after it, so the
  // responses of that edge are checked again when the completion is recorded.
  bench_request responses_this_cycle[$];
  longint responses_cycle = -1;

  function automatic void check_after_completion(bench_request request);
    response_t response;
    response = response_t'(request.response);
    if (!response_allowed(request.fields, request.descriptor_choices, request.response_cycle, response.pa, response.size)) begin
      response_t newest;
      newest = newest_response(request.fields, request.descriptor_choices[0]);
      fail($sformatf("unit %0d tag %05h va %012h accepted at %0d, taken at %0d after an invalidate completed: pa %010h size %0d is the old value, newest expected pa %010h size %0d",
                     request.unit, request.fields.tag, request.fields.va, request.accept_cycle, request.response_cycle,
                     response.pa, response.size, newest.pa, newest.size));
    end
  endfunction

  function automatic bit all_compressed(bench_request request);
    foreach (request.descriptor_choices[i]) begin
      if (descriptor_mode(request.descriptor_choices[i]) == 0) return 0;
    end
    return 1;
  endfunction

  function automatic void response_seen(int unit, bit [63:0] data);
    response_t response;
    bench_request request;
    bit [31:0] page;
    int latency;
    bit trusted;
    response = response_t'(data);
    if (pending[unit].size() == 0) begin
      fail($sformatf("unit %0d: response with tag %05h and no request outstanding", unit, response.tag));
      return;
    end
    request = pending[unit].pop_front();
    request.answered = 1;
    request.response = data;
    request.response_cycle = cycle;
    response_count[unit]++;
    if (response.tag != request.fields.tag) begin
      fail($sformatf("unit %0d: response tag %05h, expected %05h (order lost)", unit, response.tag, request.fields.tag));
      return;
    end
    if (!response_allowed(request.fields, request.descriptor_choices, request.accept_cycle, response.pa,
                          response.size)) begin
      response_t newest;
      newest = newest_response(request.fields, request.descriptor_choices[0]);
      fail($sformatf("unit %0d tag %05h va %012h format %0d tile (%0d,%0d) accepted at %0d: pa %010h size %0d, newest expected pa %010h size %0d",
                     unit, request.fields.tag, request.fields.va, request.fields.format, request.fields.tile_x,
                     request.fields.tile_y, request.accept_cycle, response.pa, response.size, newest.pa, newest.size));
    end else begin
      check_after_completion(request);
    end
    if (responses_cycle != cycle) responses_this_cycle.delete();
    responses_cycle = cycle;
    responses_this_cycle.push_back(request);
    latency = int'(cycle - request.accept_cycle);
    if (request.expect_fast && ready_low_cycle[unit] < request.accept_cycle
        && !invalidated_since(INVALIDATE_ALL, 32'd0, request.accept_cycle - 1)) begin
      fast_checked++;
      if (latency > fast_latency_worst) fast_latency_worst = latency;
      if (latency > HIT_LATENCY_LIMIT) begin
        fail($sformatf("unit %0d tag %05h: hit answered after %0d cycles, limit %0d", unit, request.fields.tag, latency,
                       HIT_LATENCY_LIMIT));
      end
    end
    page = page_of(request.fields.va);
    if (response.pa == 40'd0 && response.size == 4'd0) return;

    // A fill that an open invalidate kept out of the cache still takes a place in its set
    trusted = !invalidate_open_at(request.accept_cycle);
    if (trusted && !invalidated_since(INVALIDATE_PAGE, page, request.accept_cycle)) begin
      page_resident[unit][page] = response.pa[39:16];
    end
    if (!all_uncompressed(request)) begin
      bit [26:0] key;
      key = response.pa[39:13];
      add_sector_member(unit, key);
      if (trusted && all_compressed(request) && !invalidated_since(INVALIDATE_SECTOR, {5'd0, key}, request.accept_cycle)) begin
        sector_resident[unit][key] = 1;
      end
    end
  endfunction

  function automatic bit all_uncompressed(bench_request request);
    foreach (request.descriptor_choices[i]) begin
      if (descriptor_mode(request.descriptor_choices[i]) != 0) return 0;
    end
    return 1;
  endfunction

  // INVALIDATES
  function automatic void invalidate_seen(int kind, bit [31:0] address);
    invalidate_accepted(kind, address, cycle);
    for (int unit = 0; unit < SLICES; unit++) begin
      if (kind == INVALIDATE_PAGE) begin
        page_resident[unit].delete(address);
      end else if (kind == INVALIDATE_SECTOR) begin
        sector_resident[unit].delete(address[26:0]);
      end else begin
        page_resident[unit].delete();
        sector_resident[unit].delete();
        for (int set = 0; set < 64; set++) begin
          page_set_members[unit][set].delete();
          sector_set_members[unit][set].delete();
        end
      end
    end
  endfunction

  function automatic void invalidate_finished(longint at);
    invalidate_completed(at);
    if (responses_cycle != at) return;
    foreach (responses_this_cycle[i]) begin
      response_t response;
      response = response_t'(responses_this_cycle[i].response);
      if (response_allowed(responses_this_cycle[i].fields, responses_this_cycle[i].descriptor_choices,
                           responses_this_cycle[i].accept_cycle, response.pa, response.size)) begin
        check_after_completion(responses_this_cycle[i]);
      end
    end
  endfunction

  // L2 REQUESTS AND FILLS
  function automatic longint oldest_pending(int unit);
    if (pending[unit].size() == 0) return cycle;
    return pending[unit][0].accept_cycle;
  endfunction

  function automatic void l2_request_seen(int channel, bit [47:0] word);
    bit kind;
    int unit;
    int entry;
    bit [37:0] address;
    bit [38:0] key;
    kind = word[47];
    unit = int'(word[46:44]);
    entry = int'(word[43:38]);
    address = word[37:0];
    key = {kind, address};
    l2_requests[channel]++;
    if (l2_trace) $display("cycle %0d L2 channel %0d request %012h", cycle, channel, word);
    l2_requests_by_slice[unit][kind]++;
    l2_key_requests[unit][key] = l2_key_requests[unit].exists(key) ? l2_key_requests[unit][key] + 1 : 1;
    if (entry >= miss_entries) begin
      fail($sformatf("L2 channel %0d: request %012h names entry %0d of %0d", channel, word, entry, miss_entries));
    end
    if (int'(address[1:0]) != channel) begin
      fail($sformatf("L2 channel %0d: request %012h belongs to channel %0d", channel, word, address[1:0]));
    end
    if (kind == 0) begin
      if (address[37:32] != 6'd0) fail($sformatf("L2 channel %0d: translation request %012h has address bits set above 31", channel, word));
      if (!requested_pages[unit].exists(address[31:0])) begin
        fail($sformatf("L2 channel %0d: translation request %012h for a page that slice %0d never looked up", channel, word, unit));
      end
    end else begin
      if (address[37:27] != 11'd0) fail($sformatf("L2 channel %0d: metadata request %012h has address bits set above 26", channel, word));
      if (!known_frames[unit].exists(address[26:3])) begin
        fail($sformatf("L2 channel %0d: metadata request %012h for a frame that slice %0d was never sent", channel, word, unit));
      end else if (!requested_sectors[unit].exists({known_frames[unit][address[26:3]], address[2:0]})) begin
        fail($sformatf("L2 channel %0d: metadata request %012h for a sector that slice %0d never looked up", channel, word, unit));
      end
    end
    if (entry < 64) begin
      if (entry_live[unit][entry]) begin
        fail($sformatf("L2 channel %0d: request %012h reuses entry %0d of slice %0d before its fill", channel, word, entry, unit));
      end
      entry_live[unit][entry] = 1;
    end
    if (key_live_count[unit].exists(key) && key_live_count[unit][key] > 0) begin
      if (!invalidated_since(kind ? INVALIDATE_SECTOR : INVALIDATE_PAGE, {address[31:0]}, key_live_bound[unit][key])) begin
        fail($sformatf("L2 channel %0d: second live request %012h from slice %0d for one key", channel, word, unit));
      end
      key_live_count[unit][key] = key_live_count[unit][key] + 1;
    end else begin
      key_live_count[unit][key] = 1;
    end
    key_live_bound[unit][key] = oldest_pending(unit);
  endfunction

  function automatic longint key_requests(int unit, int kind, bit [37:0] address);
    bit [38:0] key;
    key = {kind[0], address};
    return l2_key_requests[unit].exists(key) ? l2_key_requests[unit][key] : 0;
  endfunction

  function automatic void l2_fill_sent(bit [47:0] word, bit [63:0] first_beat);
    int unit;
    int entry;
    bit [38:0] key;
    unit = int'(word[46:44]);
    entry = int'(word[43:38]);
    key = {word[47], word[37:0]};
    if (entry < 64) entry_live[unit][entry] = 0;
    l2_key_fill_end[unit][key] = cycle;
    if (key_live_count[unit].exists(key)) begin
      key_live_count[unit][key] = key_live_count[unit][key] - 1;
      if (key_live_count[unit][key] <= 0) key_live_count[unit].delete(key);
    end
    if (word[47] == 0) known_frames[unit][first_beat[23:0]] = word[31:0];
  endfunction

  // RESET
  // Texture units and L2 channel ends share the core reset and drop what they have in flight.
  function automatic void core_reset_seen();
    for (int unit = 0; unit < SLICES; unit++) begin
      pending[unit].delete();
      page_resident[unit].delete();
      sector_resident[unit].delete();
      known_frames[unit].delete();
      requested_pages[unit].delete();
      requested_sectors[unit].delete();
      key_live_count[unit].delete();
      key_live_bound[unit].delete();
      for (int set = 0; set < 64; set++) begin
        page_set_members[unit][set].delete();
        sector_set_members[unit][set].delete();
        entry_live[unit][set] = 0;
      end
      first_accept_after_reset[unit] = -1;
    end
  endfunction

  function automatic int outstanding();
    int total;
    total = 0;
    for (int unit = 0; unit < SLICES; unit++) begin
      total += pending[unit].size() + issue_queue[unit].size() + int'(presenting[unit]);
    end
    return total;
  endfunction

endpackage
