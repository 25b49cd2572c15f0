-- ============================================================================
-- l2c_messages.m : message protocol of bank, top and walk
-- ============================================================================

-- The first SHARED_LINES lines share leaf group 0, and every later line has
-- a group of its own. Lines from MAPPED_LINES on have an invalid interior
-- pointer, so every walk for them ends in NOLINE. All lines share one set.
-- With SENDER_LIST the sender takes a line's waiters at its head, a later
-- waiter waits for the next sequence, and an entry may move to its row
-- while its last sequence is being sent. Otherwise a waiter that arrives
-- during a sequence joins it.
--
-- ROWS close rows take the open and owed lines of a freed entry. With none,
-- every entry keeps its lines until its last close, as when all rows are
-- taken.
--
-- FULL_MARKS marks a line of a failed entry as listed for every miss listed
-- or kept behind it while the line is open or still to be sent, and a waiter
-- that the pass moves into an entry takes the mark off its line, as the walk
-- does. Without it the mark is set only at a miss's arrival and only for an
-- open line, and cleared only with the entry, which lets a CLOSE go ahead of
-- a listed access (case 5.13).
--
-- HANDOVER lets a fetch's last beat hand its line's sequence to the
-- sender's landed register and free the entry, and needs SENDER_LIST and a
-- row. FETCH_ERRORS lets a leaf fetch fail, and needs a single value, because
-- the reference applies an UPDATE at issue.

const
  LINES        : 3;
  SHARED_LINES : 2;
  GROUPS       : LINES - SHARED_LINES + 1;
  MAPPED_LINES : 2;
  WAYS         : 1;
  REQUESTS     : 2;
  SLOTS        : 2;
  ENTRIES      : 1;
  ROWS         : 0;
  VALUES       : 2;
  ACC_DEPTH    : 1;
  MISS_DEPTH   : 2;
  FILL_DEPTH   : 2;
  WT_DEPTH     : 1;
  AXI_DEPTH    : 1;
  UPDATES      : true;
  SENDER_LIST  : false;
  HANDOVER     : false;
  FETCH_ERRORS : false;
  FULL_MARKS   : true;

type
  line_t    : 0..LINES-1;
  group_t   : 0..GROUPS-1;
  way_t     : 0..WAYS-1;
  request_t : scalarset(REQUESTS);
  slot_t    : scalarset(SLOTS);
  value_t   : 0..VALUES-1;
  op_t      : enum { LOOKUP, UPDATE };
  status_t  : enum { HIT, UNMAPPED, WALK_ERROR };

  fill_kind_t : enum { LINE, ADDR, NOLINE, REPLAY, CLOSE };
  walk_line_t : enum { WALK_IDLE, WALK_LANDED, WALK_SENDING, WALK_AWAITING };

  request_record : record
    valid   : boolean;
    op      : op_t;
    line    : line_t;
    status  : status_t;
    value   : value_t;
    slot    : slot_t;
    exposed : boolean;
  end;

  slot_record : record
    valid   : boolean;
    parked  : boolean;
    request : request_t;
  end;

  miss_message : record
    marker  : boolean;
    line    : line_t;
    request : request_t;
    hit     : boolean;
  end;

  fill_message : record
    kind    : fill_kind_t;
    line    : line_t;
    value   : value_t;
    request : request_t;
    last    : boolean;
    fault   : boolean;
  end;

  write_message : record
    none  : boolean;
    line  : line_t;
    value : value_t;
  end;

  way_record : record
    valid : boolean;
    line  : line_t;
    value : value_t;
  end;

  waiter_record : record
    line    : line_t;
    request : request_t;
    hit     : boolean;
    listed  : boolean;
    kept    : boolean;
    taken   : boolean;
    held    : boolean;
  end;

var
  -- sequential reference and DRAM
  reference : array [line_t] of value_t;
  dram      : array [line_t] of value_t;

  -- top
  ready         : boolean;
  reset_used    : boolean;
  requests      : array [request_t] of request_record;
  slots         : array [slot_t] of slot_record;
  acc_queue     : array [0..ACC_DEPTH-1] of request_t;
  acc_count     : 0..ACC_DEPTH;

  -- bank
  ways          : array [way_t] of way_record;
  pending       : array [line_t] of boolean;
  marker_sent   : array [line_t] of boolean;
  late          : array [line_t] of boolean;
  fill_active   : boolean;
  fill_line     : line_t;
  fill_noline   : boolean;
  fill_error    : boolean;
  fill_held     : boolean;
  held_value    : value_t;

  -- channels
  miss_queue    : array [0..MISS_DEPTH-1] of miss_message;
  miss_count    : 0..MISS_DEPTH;
  fill_queue    : array [0..FILL_DEPTH-1] of fill_message;
  fill_count    : 0..FILL_DEPTH;
  wt_queue      : array [0..WT_DEPTH-1] of write_message;
  wt_count      : 0..WT_DEPTH;
  axi_queue     : array [0..AXI_DEPTH-1] of write_message;
  axi_count     : 0..AXI_DEPTH;

  -- walk
  waiters       : array [0..REQUESTS-1] of waiter_record;
  waiter_count  : 0..REQUESTS;
  entry         : array [group_t] of boolean;
  collecting    : array [group_t] of boolean;
  pass_active   : boolean;
  reading       : array [group_t] of boolean;
  write_count   : array [group_t] of 0..REQUESTS+WT_DEPTH+AXI_DEPTH;
  walk_state    : array [line_t] of walk_line_t;
  close_owed    : array [line_t] of boolean;
  row           : array [group_t] of boolean;
  counted       : array [line_t] of boolean;
  marked        : array [line_t] of boolean;
  slot_value    : array [line_t] of value_t;
  slot_valid    : array [line_t] of boolean;
  dirty         : array [line_t] of boolean;
  failed        : array [group_t] of boolean;
  fetch_held    : array [group_t] of boolean;
  held_replays  : array [group_t] of 0..REQUESTS;
  list_held     : boolean;
  landed_value  : value_t;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function group_of(l : line_t) : group_t;
begin
  if l < SHARED_LINES then return 0; else return l - SHARED_LINES + 1; endif;
end;

function mapped(l : line_t) : boolean;
begin
  return l < MAPPED_LINES;
end;

-- The lines of a group are all mapped or all unmapped.
function group_mapped(g : group_t) : boolean;
begin
  return exists l : line_t do group_of(l) = g & mapped(l) endexists;
end;

function cached(l : line_t) : boolean;
begin
  return exists w : way_t do ways[w].valid & ways[w].line = l endexists;
end;

function way_of(l : line_t) : way_t;
begin
  for w : way_t do
    if ways[w].valid & ways[w].line = l then return w; endif;
  endfor;
  error "line not cached";
end;

function entries_used() : 0..GROUPS;
var n : 0..GROUPS;
begin
  n := 0;
  for g : group_t do
    if entry[g] then n := n + 1; endif;
  endfor;
  return n;
end;

function rows_used() : 0..GROUPS;
var n : 0..GROUPS;
begin
  n := 0;
  for g : group_t do
    if row[g] then n := n + 1; endif;
  endfor;
  return n;
end;

-- open or owed lines of a group
function group_open(g : group_t) : boolean;
begin
  return exists l : line_t do
    group_of(l) = g & (walk_state[l] != WALK_IDLE | close_owed[l])
  endexists;
end;

function held_by_update(l : line_t) : boolean;
begin
  return exists s : slot_t do
    slots[s].valid & !slots[s].parked & requests[slots[s].request].line = l
  endexists;
end;

function waiting_for(l : line_t) : boolean;
begin
  return exists i : 0..REQUESTS-1 do i < waiter_count & waiters[i].line = l endexists;
end;

-- first waiter of a line in arrival order
function first_waiter(l : line_t) : 0..REQUESTS-1;
begin
  for i : 0..REQUESTS-1 do
    if i < waiter_count & waiters[i].line = l then return i; endif;
  endfor;
  error "no waiter";
end;

-- waiters of a line in its entry, as opposed to listed ones
function joined_for(l : line_t) : boolean;
begin
  return exists i : 0..REQUESTS-1 do
    i < waiter_count & waiters[i].line = l & !waiters[i].listed
  endexists;
end;

-- waiters of a line taken by the sender, or all joined ones without
-- SENDER_LIST
function replay_due(i : 0..REQUESTS-1; l : line_t) : boolean;
begin
  return i < waiter_count & waiters[i].line = l & !waiters[i].listed
       & (waiters[i].taken | !SENDER_LIST);
end;

function taken_for(l : line_t) : boolean;
begin
  return exists i : 0..REQUESTS-1 do replay_due(i, l) endexists;
end;

function first_replay(l : line_t) : 0..REQUESTS-1;
begin
  for i : 0..REQUESTS-1 do
    if replay_due(i, l) then return i; endif;
  endfor;
  error "no waiter to replay";
end;

function untaken_for(l : line_t) : boolean;
begin
  return exists i : 0..REQUESTS-1 do
    i < waiter_count & waiters[i].line = l & !waiters[i].listed & !waiters[i].taken
  endexists;
end;

-- The sender holds an entry's list from the head of a sequence it took to
-- the last replay, which puts the waiters of other lines back.
function holds_list(g : group_t) : boolean;
begin
  return list_held
       & exists l : line_t do group_of(l) = g & walk_state[l] = WALK_SENDING endexists;
end;

function landed() : boolean;
begin
  return exists l : line_t do walk_state[l] = WALK_LANDED endexists;
end;

-- a line that the group's leaf fetch would serve
function fetch_wanted(g : group_t) : boolean;
begin
  return exists l : line_t do
    group_of(l) = g & mapped(l) & walk_state[l] = WALK_IDLE & !close_owed[l]
    & waiting_for(l)
    & !waiters[first_waiter(l)].listed & !waiters[first_waiter(l)].hit
    & !slot_valid[l]
  endexists;
end;

function listed_count() : 0..REQUESTS;
var n : 0..REQUESTS;
begin
  n := 0;
  for i : 0..REQUESTS-1 do
    if i < waiter_count & waiters[i].listed then n := n + 1; endif;
  endfor;
  return n;
end;

function sequence_open() : boolean;
begin
  return exists l : line_t do walk_state[l] = WALK_SENDING endexists;
end;

function pass_kept() : boolean;
begin
  return exists i : 0..REQUESTS-1 do i < waiter_count & waiters[i].kept endexists;
end;

function group_kept(g : group_t) : boolean;
begin
  return exists i : 0..REQUESTS-1 do
    i < waiter_count & waiters[i].kept & group_of(waiters[i].line) = g
  endexists;
end;

function pass_next() : 0..REQUESTS;
begin
  for i : 0..REQUESTS-1 do
    if i < waiter_count & waiters[i].listed & !waiters[i].kept then return i; endif;
  endfor;
  return REQUESTS;
end;

-- Anything still on its way that ends in a sequence or a close of the line
function close_coming(l : line_t) : boolean;
begin
  return (fill_active & fill_line = l)
       | walk_state[l] != WALK_IDLE
       | close_owed[l]
       | waiting_for(l)
       | (exists i : 0..MISS_DEPTH-1 do i < miss_count & miss_queue[i].line = l endexists)
       | (exists i : 0..FILL_DEPTH-1 do i < fill_count & fill_queue[i].line = l endexists);
end;

function writes_queued(l : line_t) : boolean;
begin
  return (exists i : 0..WT_DEPTH-1 do i < wt_count & wt_queue[i].line = l endexists)
       | (exists i : 0..AXI_DEPTH-1 do i < axi_count & axi_queue[i].line = l endexists);
end;

function update_open(l : line_t) : boolean;
begin
  return exists r : request_t do
    requests[r].valid & requests[r].op = UPDATE & requests[r].line = l
  endexists;
end;

-- ----------------------------------------------------------------------------
-- Channel procedures
-- ----------------------------------------------------------------------------

procedure send_miss(l : line_t; r : request_t; hit : boolean);
begin
  assert miss_count < MISS_DEPTH "miss queue overflow";
  miss_queue[miss_count].marker := false;
  miss_queue[miss_count].line := l;
  miss_queue[miss_count].request := r;
  miss_queue[miss_count].hit := hit;
  miss_count := miss_count + 1;
end;

procedure send_marker(l : line_t; hit : boolean);
begin
  assert miss_count < MISS_DEPTH "miss queue overflow";
  miss_queue[miss_count].marker := true;
  miss_queue[miss_count].line := l;
  undefine miss_queue[miss_count].request;
  miss_queue[miss_count].hit := hit;
  miss_count := miss_count + 1;
end;

procedure pop_miss();
begin
  for i : 0..MISS_DEPTH-1 do
    if i + 1 < miss_count then miss_queue[i] := miss_queue[i+1]; endif;
  endfor;
  undefine miss_queue[miss_count-1];
  miss_count := miss_count - 1;
end;

procedure send_fill(kind : fill_kind_t; l : line_t);
begin
  assert fill_count < FILL_DEPTH "fill queue overflow";
  undefine fill_queue[fill_count];
  fill_queue[fill_count].kind := kind;
  fill_queue[fill_count].line := l;
  fill_count := fill_count + 1;
end;

procedure pop_fill();
begin
  for i : 0..FILL_DEPTH-1 do
    if i + 1 < fill_count then fill_queue[i] := fill_queue[i+1]; endif;
  endfor;
  undefine fill_queue[fill_count-1];
  fill_count := fill_count - 1;
end;

procedure send_write(none : boolean; l : line_t; v : value_t);
begin
  assert wt_count < WT_DEPTH "write-through queue overflow";
  wt_queue[wt_count].none := none;
  wt_queue[wt_count].line := l;
  if none then
    undefine wt_queue[wt_count].value;
  else
    wt_queue[wt_count].value := v;
  endif;
  wt_count := wt_count + 1;
end;

procedure pop_write();
begin
  for i : 0..WT_DEPTH-1 do
    if i + 1 < wt_count then wt_queue[i] := wt_queue[i+1]; endif;
  endfor;
  undefine wt_queue[wt_count-1];
  wt_count := wt_count - 1;
end;

procedure pop_axi();
begin
  for i : 0..AXI_DEPTH-1 do
    if i + 1 < axi_count then axi_queue[i] := axi_queue[i+1]; endif;
  endfor;
  undefine axi_queue[axi_count-1];
  axi_count := axi_count - 1;
end;

-- A close row is freed with its last open or owed line, and its listed
-- marks go with it.
procedure settle_row(g : group_t);
begin
  if row[g] & !group_open(g) then
    row[g] := false;
    for l : line_t do
      if group_of(l) = g then counted[l] := false; endif;
    endfor;
  endif;
end;

-- A new entry takes back the bits of its group's row.
procedure give_entry(g : group_t);
begin
  assert !entry[g] "second entry for one group";
  entry[g] := true;
  row[g] := false;
end;

procedure free_entry(g : group_t);
begin
  entry[g] := false;
  failed[g] := false;
  fetch_held[g] := false;
  held_replays[g] := 0;
  for l : line_t do
    if group_of(l) = g then
      marked[l] := false;
      slot_valid[l] := false;
      undefine slot_value[l];
      dirty[l] := false;
    endif;
  endfor;
end;

procedure remove_waiter(k : 0..REQUESTS-1);
begin
  for i : 0..REQUESTS-1 do
    if i >= k & i + 1 < waiter_count then waiters[i] := waiters[i+1]; endif;
  endfor;
  undefine waiters[waiter_count-1];
  waiter_count := waiter_count - 1;
end;

-- Every response is compared with the reference value taken at issue. Only
-- a request accepted before a failed fetch of its group may end in error.
procedure respond(r : request_t; status : status_t; v : value_t);
begin
  assert requests[r].valid "response without a request";
  if status = WALK_ERROR then
    assert requests[r].exposed "access accepted after its walk failed ends in error";
  else
    assert requests[r].status = status "response status differs from issue order";
  endif;
  if status = HIT then
    assert requests[r].value = v "response data differs from issue order";
  endif;
  if requests[r].op = UPDATE then
    assert slots[requests[r].slot].valid & slots[requests[r].slot].request = r
      "hazard slot freed before the merge";
    undefine slots[requests[r].slot];
    slots[requests[r].slot].valid := false;
  endif;
  undefine requests[r];
  requests[r].valid := false;
end;

procedure clear_core();
begin
  for r : request_t do
    undefine requests[r];
    requests[r].valid := false;
  endfor;
  for s : slot_t do
    undefine slots[s];
    slots[s].valid := false;
  endfor;
  undefine acc_queue;
  acc_count := 0;
  for w : way_t do
    undefine ways[w];
    ways[w].valid := false;
  endfor;
  for l : line_t do
    pending[l] := false;
    marker_sent[l] := false;
    late[l] := false;
    walk_state[l] := WALK_IDLE;
    close_owed[l] := false;
    counted[l] := false;
    marked[l] := false;
    undefine slot_value[l];
    slot_valid[l] := false;
    dirty[l] := false;
  endfor;
  fill_active := false;
  undefine fill_line;
  undefine fill_noline;
  undefine fill_error;
  undefine fill_held;
  undefine held_value;
  undefine miss_queue;
  miss_count := 0;
  undefine fill_queue;
  fill_count := 0;
  undefine wt_queue;
  wt_count := 0;
  undefine axi_queue;
  axi_count := 0;
  undefine waiters;
  waiter_count := 0;
  pass_active := false;
  list_held := false;
  undefine landed_value;
  for g : group_t do
    entry[g] := false;
    row[g] := false;
    collecting[g] := false;
    reading[g] := false;
    write_count[g] := 0;
    failed[g] := false;
    fetch_held[g] := false;
    held_replays[g] := 0;
  endfor;
end;

startstate
begin
  clear_core();
  for l : line_t do
    reference[l] := 0;
    dram[l] := 0;
  endfor;
  ready := true;
  reset_used := false;
  assert !FETCH_ERRORS | VALUES = 1 "fetch errors need a single value";
  assert !HANDOVER | (SENDER_LIST & ROWS > 0) "hand-over needs the sender's list and a row";
end;

-- ----------------------------------------------------------------------------
-- West link and issue
-- ----------------------------------------------------------------------------

procedure issue(r : request_t; op : op_t; l : line_t);
begin
  requests[r].valid := true;
  requests[r].op := op;
  requests[r].line := l;
  requests[r].exposed := false;
  if !mapped(l) then
    requests[r].status := UNMAPPED;
  else
    requests[r].status := HIT;
    if op = UPDATE then
      reference[l] := (reference[l] + 1) % VALUES;
    endif;
    requests[r].value := reference[l];
  endif;
  acc_queue[acc_count] := r;
  acc_count := acc_count + 1;
end;

-- Issue needs a waiter credit and a bank queue place. A request overlapping
-- an UPDATE that has not parked is held (rule 1), and an UPDATE also needs a
-- hazard slot (rule 6).
ruleset r : request_t; l : line_t do
  rule "issue lookup"
    ready & !requests[r].valid & acc_count < ACC_DEPTH & !held_by_update(l)
  ==>
  begin
    issue(r, LOOKUP, l);
  end;
end;

ruleset r : request_t; s : slot_t; l : line_t do
  rule "issue update"
    ready & !requests[r].valid & acc_count < ACC_DEPTH & !held_by_update(l)
    & !slots[s].valid & UPDATES
  ==>
  begin
    issue(r, UPDATE, l);
    requests[r].slot := s;
    slots[s].valid := true;
    slots[s].parked := false;
    slots[s].request := r;
  end;
end;

-- ----------------------------------------------------------------------------
-- Bank: accesses
-- ----------------------------------------------------------------------------

-- Fills, replays and closes have priority into the bank (rule 7).
rule "bank access"
  acc_count > 0 & fill_count = 0
  & (miss_count < MISS_DEPTH)
==>
var r : request_t;
    l : line_t;
begin
  r := acc_queue[0];
  l := requests[r].line;
  for i : 0..ACC_DEPTH-1 do
    if i + 1 < acc_count then acc_queue[i] := acc_queue[i+1]; endif;
  endfor;
  undefine acc_queue[acc_count-1];
  acc_count := acc_count - 1;

  if requests[r].op = LOOKUP & cached(l) & !pending[l] then
    respond(r, HIT, ways[way_of(l)].value);
  else
    send_miss(l, r, cached(l));
    pending[l] := true;
    if marker_sent[l] then
      late[l] := true;
    endif;
  endif;
end;

-- ----------------------------------------------------------------------------
-- Bank: fill sequences
-- ----------------------------------------------------------------------------

-- Victim choice skips pending lines (rule 4).
ruleset w : way_t do
  rule "bank installs line"
    fill_count > 0 & fill_queue[0].kind = LINE & !cached(fill_queue[0].line)
    & (!ways[w].valid | !pending[ways[w].line])
  ==>
  var l : line_t;
  begin
    l := fill_queue[0].line;
    assert !fill_active "head inside a sequence";
    assert pending[l] "fill for a line that is not pending";
    ways[w].valid := true;
    ways[w].line := l;
    ways[w].value := fill_queue[0].value;
    fill_active := true;
    fill_line := l;
    fill_noline := false;
    fill_error := false;
    fill_held := false;
    pop_fill();
  end;
end;

rule "bank keeps line out of the cache"
  fill_count > 0 & fill_queue[0].kind = LINE & !cached(fill_queue[0].line)
  & forall w : way_t do ways[w].valid & pending[ways[w].line] endforall
==>
begin
  assert !fill_active "head inside a sequence";
  assert pending[fill_queue[0].line] "fill for a line that is not pending";
  fill_active := true;
  fill_line := fill_queue[0].line;
  fill_noline := false;
  fill_error := false;
  fill_held := true;
  held_value := fill_queue[0].value;
  pop_fill();
end;

rule "bank takes head"
  fill_count > 0
  & (fill_queue[0].kind = ADDR | fill_queue[0].kind = NOLINE
     | (fill_queue[0].kind = LINE & cached(fill_queue[0].line)))
==>
var l : line_t;
begin
  l := fill_queue[0].line;
  assert !fill_active "head inside a sequence";
  assert pending[l] "fill for a line that is not pending";
  if fill_queue[0].kind = ADDR then
    assert cached(l) "address-only fill for a line that is not cached";
  endif;
  fill_active := true;
  fill_line := l;
  fill_noline := fill_queue[0].kind = NOLINE;
  fill_error := fill_queue[0].kind = NOLINE & fill_queue[0].fault;
  fill_held := false;
  pop_fill();
end;

rule "bank replays"
  fill_count > 0 & fill_queue[0].kind = REPLAY
  & wt_count < WT_DEPTH & miss_count < MISS_DEPTH
==>
var r : request_t;
    l : line_t;
    v : value_t;
begin
  r := fill_queue[0].request;
  l := fill_queue[0].line;
  assert fill_active & fill_line = l "replay outside its sequence";
  assert requests[r].valid & requests[r].line = l "replay of an unknown request";

  if fill_noline then
    if requests[r].op = UPDATE then
      send_write(true, l, 0);
    endif;
    if fill_error then
      respond(r, WALK_ERROR, 0);
    else
      respond(r, UNMAPPED, 0);
    endif;
  else
    if fill_held then
      v := held_value;
    else
      v := ways[way_of(l)].value;
    endif;
    if requests[r].op = UPDATE then
      v := (v + 1) % VALUES;
      if fill_held then
        held_value := v;
      else
        ways[way_of(l)].value := v;
      endif;
      send_write(false, l, v);
    endif;
    respond(r, HIT, v);
  endif;

  if fill_queue[0].last then
    send_marker(l, cached(l));
    marker_sent[l] := true;
    late[l] := false;
    fill_active := false;
    undefine fill_line;
    undefine fill_noline;
    undefine fill_error;
    undefine fill_held;
    undefine held_value;
  endif;
  pop_fill();
end;

-- A close leaves the line pending when an access went to the walk after the
-- marker, because the walk serves that access as a new sequence.
rule "bank closes"
  fill_count > 0 & fill_queue[0].kind = CLOSE
==>
var l : line_t;
begin
  l := fill_queue[0].line;
  assert !fill_active "close inside a sequence";
  assert pending[l] "close finds its line freed";
  assert marker_sent[l] "close without a marker";
  if !late[l] then
    pending[l] := false;
  endif;
  marker_sent[l] := false;
  late[l] := false;
  pop_fill();
end;

-- ----------------------------------------------------------------------------
-- Top arbiter and walk: miss path
-- ----------------------------------------------------------------------------

rule "walk takes access"
  miss_count > 0 & !miss_queue[0].marker
==>
var l : line_t;
    r : request_t;
    g : group_t;
begin
  l := miss_queue[0].line;
  r := miss_queue[0].request;
  g := group_of(l);
  assert waiter_count < REQUESTS "waiter records overflow";

  if requests[r].op = UPDATE then
    slots[requests[r].slot].parked := true;
  endif;

  waiters[waiter_count].line := l;
  waiters[waiter_count].request := r;
  waiters[waiter_count].hit := miss_queue[0].hit;

  -- A miss is listed while the list holds anyone or a pass runs, unless its
  -- group holds an entry from before the pass. A group that the running
  -- pass has given an entry may still have waiters listed further on. A miss
  -- of a failed walk is listed as well, and walks again once that entry is
  -- freed.
  waiters[waiter_count].kept := false;
  waiters[waiter_count].taken := false;
  waiters[waiter_count].held := false;
  if entry[g] & !collecting[g] & !failed[g] then
    assert !exists i : 0..REQUESTS-1 do
      i < waiter_count & waiters[i].listed & group_of(waiters[i].line) = g
    endexists "listed waiter of a group that holds an entry";
    waiters[waiter_count].listed := false;
    if walk_state[l] != WALK_SENDING | SENDER_LIST then counted[l] := true; endif;
  elsif !entry[g] & listed_count() = 0 & !pass_active & entries_used() < ENTRIES then
    give_entry(g);
    waiters[waiter_count].listed := false;
    counted[l] := true;
  else
    waiters[waiter_count].listed := true;
    -- A listed line of a row counts as waiting when its marker arrives, and
    -- an open line of a collecting or failed entry is marked as listed, which
    -- holds back the CLOSE as well.
    if row[g] then
      counted[l] := true;
    elsif entry[g] & (walk_state[l] != WALK_IDLE
                      | (FULL_MARKS & failed[g] & joined_for(l))) then
      marked[l] := true;
    endif;
  endif;
  waiter_count := waiter_count + 1;
  pop_miss();
end;

rule "walk takes marker"
  miss_count > 0 & miss_queue[0].marker
==>
var l : line_t;
begin
  l := miss_queue[0].line;
  assert entry[group_of(l)] | row[group_of(l)] "marker finds neither entry nor row";
  assert walk_state[l] = WALK_AWAITING "marker not expected";
  assert (counted[l] | marked[l]) = waiting_for(l) "close decided against the waiters";
  walk_state[l] := WALK_IDLE;
  close_owed[l] := !(counted[l] | marked[l]);
  settle_row(group_of(l));
  pop_miss();
end;

-- ----------------------------------------------------------------------------
-- Walk: allocation-list pass
-- ----------------------------------------------------------------------------

-- The pass starts with its first step and ends with its last, so an arrival
-- after the last step finds no pass running. A group with a waiter kept
-- earlier in the pass gets no entry. The walk marks kept groups in a hashed
-- filter, so any other group may also be refused once a waiter is kept
-- (false_hit). A waiter of a group whose entry failed is kept.
ruleset false_hit : boolean do
rule "walk pass step"
  (pass_active | (listed_count() > 0 & entries_used() < ENTRIES))
  & pass_next() < REQUESTS
==>
var i : 0..REQUESTS-1;
    g : group_t;
begin
  pass_active := true;
  i := pass_next();
  g := group_of(waiters[i].line);
  if entry[g] & !failed[g] then
    assert collecting[g] "listed waiter of a group that holds an entry";
    waiters[i].listed := false;
    counted[waiters[i].line] := true;
    if FULL_MARKS then marked[waiters[i].line] := false; endif;
  elsif !entry[g] & !group_kept(g) & !(false_hit & pass_kept())
        & entries_used() < ENTRIES then
    give_entry(g);
    collecting[g] := true;
    waiters[i].listed := false;
    counted[waiters[i].line] := true;
  else
    waiters[i].kept := true;
    if FULL_MARKS & entry[g]
       & (walk_state[waiters[i].line] != WALK_IDLE | joined_for(waiters[i].line)) then
      marked[waiters[i].line] := true;
    endif;
  endif;

  if pass_next() = REQUESTS then
    for k : 0..REQUESTS-1 do
      if k < waiter_count then waiters[k].kept := false; endif;
    endfor;
    for m : line_t do
      if collecting[group_of(m)] & !failed[group_of(m)] then marked[m] := false; endif;
    endfor;
    for h : group_t do
      collecting[h] := false;
    endfor;
    pass_active := false;
  endif;
end;
end;

rule "walk retires entry"
  exists g : group_t do
    entry[g] & !collecting[g] & !reading[g]
    & forall l : line_t do
        group_of(l) != g
        | (walk_state[l] = WALK_IDLE & !close_owed[l] & !joined_for(l))
      endforall
  endexists
==>
begin
  for g : group_t do
    if entry[g] & !collecting[g] & !reading[g]
       & forall l : line_t do
           group_of(l) != g
           | (walk_state[l] = WALK_IDLE & !close_owed[l] & !joined_for(l))
         endforall then
      free_entry(g);
    endif;
  endfor;
end;

-- An entry left with only open sequences and owed closes hands them to a
-- close row and is freed. With every row taken it keeps them until its last
-- close. The listed lines of a failed entry go to the row with it.
ruleset g : group_t do
  rule "walk moves entry to a close row"
    entry[g] & !collecting[g] & !reading[g] & group_open(g) & rows_used() < ROWS
    & forall l : line_t do
        group_of(l) != g
        | ((walk_state[l] != WALK_SENDING | SENDER_LIST) & !untaken_for(l))
      endforall
  ==>
  begin
    assert !exists l : line_t do
      group_of(l) = g & (counted[l] | marked[l])
      & !exists i : 0..REQUESTS-1 do
          i < waiter_count & waiters[i].line = l & waiters[i].listed
        endexists
    endexists "row takes a counted line";
--rows     cover "failed entry moves a listed line to its row"
--rows       failed[g] & exists l : line_t do group_of(l) = g & marked[l] endexists;
    for l : line_t do
      if group_of(l) = g & marked[l] then counted[l] := true; endif;
    endfor;
    free_entry(g);
    row[g] := true;
  end;
end;

-- ----------------------------------------------------------------------------
-- Walk: leaf fetch
-- ----------------------------------------------------------------------------

-- A leaf fetch waits until every write-through of its group has its response
-- (rule 5). Once the sequencer finds it held, the entry starts no sequence
-- until it is sent, so that UPDATE replays of other lines cannot keep the
-- count above zero.
ruleset g : group_t do
  rule "walk fetches group"
    entry[g] & !reading[g] & !failed[g] & write_count[g] = 0 & fetch_wanted(g)
  ==>
  begin
    reading[g] := true;
    fetch_held[g] := false;
    held_replays[g] := 0;
    for l : line_t do
      if group_of(l) = g then dirty[l] := false; endif;
    endfor;
  end;

  rule "walk finds fetch held"
    entry[g] & !reading[g] & !failed[g] & write_count[g] > 0 & !fetch_held[g]
    & fetch_wanted(g)
  ==>
  begin
    fetch_held[g] := true;
    held_replays[g] := 0;
  end;

  -- A line whose UPDATE replay left after the fetch was issued stays invalid,
  -- because the fabric may have read it before the write-through landed.
  rule "fabric returns group"
    reading[g]
  ==>
  begin
    for l : line_t do
      if group_of(l) = g then
        slot_value[l] := dram[l];
        slot_valid[l] := !dirty[l];
      endif;
    endfor;
    reading[g] := false;
  end;

  -- A failed fetch installs nothing, and every waiting line of the entry is
  -- sent as NOLINE with WALK_ERROR. Requests accepted until then may end so.
  rule "fabric fails group"
    reading[g] & FETCH_ERRORS
  ==>
  begin
    reading[g] := false;
    failed[g] := true;
    for l : line_t do
      if group_of(l) = g then
        slot_valid[l] := false;
        undefine slot_value[l];
      endif;
    endfor;
    for r : request_t do
      if requests[r].valid & group_of(requests[r].line) = g then
        requests[r].exposed := true;
      endif;
    endfor;
  end;

  -- The walk of an unmapped group finds an invalid pointer and fails.
  rule "walk finds group unmapped"
    entry[g] & !failed[g] & !group_mapped(g)
  ==>
  begin
    failed[g] := true;
  end;
end;

-- At the last beat, an entry whose only waiting line is fresh, needs the
-- fetched line and has no open sequence or owed close hands that line's
-- sequence, with the waiters of the entry's list, to the landed register.
-- Its open and owed lines and the handed line go to a row, and it is freed.
-- The hand-over waits while the sender holds the entry's list, because the
-- sender puts the waiters of other lines back into that entry.
ruleset l : line_t do
  rule "fabric returns group and walk hands it over"
    HANDOVER & reading[group_of(l)] & !collecting[group_of(l)]
    & !landed() & rows_used() < ROWS & !holds_list(group_of(l))
    & walk_state[l] = WALK_IDLE & !close_owed[l] & !dirty[l]
    & untaken_for(l) & !waiters[first_waiter(l)].hit
    & (exists i : 0..REQUESTS-1 do
         i < waiter_count & waiters[i].line = l & !waiters[i].listed & !waiters[i].held
       endexists)
    & forall m : line_t do m = l | group_of(m) != group_of(l) | !untaken_for(m) endforall
  ==>
  var g : group_t;
  begin
    g := group_of(l);
    reading[g] := false;
    landed_value := dram[l];
    for i : 0..REQUESTS-1 do
      if i < waiter_count & waiters[i].line = l & !waiters[i].listed & !waiters[i].held then
        waiters[i].taken := true;
      endif;
    endfor;
    counted[l] := false;
    walk_state[l] := WALK_LANDED;
    free_entry(g);
    row[g] := true;
  end;
end;

-- ----------------------------------------------------------------------------
-- Walk: sequences to the bank
-- ----------------------------------------------------------------------------

function first_held() : 0..REQUESTS;
begin
  for i : 0..REQUESTS-1 do
    if i < waiter_count & waiters[i].held then return i; endif;
  endfor;
  return REQUESTS;
end;

-- The sender puts the waiters of other lines back into the entry that it
-- took them from. An entry freed meanwhile has no list, so they are lost.
procedure splice_kept(g : group_t);
begin
  list_held := false;
  if entry[g] then
    for i : 0..REQUESTS-1 do
      if i < waiter_count then waiters[i].held := false; endif;
    endfor;
  else
    for n : 0..REQUESTS-1 do
      if first_held() < REQUESTS then remove_waiter(first_held()); endif;
    endfor;
  endif;
end;

-- A line whose close is owed starts nothing until the close is sent, an
-- entry given by a running pass sends nothing until the pass ends, and a
-- landed sequence starts before any other.
ruleset l : line_t do
  rule "walk sends head"
    walk_state[l] = WALK_IDLE & !close_owed[l] & waiting_for(l)
    & !waiters[first_waiter(l)].listed & !collecting[group_of(l)]
    & !fetch_held[group_of(l)]
    & !sequence_open() & !landed() & fill_count < FILL_DEPTH
    & (failed[group_of(l)]
       | (mapped(l) & (waiters[first_waiter(l)].hit | slot_valid[l])))
  ==>
  var g : group_t;
  begin
    g := group_of(l);
    assert entry[g] "sequence of a group without an entry";
    counted[l] := false;
    if SENDER_LIST then
      list_held := true;
      for i : 0..REQUESTS-1 do
        if i < waiter_count & !waiters[i].listed & group_of(waiters[i].line) = g then
          if waiters[i].line = l then
            waiters[i].taken := true;
          else
            waiters[i].held := true;
          endif;
        endif;
      endfor;
    endif;
    if failed[g] then
      send_fill(NOLINE, l);
      fill_queue[fill_count-1].fault := group_mapped(g);
    elsif waiters[first_waiter(l)].hit then
      send_fill(ADDR, l);
    else
      send_fill(LINE, l);
      fill_queue[fill_count-1].value := slot_value[l];
    endif;
    walk_state[l] := WALK_SENDING;
  end;

  rule "walk sends landed head"
    walk_state[l] = WALK_LANDED & !sequence_open() & fill_count < FILL_DEPTH
  ==>
  begin
    send_fill(LINE, l);
    fill_queue[fill_count-1].value := landed_value;
    undefine landed_value;
    walk_state[l] := WALK_SENDING;
  end;

  -- The hazard slot payload is attached by the top on the way to the bank.
  rule "walk sends replay"
    walk_state[l] = WALK_SENDING & fill_count < FILL_DEPTH
  ==>
  var k : 0..REQUESTS-1;
      r : request_t;
      g : group_t;
  begin
    g := group_of(l);
    k := first_replay(l);
    r := waiters[k].request;
    assert requests[r].valid "replay of a finished request";
    send_fill(REPLAY, l);
    fill_queue[fill_count-1].request := r;
    remove_waiter(k);
    fill_queue[fill_count-1].last := !taken_for(l);

    if requests[r].op = UPDATE then
      assert slots[requests[r].slot].valid "replayed UPDATE without a payload";
      write_count[g] := write_count[g] + 1;
      dirty[l] := true;
      slot_valid[l] := false;
      if fetch_held[g] & held_replays[g] < REQUESTS then
        held_replays[g] := held_replays[g] + 1;
      endif;
    endif;

    if !taken_for(l) then
      walk_state[l] := WALK_AWAITING;
      if list_held then splice_kept(g); endif;
    endif;
  end;

  rule "walk sends close"
    close_owed[l] & !sequence_open() & !landed() & fill_count < FILL_DEPTH
  ==>
  begin
    send_fill(CLOSE, l);
    close_owed[l] := false;
    settle_row(group_of(l));
  end;
end;

-- ----------------------------------------------------------------------------
-- Write-throughs and write responses
-- ----------------------------------------------------------------------------

rule "walk takes write"
  wt_count > 0 & (wt_queue[0].none | axi_count < AXI_DEPTH)
==>
var g : group_t;
begin
  g := group_of(wt_queue[0].line);
  assert write_count[g] > 0 "write-through not counted";
  if wt_queue[0].none then
    write_count[g] := write_count[g] - 1;
  else
    axi_queue[axi_count] := wt_queue[0];
    axi_count := axi_count + 1;
  endif;
  pop_write();
end;

rule "fabric writes line"
  axi_count > 0
==>
var l : line_t;
begin
  l := axi_queue[0].line;
  dram[l] := axi_queue[0].value;
  write_count[group_of(l)] := write_count[group_of(l)] - 1;
  pop_axi();
end;

-- ----------------------------------------------------------------------------
-- Core reset
-- ----------------------------------------------------------------------------

-- Writes still queued are lost with their UPDATEs, so the reference restarts
-- from DRAM. One reset is taken, which keeps the drain check below meaningful
-- in every state after it.
rule "core reset"
  !reset_used
==>
begin
  clear_core();
  for l : line_t do
    reference[l] := dram[l];
  endfor;
  ready := false;
  reset_used := true;
end;

rule "sweep done"
  !ready
==>
begin
  ready := true;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

-- Every accepted request is in a queue, in the walk or in a replay until
-- it is answered.
invariant "request lost"
  forall r : request_t do
    !requests[r].valid
    | (exists i : 0..ACC_DEPTH-1 do i < acc_count & acc_queue[i] = r endexists)
    | (exists i : 0..MISS_DEPTH-1 do
         i < miss_count & !miss_queue[i].marker & miss_queue[i].request = r
       endexists)
    | (exists i : 0..REQUESTS-1 do i < waiter_count & waiters[i].request = r endexists)
    | (exists i : 0..FILL_DEPTH-1 do
         i < fill_count & fill_queue[i].kind = REPLAY & fill_queue[i].request = r
       endexists)
  endforall;

invariant "one copy of a line"
  forall v : way_t do forall w : way_t do
    v = w | !ways[v].valid | !ways[w].valid | ways[v].line != ways[w].line
  endforall endforall;

invariant "cache and DRAM agree when quiet"
  forall l : line_t do
    update_open(l) | writes_queued(l) | !mapped(l)
    | (dram[l] = reference[l]
       & (!cached(l) | ways[way_of(l)].value = reference[l]))
  endforall;

-- A pending line with nothing left that could close it would make every
-- later access to it park.
invariant "pending line can still close"
  forall l : line_t do !pending[l] | close_coming(l) endforall;

invariant "sequence open while its close is owed"
  forall l : line_t do !close_owed[l] | walk_state[l] = WALK_IDLE endforall;

invariant "waiter joined ahead of a listed one"
  forall i : 0..REQUESTS-1 do forall j : 0..REQUESTS-1 do
    !(i < j & j < waiter_count & waiters[i].listed & !waiters[j].listed
      & group_of(waiters[i].line) = group_of(waiters[j].line))
  endforall endforall;

invariant "group holds an entry and a row"
  forall g : group_t do !(entry[g] & row[g]) endforall;

invariant "open line without an entry or a row"
  forall l : line_t do
    (walk_state[l] = WALK_IDLE & !close_owed[l]) | entry[group_of(l)] | row[group_of(l)]
  endforall;

invariant "counted line without a waiter"
  forall l : line_t do !(counted[l] | marked[l]) | waiting_for(l) endforall;

-- Once its fetch is held, a group replays only UPDATEs that the sender had
-- taken before, and one more waiter needs the fetch.
invariant "held leaf fetch overtaken by later UPDATEs"
  !SENDER_LIST | forall g : group_t do held_replays[g] < REQUESTS endforall;

liveness "every request answered"
  forall r : request_t do !requests[r].valid endforall;

cover "waiter records full" waiter_count = REQUESTS;
cover "allocation list used" listed_count() > 0;
cover "fill queue full" fill_count = FILL_DEPTH;
cover "miss queue full" miss_count = MISS_DEPTH;
cover "write queues full" wt_count = WT_DEPTH & axi_count = AXI_DEPTH;
cover "hazard slots full" forall s : slot_t do slots[s].valid endforall;
cover "line kept out of the cache" fill_active & fill_held;
cover "close leaves line pending" exists l : line_t do late[l] endexists;
cover "stale slot refetched" exists l : line_t do dirty[l] & reading[group_of(l)] endexists;
cover "leaf fetch held by pending writes" exists g : group_t do fetch_held[g] endexists;
cover "failed entry with a listed waiter"
  exists g : group_t do
    entry[g] & failed[g]
    & exists i : 0..REQUESTS-1 do
        i < waiter_count & waiters[i].listed & group_of(waiters[i].line) = g
      endexists
  endexists;

-- Lines marked --rows belong to the rows configuration, the only one with
-- a close row.
--rows cover "close row used" rows_used() > 0;
--rows cover "close rows full with an open entry"
--rows   rows_used() = ROWS
--rows   & exists g : group_t do entry[g] & !collecting[g] & group_open(g) endexists;
--rows cover "row bits handed to a pass entry"
--rows   exists g : group_t do collecting[g] & group_open(g) endexists;
--rows cover "listed line of a row awaits its marker"
--rows   exists l : line_t do
--rows     row[group_of(l)] & counted[l] & walk_state[l] = WALK_AWAITING
--rows   endexists;

-- Lines marked --sender belong to the sender configuration, in which an
-- entry moves to its row while its last sequence is being sent.
--sender cover "row holds a line being sent"
--sender   exists l : line_t do row[group_of(l)] & walk_state[l] = WALK_SENDING endexists;
--sender cover "fetch lands while the sender holds the entry's list"
--sender   exists g : group_t do reading[g] & holds_list(g) endexists;
--sender cover "line handed over while the sender is busy" landed() & sequence_open();
--sender cover "failed fetch with a waiter"
--sender   exists g : group_t do entry[g] & failed[g] & group_mapped(g) endexists;

-- Lines marked --collect belong to the collect configuration, in which a
-- miss of an open line is listed behind a collecting entry.
--collect cover "listed line of a collecting entry awaits its marker"
--collect   exists l : line_t do
--collect     collecting[group_of(l)] & marked[l] & walk_state[l] = WALK_AWAITING
--collect     & exists i : 0..REQUESTS-1 do
--collect         i < waiter_count & waiters[i].listed & waiters[i].line = l
--collect       endexists
--collect   endexists;

-- Lines marked --list belong to the list configuration only, because the
-- smaller configuration cannot reach what they cover.
--list cover "pass keeps a waiter" pass_kept();
--list cover "pass gives entries to two groups"
--list   exists g : group_t do exists h : group_t do
--list     g < h & collecting[g] & collecting[h]
--list   endexists endexists;
--list cover "pass reaches its own group past a kept waiter"
--list   pass_kept() & pass_next() < REQUESTS
--list   & collecting[group_of(waiters[pass_next()].line)];
