package harq_model_pkg;

  // SIZES
  localparam int NUM_CELLS = 8;
  localparam int NUM_PROCESSES = 512;
  localparam int NUM_BANKS = 4;
  localparam int ROWS_PER_BANK = 256;
  localparam int NUM_SLOTS = NUM_BANKS * ROWS_PER_BANK;
  localparam int SPLIT_RESERVE = 8;           // slots a remainder leaves to appends on their way

  // COUNTER NUMBERS
  localparam int COUNTER_ACKS = 0;
  localparam int COUNTER_NACKS = 1;
  localparam int COUNTER_TIMEOUTS = 2;
  localparam int COUNTER_APPENDS = 3;
  localparam int COUNTER_SPLITS = 4;
  localparam int COUNTER_FREE_SLOTS = 5;
  localparam int COUNTER_EMPTY_EVENTS = 6;
  localparam int COUNTER_SPLIT_DROPPED = 7;
  localparam int NUM_COUNTERS = 8;

  // EVENT KINDS AT THE SLICE
  localparam int KIND_ACK = 0;
  localparam int KIND_NACK = 1;
  localparam int KIND_TIMEOUT = 2;

  // FORMATS
  typedef struct packed {
    logic [31:0] address;
    logic [15:0] sequence_number;
    logic [17:0] offset;
    logic [17:0] length;
    logic [29:0] user;
    logic [1:0]  rv;
    logic        remainder;
    logic [10:0] link;
  } descriptor_t;

  typedef struct packed {
    logic        last;
    logic        timeout;
    logic [1:0]  rv;
    logic [11:0] id;
    logic [15:0] sequence_number;
    logic [31:0] address;
  } free_word_t;

  typedef struct {
    descriptor_t descriptor;
    int          key;
  } stored_t;

  typedef struct {
    descriptor_t descriptor;
    bit          last;
    int          key;
    int          order;                       // command number within the slice
  } egress_beat_t;

  typedef struct {
    int          key;
    int          slot;
  } slot_seen_t;

  typedef stored_t stored_list_t[$];
  typedef egress_beat_t egress_queue_t[$];
  typedef free_word_t free_queue_t[$];
  typedef int order_queue_t[$];

  function automatic logic [11:0] make_id(int cell_index, int process_number);
    return {cell_index[2:0], process_number[8:0]};
  endfunction

  function automatic string descriptor_text(descriptor_t d);
    return $sformatf("address=%h sequence=%h offset=%0d length=%0d user=%h rv=%0d remainder=%0d link=%h",
                     d.address, d.sequence_number, d.offset, d.length, d.user, d.rv, d.remainder, d.link);
  endfunction

  function automatic string free_word_text(free_word_t w);
    return $sformatf("last=%0d timeout=%0d rv=%0d id=%h sequence=%h address=%h",
                     w.last, w.timeout, w.rv, w.id, w.sequence_number, w.address);
  endfunction

  // Transaction-level model of one slice (one cell).
  //
  // Usage:
  //   harq_slice_model model = new(cell_index);
  //   Call the command functions in the order in which the commands reach the slice:
  //     model.append(process, descriptor), model.nack(process, size),
  //     model.ack(process), model.timeout(process), or model.event_command(kind, process, size).
  //   A nack and a release queue their expected outputs per process. Check every beat as it
  //   leaves a port, with the bus value itself:
  //     model.check_egress_slice(egress_data, egress_last)   // 137-bit slice bus
  //     model.check_free_slice(free_data)                     // 61-bit slice bus
  //     model.check_egress(process, descriptor, last) and model.check_free(process, word)
  //   Each check returns 1 when the beat matches. A mismatch is printed with an "ERROR" line and
  //   counted in error_count. At the end, pending_egress() and pending_free() must be 0.
  //   counter(k) gives the expected value of slice counter k once the slice is idle.
  //   reset() forgets every list, expected output and counter, as any reset of the slice does.
  //   A split stores its remainder only while free_slots(), less SPLIT_RESERVE, is above zero.
  //   Appends already applied count as used, whether the slice has stored or still holds them.
  //   Near that limit the caller must apply a nack once the appends that reach the slice before
  //   its split are applied, and keep releases from freeing slots around it, since the model
  //   frees a whole list at once.
  // The model learns the slot of each descriptor from the link field of its first egress beat and
  // then checks that it stays the same, lies in a bank that exists and is not shared with another
  // live descriptor. It also places every new descriptor by the allocation rules (bank choice,
  // lowest free row) and checks the slot that egress shows. Which slot a command gets depends on
  // the order in which the engines of a slice run, which is free between processes, so a
  // placement counts only when the caller calls settle() at a point where every port is quiet,
  // and the commands of that slice since the last settle() could not have been reordered: no
  // release together with allocations, no appends together with splits, and no command that
  // may have waited behind an earlier one on its process while others went ahead. After a
  // period that fails this, placement stops until the slice is empty at a settle().
  // check_free_offer() takes a free-return word as soon as it is offered and fails it while a
  // nack taken earlier on its process still has egress beats to give.
  class harq_slice_model;

    int cell_index;
    int error_count;
    string name;

    protected bit valid[NUM_PROCESSES];
    protected logic [1:0] process_rv[NUM_PROCESSES];
    protected stored_list_t lists[NUM_PROCESSES];
    protected egress_queue_t expected_egress[NUM_PROCESSES];
    protected free_queue_t expected_free[NUM_PROCESSES];
    protected order_queue_t free_order[NUM_PROCESSES];
    protected int command_number;
    protected int counters[NUM_COUNTERS];
    protected int used_slots;
    protected int next_key;
    protected int egress_pending_total;
    protected int free_pending_total;

    // slot bookkeeping
    protected int slot_of_key[int];
    protected int key_of_slot[int];
    protected bit live_key[int];

    // egress contiguity
    protected int egress_process_open;

    // placement by the allocation rules
    protected bit slots_known;
    protected bit slot_used[NUM_SLOTS];
    protected int bank_free[NUM_BANKS];
    protected int placed_slot[int];             // by key
    protected int placed_period[int];           // settle period of the placement
    protected slot_seen_t seen_in_period[$];
    protected int period;
    protected bit period_touched[NUM_PROCESSES];     // any command this period
    protected bit period_event[NUM_PROCESSES];       // an event this period
    protected bit period_nack_may_wait;
    protected int period_appends;
    protected int period_splits;
    protected int period_releases;
    protected bit period_reordered;
    int placements_checked;

    function new(int cell_index = 0);
      this.cell_index = cell_index;
      name = $sformatf("cell %0d", cell_index);
      error_count = 0;
      next_key = 1;
      reset();
    endfunction

    protected function void fail(string message);
      error_count++;
      $display("ERROR model %s: %s", name, message);
    endfunction

    // RESET
    function void reset();
      for (int p = 0; p < NUM_PROCESSES; p++) begin
        valid[p] = 0;
        process_rv[p] = 0;
        lists[p].delete();
        expected_egress[p].delete();
        expected_free[p].delete();
      end
      for (int k = 0; k < NUM_COUNTERS; k++) counters[k] = 0;
      used_slots = 0;
      egress_pending_total = 0;
      free_pending_total = 0;
      slot_of_key.delete();
      key_of_slot.delete();
      live_key.delete();
      egress_process_open = -1;
      for (int p = 0; p < NUM_PROCESSES; p++) free_order[p].delete();
      command_number = 0;
      placed_slot.delete();
      placed_period.delete();
      clear_slots();
      start_period();
    endfunction

    // PLACEMENT
    protected function void clear_slots();
      for (int s = 0; s < NUM_SLOTS; s++) slot_used[s] = 0;
      for (int b = 0; b < NUM_BANKS; b++) bank_free[b] = ROWS_PER_BANK;
      slots_known = 1;
    endfunction

    protected function void start_period();
      period++;
      seen_in_period.delete();
      for (int p = 0; p < NUM_PROCESSES; p++) begin
        period_touched[p] = 0;
        period_event[p] = 0;
      end
      period_nack_may_wait = 0;
      period_appends = 0;
      period_splits = 0;
      period_releases = 0;
      period_reordered = 0;
    endfunction

    // Free slots of one bank by the allocation rules, or -1 where placement has stopped.
    function int bank_free_slots(int bank);
      return slots_known ? bank_free[bank] : -1;
    endfunction

    protected function int lowest_free_row(int bank);
      for (int row = 0; row < ROWS_PER_BANK; row++) if (!slot_used[bank * ROWS_PER_BANK + row]) return row;
      return -1;
    endfunction

    protected function int bank_after(int bank);
      for (int step = 1; step <= NUM_BANKS; step++)
        if (bank_free[(bank + step) % NUM_BANKS] > 0) return (bank + step) % NUM_BANKS;
      return -1;
    endfunction

    protected function int emptiest_bank();
      int best = 0;
      for (int b = 1; b < NUM_BANKS; b++) if (bank_free[b] > bank_free[best]) best = b;
      return best;
    endfunction

    // Takes a slot in the given bank, or in the emptiest bank for -1.
    protected function void place(int key, int bank);
      int slot;
      if (!slots_known) return;
      if (bank < 0) bank = emptiest_bank();
      if (bank < 0 || bank_free[bank] == 0) begin
        slots_known = 0;
        return;
      end
      slot = bank * ROWS_PER_BANK + lowest_free_row(bank);
      slot_used[slot] = 1;
      bank_free[bank]--;
      placed_slot[key] = slot;
      placed_period[key] = period;
    endfunction

    protected function void unplace(int key);
      if (!slots_known) return;
      if (!placed_slot.exists(key)) begin
        slots_known = 0;
        return;
      end
      slot_used[placed_slot[key]] = 0;
      bank_free[placed_slot[key] / ROWS_PER_BANK]++;
    endfunction

    protected function int placed_bank(int key);
      if (!slots_known || !placed_slot.exists(key)) return -1;
      return placed_slot[key] / ROWS_PER_BANK;
    endfunction

    // An append behind an event on its process, or a nack behind any command on its process, may
    // wait while later commands of the slice go ahead.
    protected function void touch(int process_number, int kind);
      if (kind < 0 && period_event[process_number]) period_reordered = 1;
      if (kind == KIND_NACK && period_touched[process_number]) period_nack_may_wait = 1;
      period_touched[process_number] = 1;
      if (kind >= 0) period_event[process_number] = 1;
    endfunction

    protected function bit period_in_order();
      if (period_releases > 0 && period_appends + period_splits > 0) return 0;
      if (period_appends > 0 && period_splits > 0) return 0;
      if (period_splits > 1 && period_nack_may_wait) return 0;
      return !period_reordered;
    endfunction

    // Called with every port quiet: judges the placements of the period that ends.
    function void settle();
      if (period_in_order()) begin
        foreach (seen_in_period[i]) compare_placement(seen_in_period[i].key, seen_in_period[i].slot);
      end else begin
        int voided[$];
        foreach (placed_period[key]) if (placed_period[key] == period) voided.push_back(key);
        foreach (voided[i]) begin
          placed_slot.delete(voided[i]);
          placed_period.delete(voided[i]);
        end
        slots_known = 0;
      end
      if (used_slots == 0) begin
        placed_slot.delete();
        placed_period.delete();
        clear_slots();
      end
      start_period();
    endfunction

    protected function void compare_placement(int key, int slot);
      if (!placed_slot.exists(key)) return;
      placements_checked++;
      if (placed_slot[key] != slot)
        fail($sformatf("descriptor placed in slot %h, the allocation rules give %h", slot, placed_slot[key]));
    endfunction

    protected function void check_placement(int key, int slot);
      if (!placed_slot.exists(key)) return;
      if (placed_period[key] == period) begin
        slot_seen_t seen;
        seen.key = key;
        seen.slot = slot;
        seen_in_period.push_back(seen);
      end else begin
        compare_placement(key, slot);
      end
    endfunction

    // QUERIES
    function int free_slots();
      return NUM_SLOTS - used_slots;
    endfunction

    function int counter(int k);
      if (k == COUNTER_FREE_SLOTS) return free_slots();
      return counters[k];
    endfunction

    function bit is_valid(int process_number);
      return valid[process_number];
    endfunction

    function int list_count(int process_number);
      return lists[process_number].size();
    endfunction

    function int list_size(int process_number);
      int total = 0;
      for (int i = 0; i < lists[process_number].size(); i++) total += lists[process_number][i].descriptor.length;
      return total;
    endfunction

    function logic [1:0] rv_of(int process_number);
      return process_rv[process_number];
    endfunction

    function descriptor_t stored_descriptor(int process_number, int index);
      return lists[process_number][index].descriptor;
    endfunction

    function int pending_egress_of(int process_number);
      return expected_egress[process_number].size();
    endfunction

    function int pending_free_of(int process_number);
      return expected_free[process_number].size();
    endfunction

    function int pending_egress();
      return egress_pending_total;
    endfunction

    function int pending_free();
      return free_pending_total;
    endfunction

    function bit egress_list_open();
      return egress_process_open >= 0;
    endfunction

    // APPEND
    function void append(int process_number, descriptor_t descriptor);
      stored_t entry;
      counters[COUNTER_APPENDS]++;
      if (used_slots >= NUM_SLOTS) begin
        fail($sformatf("append to process %0d with no free slot", process_number));
        return;
      end
      entry.descriptor = descriptor;
      entry.descriptor.rv = 0;
      entry.descriptor.remainder = 0;
      entry.descriptor.link = 0;
      entry.key = new_key();
      touch(process_number, -1);
      period_appends++;
      if (!valid[process_number]) begin
        valid[process_number] = 1;
        process_rv[process_number] = 0;
        lists[process_number].delete();
        place(entry.key, -1);
      end else begin
        int tail_bank = placed_bank(lists[process_number][$].key);
        if (tail_bank < 0) slots_known = 0;
        else place(entry.key, bank_after(tail_bank));
      end
      lists[process_number].push_back(entry);
      used_slots++;
    endfunction

    // NACK
    function void nack(int process_number, int size);
      int start;
      int length;
      int total;
      bit whole;
      egress_beat_t beat;
      counters[COUNTER_NACKS]++;
      command_number++;
      touch(process_number, KIND_NACK);
      if (!valid[process_number]) begin
        counters[COUNTER_EMPTY_EVENTS]++;
        return;
      end
      process_rv[process_number] = process_rv[process_number] + 1;
      total = list_size(process_number);
      whole = (size == 0) || (size >= total);
      start = 0;
      for (int i = 0; i < lists[process_number].size(); i++) begin
        length = lists[process_number][i].descriptor.length;
        beat.descriptor = lists[process_number][i].descriptor;
        beat.descriptor.offset = start[17:0];
        beat.descriptor.rv = process_rv[process_number];
        beat.key = lists[process_number][i].key;
        beat.order = command_number;
        if (whole) begin
          beat.last = (i == lists[process_number].size() - 1);
        end else begin
          beat.last = (start + length >= size);
          if (start + length > size) begin
            beat.descriptor.length = size - start;
            split(process_number, i, size - start);
          end
        end
        expected_egress[process_number].push_back(beat);
        egress_pending_total++;
        if (beat.last) break;
        start += length;
      end
    endfunction

    protected function void split(int process_number, int index, int cut);
      stored_t remainder;
      if (free_slots() - SPLIT_RESERVE <= 0) begin
        counters[COUNTER_SPLIT_DROPPED]++;
        return;
      end
      remainder = lists[process_number][index];
      remainder.descriptor.length = lists[process_number][index].descriptor.length - cut;
      remainder.descriptor.address = lists[process_number][index].descriptor.address + cut;
      remainder.descriptor.offset = lists[process_number][index].descriptor.offset + cut;
      remainder.descriptor.remainder = 1;
      remainder.key = new_key();
      period_splits++;
      begin
        int split_bank = placed_bank(lists[process_number][index].key);
        if (split_bank < 0) slots_known = 0;
        else place(remainder.key, bank_after(split_bank));
      end
      lists[process_number][index].descriptor.length = cut;
      lists[process_number].insert(index + 1, remainder);
      used_slots++;
      counters[COUNTER_SPLITS]++;
    endfunction

    // ACK AND TIMEOUT
    function void ack(int process_number);
      release_list(process_number, 0);
    endfunction

    function void timeout(int process_number);
      release_list(process_number, 1);
    endfunction

    function void event_command(int kind, int process_number, int size = 0);
      case (kind)
        KIND_ACK: ack(process_number);
        KIND_NACK: nack(process_number, size);
        KIND_TIMEOUT: timeout(process_number);
        default: fail($sformatf("event kind %0d", kind));
      endcase
    endfunction

    protected function void release_list(int process_number, bit is_timeout);
      int last_index;
      free_word_t word;
      counters[is_timeout ? COUNTER_TIMEOUTS : COUNTER_ACKS]++;
      command_number++;
      touch(process_number, is_timeout ? KIND_TIMEOUT : KIND_ACK);
      if (!valid[process_number]) begin
        counters[COUNTER_EMPTY_EVENTS]++;
        return;
      end
      period_releases++;
      last_index = -1;
      for (int i = 0; i < lists[process_number].size(); i++) if (!lists[process_number][i].descriptor.remainder) last_index = i;
      for (int i = 0; i < lists[process_number].size(); i++) begin
        if (!lists[process_number][i].descriptor.remainder) begin
          word.last = (i == last_index);
          word.timeout = is_timeout;
          word.rv = process_rv[process_number];
          word.id = make_id(cell_index, process_number);
          word.sequence_number = lists[process_number][i].descriptor.sequence_number;
          word.address = lists[process_number][i].descriptor.address;
          expected_free[process_number].push_back(word);
          free_order[process_number].push_back(command_number);
          free_pending_total++;
        end
        unplace(lists[process_number][i].key);
        retire_key(lists[process_number][i].key);
        used_slots--;
      end
      lists[process_number].delete();
      valid[process_number] = 0;
    endfunction

    // KEYS AND SLOTS
    protected function int new_key();
      int key = next_key;
      next_key++;
      live_key[key] = 1;
      return key;
    endfunction

    protected function void retire_key(int key);
      placed_slot.delete(key);
      placed_period.delete(key);
      if (slot_of_key.exists(key)) begin
        int slot = slot_of_key[key];
        if (key_of_slot.exists(slot) && key_of_slot[slot] == key) key_of_slot.delete(slot);
      end
      live_key.delete(key);
    endfunction

    protected function bit check_slot(int key, logic [10:0] link);
      int slot = link;
      if (link[10:8] >= NUM_BANKS) begin
        fail($sformatf("link %h names bank %0d", link, link[10:8]));
        return 0;
      end
      if (slot_of_key.exists(key)) begin
        if (slot_of_key[key] != slot) begin
          fail($sformatf("descriptor read from slot %h, earlier from %h", slot, slot_of_key[key]));
          return 0;
        end
        return 1;
      end
      check_placement(key, slot);
      slot_of_key[key] = slot;
      if (!live_key.exists(key)) return 1;
      if (key_of_slot.exists(slot) && key_of_slot[slot] != key && live_key.exists(key_of_slot[slot])) begin
        fail($sformatf("slot %h holds two live descriptors", slot));
        return 0;
      end
      key_of_slot[slot] = key;
      return 1;
    endfunction

    // EGRESS CHECK
    function bit check_egress(int process_number, descriptor_t seen, bit last);
      egress_beat_t expected;
      descriptor_t compared;
      bit ok = 1;
      if (egress_process_open >= 0 && egress_process_open != process_number) begin
        fail($sformatf("egress beat of process %0d inside the list of process %0d", process_number, egress_process_open));
        ok = 0;
      end
      egress_process_open = last ? -1 : process_number;
      if (expected_egress[process_number].size() == 0) begin
        fail($sformatf("unexpected egress beat, process %0d: %s", process_number, descriptor_text(seen)));
        return 0;
      end
      expected = expected_egress[process_number].pop_front();
      egress_pending_total--;
      compared = expected.descriptor;
      compared.link = seen.link;
      if (compared !== seen || expected.last !== last) begin
        fail($sformatf("egress process %0d\n  expected %s last=%0d\n  seen     %s last=%0d",
                       process_number, descriptor_text(compared), expected.last, descriptor_text(seen), last));
        ok = 0;
      end
      if (!check_slot(expected.key, seen.link)) ok = 0;
      return ok;
    endfunction

    function bit check_egress_slice(logic [136:0] data, logic last);
      return check_egress(data[136:128], data[127:0], last);
    endfunction

    // FREE-RETURN CHECK
    function bit check_free(int process_number, free_word_t seen);
      free_word_t expected;
      if (expected_free[process_number].size() == 0) begin
        fail($sformatf("unexpected free-return word: %s", free_word_text(seen)));
        return 0;
      end
      expected = expected_free[process_number].pop_front();
      void'(free_order[process_number].pop_front());
      free_pending_total--;
      if (expected !== seen) begin
        fail($sformatf("free-return process %0d\n  expected %s\n  seen     %s",
                       process_number, free_word_text(expected), free_word_text(seen)));
        return 0;
      end
      return 1;
    endfunction

    // A free-return word may be offered only once every beat of an earlier nack of its process has
    // left the egress port.
    function bit check_free_offer(int process_number);
      if (free_order[process_number].size() == 0 || expected_egress[process_number].size() == 0) return 1;
      if (expected_egress[process_number][0].order < free_order[process_number][0]) begin
        fail($sformatf("free-return word of process %0d offered while %0d egress beats of its earlier nack are still to leave",
                       process_number, expected_egress[process_number].size()));
        return 0;
      end
      return 1;
    endfunction

    function bit check_free_slice(logic [60:0] data);
      free_word_t word;
      word.last = data[60];
      word.timeout = data[59];
      word.rv = data[58:57];
      word.id = make_id(cell_index, data[56:48]);
      word.sequence_number = data[47:32];
      word.address = data[31:0];
      return check_free(data[56:48], word);
    endfunction

    // Drops the egress contiguity state, for a reset that may cut a list short.
    function void forget_open_list();
      egress_process_open = -1;
    endfunction

  endclass

  // Model of the eight slices behind the top ports.
  //
  // Usage:
  //   harq_top_model model = new();
  //   Call the command functions in the order of acceptance at the north port (same-cycle ties:
  //   ack, timeout, nack, ingress), with ids as on the ports:
  //     model.append_data(ingress_data), model.ack(id), model.timeout(id), model.nack(id, size).
  //   Check each egress beat and free-return word with check_egress(egress_data, egress_last) and
  //   check_free(free_data), and each offered free-return word with check_free_offer(free_data).
  //   Lists must leave egress contiguously across all cells. settle() at every quiet point.
  //   reset_cell(c) or reset_all() when a reset clears slices. slices[c] gives one cell's model.
  class harq_top_model;

    harq_slice_model slices[NUM_CELLS];
    protected int egress_id_open;
    protected int own_errors;

    function new();
      for (int c = 0; c < NUM_CELLS; c++) slices[c] = new(c);
      egress_id_open = -1;
      own_errors = 0;
    endfunction

    function int error_count();
      int total = own_errors;
      for (int c = 0; c < NUM_CELLS; c++) total += slices[c].error_count;
      return total;
    endfunction

    // COMMANDS
    function void append_data(logic [139:0] data);
      slices[data[139:137]].append(data[136:128], data[127:0]);
    endfunction

    function void append(logic [11:0] id, descriptor_t descriptor);
      slices[id[11:9]].append(id[8:0], descriptor);
    endfunction

    function void ack(logic [11:0] id);
      slices[id[11:9]].ack(id[8:0]);
    endfunction

    function void timeout(logic [11:0] id);
      slices[id[11:9]].timeout(id[8:0]);
    endfunction

    function void nack(logic [11:0] id, int size);
      slices[id[11:9]].nack(id[8:0], size);
    endfunction

    // RESETS
    function void reset_cell(int cell_index);
      slices[cell_index].reset();
      if (egress_id_open >= 0 && egress_id_open[11:9] == cell_index) egress_id_open = -1;
    endfunction

    function void reset_all();
      for (int c = 0; c < NUM_CELLS; c++) slices[c].reset();
      egress_id_open = -1;
    endfunction

    // CHECKS
    function bit check_egress(logic [139:0] data, logic last);
      int id = data[139:128];
      bit ok = 1;
      if (egress_id_open >= 0 && egress_id_open != id) begin
        own_errors++;
        $display("ERROR model: egress beat of id %h inside the list of id %h", id, egress_id_open);
        ok = 0;
      end
      egress_id_open = last ? -1 : id;
      if (!slices[data[139:137]].check_egress(data[136:128], data[127:0], last)) ok = 0;
      return ok;
    endfunction

    function bit check_free(logic [63:0] data);
      free_word_t word = data;
      return slices[word.id[11:9]].check_free(word.id[8:0], word);
    endfunction

    function bit check_free_offer(logic [63:0] data);
      free_word_t word = data;
      return slices[word.id[11:9]].check_free_offer(word.id[8:0]);
    endfunction

    // Call with every port quiet.
    function void settle();
      for (int c = 0; c < NUM_CELLS; c++) slices[c].settle();
    endfunction

    function int placements_checked();
      int total = 0;
      for (int c = 0; c < NUM_CELLS; c++) total += slices[c].placements_checked;
      return total;
    endfunction

    // QUERIES
    function int pending_egress();
      int total = 0;
      for (int c = 0; c < NUM_CELLS; c++) total += slices[c].pending_egress();
      return total;
    endfunction

    function int pending_free();
      int total = 0;
      for (int c = 0; c < NUM_CELLS; c++) total += slices[c].pending_free();
      return total;
    endfunction

    function bit egress_list_open();
      return egress_id_open >= 0;
    endfunction

  endclass

endpackage
