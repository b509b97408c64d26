-- Table update protocol of the engine, one atomic table operation a slot

const
  INDEXES: 6;
  BUCKETS: 2;
  STASH: 2;
  MAX_BOUND: 2;

  -- Worst case: a drain write ahead of the command, its read, STASH drain
  -- runs of 2 * MAX_BOUND + 2 slots each, and the stash write after a re-read
  HOLD_LIMIT: STASH * (2 * MAX_BOUND + 2) + 4;

type
  index_t: 0..INDEXES-1;
  gen_t: 0..1;
  way_t: 0..1;
  bucket_t: 0..BUCKETS-1;
  stash_t: 0..STASH-1;
  stash_pick_t: 0..STASH;
  seed_t: 0..1;
  bound_t: 1..MAX_BOUND;
  bound_field_t: 0..MAX_BOUND;
  kicks_t: 0..MAX_BOUND;
  count_t: 0..2*BUCKETS;
  copies_t: 0..2*BUCKETS+STASH;
  slots_t: 0..HOLD_LIMIT;

  opcode_t: enum { OP_INSERT, OP_INVALIDATE, OP_BAD };
  status_t: enum { ST_INSERTED, ST_UPDATED, ST_STASHED, ST_INVALIDATED,
                   ST_FULL, ST_NOT_FOUND, ST_BAD_OPCODE };
  phase_t: enum { PH_IDLE, PH_COMMAND_READ, PH_DRAIN_READ };
  ring_state_t: enum { RING_IDLE, RING_REQUEST };
  core_commit_t: enum { CORE_IDLE, CORE_PENDING, CORE_ANSWERED };
  ring_msg_t: enum { RM_REQUEST, RM_RELEASE };
  core_msg_t: enum { CM_TAKEN, CM_REFUSED };

  entry_t: record
    valid: boolean;
    index: index_t;
    gen: gen_t;
  end;

  command_t: record
    valid: boolean;
    op: opcode_t;
    index: index_t;
    gen: gen_t;
  end;

  ring_channel_t: record
    valid: boolean;
    msg: ring_msg_t;
  end;

  core_channel_t: record
    valid: boolean;
    msg: core_msg_t;
  end;

var
  -- Table, stash and core registers
  table: array [way_t] of array [bucket_t] of entry_t;
  stash: array [stash_t] of entry_t;
  stuck: array [stash_t] of boolean;
  seed: seed_t;
  bound: bound_t;
  valid_count: count_t;

  -- Landing register and engine
  landed: command_t;
  command: command_t;
  hold_slots: slots_t;
  phase: phase_t;
  read_bucket: array [way_t] of bucket_t;
  read_seed: seed_t;
  step4: boolean;
  drain_active: boolean;
  drain_entry: stash_t;
  drain_kicks: kicks_t;
  drain_way: way_t;
  commit_hold: boolean;
  core_commit: core_commit_t;

  -- Firmware and its reference map
  command_port: command_t;
  outstanding: boolean;
  reference: array [index_t] of entry_t;

  -- Ring side of the commit handshake
  ring_state: ring_state_t;
  to_core: ring_channel_t;
  to_ring: core_channel_t;

-- Seed set 0 puts indexes 0 to 4 on buckets (0, 0) and index 5 on (0, 1), so
-- that five indexes collide and an insert can be refused. Seed set 1 spreads
-- them, 0 to 2 on (0, 0), 3 on (0, 1), 4 on (1, 1) and 5 on (1, 0), so that a
-- drain run can place its resident after two kicks.
function bucket_of(s: seed_t; w: way_t; i: index_t): bucket_t;
begin
  if s = 0 then
    if w = 1 & i = 5 then return 1; endif;
    return 0;
  endif;
  if w = 0 then
    if i >= 4 then return 1; endif;
    return 0;
  endif;
  if i = 3 | i = 4 then return 1; endif;
  return 0;
end;

function copies(i: index_t): copies_t;
var
  n: copies_t;
begin
  n := 0;
  for w: way_t do
    for b: bucket_t do
      if table[w][b].valid & table[w][b].index = i then n := n + 1; endif;
    endfor;
  endfor;
  for s: stash_t do
    if stash[s].valid & stash[s].index = i then n := n + 1; endif;
  endfor;
  return n;
end;

function table_count(): count_t;
var
  n: count_t;
begin
  n := 0;
  for w: way_t do
    for b: bucket_t do
      if table[w][b].valid then n := n + 1; endif;
    endfor;
  endfor;
  return n;
end;

-- What a lookup of index i finds: its two buckets under the core seeds and
-- the stash
function visible(i: index_t; g: gen_t): copies_t;
var
  n: copies_t;
  e: entry_t;
begin
  n := 0;
  for w: way_t do
    e := table[w][bucket_of(seed, w, i)];
    if e.valid & e.index = i & e.gen = g then n := n + 1; endif;
  endfor;
  for s: stash_t do
    if stash[s].valid & stash[s].index = i & stash[s].gen = g then n := n + 1; endif;
  endfor;
  return n;
end;

procedure clear_entry(var e: entry_t);
begin
  e.valid := false;
  undefine e.index;
  undefine e.gen;
end;

procedure set_entry(var e: entry_t; i: index_t; g: gen_t);
begin
  e.valid := true;
  e.index := i;
  e.gen := g;
end;

-- Stash searches

function stash_find(i: index_t): stash_pick_t;
begin
  for s: stash_t do
    if stash[s].valid & stash[s].index = i then return s; endif;
  endfor;
  return STASH;
end;

function stash_free(): stash_pick_t;
begin
  for s: stash_t do
    if !stash[s].valid then return s; endif;
  endfor;
  return STASH;
end;

function stash_movable(): stash_pick_t;
begin
  for s: stash_t do
    if stash[s].valid & !stuck[s] then return s; endif;
  endfor;
  return STASH;
end;

function stash_empty(): boolean;
begin
  return forall s: stash_t do !stash[s].valid endforall;
end;

-- Drain run

procedure end_drain();
begin
  drain_active := false;
  undefine drain_entry;
  undefine drain_kicks;
  undefine drain_way;
end;

-- A run under way goes on while its resident stays movable. Otherwise a new
-- run starts on the lowest-numbered movable resident.
function pick_drain(): boolean;
var
  s: stash_pick_t;
begin
  if drain_active & stash[drain_entry].valid & !stuck[drain_entry] then
    return true;
  endif;
  s := stash_movable();
  if s = STASH then
    end_drain();
    return false;
  endif;
  drain_active := true;
  drain_entry := s;
  drain_kicks := 0;
  undefine drain_way;
  return true;
end;

-- Table operations

procedure issue_read(i: index_t; p: phase_t);
begin
  for w: way_t do
    read_bucket[w] := bucket_of(seed, w, i);
  endfor;
  read_seed := seed;
  phase := p;
end;

procedure write_bucket(w: way_t; b: bucket_t; i: index_t; g: gen_t);
begin
  if !table[w][b].valid then
    valid_count := valid_count + 1;
  endif;
  set_entry(table[w][b], i, g);
end;

-- Completions. Firmware sees a completion in the cycle it is sent, so the
-- reference map changes together with the table. It has one command
-- outstanding at a time, and tags are left to the pipeline model.
procedure complete(status: status_t; op: opcode_t; i: index_t; g: gen_t);
var
  present: boolean;
begin
  assert outstanding "completion that firmware does not expect";
  outstanding := false;

  if op = OP_BAD then
    assert status = ST_BAD_OPCODE "bad opcode completed with another status";
    return;
  endif;

  present := reference[i].valid;
  switch status
  case ST_UPDATED:
    assert op = OP_INSERT & present "updated without the index";
    set_entry(reference[i], i, g);
  case ST_INSERTED, ST_STASHED:
    assert op = OP_INSERT & !present "inserted an index that was present";
    set_entry(reference[i], i, g);
  case ST_FULL:
    assert op = OP_INSERT & !present "full for an index that was present";
  case ST_INVALIDATED:
    assert op = OP_INVALIDATE & present & reference[i].gen = g "invalidated without a match";
    clear_entry(reference[i]);
  case ST_NOT_FOUND:
    assert op = OP_INVALIDATE & !(present & reference[i].gen = g) "not found with a match";
  else
    error "unexpected completion status";
  endswitch;
end;

procedure finish_command(status: status_t);
begin
  complete(status, command.op, command.index, command.gen);
  command.valid := false;
  undefine command.op;
  undefine command.index;
  undefine command.gen;
  undefine hold_slots;
  step4 := false;
end;

-- Full is allowed only when no stash resident can move into a free bucket
procedure check_full();
begin
  for s: stash_t do
    assert stash[s].valid & stuck[s] "full with a stash entry free or movable";
    for w: way_t do
      assert table[w][bucket_of(seed, w, stash[s].index)].valid "full while a resident has a free bucket";
    endfor;
  endfor;
  for w: way_t do
    assert table[w][bucket_of(seed, w, command.index)].valid "full while a bucket of the index is free";
  endfor;
  cover "full" true;
  cover "full with a free bucket in the table" valid_count < 2 * BUCKETS;
end;

-- Decisions, each true when it writes in this slot

function decide_insert(e0: entry_t; e1: entry_t; b0: bucket_t; b1: bucket_t): boolean;
var
  s: stash_pick_t;
  i: index_t;
  g: gen_t;
begin
  i := command.index;
  g := command.gen;
  s := stash_find(i);

  if e0.valid & e0.index = i then
    write_bucket(0, b0, i, g);
    finish_command(ST_UPDATED);
    return true;
  elsif e1.valid & e1.index = i then
    write_bucket(1, b1, i, g);
    finish_command(ST_UPDATED);
    return true;
  elsif s != STASH then
    set_entry(stash[s], i, g);
    end_drain();
    cover "update in the stash" true;
    finish_command(ST_UPDATED);
    return true;
  elsif !e0.valid then
    write_bucket(0, b0, i, g);
    finish_command(ST_INSERTED);
    return true;
  elsif !e1.valid then
    write_bucket(1, b1, i, g);
    finish_command(ST_INSERTED);
    return true;
  endif;

  s := stash_free();
  if s != STASH then
    set_entry(stash[s], i, g);
    stuck[s] := false;
    end_drain();
    cover "stashed after a drain in step 4" step4;
    finish_command(ST_STASHED);
    return true;
  endif;

  if pick_drain() then
    step4 := true;
    return false;
  endif;

  check_full();
  finish_command(ST_FULL);
  return false;
end;

function decide_invalidate(e0: entry_t; e1: entry_t; b0: bucket_t; b1: bucket_t): boolean;
var
  s: stash_pick_t;
  i: index_t;
  g: gen_t;
begin
  i := command.index;
  g := command.gen;
  s := stash_find(i);

  if e0.valid & e0.index = i & e0.gen = g then
    clear_entry(table[0][b0]);
    valid_count := valid_count - 1;
  elsif e1.valid & e1.index = i & e1.gen = g then
    clear_entry(table[1][b1]);
    valid_count := valid_count - 1;
  elsif s != STASH & stash[s].gen = g then
    clear_entry(stash[s]);
    end_drain();
  else
    cover "invalidate of another generation" copies(i) > 0;
    finish_command(ST_NOT_FOUND);
    return false;
  endif;

  cover "invalidate clears stuck marks" exists t: stash_t do stuck[t] endexists;
  for t: stash_t do
    stuck[t] := false;
  endfor;
  finish_command(ST_INVALIDATED);
  return true;
end;

function decide_command(): boolean;
var
  b0: bucket_t;
  b1: bucket_t;
begin
  assert read_seed = seed "command read and write under different seeds";
  b0 := read_bucket[0];
  b1 := read_bucket[1];
  if command.op = OP_INSERT then
    return decide_insert(table[0][b0], table[1][b1], b0, b1);
  endif;
  return decide_invalidate(table[0][b0], table[1][b1], b0, b1);
end;

function decide_drain(): boolean;
var
  resident: entry_t;
  victim: entry_t;
  b: bucket_t;
  w: way_t;
begin
  assert read_seed = seed "drain read and write under different seeds";
  assert drain_active & stash[drain_entry].valid & !stuck[drain_entry] "drain resident changed after its read";
  resident := stash[drain_entry];
  cover "a command waits for a drain write" command.valid;

  for v: way_t do
    b := read_bucket[v];
    if !table[v][b].valid then
      write_bucket(v, b, resident.index, resident.gen);
      clear_entry(stash[drain_entry]);
      cover "placed after a kick" drain_kicks > 0;
      cover "placed after two kicks" drain_kicks = 2;
      end_drain();
      return true;
    endif;
  endfor;

  if drain_kicks < bound then
    if drain_kicks = 0 then w := 0; else w := 1 - drain_way; endif;
    b := read_bucket[w];
    victim := table[w][b];
    set_entry(table[w][b], resident.index, resident.gen);
    stash[drain_entry] := victim;
    drain_kicks := drain_kicks + 1;
    drain_way := w;
    cover "second kick of a run" drain_kicks = 2;
    return true;
  endif;

  stuck[drain_entry] := true;
  end_drain();
  return false;
end;

-- Starts the next operation in a slot that the decisions left free
procedure start_next();
begin
  if command.valid then
    if step4 & drain_active then
      issue_read(stash[drain_entry].index, PH_DRAIN_READ);
    else
      issue_read(command.index, PH_COMMAND_READ);
    endif;
  elsif pick_drain() then
    issue_read(stash[drain_entry].index, PH_DRAIN_READ);
  endif;
end;

procedure send_to_ring(m: core_msg_t);
begin
  assert !to_ring.valid "core message overrun";
  to_ring.valid := true;
  to_ring.msg := m;
end;

procedure send_to_core(m: ring_msg_t);
begin
  assert !to_core.valid "ring message overrun";
  to_core.valid := true;
  to_core.msg := m;
end;

startstate
begin
  for w: way_t do
    for b: bucket_t do
      clear_entry(table[w][b]);
    endfor;
  endfor;
  for s: stash_t do
    clear_entry(stash[s]);
    stuck[s] := false;
  endfor;
  seed := 0;
  bound := 1;
  valid_count := 0;

  landed.valid := false;
  command.valid := false;
  phase := PH_IDLE;
  step4 := false;
  drain_active := false;
  commit_hold := false;
  core_commit := CORE_IDLE;

  command_port.valid := false;
  outstanding := false;
  for i: index_t do
    clear_entry(reference[i]);
  endfor;

  ring_state := RING_IDLE;
  to_core.valid := false;
  to_ring.valid := false;
end;

-- Firmware sends one command at a time. Only index 0 is given generation 1,
-- which is enough for the generation rules and keeps the state count down.
ruleset op: opcode_t; i: index_t; g: gen_t do
  rule "firmware sends a command"
    !outstanding & (op != OP_BAD | (i = 0 & g = 0)) & (g = 0 | i = 0)
  ==>
  begin
    command_port.valid := true;
    command_port.op := op;
    if op != OP_BAD then
      command_port.index := i;
      command_port.gen := g;
    endif;
    outstanding := true;
  end;
end;

-- mnt_cmd_ready is low while a command is landing or held and during the
-- seed distribution
rule "command lands"
  command_port.valid & !landed.valid & !command.valid & !commit_hold
==>
begin
  landed := command_port;
  command_port.valid := false;
  undefine command_port.op;
  undefine command_port.index;
  undefine command_port.gen;
end;

rule "engine takes the landed command"
  landed.valid
==>
begin
  if landed.op = OP_BAD then
    complete(ST_BAD_OPCODE, OP_BAD, 0, 0);
  else
    command := landed;
    hold_slots := 0;
  endif;
  landed.valid := false;
  undefine landed.op;
  undefine landed.index;
  undefine landed.gen;
end;

-- Slot. The shadow registers are copied when the ring raises its request, and
-- the model picks their contents when the core takes the commit. Seed set 0
-- goes with a kick bound field of 0 (taken as 1), seed set 1 with MAX_BOUND.
ruleset commit_seed: seed_t do
  rule "slot"
    (core_commit = CORE_PENDING | command.valid | phase != PH_IDLE | stash_movable() != STASH)
    & (commit_seed = 0 | core_commit = CORE_PENDING)
  ==>
  var
    wrote: boolean;
    bound_field: bound_field_t;
  begin
    if command.valid then
      assert hold_slots < HOLD_LIMIT "command held past its bound";
      hold_slots := hold_slots + 1;
    endif;

    if core_commit = CORE_PENDING then
      if !command.valid & !landed.valid & phase = PH_IDLE & valid_count = 0 & stash_empty() then
        bound_field := commit_seed * MAX_BOUND;
        seed := commit_seed;
        if bound_field = 0 then bound := 1; else bound := bound_field; endif;
        commit_hold := true;
        cover "commit taken with new seeds" seed = 1;
        send_to_ring(CM_TAKEN);
      else
        cover "commit refused while a command is held" command.valid;
        cover "commit refused while a command lands" landed.valid;
        send_to_ring(CM_REFUSED);
      endif;
      core_commit := CORE_ANSWERED;
    endif;

    wrote := false;
    if phase = PH_COMMAND_READ then
      phase := PH_IDLE;
      wrote := decide_command();
    elsif phase = PH_DRAIN_READ then
      phase := PH_IDLE;
      wrote := decide_drain();
    endif;
    undefine read_bucket;
    undefine read_seed;

    if !wrote then
      start_next();
    endif;
  end;
end;

rule "seed distribution ends"
  commit_hold
==>
begin
  commit_hold := false;
end;

-- Commit handshake: request, answer (taken or refused), release

rule "ring starts a commit"
  ring_state = RING_IDLE & !to_core.valid
==>
begin
  send_to_core(RM_REQUEST);
  ring_state := RING_REQUEST;
end;

rule "core sees a ring message"
  to_core.valid
==>
begin
  if to_core.msg = RM_REQUEST then
    assert core_commit = CORE_IDLE "commit request while one is open";
    core_commit := CORE_PENDING;
  else
    assert core_commit = CORE_ANSWERED "release of a commit that was not answered";
    core_commit := CORE_IDLE;
  endif;
  to_core.valid := false;
  undefine to_core.msg;
end;

rule "ring sees the answer"
  to_ring.valid
==>
begin
  assert ring_state = RING_REQUEST "commit answer without a request";
  to_ring.valid := false;
  undefine to_ring.msg;
  send_to_core(RM_RELEASE);
  ring_state := RING_IDLE;
end;

-- Ownership and placement

invariant "an index is present at most once"
  forall i: index_t do copies(i) <= 1 endforall;

invariant "every table entry sits in its own bucket under the core seeds"
  forall w: way_t do forall b: bucket_t do
    table[w][b].valid -> bucket_of(seed, w, table[w][b].index) = b
  endforall endforall;

invariant "valid count matches the table"
  valid_count = table_count();

invariant "stuck marks only on residents"
  forall s: stash_t do stuck[s] -> stash[s].valid endforall;

-- Data: a lookup at any point between two slots returns the reference entry

invariant "lookup returns the reference entry"
  forall i: index_t do
    (reference[i].valid -> visible(i, reference[i].gen) = 1)
    & (!reference[i].valid -> visible(i, 0) = 0 & visible(i, 1) = 0)
  endforall;

-- Deadlock

liveness "the engine returns to accept commands"
  !landed.valid & !command.valid & !commit_hold;
