-- Table update pipeline of the engine and the lookups, cycle by cycle

const
  INDEXES: 4;
  BUCKETS: 2;
  STASH: 2;
  BOUND: 1;

  -- A shortened frame keeps the order that matters: the slot, then lookups.
  -- Frame cycle f follows the slot s by f + 1 cycles.
  FRAME: 6;
  SLOT: FRAME - 1;
  WRITE_LANDS: 2;
  STASH_LANDS: 2;
  READ_CAPTURE: 2;

  -- A lookup accepted in cycle n reads SRAM and stash at the edge ending n+3
  LOOKUP_READ: 3;
  COMMIT_HOLD_CYCLES: 4;
  BAD_OPCODE_CYCLES: 1;

type
  index_t: 0..INDEXES-1;
  gen_t: 0..1;
  way_t: 0..1;
  bucket_t: 0..BUCKETS-1;
  stash_t: 0..STASH-1;
  stash_pick_t: 0..STASH;
  kicks_t: 0..BOUND;
  tag_t: 0..1;
  outstanding_t: 0..2;
  count_t: 0..2*BUCKETS;
  copies_t: 0..2*BUCKETS+STASH;
  frame_t: 0..FRAME-1;
  hold_t: 0..COMMIT_HOLD_CYCLES;
  bad_t: 0..BAD_OPCODE_CYCLES;

  opcode_t: enum { OP_INSERT, OP_INVALIDATE, OP_BAD };
  status_t: enum { ST_INSERTED, ST_UPDATED, ST_STASHED, ST_INVALIDATED,
                   ST_FULL, ST_NOT_FOUND, ST_BAD_OPCODE };
  phase_t: enum { PH_IDLE, PH_COMMAND_READ, PH_DRAIN_READ };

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
    tag: tag_t;
  end;

  write_op_t: record
    valid: boolean;
    way: way_t;
    bucket: bucket_t;
    data: entry_t;
  end;

  stash_op_t: record
    valid: boolean;
    entry: stash_t;
    data: entry_t;
  end;

  completion_t: record
    valid: boolean;
    tag: tag_t;
    status: status_t;
  end;

var
  frame: frame_t;

  -- Table, stash and core registers
  table: array [way_t] of array [bucket_t] of entry_t;
  stash: array [stash_t] of entry_t;
  stuck: array [stash_t] of boolean;
  valid_count: count_t;

  -- Landing register and engine. landed holds a command transferred at the
  -- last edge: the RTL's landed valid ANDed with the delayed ready.
  landed: command_t;
  command: command_t;
  command_ready: boolean;
  bad_wait: bad_t;
  phase: phase_t;
  read_bucket: array [way_t] of bucket_t;
  read_data: array [way_t] of entry_t;
  step4: boolean;
  drain_active: boolean;
  drain_entry: stash_t;
  drain_kicks: kicks_t;
  drain_way: way_t;
  write_op: write_op_t;
  stash_op: stash_op_t;
  completion: completion_t;
  commit_valid: boolean;
  commit_answered: boolean;
  commit_hold: hold_t;

  -- Firmware and its reference map, before and after the last slot
  command_port: command_t;
  next_tag: tag_t;
  outstanding: outstanding_t;
  reference: array [index_t] of entry_t;
  reference_before: array [index_t] of entry_t;

-- Indexes 0 to 2 share buckets (0, 0) and index 3 has (0, 1). The seeds do
-- not change here, because a commit is only taken with an empty table.
function bucket_of(w: way_t; i: index_t): bucket_t;
begin
  if w = 1 & i = 3 then return 1; endif;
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

-- Operations loaded at the end of the slot

procedure issue_read(i: index_t; p: phase_t);
begin
  for w: way_t do
    read_bucket[w] := bucket_of(w, i);
  endfor;
  phase := p;
end;

procedure issue_write(w: way_t; b: bucket_t; e: entry_t);
begin
  write_op.valid := true;
  write_op.way := w;
  write_op.bucket := b;
  write_op.data := e;
  if !e.valid then undefine write_op.data; write_op.data.valid := false; endif;
  if e.valid & !table[w][b].valid then valid_count := valid_count + 1; endif;
  if !e.valid & table[w][b].valid then valid_count := valid_count - 1; endif;
end;

procedure issue_stash(s: stash_t; e: entry_t);
begin
  stash_op.valid := true;
  stash_op.entry := s;
  stash_op.data := e;
  if !e.valid then undefine stash_op.data; stash_op.data.valid := false; endif;
end;

function make_entry(i: index_t; g: gen_t): entry_t;
var
  e: entry_t;
begin
  set_entry(e, i, g);
  return e;
end;

function empty_entry(): entry_t;
var
  e: entry_t;
begin
  clear_entry(e);
  return e;
end;

procedure release_command();
begin
  command.valid := false;
  undefine command.op;
  undefine command.index;
  undefine command.gen;
  undefine command.tag;
end;
-- The completion register loads at the end of the slot with the command's
-- last write, and the reference map changes at the same edge
procedure finish_command(status: status_t);
var
  i: index_t;
  g: gen_t;
begin
  i := command.index;
  g := command.gen;
  switch status
  case ST_UPDATED:
    assert command.op = OP_INSERT & reference[i].valid "updated without the index";
    set_entry(reference[i], i, g);
  case ST_INSERTED, ST_STASHED:
    assert command.op = OP_INSERT & !reference[i].valid "inserted an index that was present";
    set_entry(reference[i], i, g);
  case ST_FULL:
    assert command.op = OP_INSERT & !reference[i].valid "full for an index that was present";
  case ST_INVALIDATED:
    assert command.op = OP_INVALIDATE & reference[i].valid & reference[i].gen = g "invalidated without a match";
    clear_entry(reference[i]);
  case ST_NOT_FOUND:
    assert command.op = OP_INVALIDATE & !(reference[i].valid & reference[i].gen = g) "not found with a match";
  else
    error "unexpected completion status";
  endswitch;

  completion.valid := true;
  completion.tag := command.tag;
  completion.status := status;
  step4 := false;
  release_command();
end;

-- Decisions in the slot, from the read data registered at s+5 and the stash
-- registers. Each returns true when it loads a write.

function decide_insert(): boolean;
var
  e0: entry_t;
  e1: entry_t;
  s: stash_pick_t;
  i: index_t;
  g: gen_t;
begin
  e0 := read_data[0];
  e1 := read_data[1];
  i := command.index;
  g := command.gen;
  s := stash_find(i);

  if e0.valid & e0.index = i then
    issue_write(0, read_bucket[0], make_entry(i, g));
    finish_command(ST_UPDATED);
    return true;
  elsif e1.valid & e1.index = i then
    issue_write(1, read_bucket[1], make_entry(i, g));
    finish_command(ST_UPDATED);
    return true;
  elsif s != STASH then
    issue_stash(s, make_entry(i, g));
    end_drain();
    cover "update in the stash" true;
    finish_command(ST_UPDATED);
    return true;
  elsif !e0.valid then
    issue_write(0, read_bucket[0], make_entry(i, g));
    finish_command(ST_INSERTED);
    return true;
  elsif !e1.valid then
    issue_write(1, read_bucket[1], make_entry(i, g));
    finish_command(ST_INSERTED);
    return true;
  endif;

  s := stash_free();
  if s != STASH then
    issue_stash(s, make_entry(i, g));
    stuck[s] := false;
    end_drain();
    finish_command(ST_STASHED);
    return true;
  endif;

  if pick_drain() then
    step4 := true;
    return false;
  endif;

  finish_command(ST_FULL);
  return false;
end;

function decide_invalidate(): boolean;
var
  e0: entry_t;
  e1: entry_t;
  s: stash_pick_t;
  i: index_t;
  g: gen_t;
begin
  e0 := read_data[0];
  e1 := read_data[1];
  i := command.index;
  g := command.gen;
  s := stash_find(i);

  if e0.valid & e0.index = i & e0.gen = g then
    issue_write(0, read_bucket[0], empty_entry());
  elsif e1.valid & e1.index = i & e1.gen = g then
    issue_write(1, read_bucket[1], empty_entry());
  elsif s != STASH & stash[s].gen = g then
    issue_stash(s, empty_entry());
    end_drain();
    cover "invalidate in the stash" true;
  else
    finish_command(ST_NOT_FOUND);
    return false;
  endif;

  for t: stash_t do
    stuck[t] := false;
  endfor;
  finish_command(ST_INVALIDATED);
  return true;
end;

function decide_drain(): boolean;
var
  resident: entry_t;
  w: way_t;
begin
  assert drain_active & stash[drain_entry].valid & !stuck[drain_entry] "drain resident changed after its read";
  resident := stash[drain_entry];

  for v: way_t do
    if !read_data[v].valid then
      issue_write(v, read_bucket[v], resident);
      issue_stash(drain_entry, empty_entry());
      cover "drain places a resident" true;
      end_drain();
      return true;
    endif;
  endfor;

  if drain_kicks < BOUND then
    if drain_kicks = 0 then w := 0; else w := 1 - drain_way; endif;
    issue_write(w, read_bucket[w], resident);
    issue_stash(drain_entry, read_data[w]);
    drain_kicks := drain_kicks + 1;
    drain_way := w;
    cover "kick" true;
    return true;
  endif;

  stuck[drain_entry] := true;
  cover "stuck" true;
  end_drain();
  return false;
end;

procedure start_next();
begin
  if command.valid & command.op != OP_BAD then
    if step4 & drain_active then
      issue_read(stash[drain_entry].index, PH_DRAIN_READ);
    else
      issue_read(command.index, PH_COMMAND_READ);
    endif;
  elsif !command.valid & pick_drain() then
    issue_read(stash[drain_entry].index, PH_DRAIN_READ);
  endif;
end;



-- Every lookup accepted in cycle n reads SRAM and stash in cycle n+3, the
-- current cycle, and must find what the reference map held in cycle n. A
-- slot edge between n and now means the reference has changed since.
procedure check_lookups();
var
  accepted: frame_t;
  n: copies_t;
  e: entry_t;
  found: entry_t;
  expected: entry_t;
begin
  accepted := (frame + FRAME - LOOKUP_READ) % FRAME;
  if accepted = SLOT then return; endif;

  for i: index_t do
    if accepted + LOOKUP_READ > SLOT then
      expected := reference_before[i];
    else
      expected := reference[i];
    endif;
    n := 0;
    clear_entry(found);
    for w: way_t do
      e := table[w][bucket_of(w, i)];
      if e.valid & e.index = i then n := n + 1; found := e; endif;
    endfor;
    for s: stash_t do
      if stash[s].valid & stash[s].index = i then n := n + 1; found := stash[s]; endif;
    endfor;
    assert n <= 1 "lookup matches two candidates";
    assert found.valid = expected.valid "lookup finds a different presence than the reference";
    assert !found.valid | found.gen = expected.gen "lookup finds another generation than the reference";
  endfor;
end;

startstate
begin
  assert (READ_CAPTURE + FRAME - LOOKUP_READ) % FRAME = SLOT "engine read shares its edge with a lookup";
  frame := 0;
  for w: way_t do
    for b: bucket_t do
      clear_entry(table[w][b]);
    endfor;
  endfor;
  for s: stash_t do
    clear_entry(stash[s]);
    stuck[s] := false;
  endfor;
  valid_count := 0;

  landed.valid := false;
  command.valid := false;
  command_ready := false;
  bad_wait := 0;
  phase := PH_IDLE;
  step4 := false;
  drain_active := false;
  write_op.valid := false;
  stash_op.valid := false;
  completion.valid := false;
  commit_valid := false;
  commit_answered := false;
  commit_hold := 0;

  command_port.valid := false;
  next_tag := 0;
  outstanding := 0;
  for i: index_t do
    clear_entry(reference[i]);
  endfor;
  reference_before := reference;
end;

-- Inputs change between clock edges

ruleset op: opcode_t; i: index_t; g: gen_t do
  rule "firmware presents a command"
    !command_port.valid & outstanding < 2
    & (op != OP_BAD | (i = 0 & g = 0)) & (g = 0 | i = 0)
  ==>
  begin
    command_port.valid := true;
    command_port.op := op;
    command_port.tag := next_tag;
    if op != OP_BAD then
      command_port.index := i;
      command_port.gen := g;
    endif;
    next_tag := 1 - next_tag;
    outstanding := outstanding + 1;
  end;
end;

rule "ring raises a commit request"
  !commit_valid & !commit_answered
==>
begin
  commit_valid := true;
end;

rule "commit request falls after the answer"
  commit_valid & commit_answered
==>
begin
  commit_valid := false;
end;

-- Clock edge

rule "clock"
  true
==>
var
  wrote: boolean;
  taken: boolean;
begin
  -- Lookups read SRAM and stash before this edge's writes
  check_lookups();
  if frame = LOOKUP_READ - 2 then
    undefine reference_before;
  endif;

  -- Firmware sees the completion
  if completion.valid then
    assert outstanding > 0 "completion that firmware does not expect";
    assert completion.tag = (next_tag + outstanding) % 2 "completion out of command order";
    outstanding := outstanding - 1;
    undefine completion;
    completion.valid := false;
  endif;

  -- Engine read data, through the last replica's port
  if frame = READ_CAPTURE & phase != PH_IDLE then
    assert !write_op.valid & !stash_op.valid "read and write in one slot";
    for w: way_t do
      read_data[w] := table[w][read_bucket[w]];
    endfor;
  endif;

  -- Bucket write and stash update land
  if frame = WRITE_LANDS & write_op.valid then
    table[write_op.way][write_op.bucket] := write_op.data;
    undefine write_op;
    write_op.valid := false;
  endif;
  if frame = STASH_LANDS & stash_op.valid then
    stash[stash_op.entry] := stash_op.data;
    undefine stash_op;
    stash_op.valid := false;
  endif;

  -- Bad opcode completes without a slot
  if bad_wait > 0 then
    bad_wait := bad_wait - 1;
    if bad_wait = 0 then
      completion.valid := true;
      completion.tag := command.tag;
      completion.status := ST_BAD_OPCODE;
      release_command();
    endif;
  endif;

  if commit_hold > 0 then
    commit_hold := commit_hold - 1;
  endif;

  -- Slot: commit decision, the decision on the last read, the next operation
  if frame = SLOT then
    reference_before := reference;
    assert !command_ready "transfer in the slot cycle";
    -- A command that lands in the slot cycle counts as held
    if commit_valid & !commit_answered then
      if !command.valid & !landed.valid & phase = PH_IDLE
         & valid_count = 0 & stash_empty() then
        assert !write_op.valid & !stash_op.valid & table_count() = 0 "commit taken with a write under way";
        commit_hold := COMMIT_HOLD_CYCLES;
        cover "commit taken" true;
      else
        cover "commit refused for a command landing in its slot" !command.valid & landed.valid;
      endif;
      commit_answered := true;
    endif;

    wrote := false;
    if phase = PH_COMMAND_READ then
      phase := PH_IDLE;
      if command.op = OP_INSERT then
        wrote := decide_insert();
      else
        wrote := decide_invalidate();
      endif;
    elsif phase = PH_DRAIN_READ then
      phase := PH_IDLE;
      cover "a command waits for a drain write" command.valid;
      wrote := decide_drain();
    endif;
    undefine read_data;
    undefine read_bucket;

    if !wrote then
      start_next();
    endif;
  endif;

  if !commit_valid then
    commit_answered := false;
  endif;

  -- The engine takes the command that landed at the last edge
  if landed.valid then
    assert !command.valid "command lands while one is held";
    command := landed;
    undefine landed;
    landed.valid := false;
    if command.op = OP_BAD then
      bad_wait := BAD_OPCODE_CYCLES;
    endif;
  endif;

  -- Transfer at the port into the landing register
  taken := command_port.valid & command_ready;
  if taken then
    landed := command_port;
    undefine command_port;
    command_port.valid := false;
  endif;

  -- Ready is never high in two cycles in a row, nor in the slot
  command_ready := !command.valid & !completion.valid & commit_hold = 0 & !command_ready
                   & (frame + 1) % FRAME != SLOT;

  frame := (frame + 1) % FRAME;
end;

-- Ownership and placement

invariant "an index is present at most once"
  forall i: index_t do copies(i) <= 1 endforall;

invariant "every table entry sits in its own bucket under the core seeds"
  forall w: way_t do forall b: bucket_t do
    table[w][b].valid -> bucket_of(w, table[w][b].index) = b
  endforall endforall;

invariant "stuck marks only on residents"
  forall s: stash_t do stuck[s] -> stash[s].valid endforall;

liveness "the engine returns to accept commands"
  command_ready;
