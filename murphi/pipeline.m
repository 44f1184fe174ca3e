-- SIZES
const
  SLOTS    : 3;
  ENTRIES  : 3;
  WAITERS  : 2;
  RESERVED : 1;   -- free entries that only a replayed waiter may take
  FAULT    : 0;   -- 1 fill writes row, tag and valid together with no second look-up, 2 M2 holds a new miss,
                  -- 3 the install keeps the tag read of the request entering the compare, 4 completion does not wait
                  -- for the responses of its waiters to be written

type
  Slot        : 0..SLOTS-1;
  SlotCount   : 0..SLOTS;
  Entry       : scalarset(ENTRIES);
  Way         : 0..1;
  Page        : 0..1;
  Offset      : 0..1;
  Key         : 0..2;   -- page number or sector number
  WaiterIndex : 0..WAITERS-1;
  WaiterCount : 0..WAITERS;
  Kind        : enum { TRANSLATION, METADATA };
  Tags        : array [Way] of Key;

  RequestState : enum { IDLE, IN_PIPE, WAITER, DONE };
  Request : record
    state   : RequestState;
    page    : Page;
    offset  : Offset;
    written : boolean;   -- address and tag are in the return slot
  end;

  EntryState : enum { UNUSED, PENDING, FILLING, COMPLETING, REPLAYING };
  MissEntry : record
    state     : EntryState;
    kind      : Kind;
    key       : Key;
    overflow  : boolean;
    primary   : Entry;
    count     : WaiterCount;
    waiter    : array [WaiterIndex] of Slot;
    replaying : boolean;   -- its first waiter is in the pipeline
  end;

  Stage : record
    valid      : boolean;
    slot       : Slot;
    translated : boolean;
    stale      : boolean;  -- its set was written after its read
    replayed   : boolean;
    partial    : boolean;  -- a metadata waiter on its way to R1
    owner      : Entry;
    tags       : Tags;     -- read data for T2 or M2
    way        : Way;      -- hit way for S1
    row        : Key;      -- sector row read for S2
  end;

  FillPhase : enum { FILL_IDLE, WRITE_ROW, WRITE_TAG, COMPLETE };

var
  request           : array [Slot] of Request;
  head              : Slot;
  occupied          : SlotCount;

  translation_tag   : Tags;
  translation_valid : array [Way] of boolean;
  metadata_tag      : Tags;
  metadata_valid    : array [Way] of boolean;
  sector_row        : Tags;
  victim_pointer    : Way;

  entries           : array [Entry] of MissEntry;

  t1, t2, m1, m2, s1, s2 : Stage;

  fill_phase        : FillPhase;
  fill_entry        : Entry;
  fill_way          : Way;
  last_miss         : boolean;   -- within a cycle, the request that acted at M2 missed in the tags
  last_sector       : Key;
  m2_entered        : boolean;   -- within a cycle, M2 took a new request

-- ADDRESSES
function sector_of(i : Slot) : Key;
begin
  return 2 * request[i].page + request[i].offset;
end;

-- TABLE HELPERS
function free_entries() : 0..ENTRIES;
var n : 0..ENTRIES;
begin
  n := 0;
  for e : Entry do
    if entries[e].state = UNUSED then
      n := n + 1;
    end;
  end;
  return n;
end;

function takes_waiters(e : Entry; kind : Kind; key : Key) : boolean;
begin
  return (entries[e].state = PENDING | entries[e].state = FILLING)
         & entries[e].kind = kind & entries[e].key = key;
end;

procedure clear_entry(e : Entry);
begin
  undefine entries[e];
  entries[e].state := UNUSED;
end;

procedure clear_stage(var s : Stage);
begin
  undefine s;
  s.valid := false;
end;

procedure complete(i : Slot; code : Key);
begin
  if request[i].state = DONE | request[i].state = IDLE then
    error "completion for a slot that expects none";
  end;
  assert code = sector_of(i) "response carries another sector's code";
  if !request[i].written then
    error "completion before the response was written";
  end;
  request[i].state := DONE;
  undefine request[i].page;
  undefine request[i].offset;
end;

procedure add_waiter(e : Entry; i : Slot);
begin
  assert entries[e].count < WAITERS "waiter row overrun";
  entries[e].waiter[entries[e].count] := i;
  entries[e].count := entries[e].count + 1;
  request[i].state := WAITER;
end;

procedure remove_first_waiter(e : Entry);
begin
  for w : WaiterIndex do
    if w < entries[e].count - 1 then
      entries[e].waiter[w] := entries[e].waiter[w + 1];
    end;
  end;
  entries[e].count := entries[e].count - 1;
  undefine entries[e].waiter[entries[e].count];
end;

-- MISS-TABLE ACTION
-- The match is taken from the entries as they stand, which is what forwarding of allocations and
-- clearing of matches on a free give the request at M2.
procedure attach(i : Slot; kind : Kind; key : Key; chained : boolean; var done : boolean);
var matched : boolean;
var first : Entry;
begin
  done := false;
  matched := false;
  for e : Entry do
    if takes_waiters(e, kind, key) then
      if !entries[e].overflow then
        matched := true;
        first := e;
      end;
      if !done & entries[e].count < WAITERS then
        add_waiter(e, i);
        done := true;
      end;
    end;
  end;
  if done | free_entries() <= (chained ? 0 : RESERVED) then
    return;
  end;

  for e : Entry do
    if !done & entries[e].state = UNUSED then
      entries[e].state := PENDING;
      entries[e].kind := kind;
      entries[e].key := key;
      entries[e].overflow := matched;
      if matched then
        entries[e].primary := first;
      end;
      entries[e].count := 0;
      entries[e].replaying := false;
      add_waiter(e, i);
      done := true;
    end;
  end;
end;

function translation_hit(page : Page; tags : Tags) : boolean;
begin
  return exists w : Way do translation_valid[w] & !isundefined(tags[w]) & tags[w] = page end;
end;

-- M2 either moves the request on, makes it a waiter, or holds it. A replayed waiter that finds
-- no free entry leaves the pipeline and stays in its row.
procedure stage_m2(var wrote : boolean; var hold : boolean);
var i : Slot;
var done : boolean;
var hit : boolean;
var way : Way;
begin
  wrote := false;
  hold := false;
  if !m2.valid then
    return;
  end;
  i := m2.slot;

  if m2.stale then
    if !m2.translated & translation_hit(request[i].page, translation_tag) then
      m2.translated := true;
    end;
    m2.tags := metadata_tag;
    m2.stale := false;
    hold := true;
    return;
  end;

  if !m2.translated then
    attach(i, TRANSLATION, request[i].page, false, done);
    if done then
      wrote := true;
      clear_stage(m2);
    else
      hold := true;
    end;
    return;
  end;

  hit := false;
  for w : Way do
    if metadata_valid[w] & !isundefined(m2.tags[w]) & m2.tags[w] = sector_of(i) then
      hit := true;
      way := w;
    end;
  end;

  last_miss := !hit;
  last_sector := sector_of(i);
  if hit then
    done := true;
  else
    attach(i, METADATA, sector_of(i), m2.replayed, done);
    wrote := done;
  end;

  if m2.replayed then
    entries[m2.owner].replaying := false;
    if done then
      remove_first_waiter(m2.owner);
      if entries[m2.owner].count = 0 then
        clear_entry(m2.owner);
      end;
    else
      request[i].state := WAITER;
    end;
  end;

  if hit then
    s1.valid := true;
    s1.slot := i;
    s1.way := way;
    s1.partial := false;
    clear_stage(m2);
  elsif done then
    -- a metadata waiter writes its address and tag at R1, and completion adds the size
    s1.valid := true;
    s1.slot := i;
    s1.partial := true;
    undefine s1.way;
    clear_stage(m2);
  elsif m2.replayed then
    clear_stage(m2);
  elsif FAULT = 2 then
    hold := true;
  else
    -- A new miss with no free entry leaves M2 and retries from T1, so that it never blocks a
    -- replayed waiter behind it.
    request[i].state := WAITER;
    clear_stage(m2);
  end;
end;

-- FILL ENGINE
procedure mark_metadata_readers();
begin
  if m2.valid & m2.translated then
    m2.stale := true;
  end;
end;

-- A tag read or write of the fill takes the port from the request entering the compare. That
-- request keeps its old read, as a known miss, when the request ahead of it missed on the same
-- sector, unless the port writes that very sector.
procedure mark_readers_of_port(writing : boolean; key : Key);
begin
  if m2_entered & m2.valid & m2.translated & last_miss & last_sector = sector_of(m2.slot)
     & (!writing | sector_of(m2.slot) != key) then
    return;
  end;
  if FAULT = 3 & writing then
    return;
  end;
  mark_metadata_readers();
end;

function waiter_on_way(e : Entry) : boolean;
begin
  return (s1.valid & s1.partial & request[s1.slot].state = WAITER
          & exists w : WaiterIndex do w < entries[e].count & entries[e].waiter[w] = s1.slot end)
       | (s2.valid & s2.partial & request[s2.slot].state = WAITER
          & exists w : WaiterIndex do w < entries[e].count & entries[e].waiter[w] = s2.slot end);
end;

procedure mark_translation_readers();
begin
  if t2.valid then
    t2.stale := true;
  end;
  if m1.valid & !m1.translated then
    m1.stale := true;
  end;
  if m2.valid & !m2.translated then
    m2.stale := true;
  end;
end;

function in_group(o : Entry; e : Entry) : boolean;
begin
  return (entries[o].state = PENDING | entries[o].state = FILLING | entries[o].state = COMPLETING)
         & (o = e | entries[o].overflow & entries[o].primary = e);
end;

function group_on_way(e : Entry) : boolean;
begin
  return exists o : Entry do in_group(o, e) & waiter_on_way(o) end;
end;

-- Completion runs beside the install from the fill's arrival on. It answers the waiters that
-- the group holds so far, and reads no waiter of it while one of them is on its way to R1.
procedure complete_waiters(e : Entry);
begin
  if FAULT != 4 & group_on_way(e) then
    return;
  end;
  for o : Entry do
    if in_group(o, e) then
      for w : WaiterIndex do
        if w < entries[o].count then
          complete(entries[o].waiter[w], entries[o].key);
        end;
      end;
      entries[o].count := 0;
      undefine entries[o].waiter;
    end;
  end;
end;

function group_done(e : Entry) : boolean;
begin
  return !group_on_way(e) & !(exists o : Entry do in_group(o, e) & entries[o].count > 0 end);
end;

procedure finish_metadata_fill(e : Entry);
begin
  for o : Entry do
    if in_group(o, e) then
      clear_entry(o);
    end;
  end;
end;

procedure step_fill(arrival : boolean; arriving : Entry; sector_read : boolean);
var way : Way;
begin
  if fill_phase = FILL_IDLE & arrival then
    if entries[arriving].state != PENDING | entries[arriving].overflow then
      error "fill for an entry that expects none";
    end;

    if entries[arriving].kind = TRANSLATION then
      way := translation_valid[0] ? 1 : 0;
      translation_tag[way] := entries[arriving].key;
      translation_valid[way] := true;
      for o : Entry do
        if entries[o].state = PENDING & (o = arriving | entries[o].overflow & entries[o].primary = arriving) then
          entries[o].state := REPLAYING;
          entries[o].overflow := false;
          undefine entries[o].primary;
        end;
      end;
      mark_translation_readers();
      return;
    end;

    way := !metadata_valid[0] ? 0 : (!metadata_valid[1] ? 1 : victim_pointer);
    if FAULT = 1 then
      -- fault 1 writes row, tag and valid at one edge
      sector_row[way] := entries[arriving].key;
      metadata_tag[way] := entries[arriving].key;
      metadata_valid[way] := true;
      victim_pointer := 1 - way;
      for o : Entry do
        if in_group(o, arriving) then
          entries[o].state := COMPLETING;
        end;
      end;
      fill_entry := arriving;
      fill_phase := COMPLETE;
      complete_waiters(arriving);
      return;
    end;
    entries[arriving].state := FILLING;
    fill_entry := arriving;
    fill_way := way;
    metadata_valid[way] := false;
    fill_phase := WRITE_ROW;
    mark_readers_of_port(false, entries[arriving].key);
    complete_waiters(arriving);
    return;
  end;

  switch fill_phase
  case WRITE_ROW:
    -- The sector SRAM has one port. S1 reads first, because a request that hit the victim just
    -- before its valid was cleared still has to read the old row.
    -- The row write stands for the fill's read of its set, which may take the tag port too.
    if !sector_read then
      sector_row[fill_way] := entries[fill_entry].key;
      fill_phase := WRITE_TAG;
      mark_readers_of_port(false, entries[fill_entry].key);
    end;
    complete_waiters(fill_entry);
  case WRITE_TAG:
    metadata_tag[fill_way] := entries[fill_entry].key;
    metadata_valid[fill_way] := true;
    victim_pointer := 1 - fill_way;
    mark_readers_of_port(true, entries[fill_entry].key);
    complete_waiters(fill_entry);
    for o : Entry do
      if in_group(o, fill_entry) then
        entries[o].state := COMPLETING;
      end;
    end;
    fill_phase := COMPLETE;
    undefine fill_way;
  case COMPLETE:
    complete_waiters(fill_entry);
    if group_done(fill_entry) then
      finish_metadata_fill(fill_entry);
      fill_phase := FILL_IDLE;
      undefine fill_entry;
    end;
  else
  end;
end;

-- ONE CYCLE
procedure cycle(new_request : boolean; page : Page; offset : Offset; arrival : boolean; arriving : Entry);
var wrote : boolean;
var m2_hold : boolean;
var i : Slot;
var old_translation_tag : Tags;
var old_metadata_tag : Tags;
var old_sector_row : Tags;
var replay_started : boolean;
var sector_read : boolean;
begin
  sector_read := s1.valid & !s1.partial;
  old_translation_tag := translation_tag;
  old_metadata_tag := metadata_tag;
  old_sector_row := sector_row;

  -- response port
  if occupied > 0 & request[head].state = DONE then
    assert request[head].written "response leaves without its address";
    undefine request[head];
    request[head].state := IDLE;
    head := (head + 1) % SLOTS;
    occupied := occupied - 1;
  end;

  -- S2 and S1
  if s2.valid & s2.partial then
    request[s2.slot].written := true;
    clear_stage(s2);
  elsif s2.valid then
    request[s2.slot].written := true;
    complete(s2.slot, s2.row);
    clear_stage(s2);
  end;
  if s1.valid then
    s2.valid := true;
    s2.slot := s1.slot;
    s2.partial := s1.partial;
    if !s1.partial then
      s2.row := old_sector_row[s1.way];
    end;
    clear_stage(s1);
  end;

  -- M2 acts before the fill engine, so that a waiter joining in the last fill cycle is completed
  stage_m2(wrote, m2_hold);

  -- M1 to M2, tag read
  if m1.valid & !m2_hold then
    m2_entered := true;
    m2 := m1;
    if m2.translated then
      m2.tags := old_metadata_tag;
    end;
    clear_stage(m1);
  end;

  -- T2 compare, then T2 to M1
  if t2.valid & t2.stale then
    t2.tags := translation_tag;
    t2.stale := false;
  elsif t2.valid & !m1.valid then
    m1 := t2;
    m1.translated := translation_hit(request[t2.slot].page, t2.tags);
    undefine m1.tags;
    clear_stage(t2);
  end;

  -- replay into M1 when M2 wrote nothing
  replay_started := false;
  if !wrote & !m1.valid then
    for e : Entry do
      if !replay_started & entries[e].state = REPLAYING & entries[e].count > 0 & !entries[e].replaying then
        i := entries[e].waiter[0];
        entries[e].replaying := true;
        request[i].state := IN_PIPE;
        m1.valid := true;
        m1.slot := i;
        m1.translated := true;
        m1.stale := false;
        m1.replayed := true;
        m1.owner := e;
        replay_started := true;
      end;
    end;
  end;

  -- T1 to T2, translation read
  if t1.valid & !t2.valid then
    t2 := t1;
    t2.tags := old_translation_tag;
    clear_stage(t1);
  end;

  -- intake, a request that found no entry goes first
  if !t1.valid then
    for k : Slot do
      i := (head + k) % SLOTS;
      if !t1.valid & k < occupied & request[i].state = WAITER
         & !(exists e : Entry do exists w : WaiterIndex do
               entries[e].state != UNUSED & w < entries[e].count & entries[e].waiter[w] = i
             end end) then
        request[i].state := IN_PIPE;
        t1.valid := true;
        t1.slot := i;
        t1.stale := false;
        t1.replayed := false;
      end;
    end;
  end;
  if !t1.valid & new_request & occupied < SLOTS then
    i := (head + occupied) % SLOTS;
    request[i].state := IN_PIPE;
    request[i].page := page;
    request[i].offset := offset;
    request[i].written := false;
    occupied := occupied + 1;
    t1.valid := true;
    t1.slot := i;
    t1.stale := false;
    t1.replayed := false;
  end;

  step_fill(arrival, arriving, sector_read);
  last_miss := false;
  undefine last_sector;
  m2_entered := false;
end;

startstate "reset"
begin
  for i : Slot do
    undefine request[i];
    request[i].state := IDLE;
  end;
  head := 0;
  occupied := 0;
  undefine translation_tag;
  undefine metadata_tag;
  undefine sector_row;
  for w : Way do
    translation_valid[w] := false;
    metadata_valid[w] := false;
  end;
  victim_pointer := 0;
  for e : Entry do
    clear_entry(e);
  end;
  clear_stage(t1);
  clear_stage(t2);
  clear_stage(m1);
  clear_stage(m2);
  clear_stage(s1);
  clear_stage(s2);
  fill_phase := FILL_IDLE;
  undefine fill_entry;
  undefine fill_way;
  last_miss := false;
  undefine last_sector;
  m2_entered := false;
end;

-- INPUTS
-- Each cycle the texture unit offers one request or none, and the L2 may deliver the fill of one
-- entry whose request is out. Page 1 is read at one tile offset only.
ruleset page : Page; offset : Offset do
  rule "cycle with a request"
    page = 0 | offset = 0
  ==>
  begin
    cycle(true, page, offset, false, fill_entry);
  end;

  ruleset e : Entry do
    rule "cycle with a request and a fill"
      (page = 0 | offset = 0) & fill_phase = FILL_IDLE & entries[e].state = PENDING & !entries[e].overflow
    ==>
    begin
      cycle(true, page, offset, true, e);
    end;
  end;
end;

rule "idle cycle"
  true
==>
begin
  cycle(false, 0, 0, false, fill_entry);
end;

ruleset e : Entry do
  rule "cycle with a fill"
    fill_phase = FILL_IDLE & entries[e].state = PENDING & !entries[e].overflow
  ==>
  begin
    cycle(false, 0, 0, true, e);
  end;
end;

-- OWNERSHIP
function rows_of(i : Slot) : 0..ENTRIES * WAITERS;
var n : 0..ENTRIES * WAITERS;
begin
  n := 0;
  for e : Entry do
    if entries[e].state != UNUSED then
      for w : WaiterIndex do
        if w < entries[e].count & entries[e].waiter[w] = i then
          n := n + 1;
        end;
      end;
    end;
  end;
  return n;
end;

invariant "one live entry per page or sector"
  forall a : Entry do forall b : Entry do
    a = b
    | !(entries[a].state = PENDING | entries[a].state = FILLING) | entries[a].overflow
    | !(entries[b].state = PENDING | entries[b].state = FILLING) | entries[b].overflow
    | entries[a].kind != entries[b].kind | entries[a].key != entries[b].key
  end end;

invariant "a waiter belongs to at most one entry"
  forall i : Slot do
    rows_of(i) <= 1 & (request[i].state = IDLE | request[i].state = DONE -> rows_of(i) = 0)
  end;

invariant "every waiter row names a waiting request"
  forall e : Entry do forall w : WaiterIndex do
    entries[e].state = UNUSED | w >= entries[e].count
    | request[entries[e].waiter[w]].state = WAITER
    | request[entries[e].waiter[w]].state = IN_PIPE & entries[e].replaying & w = 0
  end end;

invariant "a metadata waiter belongs to its sector"
  forall e : Entry do forall w : WaiterIndex do
    entries[e].state = UNUSED | w >= entries[e].count
    | (entries[e].kind = METADATA -> sector_of(entries[e].waiter[w]) = entries[e].key)
    & (entries[e].kind = TRANSLATION -> request[entries[e].waiter[w]].page = entries[e].key)
  end end;

invariant "a sector is valid in at most one way"
  !(metadata_valid[0] & metadata_valid[1] & metadata_tag[0] = metadata_tag[1]);

-- DEADLOCK
liveness "every request is answered and the table drains"
  occupied = 0 & fill_phase = FILL_IDLE
  & (forall e : Entry do entries[e].state = UNUSED end);
