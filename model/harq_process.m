-- SIZES
const
  NUM_PROCESSES: 2;
  NUM_BANKS: 2;
  NUM_ROWS: 2;
  NUM_SLOTS: 4;                 -- NUM_BANKS * NUM_ROWS
  MAX_LENGTH: 2;                -- segment lengths 1 and 2, so a split can cut inside one
  MAX_SIZE: 2;                  -- nack sizes 0 to 2
  MAX_OPEN: 3;                  -- commands in the slice at once
  MAX_COMMANDS: 6;              -- commands in one run from reset
  MAX_BYTES: 8;                 -- NUM_SLOTS * MAX_LENGTH
  FIFO_DEPTH: 2;
  HOLD_DEPTH: 1;

  -- A remainder takes a slot only while the free slots exceed the appends held.
  -- With false it takes any free slot, and an append can then find none.
  GUARDED_SPLIT: true;
  CHAIN_LAST_ONLY: true;        -- an append chains only behind the append issued last

type
  Process: scalarset(NUM_PROCESSES);
  Bank: 0..NUM_BANKS-1;
  Slot: 0..NUM_SLOTS-1;
  Ref: scalarset(NUM_SLOTS);
  Length: 1..MAX_LENGTH;
  Start: 0..MAX_LENGTH-1;
  Bytes: 0..MAX_BYTES;
  Count: 0..NUM_SLOTS;
  NackSize: 0..MAX_SIZE;
  Kind: enum { ACK, TIMEOUT, NACK, APPEND };
  Busy: enum { IDLE, APPENDING, REBUILDING, RELEASING };

  Descriptor: record
    ref: Ref;
    start: Start;               -- bytes cut off the payload front by earlier splits
    length: Length;
    remainder: boolean;
    link: Slot;                 -- undefined at the tail
  end;

  Entry: record
    head: Slot;
    tail: Slot;
    count: Count;
    size: Bytes;
  end;

  Command: record
    kind: Kind;
    process: Process;
    size: NackSize;             -- nack only
    ref: Ref;                   -- append only
    length: Length;             -- append only
  end;

  -- issued operation with the process table entry read at issue
  Issued: record
    command: Command;
    listed: boolean;            -- process valid at issue
    chained: boolean;           -- append issued behind an in-flight append
    entry: Entry;
  end;

  Beat: record
    process: Process;
    descriptor: Descriptor;
    offset: Bytes;
    last: boolean;
  end;

  Word: record
    process: Process;
    ref: Ref;
    timeout: boolean;
    last: boolean;
  end;

-- STATE
var
  -- memory and allocator
  memory: array [Slot] of Descriptor;
  used: array [Slot] of boolean;
  owner: array [Slot] of Process;    -- undefined while free

  -- process table
  listed: array [Process] of boolean;
  table: array [Process] of Entry;

  -- interlock
  fifo: array [0..FIFO_DEPTH-1] of Command;
  fifo_count: 0..FIFO_DEPTH;
  hold: array [0..HOLD_DEPTH-1] of Command;
  hold_count: 0..HOLD_DEPTH;
  busy: array [Process] of Busy;
  in_flight: array [Process] of 0..3;
  last_append_valid: boolean;
  last_append_process: Process;
  open_commands: 0..MAX_OPEN;
  commands_sent: 0..MAX_COMMANDS;

  -- engine queues and retire messages
  append_queue: Issued;
  append_queue_full: boolean;
  rebuild_queue: Issued;
  rebuild_queue_full: boolean;
  release_queue: Issued;
  release_queue_full: boolean;
  retire_append: Process;
  retire_append_full: boolean;

  -- append unit
  held_valid: boolean;          -- last descriptor written to its slot only when its successor is known
  held_slot: Slot;
  held_descriptor: Descriptor;
  held_process: Process;
  held_entry: Entry;
  last_valid: boolean;          -- list the unit built last, for a chained append
  last_process: Process;
  last_entry: Entry;

  -- rebuild walker
  rebuild_active: boolean;
  rebuild_op: Issued;
  rebuild_cursor: Slot;
  rebuild_start: Bytes;
  rebuild_target: Bytes;
  rebuild_done: boolean;        -- last beat sent, split and write-back pending
  rebuild_cut: Bytes;

  -- release walker
  release_active: boolean;
  release_op: Issued;
  release_cursor: Slot;
  release_left: Count;
  release_pending: boolean;     -- word waits until the walk shows whether it is the last
  release_word: Word;

  -- reference model
  expected_list: array [Process] of array [0..NUM_SLOTS-1] of Ref;
  expected_count: array [Process] of Count;
  ref_length: array [Ref] of Length;
  ref_live: array [Ref] of boolean;
  egress_open: array [Process] of boolean;
  egress_target: array [Process] of Bytes;
  egress_sent: array [Process] of Bytes;
  free_open: array [Process] of boolean;
  free_timeout: array [Process] of boolean;
  free_sent: array [Process] of Count;

-- ALLOCATOR
function free_rows(b: Bank): 0..NUM_SLOTS;
var n: 0..NUM_SLOTS;
begin
  n := 0;
  for s: Slot do
    if s / NUM_ROWS = b & !used[s] then
      n := n + 1;
    end;
  end;
  return n;
end;

function free_slots(): Count;
var n: Count;
begin
  n := 0;
  for s: Slot do
    if !used[s] then
      n := n + 1;
    end;
  end;
  return n;
end;

function lowest_free(b: Bank): Slot;
begin
  for s: Slot do
    if s / NUM_ROWS = b & !used[s] then
      return s;
    end;
  end;
  error "lowest_free on a full bank";
  return 0;
end;

-- bank after the given one, then onwards, for an append or a remainder
function slot_after(b: Bank): Slot;
var c: Bank;
begin
  for i: 1..NUM_BANKS do
    c := (b + i) % NUM_BANKS;
    if free_rows(c) > 0 then
      return lowest_free(c);
    end;
  end;
  error "no free slot";
  return 0;
end;

-- bank with the most free slots, lowest on a tie, for a new list
function slot_new_list(): Slot;
var best: Bank;
begin
  best := 0;
  for b: Bank do
    if free_rows(b) > free_rows(best) then
      best := b;
    end;
  end;
  return lowest_free(best);
end;

procedure take(s: Slot; p: Process);
begin
  assert !used[s] "slot taken twice";
  assert isundefined(owner[s]) "slot owned twice";
  used[s] := true;
  owner[s] := p;
end;

procedure give_back(s: Slot; p: Process);
begin
  assert used[s] "slot freed twice";
  assert owner[s] = p "slot freed by a list that does not own it";
  used[s] := false;
  undefine owner[s];
  undefine memory[s];
end;

-- appends in the slice that have no slot yet
function appends_held(): Count;
var n: Count;
begin
  n := 0;
  for i: 0..FIFO_DEPTH-1 do
    if i < fifo_count then
      if fifo[i].kind = APPEND then n := n + 1; end;
    end;
  end;
  for i: 0..HOLD_DEPTH-1 do
    if i < hold_count then
      if hold[i].kind = APPEND then n := n + 1; end;
    end;
  end;
  if append_queue_full then n := n + 1; end;
  return n;
end;

function full_for_appends(): boolean;
begin
  return free_slots() <= appends_held() + 1;
end;

-- INTERLOCK
function chains(c: Command): boolean;
begin
  if c.kind != APPEND | busy[c.process] != APPENDING then return false; end;
  if !CHAIN_LAST_ONLY then return true; end;
  return last_append_valid & last_append_process = c.process;
end;

function must_hold(c: Command): boolean;
begin
  for i: 0..HOLD_DEPTH-1 do
    if i < hold_count then
      if hold[i].process = c.process then return true; end;
    end;
  end;
  if busy[c.process] = IDLE then return false; end;
  return !chains(c);
end;

function engine_free(k: Kind): boolean;
begin
  switch k
    case APPEND: return !append_queue_full;
    case NACK: return !rebuild_queue_full;
  else
    return !release_queue_full;
  end;
end;

procedure apply_reference(c: Command);
var p: Process;
  total: Bytes;
begin
  p := c.process;
  total := 0;
  for i: 0..NUM_SLOTS-1 do
    if i < expected_count[p] then
      total := total + ref_length[expected_list[p][i]];
    end;
  end;
  switch c.kind
    case APPEND:
      expected_list[p][expected_count[p]] := c.ref;
      expected_count[p] := expected_count[p] + 1;
    case NACK:
      if expected_count[p] > 0 then
        egress_open[p] := true;
        egress_sent[p] := 0;
        if c.size = 0 | c.size >= total then
          egress_target[p] := total;
        else
          egress_target[p] := c.size;
        end;
      end;
    case ACK, TIMEOUT:
      if expected_count[p] > 0 then
        free_open[p] := true;
        free_timeout[p] := c.kind = TIMEOUT;
        free_sent[p] := 0;
      end;
  end;
end;

procedure issue(c: Command);
var op: Issued;
  p: Process;
begin
  p := c.process;
  apply_reference(c);

  op.command := c;
  op.chained := chains(c);
  op.listed := listed[p] & !op.chained;
  if op.listed then
    op.entry := table[p];
  else
    undefine op.entry;
  end;

  switch c.kind
    case APPEND:
      busy[p] := APPENDING;
      last_append_valid := true;
      last_append_process := p;
      append_queue := op;
      append_queue_full := true;
    case NACK:
      busy[p] := REBUILDING;
      rebuild_queue := op;
      rebuild_queue_full := true;
  else
    busy[p] := RELEASING;
    release_queue := op;
    release_queue_full := true;
  end;
  in_flight[p] := in_flight[p] + 1;
end;

procedure pop_fifo();
begin
  for i: 0..FIFO_DEPTH-1 do
    if i + 1 < fifo_count then
      fifo[i] := fifo[i + 1];
    end;
  end;
  fifo_count := fifo_count - 1;
  undefine fifo[fifo_count];
end;

procedure pop_hold();
begin
  for i: 0..HOLD_DEPTH-1 do
    if i + 1 < hold_count then
      hold[i] := hold[i + 1];
    end;
  end;
  hold_count := hold_count - 1;
  undefine hold[hold_count];
end;

procedure retire(p: Process; b: Busy);
begin
  assert busy[p] = b "retire from an engine that does not hold the process";
  assert in_flight[p] > 0 "retire with nothing in flight";
  in_flight[p] := in_flight[p] - 1;
  open_commands := open_commands - 1;
  if in_flight[p] = 0 then
    busy[p] := IDLE;
    if last_append_valid & last_append_process = p then
      last_append_valid := false;
      undefine last_append_process;
    end;
    if last_valid & last_process = p then
      last_valid := false;
      undefine last_process;
      undefine last_entry;
    end;
  end;
end;

-- APPEND UNIT
procedure write_back(p: Process; e: Entry);
begin
  listed[p] := true;
  table[p] := e;
end;

-- held descriptor goes to memory, then the operation that wrote it retires
procedure flush_held(link_known: boolean; link: Slot);
begin
  memory[held_slot] := held_descriptor;
  if link_known then
    memory[held_slot].link := link;
  end;
  write_back(held_process, held_entry);
  retire_append := held_process;
  retire_append_full := true;
  held_valid := false;
  undefine held_slot;
  undefine held_descriptor;
  undefine held_process;
  undefine held_entry;
end;

-- PORTS
procedure egress_beat(b: Beat);
var p: Process;
  k: 0..NUM_SLOTS;
  before: Bytes;
  position: Bytes;
begin
  p := b.process;
  assert egress_open[p] "egress beat for a process with no nack";
  assert b.offset = egress_sent[p] "egress offset is not the bytes before it";
  assert egress_sent[p] + b.descriptor.length <= egress_target[p] "egress past the nack size";
  assert b.last = (egress_sent[p] + b.descriptor.length = egress_target[p]) "last on the wrong beat";

  -- the beat must be the next bytes of the transport block
  k := 0;
  before := 0;
  position := egress_sent[p];
  while k < expected_count[p] & before + ref_length[expected_list[p][k]] <= position do
    before := before + ref_length[expected_list[p][k]];
    k := k + 1;
  end;
  assert k < expected_count[p] "egress beyond the list";
  assert b.descriptor.ref = expected_list[p][k] "egress beat from the wrong payload";
  assert b.descriptor.start = position - before "egress beat at the wrong payload byte";
  assert b.descriptor.start + b.descriptor.length <= ref_length[b.descriptor.ref] "egress beat runs past its payload";

  egress_sent[p] := egress_sent[p] + b.descriptor.length;
  if b.last then
    egress_open[p] := false;
    undefine egress_target[p];
    undefine egress_sent[p];
  end;
end;

procedure free_return_word(w: Word);
var p: Process;
begin
  p := w.process;
  assert free_open[p] "free-return word for a process with no ack or timeout";
  assert w.ref = expected_list[p][free_sent[p]] "reference returned out of list order";
  assert ref_live[w.ref] "reference returned twice";
  assert w.last = (free_sent[p] + 1 = expected_count[p]) "last on the wrong word";
  assert w.timeout = free_timeout[p] "timeout bit wrong";
  ref_live[w.ref] := false;
  undefine ref_length[w.ref];
  free_sent[p] := free_sent[p] + 1;
  if w.last then
    free_open[p] := false;
    undefine free_timeout[p];
    undefine free_sent[p];
    undefine expected_list[p];
    expected_count[p] := 0;
  end;
end;

-- STRUCTURE
function list_matches(p: Process): boolean;
var s: Slot;
  k: 0..NUM_SLOTS;
  covered: Bytes;
  piece: Bytes;
  owned: Count;
  bytes: Bytes;
begin
  owned := 0;
  for t: Slot do
    if used[t] then
      if owner[t] = p then owned := owned + 1; end;
    end;
  end;
  if !listed[p] then
    return owned = 0 & expected_count[p] = 0;
  end;
  if owned != table[p].count then return false; end;

  -- walk the list against the payload bytes of the reference model
  s := table[p].head;
  k := 0;
  covered := 0;
  bytes := 0;
  for i: 1..NUM_SLOTS do
    if i <= table[p].count then
      if !used[s] then return false; end;
      if owner[s] != p then return false; end;
      if k >= expected_count[p] then return false; end;
      if memory[s].ref != expected_list[p][k] then return false; end;
      if memory[s].start != covered then return false; end;
      if memory[s].remainder != (covered > 0) then return false; end;
      piece := memory[s].start + memory[s].length;
      if piece > ref_length[memory[s].ref] then return false; end;
      bytes := bytes + memory[s].length;
      if piece = ref_length[memory[s].ref] then
        k := k + 1;
        covered := 0;
      else
        covered := piece;
      end;
      if i < table[p].count then
        s := memory[s].link;
      end;
    end;
  end;
  return s = table[p].tail & k = expected_count[p] & covered = 0 & bytes = table[p].size;
end;

function idle(p: Process): boolean;
begin
  return busy[p] = IDLE
       & !(retire_append_full & retire_append = p)

;
end;

function quiet(): boolean;
begin
  return fifo_count = 0 & hold_count = 0
       & forall p: Process do busy[p] = IDLE end
       & !append_queue_full & !rebuild_queue_full & !release_queue_full
       & !retire_append_full
       & !held_valid & !rebuild_active & !release_active;
end;

-- START
startstate "reset"
begin
  for s: Slot do
    undefine memory[s];
    used[s] := false;
    undefine owner[s];
  end;
  for p: Process do
    listed[p] := false;
    undefine table[p];
    busy[p] := IDLE;
    in_flight[p] := 0;
    undefine expected_list[p];
    expected_count[p] := 0;
    egress_open[p] := false;
    undefine egress_target[p];
    undefine egress_sent[p];
    free_open[p] := false;
    undefine free_timeout[p];
    undefine free_sent[p];
  end;
  undefine fifo;
  fifo_count := 0;
  open_commands := 0;
  commands_sent := 0;
  last_append_valid := false;
  undefine last_append_process;
  undefine hold;
  hold_count := 0;
  undefine append_queue;
  append_queue_full := false;
  undefine rebuild_queue;
  rebuild_queue_full := false;
  undefine release_queue;
  release_queue_full := false;
  undefine retire_append;
  retire_append_full := false;
  held_valid := false;
  undefine held_slot;
  undefine held_descriptor;
  undefine held_process;
  undefine held_entry;
  last_valid := false;
  undefine last_process;
  undefine last_entry;
  rebuild_active := false;
  undefine rebuild_op;
  undefine rebuild_cursor;
  undefine rebuild_start;
  undefine rebuild_target;
  rebuild_done := false;
  undefine rebuild_cut;
  release_active := false;
  undefine release_op;
  undefine release_cursor;
  undefine release_left;
  release_pending := false;
  undefine release_word;
  undefine ref_length;
  for r: Ref do
    ref_live[r] := false;
  end;
end;

-- COMMANDS FROM THE TOP
ruleset p: Process; k: Kind; n: NackSize do
  rule "event"
    fifo_count < FIFO_DEPTH & open_commands < MAX_OPEN & commands_sent < MAX_COMMANDS & k != APPEND & (k = NACK | n = 0)
  ==>
  var c: Command;
  begin
    undefine c;
    c.kind := k;
    c.process := p;
    if k = NACK then
      c.size := n;
    end;
    fifo[fifo_count] := c;
    fifo_count := fifo_count + 1;
    open_commands := open_commands + 1;
    commands_sent := commands_sent + 1;
  end;
end;

ruleset p: Process; r: Ref; l: Length do
  rule "segment"
    fifo_count < FIFO_DEPTH & open_commands < MAX_OPEN & commands_sent < MAX_COMMANDS & !full_for_appends() & !ref_live[r]
  ==>
  var c: Command;
  begin
    undefine c;
    c.kind := APPEND;
    c.process := p;
    c.ref := r;
    c.length := l;
    ref_live[r] := true;
    ref_length[r] := l;
    fifo[fifo_count] := c;
    fifo_count := fifo_count + 1;
    open_commands := open_commands + 1;
    commands_sent := commands_sent + 1;
  end;
end;

-- INTERLOCK
rule "issue from fifo"
  fifo_count > 0 & !must_hold(fifo[0]) & engine_free(fifo[0].kind)
==>
begin
  issue(fifo[0]);
  pop_fifo();
end;

rule "hold fifo head"
  fifo_count > 0 & must_hold(fifo[0]) & hold_count < HOLD_DEPTH
==>
begin
  hold[hold_count] := fifo[0];
  hold_count := hold_count + 1;
  pop_fifo();
end;

rule "replay held"
  hold_count > 0 & busy[hold[0].process] = IDLE & engine_free(hold[0].kind)
==>
begin
  issue(hold[0]);
  pop_hold();
end;

rule "retire append"
  retire_append_full
==>
begin
  retire(retire_append, APPENDING);
  retire_append_full := false;
  undefine retire_append;
end;

-- APPEND UNIT
rule "append"
  append_queue_full & !retire_append_full
  & (!held_valid | append_queue.chained)
==>
var op: Issued;
  p: Process;
  e: Entry;
  s: Slot;
  d: Descriptor;
  fresh: boolean;
begin
  op := append_queue;
  p := op.command.process;
  append_queue_full := false;
  undefine append_queue;

  if op.chained then
    if !last_valid then error "chained append with no list in the append unit"; end;
    if last_process != p then error "chained append for another process"; end;
    e := last_entry;
    fresh := false;
  elsif op.listed then
    e := op.entry;
    fresh := false;
  else
    fresh := true;
  end;

  if free_slots() = 0 then
    error "append finds no free slot";
  end;
  if fresh then
    s := slot_new_list();
  else
    s := slot_after(e.tail / NUM_ROWS);
  end;
  take(s, p);

  d.ref := op.command.ref;
  d.start := 0;
  d.length := op.command.length;
  d.remainder := false;
  undefine d.link;

  -- link the old tail: from the held register when chained, else by read-modify-write
  if !fresh then
    if held_valid then
      if held_process != p | held_slot != e.tail then
        error "held descriptor is not the tail of the chained list";
      end;
      flush_held(true, s);
    else
      assert owner[e.tail] = p "old tail not owned by the list";
      memory[e.tail].link := s;
    end;
  end;

  if fresh then
    e.head := s;
    e.count := 1;
    e.size := d.length;
  else
    e.count := e.count + 1;
    e.size := e.size + d.length;
  end;
  e.tail := s;

  held_valid := true;
  held_slot := s;
  held_descriptor := d;
  held_process := p;
  held_entry := e;
  last_valid := true;
  last_process := p;
  last_entry := e;
end;

-- The held descriptor is written once no chained append waits behind it.
rule "append flush"
  held_valid & !retire_append_full
  & !(append_queue_full & append_queue.chained)
==>
begin
  flush_held(false, 0);
end;

-- REBUILD WALKER
rule "rebuild start"
  rebuild_queue_full & !rebuild_active
==>
var op: Issued;
  p: Process;
begin
  op := rebuild_queue;
  p := op.command.process;
  rebuild_queue_full := false;
  undefine rebuild_queue;
  if !op.listed then
    -- empty process
    retire(p, REBUILDING);
  else
    rebuild_active := true;
    rebuild_op := op;
    rebuild_cursor := op.entry.head;
    rebuild_start := 0;
    if op.command.size = 0 | op.command.size >= op.entry.size then
      rebuild_target := op.entry.size;
    else
      rebuild_target := op.command.size;
    end;
  end;
end;

rule "rebuild step"
  rebuild_active & !rebuild_done
==>
var d: Descriptor;
  p: Process;
  b: Beat;
begin
  p := rebuild_op.command.process;
  if !used[rebuild_cursor] then
    error "rebuild walks into a free slot";
  end;
  if owner[rebuild_cursor] != p then
    error "rebuild walks into a slot its list does not own";
  end;
  d := memory[rebuild_cursor];
  b.process := p;
  b.descriptor := d;
  b.offset := rebuild_start;
  if rebuild_start + d.length >= rebuild_target then
    b.last := true;
    b.descriptor.length := rebuild_target - rebuild_start;
    rebuild_cut := rebuild_target - rebuild_start;
    rebuild_done := true;
  else
    b.last := false;
    rebuild_start := rebuild_start + d.length;
    rebuild_cursor := d.link;
  end;
  egress_beat(b);
end;

rule "rebuild finish"
  rebuild_active & rebuild_done
==>
var d: Descriptor;
  r: Descriptor;
  p: Process;
  e: Entry;
  s: Slot;
  room: boolean;
begin
  p := rebuild_op.command.process;
  e := rebuild_op.entry;
  d := memory[rebuild_cursor];
  if rebuild_cut < d.length then
    if GUARDED_SPLIT then
      room := free_slots() > appends_held();
    else
      room := free_slots() > 0;
    end;
    -- without a slot the list stays as it was and the split is dropped
    if room then
      s := slot_after(rebuild_cursor / NUM_ROWS);
      take(s, p);
      r := d;
      r.start := d.start + rebuild_cut;
      r.length := d.length - rebuild_cut;
      r.remainder := true;
      memory[s] := r;
      memory[rebuild_cursor].length := rebuild_cut;
      memory[rebuild_cursor].link := s;
      e.count := e.count + 1;
      if rebuild_cursor = e.tail then
        e.tail := s;
      end;
    end;
  end;
  write_back(p, e);
  retire(p, REBUILDING);
  rebuild_active := false;
  rebuild_done := false;
  undefine rebuild_op;
  undefine rebuild_cursor;
  undefine rebuild_start;
  undefine rebuild_target;
  undefine rebuild_cut;
end;

-- RELEASE WALKER
rule "release start"
  release_queue_full & !release_active
==>
var op: Issued;
  p: Process;
begin
  op := release_queue;
  p := op.command.process;
  release_queue_full := false;
  undefine release_queue;
  if !op.listed then
    retire(p, RELEASING);
  else
    release_active := true;
    release_op := op;
    release_cursor := op.entry.head;
    release_left := op.entry.count;
  end;
end;

-- A word is sent only when the next one is known, because a remainder can be the tail.
rule "release step"
  release_active & release_left > 0
==>
var d: Descriptor;
  p: Process;
  w: Word;
begin
  p := release_op.command.process;
  if !used[release_cursor] then
    error "release walks into a free slot";
  end;
  if owner[release_cursor] != p then
    error "release walks into a slot its list does not own";
  end;
  d := memory[release_cursor];
  if !d.remainder then
    if release_pending then
      free_return_word(release_word);
    end;
    w.process := p;
    w.ref := d.ref;
    w.timeout := release_op.command.kind = TIMEOUT;
    w.last := false;
    release_word := w;
    release_pending := true;
  end;
  give_back(release_cursor, p);
  release_left := release_left - 1;
  if release_left > 0 then
    release_cursor := d.link;
  else
    undefine release_cursor;
  end;
end;

rule "release finish"
  release_active & release_left = 0
==>
var p: Process;
begin
  p := release_op.command.process;
  assert release_pending "list with no reference";
  release_word.last := true;
  free_return_word(release_word);
  release_pending := false;
  undefine release_word;
  listed[p] := false;
  undefine table[p];
  retire(p, RELEASING);
  release_active := false;
  undefine release_op;
  undefine release_left;
end;

-- PROPERTIES
invariant "every slot is free or owned by exactly one list"
  forall s: Slot do used[s] = !isundefined(owner[s]) end;

invariant "an idle list matches its memory and its payload"
  forall p: Process do
    (idle(p) & !free_open[p]) -> list_matches(p)
  end;

invariant "the reference model and the process table agree on empty processes"
  forall p: Process do
    (idle(p) & !free_open[p]) -> listed[p] = (expected_count[p] > 0)
  end;

invariant "no reference is lost"
  forall r: Ref do
    ref_live[r] ->
      ((exists p: Process do exists i: 0..NUM_SLOTS-1 do
          i < expected_count[p] & expected_list[p][i] = r end end)
       | (exists i: 0..FIFO_DEPTH-1 do i < fifo_count & fifo[i].kind = APPEND & fifo[i].ref = r end)
       | (exists i: 0..HOLD_DEPTH-1 do i < hold_count & hold[i].kind = APPEND & hold[i].ref = r end))
  end;

liveness "the slice drains when the top stops" quiet();
