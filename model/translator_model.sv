// Reference model of the translator's descriptors, L2 memory and expected responses.
package translator_model;

  // FIXED VALUES
  localparam int SLICES = 8;
  localparam int CHANNELS = 4;
  localparam int FORMATS = 16;
  localparam int HIT_LATENCY_LIMIT = 11;
  localparam bit [31:0] ID_VALUE = 32'h4154_4C42;
  localparam bit [31:0] DESCRIPTOR_RESET = 32'h01FF_FFFF;
  localparam bit [31:0] DESCRIPTOR_MASK = 32'h03FF_FFFF;
  localparam bit [7:0] ADDRESS_ID = 8'h10;
  localparam bit [7:0] ADDRESS_PARAM = 8'h11;
  localparam bit [7:0] ADDRESS_COUNT = 8'h20;
  localparam int KIND_TRANSLATION = 0;
  localparam int KIND_METADATA = 1;
  localparam int INVALIDATE_PAGE = 0;
  localparam int INVALIDATE_SECTOR = 1;
  localparam int INVALIDATE_ALL = 2;

  typedef struct packed {
    bit [19:0] tag;
    bit [3:0] format;
    bit [11:0] tile_y;
    bit [11:0] tile_x;
    bit [47:0] va;
  } request_t;

  typedef struct packed {
    bit [19:0] tag;
    bit [3:0] size;
    bit [39:0] pa;
  } response_t;

  // FIELD HELPERS
  function automatic bit [31:0] page_of(bit [47:0] va);
    return va[47:16];
  endfunction

  function automatic bit [26:0] sector_key(bit [23:0] frame, bit [47:0] va);
    return {frame, va[15:13]};
  endfunction

  function automatic int translation_channel(bit [31:0] page);
    return int'(page[1:0]);
  endfunction

  function automatic int metadata_channel(bit [26:0] key);
    return int'(key[1:0]);
  endfunction

  function automatic bit [11:0] descriptor_last_x(bit [31:0] descriptor);
    return descriptor[11:0];
  endfunction

  function automatic bit [11:0] descriptor_last_y(bit [31:0] descriptor);
    return descriptor[23:12];
  endfunction

  function automatic int descriptor_mode(bit [31:0] descriptor);
    return int'(descriptor[25:24]);
  endfunction

  function automatic bit [31:0] make_descriptor(int mode, bit [11:0] last_x, bit [11:0] last_y);
    bit [1:0] mode_bits;
    mode_bits = mode[1:0];
    return {6'd0, mode_bits, last_y, last_x};
  endfunction

  function automatic bit inside_extent(bit [31:0] descriptor, request_t request);
    return request.tile_x <= descriptor_last_x(descriptor) && request.tile_y <= descriptor_last_y(descriptor);
  endfunction

  function automatic int size_from_code(int mode, bit [3:0] code);
    case (mode)
      0: return 8;
      1: return code > 4'd8 ? 8 : int'(code);
      2: return (int'(code) + 1) >> 1;
      default: return code == 4'd15 ? 0 : 8;
    endcase
  endfunction

  // MEMORY CONTENTS
  // The L2's page table and metadata are pure functions of the address and a generation that
  // the test bumps, so a fill after an invalidate carries a value that differs from the old one.
  function automatic bit [63:0] mix64(bit [63:0] value);
    bit [63:0] z;
    z = value + 64'h9E37_79B9_7F4A_7C15;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

  function automatic bit [23:0] page_frame(bit [31:0] page, int unsigned generation);
    bit [63:0] hash;
    hash = mix64({generation[15:0], 16'h5046, page});
    return hash[23:0];
  endfunction

  function automatic bit [127:0] sector_codes(bit [26:0] key, int unsigned generation);
    bit [63:0] low;
    bit [63:0] high;
    low = mix64({generation[15:0], 5'd0, 16'h4D30, key[26:0]});
    high = mix64({generation[15:0], 5'd1, 16'h4D31, key[26:0]});
    return {high, low};
  endfunction

  function automatic bit [3:0] code_of(bit [127:0] codes, bit [39:0] pa);
    return codes[4 * pa[12:8] +: 4];
  endfunction

  // GENERATIONS
  int unsigned page_generation_table[bit [31:0]];
  int unsigned sector_generation_table[bit [26:0]];

  function automatic int unsigned page_generation(bit [31:0] page);
    return page_generation_table.exists(page) ? page_generation_table[page] : 0;
  endfunction

  function automatic int unsigned sector_generation(bit [26:0] key);
    return sector_generation_table.exists(key) ? sector_generation_table[key] : 0;
  endfunction

  function automatic void bump_page(bit [31:0] page);
    page_generation_table[page] = page_generation(page) + 1;
  endfunction

  function automatic void bump_sector(bit [26:0] key);
    sector_generation_table[key] = sector_generation(key) + 1;
  endfunction

  // INVALIDATE HISTORY
  // A request accepted in or after the cycle in which inv_ready is seen high again must not see a
  // generation older than the one in force when the invalidate was accepted. A core reset counts
  // as an invalidate-all that completes at once.
  class invalidate_record;
    int kind;
    bit [31:0] address;
    longint accept_cycle;
    longint complete_cycle;
    int unsigned generation;
    int unsigned page_snapshot[bit [31:0]];
    int unsigned sector_snapshot[bit [26:0]];
  endclass

  invalidate_record invalidate_history[$];

  function automatic void invalidate_accepted(int kind, bit [31:0] address, longint cycle);
    invalidate_record record;
    record = new();
    record.kind = kind >= INVALIDATE_ALL ? INVALIDATE_ALL : kind;
    record.address = address;
    record.accept_cycle = cycle;
    record.complete_cycle = -1;
    if (record.kind == INVALIDATE_PAGE) begin
      record.generation = page_generation(address);
    end else if (record.kind == INVALIDATE_SECTOR) begin
      record.generation = sector_generation(address[26:0]);
    end else begin
      record.page_snapshot = page_generation_table;
      record.sector_snapshot = sector_generation_table;
    end
    invalidate_history.push_back(record);
  endfunction

  function automatic void invalidate_completed(longint cycle);
    foreach (invalidate_history[i]) begin
      if (invalidate_history[i].complete_cycle < 0) begin
        invalidate_history[i].complete_cycle = cycle;
      end
    end
  endfunction

  function automatic void reset_applied(longint cycle);
    invalidate_accepted(INVALIDATE_ALL, 32'd0, cycle);
    invalidate_history[$].complete_cycle = cycle;
  endfunction

  function automatic int unsigned page_floor(bit [31:0] page, longint accept_cycle);
    int unsigned floor;
    floor = 0;
    foreach (invalidate_history[i]) begin
      invalidate_record record;
      record = invalidate_history[i];
      if (record.complete_cycle < 0 || record.complete_cycle > accept_cycle) continue;
      if (record.kind == INVALIDATE_PAGE && record.address == page && record.generation > floor) begin
        floor = record.generation;
      end
      if (record.kind == INVALIDATE_ALL && record.page_snapshot.exists(page) && record.page_snapshot[page] > floor) begin
        floor = record.page_snapshot[page];
      end
    end
    return floor;
  endfunction

  function automatic int unsigned sector_floor(bit [26:0] key, longint accept_cycle);
    int unsigned floor;
    floor = 0;
    foreach (invalidate_history[i]) begin
      invalidate_record record;
      record = invalidate_history[i];
      if (record.complete_cycle < 0 || record.complete_cycle > accept_cycle) continue;
      if (record.kind == INVALIDATE_SECTOR && record.address[26:0] == key && record.generation > floor) begin
        floor = record.generation;
      end
      if (record.kind == INVALIDATE_ALL && record.sector_snapshot.exists(key) && record.sector_snapshot[key] > floor) begin
        floor = record.sector_snapshot[key];
      end
    end
    return floor;
  endfunction

  // True when an invalidate that covers this translation or sector was accepted at or after the
  // cycle given. The kind INVALIDATE_ALL asks for an invalidate of any kind.
  function automatic bit invalidated_since(int kind, bit [31:0] address, longint cycle);
    foreach (invalidate_history[i]) begin
      invalidate_record record;
      record = invalidate_history[i];
      if (record.accept_cycle < cycle) continue;
      if (record.kind == INVALIDATE_ALL || kind == INVALIDATE_ALL) return 1;
      if (record.kind == kind && record.address == address) return 1;
    end
    return 0;
  endfunction

  // True when an invalidate was accepted at or before the cycle given and had not yet completed. A fill for a
  // request accepted then may be kept out of the cache by it.
  function automatic bit invalidate_open_at(longint cycle);
    foreach (invalidate_history[i]) begin
      invalidate_record record;
      record = invalidate_history[i];
      if (record.accept_cycle <= cycle && (record.complete_cycle < 0 || record.complete_cycle >= cycle)) return 1;
    end
    return 0;
  endfunction

  // DESCRIPTORS
  // While a descriptor write is in its handshake, a request of that format may use the value
  // before it or the value written. A write cut short by a register reset stays undecided until
  // the next completed write of that format.
  bit [31:0] descriptor[FORMATS];
  bit [31:0] descriptor_alternatives[FORMATS][$];
  bit descriptor_changing[FORMATS];

  function automatic void reset_descriptors();
    for (int format = 0; format < FORMATS; format++) begin
      descriptor_alternatives[format].delete();
      if (descriptor_changing[format]) begin
        descriptor_alternatives[format].push_back(DESCRIPTOR_RESET);
      end else begin
        descriptor[format] = DESCRIPTOR_RESET;
      end
    end
  endfunction

  function automatic void descriptor_write_started(int format, bit [31:0] value);
    descriptor_alternatives[format].push_back(descriptor[format]);
    descriptor[format] = value & DESCRIPTOR_MASK;
    descriptor_changing[format] = 1;
  endfunction

  function automatic void descriptor_write_completed(int format);
    descriptor_changing[format] = 0;
    descriptor_alternatives[format].delete();
  endfunction

  typedef bit [31:0] descriptor_list_t[$];

  function automatic descriptor_list_t descriptor_choices(int format);
    descriptor_list_t choices;
    choices.push_back(descriptor[format]);
    for (int i = 0; i < descriptor_alternatives[format].size(); i++) choices.push_back(descriptor_alternatives[format][i]);
    return choices;
  endfunction

  // EXPECTED RESPONSE
  // Each candidate is one descriptor in force at acceptance and one page and sector generation
  // between the floor at acceptance and the generation current at the response.
  function automatic bit response_allowed(request_t request, bit [31:0] choices[$], longint accept_cycle,
                                          bit [39:0] pa, bit [3:0] size);
    bit [31:0] page;
    page = page_of(request.va);
    foreach (choices[c]) begin
      bit [31:0] chosen;
      chosen = choices[c];
      if (!inside_extent(chosen, request)) begin
        if (pa == 40'd0 && size == 4'd0) return 1;
        continue;
      end
      for (int unsigned page_generation_value = page_floor(page, accept_cycle);
           page_generation_value <= page_generation(page); page_generation_value++) begin
        bit [23:0] frame;
        bit [26:0] key;
        frame = page_frame(page, page_generation_value);
        if (pa != {frame, request.va[15:0]}) continue;
        if (descriptor_mode(chosen) == 0) begin
          if (size == 4'd8) return 1;
          continue;
        end
        key = sector_key(frame, request.va);
        for (int unsigned sector_generation_value = sector_floor(key, accept_cycle);
             sector_generation_value <= sector_generation(key); sector_generation_value++) begin
          bit [3:0] code;
          code = code_of(sector_codes(key, sector_generation_value), pa);
          if (int'(size) == size_from_code(descriptor_mode(chosen), code)) return 1;
        end
      end
    end
    return 0;
  endfunction

  // Newest expected response, for messages.
  function automatic response_t newest_response(request_t request, bit [31:0] chosen);
    response_t response;
    bit [23:0] frame;
    bit [26:0] key;
    response.tag = request.tag;
    if (!inside_extent(chosen, request)) begin
      response.pa = 40'd0;
      response.size = 4'd0;
      return response;
    end
    frame = page_frame(page_of(request.va), page_generation(page_of(request.va)));
    response.pa = {frame, request.va[15:0]};
    key = sector_key(frame, request.va);
    response.size = 4'(size_from_code(descriptor_mode(chosen), code_of(sector_codes(key, sector_generation(key)), response.pa)));
    return response;
  endfunction

  function automatic void reset_model();
    page_generation_table.delete();
    sector_generation_table.delete();
    invalidate_history.delete();
    for (int format = 0; format < FORMATS; format++) begin
      descriptor_changing[format] = 0;
    end
    reset_descriptors();
  endfunction

endpackage
