-- =============================================================================
-- bank_pipeline.m    Refcount bank pipeline, cycle by cycle
-- =============================================================================

const
  LINE_COUNT     : 3;
  WAY_COUNT      : 2;
  FIFO_DEPTH     : 2;
  HOLD_SLOTS     : 3;
  TABLE_ENTRIES  : 3;
  BUFFER_COUNT   : 1;
  UPDATE_COUNT   : 4;
  COUNTER_MAX    : 2;
  FILL_ERRORS    : 1;

type
  line_t    : scalarset(LINE_COUNT);
  way_t     : 0..WAY_COUNT-1;
  slot_t    : 0..HOLD_SLOTS-1;
  slot_ref_t: 0..HOLD_SLOTS;
  entry_t   : 0..TABLE_ENTRIES-1;
  link_t    : 0..TABLE_ENTRIES;
  stage_t   : 0..5;
  room_t    : 0..TABLE_ENTRIES;
  value_t   : 0..COUNTER_MAX;
  count_t   : 0..UPDATE_COUNT;

  entry_state_t : enum { FREE, FILL, VICTIM, WB };
  fill_step_t   : enum { VICTIM_WAIT, READY, ISSUED, WRITTEN, FAILED };
  source_t      : enum { NO_SOURCE, LOOP_SOURCE, WRITE_SOURCE };
  action_t      : enum { DECIDE, HIT, FAILED_RETURN };
  access_t      : enum { NO_ACCESS, UPDATE_READ, UPDATE_WRITE, FILL_WRITE, VICTIM_READ };
  offer_t       : enum { OFFER_NONE, OFFER_INPUT, OFFER_HELD };

  update_t : record
    line : line_t;
    seq  : count_t;
  end;

  stage_record_t : record
    update : update_t;
    slot   : slot_ref_t;
    source : source_t;
    action : action_t;
    way    : way_t;
    word   : array [way_t] of line_t;
    room   : room_t;
    value  : value_t;
  end;

  entry_record_t : record
    state         : entry_state_t;
    line          : line_t;
    way           : way_t;
    step          : fill_step_t;
    held          : 0..HOLD_SLOTS;
    read_reserved : boolean;
  end;

  slot_record_t : record
    update  : update_t;
    link    : link_t;
    wake    : boolean;
    done    : boolean;
    waiting : boolean;
  end;

  reservation_t : record
    access : access_t;
    entry  : link_t;
  end;

  fill_data_t : record
    entry    : entry_t;
    value    : value_t;
    reserved : boolean;
  end;

  write_back_t : record
    line     : line_t;
    value    : value_t;
    filled   : boolean;
    answered : boolean;
  end;

var
  -- input FIFO and entry register
  fifo          : array [0..FIFO_DEPTH-1] of update_t;
  fifo_count    : 0..FIFO_DEPTH;
  offer         : offer_t;
  offer_slot    : slot_ref_t;

  -- pipeline B0 to B5 and registers one cycle behind
  stage         : array [stage_t] of stage_record_t;
  last_miss     : boolean;
  last_victim   : link_t;
  invalidate    : 0..WAY_COUNT;
  wake_event    : boolean;
  raise         : link_t;

  -- tags, valid and LRU bits, data SRAM
  tag_sram      : array [way_t] of line_t;
  pending       : boolean;
  pending_word  : array [way_t] of line_t;
  valid         : array [way_t] of boolean;
  lru           : way_t;
  data          : array [way_t] of value_t;
  reservation   : array [stage_t] of reservation_t;

  -- in-flight table, hold queue, fills and write-backs
  table         : array [entry_t] of entry_record_t;
  hold          : array [slot_t] of slot_record_t;
  fills         : array [way_t] of entry_t;
  fill_count    : 0..WAY_COUNT;
  victims       : array [way_t] of entry_t;
  victim_count  : 0..WAY_COUNT;
  fill_buffer   : fill_data_t;
  fill_full     : boolean;
  write_back    : array [0..BUFFER_COUNT-1] of write_back_t;
  write_backs   : 0..BUFFER_COUNT;

  -- memory and sequential reference
  memory        : array [line_t] of value_t;
  errors_left   : 0..FILL_ERRORS;
  taken         : count_t;
  returned      : count_t;
  arrivals      : array [line_t] of count_t;
  last_seq      : array [line_t] of count_t;
  reference     : array [line_t] of value_t;

-- -----------------------------------------------------------------------------
-- Queries on the state at the start of the cycle
-- -----------------------------------------------------------------------------

function other(w : way_t) : way_t;
begin
  return WAY_COUNT - 1 - w;
end;

function busy(k : stage_t) : boolean;
begin
  return !isundefined(stage[k].update.line);
end;

function occupied(s : slot_t) : boolean;
begin
  return !isundefined(hold[s].update.line);
end;

function free_slot_count() : 0..HOLD_SLOTS;
var n : 0..HOLD_SLOTS;
begin
  n := 0;
  for s : slot_t do
    if !occupied(s) then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function held_updates(l : line_t) : 0..HOLD_SLOTS;
var n : 0..HOLD_SLOTS;
begin
  n := 0;
  for s : slot_t do
    if occupied(s) & hold[s].update.line = l then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function entry_of(l : line_t) : link_t;
begin
  for e : entry_t do
    if table[e].state != FREE & table[e].line = l then
      return e;
    endif;
  endfor;
  return TABLE_ENTRIES;
end;

function free_entry() : link_t;
begin
  for e : entry_t do
    if table[e].state = FREE then
      return e;
    endif;
  endfor;
  return TABLE_ENTRIES;
end;

function free_entries() : room_t;
var n : room_t;
begin
  n := 0;
  for e : entry_t do
    if table[e].state = FREE then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

-- B1 table lookup, blind to the VICTIM entry of the previous cycle's miss
function lookup(l : line_t) : link_t;
var e : link_t;
begin
  e := entry_of(l);
  if e = last_victim then
    return TABLE_ENTRIES;
  endif;
  return e;
end;

-- B1 valid bit, less the failed-fill invalidation of this cycle
function seen_valid(w : way_t) : boolean;
begin
  return valid[w] & invalidate != w;
end;

function fill_named(w : way_t) : boolean;
begin
  return exists e : entry_t do table[e].state = FILL & table[e].way = w endexists;
end;

-- Way written by an update in B2 to B5
function pipe_writes(w : way_t) : boolean;
begin
  return exists k : stage_t do
    k >= 2 & busy(k) & stage[k].action = HIT & stage[k].way = w
  endexists;
end;

function fill_done(link : link_t) : boolean;
begin
  return link != TABLE_ENTRIES & table[link].state = FILL
       & (table[link].step = WRITTEN | table[link].step = FAILED);
end;

function evictable(w : way_t) : boolean;
begin
  return seen_valid(w) & !fill_named(w) & !pipe_writes(w);
end;

function victim_way() : 0..WAY_COUNT;
begin
  for w : way_t do
    if !seen_valid(w) then
      return w;
    endif;
  endfor;
  if evictable(lru) then
    return lru;
  endif;
  if evictable(other(lru)) then
    return other(lru);
  endif;
  return WAY_COUNT;
end;

-- Held update that may be loaded into the entry register
function eligible(s : slot_t) : boolean;
var l : line_t;
begin
  if !occupied(s) | !hold[s].waiting then
    return false;
  endif;
  l := hold[s].update.line;
  if exists t : slot_t do
       occupied(t) & hold[t].waiting & hold[t].update.line = l & hold[t].update.seq < hold[s].update.seq
     endexists then
    return false;
  endif;
  if hold[s].link = TABLE_ENTRIES then
    if !hold[s].wake then
      return false;
    endif;
  elsif !hold[s].done then
    return false;
  endif;
  if exists t : slot_t do
       occupied(t) & !hold[t].waiting & hold[t].update.line = l & hold[t].update.seq < hold[s].update.seq
     endexists then
    return hold[s].link != TABLE_ENTRIES & hold[s].done;
  endif;
  return true;
end;

function offered() : update_t;
begin
  if offer = OFFER_INPUT then
    return fifo[0];
  endif;
  return hold[offer_slot].update;
end;

-- A same-line update in stage k that counts as a source of the offered update
function source_in(k : stage_t; l : line_t; held_only : boolean) : boolean;
begin
  return busy(k) & stage[k].update.line = l & (!held_only | stage[k].slot != HOLD_SLOTS);
end;

-- -----------------------------------------------------------------------------
-- Cycle
-- -----------------------------------------------------------------------------

ruleset arrival : line_t; arrive : boolean; fill_data : boolean; fill_error : boolean;
        response : boolean do
rule "clock"
    (!arrive | (taken < UPDATE_COUNT & fifo_count < FIFO_DEPTH))
  & (!fill_data | (fill_count > 0 & !fill_full))
  & (!fill_error | (fill_data & errors_left > 0))
  & (!response | exists i : 0..BUFFER_COUNT-1 do
                   i < write_backs & write_back[i].filled & !write_back[i].answered
                 endexists)
==>
var
  -- entry
  candidate   : update_t;
  from_hold   : boolean;
  source      : source_t;
  claim       : access_t;
  claim_entry : link_t;
  enter       : boolean;
  next_offer  : offer_t;
  next_slot   : slot_ref_t;
  -- B1
  u           : stage_record_t;
  l           : line_t;
  e           : link_t;
  f           : link_t;
  w           : 0..WAY_COUNT;
  word        : array [way_t] of line_t;
  is_held     : boolean;
  woken       : boolean;
  new_pending : boolean;
  taken_now   : room_t;
  installed   : 0..WAY_COUNT;
  raise_next  : link_t;
  new_victim  : link_t;
  room_start  : room_t;
  -- registers one cycle behind
  done_next   : array [slot_t] of boolean;
  next_invalidate : 0..WAY_COUNT;
  -- data path
  operand     : value_t;
  read_value  : value_t;
  accesses    : 0..4;
  fill_issue  : link_t;
  wake        : boolean;
  remove      : 0..BUFFER_COUNT;
  new_update  : update_t;
  next_stage  : array [stage_t] of stage_record_t;
begin
  wake := false;
  undefine next_stage;
  room_start := free_entries();
  taken_now := 0;
  new_victim := TABLE_ENTRIES;
  installed := WAY_COUNT;
  raise_next := TABLE_ENTRIES;
  next_invalidate := WAY_COUNT;
  for s : slot_t do
    done_next[s] := occupied(s) & fill_done(hold[s].link);
  endfor;
  assert raise = TABLE_ENTRIES | table[raise].state != FREE "held count raised on a free entry";

  -- Data SRAM: one access per cycle, each reserved
  accesses := 0;
  if busy(5) & stage[5].action = HIT then
    assert reservation[0].access = UPDATE_WRITE "B5 write without its reservation";
    accesses := accesses + 1;
  endif;
  if busy(2) & stage[2].action = HIT & stage[2].source = NO_SOURCE then
    assert reservation[0].access = UPDATE_READ "B2 read without its reservation";
    accesses := accesses + 1;
  endif;
  if reservation[0].access = FILL_WRITE | reservation[0].access = VICTIM_READ then
    accesses := accesses + 1;
  endif;
  assert accesses <= 1 "data SRAM cycle claimed twice";
  assert reservation[0].access != UPDATE_READ
       | (busy(2) & stage[2].action = HIT & stage[2].source = NO_SOURCE)
    "read reservation without a read";

  -- Fill issue candidate: READY fills one at a time in table entry order
  fill_issue := TABLE_ENTRIES;
  for d : entry_t do
    if fill_issue = TABLE_ENTRIES & table[d].state = FILL & table[d].step = READY then
      fill_issue := d;
    endif;
  endfor;

  -- ---------------------------------------------------------------------------
  -- Entry logic
  -- ---------------------------------------------------------------------------
  claim := NO_ACCESS;
  claim_entry := TABLE_ENTRIES;
  if reservation[3].access = NO_ACCESS then
    if fill_full & !fill_buffer.reserved then
      claim := FILL_WRITE;
      claim_entry := fill_buffer.entry;
    endif;
    if claim = NO_ACCESS & write_backs < BUFFER_COUNT & victim_count > 0 then
      claim := VICTIM_READ;
      claim_entry := victims[0];
    endif;
  endif;

  enter := false;
  source := NO_SOURCE;
  if offer != OFFER_NONE then
    candidate := offered();
    from_hold := offer = OFFER_HELD;
    if source_in(0, candidate.line, from_hold) then
      source := LOOP_SOURCE;
    elsif source_in(1, candidate.line, from_hold) then
      source := WRITE_SOURCE;
    endif;
    enter := true;
    -- hold space
    if !from_hold
       & free_slot_count() <= (busy(0) & stage[0].slot = HOLD_SLOTS ? 1 : 0)
                            + (busy(1) & stage[1].slot = HOLD_SLOTS ? 1 : 0) then
      enter := false;
    endif;
    -- tag port
    if pending & busy(0) then
      enter := false;
    endif;
    -- same line in B2
    if source = NO_SOURCE & busy(2) & stage[2].update.line = candidate.line then
      enter := false;
    endif;
    -- data SRAM cycle
    if source = NO_SOURCE & (reservation[3].access != NO_ACCESS | claim != NO_ACCESS) then
      enter := false;
    endif;
  endif;

  -- next offer
  next_offer := OFFER_NONE;
  next_slot := HOLD_SLOTS;
  if offer = OFFER_HELD & !enter then
    next_offer := OFFER_HELD;
    next_slot := offer_slot;
  else
    for s : slot_t do
      if next_offer = OFFER_NONE & eligible(s) then
        next_offer := OFFER_HELD;
        next_slot := s;
      endif;
    endfor;
    if next_offer = OFFER_NONE then
      if offer = OFFER_INPUT & enter then
        if fifo_count > 1 | arrive then
          next_offer := OFFER_INPUT;
        endif;
      elsif fifo_count > 0 | arrive then
        next_offer := OFFER_INPUT;
      endif;
    endif;
  endif;

  -- ---------------------------------------------------------------------------
  -- B5 write and return, B4 loop select and increment, B3 operand, B2 read
  -- ---------------------------------------------------------------------------
  if busy(5) then
    returned := returned + 1;
    if stage[5].action = HIT then
      w := stage[5].way;
      assert seen_valid(w) & (pending ? pending_word[w] : tag_sram[w]) = stage[5].update.line
        "B5 write to a way that does not hold the line";
      data[w] := stage[5].value;
    endif;
  endif;

  if busy(4) & stage[4].action = HIT then
    l := stage[4].update.line;
    if stage[4].source = LOOP_SOURCE then
      assert busy(5) & stage[5].action = HIT & stage[5].update.line = l
        "loop bypass without its source in B5";
      operand := stage[5].value;
    else
      operand := stage[4].value;
    endif;
    assert operand = reference[l] "B4 operand differs from the sequential count";
    assert stage[4].update.seq > last_seq[l] "updates of one line out of order";
    last_seq[l] := stage[4].update.seq;
    if operand < COUNTER_MAX then
      operand := operand + 1;
    endif;
    reference[l] := operand;
    stage[4].value := operand;
  endif;

  if busy(3) & stage[3].action = HIT & stage[3].source = WRITE_SOURCE then
    assert busy(5) & stage[5].action = HIT & stage[5].update.line = stage[3].update.line
      "write bypass without its source in B5";
    stage[3].value := stage[5].value;
  endif;

  if busy(2) & stage[2].action = HIT & stage[2].source = NO_SOURCE then
    read_value := data[stage[2].way];
  endif;

  -- ---------------------------------------------------------------------------
  -- B1 decision
  -- ---------------------------------------------------------------------------
  is_held := false;
  woken := false;
  new_pending := false;
  if busy(1) then
    u := stage[1];
    l := u.update.line;
    e := lookup(l);
    if pending then
      word := pending_word;
    else
      word := u.word;
    endif;

    if u.slot != HOLD_SLOTS
       & exists t : slot_t do
           t != u.slot & occupied(t) & hold[t].update.line = l & hold[t].update.seq < u.update.seq
         endexists then
      -- older held update of the line
      is_held := true;
    elsif u.slot = HOLD_SLOTS & held_updates(l) > 0 then
      -- input behind held updates
      is_held := true;
    elsif u.slot != HOLD_SLOTS & fill_done(e) then
      -- re-entry after the fill
      assert hold[u.slot].link = e "re-entered update not linked to its line's entry";
      assert table[e].held > 0 "held count below zero";
      table[e].held := table[e].held - 1;
      if table[e].step = WRITTEN then
        u.action := HIT;
        u.way := table[e].way;
      else
        u.action := FAILED_RETURN;
      endif;
    elsif e != TABLE_ENTRIES then
      -- line under fill, victim or write-back
      is_held := true;
    elsif last_miss then
      -- set changed by the previous cycle's miss
      is_held := true;
    else
      w := WAY_COUNT;
      for v : way_t do
        if seen_valid(v) then
          assert !isundefined(word[v]) "valid way without a tag";
          if word[v] = l then
            w := v;
          endif;
        endif;
      endfor;
      if w != WAY_COUNT then
        -- tag hit
        u.action := HIT;
        u.way := w;
      else
        w := victim_way();
        if w = WAY_COUNT then
          -- no victim way, retried at once when only updates in B2 to B5 block a way
          is_held := true;
          woken := exists v : way_t do seen_valid(v) & !fill_named(v) & pipe_writes(v) endexists;
        elsif u.room < (seen_valid(w) ? 2 : 1) then
          -- no room in the table
          is_held := true;
        else
          -- miss
          is_held := true;
          if seen_valid(w) then
            f := free_entry();
            assert f != TABLE_ENTRIES "miss without a free table entry";
            table[f].state := VICTIM;
            table[f].line := word[w];
            table[f].way := w;
            table[f].held := 0;
            table[f].read_reserved := false;
            victims[victim_count] := f;
            victim_count := victim_count + 1;
            new_victim := f;
            taken_now := taken_now + 1;
          endif;
          e := free_entry();
          assert e != TABLE_ENTRIES "miss without a free table entry";
          table[e].state := FILL;
          table[e].line := l;
          table[e].way := w;
          table[e].step := (seen_valid(w) ? VICTIM_WAIT : READY);
          table[e].held := 0;
          table[e].read_reserved := false;
          taken_now := taken_now + 1;
          word[w] := l;
          valid[w] := true;
          installed := w;
          new_pending := true;
        endif;
      endif;
    endif;

    if u.action = HIT then
      lru := other(u.way);
    endif;

    if is_held | u.action = FAILED_RETURN then
      if reservation[1].access = UPDATE_READ then
        reservation[1].access := NO_ACCESS;
      endif;
      assert reservation[4].access = UPDATE_WRITE "B1 update without its write reservation";
      reservation[4].access := NO_ACCESS;
    endif;

    if is_held then
      if u.slot = HOLD_SLOTS then
        for s : slot_t do
          if u.slot = HOLD_SLOTS & !occupied(s) then
            u.slot := s;
          endif;
        endfor;
        assert u.slot != HOLD_SLOTS "update held without a free slot";
        hold[u.slot].update := u.update;
        hold[u.slot].link := TABLE_ENTRIES;
        hold[u.slot].done := false;
      endif;
      -- link to the line's entry as found by the lookup
      if !new_pending & e != TABLE_ENTRIES & hold[u.slot].link != e then
        assert hold[u.slot].link = TABLE_ENTRIES "held update linked to another entry";
        hold[u.slot].link := e;
        hold[u.slot].wake := false;
        raise_next := e;
      endif;
      hold[u.slot].waiting := true;
      hold[u.slot].wake := woken;
      if new_pending then
        e := entry_of(l);
        for s : slot_t do
          if occupied(s) & hold[s].update.line = l then
            assert hold[s].link = TABLE_ENTRIES "held update of a missed line already linked";
            hold[s].link := e;
            hold[s].wake := false;
            table[e].held := table[e].held + 1;
          endif;
        endfor;
      endif;
    else
      if u.slot != HOLD_SLOTS then
        assert hold[u.slot].link = TABLE_ENTRIES | hold[u.slot].link = e
          "update passes B1 linked to another entry";
        undefine hold[u.slot];
        wake := true;
      endif;
      undefine u.slot;
      u.slot := HOLD_SLOTS;
      undefine u.word;
      undefine u.room;
      next_stage[2] := u;
    endif;
  endif;

  -- ---------------------------------------------------------------------------
  -- Tag port: a pending write takes any cycle without a B0 read
  -- ---------------------------------------------------------------------------
  if pending & !busy(0) then
    tag_sram := pending_word;
    pending := false;
    undefine pending_word;
  endif;
  if new_pending then
    pending := true;
    pending_word := word;
  endif;

  -- ---------------------------------------------------------------------------
  -- Fill write and victim read in their reserved cycles
  -- ---------------------------------------------------------------------------
  if reservation[0].access = FILL_WRITE then
    e := reservation[0].entry;
    assert fill_full & fill_buffer.entry = e & fill_buffer.reserved
      "fill write without its data";
    assert table[e].state = FILL & table[e].step = ISSUED "fill write for an entry not waiting";
    data[table[e].way] := fill_buffer.value;
    table[e].step := WRITTEN;
    undefine fill_buffer;
    fill_full := false;
  endif;

  if reservation[0].access = VICTIM_READ then
    e := reservation[0].entry;
    assert table[e].state = VICTIM & table[e].read_reserved "victim read for an entry not waiting";
    for i := 0 to BUFFER_COUNT - 1 do
      if i < write_backs & !write_back[i].filled & write_back[i].line = table[e].line then
        write_back[i].value := data[table[e].way];
        write_back[i].filled := true;
      endif;
    endfor;
    table[e].state := WB;
    table[e].read_reserved := false;
    for d : entry_t do
      if table[d].state = FILL & table[d].way = table[e].way & table[d].step = VICTIM_WAIT then
        table[d].step := READY;
      endif;
    endfor;
  endif;

  -- ---------------------------------------------------------------------------
  -- Entry apply
  -- ---------------------------------------------------------------------------
  if claim = FILL_WRITE then
    reservation[3].access := FILL_WRITE;
    reservation[3].entry := claim_entry;
    fill_buffer.reserved := true;
  elsif claim = VICTIM_READ then
    reservation[3].access := VICTIM_READ;
    reservation[3].entry := claim_entry;
    assert table[claim_entry].state = VICTIM "victim order list names an entry not in VICTIM";
    table[claim_entry].read_reserved := true;
    write_back[write_backs].line := table[claim_entry].line;
    write_back[write_backs].filled := false;
    write_back[write_backs].answered := false;
    write_backs := write_backs + 1;
    for i := 0 to WAY_COUNT - 2 do
      if i + 1 < victim_count then
        victims[i] := victims[i + 1];
      else
        undefine victims[i];
      endif;
    endfor;
    undefine victims[WAY_COUNT - 1];
    victim_count := victim_count - 1;
  endif;

  if enter then
    next_stage[0].update := candidate;
    next_stage[0].source := source;
    next_stage[0].action := DECIDE;
    if from_hold then
      next_stage[0].slot := offer_slot;
    else
      next_stage[0].slot := HOLD_SLOTS;
      for i := 0 to FIFO_DEPTH - 2 do
        fifo[i] := fifo[i + 1];
      endfor;
      undefine fifo[FIFO_DEPTH - 1];
      fifo_count := fifo_count - 1;
    endif;
    if source = NO_SOURCE then
      reservation[3].access := UPDATE_READ;
      undefine reservation[3].entry;
    endif;
  endif;

  if arrive then
    taken := taken + 1;
    arrivals[arrival] := arrivals[arrival] + 1;
    new_update.line := arrival;
    new_update.seq := arrivals[arrival];
    fifo[fifo_count] := new_update;
    fifo_count := fifo_count + 1;
  endif;

  offer := next_offer;
  offer_slot := next_slot;
  if next_offer = OFFER_HELD then
    hold[next_slot].waiting := false;
  endif;

  -- ---------------------------------------------------------------------------
  -- AXI4 side: fill issue, fill data, write responses
  -- ---------------------------------------------------------------------------
  if fill_issue != TABLE_ENTRIES then
    table[fill_issue].step := ISSUED;
    fills[fill_count] := fill_issue;
    fill_count := fill_count + 1;
  endif;

  if fill_data then
    e := fills[0];
    assert table[e].state = FILL & table[e].step = ISSUED "fill data for an entry not waiting";
    if fill_error then
      errors_left := errors_left - 1;
      table[e].step := FAILED;
    else
      fill_buffer.entry := e;
      fill_buffer.value := memory[table[e].line];
      fill_buffer.reserved := false;
      fill_full := true;
    endif;
    for i := 0 to WAY_COUNT - 2 do
      if i + 1 < fill_count then
        fills[i] := fills[i + 1];
      else
        undefine fills[i];
      endif;
    endfor;
    undefine fills[WAY_COUNT - 1];
    fill_count := fill_count - 1;
  endif;

  -- Buffers answered in an earlier cycle are freed now.
  remove := 0;
  for i := 0 to BUFFER_COUNT - 1 do
    if i < write_backs & write_back[i].answered then
      remove := remove + 1;
    endif;
  endfor;

  if response then
    for i := 0 to BUFFER_COUNT - 1 do
      if i < write_backs & write_back[i].filled & !write_back[i].answered
         & (i = 0 | write_back[i - 1].answered) then
        memory[write_back[i].line] := write_back[i].value;
        write_back[i].answered := true;
        e := entry_of(write_back[i].line);
        assert e != TABLE_ENTRIES & table[e].state = WB "write response for a line not in WB";
        for s : slot_t do
          if occupied(s) & hold[s].link = e then
            hold[s].link := TABLE_ENTRIES;
            hold[s].wake := true;
          endif;
        endfor;
        -- Drop the count raise of an update linked in this cycle, because the
        -- entry is freed now and may be taken by a miss in the next cycle.
        if raise_next = e then
          raise_next := TABLE_ENTRIES;
        endif;
        undefine table[e];
        table[e].state := FREE;
        wake := true;
      endif;
    endfor;
  endif;

  for r := 1 to BUFFER_COUNT do
    if r <= remove then
      for i := 0 to BUFFER_COUNT - 1 do
        if i < BUFFER_COUNT - 1 then
          write_back[i] := write_back[i + 1];
        endif;
      endfor;
      undefine write_back[BUFFER_COUNT - 1];
      write_backs := write_backs - 1;
    endif;
  endfor;

  -- ---------------------------------------------------------------------------
  -- End-of-cycle table transitions, valid bits and wake bits
  -- ---------------------------------------------------------------------------
  -- The held count of an update linked at B1 in the previous cycle is raised
  -- now, unless its entry was freed in this cycle.
  if raise != TABLE_ENTRIES & table[raise].state != FREE then
    table[raise].held := table[raise].held + 1;
  endif;
  raise := raise_next;

  for d : entry_t do
    if table[d].state = FILL & table[d].held + (raise = d ? 1 : 0) = 0 & table[d].step = WRITTEN then
      undefine table[d];
      table[d].state := FREE;
      wake := true;
    elsif table[d].state = FILL & table[d].held + (raise = d ? 1 : 0) = 0 & table[d].step = FAILED then
      next_invalidate := table[d].way;
      undefine table[d];
      table[d].state := FREE;
      wake := true;
    endif;
  endfor;

  -- A miss that installs the way in this cycle keeps its valid bit.
  if invalidate != WAY_COUNT & invalidate != installed then
    valid[invalidate] := false;
  endif;
  invalidate := next_invalidate;

  -- Wake events of the previous cycle set the wake bits now.
  if wake_event then
    for s : slot_t do
      if occupied(s) & hold[s].link = TABLE_ENTRIES then
        hold[s].wake := true;
      endif;
    endfor;
  endif;
  wake_event := wake;

  for s : slot_t do
    if occupied(s) then
      hold[s].done := done_next[s];
    endif;
  endfor;

  last_miss := new_pending;
  last_victim := new_victim;

  -- ---------------------------------------------------------------------------
  -- Advance
  -- ---------------------------------------------------------------------------
  if busy(0) then
    next_stage[1] := stage[0];
    next_stage[1].word := tag_sram;
    -- B1 needs at most two entries, so larger rooms are recorded as two.
    next_stage[1].room := (room_start - taken_now > 2 ? 2 : room_start - taken_now);
  endif;
  if busy(2) then
    next_stage[3] := stage[2];
    if stage[2].action = HIT & stage[2].source = NO_SOURCE then
      next_stage[3].value := read_value;
    endif;
  endif;
  if busy(3) then
    next_stage[4] := stage[3];
  endif;
  if busy(4) then
    next_stage[5] := stage[4];
  endif;
  stage := next_stage;

  for k := 0 to 4 do
    reservation[k] := reservation[k + 1];
  endfor;
  undefine reservation[5];
  reservation[5].access := (enter ? UPDATE_WRITE : NO_ACCESS);
end;
end;

-- -----------------------------------------------------------------------------
-- Start and properties
-- -----------------------------------------------------------------------------

-- Reset state
procedure initialize();
begin
  undefine fifo;
  undefine stage;
  undefine tag_sram;
  undefine pending_word;
  undefine data;
  undefine reservation;
  undefine table;
  undefine hold;
  undefine fills;
  undefine victims;
  undefine fill_buffer;
  undefine write_back;
  fifo_count := 0;
  offer := OFFER_NONE;
  offer_slot := HOLD_SLOTS;
  pending := false;
  last_miss := false;
  last_victim := TABLE_ENTRIES;
  invalidate := WAY_COUNT;
  wake_event := false;
  raise := TABLE_ENTRIES;
  for w : way_t do
    valid[w] := false;
  endfor;
  lru := 0;
  for k : stage_t do
    reservation[k].access := NO_ACCESS;
  endfor;
  for d : entry_t do
    table[d].state := FREE;
  endfor;
  fill_count := 0;
  victim_count := 0;
  fill_full := false;
  write_backs := 0;
  errors_left := FILL_ERRORS;
  taken := 0;
  returned := 0;
  for l : line_t do
    memory[l] := 0;
    arrivals[l] := 0;
    last_seq[l] := 0;
    reference[l] := 0;
  endfor;
end;

startstate
begin
  initialize();
end;

-- A finished run starts again, so that only a bank that stops with work
-- pending has a state whose every successor is itself.
rule "run ends"
  taken = UPDATE_COUNT & returned = UPDATE_COUNT & fifo_count = 0 & offer = OFFER_NONE
  & forall k : stage_t do !busy(k) endforall
  & forall d : entry_t do table[d].state = FREE endforall
  & write_backs = 0 & fill_count = 0 & !fill_full & !pending & invalidate = WAY_COUNT
  & raise = TABLE_ENTRIES
==>
begin
  initialize();
end;

invariant "one table entry per line"
  forall d : entry_t do
    forall g : entry_t do
      d = g | table[d].state = FREE | table[g].state = FREE | table[d].line != table[g].line
    endforall
  endforall;

function linked_count(e : entry_t) : 0..HOLD_SLOTS;
var n : 0..HOLD_SLOTS;
begin
  n := 0;
  for s : slot_t do
    if occupied(s) & hold[s].link = e then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

invariant "held count and pending raise match the linked held updates"
  forall d : entry_t do
    table[d].state = FREE | table[d].held + (raise = d ? 1 : 0) = linked_count(d)
  endforall;

invariant "held updates of a line in FILL are linked to its entry"
  forall d : entry_t do
    table[d].state != FILL | table[d].held + (raise = d ? 1 : 0) = held_updates(table[d].line)
  endforall;

invariant "held updates are linked only to their line's entry"
  forall s : slot_t do
    !occupied(s) | hold[s].link = TABLE_ENTRIES | hold[s].link = entry_of(hold[s].update.line)
  endforall;

invariant "resident lines hold the sequential count"
  forall w : way_t do
    !valid[w] | invalidate = w | isundefined(tag_sram[w]) | pending
    | entry_of(tag_sram[w]) != TABLE_ENTRIES
    | (busy(5) & stage[5].action = HIT & stage[5].update.line = tag_sram[w])
    | data[w] = reference[tag_sram[w]]
  endforall;


liveness "every update returns"
  taken = returned;
