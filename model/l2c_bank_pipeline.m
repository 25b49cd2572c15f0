-- ============================================================================
-- l2c_bank_pipeline.m : bank pipeline, cycle by cycle
-- ============================================================================

-- One set of two ways and three lines. Stage numbers follow the hit path:
-- read (5), data register (6), compare (7), select (8), merge (9), write (10).
-- Tag compare, pending check, way select and merge are all resolved at the
-- merge stage, which sees exactly the data that the earlier stages would.

const
  LINES    : 3;
  WAYS     : 2;
  REQUESTS : 2;
  VALUES   : 2;
  STAGES   : 5;

type
  line_t    : 0..LINES-1;
  way_t     : 0..WAYS-1;
  request_t : scalarset(REQUESTS);
  value_t   : 0..VALUES-1;
  stage_t   : 1..STAGES;
  op_t      : enum { LOOKUP, UPDATE };
  kind_t    : enum { ACCESS, INSTALL, ADDRESS, REPLAY };
  walk_t    : enum { WALK_IDLE, WALK_SENDING, WALK_AWAITING, WALK_CLOSING };

  tag_entry : record
    valid : boolean;
    line  : line_t;
  end;

  set_row : record
    tags : array [way_t] of tag_entry;
    data : array [way_t] of value_t;
  end;

  -- Positions 1 to 3 are the data register, compare and select stages,
  -- 4 is merge and 5 is write.
  stage_record : record
    valid       : boolean;
    kind        : kind_t;
    line        : line_t;
    request     : request_t;
    last        : boolean;
    fill_value  : value_t;
    preferred   : way_t;
    row         : set_row;
    writes      : boolean;
    write_tags  : boolean;
    write_way   : way_t;
  end;

  request_record : record
    valid    : boolean;
    op       : op_t;
    line     : line_t;
    expected : value_t;
    hit      : boolean;
  end;

var
  macro       : set_row;
  dram        : array [line_t] of value_t;
  reference   : array [line_t] of value_t;
  pipe        : array [stage_t] of stage_record;

  requests    : array [request_t] of request_record;
  waiters     : array [0..REQUESTS-1] of request_t;
  waiter_count: 0..REQUESTS;

  pending     : array [line_t] of boolean;
  marker_sent : array [line_t] of boolean;
  late        : array [line_t] of boolean;
  fill_active : boolean;
  fill_held   : boolean;
  held_value  : value_t;

  walk        : array [line_t] of walk_t;
  writes_open : array [line_t] of 0..REQUESTS;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function way_of(row : set_row; l : line_t) : way_t;
begin
  for w : way_t do
    if row.tags[w].valid & row.tags[w].line = l then return w; endif;
  endfor;
  error "line not in row";
end;

function present(row : set_row; l : line_t) : boolean;
begin
  return exists w : way_t do row.tags[w].valid & row.tags[w].line = l endexists;
end;

function waiting_for(l : line_t) : boolean;
begin
  return exists i : 0..REQUESTS-1 do
    i < waiter_count & requests[waiters[i]].line = l
  endexists;
end;

function first_waiter(l : line_t) : 0..REQUESTS-1;
begin
  for i : 0..REQUESTS-1 do
    if i < waiter_count & requests[waiters[i]].line = l then return i; endif;
  endfor;
  error "no waiter";
end;

function sequence_open() : boolean;
begin
  return exists l : line_t do walk[l] = WALK_SENDING endexists;
end;

function in_pipe(l : line_t) : boolean;
begin
  return exists s : stage_t do pipe[s].valid & pipe[s].line = l endexists;
end;

function update_open(l : line_t) : boolean;
begin
  return exists r : request_t do
    requests[r].valid & requests[r].op = UPDATE & requests[r].line = l
  endexists;
end;

procedure finish(r : request_t; v : value_t);
begin
  assert requests[r].valid "response without a request";
  assert requests[r].expected = v "response data differs from bank order";
  undefine requests[r];
  requests[r].valid := false;
end;

procedure remove_waiter(k : 0..REQUESTS-1);
begin
  for i : 0..REQUESTS-1 do
    if i >= k & i + 1 < waiter_count then waiters[i] := waiters[i+1]; endif;
  endfor;
  undefine waiters[waiter_count-1];
  waiter_count := waiter_count - 1;
end;

-- The line leaving the write stage is applied to an older access's copy of
-- the set, which is how the forwarding chain appears to that access.
procedure forward(var row : set_row; source : stage_record);
begin
  if source.valid & source.writes then
    if source.write_tags then
      row.tags := source.row.tags;
    endif;
    row.data[source.write_way] := source.row.data[source.write_way];
  endif;
end;

-- ----------------------------------------------------------------------------
-- Merge stage
-- ----------------------------------------------------------------------------

procedure merge_stage();
var l    : line_t;
    r    : request_t;
    w    : way_t;
    v    : value_t;
    view : set_row;
begin
  if pipe[4].valid then
    l := pipe[4].line;
    view := pipe[4].row;
    forward(view, pipe[5]);
    pipe[4].row := view;
    pipe[4].writes := false;
    pipe[4].write_tags := false;

    switch pipe[4].kind

    case ACCESS:
      r := pipe[4].request;
      if requests[r].op = LOOKUP & present(view, l) & !pending[l] then
        finish(r, view.data[way_of(view, l)]);
      else
        requests[r].hit := present(view, l);
        waiters[waiter_count] := r;
        waiter_count := waiter_count + 1;
        pending[l] := true;
        if marker_sent[l] then late[l] := true; endif;
      endif;

    case INSTALL:
      assert !fill_active "head inside a sequence";
      assert pending[l] "fill for a line that is not pending";
      fill_active := true;
      fill_held := false;
      if !present(view, l) then
        -- victim choice skips pending lines
        if !view.tags[pipe[4].preferred].valid
           | !pending[view.tags[pipe[4].preferred].line] then
          w := pipe[4].preferred;
        elsif exists u : way_t do !view.tags[u].valid | !pending[view.tags[u].line] endexists then
          for u : way_t do
            if !view.tags[u].valid | !pending[view.tags[u].line] then w := u; endif;
          endfor;
        else
          fill_held := true;
          held_value := pipe[4].fill_value;
        endif;
        if !fill_held then
          assert !view.tags[w].valid | !pending[view.tags[w].line] "pending line evicted";
          pipe[4].row.tags[w].valid := true;
          pipe[4].row.tags[w].line := l;
          pipe[4].row.data[w] := pipe[4].fill_value;
          pipe[4].writes := true;
          pipe[4].write_tags := true;
          pipe[4].write_way := w;
        endif;
      endif;

    case ADDRESS:
      assert !fill_active "head inside a sequence";
      assert pending[l] "fill for a line that is not pending";
      assert present(view, l) "address-only fill for a line that is not cached";
      fill_active := true;
      fill_held := false;

    case REPLAY:
      r := pipe[4].request;
      assert fill_active "replay outside a sequence";
      if fill_held then
        v := held_value;
      else
        assert present(view, l) "replay finds no line";
        v := view.data[way_of(view, l)];
      endif;
      if requests[r].op = UPDATE then
        v := (v + 1) % VALUES;
        dram[l] := v;
        writes_open[l] := writes_open[l] - 1;
        if fill_held then
          held_value := v;
        else
          w := way_of(view, l);
          pipe[4].row.data[w] := v;
          pipe[4].writes := true;
          pipe[4].write_way := w;
        endif;
      endif;
      finish(r, v);

      if pipe[4].last then
        assert walk[l] = WALK_AWAITING "marker not expected";
        marker_sent[l] := true;
        late[l] := false;
        fill_active := false;
        undefine fill_held;
        undefine held_value;
        if waiting_for(l) then
          walk[l] := WALK_IDLE;
        else
          walk[l] := WALK_CLOSING;
        endif;
      endif;
    endswitch;
  endif;
end;

-- ----------------------------------------------------------------------------
-- One clock cycle
-- ----------------------------------------------------------------------------

-- A write at the write stage takes the single-port macros, so no access is
-- read in that cycle.
procedure clock(var entering : stage_record);
var stolen : boolean;
begin
  merge_stage();

  stolen := pipe[5].valid & pipe[5].writes;
  if stolen then
    forward(macro, pipe[5]);
    for s : 1..3 do
      if pipe[s].valid then forward(pipe[s].row, pipe[5]); endif;
    endfor;
  endif;
  assert !(stolen & entering.valid) "read in a write cycle";

  for s := STAGES to 2 by -1 do
    pipe[s] := pipe[s-1];
  endfor;
  if entering.valid then
    entering.row := macro;
  endif;
  pipe[1] := entering;
end;

function input_free() : boolean;
begin
  return !(pipe[5].valid & pipe[5].writes);
end;

startstate
begin
  undefine macro;
  for w : way_t do
    macro.tags[w].valid := false;
    macro.data[w] := 0;
  endfor;
  for l : line_t do
    dram[l] := 0;
    reference[l] := 0;
    pending[l] := false;
    marker_sent[l] := false;
    late[l] := false;
    walk[l] := WALK_IDLE;
    writes_open[l] := 0;
  endfor;
  for s : stage_t do
    undefine pipe[s];
    pipe[s].valid := false;
  endfor;
  for r : request_t do
    undefine requests[r];
    requests[r].valid := false;
  endfor;
  undefine waiters;
  waiter_count := 0;
  fill_active := false;
  undefine fill_held;
  undefine held_value;
end;

-- ----------------------------------------------------------------------------
-- Inputs, one per cycle
-- ----------------------------------------------------------------------------

rule "idle cycle"
  exists s : stage_t do pipe[s].valid endexists
==>
var entering : stage_record;
begin
  undefine entering;
  entering.valid := false;
  clock(entering);
end;

ruleset r : request_t; op : op_t; l : line_t do
  rule "access enters"
    !requests[r].valid & input_free()
  ==>
  var entering : stage_record;
  begin
    requests[r].valid := true;
    requests[r].op := op;
    requests[r].line := l;
    if op = UPDATE then
      reference[l] := (reference[l] + 1) % VALUES;
    endif;
    requests[r].expected := reference[l];

    undefine entering;
    entering.valid := true;
    entering.kind := ACCESS;
    entering.line := l;
    entering.request := r;
    clock(entering);
  end;
end;

-- A leaf fetch waits for the write-throughs of its line (rule 5).
ruleset l : line_t; w : way_t do
  rule "line fill enters"
    walk[l] = WALK_IDLE & waiting_for(l) & !requests[waiters[first_waiter(l)]].hit
    & !sequence_open() & writes_open[l] = 0 & input_free()
  ==>
  var entering : stage_record;
  begin
    undefine entering;
    entering.valid := true;
    entering.kind := INSTALL;
    entering.line := l;
    entering.fill_value := dram[l];
    entering.preferred := w;
    walk[l] := WALK_SENDING;
    clock(entering);
  end;
end;

ruleset l : line_t do
  rule "address fill enters"
    walk[l] = WALK_IDLE & waiting_for(l) & requests[waiters[first_waiter(l)]].hit
    & !sequence_open() & input_free()
  ==>
  var entering : stage_record;
  begin
    undefine entering;
    entering.valid := true;
    entering.kind := ADDRESS;
    entering.line := l;
    walk[l] := WALK_SENDING;
    clock(entering);
  end;

  rule "replay enters"
    walk[l] = WALK_SENDING & input_free()
  ==>
  var entering : stage_record;
      k        : 0..REQUESTS-1;
  begin
    k := first_waiter(l);
    undefine entering;
    entering.valid := true;
    entering.kind := REPLAY;
    entering.line := l;
    entering.request := waiters[k];
    if requests[waiters[k]].op = UPDATE then
      writes_open[l] := writes_open[l] + 1;
    endif;
    remove_waiter(k);
    entering.last := !waiting_for(l);
    if entering.last then
      walk[l] := WALK_AWAITING;
    endif;
    clock(entering);
  end;

  -- A close needs no macro slot. It leaves the line pending when an access
  -- went to the walk after the marker.
  rule "close arrives"
    walk[l] = WALK_CLOSING & !sequence_open()
  ==>
  var entering : stage_record;
  begin
    assert pending[l] "close finds its line freed";
    assert marker_sent[l] "close without a marker";
    if !late[l] then
      pending[l] := false;
    endif;
    marker_sent[l] := false;
    late[l] := false;
    walk[l] := WALK_IDLE;
    undefine entering;
    entering.valid := false;
    clock(entering);
  end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "one copy of a line"
  forall v : way_t do forall w : way_t do
    v = w | !macro.tags[v].valid | !macro.tags[w].valid
    | macro.tags[v].line != macro.tags[w].line
  endforall endforall;

invariant "cache and DRAM agree when quiet"
  forall l : line_t do
    update_open(l) | in_pipe(l)
    | (dram[l] = reference[l]
       & (!present(macro, l) | macro.data[way_of(macro, l)] = reference[l]))
  endforall;

-- A pending line with nothing left that could close it would make every
-- later access to it park.
invariant "pending line can still close"
  forall l : line_t do
    !pending[l] | in_pipe(l) | walk[l] != WALK_IDLE | waiting_for(l)
  endforall;

liveness "every request answered"
  forall r : request_t do !requests[r].valid endforall;

cover "two installs in flight"
  exists s : stage_t do exists t : stage_t do
    s < t & pipe[s].valid & pipe[t].valid
    & pipe[s].kind = INSTALL & pipe[t].kind = INSTALL
  endexists endexists;
cover "both ways pending" forall l : line_t do pending[l] endforall & fill_active;
cover "line kept out of the cache" fill_active & fill_held;
cover "replay two behind a merge"
  pipe[2].valid & pipe[4].valid & pipe[2].kind = REPLAY & pipe[4].kind = REPLAY;
