`timescale 1ns/1ps

module harq_slice_tb;

  import harq_model_pkg::*;

  // SETTINGS
  localparam int PROCESSES = 512;
  localparam int SLOTS = 1024;
  localparam int BANKS = 4;
  localparam int CREDITS = 8;
  localparam int FULL_MARGIN = 9;
  localparam int MAX_SIZE = 262143;
  localparam int WATCHDOG_CYCLES = 300000;
  localparam int DRAIN_CYCLES = 20000;
  localparam int ERROR_LIMIT = 20;

  localparam int ACK = 0;
  localparam int NACK = 1;
  localparam int TIMEOUT = 2;
  localparam int APPEND = 3;

  typedef struct packed {
    logic idle;           // an empty cycle in a sequence
    logic [1:0] kind;
    logic [8:0] process;
    logic [17:0] size;
    logic [127:0] descriptor;
  } command_t;

  typedef struct packed {
    logic [15:0] lists;   // nacks of the process that must be done first
    logic [15:0] words;
    logic [15:0] taken;
  } release_t;

  // DUT
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic event_valid = 1'b0;
  logic [1:0] event_kind = 2'd0;
  logic [8:0] event_process = 9'd0;
  logic [17:0] event_size = 18'd0;
  logic ingress_valid = 1'b0;
  logic [136:0] ingress_data = '0;
  logic credit;
  logic ingress_full;
  logic egress_valid;
  logic egress_ready = 1'b0;
  logic [136:0] egress_data;
  logic egress_last;
  logic egress_done = 1'b0;
  logic free_valid;
  logic free_ready = 1'b0;
  logic [60:0] free_data;
  logic [2:0] reg_addr = 3'd0;
  logic [31:0] reg_rdata;
  logic scan_en = 1'b0;
  logic [1:0] scan_in = 2'b00;
  logic [1:0] scan_out;

  harq_slice dut (
    .clk(clk),
    .rst_n(rst_n),
    .event_valid(event_valid),
    .event_kind(event_kind),
    .event_process(event_process),
    .event_size(event_size),
    .ingress_valid(ingress_valid),
    .ingress_data(ingress_data),
    .credit(credit),
    .ingress_full(ingress_full),
    .egress_valid(egress_valid),
    .egress_ready(egress_ready),
    .egress_data(egress_data),
    .egress_last(egress_last),
    .egress_done(egress_done),
    .free_valid(free_valid),
    .free_ready(free_ready),
    .free_data(free_data),
    .reg_addr(reg_addr),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // RANDOM STREAMS
  // Own generators, one per always block or sequence, so that one seed gives
  // the same traffic in every simulator.
  int unsigned traffic_state = 32'h2545_f491;
  int unsigned garbage_state = 32'h68e3_1da4;
  int unsigned pressure_state = 32'h9e37_79b9;
  int unsigned done_state = 32'h3c6e_f372;

  function automatic int unsigned next_word(ref int unsigned state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic int unsigned traffic_word();
    return next_word(traffic_state);
  endfunction

  function automatic int traffic_below(int limit);
    return int'(traffic_word() % limit);
  endfunction

  // CLOCK
  real period_ns = 1.17647;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // MODEL AND ERRORS
  harq_slice_model model = new(0);
  int errors = 0;
  longint cycle = 0;
  string test_name = "random";

  function automatic int error_total();
    return errors + model.error_count;
  endfunction

  function automatic void fail(string text);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, text);
  endfunction

  task automatic finish_run();
    if (error_total() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", error_total());
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // BENCH BOOKKEEPING
  // References stored and not yet returned, by payload address.
  bit reference_live [int unsigned];

  // Stimulus only: sizes and descriptor ends as appended, per process.
  int list_size [PROCESSES];
  int list_ends [PROCESSES][$];
  bit process_used [PROCESSES];

  // Slots of each process's latest list seen on egress.
  int recent_slots [PROCESSES][$];

  // Nack lists per process, sent and done at the top egress port.
  int lists_sent [PROCESSES];
  longint lists_done_cycle [PROCESSES][$];
  release_t releases [PROCESSES][$];

  function automatic void clear_bookkeeping();
    for (int p = 0; p < PROCESSES; p++) begin
      list_ends[p].delete();
      list_size[p] = 0;
      recent_slots[p].delete();
      lists_sent[p] = 0;
      lists_done_cycle[p].delete();
      releases[p].delete();
    end
    reference_live.delete();
  endfunction

  // COMMAND DRIVER
  // Inputs change just after the falling edge and are taken at the next rising
  // edge, so credit and ingress_full are read after they have settled. The
  // small delay puts every driver behind the sequences, which act at the
  // falling edge.
  localparam real DRIVE_DELAY_NS = 0.05;

  command_t command_queue[$];
  int credits = CREDITS;
  int reset_cycles_left = 8;
  longint sent_commands = 0;
  longint last_send_cycle = -1;
  int unsigned next_reference = 0;

  // A nack whose split waits behind a list that egress blocks can be recorded
  // late, once the appends sent meanwhile are known, because the model decides
  // the remainder from the free slots.
  bit defer_nacks = 1'b0;
  command_t deferred_nacks[$];

  function automatic void record_nack(command_t command);
    int p;
    int pending_before;
    p = command.process;
    pending_before = model.pending_egress_of(p);
    model.nack(p, int'(command.size));
    if (model.pending_egress_of(p) > pending_before) begin
      lists_sent[p]++;
    end
  endfunction

  function automatic void record_deferred_nacks();
    defer_nacks = 1'b0;
    while (deferred_nacks.size() > 0) begin
      record_nack(deferred_nacks.pop_front());
    end
  endfunction

  function automatic void record_command(command_t command);
    int p;
    int pending_before;
    release_t entry;
    p = command.process;
    process_used[p] = 1'b1;
    case (command.kind)
      APPEND: begin
        reference_live[command.descriptor[127:96]] = 1'b1;
        list_size[p] = list_size[p] + int'(command.descriptor[61:44]);
        list_ends[p].push_back(list_size[p]);
        model.append(p, command.descriptor);
      end
      NACK: begin
        if (defer_nacks) begin
          deferred_nacks.push_back(command);
        end else begin
          record_nack(command);
        end
      end
      default: begin
        pending_before = model.pending_free_of(p);
        if (command.kind == TIMEOUT) begin
          model.timeout(p);
        end else begin
          model.ack(p);
        end
        entry.lists = 16'(lists_sent[p]);
        entry.words = 16'(model.pending_free_of(p) - pending_before);
        entry.taken = 16'd0;
        if (entry.words != 0) begin
          releases[p].push_back(entry);
        end
        list_ends[p].delete();
        list_size[p] = 0;
      end
    endcase
  endfunction

  always @(negedge clk) begin
    #(DRIVE_DELAY_NS);
    event_valid = 1'b0;
    ingress_valid = 1'b0;
    event_kind = 2'(next_word(garbage_state));
    event_process = 9'(next_word(garbage_state));
    event_size = 18'(next_word(garbage_state));
    ingress_data = {9'(next_word(garbage_state)), next_word(garbage_state), next_word(garbage_state),
                    next_word(garbage_state), next_word(garbage_state)};

    if (reset_cycles_left > 0) begin
      if (rst_n) begin
        command_queue.delete();
        clear_bookkeeping();
        model.reset();
      end
      rst_n = 1'b0;
      credits = CREDITS;
      reset_cycles_left--;
    end else begin
      rst_n = 1'b1;
      if (credit === 1'b1) begin
        credits++;
      end
      if (credits > CREDITS) begin
        fail($sformatf("credit returned with all %0d credits held", CREDITS));
        credits = CREDITS;
      end
      if (command_queue.size() > 0 && command_queue[0].idle) begin
        void'(command_queue.pop_front());
      end else if (command_queue.size() > 0 && credits > 0) begin
        command_t command;
        command = command_queue[0];
        if (command.kind != APPEND || ingress_full === 1'b0) begin
          void'(command_queue.pop_front());
          credits--;
          if (command.kind == APPEND) begin
            ingress_valid = 1'b1;
            ingress_data = {command.process, command.descriptor};
          end else begin
            event_valid = 1'b1;
            event_kind = command.kind;
            event_process = command.process;
            event_size = command.size;
          end
          record_command(command);
          sent_commands++;
          last_send_cycle = cycle;
        end
      end
    end
  end

  // TOP EGRESS PATH
  // A list's last beat reaches the top egress port a few cycles after it
  // leaves the slice, later still under DMA backpressure. egress_done follows.
  int done_process[$];
  longint done_due[$];
  int done_delay_extra = 0;
  bit done_withheld = 1'b0;
  int done_allowed = 0;   // pulses let through while withheld

  always @(negedge clk) begin
    #(DRIVE_DELAY_NS);
    egress_done = 1'b0;
    if (reset_cycles_left > 0 || !rst_n) begin
      done_process.delete();
      done_due.delete();
    end else if ((!done_withheld || done_allowed > 0) && done_due.size() > 0 && done_due[0] <= cycle) begin
      int p;
      if (done_withheld) begin
        done_allowed--;
      end
      p = done_process.pop_front();
      void'(done_due.pop_front());
      egress_done = 1'b1;
      lists_done_cycle[p].push_back(cycle + 1);
    end
  end

  function automatic void schedule_done(int p);
    longint due;
    due = cycle + 3;
    if (done_delay_extra > 0) begin
      due = due + (next_word(done_state) % (done_delay_extra + 1));
    end
    if (done_due.size() > 0 && due <= done_due[done_due.size() - 1]) begin
      due = done_due[done_due.size() - 1] + 1;
    end
    done_process.push_back(p);
    done_due.push_back(due);
  endfunction

  // BACKPRESSURE
  int egress_ready_percent = 100;
  int free_ready_percent = 100;

  always @(negedge clk) begin
    #(DRIVE_DELAY_NS);
    egress_ready = (next_word(pressure_state) % 100) < egress_ready_percent;
    free_ready = (next_word(pressure_state) % 100) < free_ready_percent;
  end

  // OUTPUT MONITORS
  int reset_edges = 0;
  bit reset_seen = 1'b0;
  int egress_position = 0;
  bit egress_waiting = 1'b0;
  logic [137:0] egress_held;
  bit free_waiting = 1'b0;
  logic [60:0] free_held;
  longint egress_beats = 0;
  longint free_words = 0;

  // Egress beats by cycle, kept while a rate check asks for them
  bit egress_logging = 1'b0;
  longint logged_cycle [$];
  bit logged_last [$];
  int logged_process [$];
  logic [1:0] logged_rv [$];

  function automatic void take_egress(logic [136:0] data, logic last);
    int p;
    p = data[136:128];
    egress_beats++;
    if (egress_logging) begin
      logged_cycle.push_back(cycle);
      logged_last.push_back(last === 1'b1);
      logged_process.push_back(p);
      logged_rv.push_back(data[13:12]);
    end
    void'(model.check_egress_slice(data, last));
    if (egress_position == 0) begin
      recent_slots[p].delete();
    end
    recent_slots[p].push_back(int'(data[10:0]));
    egress_position++;
    if (last === 1'b1) begin
      egress_position = 0;
      schedule_done(p);
    end
  endfunction

  // A release behind a nack of its process offers no word before that
  // nack's list has been reported done.
  function automatic void check_offer(logic [60:0] word);
    int p;
    release_t entry;
    p = word[56:48];
    if (releases[p].size() == 0) begin
      return;
    end
    entry = releases[p][0];
    if (entry.taken == 0 && entry.lists != 0) begin
      if (lists_done_cycle[p].size() < entry.lists || lists_done_cycle[p][entry.lists - 1] >= cycle) begin
        fail($sformatf("process %0d: free-return word offered before egress_done of the nack ahead of its release", p));
      end
    end
  endfunction

  function automatic void take_free(logic [60:0] word);
    int p;
    p = word[56:48];
    free_words++;
    if (!reference_live.exists(word[31:0])) begin
      fail($sformatf("free-return of address %h, which is not a live reference", word[31:0]));
    end else begin
      reference_live.delete(word[31:0]);
    end
    void'(model.check_free_slice(word));
    if (releases[p].size() > 0) begin
      releases[p][0].taken = releases[p][0].taken + 16'd1;
      if (releases[p][0].taken >= releases[p][0].words) begin
        void'(releases[p].pop_front());
      end
    end
  endfunction

  always @(posedge clk) begin
    cycle++;
    if (cycle > WATCHDOG_CYCLES) begin
      fail("watchdog: the run did not end");
      finish_run();
    end
    if (!rst_n) begin
      if (reset_edges > 0 && (egress_valid !== 1'b0 || free_valid !== 1'b0 || credit !== 1'b0)) begin
        fail($sformatf("in reset: egress_valid %b free_valid %b credit %b", egress_valid, free_valid, credit));
      end
      reset_edges++;
      reset_seen = 1'b1;
      egress_position = 0;
      egress_waiting = 1'b0;
      free_waiting = 1'b0;
    end else if (reset_seen) begin
      reset_edges = 0;
      if ($isunknown({credit, ingress_full, egress_valid, free_valid})) begin
        fail($sformatf("unknown control output: credit %b ingress_full %b egress_valid %b free_valid %b",
                       credit, ingress_full, egress_valid, free_valid));
      end
      if (egress_waiting && (egress_valid !== 1'b1 || {egress_last, egress_data} !== egress_held)) begin
        fail("egress_valid fell or egress data changed before the transfer");
      end
      if (free_waiting && (free_valid !== 1'b1 || free_data !== free_held)) begin
        fail("free_valid fell or free data changed before the transfer");
      end
      if (free_valid === 1'b1 && !free_waiting) begin
        check_offer(free_data);
      end
      if (egress_valid === 1'b1 && egress_ready) begin
        take_egress(egress_data, egress_last);
      end
      if (free_valid === 1'b1 && free_ready) begin
        take_free(free_data);
      end
      egress_waiting = egress_valid === 1'b1 && !egress_ready;
      egress_held = {egress_last, egress_data};
      free_waiting = free_valid === 1'b1 && !free_ready;
      free_held = free_data;
      if (error_total() >= ERROR_LIMIT) begin
        $display("stopping after %0d errors", error_total());
        finish_run();
      end
    end
  end

  // SEQUENCE HELPERS
  function automatic logic [127:0] new_descriptor(int length);
    logic [127:0] d;
    int unsigned reference;
    if (next_reference >= 16384) begin
      fail("the bench ran out of unique payload addresses");
    end
    reference = next_reference;
    next_reference++;
    // Addresses step by 2**18, so no remainder address can equal a stored one.
    d[127:96] = reference << 18;
    d[95:80] = 16'(reference * 7 + 3);
    d[79:62] = 18'(traffic_word());
    d[61:44] = 18'(length);
    d[43:14] = 30'(traffic_word());
    d[13:0] = 14'(traffic_word());
    return d;
  endfunction

  task automatic send(int kind, int process, int size = 0, logic [127:0] descriptor = '0);
    command_t command;
    command.idle = 1'b0;
    command.kind = 2'(kind);
    command.process = 9'(process);
    command.size = 18'(size);
    command.descriptor = descriptor;
    command_queue.push_back(command);
  endtask

  task automatic gap(int cycles);
    command_t command;
    command = '0;
    command.idle = 1'b1;
    repeat (cycles) command_queue.push_back(command);
  endtask

  task automatic append(int process, int length);
    send(APPEND, process, 0, new_descriptor(length));
  endtask

  task automatic nack(int process, int size);
    send(NACK, process, size);
  endtask

  task automatic ack(int process);
    send(ACK, process);
  endtask

  task automatic timeout(int process);
    send(TIMEOUT, process);
  endtask

  task automatic append_list(int process, int segments, int shortest, int longest);
    for (int i = 0; i < segments; i++) begin
      append(process, shortest + traffic_below(longest - shortest + 1));
    end
  endtask

  // Nack sizes: whole list, on a boundary, inside a descriptor, at and above the total.
  function automatic int pick_size(int p);
    int choice;
    choice = traffic_below(8);
    if (list_size[p] < 2) begin
      return traffic_below(3);
    end
    case (choice)
      0: return 0;
      1: return list_ends[p][traffic_below(list_ends[p].size())];
      2: return list_size[p];
      3: return (list_size[p] + 1 + traffic_below(2000) > MAX_SIZE) ? MAX_SIZE : list_size[p] + 1 + traffic_below(2000);
      4: return 1;
      default: return 1 + traffic_below(list_size[p] - 1);
    endcase
  endfunction

  task automatic wait_cycles(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic wait_sent();
    while (command_queue.size() != 0) begin
      @(negedge clk);
    end
  endtask

  function automatic bit busy();
    return command_queue.size() != 0 || credits != CREDITS || model.pending_egress() != 0
           || model.pending_free() != 0 || done_due.size() != 0;
  endfunction

  task automatic drain();
    int waited;
    waited = 0;
    while (busy()) begin
      @(negedge clk);
      waited++;
      if (waited > DRAIN_CYCLES) begin
        fail($sformatf("drain timed out: %0d commands queued, %0d credits, %0d egress beats and %0d free-return words missing",
                       command_queue.size(), credits, model.pending_egress(), model.pending_free()));
        report_missing();
        finish_run();
      end
    end
    wait_cycles(48);
  endtask

  function automatic void report_missing();
    int shown;
    shown = 0;
    for (int p = 0; p < PROCESSES && shown < 8; p++) begin
      if (model.pending_egress_of(p) > 0 || model.pending_free_of(p) > 0) begin
        $display("  process %0d: %0d egress beats and %0d free-return words missing, %0d descriptors listed",
                 p, model.pending_egress_of(p), model.pending_free_of(p), model.list_count(p));
        shown++;
      end
    end
  endfunction

  task automatic read_counter(int index, output int unsigned value);
    @(negedge clk);
    reg_addr = 3'(index);
    @(negedge clk);
    value = reg_rdata;
  endtask

  int unsigned counter_seen [8];
  string counter_names [8] = '{"acks", "nacks", "timeouts", "appends", "splits", "free_slots",
                               "empty_events", "split_dropped"};

  // Needs an idle slice: the flag rule is checked with no append held.
  task automatic check_counters(string where);
    for (int k = 0; k < 8; k++) begin
      read_counter(k, counter_seen[k]);
      if (counter_seen[k] !== model.counter(k)) begin
        fail($sformatf("%s: counter %s reads %0d, expected %0d", where, counter_names[k], counter_seen[k],
                       model.counter(k)));
      end
    end
    if (ingress_full !== (counter_seen[COUNTER_FREE_SLOTS] <= FULL_MARGIN)) begin
      fail($sformatf("%s: ingress_full %b with %0d free slots and no append held", where, ingress_full,
                     counter_seen[COUNTER_FREE_SLOTS]));
    end
  endtask

  // While egress_done is withheld, appends behind a nack of their process are not stored yet.
  task automatic check_held_appends(int held, string where);
    read_counter(COUNTER_APPENDS, counter_seen[COUNTER_APPENDS]);
    if (counter_seen[COUNTER_APPENDS] != model.counter(COUNTER_APPENDS) - held) begin
      fail($sformatf("%s: %0d appends stored, expected %0d with %0d held", where, counter_seen[COUNTER_APPENDS],
                     model.counter(COUNTER_APPENDS) - held, held));
    end
  endtask

  task automatic set_pressure(int egress_percent, int free_percent, int done_extra = 0);
    egress_ready_percent = egress_percent;
    free_ready_percent = free_percent;
    done_delay_extra = done_extra;
  endtask

  task automatic apply_reset(int cycles);
    reset_cycles_left = cycles;
    wait (rst_n == 1'b0);
    @(posedge clk);
  endtask

  // Frees every list the run touched, then expects every stored reference back.
  task automatic release_everything(string where);
    set_pressure(100, 100);
    drain();
    check_counters(where);
    for (int p = 0; p < PROCESSES; p++) begin
      if (process_used[p] && model.is_valid(p)) begin
        if (p % 3 == 0) begin
          timeout(p);
        end else begin
          ack(p);
        end
      end
    end
    drain();
    check_counters({where, ", every list released"});
    if (reference_live.size() != 0) begin
      int unsigned address;
      void'(reference_live.first(address));
      fail($sformatf("%s: %0d references never returned, first address %h", where, reference_live.size(), address));
    end
    if (counter_seen[COUNTER_FREE_SLOTS] != SLOTS) begin
      fail($sformatf("%s: %0d free slots with every list released", where, counter_seen[COUNTER_FREE_SLOTS]));
    end
  endtask

  // APPEND BURST
  // Counts the cycles in which the appends counter climbs over one burst,
  // sent in turn to one or more consecutive processes.
  task automatic measure_append_burst(int process, int ways, int segments, string figure, bit settle = 1'b0);
    int unsigned base;
    int unsigned value;
    longint start_cycle;
    longint reached_first;
    longint reached_last;
    longint sending;
    int window;
    if (settle) begin
      wait_sent();
      wait_cycles(60);
    end else begin
      drain();
    end
    base = model.counter(COUNTER_APPENDS);
    @(negedge clk);
    reg_addr = 3'(COUNTER_APPENDS);
    wait_cycles(2);
    start_cycle = cycle;
    for (int i = 0; i < segments; i++) begin
      append(process + i % ways, 200 + traffic_below(1800));
    end
    reached_first = -1;
    reached_last = -1;
    while (reached_last < 0 && cycle < start_cycle + 20 * segments) begin
      @(negedge clk);
      value = reg_rdata;
      if (reached_first < 0 && value >= base + 8) begin
        reached_first = cycle;
      end
      if (value >= base + segments) begin
        reached_last = cycle;
      end
    end
    sending = last_send_cycle - start_cycle;
    if (reached_last < 0 || reached_first < 0) begin
      fail($sformatf("process %0d: %0d appends not counted after %0d cycles", process, segments, 20 * segments));
      return;
    end
    window = segments - 8;
    $display("FIGURE %s %0.3f", figure, real'(reached_last - reached_first) / real'(window));
    $display("process %0d: %0d appends sent in %0d cycles, the last %0d counted in %0d cycles",
             process, segments, sending + 1, window, reached_last - reached_first);
    // One per cycle is promised for one process only, so an interleaved burst is measured, not judged.
    if (ways == 1 && reached_last - reached_first > window + 1) begin
      fail($sformatf("process %0d: back-to-back appends took %0d cycles for %0d segments", process,
                     reached_last - reached_first, window));
    end
  endtask

  // Appends queued behind a stalled command keep chaining once it moves.
  task automatic measure_backlog_burst(int process, int segments, string figure);
    int unsigned base;
    int unsigned value;
    longint reached_first;
    longint reached_last;
    int window;
    append_list(process + 1, 2, 100, 1000);
    drain();
    base = model.counter(COUNTER_APPENDS);
    @(negedge clk);
    reg_addr = 3'(COUNTER_APPENDS);
    done_withheld = 1'b1;
    nack(process + 1, 0);
    for (int i = 0; i < 10; i++) begin
      if (i % 2 == 0) begin
        ack(process + 1);
      end else begin
        nack(process + 1, 0);
      end
    end
    append_list(process, segments, 200, 1999);
    wait_cycles(60);
    done_withheld = 1'b0;
    reached_first = -1;
    reached_last = -1;
    while (reached_last < 0 && cycle < last_send_cycle + 20 * segments) begin
      @(negedge clk);
      value = reg_rdata;
      if (reached_first < 0 && value >= base + 16) begin
        reached_first = cycle;
      end
      if (value >= base + segments) begin
        reached_last = cycle;
      end
    end
    drain();
    if (reached_last < 0 || reached_first < 0) begin
      fail($sformatf("process %0d: appends after a backlog not counted", process));
      return;
    end
    window = segments - 16;
    $display("FIGURE %s %0.3f", figure, real'(reached_last - reached_first) / real'(window));
    if (reached_last - reached_first > window + 2) begin
      fail($sformatf("process %0d: back-to-back appends after a backlog took %0d cycles for %0d segments", process,
                     reached_last - reached_first, window));
    end
  endtask

  // Nacks waiting for egress_done hold the lowest scoreboard entries, so the first segment of a
  // burst on an empty process takes the entry above them and the others chain onto it. Each
  // segment is then stored one cycle after the one before, from the first on.
  task automatic chain_on_every_entry();
    localparam int HOLDERS = 15;
    localparam int SEGMENTS = 6;
    int unsigned base;
    int unsigned value;
    longint first_stored;
    longint last_stored;
    longint limit;
    for (int p = 0; p < HOLDERS; p++) begin
      append(260 + p, 100 + traffic_below(900));
    end
    drain();
    for (int held = 0; held <= HOLDERS; held++) begin
      done_withheld = 1'b1;
      for (int p = 0; p < held; p++) begin
        nack(260 + p, 0);
      end
      wait_sent();
      limit = cycle + 200;
      while (model.pending_egress() != 0 && cycle < limit) begin
        @(negedge clk);
      end
      if (model.pending_egress() != 0) begin
        fail($sformatf("%0d nacks did not leave egress while egress_done was withheld", held));
      end
      base = model.counter(COUNTER_APPENDS);
      @(negedge clk);
      reg_addr = 3'(COUNTER_APPENDS);
      wait_cycles(2);
      for (int i = 0; i < SEGMENTS; i++) begin
        append(280 + held, 100 + traffic_below(1900));
      end
      first_stored = -1;
      last_stored = -1;
      limit = cycle + 20 * SEGMENTS;
      while (last_stored < 0 && cycle < limit) begin
        @(negedge clk);
        value = reg_rdata;
        if (first_stored < 0 && value >= base + 1) begin
          first_stored = cycle;
        end
        if (value >= base + SEGMENTS) begin
          last_stored = cycle;
        end
      end
      if (first_stored < 0 || last_stored < 0) begin
        fail($sformatf("process %0d: %0d appends beside %0d nacks in flight not counted", 280 + held, SEGMENTS, held));
      end else if (last_stored - first_stored > SEGMENTS) begin
        fail($sformatf("process %0d: %0d back-to-back appends beside %0d nacks in flight stored over %0d cycles",
                       280 + held, SEGMENTS, held, last_stored - first_stored + 1));
      end
      done_withheld = 1'b0;
      drain();
    end
    for (int p = 0; p <= HOLDERS; p++) begin
      nack(280 + p, 0);
    end
    drain();
  endtask

  task automatic test_append_burst();
    measure_append_burst(12, 1, 96, "append_cycles_per_segment");
    measure_append_burst(77, 1, 64, "append_cycles_per_segment_odd");
    measure_backlog_burst(130, 64, "append_cycles_per_segment_backlog");
    nack(12, 0);
    nack(77, 0);
    nack(130, 0);
    drain();
    check_counters("after the single-process bursts");

    // Back-to-back appends while nacks of other processes wait for egress_done
    append_list(140, 1, 100, 1000);
    append_list(141, 1, 100, 1000);
    for (int p = 150; p < 157; p++) begin
      append_list(p, 1, 100, 1000);
    end
    drain();
    done_withheld = 1'b1;
    nack(140, 0);
    nack(141, 0);
    measure_append_burst(142, 1, 32, "append_cycles_per_segment_beside_nacks", 1'b1);
    for (int p = 150; p < 157; p++) begin
      nack(p, 0);
    end
    measure_append_burst(143, 1, 32, "append_cycles_per_segment_beside_more_nacks", 1'b1);
    done_withheld = 1'b0;
    nack(142, 0);
    nack(143, 0);
    drain();
    check_counters("after bursts beside nacks");

    // Processes of both process table SRAMs, interleaved one per cycle
    measure_append_burst(100, 4, 96, "append_cycles_per_segment_interleaved");
    check_counters("after interleaved bursts");

    // Appends mixed with walks
    for (int p = 110; p < 114; p++) begin
      append_list(p, 8, 100, 3000);
    end
    drain();
    set_pressure(80, 70, 4);
    for (int i = 0; i < 96; i++) begin
      append(120 + i % 2, 1 + traffic_below(2500));
      case (i % 8)
        2: nack(110 + (i / 8) % 4, pick_size(110 + (i / 8) % 4));
        5: append(110 + (i / 8) % 4, 1 + traffic_below(2500));
        default: ;
      endcase
      if (i == 60) ack(110);
      if (i == 70) timeout(111);
      if (i == 80) nack(112, 0);
      if (i == 90) ack(113);
    end
    drain();
    for (int p = 100; p < 104; p++) begin
      nack(p, 0);
    end
    nack(120, 0);
    nack(121, 0);
    drain();
    check_counters("after appends mixed with walks");

    // Chains from every scoreboard entry
    chain_on_every_entry();
    check_counters("after chains from every scoreboard entry");
  endtask

  // NACK LATENCY AT THE SLICE PINS
  // The nack latency budget gives the slice the edges from its event input register
  // to its egress register, five edges after the one that takes the nack.
  localparam int SLICE_NACK_EDGES = 5;

  task automatic check_nack_latency(int p, int size, string what);
    int edges;
    drain();
    nack(p, size);
    wait_sent();
    edges = int'(cycle - last_send_cycle) - 1;
    while (egress_valid !== 1'b1 && edges <= SLICE_NACK_EDGES + 20) begin
      @(negedge clk);
      edges = int'(cycle - last_send_cycle) - 1;
    end
    $display("nack of process %0d size %0d (%s): first descriptor in the egress register %0d edges after the nack was taken",
             p, size, what, edges);
    if (edges > SLICE_NACK_EDGES) begin
      fail($sformatf("process %0d: uncontended nack (%s) took %0d edges to the egress register, budget %0d", p, what,
                     edges, SLICE_NACK_EDGES));
    end
  endtask

  // SPLIT
  task automatic test_split();
    // Uncontended latency, on both process table SRAMs
    append_list(2, 3, 1000, 1000);
    append_list(3, 1, 800, 800);
    check_nack_latency(2, 0, "whole list");
    check_nack_latency(2, 1500, "split");
    check_nack_latency(2, 2000, "boundary");
    check_nack_latency(3, 1, "split of the head");
    check_nack_latency(3, 0, "one descriptor");
    drain();
    ack(2);
    timeout(3);
    drain();

    // Two splits then an ack, with the list A, B, C of 1000 bytes each
    append_list(5, 3, 1000, 1000);
    nack(5, 1500);
    nack(5, 700);
    nack(5, 0);
    ack(5);
    drain();
    check_counters("after two splits and an ack");

    // Split of the tail, an append behind the remainder, then a timeout
    append_list(6, 3, 1000, 1000);
    nack(6, 2999);
    append(6, 500);
    nack(6, 0);
    nack(6, 3200);
    nack(6, 0);
    timeout(6);
    drain();

    // Split of a remainder
    append(7, 3000);
    nack(7, 1000);
    nack(7, 2000);
    nack(7, 0);
    ack(7);
    drain();

    // The last free-return word when a remainder is the tail
    append(12, 2000);
    nack(12, 1000);
    ack(12);
    drain();

    // Sizes of zero, on boundaries, at and above the total
    append_list(8, 3, 1000, 1000);
    nack(8, 0);
    nack(8, 1000);
    nack(8, 2000);
    nack(8, 3000);
    nack(8, 3001);
    nack(8, MAX_SIZE);
    nack(8, 0);
    drain();
    check_counters("after boundary sizes");
    nack(8, 1);
    nack(8, 0);
    append(9, 1);
    nack(9, 1);
    nack(9, 2);
    nack(9, 0);
    drain();

    // Events on an empty process
    nack(10, 0);
    ack(10);
    timeout(10);
    nack(10, 500);
    drain();
    check_counters("after events on an empty process");

    // Redundancy version wraps after four nacks
    append_list(11, 2, 100, 100);
    for (int i = 0; i < 5; i++) begin
      nack(11, 0);
    end
    ack(11);

    // Back to back on several processes
    for (int p = 20; p < 28; p++) begin
      append_list(p, 4, 1, 4000);
    end
    for (int round = 0; round < 3; round++) begin
      for (int p = 20; p < 28; p++) begin
        nack(p, pick_size(p));
      end
    end
    for (int p = 20; p < 28; p++) begin
      if (p % 2 == 0) begin
        ack(p);
      end else begin
        timeout(p);
      end
    end
    drain();
    check_counters("after back-to-back splits");

    // Queued lists back to back, whole and cut at boundaries
    check_queued_lists(64, '{6, 1, 3, 2, 4, 1, 2, 5}, '{0, 0, 0, 0, 0, 0, 0, 0}, "whole lists");
    check_queued_lists(72, '{6, 3, 2, 4, 1, 3, 2, 2}, '{0, 1, 1, 0, 0, 1, 1, 0}, "lists cut at boundaries");
    check_counters("after queued lists");
  endtask

  // QUEUED LISTS
  // Nacks of the processes from first upward, sent back to back once every list is stored, with egress always
  // ready. A cut list gets a size on one of its inner descriptor boundaries, the others a size that
  // takes the whole list. The first list must be whole and the longest, so that the nacks behind it
  // are queued in the slice before it ends.
  task automatic check_queued_lists(int first, int lengths [$], bit cut [$], string what);
    int lists;
    int sizes [$];
    int list_index;
    int inner_idle;
    int idle;
    int allowed;
    string seen;
    lists = lengths.size();
    set_pressure(100, 100);
    for (int i = 0; i < lists; i++) begin
      append_list(first + i, lengths[i], 100, 1000);
    end
    drain();

    // Nack sizes
    for (int i = 0; i < lists; i++) begin
      int p;
      p = first + i;
      if (cut[i]) begin
        sizes.push_back(list_ends[p][traffic_below(lengths[i] - 1)]);
      end else begin
        case (i % 3)
          0: sizes.push_back(0);
          1: sizes.push_back(list_size[p]);
          default: sizes.push_back(list_size[p] + 1 + traffic_below(1000));
        endcase
      end
    end

    logged_cycle.delete();
    logged_last.delete();
    logged_process.delete();
    logged_rv.delete();
    egress_logging = 1'b1;
    for (int i = 0; i < lists; i++) begin
      nack(first + i, sizes[i]);
    end
    drain();
    egress_logging = 1'b0;

    // Idle cycles between lists
    list_index = 0;
    inner_idle = 0;
    seen = "";
    for (int b = 1; b < logged_cycle.size(); b++) begin
      idle = int'(logged_cycle[b] - logged_cycle[b - 1]) - 1;
      if (!logged_last[b - 1]) begin
        inner_idle += idle;
      end else begin
        allowed = cut[list_index] ? 1 : 0;
        seen = {seen, $sformatf(" %0d", idle)};
        if (idle > allowed) begin
          fail($sformatf("%s: %0d idle egress cycles between the lists of processes %0d and %0d (nack size %0d), at most %0d",
                         what, idle, first + list_index, first + list_index + 1, sizes[list_index], allowed));
        end
        list_index++;
      end
    end
    $display("queued lists (%s): idle cycles between lists%s, %0d inside lists, %0d beats", what, seen, inner_idle,
             logged_cycle.size());
    if (list_index != lists - 1 || logged_cycle.size() == 0 || !logged_last[logged_cycle.size() - 1]) begin
      fail($sformatf("%s: %0d lists seen on egress, expected %0d", what, list_index + 1, lists));
    end

    for (int i = 0; i < lists; i++) begin
      ack(first + i);
    end
    drain();
  endtask

  // SPLIT LISTS BACK TO BACK
  // Lists of three 100-byte descriptors, each nacked with a size of 150 that splits the second
  // descriptor, are queued while egress is stopped. Once egress runs, a list that a size cuts
  // inside a descriptor may leave one idle cycle before the next list, as a cut at a boundary may.
  localparam int SPLIT_GAP_LISTS = 6;
  localparam int SPLIT_GAP_SIZE = 150;

  task automatic test_split_gap();
    int first;
    int idle;
    int lists_seen;
    string seen;
    first = 90;
    set_pressure(100, 100);
    for (int i = 0; i < SPLIT_GAP_LISTS; i++) begin
      append_list(first + i, 3, 100, 100);
    end
    drain();

    logged_cycle.delete();
    logged_last.delete();
    logged_process.delete();
    logged_rv.delete();
    egress_logging = 1'b1;
    set_pressure(0, 100);
    for (int i = 0; i < SPLIT_GAP_LISTS; i++) begin
      nack(first + i, SPLIT_GAP_SIZE);
    end
    wait_sent();
    wait_cycles(40);
    set_pressure(100, 100);
    drain();
    egress_logging = 1'b0;

    // Idle cycles between lists
    lists_seen = 1;
    seen = "";
    for (int b = 1; b < logged_cycle.size(); b++) begin
      if (logged_last[b - 1]) begin
        idle = int'(logged_cycle[b] - logged_cycle[b - 1]) - 1;
        seen = {seen, $sformatf(" %0d", idle)};
        lists_seen++;
        if (idle > 1) begin
          fail($sformatf("split lists: %0d idle egress cycles after the list of process %0d, cut inside a descriptor by size %0d, at most 1",
                         idle, logged_process[b - 1], SPLIT_GAP_SIZE));
        end
      end
    end
    $display("split lists: idle cycles between lists%s, %0d beats", seen, logged_cycle.size());
    if (lists_seen != SPLIT_GAP_LISTS || logged_cycle.size() != 2 * SPLIT_GAP_LISTS) begin
      fail($sformatf("split lists: %0d beats in %0d lists, expected %0d in %0d", logged_cycle.size(), lists_seen,
                     2 * SPLIT_GAP_LISTS, SPLIT_GAP_LISTS));
    end

    for (int i = 0; i < SPLIT_GAP_LISTS; i++) begin
      ack(first + i);
    end
    drain();
    check_counters("after split lists");
  endtask

  // SPLIT SINGLE DESCRIPTORS
  // Lists of one 100-byte descriptor, each nacked with a size of 50 that splits it, are sent
  // one per cycle with egress always ready. After the first list each list must follow the one
  // before it with at most one idle cycle.
  localparam int SPLIT_SINGLE_LISTS = 24;
  localparam int SPLIT_SINGLE_SIZE = 50;

  task automatic test_split_single();
    int first;
    int idle;
    int lasts;
    string seen;
    first = 120;
    set_pressure(100, 100);
    for (int i = 0; i < SPLIT_SINGLE_LISTS; i++) begin
      append(first + i, 100);
    end
    drain();

    logged_cycle.delete();
    logged_last.delete();
    logged_process.delete();
    logged_rv.delete();
    egress_logging = 1'b1;
    for (int i = 0; i < SPLIT_SINGLE_LISTS; i++) begin
      nack(first + i, SPLIT_SINGLE_SIZE);
    end
    drain();
    egress_logging = 1'b0;

    // Idle cycles between lists
    lasts = 0;
    seen = "";
    for (int b = 0; b < logged_cycle.size(); b++) begin
      if (logged_last[b]) begin
        lasts++;
      end
      if (b > 0) begin
        idle = int'(logged_cycle[b] - logged_cycle[b - 1]) - 1;
        seen = {seen, $sformatf(" %0d", idle)};
        if (idle > 1) begin
          fail($sformatf("split single descriptors: %0d idle egress cycles after the list of process %0d, whose only descriptor size %0d splits, at most 1",
                         idle, logged_process[b - 1], SPLIT_SINGLE_SIZE));
        end
      end
    end
    $display("split single descriptors: idle cycles between lists%s, %0d beats", seen, logged_cycle.size());
    if (logged_cycle.size() != SPLIT_SINGLE_LISTS || lasts != SPLIT_SINGLE_LISTS) begin
      fail($sformatf("split single descriptors: %0d beats of which %0d last, expected %0d lists of one beat",
                     logged_cycle.size(), lasts, SPLIT_SINGLE_LISTS));
    end

    for (int i = 0; i < SPLIT_SINGLE_LISTS; i++) begin
      ack(first + i);
    end
    drain();
    check_counters("after split single descriptors");

    split_before_whole();
  endtask

  // SPLIT BEFORE A WHOLE LIST
  // A split list and a whole list of one descriptor with another redundancy version are nacked
  // back to back. The whole list takes the walker in the cycle that hands the split list to the
  // write-back, and its tail's table write delays the write-back's, which must still write the
  // split list's own redundancy version. A second nack of each split list shows that version on
  // its rebuilt descriptors.
  localparam int SPLIT_WHOLE_PAIRS = 8;
  localparam int SPLIT_WHOLE_SPLIT = 160;
  localparam int SPLIT_WHOLE_WHOLE = 180;

  task automatic split_before_whole();
    int wrong;
    logic [1:0] expected;
    for (int i = 0; i < SPLIT_WHOLE_PAIRS; i++) begin
      append(SPLIT_WHOLE_SPLIT + i, 100);
      append(SPLIT_WHOLE_WHOLE + i, 100);
    end
    drain();

    // whole lists one version ahead
    for (int i = 0; i < SPLIT_WHOLE_PAIRS; i++) begin
      nack(SPLIT_WHOLE_WHOLE + i, 0);
    end
    drain();

    for (int i = 0; i < SPLIT_WHOLE_PAIRS; i++) begin
      nack(SPLIT_WHOLE_SPLIT + i, SPLIT_SINGLE_SIZE);
      nack(SPLIT_WHOLE_WHOLE + i, 0);
    end
    drain();

    logged_cycle.delete();
    logged_last.delete();
    logged_process.delete();
    logged_rv.delete();
    egress_logging = 1'b1;
    for (int i = 0; i < SPLIT_WHOLE_PAIRS; i++) begin
      nack(SPLIT_WHOLE_SPLIT + i, 0);
    end
    drain();
    egress_logging = 1'b0;

    wrong = 0;
    for (int b = 0; b < logged_cycle.size(); b++) begin
      expected = model.rv_of(logged_process[b]);
      if (logged_rv[b] !== expected) begin
        wrong++;
        if (wrong <= 4) begin
          fail($sformatf("split list of process %0d, nacked again after a whole list behind it: rebuilt descriptor with rv %0d, expected %0d",
                         logged_process[b], logged_rv[b], expected));
        end
      end
    end
    $display("split lists before whole lists: %0d rebuilt descriptors, %0d with a wrong rv", logged_cycle.size(), wrong);
    if (logged_cycle.size() != 2 * SPLIT_WHOLE_PAIRS) begin
      fail($sformatf("split lists nacked again: %0d egress beats, expected %0d", logged_cycle.size(), 2 * SPLIT_WHOLE_PAIRS));
    end

    for (int i = 0; i < SPLIT_WHOLE_PAIRS; i++) begin
      ack(SPLIT_WHOLE_SPLIT + i);
      ack(SPLIT_WHOLE_WHOLE + i);
    end
    drain();
    check_counters("after split lists before whole lists");
  endtask

  // FULL
  function automatic int bank_of(int slot);
    return (slot >> 8) & 7;
  endfunction

  task automatic count_banks(output int free_in_bank [BANKS], output int unknown);
    for (int b = 0; b < BANKS; b++) begin
      free_in_bank[b] = SLOTS / BANKS;
    end
    unknown = 0;
    for (int p = 0; p < PROCESSES; p++) begin
      if (model.is_valid(p)) begin
        if (recent_slots[p].size() != model.list_count(p)) begin
          unknown += model.list_count(p);
        end else begin
          for (int i = 0; i < recent_slots[p].size(); i++) begin
            free_in_bank[bank_of(recent_slots[p][i])]--;
          end
        end
      end
    end
  endtask

  // Lowest free rows of one bank, from the slots of every live list.
  function automatic void lowest_free_slots(int bank, int count, ref int slots [$]);
    bit used [256];
    slots.delete();
    for (int r = 0; r < 256; r++) begin
      used[r] = 1'b0;
    end
    for (int p = 0; p < PROCESSES; p++) begin
      if (model.is_valid(p)) begin
        for (int i = 0; i < recent_slots[p].size(); i++) begin
          if (bank_of(recent_slots[p][i]) == bank) begin
            used[recent_slots[p][i] & 255] = 1'b1;
          end
        end
      end
    end
    for (int r = 0; r < 256 && slots.size() < count; r++) begin
      if (!used[r]) begin
        slots.push_back(256 * bank + r);
      end
    end
  endfunction

  function automatic void check_slots(int p, int expected [$], string what);
    string seen;
    string wanted;
    bit same;
    same = recent_slots[p].size() == expected.size();
    seen = "";
    wanted = "";
    for (int i = 0; i < recent_slots[p].size(); i++) begin
      seen = {seen, $sformatf(" %h", recent_slots[p][i])};
      if (i < expected.size() && recent_slots[p][i] != expected[i]) begin
        same = 1'b0;
      end
    end
    foreach (expected[i]) begin
      wanted = {wanted, $sformatf(" %h", expected[i])};
    end
    if (!same) begin
      fail($sformatf("%s: process %0d read from slots%s, expected%s", what, p, seen, wanted));
    end
  endfunction

  // Allocation from an empty slice, where every slot follows from the policy
  task automatic check_allocation_order();
    append_list(60, 6, 100, 1000);
    drain();
    nack(60, 0);
    drain();
    check_slots(60, '{'h000, 'h100, 'h200, 'h300, 'h001, 'h101}, "appends from an empty slice");
    nack(60, list_ends[60][2] + 1);
    drain();
    nack(60, 0);
    drain();
    check_slots(60, '{'h000, 'h100, 'h200, 'h300, 'h002, 'h001, 'h101}, "remainder after a split in bank 3");
    append(61, 500);
    drain();
    append(61, 500);
    drain();
    nack(61, 0);
    drain();
    check_slots(61, '{'h201, 'h301}, "a new list in the emptiest bank");
    ack(60);
    timeout(61);
    drain();
    check_counters("after the allocation order");
  endtask

  // Appends lists of three from process first on until ingress_full stays high.
  task automatic fill_until_full(int first, output int next_process);
    int stable;
    int segment;
    longint start;
    next_process = first;
    segment = 0;
    stable = 0;
    start = cycle;
    while (stable < 64) begin
      @(negedge clk);
      if (ingress_full === 1'b1) begin
        stable++;
      end else begin
        stable = 0;
        if (command_queue.size() == 0) begin
          append(next_process, 100 + traffic_below(900));
          segment++;
          if (segment == 3) begin
            segment = 0;
            next_process++;
          end
        end
      end
      if (cycle > start + 20000) begin
        fail("the slice did not become full for appends");
        break;
      end
    end
    // An append still queued here was never sent.
    command_queue.delete();
    if (segment != 0) begin
      next_process++;
    end
  endtask

  task automatic test_full();
    int filled;
    int spare;
    int free_in_bank [BANKS];
    int unknown;
    int freed;
    int held;
    int chosen [$];
    int expected_slots [$];
    int expected_bank;
    int fresh;

    check_allocation_order();

    // Fill with lists of three until ingress_full stays high
    fill_until_full(0, filled);
    drain();
    check_counters("slice full for appends");
    spare = counter_seen[COUNTER_FREE_SLOTS];
    $display("full for appends with %0d free slots, %0d lists", spare, filled);
    if (spare < 1 || spare > FULL_MARGIN) begin
      fail($sformatf("full for appends with %0d free slots", spare));
    end

    // Remainders stop at the eight slots kept for appends on their way
    for (int i = 0; i < spare + 2; i++) begin
      nack(i, list_ends[i][0] + 1);
    end
    drain();
    check_counters("splits at the reserve");
    if (counter_seen[COUNTER_FREE_SLOTS] != ((spare > SPLIT_RESERVE) ? SPLIT_RESERVE : spare)) begin
      fail($sformatf("splits at full left %0d free slots from %0d", counter_seen[COUNTER_FREE_SLOTS], spare));
    end
    for (int i = 0; i < spare + 2; i++) begin
      nack(i, 0);
    end
    drain();

    // Events keep flowing to the full slice
    for (int i = spare + 2; i < filled; i++) begin
      nack(i, 0);
    end
    drain();
    check_counters("every list walked at full");

    // One bank kept full while the others get space
    count_banks(free_in_bank, unknown);
    $display("free slots by bank %0d %0d %0d %0d, %0d slots unknown", free_in_bank[0], free_in_bank[1],
             free_in_bank[2], free_in_bank[3], unknown);
    if (unknown != 0) begin
      fail("slots of some lists are unknown after walking every list");
    end
    freed = 0;
    for (int i = 0; i < filled && freed < 48; i++) begin
      bit in_bank_zero;
      in_bank_zero = 1'b0;
      for (int k = 0; k < recent_slots[i].size(); k++) begin
        if (bank_of(recent_slots[i][k]) == 0) begin
          in_bank_zero = 1'b1;
        end
      end
      if (model.is_valid(i) && !in_bank_zero) begin
        freed += model.list_count(i);
        ack(i);
      end
    end
    drain();

    // Remainders left the reserve free, so appends behind tails in bank 3 fill bank 0
    for (int i = 0; i < filled && free_in_bank[0] > 0; i++) begin
      if (model.is_valid(i) && recent_slots[i].size() == model.list_count(i) && recent_slots[i].size() > 0 &&
          bank_of(recent_slots[i][recent_slots[i].size() - 1]) == 3) begin
        append(i, 100 + traffic_below(900));
        nack(i, 0);
        drain();
        free_in_bank[0]--;
      end
    end
    check_counters("bank 0 full, others with space");
    count_banks(free_in_bank, unknown);
    $display("free slots by bank %0d %0d %0d %0d", free_in_bank[0], free_in_bank[1], free_in_bank[2],
             free_in_bank[3]);
    if (free_in_bank[0] != 0 || freed < 40) begin
      fail($sformatf("could not set up a full bank 0: %0d free in bank 0, %0d freed", free_in_bank[0], freed));
    end

    // Appends behind tails in bank 3 find bank 0 full and take bank 1
    for (int i = 0; i < filled && chosen.size() < 4; i++) begin
      if (model.is_valid(i) && recent_slots[i].size() > 0 && bank_of(recent_slots[i][recent_slots[i].size() - 1]) == 3) begin
        chosen.push_back(i);
      end
    end
    if (chosen.size() == 0) begin
      fail("no list has its tail in bank 3");
    end
    expected_bank = 1;
    while (free_in_bank[expected_bank] == 0) begin
      expected_bank = (expected_bank + 1) % BANKS;
    end
    lowest_free_slots(expected_bank, chosen.size(), expected_slots);
    foreach (chosen[i]) begin
      append(chosen[i], 100 + traffic_below(900));
      drain();
    end
    foreach (chosen[i]) begin
      nack(chosen[i], 0);
    end
    drain();
    foreach (chosen[i]) begin
      int tail;
      tail = recent_slots[chosen[i]][recent_slots[chosen[i]].size() - 1];
      if (i >= expected_slots.size() || tail != expected_slots[i]) begin
        fail($sformatf("process %0d: append behind a tail in bank 3 took slot %h, expected %h", chosen[i], tail,
                       i < expected_slots.size() ? expected_slots[i] : -1));
      end
    end

    // A new list starts in the bank with the most free slots
    count_banks(free_in_bank, unknown);
    expected_bank = 0;
    for (int b = 1; b < BANKS; b++) begin
      if (free_in_bank[b] > free_in_bank[expected_bank]) begin
        expected_bank = b;
      end
    end
    fresh = 500;
    append(fresh, 700);
    nack(fresh, 0);
    drain();
    if (recent_slots[fresh].size() != 1 || bank_of(recent_slots[fresh][0]) != expected_bank) begin
      fail($sformatf("a new list started in slot %h, expected bank %0d",
                     recent_slots[fresh].size() > 0 ? recent_slots[fresh][0] : -1, expected_bank));
    end

    // A split whose next bank is full puts its remainder elsewhere
    chosen.delete();
    for (int i = spare + 2; i < filled && chosen.size() == 0; i++) begin
      if (model.is_valid(i) && recent_slots[i].size() == 3 && bank_of(recent_slots[i][1]) == 3) begin
        chosen.push_back(i);
      end
    end
    if (chosen.size() > 0) begin
      nack(chosen[0], list_ends[chosen[0]][0] + 1);
      nack(chosen[0], 0);
      drain();
      if (recent_slots[chosen[0]].size() == 4 && bank_of(recent_slots[chosen[0]][2]) == 0) begin
        fail($sformatf("process %0d: remainder placed in full bank 0", chosen[0]));
      end
    end
    check_counters("after allocation around a full bank");

    // Acks reopen the slice for appends
    for (int i = 0; i < filled; i++) begin
      if (model.is_valid(i) && i % 4 == 1) begin
        ack(i);
      end
    end
    drain();
    check_counters("after acks at full");
    for (int i = 0; i < 12; i++) begin
      append(450 + i % 3, 1 + traffic_below(4000));
    end
    drain();
    check_counters("appends after the slice reopened");

    // Remainders leave alone the slots that held appends will take
    fill_until_full(340, filled);
    drain();
    ack(340);
    ack(341);
    drain();
    check_counters("two lists freed at full");
    spare = counter_seen[COUNTER_FREE_SLOTS];
    held = spare - FULL_MARGIN - 1;
    $display("%0d free slots, %0d appends to hold behind a nack", spare, held);
    if (held < 1) begin
      fail($sformatf("only %0d free slots after freeing two lists", spare));
    end
    done_withheld = 1'b1;
    nack(342, 0);
    for (int i = 0; i < held; i++) begin
      append(342, 100 + traffic_below(900));
    end
    for (int i = 0; i < spare + 2; i++) begin
      nack(343 + i, list_ends[343 + i][0] + 1);
    end
    wait_sent();
    wait_cycles(200);
    check_held_appends(held, "appends held behind a nack at full");
    read_counter(COUNTER_FREE_SLOTS, counter_seen[COUNTER_FREE_SLOTS]);
    if (counter_seen[COUNTER_FREE_SLOTS] != held + SPLIT_RESERVE) begin
      fail($sformatf("%0d free slots with %0d appends held, expected %0d", counter_seen[COUNTER_FREE_SLOTS], held,
                     held + SPLIT_RESERVE));
    end
    done_withheld = 1'b0;
    drain();
    check_counters("remainders around held appends");
    nack(342, 0);
    drain();
    split_race_at_full();
  endtask

  // Process model counterexample: nacks that split while accepted segments
  // still wait for their slots.
  task automatic split_race_at_full();
    int free_now;
    int sent;
    for (int p = 350; p < 362; p++) begin
      if (model.is_valid(p)) begin
        ack(p);
      end
    end
    drain();
    append_list(481, 6, 100, 900);
    for (int p = 482; p < 485; p++) begin
      append(p, 2000);
      append(p, 500);
    end
    drain();
    check_counters("before the split race");
    free_now = counter_seen[COUNTER_FREE_SLOTS];
    if (free_now < 10) begin
      fail($sformatf("only %0d free slots before the split race", free_now));
      return;
    end
    for (int i = 10; i < free_now; i++) begin
      append(490, 100);
    end
    drain();
    check_counters("ten free slots");

    // The splits wait behind the blocked list of 481 in the rebuild walker, so
    // the segments sent meanwhile reach the slice first.
    set_pressure(0, 100);
    defer_nacks = 1'b1;
    nack(481, 0);
    nack(482, 1000);
    nack(483, 1000);
    nack(484, 1000);
    sent = 0;
    repeat (30) begin
      @(negedge clk);
      if (ingress_full === 1'b0 && command_queue.size() == 0 && sent < 8) begin
        append(480, 100 + 10 * sent);
        sent++;
      end
    end
    wait_sent();
    record_deferred_nacks();
    $display("%0d of 8 segments sent before the slice was full for appends, %0d splits and %0d dropped expected", sent,
             model.counter(COUNTER_SPLITS) - counter_seen[COUNTER_SPLITS],
             model.counter(COUNTER_SPLIT_DROPPED) - counter_seen[COUNTER_SPLIT_DROPPED]);
    set_pressure(100, 100);
    wait_cycles(100);
    ack(482);
    ack(483);
    ack(484);
    for (; sent < 8; sent++) begin
      append(480, 100 + 10 * sent);
    end
    drain();
    check_counters("after the split race");
    nack(480, 0);
    drain();
  endtask

  // COLLIDE
  task automatic test_collide();
    // Every kind back to back on one process
    append_list(30, 4, 700, 700);
    nack(30, 0);
    append(30, 300);
    nack(30, 1500);
    ack(30);
    append(30, 400);
    append(30, 400);
    nack(30, 0);
    timeout(30);
    nack(30, 0);
    ack(30);
    append(30, 50);
    nack(30, 10);
    drain();
    check_counters("after one-process collisions");

    // An ack then the process's next segment one cycle later
    append_list(31, 3, 100, 2000);
    drain();
    ack(31);
    append(31, 800);
    nack(31, 0);
    timeout(31);
    append(31, 900);
    append(31, 900);
    nack(31, 0);
    drain();

    // Held behind a nack that egress blocks, while other processes go on
    append_list(32, 12, 100, 2000);
    append_list(33, 4, 100, 2000);
    append_list(35, 4, 100, 2000);
    append_list(36, 2, 100, 2000);
    drain();
    set_pressure(0, 100);
    nack(32, 0);
    ack(32);
    ack(33);
    timeout(35);
    wait_sent();
    wait_cycles(200);
    if (model.pending_free_of(33) != 0 || model.pending_free_of(35) != 0) begin
      fail("releases of other processes waited behind a nack that egress blocks");
    end
    if (model.pending_free_of(32) == 0) begin
      fail("process 32: released while its nack could not leave egress");
    end
    append(32, 100);
    append(32, 100);
    nack(32, 0);
    nack(36, 1);
    timeout(32);
    append(32, 60);
    nack(32, 0);
    wait_sent();
    wait_cycles(100);
    set_pressure(100, 100, 12);
    drain();
    check_counters("after replay of held operations");

    // Releases wait for egress_done of the nack ahead of them, others go on
    append_list(44, 3, 100, 2000);
    append_list(45, 1, 100, 2000);
    append_list(46, 2, 100, 2000);
    drain();
    done_withheld = 1'b1;
    nack(44, 0);
    ack(44);
    nack(45, 0);
    append(45, 300);
    timeout(45);
    ack(46);
    wait_sent();
    wait_cycles(150);
    if (model.pending_egress() != 0) begin
      fail("nacks did not reach egress while egress_done was withheld");
    end
    if (model.pending_free_of(46) != 0) begin
      fail("process 46: release waited behind nacks of other processes");
    end
    if (model.pending_free_of(44) == 0 || model.pending_free_of(45) == 0) begin
      fail("a release went ahead of egress_done for the nack before it");
    end
    check_held_appends(1, "an append held behind a nack");
    done_withheld = 1'b0;
    drain();
    check_counters("after releases behind egress_done");

    // Held operations of several processes replay only as their own nack is done
    append_list(160, 3, 100, 2000);
    append_list(161, 2, 100, 2000);
    append_list(162, 2, 100, 2000);
    drain();
    done_withheld = 1'b1;
    nack(160, 0);
    nack(161, 0);
    ack(161);
    append(160, 100);
    ack(160);
    append(161, 200);
    nack(162, 1);
    timeout(162);
    nack(161, 0);
    wait_sent();
    wait_cycles(100);
    for (int p = 160; p < 163; p++) begin
      if (model.pending_free_of(p) == 0) begin
        fail($sformatf("process %0d: released while egress_done of its nack was withheld", p));
      end
    end
    done_allowed = 1;
    wait_cycles(100);
    if (model.pending_free_of(160) != 0 || model.pending_free_of(161) == 0 || model.pending_free_of(162) == 0) begin
      fail("after egress_done of process 160 alone, releases were not exactly those of process 160");
    end
    done_allowed = 1;
    wait_cycles(100);
    if (model.pending_free_of(161) != 0 || model.pending_free_of(162) == 0) begin
      fail("after egress_done of process 161, releases were not exactly those of process 161");
    end
    done_withheld = 1'b0;
    drain();
    check_counters("after releases of several processes behind egress_done");

    // Held nacks of four processes wait for their own lists, while the release queue
    // fills with acks of other processes that free-return blocks
    for (int p = 400; p < 404; p++) begin
      append_list(p, 2, 100, 2000);
    end
    for (int p = 410; p < 430; p++) begin
      append_list(p, 2, 100, 2000);
    end
    drain();
    done_withheld = 1'b1;
    nack(403, 0);
    for (int p = 400; p < 403; p++) begin
      nack(p, 0);
    end
    for (int p = 400; p < 404; p++) begin
      nack(p, 0);
    end
    wait_sent();
    wait_cycles(40);
    set_pressure(100, 0);
    for (int p = 410; p < 430; p++) begin
      ack(p);
    end
    wait_sent();
    wait_cycles(40);
    for (int p = 400; p < 404; p++) begin
      if (model.pending_egress_of(p) != 2) begin
        fail($sformatf("process %0d: a held nack left egress before egress_done of the nack ahead", p));
      end
    end

    // The list of 403 left first, so its held nack alone goes on
    done_allowed = 1;
    wait_cycles(60);
    if (model.pending_egress_of(403) != 0) begin
      fail("process 403: a held nack waited for releases of other processes");
    end
    for (int p = 400; p < 403; p++) begin
      if (model.pending_egress_of(p) != 2) begin
        fail($sformatf("process %0d: a held nack left egress before egress_done of the nack ahead", p));
      end
    end
    if (model.pending_free_of(429) == 0) begin
      fail("process 429: released with free-return blocked");
    end
    set_pressure(100, 100);
    done_withheld = 1'b0;
    drain();
    for (int p = 400; p < 404; p++) begin
      ack(p);
    end
    drain();
    check_counters("after held nacks beside a full release queue");

    // A held nack behind a nack in the last scoreboard entries
    for (int p = 430; p < 445; p++) begin
      append_list(p, 1, 100, 2000);
    end
    drain();
    done_withheld = 1'b1;
    for (int p = 430; p < 445; p++) begin
      nack(p, 0);
    end
    nack(444, 0);
    wait_sent();
    wait_cycles(60);
    if (model.pending_egress() != 1 || model.pending_egress_of(444) != 1) begin
      fail($sformatf("with 15 nacks waiting for egress_done, %0d beats are missing, %0d of them of the held nack",
                     model.pending_egress(), model.pending_egress_of(444)));
    end
    done_withheld = 1'b0;
    drain();
    for (int p = 430; p < 445; p++) begin
      timeout(p);
    end
    drain();
    check_counters("after a held nack behind a full scoreboard");

    // The next operation arrives in the cycles around the replay of a held one
    for (int offset = 0; offset < 12; offset++) begin
      int p;
      p = 170 + offset;
      append_list(p, 2, 100, 2000);
      drain();
      done_withheld = 1'b1;
      nack(p, 0);
      ack(p);
      wait_sent();
      wait_cycles(40);
      done_withheld = 1'b0;
      wait_cycles(offset);
      append(p, 100 + offset);
      nack(p, 0);
      drain();
    end
    check_counters("after operations around a replay");

    // Releases that wait for free-return leave the nacks behind them free to go
    for (int p = 300; p < 312; p++) begin
      append_list(p, 2, 100, 1000);
    end
    append_list(312, 3, 100, 1000);
    append_list(313, 3, 100, 1000);
    drain();
    set_pressure(100, 0);
    for (int p = 300; p < 312; p++) begin
      ack(p);
    end
    nack(312, 0);
    nack(313, 500);
    wait_sent();
    wait_cycles(150);
    if (model.pending_egress() != 0) begin
      fail("nacks waited behind releases that free-return blocks");
    end
    set_pressure(100, 100);
    drain();
    check_counters("after nacks behind blocked releases");

    // Interlock model counterexamples, gaps swept over 0 to 3 cycles
    for (int first = 0; first < 4; first++) begin
      for (int second = 0; second < 4; second++) begin
        int p;
        int q;
        p = 192 + 8 * first + 2 * second;
        q = (second % 2 == 0) ? p + 64 : p + 65;

        // A chained append behind another list
        append(p, 500);
        gap(first);
        append(q, 600);
        gap(second);
        append(p, 700);
        drain();
        nack(p, 0);
        nack(q, 0);
        ack(p);
        ack(q);
        drain();

        // A table read while the write-back waits
        append(p, 500);
        gap(first);
        append(q, 600);
        gap(second);
        ack(p);
        nack(q, 0);
        drain();
        timeout(q);
        drain();
      end

      // A held tail and a nack behind it
      append(180, 300);
      append(180, 400);
      gap(first);
      nack(180, 0);
      append(180, 500);
      drain();
      nack(180, 0);
      ack(180);
      drain();
    end
    check_counters("after the interlock model counterexamples");

    // Appends chain behind appends, before and after a nack
    append_list(37, 3, 100, 1000);
    nack(37, 0);
    append_list(37, 3, 100, 1000);
    nack(37, 0);
    append_list(37, 2, 100, 1000);
    ack(37);
    append_list(37, 2, 100, 1000);
    drain();

    // Two processes of both SRAMs alternating under backpressure
    set_pressure(50, 50, 6);
    for (int i = 0; i < 120; i++) begin
      int p;
      int choice;
      p = 40 + i % 2;
      choice = traffic_below(10);
      if (choice < 5) begin
        append(p, 1 + traffic_below(3000));
      end else if (choice < 8) begin
        nack(p, pick_size(p));
      end else if (choice < 9) begin
        ack(p);
      end else begin
        timeout(p);
      end
    end
    drain();
    check_counters("after alternating collisions");

    // One process under random backpressure, every kind
    for (int i = 0; i < 150; i++) begin
      int choice;
      choice = traffic_below(10);
      if (choice < 5) begin
        append(43, 1 + traffic_below(3000));
      end else if (choice < 8) begin
        nack(43, pick_size(43));
      end else if (choice < 9) begin
        ack(43);
      end else begin
        timeout(43);
      end
    end
    drain();
    check_counters("after one-process random collisions");
  endtask

  // RESET
  task automatic test_reset();
    int lengths [4] = '{16, 2, 3, 5};
    int waits [4] = '{9, 15, 4, 30};
    for (int round = 0; round < 4; round++) begin
      int base;
      base = 48 + 12 * round;
      for (int p = base; p < base + 8; p++) begin
        append_list(p, 4, 100, 3000);
      end
      drain();
      check_counters("before the reset");

      // Mid-traffic: walks, releases and a chain of appends
      set_pressure(60, 60, 4);
      nack(base, 0);
      ack(base + 1);
      append_list(base + 2, 10, 100, 3000);
      nack(base + 3, 0);
      timeout(base + 4);
      nack(base + 5, 1500);
      ack(base + 6);
      append(base + 7, 100);
      wait_cycles(waits[round]);
      apply_reset(lengths[round]);
      set_pressure(100, 100);

      // First cycles after the reset, on processes that held lists
      ack(base);
      nack(base + 1, 0);
      append(base + 2, 300);
      timeout(base + 3);
      nack(base + 2, 0);
      append(base + 4, 200);
      ack(base + 2);
      nack(base + 4, 100);
      nack(base + 5, 0);
      ack(base + 6);
      append(base + 7, 100);
      append(base + 7, 200);
      nack(base + 7, 0);
      drain();
      check_counters("after the reset");
    end

    // A reset with both outputs blocked and a burst of appends in flight
    append_list(100, 6, 100, 3000);
    drain();
    set_pressure(0, 0);
    nack(100, 0);
    ack(100);
    append_list(101, 8, 100, 3000);
    wait_cycles(20);
    apply_reset(4);
    set_pressure(100, 100);
    nack(100, 0);
    append(101, 100);
    nack(101, 0);
    drain();
    check_counters("after a reset with outputs blocked");
  endtask

  // RANDOM
  // Seed 1 runs steady backpressure over few processes, other seeds change it
  // in phases over more processes. Occupancy stays well away from full, so a
  // split never meets a slice without a free slot.
  task automatic test_random(int seed);
    int pool [$];
    int commands;
    int processes;
    processes = (seed % 2 == 1) ? 24 : 64;
    for (int i = 0; i < processes; i++) begin
      pool.push_back((200 + 7 * i) % PROCESSES);
    end
    commands = 12000;
    for (int i = 0; i < commands; i++) begin
      int p;
      int choice;
      if (i % 500 == 0) begin
        if (seed % 2 == 1) begin
          set_pressure(70, 60, 6);
        end else begin
          case ((i / 500) % 5)
            0: set_pressure(100, 100);
            1: set_pressure(30, 90, 10);
            2: set_pressure(90, 20, 2);
            3: set_pressure(100, 100, 0);
            default: set_pressure(50, 50, 20);
          endcase
        end
      end
      if (i % 3000 == 2999) begin
        drain();
        check_counters($sformatf("random, after %0d commands", i + 1));
      end
      // A third of the commands go to three hot processes, so operations collide.
      p = (traffic_below(3) == 0) ? pool[traffic_below(3)] : pool[traffic_below(processes)];
      choice = traffic_below(100);
      if (model.free_slots() < 400 && choice < 50) begin
        choice = 80;
      end
      if (choice < 40) begin
        if (list_size[p] > 200000) begin
          ack(p);
        end else begin
          append(p, 1 + traffic_below(4000));
        end
      end else if (choice < 46) begin
        for (int k = traffic_below(8); k >= 0 && list_size[p] < 200000; k--) begin
          append(p, 1 + traffic_below(4000));
        end
      end else if (choice < 70) begin
        nack(p, pick_size(p));
      end else if (choice < 84) begin
        ack(p);
      end else if (choice < 92) begin
        timeout(p);
      end else begin
        wait_sent();
        wait_cycles(1 + traffic_below(20));
      end
      while (command_queue.size() > 2) begin
        @(negedge clk);
      end
    end
    drain();
    check_counters("end of random traffic");
  endtask

  // MAIN
  initial begin
    int unsigned seed;
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    traffic_state = traffic_state ^ (seed * 32'h0101_0101);
    pressure_state = pressure_state ^ (seed * 32'h1000_0193);
    done_state = done_state ^ (seed * 32'h0003_0005);
    for (int p = 0; p < PROCESSES; p++) begin
      process_used[p] = 1'b0;
    end
    clear_bookkeeping();
    $display("harq_slice_tb: test %s seed %0d clock period %0.5f ns", test_name, seed, period_ns);
    wait (rst_n == 1'b1);
    wait_cycles(4);
    check_counters("after the first reset");
    case (test_name)
      "append_burst": test_append_burst();
      "split": test_split();
      "split_gap": test_split_gap();
      "split_single": test_split_single();
      "full": test_full();
      "collide": test_collide();
      "reset": test_reset();
      "random": test_random(seed);
      default: fail($sformatf("no test named %s", test_name));
    endcase
    release_everything("end of run");
    $display("%0d cycles, %0d commands, %0d egress beats, %0d free-return words", cycle, sent_commands,
             egress_beats, free_words);
    finish_run();
  end

endmodule
