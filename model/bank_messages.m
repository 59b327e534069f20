-- =============================================================================
-- bank_messages.m    Refcount bank messages against an AXI4 network
-- =============================================================================

const
  LINE_COUNT    : 4;
  WAY_COUNT     : 2;
  BUFFER_COUNT  : 1;
  HOLD_SLOTS    : 3;
  PIPE_DEPTH    : 2;
  TABLE_ENTRIES : 3;
  UPDATE_COUNT  : 6;
  COUNTER_MAX   : 2;
  FILL_ERRORS   : 1;

type
  line_t    : scalarset(LINE_COUNT);
  slot_t    : scalarset(HOLD_SLOTS);
  way_t     : 0..WAY_COUNT-1;
  buffer_t  : 0..BUFFER_COUNT-1;
  entry_t   : 0..TABLE_ENTRIES-1;
  link_t    : 0..TABLE_ENTRIES;
  value_t   : 0..COUNTER_MAX;
  count_t   : 0..UPDATE_COUNT;

  entry_state_t : enum { FREE, FILL, VICTIM, WB };
  fill_step_t   : enum { VICTIM_WAIT, READY, ISSUED, WRITTEN, FAILED };
  flush_state_t : enum { FLUSH_NONE, FLUSH_RUNNING, FLUSH_DONE };

  update_t : record
    line : line_t;
    seq  : count_t;
  end;

  entry_record_t : record
    state  : entry_state_t;
    line   : line_t;
    way    : way_t;
    step   : fill_step_t;
    held   : 0..HOLD_SLOTS;
  end;

  pipe_record_t : record
    update : update_t;
    way    : way_t;
  end;

  slot_record_t : record
    update : update_t;
    link   : link_t;
    wake   : boolean;
  end;

  buffer_record_t : record
    line  : line_t;
    value : value_t;
    sent  : boolean;
  end;

  read_t : record
    entry   : entry_t;
    line    : line_t;
    sampled : boolean;
    failed  : boolean;
    value   : value_t;
  end;

  write_t : record
    line    : line_t;
    value   : value_t;
    applied : boolean;
  end;

var
  -- bank
  tag         : array [way_t] of line_t;
  valid       : array [way_t] of boolean;
  data        : array [way_t] of value_t;
  lru         : way_t;
  table       : array [entry_t] of entry_record_t;
  hold        : array [slot_t] of slot_record_t;
  pipe        : array [0..PIPE_DEPTH-1] of pipe_record_t;
  pipe_count  : 0..PIPE_DEPTH;
  victims     : array [way_t] of entry_t;
  victim_count: 0..WAY_COUNT;
  buffer      : array [buffer_t] of buffer_record_t;
  flush_state : flush_state_t;

  -- network and memory
  reads       : array [0..WAY_COUNT-1] of read_t;
  read_count  : 0..WAY_COUNT;
  writes      : array [buffer_t] of write_t;
  write_count : 0..BUFFER_COUNT;
  memory      : array [line_t] of value_t;
  errors_left : 0..FILL_ERRORS;

  -- sequential reference
  taken       : count_t;
  returned    : count_t;
  arrivals    : array [line_t] of count_t;
  last_seq    : array [line_t] of count_t;
  reference   : array [line_t] of value_t;

-- -----------------------------------------------------------------------------
-- Queries
-- -----------------------------------------------------------------------------

function other(w : way_t) : way_t;
begin
  return WAY_COUNT - 1 - w;
end;

function held(s : slot_t) : boolean;
begin
  return !isundefined(hold[s].update.line);
end;

function free_slots() : 0..HOLD_SLOTS;
var n : 0..HOLD_SLOTS;
begin
  n := 0;
  for s : slot_t do
    if !held(s) then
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
    if held(s) & hold[s].update.line = l then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function older_held(s : slot_t) : boolean;
begin
  return exists t : slot_t do
    held(t) & hold[t].update.line = hold[s].update.line & hold[t].update.seq < hold[s].update.seq
  endexists;
end;

-- Table entry of a line, or TABLE_ENTRIES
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

function free_entries() : 0..TABLE_ENTRIES;
var n : 0..TABLE_ENTRIES;
begin
  n := 0;
  for e : entry_t do
    if table[e].state = FREE then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function fill_named(w : way_t) : boolean;
begin
  return exists e : entry_t do table[e].state = FILL & table[e].way = w endexists;
end;

-- Way written by an update between B1 and B5
function in_pipe(w : way_t) : boolean;
begin
  return exists i : 0..PIPE_DEPTH-1 do i < pipe_count & pipe[i].way = w endexists;
end;

function evictable(w : way_t) : boolean;
begin
  return valid[w] & !fill_named(w) & !in_pipe(w);
end;

-- Victim way of a miss, or WAY_COUNT when there is none
function victim_way() : 0..WAY_COUNT;
begin
  for w : way_t do
    if !valid[w] then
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

function tag_hit(l : line_t) : 0..WAY_COUNT;
begin
  for w : way_t do
    if valid[w] & tag[w] = l then
      return w;
    endif;
  endfor;
  return WAY_COUNT;
end;

function eligible(s : slot_t) : boolean;
var link : link_t;
begin
  if !held(s) | older_held(s) then
    return false;
  endif;
  link := hold[s].link;
  if link = TABLE_ENTRIES then
    return hold[s].wake;
  endif;
  return table[link].state = FILL & (table[link].step = WRITTEN | table[link].step = FAILED);
end;

function idle() : boolean;
begin
  return taken = returned & pipe_count = 0 & free_slots() = HOLD_SLOTS
       & read_count = 0 & write_count = 0
       & forall b : buffer_t do isundefined(buffer[b].line) endforall
       & forall e : entry_t do table[e].state = FREE endforall;
end;

-- -----------------------------------------------------------------------------
-- Bank actions
-- -----------------------------------------------------------------------------

procedure wake_all();
begin
  for s : slot_t do
    if held(s) & hold[s].link = TABLE_ENTRIES then
      hold[s].wake := true;
    endif;
  endfor;
end;

procedure free_table_entry(e : entry_t);
begin
  undefine table[e];
  table[e].state := FREE;
  wake_all();
end;

procedure put_hold(u : update_t; s : slot_t);
var link : link_t;
begin
  assert !held(s) "update held without a free slot";
  link := entry_of(u.line);
  if link != TABLE_ENTRIES then
    table[link].held := table[link].held + 1;
  endif;
  hold[s].update := u;
  hold[s].link := link;
  hold[s].wake := false;
end;

procedure release_slot(s : slot_t);
var link : link_t;
begin
  link := hold[s].link;
  if link != TABLE_ENTRIES then
    table[link].held := table[link].held - 1;
  endif;
  undefine hold[s];
  wake_all();
end;

procedure start_pipe(u : update_t; w : way_t);
begin
  assert pipe_count < PIPE_DEPTH "pipeline overflow";
  pipe[pipe_count].update := u;
  pipe[pipe_count].way := w;
  pipe_count := pipe_count + 1;
  lru := other(w);
end;

-- Held count 0 ends FILL
procedure close_fill(e : entry_t);
begin
  if table[e].state = FILL & table[e].held = 0 then
    if table[e].step = FAILED then
      valid[table[e].way] := false;
      undefine tag[table[e].way];
      undefine data[table[e].way];
      free_table_entry(e);
    else
      free_table_entry(e);
    endif;
  endif;
end;

-- B1 decision. A re-entered update passes its own slot, an input update a free one.
procedure decide(u : update_t; s : slot_t; reentered : boolean);
var e : link_t;
var w : 0..WAY_COUNT;
var victim : link_t;
begin
  e := entry_of(u.line);

  -- older held update of the line
  if reentered then
    if exists t : slot_t do
         t != s & held(t) & hold[t].update.line = u.line & hold[t].update.seq < u.seq
       endexists then
      hold[s].wake := false;
      return;
    endif;
  elsif held_updates(u.line) > 0 then
    put_hold(u, s);
    return;
  endif;

  -- re-entry after the fill
  if e != TABLE_ENTRIES & table[e].state = FILL & reentered
     & (table[e].step = WRITTEN | table[e].step = FAILED) then
    release_slot(s);
    if table[e].step = WRITTEN then
      start_pipe(u, table[e].way);
    else
      returned := returned + 1;
    endif;
    close_fill(e);
    return;
  endif;

  -- line under fill, victim or write-back
  if e != TABLE_ENTRIES then
    if reentered then
      hold[s].wake := false;
    else
      put_hold(u, s);
    endif;
    return;
  endif;

  -- tag hit
  w := tag_hit(u.line);
  if w != WAY_COUNT then
    if reentered then release_slot(s); endif;
    start_pipe(u, w);
    return;
  endif;

  -- no victim way, woken at once when only the pipeline blocks a way
  w := victim_way();
  if w = WAY_COUNT then
    if !reentered then
      put_hold(u, s);
    endif;
    hold[s].wake := exists v : way_t do valid[v] & !fill_named(v) & in_pipe(v) endexists;
    return;
  endif;

  -- no room in the table
  if free_entries() < (valid[w] ? 2 : 1) then
    if reentered then
      hold[s].wake := false;
    else
      put_hold(u, s);
    endif;
    return;
  endif;

  -- miss
  if reentered then
    hold[s].wake := false;
  else
    put_hold(u, s);
  endif;
  victim := TABLE_ENTRIES;
  if valid[w] then
    victim := free_entry();
    assert victim != TABLE_ENTRIES "miss without a free table entry";
    table[victim].state := VICTIM;
    table[victim].line := tag[w];
    table[victim].way := w;
    table[victim].held := 0;
    victims[victim_count] := victim;
    victim_count := victim_count + 1;
  endif;
  e := free_entry();
  assert e != TABLE_ENTRIES "miss without a free table entry";
  table[e].state := FILL;
  table[e].line := u.line;
  table[e].way := w;
  table[e].step := (victim = TABLE_ENTRIES ? READY : VICTIM_WAIT);
  table[e].held := 0;
  tag[w] := u.line;
  valid[w] := true;
  for t : slot_t do
    if held(t) & hold[t].update.line = u.line then
      hold[t].link := e;
      table[e].held := table[e].held + 1;
    endif;
  endfor;
end;

-- -----------------------------------------------------------------------------
-- Rules: bank
-- -----------------------------------------------------------------------------

ruleset l : line_t; s : slot_t do
  rule "update arrives"
    flush_state = FLUSH_NONE & taken < UPDATE_COUNT & pipe_count < PIPE_DEPTH
    & !held(s) & !exists t : slot_t do eligible(t) endexists
  ==>
  var u : update_t;
  begin
    taken := taken + 1;
    arrivals[l] := arrivals[l] + 1;
    u.line := l;
    u.seq := arrivals[l];
    decide(u, s, false);
  end;
end;

ruleset s : slot_t do
  rule "held update re-enters"
    eligible(s) & pipe_count < PIPE_DEPTH
  ==>
  begin
    decide(hold[s].update, s, true);
  end;
end;

rule "update written"
  pipe_count > 0
==>
var l : line_t;
var w : way_t;
begin
  l := pipe[0].update.line;
  w := pipe[0].way;
  assert valid[w] & tag[w] = l "write to a way that does not hold the line";
  assert data[w] = reference[l] "stale data in the cache";
  assert pipe[0].update.seq > last_seq[l] "updates of one line out of order";
  if data[w] < COUNTER_MAX then
    data[w] := data[w] + 1;
    reference[l] := reference[l] + 1;
  endif;
  last_seq[l] := pipe[0].update.seq;
  returned := returned + 1;
  for i := 0 to PIPE_DEPTH - 2 do
    pipe[i] := pipe[i + 1];
  endfor;
  undefine pipe[PIPE_DEPTH - 1];
  pipe_count := pipe_count - 1;
end;

-- Victims are read in miss order.
ruleset b : buffer_t do
  rule "victim read into a write-back buffer"
    victim_count > 0 & isundefined(buffer[b].line)
  ==>
  var e : entry_t;
  var w : way_t;
  begin
    e := victims[0];
    assert table[e].state = VICTIM "victim order list names an entry not in VICTIM";
    for i := 0 to WAY_COUNT - 2 do
      if i + 1 < victim_count then
        victims[i] := victims[i + 1];
      else
        undefine victims[i];
      endif;
    endfor;
    undefine victims[WAY_COUNT - 1];
    victim_count := victim_count - 1;
    w := table[e].way;
    buffer[b].line := table[e].line;
    buffer[b].value := data[w];
    buffer[b].sent := false;
    table[e].state := WB;
    for f : entry_t do
      if table[f].state = FILL & table[f].way = w & table[f].step = VICTIM_WAIT then
        table[f].step := READY;
      endif;
    endfor;
  end;
end;

-- Fills are issued one at a time in table entry order.
ruleset e : entry_t do
  rule "fill issued"
    table[e].state = FILL & table[e].step = READY
    & !exists d : entry_t do d < e & table[d].state = FILL & table[d].step = READY endexists
  ==>
  begin
    table[e].step := ISSUED;
    reads[read_count].entry := e;
    reads[read_count].line := table[e].line;
    reads[read_count].sampled := false;
    reads[read_count].failed := false;
    read_count := read_count + 1;
  end;
end;

rule "fill data"
  read_count > 0 & reads[0].sampled
==>
var e : entry_t;
var w : way_t;
begin
  e := reads[0].entry;
  assert table[e].state = FILL & table[e].step = ISSUED & table[e].line = reads[0].line
    "fill data for an entry that is not waiting for it";
  w := table[e].way;
  assert !exists v : entry_t do table[v].state = VICTIM & table[v].way = w endexists
    "fill data would overwrite a victim";
  if reads[0].failed then
    table[e].step := FAILED;
  else
    assert reads[0].value = reference[reads[0].line] "fill returned stale data";
    data[w] := reads[0].value;
    table[e].step := WRITTEN;
  endif;
  for i := 0 to WAY_COUNT - 2 do
    reads[i] := reads[i + 1];
  endfor;
  undefine reads[WAY_COUNT - 1];
  read_count := read_count - 1;
end;

-- Flush reads each valid way into a write-back buffer and invalidates it.
ruleset w : way_t; b : buffer_t do
  rule "flush reads a line"
    flush_state = FLUSH_RUNNING & valid[w] & isundefined(buffer[b].line)
  ==>
  begin
    buffer[b].line := tag[w];
    buffer[b].value := data[w];
    buffer[b].sent := false;
    valid[w] := false;
    undefine tag[w];
    undefine data[w];
  end;
end;

rule "flush starts"
  flush_state = FLUSH_NONE & idle()
==>
begin
  flush_state := FLUSH_RUNNING;
end;

rule "flush ends"
  flush_state = FLUSH_RUNNING
  & forall w : way_t do !valid[w] endforall
  & forall b : buffer_t do isundefined(buffer[b].line) endforall
==>
begin
  flush_state := FLUSH_DONE;
end;

-- -----------------------------------------------------------------------------
-- Rules: AXI4 network and memory
-- -----------------------------------------------------------------------------

-- Buffers are offered in the order taken, and the write channel may stall.
ruleset b : buffer_t do
  rule "write channel takes a write-back"
    !isundefined(buffer[b].line) & !buffer[b].sent & write_count < BUFFER_COUNT
  ==>
  begin
    writes[write_count].line := buffer[b].line;
    writes[write_count].value := buffer[b].value;
    writes[write_count].applied := false;
    write_count := write_count + 1;
    buffer[b].sent := true;
  end;
end;

ruleset i : buffer_t do
  rule "memory applies a write"
    i < write_count & !writes[i].applied & (i = 0 | writes[i - 1].applied)
  ==>
  begin
    memory[writes[i].line] := writes[i].value;
    writes[i].applied := true;
  end;
end;

rule "write response"
  write_count > 0 & writes[0].applied
==>
var l : line_t;
var e : link_t;
begin
  l := writes[0].line;
  e := entry_of(l);
  assert flush_state = FLUSH_RUNNING | (e != TABLE_ENTRIES & table[e].state = WB)
    "write response for a line not in WB";
  for b : buffer_t do
    if !isundefined(buffer[b].line) & buffer[b].sent & buffer[b].line = l then
      undefine buffer[b];
    endif;
  endfor;
  if e != TABLE_ENTRIES then
    for s : slot_t do
      if held(s) & hold[s].link = e then
        hold[s].link := TABLE_ENTRIES;
      endif;
    endfor;
    free_table_entry(e);
  endif;
  for i : buffer_t do
    if i < BUFFER_COUNT - 1 then
      writes[i] := writes[i + 1];
    endif;
  endfor;
  undefine writes[BUFFER_COUNT - 1];
  write_count := write_count - 1;
end;

ruleset i : 0..WAY_COUNT-1; fail : boolean do
  rule "memory serves a fill"
    i < read_count & !reads[i].sampled & (i = 0 | reads[i - 1].sampled)
    & (!fail | errors_left > 0)
  ==>
  var l : line_t;
  begin
    l := reads[i].line;
    assert forall b : buffer_t do isundefined(buffer[b].line) | buffer[b].line != l endforall
      "fill reads memory while a write-back of its line is outstanding";
    reads[i].sampled := true;
    if fail then
      reads[i].failed := true;
      errors_left := errors_left - 1;
    else
      reads[i].value := memory[l];
    endif;
  end;
end;

-- -----------------------------------------------------------------------------
-- Start and properties
-- -----------------------------------------------------------------------------

startstate
begin
  undefine tag;
  undefine data;
  undefine table;
  undefine hold;
  undefine pipe;
  undefine victims;
  undefine buffer;
  undefine reads;
  undefine writes;
  for w : way_t do
    valid[w] := false;
  endfor;
  for e : entry_t do
    table[e].state := FREE;
  endfor;
  for l : line_t do
    memory[l] := 0;
    reference[l] := 0;
    arrivals[l] := 0;
    last_seq[l] := 0;
  endfor;
  lru := 0;
  pipe_count := 0;
  victim_count := 0;
  read_count := 0;
  write_count := 0;
  flush_state := FLUSH_NONE;
  errors_left := FILL_ERRORS;
  taken := 0;
  returned := 0;
end;

-- Cache copy of a line that holds its data
function cached(l : line_t) : boolean;
var e : link_t;
begin
  e := entry_of(l);
  return tag_hit(l) != WAY_COUNT
       & (e = TABLE_ENTRIES | (table[e].state = FILL & table[e].step = WRITTEN));
end;

function victim_held(l : line_t) : boolean;
var e : link_t;
begin
  e := entry_of(l);
  return e != TABLE_ENTRIES & table[e].state = VICTIM;
end;

function buffered(l : line_t) : boolean;
begin
  return exists b : buffer_t do !isundefined(buffer[b].line) & buffer[b].line = l endexists;
end;

invariant "one owner per line"
  forall l : line_t do
    (cached(l) ? 1 : 0) + (victim_held(l) ? 1 : 0) + (buffered(l) ? 1 : 0) <= 1
  endforall;

invariant "owner holds the latest data"
  forall l : line_t do
      (cached(l) -> data[tag_hit(l)] = reference[l])
    & (victim_held(l) -> data[table[entry_of(l)].way] = reference[l])
    & forall b : buffer_t do
        !isundefined(buffer[b].line) & buffer[b].line = l -> buffer[b].value = reference[l]
      endforall
    & (!cached(l) & !victim_held(l) & !buffered(l) -> memory[l] = reference[l])
  endforall;

invariant "held updates are linked to their line's entry"
  forall s : slot_t do
    held(s) -> hold[s].link = entry_of(hold[s].update.line)
  endforall
  & forall e : entry_t do
    table[e].state != FREE -> table[e].held = held_updates(table[e].line)
  endforall;

invariant "memory equals the sequential count after a flush"
  flush_state = FLUSH_DONE -> forall l : line_t do memory[l] = reference[l] endforall;

liveness "every update returns and every flush ends"
  taken = returned & flush_state != FLUSH_RUNNING;
