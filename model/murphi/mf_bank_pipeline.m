-- VARIANT 0 is the design. Each other value removes one rule, and its run must fail:
--   1  lookup hit vector not corrected for the cache entry that the update rewrites
--   2  writeback hit vector not corrected for the update's write or take
--   3  entry written by the update not excluded from the free-entry and victim choice
--   4  writeback drain not excluded for the buckets in lookup and update
--   5  input queue not held while a flush runs
--   6  writeback queue never drained, to show that the drain check can fail
--   7  a head on the update's bucket takes the hit entry's row at lookup, not the update's new row
const
  VARIANT : 0;

  BUCKETS : 4;
  ROWS : 2;
  WAYS : 2;
  CACHE_DEPTH : 2;
  WB_DEPTH : 2;
  QUEUE_DEPTH : 2;
  OPERATIONS : 6;
  RESETS : 1;
  DRAIN_CYCLES : 16;

type
  bucket_t : 0..BUCKETS-1;
  macro_t : 0..1;
  row_index_t : 0..ROWS-1;
  way_t : 0..WAYS-1;
  position_t : 0..OPERATIONS;
  row_t : array [way_t] of position_t;
  table_t : array [bucket_t] of row_t;
  entry_t : 0..CACHE_DEPTH-1;
  slot_t : 0..WB_DEPTH-1;
  queue_index_t : 0..QUEUE_DEPTH-1;
  queue_count_t : 0..QUEUE_DEPTH;
  source_t : enum { from_cache, from_writeback, from_sram };

  request_t : record
    bucket : bucket_t;
    position : position_t;
  end;

  line_t : record
    valid : boolean;
    bucket : bucket_t;
    row : row_t;
  end;

  update_t : record
    valid : boolean;
    bucket : bucket_t;
    position : position_t;
    source : source_t;
    entry : entry_t;
    slot : slot_t;
    row : row_t;
  end;

  bank_t : record
    queue : array [queue_index_t] of request_t;
    queue_count : queue_count_t;
    update : update_t;
    cache : array [entry_t] of line_t;
    age : array [entry_t] of entry_t;
    writeback : array [slot_t] of line_t;
    sram : table_t;
    sram_out : row_t;
    cache_enable : boolean;
    flushing : boolean;
    clearing : boolean;
    clear_row : row_index_t;
  end;

var
  bank : bank_t;
  reference : table_t;
  issued : position_t;
  answered : position_t;
  resets : 0..RESETS;

function Macro(bucket : bucket_t) : macro_t;
begin
  return bucket / ROWS;
end;

function Insert(row : row_t; position : position_t) : row_t;
var result : row_t;
begin
  for w : way_t do
    if w = 0 then
      result[w] := position;
    else
      result[w] := row[w - 1];
    endif;
  endfor;
  return result;
end;

function SlotCount(s : bank_t) : 0..WB_DEPTH;
var count : 0..WB_DEPTH;
begin
  count := 0;
  for w : slot_t do
    if s.writeback[w].valid then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

function Idle(s : bank_t) : boolean;
begin
  return s.queue_count = 0 & !s.update.valid & SlotCount(s) = 0 & !s.flushing & !s.clearing;
end;

procedure Touch(var age : array [entry_t] of entry_t; used : entry_t);
begin
  for e : entry_t do
    if age[e] < age[used] then
      age[e] := age[e] + 1;
    endif;
  endfor;
  age[used] := 0;
end;

procedure Claim(var busy : array [macro_t] of boolean; var conflict : boolean; m : macro_t);
begin
  if busy[m] then
    conflict := true;
  endif;
  busy[m] := true;
end;

procedure ClearLine(var line : line_t);
begin
  undefine line;
  line.valid := false;
end;

-- one clock cycle, reading s and writing next, so that every write lands at the closing edge
procedure Step(var s : bank_t; var expected : table_t; var last : position_t; pick : slot_t; checking : boolean; var broken : boolean);
var
  next : bank_t;
  u : update_t;
  head : request_t;
  row : row_t;
  new_row : row_t;
  cache_write : boolean;
  slot_write : boolean;
  slot_new : boolean;
  slot_take : boolean;
  write_slot : slot_t;
  go : boolean;
  holds : boolean;
  cache_hit : boolean;
  hit_entry : entry_t;
  slot_hit : boolean;
  hit_slot : slot_t;
  free_found : boolean;
  free_entry : entry_t;
  victim_found : boolean;
  victim : entry_t;
  spill : boolean;
  spill_found : boolean;
  spill_slot : slot_t;
  need : 0..1;
  added : 0..1;
  busy : array [macro_t] of boolean;
  flush_found : boolean;
  flush_entry : entry_t;
  drain_found : boolean;
  drain_slot : slot_t;
  eligible : array [slot_t] of boolean;
  conflict : boolean;
begin
  next := s;
  conflict := false;
  for m : macro_t do
    busy[m] := false;
  endfor;
  undefine next.sram_out;

  -- update stage
  cache_write := false;
  slot_write := false;
  slot_new := false;
  slot_take := false;
  if s.update.valid then
    u := s.update;
    switch u.source
    case from_cache:
      if !(s.cache[u.entry].valid & s.cache[u.entry].bucket = u.bucket) then
        assert !checking "cache entry gone before update";
        broken := true;
        return;
      endif;
      row := u.row;
    case from_writeback:
      if !(s.writeback[u.slot].valid & s.writeback[u.slot].bucket = u.bucket) then
        assert !checking "writeback entry gone before update";
        broken := true;
        return;
      endif;
      row := u.row;
    case from_sram:
      row := s.sram_out;
    endswitch;

    if u.position != last + 1 | row != expected[u.bucket] then
      assert !checking | u.position = last + 1 "response out of order";
      assert !checking | row = expected[u.bucket] "response differs from reference";
      broken := true;
    endif;
    new_row := Insert(row, u.position);
    expected[u.bucket] := Insert(expected[u.bucket], u.position);
    last := u.position;

    if s.cache_enable then
      cache_write := true;
      next.cache[u.entry].valid := true;
      next.cache[u.entry].bucket := u.bucket;
      next.cache[u.entry].row := new_row;
      Touch(next.age, u.entry);
      if u.source = from_writeback then
        slot_take := true;
        ClearLine(next.writeback[u.slot]);
      endif;
    else
      slot_write := true;
      if u.source = from_writeback then
        write_slot := u.slot;
      else
        slot_new := true;
        free_found := false;
        for w : slot_t do
          if !free_found & !s.writeback[w].valid then
            free_found := true;
            write_slot := w;
          endif;
        endfor;
        assert free_found "writeback queue overflow on update";
      endif;
      next.writeback[write_slot].valid := true;
      next.writeback[write_slot].bucket := u.bucket;
      next.writeback[write_slot].row := new_row;
    endif;
  endif;
  undefine next.update;
  next.update.valid := false;

  -- lookup stage, hit vectors corrected for the update
  go := s.queue_count > 0 & !s.clearing & (!s.flushing | VARIANT = 5);
  if go then
    head := s.queue[0];

    cache_hit := false;
    if s.cache_enable then
      for e : entry_t do
        if cache_write & e = u.entry then
          if VARIANT = 1 then
            holds := u.bucket = head.bucket | (s.cache[e].valid & s.cache[e].bucket = head.bucket);
          else
            holds := u.bucket = head.bucket;
          endif;
        else
          holds := s.cache[e].valid & s.cache[e].bucket = head.bucket;
        endif;
        if holds & !cache_hit then
          cache_hit := true;
          hit_entry := e;
        endif;
      endfor;
    endif;

    slot_hit := false;
    for w : slot_t do
      if VARIANT != 2 & slot_take & w = u.slot then
        holds := false;
      elsif VARIANT != 2 & slot_write & w = write_slot then
        holds := u.bucket = head.bucket;
      else
        holds := s.writeback[w].valid & s.writeback[w].bucket = head.bucket;
      endif;
      if holds & !slot_hit then
        slot_hit := true;
        hit_slot := w;
      endif;
    endfor;

    free_found := false;
    victim_found := false;
    spill := false;
    if s.cache_enable & !cache_hit then
      for e : entry_t do
        if !free_found & !s.cache[e].valid & (VARIANT = 3 | !(cache_write & e = u.entry)) then
          free_found := true;
          free_entry := e;
        endif;
      endfor;

      -- victim in the other macro, else spill
      if !free_found then
        for e : entry_t do
          if (VARIANT = 3 | !(cache_write & e = u.entry)) & s.cache[e].valid & Macro(s.cache[e].bucket) != Macro(head.bucket) then
            if !victim_found | s.age[e] > s.age[victim] then
              victim_found := true;
              victim := e;
            endif;
          endif;
        endfor;
        if !victim_found then
          spill := true;
          for e : entry_t do
            if (VARIANT = 3 | !(cache_write & e = u.entry)) & s.cache[e].valid then
              if !victim_found | s.age[e] > s.age[victim] then
                victim_found := true;
                victim := e;
              endif;
            endif;
          endfor;
          assert victim_found "no victim entry";
        endif;
      endif;
    endif;

    -- writeback space
    need := 0;
    if s.cache_enable then
      if spill then
        need := 1;
      endif;
    elsif !slot_hit then
      need := 1;
    endif;
    added := 0;
    if slot_new then
      added := 1;
    endif;
    if SlotCount(s) + added + need > WB_DEPTH then
      go := false;
    endif;
  endif;

  if go then
    for i : queue_index_t do
      if i + 1 < s.queue_count then
        next.queue[i] := s.queue[i + 1];
      else
        undefine next.queue[i];
      endif;
    endfor;
    next.queue_count := s.queue_count - 1;

    next.update.valid := true;
    next.update.bucket := head.bucket;
    next.update.position := head.position;
    -- the row of a cache or writeback hit is read at lookup; a head on the
    -- update's bucket takes the update's new row, which lands at this edge
    if cache_hit | slot_hit then
      if s.update.valid & s.update.bucket = head.bucket & VARIANT != 7 then
        next.update.row := new_row;
      elsif cache_hit then
        next.update.row := s.cache[hit_entry].row;
      else
        next.update.row := s.writeback[hit_slot].row;
      endif;
    endif;
    if cache_hit then
      next.update.source := from_cache;
      next.update.entry := hit_entry;
    else
      if s.cache_enable then
        if free_found then
          next.update.entry := free_entry;
        else
          next.update.entry := victim;
          if spill then
            spill_found := false;
            for w : slot_t do
              if !spill_found & s.writeback[w].valid & s.writeback[w].bucket = s.cache[victim].bucket then
                spill_found := true;
                spill_slot := w;
              endif;
            endfor;
            for w : slot_t do
              if !spill_found & !s.writeback[w].valid then
                spill_found := true;
                spill_slot := w;
              endif;
            endfor;
            assert spill_found "writeback queue overflow on victim";
            next.writeback[spill_slot] := s.cache[victim];
          else
            next.sram[s.cache[victim].bucket] := s.cache[victim].row;
            Claim(busy, conflict, Macro(s.cache[victim].bucket));
          endif;
        endif;
      endif;
      if slot_hit then
        next.update.source := from_writeback;
        next.update.slot := hit_slot;
      else
        next.update.source := from_sram;
        next.sram_out := s.sram[head.bucket];
        Claim(busy, conflict, Macro(head.bucket));
      endif;
    endif;
  endif;

  -- flush
  if s.flushing & !s.update.valid then
    flush_found := false;
    for e : entry_t do
      if !flush_found & s.cache[e].valid then
        flush_found := true;
        flush_entry := e;
      endif;
    endfor;
    if flush_found then
      next.sram[s.cache[flush_entry].bucket] := s.cache[flush_entry].row;
      Claim(busy, conflict, Macro(s.cache[flush_entry].bucket));
      ClearLine(next.cache[flush_entry]);
    else
      next.flushing := false;
    endif;
  endif;

  -- clear after reset
  if s.clearing then
    for w : way_t do
      next.sram[s.clear_row][w] := 0;
      next.sram[ROWS + s.clear_row][w] := 0;
    endfor;
    Claim(busy, conflict, 0);
    Claim(busy, conflict, 1);
    if s.clear_row = ROWS - 1 then
      next.clearing := false;
      undefine next.clear_row;
    else
      next.clear_row := s.clear_row + 1;
    endif;
  endif;

  -- writeback drain
  drain_found := false;
  for w : slot_t do
    eligible[w] := VARIANT != 6 & s.writeback[w].valid & !busy[Macro(s.writeback[w].bucket)];
    if eligible[w] & VARIANT != 4 then
      if go & s.writeback[w].bucket = head.bucket then
        eligible[w] := false;
      endif;
      if s.update.valid & s.writeback[w].bucket = s.update.bucket then
        eligible[w] := false;
      endif;
    endif;
    if eligible[w] & !drain_found then
      drain_found := true;
      drain_slot := w;
    endif;
  endfor;
  if eligible[pick] then
    drain_slot := pick;
  endif;
  if drain_found then
    next.sram[s.writeback[drain_slot].bucket] := s.writeback[drain_slot].row;
    ClearLine(next.writeback[drain_slot]);
  endif;

  if conflict then
    assert !checking "two accesses to one macro in a cycle";
    broken := true;
  endif;

  s := next;
end;

procedure ResetBank(var s : bank_t);
begin
  for i : queue_index_t do
    undefine s.queue[i];
  endfor;
  s.queue_count := 0;
  undefine s.update;
  s.update.valid := false;
  for e : entry_t do
    ClearLine(s.cache[e]);
    s.age[e] := e;
  endfor;
  for w : slot_t do
    ClearLine(s.writeback[w]);
  endfor;
  undefine s.sram_out;
  s.cache_enable := true;
  s.flushing := false;
  s.clearing := true;
  s.clear_row := 0;
end;

-- properties
function Leaving(e : entry_t) : boolean;
begin
  return bank.update.valid & bank.cache_enable & bank.update.source != from_cache & bank.update.entry = e;
end;

function Copies(b : bucket_t) : 0..CACHE_DEPTH + WB_DEPTH;
var count : 0..CACHE_DEPTH + WB_DEPTH;
begin
  count := 0;
  for e : entry_t do
    if bank.cache[e].valid & bank.cache[e].bucket = b & !Leaving(e) then
      count := count + 1;
    endif;
  endfor;
  for w : slot_t do
    if bank.writeback[w].valid & bank.writeback[w].bucket = b then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

function OwnerCurrent(b : bucket_t) : boolean;
begin
  for e : entry_t do
    if bank.cache[e].valid & bank.cache[e].bucket = b & !Leaving(e) then
      return bank.cache[e].row = reference[b];
    endif;
  endfor;
  for w : slot_t do
    if bank.writeback[w].valid & bank.writeback[w].bucket = b then
      return bank.writeback[w].row = reference[b];
    endif;
  endfor;
  return bank.sram[b] = reference[b];
end;

function Drains() : boolean;
var
  s : bank_t;
  expected : table_t;
  last : position_t;
  broken : boolean;
begin
  s := bank;
  broken := false;
  expected := reference;
  last := answered;
  for i : 1..DRAIN_CYCLES do
    if Idle(s) then
      return true;
    endif;
    Step(s, expected, last, 0, false, broken);
    if broken then
      return true;
    endif;
  endfor;
  return Idle(s);
end;

startstate "power-up"
begin
  undefine bank;
  ResetBank(bank);
  for b : bucket_t do
    for w : way_t do
      reference[b][w] := 0;
    endfor;
  endfor;
  issued := 0;
  answered := 0;
  resets := 0;
end;

-- arrival BUCKETS is no request. Config 1 and 2 pulse cfg_flush with the cache disabled
-- or enabled, and only when the bank is idle, as the top does.
ruleset arrival : 0..BUCKETS; config : 0..2; pick : slot_t do
  rule "clock"
    (arrival = BUCKETS | (bank.queue_count < QUEUE_DEPTH & issued < OPERATIONS)) &
    (config = 0 | Idle(bank))
  ==>
  var broken : boolean;
  begin
    broken := false;
    Step(bank, reference, answered, pick, true, broken);

    if arrival != BUCKETS then
      issued := issued + 1;
      bank.queue[bank.queue_count].bucket := arrival;
      bank.queue[bank.queue_count].position := issued;
      bank.queue_count := bank.queue_count + 1;
    endif;

    if config != 0 then
      bank.cache_enable := config = 2;
      bank.flushing := true;
    endif;
  end;
endruleset;

-- Requests in flight are lost and the macros keep their rows until the clear. A reset
-- during the clear is left out, since power-up already starts one with every row unknown.
rule "reset"
  resets < RESETS & !bank.clearing
==>
begin
  ResetBank(bank);
  for b : bucket_t do
    for w : way_t do
      reference[b][w] := 0;
    endfor;
  endfor;
  answered := issued;
  resets := resets + 1;
end;

invariant "single owner"
  forall b : bucket_t do Copies(b) <= 1 endforall;

invariant "owner holds reference row"
  bank.clearing | forall b : bucket_t do OwnerCurrent(b) endforall;

invariant "bank drains without input"
  Drains();
