-- SIZES
const
  SLOTS           : 3;   -- return slots
  ENTRIES         : 3;
  WAITERS         : 2;
  RESERVED        : 1;   -- free entries that only a replayed waiter may take
  REQUEST_CREDITS : 1;   -- L2 request buffer per channel
  CHANNEL_BEATS   : 2;   -- top channel buffer
  SLICE_BEATS     : 2;   -- slice fill buffer
  RESET           : 1;   -- 1 adds runs with one core reset
  FAULT           : 0;   -- 1 split fills, 2 held fill path, 3 no marks, 4 one-sided reset

type
  Slot        : 0..SLOTS-1;
  SlotCount   : 0..SLOTS;
  Entry       : scalarset(ENTRIES);
  Bit         : 0..1;    -- page, sector, tile offset or channel
  Value       : 0..3;    -- PPN or compressed-size code
  WaiterIndex : 0..WAITERS-1;
  WaiterCount : 0..WAITERS;
  Kind        : enum { TRANSLATION, METADATA };
  Change      : enum { UNCHANGED, PAGE_0, PAGE_1, SECTOR_0, SECTOR_1 };

  RequestState : enum { IDLE, INTAKE, WAIT_TRANSLATION, WAIT_METADATA, DONE };
  Request : record
    state        : RequestState;
    tag          : Slot;
    page         : Bit;
    offset       : Bit;
    ppn          : Value;
    fresh        : boolean;    -- accepted after the promise took effect
  end;

  EntryState : enum { UNUSED, PENDING, REPLAYING };
  MissEntry : record
    state    : EntryState;
    kind     : Kind;
    key      : Bit;
    marked   : boolean;
    overflow : boolean;
    primary  : Entry;
    ppn      : Value;
    count    : WaiterCount;
    waiter   : array [WaiterIndex] of Slot;
  end;

  CacheLine : record
    valid : boolean;
    value : Value;
  end;

  QueueItem : record
    valid : boolean;
    kind  : Kind;
    entry : Entry;
    key   : Bit;
  end;

  Beat : record
    kind  : Kind;
    entry : Entry;
    index : Bit;
    data  : Value;
  end;

  ChannelBuffer : record
    count : 0..CHANNEL_BEATS;
    beat  : array [0..CHANNEL_BEATS-1] of Beat;
  end;

  FillBuffer : record
    count : 0..SLICE_BEATS;
    beat  : array [0..SLICE_BEATS-1] of Beat;
  end;

  InvalidateState : enum { INV_IDLE, INV_SENT, INV_USED };
  InvalidateKind  : enum { INV_PAGE, INV_SECTOR, INV_ALL };
  Invalidate : record
    state         : InvalidateState;
    kind          : InvalidateKind;
    key           : Bit;
    covers        : boolean;   -- the change came before the invalidate
  end;

var
  -- memory and the invalidate promise
  change         : Change;
  promised       : boolean;   -- an invalidate of the changed address has completed
  invalidate     : Invalidate;

  -- texture unit
  sent           : Slot;
  expected       : Slot;

  -- slice
  request        : array [Slot] of Request;
  head           : Slot;
  occupied       : SlotCount;
  lookup         : Slot;
  translation    : array [Bit] of CacheLine;
  metadata       : array [Bit] of CacheLine;
  entries        : array [Entry] of MissEntry;
  queue          : array [Bit] of QueueItem;
  fill_buffer    : FillBuffer;
  holding        : boolean;
  held_entry     : Entry;

  -- top
  request_credit : array [Bit] of 0..REQUEST_CREDITS;
  channel_buffer : array [Bit] of ChannelBuffer;
  slice_credit   : 0..SLICE_BEATS;

  -- L2 channels
  l2_buffer      : array [Bit] of QueueItem;
  l2_fill_credit : array [Bit] of 0..CHANNEL_BEATS;

  -- reset bookkeeping
  reset_allowed  : boolean;
  reset_done     : boolean;

-- MEMORY VALUES
function current_ppn(page : Bit) : Value;
begin
  return change = PAGE_0 & page = 0 | change = PAGE_1 & page = 1 ? page + 2 : page;
end;

function current_code(sector : Bit) : Value;
begin
  return change = SECTOR_0 & sector = 0 | change = SECTOR_1 & sector = 1 ? sector + 2 : sector;
end;

function sector_of(ppn : Value; offset : Bit) : Bit;
begin
  return (ppn + ppn / 2 + offset) % 2;
end;

function beats_of(kind : Kind) : 1..2;
begin
  return kind = TRANSLATION ? 1 : 2;
end;

-- ENTRY HELPERS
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

function live(e : Entry; kind : Kind; key : Bit) : boolean;
begin
  return entries[e].state = PENDING & !entries[e].marked & entries[e].kind = kind & entries[e].key = key;
end;

procedure clear_entry(e : Entry);
begin
  undefine entries[e];
  entries[e].state := UNUSED;
end;

procedure clear_request(i : Slot);
begin
  undefine request[i];
  request[i].state := IDLE;
end;

procedure add_waiter(e : Entry; i : Slot);
begin
  assert entries[e].count < WAITERS "waiter row overrun";
  entries[e].waiter[entries[e].count] := i;
  entries[e].count := entries[e].count + 1;
  request[i].state := entries[e].kind = TRANSLATION ? WAIT_TRANSLATION : WAIT_METADATA;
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

-- The response is checked when its code is known. Memory changes at most once, so a value that
-- passes here still passes when the response leaves.
procedure complete(i : Slot; code : Value);
var sector : Bit;
begin
  alias r : request[i] do
    assert r.ppn = current_ppn(r.page) | !r.fresh & r.ppn = r.page "stale or foreign PPN";
    sector := sector_of(r.ppn, r.offset);
    assert code = current_code(sector) | !r.fresh & code = sector "stale or foreign code";
    undefine r.page;
    undefine r.offset;
    undefine r.ppn;
    undefine r.fresh;
    r.state := DONE;
  end;
end;

-- MISS-TABLE ACTION AT M2
-- A request joins a live entry of its key, takes an overflow entry when that entry is full, or
-- allocates and queues one L2 request. It reports false when it has to wait.
procedure attach(i : Slot; kind : Kind; key : Bit; chained : boolean; var done : boolean);
var matched : boolean;
var first : Entry;
begin
  done := false;
  matched := false;

  for e : Entry do
    if live(e, kind, key) then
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
  if done then
    return;
  end;

  if free_entries() <= (chained ? 0 : RESERVED) then
    return;
  end;
  if !matched & queue[key].valid then
    return;
  end;

  for e : Entry do
    if !done & entries[e].state = UNUSED then
      entries[e].state := PENDING;
      entries[e].kind := kind;
      entries[e].key := key;
      entries[e].marked := false;
      entries[e].overflow := matched;
      if matched then
        entries[e].primary := first;
      else
        queue[key].valid := true;
        queue[key].kind := kind;
        queue[key].entry := e;
        queue[key].key := key;
      end;
      entries[e].count := 0;
      add_waiter(e, i);
      done := true;
    end;
  end;
end;

procedure metadata_step(i : Slot; chained : boolean; var done : boolean);
var sector : Bit;
begin
  sector := sector_of(request[i].ppn, request[i].offset);
  if metadata[sector].valid then
    complete(i, metadata[sector].value);
    done := true;
  else
    attach(i, METADATA, sector, chained, done);
  end;
end;

-- RESET
procedure reset_core();
begin
  for i : Slot do
    clear_request(i);
  end;
  for e : Entry do
    clear_entry(e);
  end;
  for b : Bit do
    translation[b].valid := false;
    undefine translation[b].value;
    metadata[b].valid := false;
    undefine metadata[b].value;
    undefine queue[b];
    queue[b].valid := false;
    request_credit[b] := REQUEST_CREDITS;
    undefine channel_buffer[b];
    channel_buffer[b].count := 0;
    if FAULT != 4 then
      undefine l2_buffer[b];
      l2_buffer[b].valid := false;
      l2_fill_credit[b] := CHANNEL_BEATS;
    end;
  end;
  sent := 0;
  expected := 0;
  head := 0;
  occupied := 0;
  lookup := 0;
  undefine fill_buffer;
  fill_buffer.count := 0;
  holding := false;
  undefine held_entry;
  slice_credit := SLICE_BEATS;
end;

-- An invalidate in flight at a core reset counts as complete, because the reset empties every
-- cache, table and channel in the loop.
procedure complete_invalidate();
begin
  promised := promised | invalidate.covers;
  undefine invalidate;
  invalidate.state := INV_USED;
end;

ruleset with_reset : 0..RESET do
  startstate "start"
  begin
    change := UNCHANGED;
    promised := false;
    for b : Bit do
      undefine l2_buffer[b];
      l2_buffer[b].valid := false;
      l2_fill_credit[b] := CHANNEL_BEATS;
    end;
    undefine invalidate;
    invalidate.state := INV_IDLE;
    reset_core();
    reset_allowed := with_reset = 1;
    reset_done := false;
  end;
end;

-- ENVIRONMENT
ruleset target : Change do
  rule "change memory"
    change = UNCHANGED & target != UNCHANGED
  ==>
  begin
    change := target;
  end;
end;

ruleset kind : InvalidateKind; key : Bit do
  rule "accept invalidate"
    invalidate.state = INV_IDLE & (kind != INV_ALL | key = 0)
  ==>
  begin
    invalidate.state := INV_SENT;
    invalidate.kind := kind;
    invalidate.key := key;
    invalidate.covers := kind = INV_ALL
                         | kind = INV_PAGE & (change = PAGE_0 & key = 0 | change = PAGE_1 & key = 1)
                         | kind = INV_SECTOR & (change = SECTOR_0 & key = 0 | change = SECTOR_1 & key = 1);
    invalidate.covers := invalidate.covers & change != UNCHANGED;
  end;
end;

rule "core reset"
  reset_allowed & !reset_done
==>
begin
  reset_core();
  if invalidate.state = INV_SENT then
    complete_invalidate();
  end;
  reset_done := true;
end;

-- TEXTURE UNIT
-- Page 1 is read at one tile offset only, which still lets it share a sector with page 0.
ruleset page : Bit; offset : Bit do
  rule "request"
    occupied < SLOTS & (page = 0 | offset = 0)
  ==>
  var i : Slot;
  begin
    i := (head + occupied) % SLOTS;
    assert request[i].state = IDLE "return slot in use";
    request[i].state := INTAKE;
    request[i].tag := sent;
    request[i].page := page;
    request[i].offset := offset;
    request[i].fresh := promised;
    occupied := occupied + 1;
    sent := (sent + 1) % SLOTS;
  end;
end;

rule "response"
  occupied > 0 & request[head].state = DONE
==>
begin
  assert request[head].tag = expected "response out of request order";
  clear_request(head);
  head := (head + 1) % SLOTS;
  occupied := occupied - 1;
  expected := (expected + 1) % SLOTS;
end;

-- SLICE PIPELINE
-- Requests reach M2 in order.
rule "lookup"
  request[lookup].state = INTAKE
==>
var done : boolean;
begin
  alias r : request[lookup] do
    if translation[r.page].valid then
      r.ppn := translation[r.page].value;
      metadata_step(lookup, false, done);
      if !done then
        undefine r.ppn;
      end;
    else
      attach(lookup, TRANSLATION, r.page, false, done);
    end;
  end;
  if done then
    lookup := (lookup + 1) % SLOTS;
  end;
end;

ruleset e : Entry do
  rule "replay waiter"
    entries[e].state = REPLAYING & entries[e].count > 0
  ==>
  var i : Slot;
  var done : boolean;
  begin
    i := entries[e].waiter[0];
    request[i].ppn := entries[e].ppn;
    metadata_step(i, true, done);
    if done then
      remove_first_waiter(e);
      if entries[e].count = 0 then
        clear_entry(e);
        if FAULT = 2 & holding & held_entry = e then
          holding := false;
          undefine held_entry;
          for k : 0..SLICE_BEATS-2 do
            fill_buffer.beat[k] := fill_buffer.beat[k + 1];
          end;
          fill_buffer.count := fill_buffer.count - 1;
          undefine fill_buffer.beat[fill_buffer.count];
          slice_credit := slice_credit + 1;
        end;
      end;
    else
      undefine request[i].ppn;
    end;
  end;
end;

rule "apply invalidate"
  invalidate.state = INV_SENT
==>
begin
  for b : Bit do
    if invalidate.kind = INV_ALL | invalidate.kind = INV_PAGE & invalidate.key = b then
      translation[b].valid := false;
      undefine translation[b].value;
    end;
    if invalidate.kind = INV_ALL | invalidate.kind = INV_SECTOR & invalidate.key = b then
      metadata[b].valid := false;
      undefine metadata[b].value;
    end;
  end;
  if FAULT != 3 then
    for e : Entry do
      if entries[e].state != UNUSED then
        if invalidate.kind = INV_ALL
           | invalidate.kind = INV_PAGE & entries[e].kind = TRANSLATION & entries[e].key = invalidate.key
           | invalidate.kind = INV_SECTOR & entries[e].kind = METADATA & entries[e].key = invalidate.key then
          entries[e].marked := true;
        end;
      end;
    end;
  end;
  complete_invalidate();
end;

-- SLICE FILL PATH
-- The oldest fill whose beats have all arrived is taken. Only with split fills can an older fill
-- still miss a beat.
rule "take fill"
  fill_buffer.count > 0 & !holding
==>
var first : 0..SLICE_BEATS;
var second : 0..SLICE_BEATS;
var e : Entry;
var data : Value;
begin
  first := SLICE_BEATS;
  second := SLICE_BEATS;
  for k : 0..SLICE_BEATS-1 do
    if first = SLICE_BEATS & k < fill_buffer.count & fill_buffer.beat[k].index = 0 then
      if fill_buffer.beat[k].kind = TRANSLATION then
        first := k;
      else
        for m : 0..SLICE_BEATS-1 do
          if second = SLICE_BEATS & m > k & m < fill_buffer.count
             & fill_buffer.beat[m].entry = fill_buffer.beat[k].entry
             & fill_buffer.beat[m].kind = METADATA & fill_buffer.beat[m].index = 1 then
            first := k;
            second := m;
          end;
        end;
      end;
    end;
  end;

  if first != SLICE_BEATS then
    e := fill_buffer.beat[first].entry;
    data := fill_buffer.beat[first].data;
    if entries[e].state != PENDING | entries[e].overflow | entries[e].kind != fill_buffer.beat[first].kind then
      error "fill for an entry that expects none";
    end;
    if second != SLICE_BEATS & fill_buffer.beat[second].data != data then
      error "fill beats disagree";
    end;

    if entries[e].kind = TRANSLATION then
      if !entries[e].marked then
        translation[entries[e].key].valid := true;
        translation[entries[e].key].value := data;
      end;
      for o : Entry do
        if entries[o].state = PENDING & entries[o].overflow & entries[o].primary = e then
          entries[o].state := REPLAYING;
          entries[o].overflow := false;
          undefine entries[o].primary;
          entries[o].ppn := data;
        end;
      end;
      entries[e].state := REPLAYING;
      entries[e].ppn := data;
    else
      if !entries[e].marked then
        metadata[entries[e].key].valid := true;
        metadata[entries[e].key].value := data;
      end;
      for o : Entry do
        if entries[o].state = PENDING & (o = e | entries[o].overflow & entries[o].primary = e) then
          for w : WaiterIndex do
            if w < entries[o].count then
              complete(entries[o].waiter[w], data);
            end;
          end;
          clear_entry(o);
        end;
      end;
    end;

    -- fault 2 keeps the translation fill in the fill register until its replay ends
    if FAULT = 2 & fill_buffer.beat[first].kind = TRANSLATION then
      assert first = 0 "held fill not at the head";
      holding := true;
      held_entry := e;
    else
      for k : 0..SLICE_BEATS-1 do
        if k >= first & k < SLICE_BEATS - 1 then
          fill_buffer.beat[k] := fill_buffer.beat[k + 1];
        end;
      end;
      fill_buffer.count := fill_buffer.count - 1;
      undefine fill_buffer.beat[fill_buffer.count];
      slice_credit := slice_credit + 1;
      if second != SLICE_BEATS then
        for k : 0..SLICE_BEATS-1 do
          if k >= second - 1 & k < SLICE_BEATS - 1 then
            fill_buffer.beat[k] := fill_buffer.beat[k + 1];
          end;
        end;
        fill_buffer.count := fill_buffer.count - 1;
        undefine fill_buffer.beat[fill_buffer.count];
        slice_credit := slice_credit + 1;
      end;
    end;
  end;
end;

-- ALLOCATOR AND REQUEST CROSSBAR
ruleset c : Bit do
  rule "grant"
    queue[c].valid & request_credit[c] > 0
  ==>
  begin
    if l2_buffer[c].valid then
      error "L2 request buffer overrun";
    end;
    l2_buffer[c] := queue[c];
    undefine queue[c];
    queue[c].valid := false;
    request_credit[c] := request_credit[c] - 1;
  end;
end;

-- L2 CHANNELS
-- The L2 reads memory when it sends the fill, and frees its request buffer then.
ruleset c : Bit do
  rule "L2 sends fill"
    l2_buffer[c].valid & l2_fill_credit[c] >= beats_of(l2_buffer[c].kind)
  ==>
  var n : 1..2;
  begin
    n := beats_of(l2_buffer[c].kind);
    if channel_buffer[c].count + n > CHANNEL_BEATS then
      error "channel buffer overrun";
    end;
    for k : 0..1 do
      if k < n then
        alias b : channel_buffer[c].beat[channel_buffer[c].count] do
          b.kind := l2_buffer[c].kind;
          b.entry := l2_buffer[c].entry;
          b.index := k;
          b.data := l2_buffer[c].kind = TRANSLATION ? current_ppn(l2_buffer[c].key) : current_code(l2_buffer[c].key);
        end;
        channel_buffer[c].count := channel_buffer[c].count + 1;
      end;
    end;
    l2_fill_credit[c] := l2_fill_credit[c] - n;
    undefine l2_buffer[c];
    l2_buffer[c].valid := false;
    if request_credit[c] = REQUEST_CREDITS then
      error "request credit overrun";
    end;
    request_credit[c] := request_credit[c] + 1;
  end;
end;

-- FILL CROSSBAR
-- The top starts a fill only with slice credits for all its beats and keeps the slice on that
-- channel until the last beat. The slice takes a fill only when it is whole, so the beats of one
-- fill move in one step here. Split fills move one beat at a time.
procedure forward_beat(c : Bit);
begin
  if fill_buffer.count = SLICE_BEATS then
    error "slice fill buffer overrun";
  end;
  fill_buffer.beat[fill_buffer.count] := channel_buffer[c].beat[0];
  fill_buffer.count := fill_buffer.count + 1;
  slice_credit := slice_credit - 1;

  for k : 0..CHANNEL_BEATS-2 do
    channel_buffer[c].beat[k] := channel_buffer[c].beat[k + 1];
  end;
  channel_buffer[c].count := channel_buffer[c].count - 1;
  undefine channel_buffer[c].beat[channel_buffer[c].count];
  if l2_fill_credit[c] = CHANNEL_BEATS then
    error "L2 fill credit overrun";
  end;
  l2_fill_credit[c] := l2_fill_credit[c] + 1;
end;

ruleset c : Bit do
  rule "forward fill"
    channel_buffer[c].count > 0
    & (FAULT = 1 ? slice_credit > 0 : slice_credit >= beats_of(channel_buffer[c].beat[0].kind))
  ==>
  var n : 1..2;
  begin
    n := FAULT = 1 ? 1 : beats_of(channel_buffer[c].beat[0].kind);
    if FAULT != 1 & channel_buffer[c].beat[0].index != 0 then
      error "fill does not start at its first beat";
    end;
    for k : 1..2 do
      if k <= n then
        forward_beat(c);
      end;
    end;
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
    | entries[a].state != PENDING | entries[a].overflow
    | entries[b].state != PENDING | entries[b].overflow
    | entries[a].marked | entries[b].marked
    | entries[a].kind != entries[b].kind | entries[a].key != entries[b].key
  end end;

invariant "every waiter belongs to exactly one entry"
  forall i : Slot do
    rows_of(i) = ((request[i].state = WAIT_TRANSLATION | request[i].state = WAIT_METADATA) ? 1 : 0)
  end;

invariant "waiter kind matches its entry"
  forall e : Entry do forall w : WaiterIndex do
    entries[e].state = UNUSED | w >= entries[e].count
    | request[entries[e].waiter[w]].state = (entries[e].kind = TRANSLATION ? WAIT_TRANSLATION : WAIT_METADATA)
  end end;

invariant "overflow entry follows a live primary"
  forall e : Entry do
    entries[e].state = UNUSED | !entries[e].overflow
    | entries[entries[e].primary].state = PENDING & !entries[entries[e].primary].overflow
      & entries[entries[e].primary].kind = entries[e].kind & entries[entries[e].primary].key = entries[e].key
  end;

-- DEADLOCK
-- From every state the block can drain: every request answered, the invalidate done, the table
-- empty and every credit back at its reset value. With a reset in the run, only states after the
-- reset count, so that the reset cannot stand in for progress.
liveness "every request is answered and every credit returns"
  (!reset_allowed | reset_done)
  & occupied = 0
  & invalidate.state != INV_SENT
  & (forall e : Entry do entries[e].state = UNUSED end)
  & (forall c : Bit do
       !queue[c].valid & request_credit[c] = REQUEST_CREDITS & l2_fill_credit[c] = CHANNEL_BEATS
       & !l2_buffer[c].valid & channel_buffer[c].count = 0
     end)
  & slice_credit = SLICE_BEATS
  & fill_buffer.count = 0;
