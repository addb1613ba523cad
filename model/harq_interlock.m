-- SIZES
const
  NUM_PROCESSES: 2;             -- both on one process table SRAM, so they compete for its port
  NUM_BANKS: 2;
  NUM_ROWS: 2;
  NUM_SLOTS: 4;
  MAX_LENGTH: 2;
  MAX_SIZE: 1;                  -- nack sizes 0 and 1
  MAX_BYTES: 8;
  MAX_OPEN: 3;                  -- commands in the slice at once
  MAX_COMMANDS: 6;              -- commands in one run from reset
  FIFO_DEPTH: 2;
  HOLD_DEPTH: 1;
  APPEND_QUEUE_DEPTH: 2;        -- one append per cycle needs the next one queued behind the allocating one
  WRITE_BUFFER_DEPTH: 2;

  -- Checks that a counterexample shows to be needed.
  CHAIN_LAST_ONLY: true;        -- an append chains only behind the append issued last
  TABLE_BYPASS: true;           -- an issue read takes a pending write of its process from the write buffer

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
  Kind: enum { ACK, NACK, APPEND };
  Busy: enum { IDLE, APPENDING, REBUILDING, RELEASING };
  RebuildPhase: enum { WALK, TABLE, SPLIT };

  Descriptor: record
    ref: Ref;
    start: Start;
    length: Length;
    remainder: boolean;
    link: Slot;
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
    size: NackSize;
    ref: Ref;
    length: Length;
  end;

  Issued: record
    command: Command;
    listed: boolean;
    chained: boolean;
    entry: Entry;
  end;

  TableWrite: record
    process: Process;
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
    last: boolean;
  end;

-- STATE
var
  -- banks and allocator
  memory: array [Slot] of Descriptor;
  used: array [Slot] of boolean;
  owner: array [Slot] of Process;

  -- process table, valid vector and write buffer
  listed: array [Process] of boolean;
  table: array [Process] of Entry;
  write_buffer: array [0..WRITE_BUFFER_DEPTH-1] of TableWrite;
  write_count: 0..WRITE_BUFFER_DEPTH;

  -- command FIFO, hold buffer and scoreboard
  fifo: array [0..FIFO_DEPTH-1] of Command;
  fifo_count: 0..FIFO_DEPTH;
  credits: 0..FIFO_DEPTH;
  hold: array [0..HOLD_DEPTH-1] of Command;
  hold_count: 0..HOLD_DEPTH;
  busy: array [Process] of Busy;
  in_flight: array [Process] of 0..MAX_OPEN;
  open_commands: 0..MAX_OPEN;
  commands_sent: 0..MAX_COMMANDS;
  last_append_valid: boolean;
  last_append_process: Process;

  -- engine queues
  append_queue: array [0..APPEND_QUEUE_DEPTH-1] of Issued;
  append_count: 0..APPEND_QUEUE_DEPTH;
  rebuild_queue: Issued;
  rebuild_queue_full: boolean;
  release_queue: Issued;
  release_queue_full: boolean;

  -- append unit
  held_valid: boolean;
  held_slot: Slot;
  held_descriptor: Descriptor;
  held_process: Process;
  held_entry: Entry;
  pending_valid: boolean;       -- descriptor write waiting for its bank
  pending_slot: Slot;
  pending_descriptor: Descriptor;
  pending_retires: boolean;     -- the write completes an append
  pending_process: Process;
  pending_entry: Entry;
  modify_valid: boolean;        -- read-modify-write of an old tail
  modify_read: boolean;         -- its read was granted at the last edge
  modify_slot: Slot;
  modify_link: Slot;
  last_valid: boolean;
  last_process: Process;
  last_entry: Entry;

  -- rebuild walker
  rebuild_active: boolean;
  rebuild_op: Issued;
  rebuild_phase: RebuildPhase;
  rebuild_cursor: Slot;         -- next slot to read, or the slot being split
  rebuild_reading: boolean;     -- read granted at the last edge, data on the bank output now
  rebuild_data_valid: boolean;  -- read data kept while egress is stalled
  rebuild_data: Descriptor;
  rebuild_start: Bytes;
  rebuild_target: Bytes;
  rebuild_cut: Bytes;
  rebuild_entry: Entry;

  -- rebuild write-back
  back_active: boolean;
  back_process: Process;
  back_slot: Slot;              -- the split descriptor
  back_data: Descriptor;
  back_cut: Bytes;
  back_remainder: Slot;
  back_entry: Entry;
  back_first: boolean;          -- first part still to write
  back_rest: boolean;           -- remainder still to write
  back_table: boolean;          -- entry still to write

  -- release walker
  release_active: boolean;
  release_op: Issued;
  release_cursor: Slot;
  release_reading: boolean;
  release_data_valid: boolean;
  release_data: Descriptor;
  release_left: Count;
  release_pending: boolean;
  release_finish: boolean;      -- the pending word is the last of its list
  release_word: Word;

  -- output registers
  egress: Beat;
  egress_full: boolean;
  free_return: Word;
  free_return_full: boolean;

  -- cycle wires, undefined between cycles
  bank_taken: array [Bank] of boolean;
  allocated: boolean;
  table_pushed: boolean;
  freed: boolean;
  freed_slot: Slot;
  freed_process: Process;

  -- reference model
  expected_list: array [Process] of array [0..NUM_SLOTS-1] of Ref;
  expected_count: array [Process] of Count;
  ref_length: array [Ref] of Length;
  ref_live: array [Ref] of boolean;
  egress_open: array [Process] of boolean;
  egress_target: array [Process] of Bytes;
  egress_sent: array [Process] of Bytes;
  egress_list_open: boolean;    -- a list is partly sent on egress
  egress_list_process: Process;
  free_expected: array [0..NUM_SLOTS-1] of Word;    -- words owed on free-return, in order
  free_expected_count: 0..NUM_SLOTS;

-- ALLOCATOR
function free_rows(b: Bank): Count;
var n: Count;
begin
  n := 0;
  for s: Slot do
    if s / NUM_ROWS = b & !used[s] then n := n + 1; end;
  end;
  return n;
end;

function free_slots(): Count;
var n: Count;
begin
  n := 0;
  for s: Slot do
    if !used[s] then n := n + 1; end;
  end;
  return n;
end;

function lowest_free(b: Bank): Slot;
begin
  for s: Slot do
    if s / NUM_ROWS = b & !used[s] then return s; end;
  end;
  error "lowest_free on a full bank";
  return 0;
end;

function slot_after(b: Bank): Slot;
var c: Bank;
begin
  for i: 1..NUM_BANKS do
    c := (b + i) % NUM_BANKS;
    if free_rows(c) > 0 then return lowest_free(c); end;
  end;
  error "no free slot";
  return 0;
end;

function slot_new_list(): Slot;
var best: Bank;
begin
  best := 0;
  for b: Bank do
    if free_rows(b) > free_rows(best) then best := b; end;
  end;
  return lowest_free(best);
end;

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
  return n + append_count;
end;

function ingress_full(): boolean;
begin
  return free_slots() <= appends_held() + 1;
end;

procedure take(s: Slot; p: Process);
begin
  assert !used[s] "slot taken twice";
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

-- one access per bank per cycle, asked in the order rebuild, release, append
procedure ask_bank(b: Bank; var granted: boolean);
begin
  granted := !bank_taken[b];
  if granted then bank_taken[b] := true; end;
end;

procedure read_slot(s: Slot; p: Process; var d: Descriptor);
begin
  if !used[s] then error "walk into a free slot"; end;
  if owner[s] != p then error "walk into a slot of another list"; end;
  d := memory[s];
end;

-- PROCESS TABLE
function table_entry(p: Process): Entry;
var e: Entry;
  hit: boolean;
begin
  hit := false;
  if TABLE_BYPASS then
    for i: 0..WRITE_BUFFER_DEPTH-1 do
      if i < write_count then
        if write_buffer[i].process = p then
          e := write_buffer[i].entry;
          hit := true;
        end;
      end;
    end;
  end;
  if !hit then e := table[p]; end;
  return e;
end;

function latest_entry(p: Process): Entry;
var e: Entry;
  hit: boolean;
begin
  hit := false;
  for i: 0..WRITE_BUFFER_DEPTH-1 do
    if i < write_count then
      if write_buffer[i].process = p then
        e := write_buffer[i].entry;
        hit := true;
      end;
    end;
  end;
  if !hit then e := table[p]; end;
  return e;
end;

function table_hit(p: Process): boolean;
begin
  return exists i: 0..WRITE_BUFFER_DEPTH-1 do
    i < write_count & write_buffer[i].process = p end;
end;

procedure push_table(p: Process; e: Entry);
begin
  assert write_count < WRITE_BUFFER_DEPTH "write buffer overflow";
  assert !table_pushed "two process table writes in one cycle";
  table_pushed := true;
  listed[p] := true;
  write_buffer[write_count].process := p;
  write_buffer[write_count].entry := e;
  write_count := write_count + 1;
end;

procedure drain_table();
begin
  table[write_buffer[0].process] := write_buffer[0].entry;
  for i: 0..WRITE_BUFFER_DEPTH-1 do
    if i + 1 < write_count then
      write_buffer[i] := write_buffer[i + 1];
    end;
  end;
  write_count := write_count - 1;
  undefine write_buffer[write_count];
end;

function can_push(): boolean;
begin
  return write_count < WRITE_BUFFER_DEPTH & !table_pushed;
end;

-- SCOREBOARD
procedure retire(p: Process; b: Busy);
begin
  assert busy[p] = b "retire from an engine that does not hold the process";
  in_flight[p] := in_flight[p] - 1;
  open_commands := open_commands - 1;
  if in_flight[p] = 0 then
    busy[p] := IDLE;
  end;
end;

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
    case APPEND: return append_count < APPEND_QUEUE_DEPTH;
    case NACK: return !rebuild_queue_full;
  else
    return !release_queue_full;
  end;
end;

-- PORTS
-- Beats and words are checked as they enter the output registers.
procedure egress_beat(b: Beat);
var p: Process;
  k: Count;
  before: Bytes;
  position: Bytes;
begin
  p := b.process;
  if egress_list_open then
    assert egress_list_process = p "two lists interleave on egress";
  end;
  assert egress_open[p] "egress beat for a process with no nack";
  assert b.offset = egress_sent[p] "egress offset is not the bytes before it";
  assert egress_sent[p] + b.descriptor.length <= egress_target[p] "egress past the nack size";
  assert b.last = (egress_sent[p] + b.descriptor.length = egress_target[p]) "last on the wrong beat";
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
    egress_list_open := false;
    undefine egress_list_process;
  else
    egress_list_open := true;
    egress_list_process := p;
  end;
end;

procedure free_return_word(w: Word);
begin
  assert free_expected_count > 0 "free-return word with no ack";
  assert w.process = free_expected[0].process "free-return word for the wrong process";
  assert w.ref = free_expected[0].ref "reference returned out of list order";
  assert ref_live[w.ref] "reference returned twice";
  assert w.last = free_expected[0].last "last on the wrong word";
  ref_live[w.ref] := false;
  undefine ref_length[w.ref];
  for i: 0..NUM_SLOTS-1 do
    if i + 1 < free_expected_count then
      free_expected[i] := free_expected[i + 1];
    end;
  end;
  free_expected_count := free_expected_count - 1;
  undefine free_expected[free_expected_count];
end;

-- REFERENCE MODEL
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
    case ACK:
      -- One walker returns every list, so the words are owed in issue order.
      for i: 0..NUM_SLOTS-1 do
        if i < expected_count[p] then
          assert free_expected_count < NUM_SLOTS "more words owed than slots";
          free_expected[free_expected_count].process := p;
          free_expected[free_expected_count].ref := expected_list[p][i];
          free_expected[free_expected_count].last := (i + 1 = expected_count[p]);
          free_expected_count := free_expected_count + 1;
        end;
      end;
      expected_count[p] := 0;
      undefine expected_list[p];
  end;
end;

-- RELEASE WALKER
procedure release_take();
var p: Process;
  granted: boolean;
begin
  if release_queue_full then
    p := release_queue.command.process;
    if !release_queue.listed then
      retire(p, RELEASING);
    else
      release_active := true;
      release_op := release_queue;
      release_cursor := release_queue.entry.head;
      release_data_valid := false;
      release_left := release_queue.entry.count;
      ask_bank(release_cursor / NUM_ROWS, granted);
      release_reading := granted;
    end;
    release_queue_full := false;
    undefine release_queue;
  end;
end;

procedure release_cycle(free_room: boolean);
var d: Descriptor;
  have: boolean;
  granted: boolean;
  room: boolean;
  p: Process;
  next: Slot;
begin
  -- last word of the previous list, from the registered end flag
  room := free_room;
  if release_finish & room then
    free_return_word(release_word);
    free_return := release_word;
    free_return_full := true;
    release_pending := false;
    release_finish := false;
    undefine release_word;
    room := false;
  end;

  if !release_active then
    release_take();
    return;
  end;

  p := release_op.command.process;
  have := false;
  if release_reading then
    read_slot(release_cursor, p, d);
    have := true;
  elsif release_data_valid then
    d := release_data;
    have := true;
  end;

  if have then
    if d.remainder | !release_pending | room then
      if !d.remainder then
        if release_pending then
          free_return_word(release_word);
          free_return := release_word;
          free_return_full := true;
        end;
        release_word.process := p;
        release_word.ref := d.ref;
        release_word.last := false;
        release_pending := true;
      end;
      freed := true;
      freed_slot := release_cursor;
      freed_process := p;
      release_left := release_left - 1;
      release_data_valid := false;
      undefine release_data;
      release_reading := false;
      if release_left > 0 then
        next := d.link;
        release_cursor := next;
        ask_bank(next / NUM_ROWS, granted);
        release_reading := granted;
      else
        -- The last descriptor clears the valid bit and retires the list, and the next list starts in
        -- the same cycle. The last word leaves from the pending register in a later cycle.
        assert release_pending "list ends with no word to return";
        release_word.last := true;
        release_finish := true;
        listed[p] := false;
        retire(p, RELEASING);
        release_active := false;
        undefine release_op;
        undefine release_cursor;
        undefine release_reading;
        undefine release_data_valid;
        undefine release_left;
        release_take();
      end;
    else
      -- free-return stalled: keep the data, the bank output is gone next cycle
      release_data := d;
      release_data_valid := true;
      release_reading := false;
    end;
  elsif !release_data_valid then
    ask_bank(release_cursor / NUM_ROWS, granted);
    release_reading := granted;
  end;
end;

-- REBUILD WALKER
procedure rebuild_take();
var p: Process;
  granted: boolean;
begin
  if rebuild_queue_full then
    p := rebuild_queue.command.process;
    if !rebuild_queue.listed then
      retire(p, REBUILDING);
    else
      rebuild_active := true;
      rebuild_op := rebuild_queue;
      rebuild_phase := WALK;
      rebuild_cursor := rebuild_queue.entry.head;
      rebuild_data_valid := false;
      rebuild_start := 0;
      rebuild_entry := rebuild_queue.entry;
      if rebuild_queue.command.size = 0 | rebuild_queue.command.size >= rebuild_queue.entry.size then
        rebuild_target := rebuild_queue.entry.size;
      else
        rebuild_target := rebuild_queue.command.size;
      end;
      ask_bank(rebuild_cursor / NUM_ROWS, granted);
      rebuild_reading := granted;
    end;
    rebuild_queue_full := false;
    undefine rebuild_queue;
  end;
end;

procedure rebuild_clear();
begin
  rebuild_active := false;
  undefine rebuild_op;
  undefine rebuild_phase;
  undefine rebuild_cursor;
  undefine rebuild_reading;
  undefine rebuild_data_valid;
  undefine rebuild_data;
  undefine rebuild_start;
  undefine rebuild_target;
  undefine rebuild_cut;
  undefine rebuild_entry;
end;

-- the walker's own table write, which retires the nack and frees the walker for the next one
procedure rebuild_finish();
begin
  push_table(rebuild_op.command.process, rebuild_entry);
  retire(rebuild_op.command.process, REBUILDING);
  rebuild_clear();
  rebuild_take();
end;

-- A split list goes to the write-back, which allocates the remainder in this cycle.
procedure hand_over();
var p: Process;
  e: Entry;
begin
  p := rebuild_op.command.process;
  e := rebuild_entry;
  back_active := true;
  back_process := p;
  back_slot := rebuild_cursor;
  back_data := rebuild_data;
  back_cut := rebuild_cut;
  back_table := true;
  -- a remainder takes a slot only while appends already accepted keep theirs
  if free_slots() > appends_held() then
    back_remainder := slot_after(rebuild_cursor / NUM_ROWS);
    take(back_remainder, p);
    allocated := true;
    e.count := e.count + 1;
    if rebuild_cursor = e.tail then
      e.tail := back_remainder;
    end;
    back_first := true;
    back_rest := true;
  else
    undefine back_remainder;
    back_first := false;
    back_rest := false;
  end;
  back_entry := e;
  rebuild_clear();
  rebuild_take();
end;

procedure rebuild_cycle(egress_room: boolean; back_busy: boolean);
var d: Descriptor;
  have: boolean;
  granted: boolean;
  p: Process;
  b: Beat;
begin
  if !rebuild_active then
    rebuild_take();
    return;
  end;

  p := rebuild_op.command.process;
  switch rebuild_phase
  case WALK:
    have := false;
    if rebuild_reading then
      read_slot(rebuild_cursor, p, d);
      have := true;
    elsif rebuild_data_valid then
      d := rebuild_data;
      have := true;
    end;
    if have then
      if egress_room then
        b.process := p;
        b.descriptor := d;
        b.offset := rebuild_start;
        rebuild_reading := false;
        rebuild_data_valid := false;
        undefine rebuild_data;
        if rebuild_start + d.length >= rebuild_target then
          b.last := true;
          rebuild_cut := rebuild_target - rebuild_start;
          b.descriptor.length := rebuild_cut;
          egress_beat(b);
          egress := b;
          egress_full := true;
          if rebuild_cut < d.length then
            rebuild_phase := SPLIT;
            rebuild_data := d;
            undefine rebuild_start;
            undefine rebuild_target;
          elsif rebuild_target = rebuild_entry.size & can_push() then
            -- whole list: the table write goes with the tail
            rebuild_finish();
          else
            rebuild_phase := TABLE;
            undefine rebuild_cursor;
            undefine rebuild_cut;
            undefine rebuild_start;
            undefine rebuild_target;
          end;
        else
          b.last := false;
          rebuild_start := rebuild_start + d.length;
          rebuild_cursor := d.link;
          ask_bank(rebuild_cursor / NUM_ROWS, granted);
          rebuild_reading := granted;
          egress_beat(b);
          egress := b;
          egress_full := true;
        end;
      else
        rebuild_data := d;
        rebuild_data_valid := true;
        rebuild_reading := false;
      end;
    elsif !rebuild_data_valid then
      ask_bank(rebuild_cursor / NUM_ROWS, granted);
      rebuild_reading := granted;
    end;

  case SPLIT:
    if !back_busy then
      hand_over();
    end;

  case TABLE:
    if can_push() then
      rebuild_finish();
    end;
  end;
end;

-- REBUILD WRITE-BACK
-- The parts go through the write-back's own bank port behind the walker's read. The entry may be
-- written before them, because nothing reads the list before the nack retires.
procedure write_back_cycle();
var granted: boolean;
  d: Descriptor;
begin
  if back_table & can_push() then
    push_table(back_process, back_entry);
    back_table := false;
  end;

  if back_first then
    ask_bank(back_slot / NUM_ROWS, granted);
    if granted then
      d := back_data;
      d.length := back_cut;
      d.link := back_remainder;
      memory[back_slot] := d;
      back_first := false;
    end;
  elsif back_rest then
    ask_bank(back_remainder / NUM_ROWS, granted);
    if granted then
      d := back_data;
      d.start := back_data.start + back_cut;
      d.length := back_data.length - back_cut;
      d.remainder := true;
      memory[back_remainder] := d;
      back_rest := false;
    end;
  end;

  if !back_table & !back_first & !back_rest then
    retire(back_process, REBUILDING);
    back_active := false;
    undefine back_process;
    undefine back_slot;
    undefine back_data;
    undefine back_cut;
    undefine back_remainder;
    undefine back_entry;
    undefine back_first;
    undefine back_rest;
    undefine back_table;
  end;
end;

-- APPEND UNIT
procedure append_cycle();
var granted: boolean;
  op: Issued;
  p: Process;
  e: Entry;
  s: Slot;
  d: Descriptor;
  fresh: boolean;
  pending_room: boolean;
  successor: boolean;
begin
  -- pending descriptor write, which completes an append when it carries one
  pending_room := !pending_valid;
  if pending_valid & (!pending_retires | can_push()) then
    ask_bank(pending_slot / NUM_ROWS, granted);
    if granted then
      memory[pending_slot] := pending_descriptor;
      if pending_retires then
        push_table(pending_process, pending_entry);
        retire(pending_process, APPENDING);
      end;
      pending_valid := false;
      undefine pending_slot;
      undefine pending_descriptor;
      undefine pending_retires;
      undefine pending_process;
      undefine pending_entry;
      pending_room := true;
    end;
  end;

  -- read-modify-write of an old tail: read, then the write goes through the pending register
  if modify_valid then
    if modify_read then
      if pending_room then
        read_slot(modify_slot, held_process, d);
        d.link := modify_link;
        pending_valid := true;
        pending_slot := modify_slot;
        pending_descriptor := d;
        pending_retires := false;
        undefine pending_process;
        undefine pending_entry;
        pending_room := false;
        modify_valid := false;
        modify_read := false;
        undefine modify_slot;
        undefine modify_link;
      end;
    elsif pending_room then
      -- the bank output lasts one cycle, so the read waits until the write register is free
      ask_bank(modify_slot / NUM_ROWS, granted);
      modify_read := granted;
    end;
    return;
  end;

  -- next append: allocate, and link the old tail
  if append_count > 0 & !allocated & (pending_room | !held_valid) then
    op := append_queue[0];
    p := op.command.process;
    if op.chained | !held_valid then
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
      allocated := true;

      if !fresh then
        if held_valid then
          if held_process != p | held_slot != e.tail then
            error "held descriptor is not the tail of the chained list";
          end;
          -- the held tail leaves with its link and completes its append
          pending_valid := true;
          pending_slot := held_slot;
          pending_descriptor := held_descriptor;
          pending_descriptor.link := s;
          pending_retires := true;
          pending_process := held_process;
          pending_entry := held_entry;
        elsif !pending_room & pending_slot = e.tail then
          -- old tail still waiting for its bank: link it in the write register
          pending_descriptor.link := s;
        else
          modify_valid := true;
          modify_read := false;
          modify_slot := e.tail;
          modify_link := s;
        end;
      end;

      d.ref := op.command.ref;
      d.start := 0;
      d.length := op.command.length;
      d.remainder := false;
      undefine d.link;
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

      for i: 0..APPEND_QUEUE_DEPTH-1 do
        if i + 1 < append_count then
          append_queue[i] := append_queue[i + 1];
        end;
      end;
      append_count := append_count - 1;
      undefine append_queue[append_count];
      return;
    end;
  end;

  -- The held tail is written once no chained append for its list waits behind it.
  successor := false;
  if append_count > 0 & held_valid then
    successor := append_queue[0].chained & append_queue[0].command.process = held_process;
  end;
  if held_valid & !successor & pending_room then
    pending_valid := true;
    pending_slot := held_slot;
    pending_descriptor := held_descriptor;
    pending_retires := true;
    pending_process := held_process;
    pending_entry := held_entry;
    held_valid := false;
    undefine held_slot;
    undefine held_descriptor;
    undefine held_process;
    undefine held_entry;
  end;
end;

-- INTERLOCK
procedure issue(c: Command; chained: boolean; var table_read: boolean);
var op: Issued;
  p: Process;
begin
  p := c.process;
  apply_reference(c);
  op.command := c;
  op.chained := chained;
  op.listed := listed[p] & !op.chained;
  table_read := false;
  if op.listed then
    op.entry := table_entry(p);
    table_read := !table_hit(p) | !TABLE_BYPASS;
  else
    undefine op.entry;
  end;
  switch c.kind
    case APPEND:
      busy[p] := APPENDING;
      last_append_valid := true;
      last_append_process := p;
      append_queue[append_count] := op;
      append_count := append_count + 1;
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
    if i + 1 < fifo_count then fifo[i] := fifo[i + 1]; end;
  end;
  fifo_count := fifo_count - 1;
  undefine fifo[fifo_count];
end;

procedure pop_hold();
begin
  for i: 0..HOLD_DEPTH-1 do
    if i + 1 < hold_count then hold[i] := hold[i + 1]; end;
  end;
  hold_count := hold_count - 1;
  undefine hold[hold_count];
end;

-- ONE CLOCK CYCLE
procedure cycle(arrive: boolean; c: Command; egress_ready: boolean; free_ready: boolean);
var egress_room: boolean;
  free_room: boolean;
  replay: boolean;
  to_hold: boolean;
  from_fifo: boolean;
  table_read: boolean;
  head: Command;
  credit: boolean;
  replay_chained: boolean;
  head_chained: boolean;
  back_busy: boolean;
begin
  for b: Bank do bank_taken[b] := false; end;
  allocated := false;
  table_pushed := false;

  -- interlock decisions from the registered state
  replay := false;
  to_hold := false;
  from_fifo := false;
  replay_chained := false;
  head_chained := false;
  if hold_count > 0 then
    replay := busy[hold[0].process] = IDLE & engine_free(hold[0].kind);
  end;
  if fifo_count > 0 then
    head := fifo[0];
    head_chained := chains(head);
    if must_hold(head) then
      to_hold := hold_count < HOLD_DEPTH;
    else
      from_fifo := !replay & engine_free(head.kind);
    end;
  end;

  -- output registers
  egress_room := !egress_full;
  if egress_full & egress_ready then
    egress_full := false;
    undefine egress;
    egress_room := true;
  end;
  free_room := !free_return_full;
  if free_return_full & free_ready then
    free_return_full := false;
    undefine free_return;
    free_room := true;
  end;

  -- engines in bank priority order
  freed := false;
  back_busy := back_active;
  rebuild_cycle(egress_room, back_busy);
  if back_busy then
    write_back_cycle();
  end;
  release_cycle(free_room);
  append_cycle();

  -- issue, with the process table read taking the port ahead of the write buffer
  table_read := false;
  if replay then
    issue(hold[0], replay_chained, table_read);
    pop_hold();
  end;
  credit := false;
  if to_hold then
    hold[hold_count] := head;
    hold_count := hold_count + 1;
    pop_fifo();
    credit := true;
  elsif from_fifo then
    issue(head, head_chained, table_read);
    pop_fifo();
    credit := true;
  end;
  if !table_read & write_count > 0 then
    drain_table();
  end;

  -- Slots change hands only at the clock edge, so a freed slot is seen from the next cycle.
  if freed then
    give_back(freed_slot, freed_process);
  end;

  -- command from the top
  if credit then credits := credits + 1; end;
  if arrive then
    commands_sent := commands_sent + 1;
    credits := credits - 1;
    fifo[fifo_count] := c;
    fifo_count := fifo_count + 1;
    open_commands := open_commands + 1;
  end;

  -- forget the last lists once nothing is in flight on them, to keep the state space small
  for p: Process do
    if in_flight[p] = 0 then
      if last_append_valid then
        if last_append_process = p then
          last_append_valid := false;
          undefine last_append_process;
        end;
      end;
      if last_valid then
        if last_process = p then
          last_valid := false;
          undefine last_process;
          undefine last_entry;
        end;
      end;
    end;
  end;

  undefine bank_taken;
  undefine allocated;
  undefine table_pushed;
  undefine freed;
  undefine freed_slot;
  undefine freed_process;
end;

-- STRUCTURE
function list_matches(p: Process): boolean;
var s: Slot;
  k: Count;
  covered: Bytes;
  piece: Bytes;
  owned: Count;
  bytes: Bytes;
  e: Entry;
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
  e := latest_entry(p);
  if owned != e.count then return false; end;
  s := e.head;
  k := 0;
  covered := 0;
  bytes := 0;
  for i: 1..NUM_SLOTS do
    if i <= e.count then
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
      if i < e.count then s := memory[s].link; end;
    end;
  end;
  return s = e.tail & k = expected_count[p] & covered = 0 & bytes = e.size;
end;

function quiet(): boolean;
begin
  return fifo_count = 0 & hold_count = 0 & open_commands = 0
       & append_count = 0 & !rebuild_queue_full & !release_queue_full
       & !held_valid & !pending_valid & !modify_valid
       & !rebuild_active & !back_active & !release_active & !release_pending
       & !egress_full & !free_return_full & write_count = 0;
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
  end;
  undefine write_buffer;
  write_count := 0;
  undefine fifo;
  fifo_count := 0;
  credits := FIFO_DEPTH;
  undefine hold;
  hold_count := 0;
  open_commands := 0;
  commands_sent := 0;
  last_append_valid := false;
  undefine last_append_process;
  undefine append_queue;
  append_count := 0;
  undefine rebuild_queue;
  rebuild_queue_full := false;
  undefine release_queue;
  release_queue_full := false;
  held_valid := false;
  undefine held_slot;
  undefine held_descriptor;
  undefine held_process;
  undefine held_entry;
  pending_valid := false;
  undefine pending_slot;
  undefine pending_descriptor;
  undefine pending_retires;
  undefine pending_process;
  undefine pending_entry;
  modify_valid := false;
  modify_read := false;
  undefine modify_slot;
  undefine modify_link;
  last_valid := false;
  undefine last_process;
  undefine last_entry;
  rebuild_active := false;
  undefine rebuild_op;
  undefine rebuild_phase;
  undefine rebuild_cursor;
  undefine rebuild_reading;
  undefine rebuild_data_valid;
  undefine rebuild_data;
  undefine rebuild_start;
  undefine rebuild_target;
  undefine rebuild_cut;
  undefine rebuild_entry;
  back_active := false;
  undefine back_process;
  undefine back_slot;
  undefine back_data;
  undefine back_cut;
  undefine back_remainder;
  undefine back_entry;
  undefine back_first;
  undefine back_rest;
  undefine back_table;
  release_active := false;
  undefine release_op;
  undefine release_cursor;
  undefine release_reading;
  undefine release_data_valid;
  undefine release_data;
  undefine release_left;
  release_pending := false;
  release_finish := false;
  undefine release_word;
  undefine egress;
  egress_full := false;
  undefine free_return;
  free_return_full := false;
  undefine bank_taken;
  undefine allocated;
  undefine table_pushed;
  undefine freed;
  undefine freed_slot;
  undefine freed_process;
  undefine ref_length;
  undefine free_expected;
  free_expected_count := 0;
  for r: Ref do ref_live[r] := false; end;
  egress_list_open := false;
  undefine egress_list_process;
end;

-- CYCLES
ruleset egress_ready: boolean; free_ready: boolean do
  rule "cycle"
    (egress_ready | egress_full) & (free_ready | free_return_full)
  ==>
  var c: Command;
  begin
    undefine c;
    cycle(false, c, egress_ready, free_ready);
  end;

  ruleset p: Process; k: Kind; n: NackSize do
    rule "cycle with event"
      (egress_ready | egress_full) & (free_ready | free_return_full)
      & credits > 0 & open_commands < MAX_OPEN & commands_sent < MAX_COMMANDS & k != APPEND & (k = NACK | n = 0)
    ==>
    var c: Command;
    begin
      undefine c;
      c.kind := k;
      c.process := p;
      if k = NACK then c.size := n; end;
      cycle(true, c, egress_ready, free_ready);
    end;
  end;

  ruleset p: Process; r: Ref; l: Length do
    rule "cycle with segment"
      (egress_ready | egress_full) & (free_ready | free_return_full)
      & credits > 0 & open_commands < MAX_OPEN & commands_sent < MAX_COMMANDS & !ingress_full() & !ref_live[r]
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
      cycle(true, c, egress_ready, free_ready);
    end;
  end;
end;

-- PROPERTIES
invariant "every slot is free or owned by exactly one list"
  forall s: Slot do used[s] = !isundefined(owner[s]) end;

invariant "an idle list matches its memory and its payload"
  forall p: Process do
    busy[p] = IDLE -> list_matches(p)
  end;

invariant "the valid bit matches the reference model"
  forall p: Process do
    busy[p] = IDLE -> listed[p] = (expected_count[p] > 0)
  end;

invariant "the credits cover the command FIFO"
  credits + fifo_count = FIFO_DEPTH;

liveness "the slice drains when the top stops" quiet();
