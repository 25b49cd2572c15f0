-- ============================================================================
-- l2c_walk_fetch.m : fill-buffer slots, read IDs and R beats
-- ============================================================================

-- Group 0 is the one interior group, and groups 1 and up are leaf groups. A
-- miss with its leaf node address known fetches its leaf group at once,
-- otherwise it reads its pointer from the interior group first. The AXI read
-- ID of a fetch is its slot number.
--
-- The constants below the sizes select the rules of the walk. Each failing
-- configuration of model.mk sets one of them.

const
  MISSES  : 3;
  ENTRIES : 2;
  SLOTS   : 2;
  LEAVES  : 3;
  BEATS   : 4;

  IDS                 : SLOTS;
  INTERIOR_WALKS      : true;
  SLOT_AT_FIRST_BEAT  : false;
  PASS_TAKES_RESIDENT : false;
  INTERIOR_KEY_AT_END : false;
  FREE_AT_ERROR       : false;
  FREE_BEFORE_COPY    : false;

type
  miss_t  : scalarset(MISSES);
  slot_t  : 0..SLOTS-1;
  id_t    : 0..IDS-1;
  group_t : 0..LEAVES;
  beat_t  : 0..BEATS;
  line_t  : 0..BEATS-1;

  miss_state_t : enum { IDLE, LISTED, WALK, WAIT, LEAF, FETCH, DATA, SEND };
  slot_state_t : enum { FREE, INFLIGHT, RESIDENT, HELD, COPY };
  probe_t      : enum { PROBE_NONE, PROBE_RESIDENT, PROBE_INFLIGHT, READING };
  sender_t     : enum { SENDER_IDLE, SENDER_HEAD, SENDER_BUSY };
  copy_t       : enum { COPY_FREE, COPY_PENDING, COPY_FULL };

  miss_record : record
    state  : miss_state_t;
    group  : group_t;
    known  : boolean;
    slot   : slot_t;
    id     : id_t;
    failed : boolean;
  end;

  slot_record : record
    state  : slot_state_t;
    group  : group_t;
    id     : id_t;
    beats  : beat_t;
    slverr : boolean;
  end;

var
  misses  : array [miss_t] of miss_record;
  slots   : array [slot_t] of slot_record;

  -- fabric
  remaining : array [id_t] of beat_t;
  r_valid   : boolean;
  r_id      : id_t;
  r_last    : boolean;
  r_error   : boolean;

  -- sequencer step from its probe to its pointer read
  step_busy  : boolean;
  step_miss  : miss_t;
  step_probe : probe_t;
  step_slot  : slot_t;

  -- sender, its landed-sequence register and its copy register
  sender      : sender_t;
  sender_miss : miss_t;
  sender_read : boolean;
  sender_slot : slot_t;
  landed      : boolean;
  landed_miss : miss_t;
  landed_read : boolean;
  landed_slot : slot_t;
  copy        : copy_t;
  copy_miss   : miss_t;
  copy_slot   : slot_t;
  copy_line   : line_t;
  copy_fetch  : boolean;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function holds_entry(m : miss_t) : boolean;
begin
  return misses[m].state = WALK | misses[m].state = WAIT | misses[m].state = LEAF
       | misses[m].state = FETCH | misses[m].state = DATA;
end;

function entries_used() : 0..MISSES;
var n : 0..MISSES;
begin
  n := 0;
  for m : miss_t do
    if holds_entry(m) then n := n + 1; endif;
  endfor;
  return n;
end;

function listed() : boolean;
begin
  return exists m : miss_t do misses[m].state = LISTED endexists;
end;

function group_active(g : group_t) : boolean;
begin
  return exists m : miss_t do
    misses[m].state != IDLE & misses[m].state != SEND & misses[m].group = g
  endexists;
end;

-- Lookup as the probe sees it. An interior fetch is found from its AR on,
-- unless INTERIOR_KEY_AT_END makes it visible only once it lands.
function visible(s : slot_t) : boolean;
begin
  if slots[s].state != INFLIGHT & slots[s].state != RESIDENT then return false; endif;
  return slots[s].group = 0 & (slots[s].state = RESIDENT | !INTERIOR_KEY_AT_END);
end;

function any_free() : boolean;
begin
  return exists t : slot_t do slots[t].state = FREE endexists;
end;

-- A free slot is taken first, then a resident group.
function slot_takeable(s : slot_t) : boolean;
begin
  return slots[s].state = FREE | (slots[s].state = RESIDENT & !any_free());
end;

-- A burst is outstanding from its AR until its last beat is taken.
function burst_open(i : id_t) : boolean;
begin
  return remaining[i] > 0 | (r_valid & r_id = i);
end;

function inflight_of(g : group_t) : boolean;
begin
  return exists s : slot_t do slots[s].state = INFLIGHT & slots[s].group = g endexists;
end;

function inflight_id(i : id_t) : boolean;
begin
  return exists s : slot_t do slots[s].state = INFLIGHT & slots[s].id = i endexists;
end;

-- The walk's own view of a busy read ID when IDs are not slot numbers
function id_taken(i : id_t) : boolean;
begin
  return exists m : miss_t do misses[m].state = FETCH & misses[m].id = i endexists;
end;

function slot_of_id(i : id_t) : slot_t;
begin
  for s : slot_t do
    if slots[s].state = INFLIGHT & slots[s].id = i then return s; endif;
  endfor;
  error "beat for no slot in flight";
end;

function owner_of_id(i : id_t) : miss_t;
begin
  for m : miss_t do
    if misses[m].state = FETCH & misses[m].id = i then return m; endif;
  endfor;
  error "beat for no fetch";
end;

-- ----------------------------------------------------------------------------
-- Fetch start
-- ----------------------------------------------------------------------------

-- The AR leaves with the slot number as its ID, and the slot is keyed to
-- the group from then on.
procedure send_ar(m : miss_t; s : slot_t; g : group_t);
begin
  assert !burst_open(slots[s].id) "read ID reused before the last beat of its burst";
  assert !inflight_of(g) "group fetched twice while in flight";
  remaining[slots[s].id] := BEATS;
  misses[m].id := slots[s].id;
  misses[m].slot := s;
  slots[s].state := INFLIGHT;
  slots[s].group := g;
  slots[s].beats := 0;
  slots[s].slverr := false;
end;

-- Trial: the fetch takes a read ID only, and its slot at the first R beat.
procedure send_ar_without_slot(m : miss_t; i : id_t);
begin
  assert !burst_open(i) "read ID reused before the last beat of its burst";
  remaining[i] := BEATS;
  misses[m].id := i;
end;

procedure fail_miss(m : miss_t);
begin
  misses[m].failed := true;
  misses[m].state := DATA;
  undefine misses[m].slot;
  undefine misses[m].id;
end;

procedure free_slot(s : slot_t);
begin
  slots[s].state := FREE;
  undefine slots[s].group;
  slots[s].beats := 0;
  slots[s].slverr := false;
end;

-- ----------------------------------------------------------------------------
-- Misses and the allocation list
-- ----------------------------------------------------------------------------

-- A miss of a group that has a walk joins it and is not modelled. A new
-- group is listed when every entry is taken or others are listed.
ruleset m : miss_t; g : 1..LEAVES; known : boolean do
  rule "miss arrives"
    misses[m].state = IDLE & !group_active(g) & (known | INTERIOR_WALKS)
  ==>
  begin
    misses[m].group := g;
    misses[m].known := known;
    misses[m].failed := false;
    if entries_used() < ENTRIES & !listed() then
      if known then misses[m].state := LEAF; else misses[m].state := WALK; endif;
    else
      misses[m].state := LISTED;
    endif;
  end;
end;

-- The pass step that gives a listed miss its entry also sends its leaf
-- fetch when the leaf address was found and a slot is free. It takes no
-- slot between the sequencer's probe and its decision, which are adjacent
-- cycles, but may fall between the decision and the pointer read.
ruleset m : miss_t; s : slot_t do
  rule "pass gives entry and fetches"
    misses[m].state = LISTED & misses[m].known & entries_used() < ENTRIES
    & !SLOT_AT_FIRST_BEAT & (!step_busy | step_probe = READING)
    & (slots[s].state = FREE | (PASS_TAKES_RESIDENT & slot_takeable(s)))
  ==>
  begin
    send_ar(m, s, misses[m].group);
    misses[m].state := FETCH;
  end;
end;

ruleset m : miss_t; i : id_t do
  rule "pass gives entry and fetches without a slot"
    misses[m].state = LISTED & misses[m].known & entries_used() < ENTRIES
    & SLOT_AT_FIRST_BEAT & !id_taken(i)
  ==>
  begin
    send_ar_without_slot(m, i);
    misses[m].state := FETCH;
  end;
end;

ruleset m : miss_t do
  rule "pass gives entry"
    misses[m].state = LISTED & entries_used() < ENTRIES
  ==>
  begin
    if misses[m].known then misses[m].state := LEAF; else misses[m].state := WALK; endif;
  end;
end;

-- ----------------------------------------------------------------------------
-- Sequencer
-- ----------------------------------------------------------------------------

ruleset m : miss_t do
  rule "sequencer probes interior group"
    !step_busy & misses[m].state = WALK
  ==>
  begin
    step_busy := true;
    step_miss := m;
    step_probe := PROBE_NONE;
    undefine step_slot;
    for s : slot_t do
      if visible(s) then
        step_slot := s;
        if slots[s].state = RESIDENT then
          step_probe := PROBE_RESIDENT;
        else
          step_probe := PROBE_INFLIGHT;
        endif;
      endif;
    endfor;
  end;
end;

ruleset m : miss_t; s : slot_t do
  rule "sequencer fetches leaf group"
    !step_busy & misses[m].state = LEAF & !SLOT_AT_FIRST_BEAT & slot_takeable(s)
  ==>
  begin
    send_ar(m, s, misses[m].group);
    misses[m].state := FETCH;
  end;
end;

ruleset m : miss_t; i : id_t do
  rule "sequencer fetches leaf group without a slot"
    !step_busy & misses[m].state = LEAF & SLOT_AT_FIRST_BEAT & !id_taken(i)
  ==>
  begin
    send_ar_without_slot(m, i);
    misses[m].state := FETCH;
  end;
end;

procedure end_step();
begin
  step_busy := false;
  undefine step_miss;
  undefine step_probe;
  undefine step_slot;
end;

-- The pointer read comes after the decision, and must find the group that
-- the probe found.
rule "sequencer decides to read"
  step_busy & step_probe = PROBE_RESIDENT
==>
begin
  step_probe := READING;
end;

rule "sequencer reads pointer"
  step_busy & step_probe = READING
==>
begin
  assert slots[step_slot].state = RESIDENT & slots[step_slot].group = 0
    "walk reads a slot replaced after its probe";
  misses[step_miss].state := LEAF;
  end_step();
end;

-- The decision checks the probed slot again, because it may have landed.
rule "sequencer waits on slot"
  step_busy & step_probe = PROBE_INFLIGHT
==>
var m : miss_t;
begin
  m := step_miss;
  if slots[step_slot].state = INFLIGHT then
    assert slots[step_slot].group = 0 "walk waits on a slot replaced after its probe";
    misses[m].state := WAIT;
    misses[m].slot := step_slot;
  elsif slots[step_slot].state = RESIDENT then
    assert slots[step_slot].group = 0 "walk reads a slot replaced after its probe";
    misses[m].state := LEAF;
  else
    fail_miss(m);
  endif;
  end_step();
end;

-- An in-flight interior group keeps its slot from the AR, and the walk waits
-- on it.
ruleset s : slot_t do
  rule "sequencer fetches interior group"
    step_busy & step_probe = PROBE_NONE & slot_takeable(s) & !SLOT_AT_FIRST_BEAT
  ==>
  var m : miss_t;
  begin
    m := step_miss;
    send_ar(m, s, 0);
    misses[m].state := WAIT;
    undefine misses[m].id;
    end_step();
  end;
end;

-- ----------------------------------------------------------------------------
-- Fabric
-- ----------------------------------------------------------------------------

-- Any outstanding ID may present its next beat, and any beat may carry
-- SLVERR. A presented beat stays until it is taken.
ruleset i : id_t; slverr : boolean do
  rule "fabric presents beat"
    !r_valid & remaining[i] > 0
  ==>
  begin
    r_valid := true;
    r_id := i;
    r_error := slverr;
    r_last := remaining[i] = 1;
    remaining[i] := remaining[i] - 1;
  end;
end;

-- ----------------------------------------------------------------------------
-- Landing
-- ----------------------------------------------------------------------------

procedure land_interior(s : slot_t);
var failed : boolean;
begin
  failed := slots[s].slverr;
  if failed then
    free_slot(s);
  else
    slots[s].state := RESIDENT;
    slots[s].beats := 0;
  endif;
  for m : miss_t do
    if misses[m].state = WAIT & misses[m].slot = s then
      if failed then
        fail_miss(m);
      else
        misses[m].state := WALK;
        undefine misses[m].slot;
      endif;
    endif;
  endfor;
end;

-- At the last beat of a good leaf fetch the line's sequence may go to the
-- sender's landed register when it is empty, and the entry is freed. With
-- the copy register free the line is copied into it, from the R beat when
-- it is the last beat, and otherwise from the macros once no beat lands, so
-- the slot stays taken until then. With the copy register busy the slot
-- stays taken until the sender reads the line at its head. Any other landing
-- keeps the data in the slot for the entry.
procedure land_leaf(m : miss_t; s : slot_t; handoff : boolean; line : line_t);
begin
  if slots[s].slverr then
    free_slot(s);
    fail_miss(m);
  elsif handoff & !landed then
    misses[m].state := SEND;
    undefine misses[m].id;
    landed := true;
    landed_miss := m;
    if copy = COPY_FREE then
      landed_read := false;
      copy_miss := m;
      if line = BEATS - 1 then
        copy := COPY_FULL;
        free_slot(s);
      else
        copy := COPY_PENDING;
        copy_slot := s;
        copy_line := line;
        copy_fetch := false;
        if FREE_BEFORE_COPY then
          free_slot(s);
        else
          slots[s].state := COPY;
        endif;
      endif;
    else
      landed_read := true;
      landed_slot := s;
      slots[s].state := COPY;
    endif;
  else
    misses[m].state := DATA;
    undefine misses[m].id;
    slots[s].state := HELD;
  endif;
end;

procedure take_beat(s : slot_t; handoff : boolean; line : line_t);
var m : miss_t;
begin
  assert slots[s].beats < BEATS "beat past the end of a burst";
  assert r_last = (slots[s].beats + 1 = BEATS) "last flag out of place";

  -- A fetch into the slot of a line not yet copied overwrites it.
  if copy = COPY_PENDING & copy_slot = s & slots[s].beats >= copy_line then
    copy_fetch := true;
  endif;

  slots[s].beats := slots[s].beats + 1;
  slots[s].slverr := slots[s].slverr | r_error;
  r_valid := false;
  undefine r_id;
  undefine r_last;
  undefine r_error;

  if FREE_AT_ERROR & slots[s].slverr & slots[s].group != 0 & slots[s].beats < BEATS then
    -- trial: a failed leaf fetch frees its slot and ID at the error
    m := owner_of_id(slots[s].id);
    free_slot(s);
    fail_miss(m);
  elsif slots[s].beats = BEATS then
    if slots[s].group = 0 then
      land_interior(s);
    else
      land_leaf(owner_of_id(slots[s].id), s, handoff, line);
    endif;
  endif;
end;

-- axi_rready never waits: every beat has its landing space.
ruleset handoff : boolean; line : line_t do
  rule "walk takes beat"
    r_valid & inflight_id(r_id)
  ==>
  begin
    take_beat(slot_of_id(r_id), handoff, line);
  end;
end;

rule "walk takes beat of an unknown ID"
  r_valid & !inflight_id(r_id) & !SLOT_AT_FIRST_BEAT
==>
begin
  error "beat for no slot in flight";
end;

-- Trial: a first beat without a slot waits for a free one.
ruleset s : slot_t; handoff : boolean; line : line_t do
  rule "walk takes slot at a first beat"
    r_valid & !inflight_id(r_id) & SLOT_AT_FIRST_BEAT & slots[s].state = FREE
  ==>
  var m : miss_t;
  begin
    m := owner_of_id(r_id);
    misses[m].slot := s;
    slots[s].state := INFLIGHT;
    slots[s].group := misses[m].group;
    slots[s].id := r_id;
    slots[s].beats := 0;
    slots[s].slverr := false;
    take_beat(s, handoff, line);
  end;
end;

-- ----------------------------------------------------------------------------
-- Sender
-- ----------------------------------------------------------------------------

-- The copy from the macros takes a cycle in which no beat lands.
rule "copy register reads line"
  copy = COPY_PENDING & !r_valid
==>
begin
  assert !copy_fetch "sender copies a line overwritten by the next fetch";
  if !FREE_BEFORE_COPY then
    assert slots[copy_slot].state = COPY "copied slot not held";
    free_slot(copy_slot);
  endif;
  copy := COPY_FULL;
  undefine copy_slot;
  undefine copy_line;
  copy_fetch := false;
end;

-- The landed sequence starts before any other pick, and its head waits for
-- its line.
rule "sender starts landed sequence"
  sender = SENDER_IDLE & landed
==>
begin
  sender := SENDER_HEAD;
  sender_miss := landed_miss;
  sender_read := landed_read;
  if landed_read then sender_slot := landed_slot; endif;
  landed := false;
  undefine landed_miss;
  undefine landed_read;
  undefine landed_slot;
end;

rule "sender sends head from the copy register"
  sender = SENDER_HEAD & !sender_read & copy = COPY_FULL
==>
begin
  assert copy_miss = sender_miss "copy register holds another line";
  copy := COPY_FREE;
  undefine copy_miss;
  sender := SENDER_BUSY;
  undefine sender_read;
end;

rule "sender sends head from the slot"
  sender = SENDER_HEAD & sender_read & !r_valid
==>
begin
  assert slots[sender_slot].state = COPY "kept slot not held";
  free_slot(sender_slot);
  sender := SENDER_BUSY;
  undefine sender_read;
  undefine sender_slot;
end;

-- An entry that kept its data is picked, reads its line from the macros,
-- releases its slot and is freed. A failed walk sends NOLINE.
ruleset m : miss_t do
  rule "sender takes entry"
    sender = SENDER_IDLE & !landed & misses[m].state = DATA & !r_valid
  ==>
  begin
    if !misses[m].failed then
      assert slots[misses[m].slot].state = HELD "entry's data lost";
      free_slot(misses[m].slot);
    endif;
    misses[m].state := SEND;
    undefine misses[m].slot;
    sender := SENDER_BUSY;
    sender_miss := m;
  end;
end;

rule "sender sends sequence"
  sender = SENDER_BUSY
==>
begin
  undefine misses[sender_miss];
  misses[sender_miss].state := IDLE;
  sender := SENDER_IDLE;
  undefine sender_miss;
end;

-- ----------------------------------------------------------------------------
-- Start state
-- ----------------------------------------------------------------------------

startstate
begin
  undefine misses;
  for m : miss_t do
    misses[m].state := IDLE;
  endfor;
  undefine slots;
  for s : slot_t do
    slots[s].state := FREE;
    slots[s].id := s % IDS;
    slots[s].beats := 0;
    slots[s].slverr := false;
  endfor;
  for i : id_t do
    remaining[i] := 0;
  endfor;
  r_valid := false;
  undefine r_id;
  undefine r_last;
  undefine r_error;
  step_busy := false;
  undefine step_miss;
  undefine step_probe;
  undefine step_slot;
  sender := SENDER_IDLE;
  undefine sender_miss;
  undefine sender_read;
  undefine sender_slot;
  landed := false;
  undefine landed_miss;
  undefine landed_read;
  undefine landed_slot;
  copy := COPY_FREE;
  undefine copy_miss;
  undefine copy_slot;
  undefine copy_line;
  copy_fetch := false;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "two slots hold one group"
  forall s : slot_t do forall t : slot_t do
    s = t | slots[s].state = FREE | slots[t].state = FREE
    | slots[s].group != slots[t].group | slots[s].state = COPY | slots[t].state = COPY
  endforall endforall;

invariant "entries overused"
  entries_used() <= ENTRIES;

liveness "every miss answered"
  forall m : miss_t do misses[m].state = IDLE endforall;

cover "error burst in flight"
  exists s : slot_t do slots[s].state = INFLIGHT & slots[s].slverr endexists;
cover "walk waits on an interior fetch"
  exists m : miss_t do misses[m].state = WAIT endexists;
cover "listed miss behind full entries"
  exists m : miss_t do misses[m].state = LISTED & misses[m].known endexists
  & entries_used() = ENTRIES;
cover "resident group replaced"
  exists s : slot_t do slots[s].state = INFLIGHT & slots[s].group != 0 endexists
  & !exists s : slot_t do slots[s].state = RESIDENT endexists
  & exists m : miss_t do misses[m].state = WAIT | misses[m].state = WALK endexists;
cover "line copied from the macros after the entry is freed"
  copy = COPY_PENDING & exists s : slot_t do slots[s].state = INFLIGHT endexists;
cover "line kept in its slot for the head while the copy register is busy"
  landed & landed_read;
cover "sequencer between probe and read while a pass fetches"
  step_busy & step_probe = READING
  & exists m : miss_t do misses[m].state = FETCH & misses[m].known endexists;
