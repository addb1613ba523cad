`timescale 1ns/1ps

module harq_top_tb;
  import harq_model_pkg::*;

  // DUT PORTS
  logic         ref_clk;
  logic         rst_n;
  logic         axi_rst_n;
  wire          axi_clk;

  logic         event_ack_valid;
  wire          event_ack_ready;
  logic [11:0]  event_ack_id;
  logic         event_nack_valid;
  wire          event_nack_ready;
  logic [11:0]  event_nack_id;
  logic [17:0]  event_nack_size;
  logic         event_timeout_valid;
  wire          event_timeout_ready;
  logic [11:0]  event_timeout_id;

  logic         ingress_valid;
  wire          ingress_ready;
  logic [139:0] ingress_data;

  wire          egress_valid;
  logic         egress_ready;
  wire  [139:0] egress_data;
  wire          egress_last;
  wire          free_valid;
  logic         free_ready;
  wire  [63:0]  free_data;

  logic [11:0]  s_axi_awaddr;
  logic         s_axi_awvalid;
  wire          s_axi_awready;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  logic         s_axi_wvalid;
  wire          s_axi_wready;
  wire  [1:0]   s_axi_bresp;
  wire          s_axi_bvalid;
  logic         s_axi_bready;
  logic [11:0]  s_axi_araddr;
  logic         s_axi_arvalid;
  wire          s_axi_arready;
  wire  [31:0]  s_axi_rdata;
  wire  [1:0]   s_axi_rresp;
  wire          s_axi_rvalid;
  logic         s_axi_rready;

  logic         scan_clk;
  logic         scan_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
  wire  [15:0]  scan_out;

  harq_top dut (
    .ref_clk             (ref_clk),
    .rst_n               (rst_n),
    .axi_rst_n           (axi_rst_n),
    .axi_clk             (axi_clk),
    .event_ack_valid     (event_ack_valid),
    .event_ack_ready     (event_ack_ready),
    .event_ack_id        (event_ack_id),
    .event_nack_valid    (event_nack_valid),
    .event_nack_ready    (event_nack_ready),
    .event_nack_id       (event_nack_id),
    .event_nack_size     (event_nack_size),
    .event_timeout_valid (event_timeout_valid),
    .event_timeout_ready (event_timeout_ready),
    .event_timeout_id    (event_timeout_id),
    .ingress_valid       (ingress_valid),
    .ingress_ready       (ingress_ready),
    .ingress_data        (ingress_data),
    .egress_valid        (egress_valid),
    .egress_ready        (egress_ready),
    .egress_data         (egress_data),
    .egress_last         (egress_last),
    .free_valid          (free_valid),
    .free_ready          (free_ready),
    .free_data           (free_data),
    .s_axi_awaddr        (s_axi_awaddr),
    .s_axi_awvalid       (s_axi_awvalid),
    .s_axi_awready       (s_axi_awready),
    .s_axi_wdata         (s_axi_wdata),
    .s_axi_wstrb         (s_axi_wstrb),
    .s_axi_wvalid        (s_axi_wvalid),
    .s_axi_wready        (s_axi_wready),
    .s_axi_bresp         (s_axi_bresp),
    .s_axi_bvalid        (s_axi_bvalid),
    .s_axi_bready        (s_axi_bready),
    .s_axi_araddr        (s_axi_araddr),
    .s_axi_arvalid       (s_axi_arvalid),
    .s_axi_arready       (s_axi_arready),
    .s_axi_rdata         (s_axi_rdata),
    .s_axi_rresp         (s_axi_rresp),
    .s_axi_rvalid        (s_axi_rvalid),
    .s_axi_rready        (s_axi_rready),
    .scan_clk            (scan_clk),
    .scan_mode           (scan_mode),
    .scan_en             (scan_en),
    .scan_in             (scan_in),
    .scan_out            (scan_out)
  );

  // CONSTANTS
  localparam real DRIVE_DELAY = 0.1;          // after each clk_core edge
  localparam real CLOCK_STOP_NS = 3.0;        // no axi_clk edge for this long means clk_core stopped
  localparam real WATCHDOG_NS = 40000.0;
  localparam real LOCK_NS = 200.0;            // PLL model: lock 20 reference cycles after its reset falls
  localparam real RELOCK_START_NS = 200.0;    // response taken or axi_rst_n to the PLL clock stopping
  localparam int SOFT_RESET_CYCLES = 16;
  localparam int LATENCY_BOUND = 12;
  localparam int AXI_LIMIT = 3000;            // clk_core cycles for one access, a relock included

  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CONTROL = 12'h004;
  localparam logic [11:0] ADDRESS_PLL_CONFIG = 12'h008;
  localparam logic [11:0] ADDRESS_STATUS = 12'h00C;
  localparam logic [31:0] ID_VALUE = 32'h4851_0001;
  localparam logic [31:0] PLL_CONFIG_RESET = 32'h0000_0111;

  localparam int ACK = 0;                     // channel numbers, in same-cycle order
  localparam int TIMEOUT = 1;
  localparam int NACK = 2;
  localparam int INGRESS = 3;

  // BENCH STATE
  harq_top_model model;
  string test_name;
  int failures;
  longint cycle;
  realtime last_core_edge_time;
  realtime release_time;
  event core_edge;
  event cycle_done;
  bit clock_running;
  int clock_stops;

  typedef struct {
    logic [11:0]  id;
    int           size;                       // -1 picks a nack size when driven
    logic [139:0] data;
    int           after_channel;              // driven once that channel has taken after_count commands
    int           after_count;
  } command_t;

  command_t command_queue[4][$];
  command_t current_command[4];
  bit       channel_valid[4];
  bit       channel_hold[4];
  bit       ready_sampled[4];
  longint   accept_cycle[4];
  int       accept_count[4];

  logic         egress_valid_sampled;
  logic [139:0] egress_data_sampled;
  logic         egress_last_sampled;
  logic         free_valid_sampled;
  logic [63:0]  free_data_sampled;
  int           egress_ready_percent;
  int           free_ready_percent;
  int           egress_beats;
  int           free_words;
  bit           skip_stability;

  // references written and returned, by payload address
  int reference_state[logic [31:0]];
  logic [31:0] next_address;
  logic [15:0] next_sequence;

  // figure windows
  bit     egress_window_enabled;
  bit     egress_window_open;
  bit     egress_window_started;
  bit     egress_window_done;
  longint egress_window_cycles;
  longint egress_window_beats;
  bit     free_window_enabled;
  bit     free_window_open;
  bit     free_window_started;
  bit     free_window_done;
  longint free_window_cycles;
  longint free_window_words;

  // AXI master
  typedef struct {
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0]  strobe;
    longint      not_before;
  } axi_request_t;

  axi_request_t aw_queue[$];
  axi_request_t w_queue[$];
  axi_request_t ar_queue[$];
  logic [1:0]   b_log[$];
  logic [33:0]  r_log[$];
  int           writes_issued;
  int           reads_issued;
  int           axi_epoch;
  bit           axi_bready_hold;
  bit           axi_rready_hold;
  bit           relock_guarded;               // a clock stop now is a relock that started too early
  bit           axi_drive_on_falling;
  logic         awready_sampled;
  logic         wready_sampled;
  logic         arready_sampled;
  logic         bvalid_sampled;
  logic [1:0]   bresp_sampled;
  logic         rvalid_sampled;
  logic [31:0]  rdata_sampled;
  logic [1:0]   rresp_sampled;
  longint       aw_accept_count;
  bit           b_waiting;                    // response offered and not yet taken
  bit           r_waiting;
  logic [1:0]   b_waiting_response;
  logic [33:0]  r_waiting_response;

  // STEPS
  // Waits, commands and register accesses are class methods, so that the simulator builds each
  // of them once and not once for every call. They must not drive an input of the design,
  // because the simulator does not wake the design for a write made in a class method.
  class steps;

    static task automatic wait_cycles(int count);
      repeat (count) @(cycle_done);
    endtask

    static function automatic bit inputs_idle();
      for (int channel = 0; channel < 4; channel++)
        if (channel_valid[channel] || command_queue[channel].size() > 0) return 0;
      return 1;
    endfunction

    static task automatic wait_quiet(int limit = 6000, int settle = 40);
      int waited = 0;
      while (!(inputs_idle() && model.pending_egress() == 0 && model.pending_free() == 0)) begin
        @(cycle_done);
        waited++;
        if (waited > limit) begin
          fail($sformatf("not quiet after %0d cycles: inputs idle %0d, egress beats pending %0d, free words pending %0d",
                         limit, inputs_idle(), model.pending_egress(), model.pending_free()));
          for (int c = 0; c < NUM_CELLS; c++)
            if (model.slices[c].pending_egress() + model.slices[c].pending_free() > 0)
              $display("  cell %0d: egress %0d free %0d", c, model.slices[c].pending_egress(), model.slices[c].pending_free());
          finish_run();
        end
      end
      wait_cycles(settle);
      model.settle();
    endtask

    static function automatic logic [11:0] make_process_id(int cell_index, int process_number);
      return {cell_index[2:0], process_number[8:0]};
    endfunction

    static function automatic command_t new_command(logic [11:0] id, int size = 0);
      command_t command;
      command.id = id;
      command.size = size;
      command.data = '0;
      command.after_channel = -1;
      command.after_count = 0;
      return command;
    endfunction

    static function automatic void send_ack(logic [11:0] id);
      command_queue[ACK].push_back(new_command(id));
    endfunction

    static function automatic void send_timeout(logic [11:0] id);
      command_queue[TIMEOUT].push_back(new_command(id));
    endfunction

    static function automatic void send_nack(logic [11:0] id, int size);
      command_queue[NACK].push_back(new_command(id, size));
    endfunction

    // Ingress rv, remainder and link are filled with noise, since the slice must ignore them.
    static function automatic logic [139:0] new_segment(logic [11:0] id, int length);
      descriptor_t descriptor;
      descriptor.address = next_address;
      descriptor.sequence_number = next_sequence;
      descriptor.offset = $urandom_range(18'h3ffff);
      descriptor.length = length[17:0];
      descriptor.user = {$urandom(), $urandom()};
      descriptor.rv = $urandom_range(3);
      descriptor.remainder = $urandom_range(1);
      descriptor.link = $urandom_range(11'h7ff);
      next_address = next_address + 32'h0001_0000;
      next_sequence = next_sequence + 1;
      return {id, descriptor};
    endfunction

    static function automatic void send_segment(logic [11:0] id, int length, int after_channel = -1, int after_count = 0);
      command_t command;
      command = new_command(id);
      command.data = new_segment(id, length);
      command.after_channel = after_channel;
      command.after_count = after_count;
      command_queue[INGRESS].push_back(command);
    endfunction

    static function automatic void send_list(logic [11:0] id, int count, int shortest = 64, int longest = 1500);
      for (int i = 0; i < count; i++) send_segment(id, $urandom_range(longest, shortest));
    endfunction

    // A nack size from each case of the rebuild rules: whole list, at or above the total,
    // on a descriptor boundary, inside a descriptor, and inside the first descriptor.
    static function automatic int pick_nack_size(logic [11:0] id);
      int total;
      int count;
      int boundary;
      int choice;
      total = model.slices[id[11:9]].list_size(id[8:0]);
      count = model.slices[id[11:9]].list_count(id[8:0]);
      if (total == 0) return $urandom_range(2000);
      choice = $urandom_range(5);
      boundary = 0;
      if (count > 1) begin
        int stop = $urandom_range(count - 1, 1);
        for (int i = 0; i < stop; i++) boundary += model.slices[id[11:9]].stored_descriptor(id[8:0], i).length;
      end
      case (choice)
        0: return 0;
        1: return total;
        2: return total + $urandom_range(500, 1);
        3: return (boundary > 0) ? boundary : total;
        4: return $urandom_range(total - 1, 1);
        default: return (total > 1) ? $urandom_range(model.slices[id[11:9]].stored_descriptor(id[8:0], 0).length, 1) : 0;
      endcase
    endfunction

    static task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hf,
                             input int w_delay = 0, input bit expect_response = 1);
      axi_request_t request;
      int index;
      int epoch;
      epoch = axi_epoch;
      index = writes_issued;
      writes_issued++;
      request.address = address;
      request.data = data;
      request.strobe = strobe;
      request.not_before = cycle;
      aw_queue.push_back(request);
      request.not_before = cycle + 2 * w_delay;
      w_queue.push_back(request);
      if (!expect_response) return;
      while (b_log.size() <= index) begin
        @(cycle_done);
        if (axi_epoch != epoch) return;
        if (cycle > request.not_before + AXI_LIMIT) begin
          fail($sformatf("no response to the write of %h", address));
          finish_run();
        end
      end
      if (b_log[index] !== 2'b00) fail($sformatf("write of %h answered %b", address, b_log[index]));
    endtask

    static task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
      axi_request_t request;
      int index;
      int epoch;
      epoch = axi_epoch;
      index = reads_issued;
      reads_issued++;
      request.address = address;
      request.data = 0;
      request.strobe = 0;
      request.not_before = cycle;
      ar_queue.push_back(request);
      data = 'x;
      while (r_log.size() <= index) begin
        @(cycle_done);
        if (axi_epoch != epoch) return;
        if (cycle > request.not_before + AXI_LIMIT) begin
          fail($sformatf("no response to the read of %h", address));
          finish_run();
        end
      end
      data = r_log[index][31:0];
      if (r_log[index][33:32] !== 2'b00) fail($sformatf("read of %h answered %b", address, r_log[index][33:32]));
    endtask

    static task automatic expect_register(logic [11:0] address, logic [31:0] expected, logic [31:0] mask = 32'hffff_ffff);
      logic [31:0] data;
      axi_read(address, data);
      if ((data & mask) !== (expected & mask))
        fail($sformatf("register %h read %h, expected %h (mask %h)", address, data, expected, mask));
    endtask

    static function automatic logic [11:0] counter_address(int cell_index, int k);
      return 12'h100 + 12'(32 * cell_index + 4 * k);
    endfunction

    static task automatic check_counters(int cell_index);
      for (int k = 0; k < NUM_COUNTERS; k++)
        expect_register(counter_address(cell_index, k), model.slices[cell_index].counter(k));
    endtask

    static task automatic check_all_counters();
      for (int c = 0; c < NUM_CELLS; c++) check_counters(c);
    endtask

    // Every reference written must have come back once, unless a reset dropped it.
    static function automatic void check_references_returned();
      int missing = 0;
      foreach (reference_state[address]) if (reference_state[address] != 2) missing++;
      if (missing > 0) fail($sformatf("%0d references never returned", missing));
    endfunction

    // PROCESS NUMBERS
    // Lists on processes whose numbers differ in one bit, in both process-table SRAMs, so that a
    // table address bit that is stuck or crossed shows as another process's list.
    static task automatic check_process_numbers();
      int numbers[$];
      numbers = '{9'h000, 9'h001, 9'h1fe, 9'h1ff};
      for (int k = 1; k < 9; k++) begin
        numbers.push_back(1 << k);
        numbers.push_back((1 << k) | 1);
        numbers.push_back(9'h1fe ^ (1 << k));
        numbers.push_back(9'h1ff ^ (1 << k));
      end
      foreach (numbers[i])
        for (int c = 0; c < NUM_CELLS; c++) send_list(make_process_id(c, numbers[i]), 1 + i % 2);
      wait_quiet();
      foreach (numbers[i])
        for (int c = 0; c < NUM_CELLS; c++) send_nack(make_process_id(c, numbers[i]), 0);
      wait_quiet();
      foreach (numbers[i])
        for (int c = 0; c < NUM_CELLS; c++) send_ack(make_process_id(c, numbers[i]));
      wait_quiet();
      check_references_returned();
    endtask

    // SPLIT, THEN APPEND
    // A split of the tail makes the remainder the tail, so that later segments link behind it. A
    // split in the middle of a list leaves the tail where it was.
    static task automatic check_split_then_append();
      for (int c = 0; c < NUM_CELLS; c++)
        for (int i = 0; i < 6; i++) send_segment(make_process_id(c, 60 + i / 3), 400);
      wait_quiet();
      for (int c = 0; c < NUM_CELLS; c++) begin
        send_nack(make_process_id(c, 60), 1000);
        send_nack(make_process_id(c, 61), 500);
      end
      wait_quiet();
      for (int c = 0; c < NUM_CELLS; c++) begin
        send_list(make_process_id(c, 60), 2);
        send_list(make_process_id(c, 61), 1);
      end
      wait_quiet();
      for (int c = 0; c < NUM_CELLS; c++) begin
        send_nack(make_process_id(c, 60), 0);
        send_nack(make_process_id(c, 61), 0);
      end
      wait_quiet();
      for (int c = 0; c < NUM_CELLS; c++) begin
        send_ack(make_process_id(c, 60));
        send_timeout(make_process_id(c, 61));
      end
      wait_quiet();
      check_references_returned();
    endtask

    // INTERLEAVED APPENDS
    // Back-to-back segments of three processes of one slice, so that an append follows older
    // appends of its process that were not the last ones issued.
    static task automatic check_interleaved_appends();
      int pattern[12] = '{0, 1, 0, 1, 2, 0, 2, 1, 1, 0, 0, 2};
      for (int c = 0; c < NUM_CELLS; c++)
        foreach (pattern[i]) send_segment(make_process_id(c, 70 + pattern[i]), $urandom_range(1500, 64));
      wait_quiet();
      for (int c = 0; c < NUM_CELLS; c++)
        for (int q = 0; q < 3; q++) send_nack(make_process_id(c, 70 + q), 0);
      wait_quiet();
      for (int c = 0; c < NUM_CELLS; c++)
        for (int q = 0; q < 3; q++) send_ack(make_process_id(c, 70 + q));
      wait_quiet();
      check_references_returned();
    endtask

    // HELD ACKS BEHIND A FULL RELEASE QUEUE
    // With both output ports stopped, every slice gets four nacks in flight, an ack on each of
    // their processes (held, in the reverse order, so that each hold entry becomes ready in
    // turn), and more timeouts than its release queue holds. Once egress runs again the held
    // acks must wait for room in the release queue, and nothing may be lost.
    static task automatic check_held_acks();
      for (int c = 0; c < NUM_CELLS; c++) begin
        for (int p = 0; p < 4; p++) send_list(make_process_id(c, 80 + p), 2);
        for (int p = 0; p < 30; p++) send_list(make_process_id(c, 100 + p), 1);
      end
      wait_quiet();
      egress_ready_percent = 0;
      free_ready_percent = 0;
      for (int c = 0; c < NUM_CELLS; c++)
        for (int p = 0; p < 4; p++) send_nack(make_process_id(c, 80 + p), 0);
      wait_cycles(40);
      for (int c = 0; c < NUM_CELLS; c++)
        for (int p = 3; p >= 0; p--) send_ack(make_process_id(c, 80 + p));
      wait_cycles(40);
      for (int p = 0; p < 30; p++)
        for (int c = 0; c < NUM_CELLS; c++) send_timeout(make_process_id(c, 100 + p));
      wait_cycles(300);
      egress_ready_percent = 100;
      wait_cycles(200);
      free_ready_percent = 100;
      wait_quiet();
      check_references_returned();
    endtask

    // HELD NACK WHILE FREE-RETURN IS STOPPED
    // Releases waiting for free-return must not stop a nack. With free-return stopped, every
    // slice gets releases that fill its release walker and queue, a number of held nacks on
    // processes being released (which stay held), and a second nack of a process whose first
    // is in flight. Once the first nack has left egress the second must follow, although the
    // hold entries below it stay occupied and free-return is still stopped.
    static task automatic check_held_nack(int front);
      for (int c = 0; c < NUM_CELLS; c++) begin
        send_list(make_process_id(c, 80), 2);
        for (int p = 0; p < front; p++) send_list(make_process_id(c, 90 + p), 1);
        for (int p = 0; p < 30; p++) send_list(make_process_id(c, 100 + p), 1);
      end
      wait_quiet();
      egress_ready_percent = 0;
      free_ready_percent = 0;
      for (int p = 0; p < 12; p++)
        for (int c = 0; c < NUM_CELLS; c++) send_timeout(make_process_id(c, 100 + p));
      wait_cycles(100);
      for (int c = 0; c < NUM_CELLS; c++)
        for (int p = 0; p < front; p++) send_ack(make_process_id(c, 90 + p));
      wait_cycles(30);
      for (int c = 0; c < NUM_CELLS; c++)
        for (int p = 0; p < front; p++) send_nack(make_process_id(c, 90 + p), 0);
      wait_cycles(30);
      for (int c = 0; c < NUM_CELLS; c++) send_nack(make_process_id(c, 80), 0);
      wait_cycles(30);
      for (int c = 0; c < NUM_CELLS; c++) send_nack(make_process_id(c, 80), 0);
      wait_cycles(30);
      for (int p = 12; p < 30; p++)
        for (int c = 0; c < NUM_CELLS; c++) send_timeout(make_process_id(c, 100 + p));
      wait_cycles(200);
      egress_ready_percent = 100;
      wait_cycles(200);
      for (int c = 0; c < NUM_CELLS; c++)
        if (model.slices[c].pending_egress_of(80) != 0)
          fail($sformatf("cell %0d: nack held behind %0d held commands did not leave while free-return was stopped", c, front));
      free_ready_percent = 100;
      wait_quiet();
      for (int c = 0; c < NUM_CELLS; c++) send_ack(make_process_id(c, 80));
      wait_quiet();
      check_references_returned();
    endtask

    // APPENDS BESIDE A FULL SCOREBOARD
    // With egress stopped, thirteen nacks of one slice fill its egress path and rebuild queue and
    // hold the lowest thirteen scoreboard entries. A segment of one new process and two of another
    // must still be stored, the last one chained, while events on empty processes keep the process
    // table's read port busy in every cycle. The counter is read in the middle of that stream.
    static task automatic check_beside_full_scoreboard();
      localparam int HOLDERS = 13;
      localparam int STREAM = 80;
      for (int c = 0; c < NUM_CELLS; c++)
        for (int p = 0; p < HOLDERS; p++) send_list(make_process_id(c, 140 + p), 1);
      wait_quiet();
      for (int c = 0; c < NUM_CELLS; c++) begin
        int segments_before;
        logic [31:0] stored;
        egress_ready_percent = 0;
        for (int p = 0; p < HOLDERS; p++) send_nack(make_process_id(c, 140 + p), 0);
        wait_cycles(60);
        segments_before = accept_count[INGRESS];
        send_segment(make_process_id(c, 170), 500);
        send_segment(make_process_id(c, 171), 600);
        send_segment(make_process_id(c, 171), 700);
        for (int i = 0; i < STREAM; i++) begin
          command_t command;
          command = new_command(make_process_id(c, 200 + i));
          command.after_channel = INGRESS;
          command.after_count = segments_before + 3;
          command_queue[ACK].push_back(command);
        end
        while (accept_count[INGRESS] < segments_before + 3) @(cycle_done);
        wait_cycles(20);
        axi_read(counter_address(c, COUNTER_APPENDS), stored);
        if (command_queue[ACK].size() == 0)
          fail($sformatf("cell %0d: the event stream ended before the appends counter was read", c));
        if (stored !== model.slices[c].counter(COUNTER_APPENDS))
          fail($sformatf("cell %0d: %0d appends stored beside %0d nacks in flight, expected %0d", c, stored, HOLDERS,
                         model.slices[c].counter(COUNTER_APPENDS)));
        egress_ready_percent = 100;
        wait_quiet();
      end
      for (int c = 0; c < NUM_CELLS; c++) begin
        send_nack(make_process_id(c, 170), 0);
        send_nack(make_process_id(c, 171), 0);
      end
      wait_quiet();
      for (int c = 0; c < NUM_CELLS; c++) begin
        for (int p = 0; p < HOLDERS; p++) send_ack(make_process_id(c, 140 + p));
        send_ack(make_process_id(c, 170));
        send_timeout(make_process_id(c, 171));
      end
      wait_quiet();
      check_references_returned();
    endtask

    // FOLLOWING APPENDS BESIDE TABLE READS
    // Segments of processes A, B and A again: the second segment of A follows the older one and
    // reads A's entry in the append engine once B's segment is written back. Events on empty
    // processes, offered from a sweep of cycles after the segments, take the process table's read
    // port in the cycles around that read. A nack of each list then shows an entry read too early
    // or for the wrong process.
    static task automatic check_follow_beside_reads(int offsets);
      for (int c = 0; c < NUM_CELLS; c++) begin
        for (int offset = 0; offset < offsets; offset++) begin
          int segments_before;
          segments_before = accept_count[INGRESS];
          send_segment(make_process_id(c, 300 + 2 * offset), 400);
          send_segment(make_process_id(c, 301 + 2 * offset), 500);
          send_segment(make_process_id(c, 300 + 2 * offset), 600);
          while (accept_count[INGRESS] < segments_before + 3) @(cycle_done);
          wait_cycles(offset);
          for (int i = 0; i < 8; i++) send_ack(make_process_id(c, 400 + i));
          wait_cycles(40);
        end
        wait_quiet();
      end
      for (int c = 0; c < NUM_CELLS; c++)
        for (int p = 300; p < 300 + 2 * offsets; p++) send_nack(make_process_id(c, p), 0);
      wait_quiet();
      for (int c = 0; c < NUM_CELLS; c++)
        for (int p = 300; p < 300 + 2 * offsets; p++) send_ack(make_process_id(c, p));
      wait_quiet();
      check_references_returned();
    endtask

    // APPEND RATE
    // Back-to-back segments of one process go into an idle slice at one per cycle.
    static task automatic check_append_rate(int segments);
      for (int c = 0; c < NUM_CELLS; c++) begin
        int taken_before;
        longint first_cycle;
        taken_before = accept_count[INGRESS];
        send_list(make_process_id(c, 50), segments);
        while (accept_count[INGRESS] == taken_before) @(cycle_done);
        first_cycle = accept_cycle[INGRESS];
        while (accept_count[INGRESS] < taken_before + segments) @(cycle_done);
        $display("cell %0d: %0d segments of one process taken in %0d cycles", c, segments, accept_cycle[INGRESS] - first_cycle + 1);
        if (accept_cycle[INGRESS] - first_cycle + 1 > segments + 2)
          fail($sformatf("cell %0d took %0d back-to-back segments in %0d cycles", c, segments, accept_cycle[INGRESS] - first_cycle + 1));
        wait_quiet();
      end
      for (int c = 0; c < NUM_CELLS; c++) send_nack(make_process_id(c, 50), 0);
      wait_quiet();
      for (int c = 0; c < NUM_CELLS; c++) send_ack(make_process_id(c, 50));
      wait_quiet();
      check_references_returned();
    endtask

    // LONG EVENT STREAM
    // Events on empty processes, one on each channel in every cycle and each channel to one
    // cell, until the counters pass bit 12.
    static task automatic check_long_stream(int events);
      for (int i = 0; i < events; i++) begin
        send_ack(make_process_id(0, 400 + i % 100));
        send_nack(make_process_id(3, 400 + i % 100), 0);
        send_timeout(make_process_id(6, 400 + i % 100));
      end
      wait_quiet(events + 2000);
      check_counters(0);
      check_counters(3);
      check_counters(6);
    endtask

    // FILL AND REFILL
    // Every slice is filled until three banks are full and the free slots stand at the ingress_full
    // mark. Four-descriptor lists keep the banks even and leave their tails in the last bank, and
    // lists of one descriptor follow, one in each bank, on the highest rows. Segments appended to
    // four-descriptor lists fill the first three banks, and one more must then go to its tail's
    // own bank. In turn each other bank is made the one with room: one-descriptor lists in it are
    // released, the bank that had room is filled, and a segment appended to a list whose tail is
    // in that bank must go there. The allocation rules place every descriptor, so a slot taken
    // twice or freed early shows on egress or free-return.
    static task automatic fill_and_refill();
      localparam int LISTS = 206;                 // four-descriptor lists
      localparam int GROUPS = 40;                 // one-descriptor lists in each bank
      localparam int ROUNDS = 10;
      localparam int RELEASED = 11;
      int room;

      // first three banks full
      for (int l = 0; l < LISTS; l++)
        for (int c = 0; c < NUM_CELLS; c++) send_list(make_process_id(c, l), NUM_BANKS, 32, 200);
      for (int g = 0; g < GROUPS; g++)
        for (int c = 0; c < NUM_CELLS; c++)
          for (int b = 0; b < NUM_BANKS; b++) send_list(make_process_id(c, single_list(b, g)), 1, 32, 200);
      for (int c = 0; c < NUM_CELLS; c++) begin
        for (int l = 0; l < ROUNDS; l++) send_list(make_process_id(c, l), NUM_BANKS - 1, 32, 200);
        send_list(make_process_id(c, ROUNDS), 1, 32, 200);
      end
      wait_quiet(2 * NUM_CELLS * NUM_SLOTS);
      for (int c = 0; c < NUM_CELLS; c++) begin
        expect_register(counter_address(c, COUNTER_FREE_SLOTS), 9);
        for (int l = 0; l <= ROUNDS; l++) send_nack(make_process_id(c, l), 0);
      end
      wait_quiet();

      // each other bank in turn
      for (int open_bank = 0; open_bank < NUM_BANKS; open_bank++) begin
        int full_bank = (open_bank + NUM_BANKS - 1) % NUM_BANKS;
        int feeding_bank = (open_bank + NUM_BANKS - 2) % NUM_BANKS;
        for (int c = 0; c < NUM_CELLS; c++)
          for (int g = 0; g < RELEASED; g++) send_ack(make_process_id(c, single_list(open_bank, g)));
        wait_quiet();
        for (int c = 0; c < NUM_CELLS; c++) begin
          room = model.slices[c].bank_free_slots(full_bank);
          if (room < 0) fail($sformatf("cell %0d: placement stopped, so the bank filling is unknown", c));
          for (int g = 0; g < room; g++) send_list(make_process_id(c, single_list(feeding_bank, RELEASED + g)), 1);
          send_list(make_process_id(c, single_list(open_bank, 2 * RELEASED + open_bank)), 1);
        end
        wait_quiet();
        for (int c = 0; c < NUM_CELLS; c++) begin
          for (int g = 0; g < RELEASED; g++) send_nack(make_process_id(c, single_list(feeding_bank, RELEASED + g)), 0);
          send_nack(make_process_id(c, single_list(open_bank, 2 * RELEASED + open_bank)), 0);
        end
        wait_quiet();
      end

      for (int p = 0; p < NUM_PROCESSES; p++)
        for (int c = 0; c < NUM_CELLS; c++)
          if (model.slices[c].is_valid(p)) send_ack(make_process_id(c, p));
      wait_quiet(2 * NUM_CELLS * NUM_SLOTS);
      check_references_returned();
      for (int c = 0; c < NUM_CELLS; c++) check_counters(c);
    endtask

    static function automatic int single_list(int bank, int index);
      return 256 + NUM_BANKS * index + bank;
    endfunction

  endclass

  // REPORTING
  function automatic void fail(string message);
    failures++;
    $display("ERROR %0t ns cycle %0d [%s]: %s", $realtime, cycle, test_name, message);
  endfunction

  task automatic finish_run();
    int errors;
    errors = failures + model.error_count();
    $display("%0d descriptor placements checked", model.placements_checked());
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  initial begin
    #(WATCHDOG_NS);
    fail("watchdog expired");
    finish_run();
  end

  // CLOCKS
  initial begin
    real period_ns;
    period_ns = 10.0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 10.0;
    ref_clk = 0;
    forever #(period_ns / 2.0) ref_clk = ~ref_clk;
  end

  // Every edge of the forwarded axi_clk stands for a clk_core rising edge.
  always @(posedge axi_clk or negedge axi_clk) begin
    cycle++;
    last_core_edge_time = $realtime;
    clock_running = 1;
    -> core_edge;
  end

  // OUTPUT CHECKS WHILE THE CLOCK IS STOPPED
  function automatic bit handshake_outputs_low();
    return event_ack_ready === 1'b0 && event_nack_ready === 1'b0 && event_timeout_ready === 1'b0 &&
           ingress_ready === 1'b0 && egress_valid === 1'b0 && free_valid === 1'b0 &&
           s_axi_awready === 1'b0 && s_axi_wready === 1'b0 && s_axi_arready === 1'b0 &&
           s_axi_bvalid === 1'b0 && s_axi_rvalid === 1'b0;
  endfunction

  function automatic bit datapath_closed();
    return event_ack_ready === 1'b0 && event_nack_ready === 1'b0 && event_timeout_ready === 1'b0 &&
           ingress_ready === 1'b0 && egress_valid === 1'b0 && free_valid === 1'b0;
  endfunction

  function automatic string handshake_text();
    return $sformatf("ready ack %b nack %b timeout %b ingress %b, valid egress %b free %b, axi awready %b wready %b arready %b bvalid %b rvalid %b",
                     event_ack_ready, event_nack_ready, event_timeout_ready, ingress_ready, egress_valid, free_valid,
                     s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid);
  endfunction

  // The PLL gives no edges while in reset, so a stopped clock means that every domain behind the
  // ports is in reset and every ready and valid must already be low.
  initial begin
    #2;
    forever begin
      #2;
      if ($realtime - last_core_edge_time > CLOCK_STOP_NS) begin
        if (clock_running) begin
          clock_running = 0;
          clock_stops++;
          model.reset_all();
          reference_state.delete();
          resample_outputs();
          b_waiting = 0;
          r_waiting = 0;
          if (relock_guarded) begin
            fail("relock started while a read response was still waiting");
            finish_run();
          end
        end
        if (!handshake_outputs_low()) fail({"clock stopped with a port out of reset: ", handshake_text()});
      end
    end
  end

  // SAMPLING
  function automatic void resample_outputs();
    ready_sampled[ACK] = event_ack_ready;
    ready_sampled[TIMEOUT] = event_timeout_ready;
    ready_sampled[NACK] = event_nack_ready;
    ready_sampled[INGRESS] = ingress_ready;
    egress_valid_sampled = egress_valid;
    egress_data_sampled = egress_data;
    egress_last_sampled = egress_last;
    free_valid_sampled = free_valid;
    free_data_sampled = free_data;
    awready_sampled = s_axi_awready;
    wready_sampled = s_axi_wready;
    arready_sampled = s_axi_arready;
    bvalid_sampled = s_axi_bvalid;
    bresp_sampled = s_axi_bresp;
    rvalid_sampled = s_axi_rvalid;
    rdata_sampled = s_axi_rdata;
    rresp_sampled = s_axi_rresp;
    skip_stability = 1;
  endfunction

  function automatic void sample_outputs();
    logic [139:0] held_egress_data;
    logic         held_egress_last;
    logic [63:0]  held_free_data;
    bit egress_held;
    bit free_held;
    egress_held = egress_valid_sampled === 1'b1 && egress_ready !== 1'b1 && !skip_stability;
    free_held = free_valid_sampled === 1'b1 && free_ready !== 1'b1 && !skip_stability;
    held_egress_data = egress_data_sampled;
    held_egress_last = egress_last_sampled;
    held_free_data = free_data_sampled;
    resample_outputs();
    skip_stability = 0;

    if ($isunknown({event_ack_ready, event_nack_ready, event_timeout_ready, ingress_ready, egress_valid, free_valid}))
      fail({"unknown handshake output: ", handshake_text()});
    if (egress_valid === 1'b1 && $isunknown({egress_data, egress_last})) fail("unknown egress data while valid");
    if (free_valid === 1'b1 && $isunknown(free_data)) fail("unknown free-return data while valid");
    if (free_valid === 1'b1 && !$isunknown(free_data[59:48])) void'(model.check_free_offer(free_data));
    // a reset of the datapath may take back an offer, and then closes every port at once
    if (egress_held && !datapath_closed() &&
        (egress_valid !== 1'b1 || egress_data !== held_egress_data || egress_last !== held_egress_last))
      fail("egress valid or data changed before the transfer");
    if (free_held && !datapath_closed() && (free_valid !== 1'b1 || free_data !== held_free_data))
      fail("free-return valid or data changed before the transfer");
  endfunction

  // TRANSFERS AT THE EDGE JUST PASSED
  function automatic void account_transfers();
    for (int channel = 0; channel < 4; channel++) begin
      if (channel_valid[channel] && ready_sampled[channel] === 1'b1) begin
        command_t command;
        command = current_command[channel];
        case (channel)
          ACK: model.ack(command.id);
          TIMEOUT: model.timeout(command.id);
          NACK: model.nack(command.id, command.size);
          default: begin
            model.append_data(command.data);
            if (reference_state.exists(command.data[127:96])) fail($sformatf("bench reused address %h", command.data[127:96]));
            reference_state[command.data[127:96]] = 1;
          end
        endcase
        accept_cycle[channel] = cycle;
        accept_count[channel]++;
        channel_valid[channel] = 0;
      end
    end

    if (egress_window_open) egress_window_cycles++;
    if (free_window_open) free_window_cycles++;

    if (egress_valid_sampled === 1'b1 && egress_ready === 1'b1 && !$isunknown(egress_data_sampled[139:137])) begin
      void'(model.check_egress(egress_data_sampled, egress_last_sampled));
      egress_beats++;
      if (egress_window_open) egress_window_beats++;
    end
    if (free_valid_sampled === 1'b1 && free_ready === 1'b1 && !$isunknown(free_data_sampled[59:57])) begin
      logic [31:0] address;
      address = free_data_sampled[31:0];
      void'(model.check_free(free_data_sampled));
      free_words++;
      if (free_window_open) free_window_words++;
      if (!reference_state.exists(address)) fail($sformatf("reference %h returned but not held", address));
      else if (reference_state[address] != 1) fail($sformatf("reference %h returned twice", address));
      else reference_state[address] = 2;
    end

    if (axi_clk === 1'b1) account_axi();
  endfunction

  function automatic void account_axi();
    if (s_axi_awvalid && awready_sampled === 1'b1) begin
      void'(aw_queue.pop_front());
      aw_accept_count++;
    end
    if (s_axi_wvalid && wready_sampled === 1'b1) void'(w_queue.pop_front());
    if (s_axi_arvalid && arready_sampled === 1'b1) void'(ar_queue.pop_front());
    if (b_waiting && (bvalid_sampled !== 1'b1 || bresp_sampled !== b_waiting_response))
      fail("write response changed before it was taken");
    if (r_waiting && (rvalid_sampled !== 1'b1 || {rresp_sampled, rdata_sampled} !== r_waiting_response))
      fail("read response changed before it was taken");
    if (bvalid_sampled === 1'b1 && s_axi_bready) begin
      if (b_log.size() >= writes_issued) fail("write response with no write outstanding");
      else b_log.push_back(bresp_sampled);
    end
    if (rvalid_sampled === 1'b1 && s_axi_rready) begin
      if (r_log.size() >= reads_issued) fail("read response with no read outstanding");
      else r_log.push_back({rresp_sampled, rdata_sampled});
    end
    b_waiting = bvalid_sampled === 1'b1 && !s_axi_bready;
    r_waiting = rvalid_sampled === 1'b1 && !s_axi_rready;
    b_waiting_response = bresp_sampled;
    r_waiting_response = {rresp_sampled, rdata_sampled};
  endfunction

  // FIGURE WINDOWS
  function automatic int cells_with_egress();
    int busy = 0;
    for (int c = 0; c < NUM_CELLS; c++) if (model.slices[c].pending_egress() > 0) busy++;
    return busy;
  endfunction

  function automatic int cells_with_free();
    int busy = 0;
    for (int c = 0; c < NUM_CELLS; c++) if (model.slices[c].pending_free() > 0) busy++;
    return busy;
  endfunction

  // A window opens at the first transfer after it is enabled and closes for good once fewer than
  // two slices have outputs left to give, so pipeline fill and the single-slice tail stay out.
  function automatic void update_windows();
    if (egress_window_enabled && !egress_window_done) begin
      if (!egress_window_started && egress_window_beats == 0 && egress_valid === 1'b1 && cells_with_egress() >= 2)
        egress_window_started = 1;
      if (egress_window_started && cells_with_egress() < 2) begin
        egress_window_done = 1;
        egress_window_started = 0;
      end
      egress_window_open = egress_window_started;
    end else begin
      egress_window_open = 0;
    end
    if (free_window_enabled && !free_window_done) begin
      if (!free_window_started && free_window_words == 0 && free_valid === 1'b1 && cells_with_free() >= 2)
        free_window_started = 1;
      if (free_window_started && cells_with_free() < 2) begin
        free_window_done = 1;
        free_window_started = 0;
      end
      free_window_open = free_window_started;
    end else begin
      free_window_open = 0;
    end
  endfunction

  // DRIVING
  function automatic void drive_inputs();
    for (int channel = 0; channel < 4; channel++) begin
      if (!channel_valid[channel] && !channel_hold[channel] && command_queue[channel].size() > 0 &&
          (command_queue[channel][0].after_channel < 0 ||
           accept_count[command_queue[channel][0].after_channel] >= command_queue[channel][0].after_count)) begin
        current_command[channel] = command_queue[channel].pop_front();
        if (channel == NACK && current_command[channel].size < 0)
          current_command[channel].size = steps::pick_nack_size(current_command[channel].id);
        channel_valid[channel] = 1;
      end
    end
    event_ack_valid = channel_valid[ACK];
    event_ack_id = current_command[ACK].id;
    event_timeout_valid = channel_valid[TIMEOUT];
    event_timeout_id = current_command[TIMEOUT].id;
    event_nack_valid = channel_valid[NACK];
    event_nack_id = current_command[NACK].id;
    event_nack_size = current_command[NACK].size[17:0];
    ingress_valid = channel_valid[INGRESS];
    ingress_data = current_command[INGRESS].data;

    egress_ready = ($urandom_range(99) < egress_ready_percent);
    free_ready = ($urandom_range(99) < free_ready_percent);

    if (axi_clk === (axi_drive_on_falling ? 1'b0 : 1'b1)) drive_axi();
  endfunction

  function automatic void drive_axi();
    s_axi_awvalid = aw_queue.size() > 0 && aw_queue[0].not_before <= cycle;
    if (aw_queue.size() > 0) s_axi_awaddr = aw_queue[0].address;
    s_axi_wvalid = w_queue.size() > 0 && w_queue[0].not_before <= cycle;
    if (w_queue.size() > 0) begin
      s_axi_wdata = w_queue[0].data;
      s_axi_wstrb = w_queue[0].strobe;
    end
    s_axi_arvalid = ar_queue.size() > 0 && ar_queue[0].not_before <= cycle;
    if (ar_queue.size() > 0) s_axi_araddr = ar_queue[0].address;
    s_axi_bready = !axi_bready_hold;
    s_axi_rready = !axi_rready_hold;
  endfunction

  // CYCLE LOOP
  initial begin
    forever begin
      @(core_edge);
      #(DRIVE_DELAY);
      account_transfers();
      sample_outputs();
      update_windows();
      drive_inputs();
      -> cycle_done;
    end
  end

  // WAITING
  task automatic wait_for_readys(real limit_ns);
    realtime start;
    start = $realtime;
    while (!(event_ack_ready === 1'b1 && event_nack_ready === 1'b1 && event_timeout_ready === 1'b1 && ingress_ready === 1'b1)) begin
      #1;
      if ($realtime - start > limit_ns) begin
        fail($sformatf("north readys still low %0.1f ns after the reset: %s", limit_ns, handshake_text()));
        finish_run();
      end
    end
  endtask

  // COMMANDS
  // Without retract a command already offered stays valid until it is taken.
  function automatic void drop_commands(bit retract);
    for (int channel = 0; channel < 4; channel++) begin
      command_queue[channel].delete();
      if (retract) channel_valid[channel] = 0;
    end
  endfunction

  // AXI MASTER
  // Drops the requests of an access cut off by axi_rst_n, as the master resets with the slave.
  function automatic void axi_master_reset();
    aw_queue.delete();
    w_queue.delete();
    ar_queue.delete();
    while (b_log.size() < writes_issued) b_log.push_back(2'bxx);
    while (r_log.size() < reads_issued) r_log.push_back('x);
    s_axi_awvalid = 0;
    s_axi_wvalid = 0;
    s_axi_arvalid = 0;
    b_waiting = 0;
    r_waiting = 0;
    axi_epoch++;
  endfunction

  // POWER-UP
  function automatic void drive_idle();
    event_ack_valid = 0;
    event_ack_id = 0;
    event_nack_valid = 0;
    event_nack_id = 0;
    event_nack_size = 0;
    event_timeout_valid = 0;
    event_timeout_id = 0;
    ingress_valid = 0;
    ingress_data = 0;
    egress_ready = 1;
    free_ready = 1;
    s_axi_awaddr = 0;
    s_axi_awvalid = 0;
    s_axi_wdata = 0;
    s_axi_wstrb = 0;
    s_axi_wvalid = 0;
    s_axi_bready = 1;
    s_axi_araddr = 0;
    s_axi_arvalid = 0;
    s_axi_rready = 1;
    scan_clk = 0;
    scan_mode = 0;
    scan_en = 0;
    scan_in = 0;
  endfunction

  // Checks the forced-low outputs with no clock at all, then waits for the ports to open. The
  // ports cannot open before the PLL has locked, at least LOCK_NS after the reset ends.
  task automatic power_up();
    rst_n = 0;
    axi_rst_n = 0;
    drive_idle();
    #1;
    if (!handshake_outputs_low()) fail({"outputs not forced low by rst_n before any clock edge: ", handshake_text()});
    #99;
    if (!handshake_outputs_low()) fail({"outputs not low while rst_n is low: ", handshake_text()});
    rst_n = 1;
    axi_rst_n = 1;
    release_time = $realtime;
    wait_for_readys(5000.0);
    if ($realtime - release_time < LOCK_NS)
      fail($sformatf("ports opened %0.1f ns after rst_n, before the PLL can lock", $realtime - release_time));
    @(cycle_done);
    steps::expect_register(ADDRESS_STATUS, 32'h0000_0001, 32'h0000_0007);
  endtask

  // WORKLOAD
  function automatic void open_windows(bit egress, bit free_return);
    egress_window_enabled = egress;
    egress_window_started = 0;
    egress_window_done = 0;
    egress_window_cycles = 0;
    egress_window_beats = 0;
    free_window_enabled = free_return;
    free_window_started = 0;
    free_window_done = 0;
    free_window_cycles = 0;
    free_window_words = 0;
  endfunction

  function automatic void send_nack_rounds(int rounds);
    for (int round = 0; round < rounds; round++)
      for (int c = 0; c < NUM_CELLS; c++) steps::send_nack(steps::make_process_id(c, (round * 5 + c) % 16), -1);
  endfunction

  task automatic run_workload();
    int processes_per_cell;
    longint alone_beats;
    longint alone_cycles;
    processes_per_cell = 24;

    // fill every slice
    for (int p = 0; p < processes_per_cell; p++)
      for (int c = 0; c < NUM_CELLS; c++)
        steps::send_list(steps::make_process_id(c, p), $urandom_range(12, 4));
    steps::wait_quiet();

    // nacks alone, for comparison with the mixed load below
    open_windows(1, 0);
    send_nack_rounds(20);
    steps::wait_quiet(12000);
    alone_beats = egress_window_beats;
    alone_cycles = egress_window_cycles;
    $display("egress with nacks alone: %0d beats in %0d cycles", alone_beats, alone_cycles);
    if (alone_cycles < 200) fail($sformatf("egress window with nacks alone only %0d cycles", alone_cycles));
    if (alone_beats < alone_cycles) fail("egress does not sustain one descriptor per cycle with nacks alone");

    // sustained nacks on processes 0 to 15 while 16 to 23 are released and refilled
    open_windows(1, 1);
    send_nack_rounds(40);
    for (int p = 16; p < processes_per_cell; p++)
      for (int c = 0; c < NUM_CELLS; c++) begin
        if ((p + c) % 2 == 0) steps::send_ack(steps::make_process_id(c, p));
        else steps::send_timeout(steps::make_process_id(c, p));
      end
    for (int p = 16; p < processes_per_cell; p++)
      for (int c = 0; c < NUM_CELLS; c++)
        steps::send_list(steps::make_process_id(c, p), $urandom_range(10, 4));
    steps::wait_quiet(12000);

    // release everything
    egress_window_enabled = 0;
    free_window_enabled = 0;
    for (int p = 0; p < processes_per_cell; p++)
      for (int c = 0; c < NUM_CELLS; c++) steps::send_ack(steps::make_process_id(c, p));
    steps::wait_quiet(12000);
    steps::check_references_returned();
    steps::check_all_counters();

    if (egress_window_cycles < 200) fail($sformatf("egress window only %0d cycles", egress_window_cycles));
    if (free_window_cycles < 200) fail($sformatf("free-return window only %0d cycles", free_window_cycles));
    $display("mixed load: egress %0d beats in %0d cycles, free-return %0d words in %0d cycles",
             egress_window_beats, egress_window_cycles, free_window_words, free_window_cycles);
    $display("FIGURE egress_per_cycle %0.3f", real'(egress_window_beats) / real'(egress_window_cycles > 0 ? egress_window_cycles : 1));
    $display("FIGURE free_per_cycle %0.3f", real'(free_window_words) / real'(free_window_cycles > 0 ? free_window_cycles : 1));
    if (egress_window_beats < egress_window_cycles) fail("egress does not sustain one descriptor per cycle");
    if (free_window_words < free_window_cycles) fail("free-return does not sustain one word per cycle");
  endtask

  // NACK LATENCY
  task automatic measure_nack(logic [11:0] id, int size, output int latency);
    longint accepted;
    steps::send_nack(id, size);
    while (accept_count[NACK] == 0 || command_queue[NACK].size() > 0 || channel_valid[NACK]) @(cycle_done);
    accepted = accept_cycle[NACK];
    latency = -1;
    while (latency < 0) begin
      if (egress_valid === 1'b1) latency = int'(cycle - accepted);
      else if (cycle - accepted > 100) latency = 100;
      else @(cycle_done);
    end
  endtask

  task automatic run_latency();
    int worst;
    int latency;
    worst = 0;
    for (int c = 0; c < NUM_CELLS; c++) begin
      steps::send_list(steps::make_process_id(c, 3 + c), 3);
      steps::send_list(steps::make_process_id(c, 100 + c), 1);
    end
    steps::wait_quiet();
    for (int c = 0; c < NUM_CELLS; c++) begin
      int sizes[3];
      sizes[0] = 0;
      sizes[1] = steps::pick_nack_size(steps::make_process_id(c, 3 + c));
      sizes[2] = 1;
      for (int i = 0; i < 3; i++) begin
        logic [11:0] id;
        id = (i == 2) ? steps::make_process_id(c, 100 + c) : steps::make_process_id(c, 3 + c);
        accept_count[NACK] = 0;
        measure_nack(id, sizes[i], latency);
        $display("nack of %h size %0d: %0d cycles", id, sizes[i], latency);
        if (latency > worst) worst = latency;
        steps::wait_quiet();
      end
    end
    for (int c = 0; c < NUM_CELLS; c++) begin
      steps::send_ack(steps::make_process_id(c, 3 + c));
      steps::send_timeout(steps::make_process_id(c, 100 + c));
    end
    steps::wait_quiet();
    steps::check_references_returned();
    steps::check_counters(0);
    steps::check_counters(7);
    steps::check_append_rate(40);
    $display("FIGURE nack_latency_cycles %0d", worst);
    if (worst > LATENCY_BOUND) fail($sformatf("nack latency %0d cycles, bound %0d", worst, LATENCY_BOUND));
  endtask

  // EVENT BURST
  task automatic run_burst();
    int window;
    int accepted_before;
    int accepted_after;
    longint start_cycle;
    longint end_cycle;
    window = 400;

    // one-descriptor lists, so outputs stay below one per cycle per port
    for (int c = 0; c < NUM_CELLS; c++)
      for (int p = 0; p < 32; p++) steps::send_list(steps::make_process_id(c, p), 1, 64, 256);
    steps::wait_quiet();

    for (int i = 0; i < window + 40; i++) begin
      int process_number = 200 + (i % 100);
      steps::send_ack(steps::make_process_id(i % 8, (i % 4 == 0) ? (i / 32) % 32 : process_number));
      steps::send_timeout(steps::make_process_id((i + 3) % 8, (i % 4 == 2) ? 16 + (i / 32) % 16 : process_number + 100));
      steps::send_nack(steps::make_process_id((i + 6) % 8, (i % 2 == 0) ? (i / 16) % 16 : process_number), 0);
    end

    // measure over cycles in which all three channels offer an event
    while (!(channel_valid[ACK] && channel_valid[TIMEOUT] && channel_valid[NACK])) @(cycle_done);
    steps::wait_cycles(20);
    accepted_before = accept_count[ACK] + accept_count[TIMEOUT] + accept_count[NACK];
    start_cycle = cycle;
    for (int i = 0; i < window; i++) begin
      @(cycle_done);
      if (!(channel_valid[ACK] || command_queue[ACK].size() > 0) ||
          !(channel_valid[TIMEOUT] || command_queue[TIMEOUT].size() > 0) ||
          !(channel_valid[NACK] || command_queue[NACK].size() > 0)) begin
        fail("burst ran out of events inside the window");
        break;
      end
    end
    accepted_after = accept_count[ACK] + accept_count[TIMEOUT] + accept_count[NACK];
    end_cycle = cycle;
    steps::wait_quiet();
    steps::check_all_counters();
    for (int c = 0; c < NUM_CELLS; c++)
      for (int p = 0; p < 32; p++) steps::send_ack(steps::make_process_id(c, p));
    steps::wait_quiet();
    steps::check_references_returned();
    $display("burst: %0d events in %0d cycles", accepted_after - accepted_before, end_cycle - start_cycle);
    $display("FIGURE events_per_cycle %0.3f", real'(accepted_after - accepted_before) / real'(end_cycle - start_cycle));
    steps::check_long_stream(4200);
  endtask

  // ORDER OF ACK AND NEW SEGMENT
  // The segment is offered in the cycle after the ack is taken.
  task automatic ack_then_segment(logic [11:0] id, output longint ack_at, output longint segment_at);
    int acks_before;
    int segments_before;
    acks_before = accept_count[ACK] + command_queue[ACK].size() + channel_valid[ACK];
    segments_before = accept_count[INGRESS] + command_queue[INGRESS].size() + channel_valid[INGRESS];
    steps::send_ack(id);
    steps::send_segment(id, 700, ACK, acks_before + 1);
    while (accept_count[INGRESS] <= segments_before) @(cycle_done);
    ack_at = accept_cycle[ACK];
    segment_at = accept_cycle[INGRESS];
  endtask

  task automatic run_order();
    logic [11:0] target;
    longint ack_at;
    longint segment_at;

    // idle slice: ack at t, new segment at t + 1
    target = steps::make_process_id(2, 7);
    steps::send_list(target, 3);
    steps::wait_quiet();
    ack_then_segment(target, ack_at, segment_at);
    $display("idle slice: ack accepted at %0d, segment at %0d", ack_at, segment_at);
    if (segment_at != ack_at + 1) fail("segment not accepted one cycle after the ack");
    steps::wait_quiet();
    steps::send_nack(target, 0);
    steps::wait_quiet();
    steps::send_ack(target);
    steps::wait_quiet();

    // same cycle: the ack goes first
    steps::send_list(target, 2);
    steps::wait_quiet();
    channel_hold[ACK] = 1;
    channel_hold[INGRESS] = 1;
    steps::send_ack(target);
    steps::send_segment(target, 300);
    @(cycle_done);
    channel_hold[ACK] = 0;
    channel_hold[INGRESS] = 0;
    steps::wait_quiet();
    if (accept_cycle[ACK] != accept_cycle[INGRESS]) fail("ack and segment not accepted in the same cycle");
    steps::send_nack(target, 0);
    steps::send_timeout(target);
    steps::wait_quiet();

    // full command queue: egress blocked behind a long walk, nacks queued until the port stalls
    steps::send_list(steps::make_process_id(2, 1), 30, 100, 400);
    for (int q = 0; q < 40; q++) steps::send_list(steps::make_process_id(2, 40 + q), 2);
    steps::send_list(target, 3);
    steps::wait_quiet();
    egress_ready_percent = 0;
    steps::send_nack(steps::make_process_id(2, 1), 0);
    for (int q = 0; q < 40; q++) steps::send_nack(steps::make_process_id(2, 40 + q), 0);
    begin
      int stalled;
      stalled = 0;
      while (stalled < 20 && (channel_valid[NACK] || command_queue[NACK].size() > 0)) begin
        @(cycle_done);
        stalled = (channel_valid[NACK] && ready_sampled[NACK] !== 1'b1) ? stalled + 1 : 0;
      end
      if (stalled < 20) fail("the slice took 41 nacks with egress blocked, so its queue never filled");
      else $display("queue full: %0d nacks taken, %0d waiting", accept_count[NACK], command_queue[NACK].size() + 1);
    end
    fork
      ack_then_segment(target, ack_at, segment_at);
      begin
        steps::wait_cycles(200);
        egress_ready_percent = 100;
      end
    join
    $display("full queue: ack accepted at %0d, segment at %0d", ack_at, segment_at);
    if (segment_at <= ack_at) fail("segment accepted before the ack");
    egress_ready_percent = 100;
    steps::wait_quiet();
    steps::send_nack(target, 0);
    steps::wait_quiet();

    // the same with random backpressure and several processes
    egress_ready_percent = 60;
    free_ready_percent = 70;
    for (int q = 0; q < 8; q++) begin
      logic [11:0] id;
      id = steps::make_process_id(q, 20 + q);
      steps::send_list(id, 4);
    end
    steps::wait_quiet();
    for (int q = 0; q < 8; q++) begin
      logic [11:0] id;
      id = steps::make_process_id(q, 20 + q);
      steps::send_nack(id, 0);
      ack_then_segment(id, ack_at, segment_at);
      steps::send_nack(id, 0);
    end
    steps::wait_quiet();
    egress_ready_percent = 100;
    free_ready_percent = 100;

    for (int q = 0; q < 8; q++) steps::send_ack(steps::make_process_id(q, 20 + q));
    steps::send_ack(target);
    steps::send_ack(steps::make_process_id(2, 1));
    for (int q = 0; q < 40; q++) steps::send_timeout(steps::make_process_id(2, 40 + q));
    steps::wait_quiet();
    steps::check_references_returned();
    steps::check_all_counters();

    steps::check_split_then_append();
    steps::check_interleaved_appends();
    steps::check_follow_beside_reads(6);
    steps::check_beside_full_scoreboard();
    steps::check_held_acks();
    for (int front = 0; front < 4; front++) steps::check_held_nack(front);
    steps::check_all_counters();
  endtask

  // RESETS
  // Builds lists in every slice and leaves rebuilds and releases in flight behind slow output ports.
  task automatic start_traffic(int base);
    for (int c = 0; c < NUM_CELLS; c++)
      for (int p = 0; p < 6; p++) steps::send_list(steps::make_process_id(c, base + p), $urandom_range(8, 3));
    steps::wait_quiet();
    egress_ready_percent = 30;
    free_ready_percent = 30;
    for (int c = 0; c < NUM_CELLS; c++) begin
      steps::send_nack(steps::make_process_id(c, base), 0);
      steps::send_nack(steps::make_process_id(c, base + 1), steps::pick_nack_size(steps::make_process_id(c, base + 1)));
      steps::send_ack(steps::make_process_id(c, base + 2));
      steps::send_timeout(steps::make_process_id(c, base + 3));
    end
    steps::wait_cycles(30);
  endtask

  // After a reset that cleared the slices: an ack, a nack and an append on processes that held
  // lists are offered before the ports open, so they are taken in the first cycle.
  function automatic void first_commands_after_reset(int base);
    for (int c = 0; c < NUM_CELLS; c += 3) begin
      steps::send_ack(steps::make_process_id(c, base + 4));
      steps::send_nack(steps::make_process_id(c, base + 5), 0);
      steps::send_segment(steps::make_process_id(c, base + 2), 500);
    end
  endfunction

  // Waits for the point at which the north readys are high again. The first commands must be
  // offered by then, so they are taken on the first edge after the reset.
  task automatic wait_ports_open(int limit = 5000);
    int waited;
    waited = 0;
    while (!(ready_sampled[ACK] === 1'b1 && ready_sampled[NACK] === 1'b1 && ready_sampled[TIMEOUT] === 1'b1 &&
             ready_sampled[INGRESS] === 1'b1)) begin
      @(cycle_done);
      waited++;
      if (waited > limit) begin
        fail("ports did not open after the reset");
        finish_run();
      end
    end
    if (!(channel_valid[ACK] && channel_valid[NACK] && channel_valid[INGRESS]))
      fail("first commands were not offered when the ports opened");
  endtask

  // Stale entries would show up here as old descriptors, freed slots or wrong counters.
  task automatic check_after_reset(int base);
    steps::wait_quiet();
    for (int c = 0; c < NUM_CELLS; c += 3) begin
      steps::send_list(steps::make_process_id(c, base + 6), 5);
      steps::send_nack(steps::make_process_id(c, base + 2), 0);
      steps::send_ack(steps::make_process_id(c, base + 4));
      steps::send_nack(steps::make_process_id(c, base + 6), 0);
      steps::send_timeout(steps::make_process_id(c, base + 5));
    end
    steps::wait_quiet();
    steps::check_counters(0);
    steps::check_counters(3);
    for (int c = 0; c < NUM_CELLS; c += 3) begin
      steps::send_ack(steps::make_process_id(c, base + 2));
      steps::send_ack(steps::make_process_id(c, base + 6));
    end
    steps::wait_quiet();
    steps::check_references_returned();
  endtask

  function automatic void forget_traffic();
    model.reset_all();
    reference_state.delete();
    egress_ready_percent = 100;
    free_ready_percent = 100;
  endfunction

  task automatic reset_by_rst_n(int base);
    steps::axi_write(ADDRESS_PLL_CONFIG, 32'h0000_0113);
    start_traffic(base);
    @(cycle_done);
    rst_n = 0;
    #0.05;
    if (!handshake_outputs_low()) fail({"rst_n did not force the outputs low at once: ", handshake_text()});
    forget_traffic();
    drop_commands(1);
    axi_master_reset();
    resample_outputs();
    #200;
    if (!handshake_outputs_low()) fail({"outputs not low while rst_n is low: ", handshake_text()});
    first_commands_after_reset(base);
    fork
      steps::expect_register(ADDRESS_ID, ID_VALUE);
      begin
        rst_n = 1;
        release_time = $realtime;
        wait_ports_open();
        if ($realtime - release_time < LOCK_NS)
          fail($sformatf("ports opened %0.1f ns after rst_n, before the PLL can lock", $realtime - release_time));
      end
    join
    check_after_reset(base);
    steps::expect_register(ADDRESS_PLL_CONFIG, PLL_CONFIG_RESET);
  endtask

  function automatic bit axi_outputs_low();
    return s_axi_awready === 1'b0 && s_axi_wready === 1'b0 && s_axi_arready === 1'b0 &&
           s_axi_bvalid === 1'b0 && s_axi_rvalid === 1'b0;
  endfunction

  task automatic reset_by_axi_rst_n(int base);
    logic [31:0] data;
    steps::axi_write(ADDRESS_PLL_CONFIG, 32'h0000_0113);
    start_traffic(base);

    // a write whose response waits and a read just offered are dropped without a response
    axi_bready_hold = 1;
    steps::axi_write(ADDRESS_PLL_CONFIG, 32'h0000_0112, 4'hf, 0, 0);
    while (bvalid_sampled !== 1'b1) @(cycle_done);
    fork
      steps::axi_read(ADDRESS_ID, data);
    join_none
    @(cycle_done);
    axi_rst_n = 0;
    #0.05;
    if (!axi_outputs_low()) fail({"axi_rst_n did not force the AXI outputs low at once: ", handshake_text()});
    axi_master_reset();
    axi_bready_hold = 0;
    resample_outputs();
    repeat (20) begin
      @(cycle_done);
      if (!axi_outputs_low()) fail({"AXI outputs not low while axi_rst_n is low: ", handshake_text()});
    end

    // a read offered before the release is taken in the first cycle after it
    fork
      steps::expect_register(ADDRESS_ID, ID_VALUE);
      begin
        @(cycle_done);
        axi_rst_n = 1;
      end
    join

    // the datapath went on, so the model is not reset
    egress_ready_percent = 100;
    free_ready_percent = 100;
    steps::wait_quiet();
    steps::expect_register(ADDRESS_PLL_CONFIG, 32'h0000_0112);
    steps::axi_write(ADDRESS_PLL_CONFIG, PLL_CONFIG_RESET);
    steps::expect_register(ADDRESS_PLL_CONFIG, PLL_CONFIG_RESET);
    steps::check_all_counters();
    for (int c = 0; c < NUM_CELLS; c++)
      for (int p = 0; p < 6; p++) steps::send_ack(steps::make_process_id(c, base + p));
    steps::wait_quiet();
    steps::check_references_returned();
  endtask

  // Finds a soft reset at the ports: every north ready and both south valids low together.
  task automatic wait_datapath_closed(output longint closed_at, input int limit);
    closed_at = -1;
    for (int i = 0; i < limit && closed_at < 0; i++) begin
      @(cycle_done);
      if (datapath_closed()) closed_at = cycle;
    end
  endtask

  task automatic count_closed_cycles(output int closed_cycles);
    closed_cycles = 1;
    while (datapath_closed() && closed_cycles < 1000) begin
      @(cycle_done);
      if (datapath_closed()) closed_cycles++;
    end
  endtask

  task automatic reset_by_soft_reset(int base);
    longint closed_at;
    int closed_cycles;
    logic [31:0] status;
    logic [31:0] counter_value;
    logic [31:0] identifier;
    start_traffic(base);
    drop_commands(0);
    fork
      steps::axi_write(ADDRESS_CONTROL, 32'h0000_0001);
      begin
        // register reads while the datapath is in reset
        steps::wait_cycles(4);
        steps::axi_read(ADDRESS_STATUS, status);
        steps::axi_read(steps::counter_address(1, COUNTER_NACKS), counter_value);
        steps::axi_read(ADDRESS_ID, identifier);
      end
      begin
        wait_datapath_closed(closed_at, 200);
        if (closed_at < 0) begin
          fail("soft reset never closed the ports");
          finish_run();
        end
        forget_traffic();
        first_commands_after_reset(base);
        count_closed_cycles(closed_cycles);
        wait_ports_open();
      end
    join
    $display("soft reset: ports closed for %0d cycles from cycle %0d", closed_cycles, closed_at);
    if (closed_cycles < SOFT_RESET_CYCLES || closed_cycles > SOFT_RESET_CYCLES + 6)
      fail($sformatf("soft reset closed the ports for %0d cycles", closed_cycles));
    if (status[1] !== 1'b1) fail($sformatf("STATUS read during the soft reset gave %h", status));
    if (counter_value !== 32'h0) fail($sformatf("slice counter read %h during the soft reset", counter_value));
    if (identifier !== ID_VALUE) fail($sformatf("ID read %h during the soft reset", identifier));
    check_after_reset(base);
    steps::expect_register(ADDRESS_STATUS, 32'h0000_0001, 32'h0000_0007);
  endtask

  task automatic run_resets();
    reset_by_soft_reset(0);
    reset_by_axi_rst_n(20);
    reset_by_rst_n(40);
    steps::check_all_counters();
  endtask

  // RELOCK
  task automatic wait_clock_stop(int stops_before, real limit_ns);
    realtime start;
    start = $realtime;
    while (clock_stops == stops_before) begin
      #1;
      if ($realtime - start > limit_ns) begin
        fail($sformatf("clk_core did not stop within %0.1f ns", limit_ns));
        return;
      end
    end
    $display("clk_core stopped %0.1f ns after the relock was due", $realtime - start);
  endtask

  task automatic relock_once(bit on_falling);
    int stops;
    stops = clock_stops;
    axi_drive_on_falling = on_falling;
    steps::axi_write(ADDRESS_CONTROL, 32'h0000_0002);
    axi_drive_on_falling = 0;
    wait_clock_stop(stops, RELOCK_START_NS);
    wait_for_readys(5000.0);
    steps::wait_cycles(400);
    if (clock_stops != stops + 1) fail($sformatf("one relock command stopped the clock %0d times", clock_stops - stops));
    steps::expect_register(ADDRESS_STATUS, 32'h0000_0001, 32'h0000_0007);
  endtask

  // A strobe seen on two clk_core edges, or on none, shows as a second window or no window.
  task automatic soft_reset_once(bit on_falling, int w_delay);
    longint closed_at;
    longint second_at;
    int closed_cycles;
    axi_drive_on_falling = on_falling;
    fork
      steps::axi_write(ADDRESS_CONTROL, 32'h0000_0001, 4'hf, w_delay);
      begin
        wait_datapath_closed(closed_at, 200);
        if (closed_at < 0) begin
          fail($sformatf("soft reset written on the %s phase never closed the ports", on_falling ? "falling" : "rising"));
        end else begin
          count_closed_cycles(closed_cycles);
          if (closed_cycles < SOFT_RESET_CYCLES || closed_cycles > SOFT_RESET_CYCLES + 6)
            fail($sformatf("soft reset written on the %s phase closed the ports for %0d cycles",
                           on_falling ? "falling" : "rising", closed_cycles));
        end
      end
    join
    axi_drive_on_falling = 0;
    wait_datapath_closed(second_at, 60);
    if (second_at >= 0) fail("one soft reset write closed the ports twice");
    forget_traffic();
  endtask

  task automatic run_relock();
    int stops;
    int writes_before;
    int waited;

    // command writes on both clk_axi phases, with write data together and a cycle late
    for (int phase = 0; phase < 2; phase++) begin
      axi_drive_on_falling = phase[0];
      steps::axi_write(ADDRESS_PLL_CONFIG, 32'h0000_0015, 4'h1);
      axi_drive_on_falling = 0;
      steps::expect_register(ADDRESS_PLL_CONFIG, 32'h0000_0115);
      steps::axi_write(ADDRESS_PLL_CONFIG, PLL_CONFIG_RESET);
      soft_reset_once(phase[0], 0);
      soft_reset_once(phase[0], 1);
      relock_once(phase[0]);
    end

    // relock with BREADY held low and a second write pending, in mid-traffic
    start_traffic(0);
    stops = clock_stops;
    axi_bready_hold = 1;
    writes_before = writes_issued;
    steps::axi_write(ADDRESS_CONTROL, 32'h0000_0002, 4'hf, 0, 0);
    while (bvalid_sampled !== 1'b1) @(cycle_done);
    steps::axi_write(ADDRESS_PLL_CONFIG, PLL_CONFIG_RESET, 4'hf, 0, 0);
    begin
      longint accepted_before;
      accepted_before = aw_accept_count;
      repeat (300) begin
        @(cycle_done);
        if (s_axi_bvalid !== 1'b1) fail("BVALID of the relock write dropped before it was taken");
        if (clock_stops != stops) fail("relock started before its write response was taken");
      end
      if (aw_accept_count != accepted_before) fail("AXI slave took an address while a relock was pending");
    end
    axi_bready_hold = 0;
    waited = 0;
    while (b_log.size() == writes_before && waited < 20) begin
      @(cycle_done);
      waited++;
    end
    if (b_log.size() != writes_before + 1) fail("relock write response not taken exactly once");
    wait_clock_stop(stops, RELOCK_START_NS);
    first_commands_after_reset(0);
    wait_ports_open();
    waited = 0;
    while (b_log.size() < writes_issued && waited < 2000) begin
      @(cycle_done);
      waited++;
    end
    if (b_log.size() < writes_issued) fail("write pending across the relock never answered");
    else if (b_log[writes_issued - 1] !== 2'b00) fail("write pending across the relock not answered OKAY");
    egress_ready_percent = 100;
    free_ready_percent = 100;
    check_after_reset(0);
    steps::expect_register(ADDRESS_PLL_CONFIG, PLL_CONFIG_RESET);

    // relock written and answered while an accepted read waits with RREADY low
    begin
      logic [31:0] read_data;
      int held_cycles;
      stops = clock_stops;
      axi_rready_hold = 1;
      held_cycles = 0;
      fork
        steps::axi_read(ADDRESS_ID, read_data);
        begin
          while (rvalid_sampled !== 1'b1) @(cycle_done);
          relock_guarded = 1;
          steps::axi_write(ADDRESS_CONTROL, 32'h0000_0002);
          repeat (300) begin
            @(cycle_done);
            if (s_axi_rvalid !== 1'b1 || s_axi_rdata !== ID_VALUE) begin
              fail($sformatf("held read response dropped or changed during the relock wait: rvalid %b rdata %h",
                             s_axi_rvalid, s_axi_rdata));
              break;
            end
            held_cycles++;
          end
          relock_guarded = 0;
          axi_rready_hold = 0;
        end
      join
      $display("read response held %0d cycles after the relock write was answered", held_cycles);
      if (read_data !== ID_VALUE) fail($sformatf("read held across the relock write gave %h", read_data));
      wait_clock_stop(stops, RELOCK_START_NS);
      wait_for_readys(5000.0);
      steps::wait_cycles(400);
      if (clock_stops != stops + 1) fail($sformatf("the relock stopped the clock %0d times", clock_stops - stops));
      steps::expect_register(ADDRESS_STATUS, 32'h0000_0001, 32'h0000_0007);
    end

    // axi_rst_n while the relock waits for its response
    start_traffic(20);
    stops = clock_stops;
    axi_bready_hold = 1;
    steps::axi_write(ADDRESS_CONTROL, 32'h0000_0002, 4'hf, 0, 0);
    while (bvalid_sampled !== 1'b1) @(cycle_done);
    steps::wait_cycles(20);
    if (clock_stops != stops) fail("relock started before its write response was taken");
    axi_rst_n = 0;
    #0.05;
    if (s_axi_bvalid !== 1'b0) fail("axi_rst_n did not drop BVALID");
    axi_master_reset();
    axi_bready_hold = 0;
    wait_clock_stop(stops, RELOCK_START_NS);
    #100;
    fork
      steps::expect_register(ADDRESS_STATUS, 32'h0000_0001, 32'h0000_0007);
      begin
        axi_rst_n = 1;
        first_commands_after_reset(20);
        wait_ports_open();
      end
    join
    egress_ready_percent = 100;
    free_ready_percent = 100;
    check_after_reset(20);
    steps::check_all_counters();
  endtask

  // REGISTER MAP
  task automatic run_registers();
    logic [31:0] data;
    steps::expect_register(ADDRESS_ID, ID_VALUE);
    steps::expect_register(ADDRESS_CONTROL, 32'h0);
    steps::expect_register(ADDRESS_PLL_CONFIG, PLL_CONFIG_RESET);
    steps::expect_register(ADDRESS_STATUS, 32'h0000_0001);
    for (int c = 0; c < NUM_CELLS; c++) steps::check_counters(c);

    // unused addresses and read-only registers
    for (int a = 12'h010; a < 12'h100; a += 12'h04C) steps::expect_register(12'(a), 32'h0);
    steps::expect_register(12'h200, 32'h0);
    steps::expect_register(12'hffc, 32'h0);
    steps::axi_write(ADDRESS_ID, 32'hffff_ffff);
    steps::axi_write(ADDRESS_STATUS, 32'hffff_ffff);
    steps::axi_write(steps::counter_address(2, COUNTER_FREE_SLOTS), 32'h0);
    steps::axi_write(12'h040, 32'h1234_5678);
    steps::expect_register(ADDRESS_ID, ID_VALUE);
    steps::expect_register(ADDRESS_STATUS, 32'h0000_0001);
    steps::expect_register(steps::counter_address(2, COUNTER_FREE_SLOTS), NUM_SLOTS);
    steps::expect_register(12'h040, 32'h0);

    // byte strobes on PLL_CONFIG
    steps::axi_write(ADDRESS_PLL_CONFIG, 32'h0000_0214, 4'h2);
    steps::expect_register(ADDRESS_PLL_CONFIG, 32'h0000_0211);
    steps::axi_write(ADDRESS_PLL_CONFIG, 32'h0000_0117, 4'h1);
    steps::expect_register(ADDRESS_PLL_CONFIG, 32'h0000_0217);
    steps::axi_write(ADDRESS_PLL_CONFIG, 32'hffff_ffff, 4'h0);
    steps::expect_register(ADDRESS_PLL_CONFIG, 32'h0000_0217);
    steps::axi_write(ADDRESS_PLL_CONFIG, 32'hffff_ffff);
    steps::expect_register(ADDRESS_PLL_CONFIG, 32'h0000_033f);

    // a command write with no byte enabled does nothing
    begin
      longint closed_at;
      int stops;
      stops = clock_stops;
      steps::axi_write(ADDRESS_CONTROL, 32'h0000_0003, 4'h0);
      wait_datapath_closed(closed_at, 100);
      if (closed_at >= 0 || clock_stops != stops) fail("CONTROL write with no byte strobe acted");
      steps::expect_register(ADDRESS_CONTROL, 32'h0);
    end

    // a read and a write of one register taken together: the read gives the old value
    fork
      steps::axi_write(ADDRESS_PLL_CONFIG, PLL_CONFIG_RESET);
      steps::axi_read(ADDRESS_PLL_CONFIG, data);
    join
    if (data !== 32'h0000_033f && data !== PLL_CONFIG_RESET) fail($sformatf("read beside a write gave %h", data));
    if (data !== 32'h0000_033f) $display("note: the read was not taken in the write's cycle");
    steps::expect_register(ADDRESS_PLL_CONFIG, PLL_CONFIG_RESET);
    fork
      steps::axi_write(ADDRESS_PLL_CONFIG, PLL_CONFIG_RESET, 4'hf, 1);
      steps::expect_register(ADDRESS_ID, ID_VALUE);
      steps::expect_register(ADDRESS_STATUS, 32'h0000_0001);
    join

    // counters after traffic in every slice, with every kind of event and empty events
    for (int c = 0; c < NUM_CELLS; c++) begin
      steps::send_list(steps::make_process_id(c, 5), 4 + c);
      steps::send_list(steps::make_process_id(c, 6), 2);
      steps::send_list(steps::make_process_id(c, 7), 1);
    end
    steps::wait_quiet();
    for (int c = 0; c < NUM_CELLS; c++) steps::check_counters(c);
    for (int c = 0; c < NUM_CELLS; c++) begin
      steps::send_nack(steps::make_process_id(c, 5), steps::pick_nack_size(steps::make_process_id(c, 5)));
      steps::send_nack(steps::make_process_id(c, 6), 1);
      steps::send_nack(steps::make_process_id(c, 300), 0);
      steps::send_ack(steps::make_process_id(c, 7));
      steps::send_ack(steps::make_process_id(c, 301));
      if (c % 2 == 0) steps::send_timeout(steps::make_process_id(c, 6));
      steps::send_timeout(steps::make_process_id(c, 302));
    end
    steps::wait_quiet();
    for (int c = 0; c < NUM_CELLS; c++) steps::check_counters(c);
    for (int c = 0; c < NUM_CELLS; c++) begin
      steps::send_ack(steps::make_process_id(c, 5));
      if (c % 2 == 1) steps::send_ack(steps::make_process_id(c, 6));
    end
    steps::wait_quiet();
    steps::check_references_returned();
    for (int c = 0; c < NUM_CELLS; c++) steps::check_counters(c);
    steps::check_process_numbers();
  endtask

  // FULL SLICE
  task automatic run_full();
    int full_cell;
    int process_number;
    int stalled;
    logic [31:0] status;
    logic [31:0] free_count;
    full_cell = 3;

    // fill one slice through the port until ingress stalls for good
    process_number = 0;
    while (command_queue[INGRESS].size() < 2048) begin
      steps::send_list(steps::make_process_id(full_cell, process_number), 16, 32, 200);
      process_number++;
    end
    stalled = 0;
    while (stalled < 300) begin
      @(cycle_done);
      if (channel_valid[INGRESS] && ready_sampled[INGRESS] !== 1'b1) stalled++;
      else stalled = 0;
      if (command_queue[INGRESS].size() == 0) begin
        fail("ingress never stalled");
        finish_run();
      end
    end

    // Beats taken at the port all reach the slice, so the model agrees, with two slots of slack.
    // An append never takes the slot kept for remainders.
    steps::axi_read(ADDRESS_STATUS, status);
    steps::axi_read(steps::counter_address(full_cell, COUNTER_FREE_SLOTS), free_count);
    $display("ingress stalled: free_slots reads %0d, %0d in the model, STATUS %h",
             free_count, model.slices[full_cell].free_slots(), status);
    if (status[8 + full_cell] !== 1'b1) fail($sformatf("STATUS %h does not show slice %0d full", status, full_cell));
    if (status[15:8] != (8'd1 << full_cell)) fail($sformatf("STATUS %h shows other slices full", status));
    if (free_count < 1 || free_count > 9) fail($sformatf("ingress stalled with %0d free slots", free_count));
    if (free_count < model.slices[full_cell].free_slots() || free_count > model.slices[full_cell].free_slots() + 2)
      fail($sformatf("free_slots reads %0d with %0d in the model", free_count, model.slices[full_cell].free_slots()));

    // events still flow while later beats of every cell wait at the port
    command_queue[INGRESS].delete();
    steps::send_list(steps::make_process_id(5, 9), 2);
    steps::send_nack(steps::make_process_id(full_cell, 0), 0);
    steps::send_nack(steps::make_process_id(full_cell, 1), steps::pick_nack_size(steps::make_process_id(full_cell, 1)));
    steps::send_nack(steps::make_process_id(0, 9), 0);
    begin
      int beats_before;
      int taken_before;
      beats_before = egress_beats;
      taken_before = accept_count[INGRESS];
      steps::wait_cycles(200);
      if (egress_beats == beats_before) fail("no egress while ingress was stalled");
      if (accept_count[INGRESS] != taken_before) fail("ingress took a beat with the slice still full");
    end

    // an ack frees a list and the port takes the waiting beats
    steps::send_ack(steps::make_process_id(full_cell, 2));
    steps::send_ack(steps::make_process_id(full_cell, 3));
    steps::wait_quiet(12000);
    steps::check_counters(full_cell);
    steps::check_counters(5);

    // splits near the full mark
    for (int p = 4; p < 12; p++) steps::send_nack(steps::make_process_id(full_cell, p), 1 + p * 7);
    steps::wait_quiet();
    steps::check_counters(full_cell);
    steps::axi_read(ADDRESS_STATUS, status);
    $display("after splits: %0d free slots, %0d splits, %0d split_dropped, STATUS %h", model.slices[full_cell].free_slots(),
             model.slices[full_cell].counter(COUNTER_SPLITS), model.slices[full_cell].counter(COUNTER_SPLIT_DROPPED), status);

    // drain
    for (int p = 0; p < process_number; p++)
      if (model.slices[full_cell].is_valid(p)) steps::send_ack(steps::make_process_id(full_cell, p));
    steps::send_ack(steps::make_process_id(5, 9));
    steps::wait_quiet(12000);
    steps::check_references_returned();
    steps::check_counters(full_cell);
    steps::check_counters(5);
    steps::expect_register(ADDRESS_STATUS, 32'h0000_0001, 32'h0000_ff07);
    steps::fill_and_refill();
  endtask

  // SOUTH PORT LOGS
  // A transfer at the next edge is known at cycle_done, from the offer just sampled and the
  // ready just driven, so the logs need no process of their own.
  longint       egress_log_cycle[$];
  logic [139:0] egress_log_data[$];
  bit           egress_log_last[$];
  longint       free_log_cycle[$];
  logic [63:0]  free_log_data[$];

  function automatic void clear_port_logs();
    egress_log_cycle.delete();
    egress_log_data.delete();
    egress_log_last.delete();
    free_log_cycle.delete();
    free_log_data.delete();
  endfunction

  function automatic void log_next_transfers();
    if (egress_valid_sampled === 1'b1 && egress_ready === 1'b1) begin
      egress_log_cycle.push_back(cycle + 1);
      egress_log_data.push_back(egress_data_sampled);
      egress_log_last.push_back(egress_last_sampled === 1'b1);
    end
    if (free_valid_sampled === 1'b1 && free_ready === 1'b1) begin
      free_log_cycle.push_back(cycle + 1);
      free_log_data.push_back(free_data_sampled);
    end
  endfunction

  // Logs the south ports until every command is taken and every expected output has left, or
  // for at most limit cycles.
  task automatic watch_ports(int limit);
    int waited;
    waited = 0;
    while (waited < limit && !(steps::inputs_idle() && model.pending_egress() == 0 && model.pending_free() == 0)) begin
      @(cycle_done);
      log_next_transfers();
      waited++;
    end
  endtask

  // FULL SLICE ORDER
  // Process 0 of a slice holds three descriptors, and lists of four on other processes bring the
  // slice to 1,015 descriptors, which leaves the nine free slots at which ingress_full rises. Two
  // more segments of process 0 are offered. If the port takes them, the event for process 0 comes
  // 23 edges after the first was taken and must find them in the list. If the port holds them, as
  // it may for a full slice, an ack of another process makes room first.
  localparam int ORDER_EDGES = 23;
  localparam int ORDER_LISTS = 253;

  // Judges the outputs of the event once its last one is logged, which is an edge before the
  // model sees it. Returns 0 while no last output of the process has been logged.
  function automatic bit judge_order(logic [11:0] id, bit nack, logic [31:0] last_segment);
    int count;
    int last_position;
    logic [31:0] last_address;
    string kind;
    string port;
    count = 0;
    last_position = -1;
    last_address = 'x;
    if (nack) begin
      foreach (egress_log_data[b])
        if (egress_log_data[b][139:128] == id && last_position < 0) begin
          count++;
          if (egress_log_last[b]) begin
            last_position = count;
            last_address = egress_log_data[b][127:96];
          end
        end
    end else begin
      foreach (free_log_data[w])
        if (free_log_data[w][59:48] == id && last_position < 0) begin
          count++;
          if (free_log_data[w][63]) begin
            last_position = count;
            last_address = free_log_data[w][31:0];
          end
        end
    end
    if (last_position < 0) return 0;
    if (nack) begin
      kind = "nack";
      port = "descriptors on egress";
    end else begin
      kind = "ack";
      port = "words on free-return";
    end
    $display("%s behind two taken segments: %0d %s, the last being number %0d", kind, count, port, last_position);
    if (last_position != 5 || last_address !== last_segment)
      fail($sformatf("%s of %h overtook two segments of its process taken before it: %0d %s up to last, expected 5 with last on the second segment (%h, seen %h)",
                     kind, id, count, port, last_segment, last_address));
    return 1;
  endfunction

  task automatic take_beats_then_event(int cell_index, bit nack);
    logic [11:0] id;
    logic [31:0] last_segment;
    int taken_before;
    int waited;
    longint first_taken;
    bit judged;
    id = steps::make_process_id(cell_index, 0);
    if (ready_sampled[INGRESS] !== 1'b1) $display("cell %0d: ingress_ready low before the two segments", cell_index);
    taken_before = accept_count[INGRESS];
    steps::send_segment(id, 100);
    steps::send_segment(id, 100);
    last_segment = command_queue[INGRESS][$].data[127:96];
    first_taken = -1;
    waited = 0;
    while (accept_count[INGRESS] < taken_before + 2 && waited < 600) begin
      @(cycle_done);
      waited++;
      if (first_taken < 0 && accept_count[INGRESS] > taken_before) first_taken = accept_cycle[INGRESS];
      if (waited == 40 && first_taken < 0) begin
        $display("cell %0d: the port holds the segment for the full slice, so an ack makes room", cell_index);
        steps::send_ack(steps::make_process_id(cell_index, 1));
      end
    end
    if (accept_count[INGRESS] < taken_before + 2) begin
      fail($sformatf("cell %0d: the two segments of process 0 were never taken", cell_index));
      finish_run();
    end
    // commands queued after this cycle_done are driven after the next edge and taken at the one after
    while (cycle < first_taken + ORDER_EDGES - 2) @(cycle_done);
    if (nack) steps::send_nack(id, 0);
    else steps::send_ack(id);
    while (!steps::inputs_idle()) @(cycle_done);
    $display("cell %0d: segments taken at edges %0d and %0d, event taken at edge %0d", cell_index, first_taken,
             accept_cycle[INGRESS], accept_cycle[nack ? NACK : ACK]);

    clear_port_logs();
    judged = 0;
    waited = 0;
    while (!judged && waited < 400) begin
      @(cycle_done);
      log_next_transfers();
      judged = judge_order(id, nack, last_segment);
      waited++;
    end
    if (!judged) fail($sformatf("event of %h gave no last output", id));
    watch_ports(400);
  endtask

  task automatic run_full_order();
    int cells[2] = '{1, 2};
    logic [31:0] status;

    for (int i = 0; i < 2; i++) steps::send_list(steps::make_process_id(cells[i], 0), 3, 100, 100);
    for (int l = 0; l < ORDER_LISTS; l++)
      for (int i = 0; i < 2; i++) steps::send_list(steps::make_process_id(cells[i], 1 + l), 4, 64, 1500);
    steps::wait_quiet(6000);
    steps::axi_read(ADDRESS_STATUS, status);
    for (int i = 0; i < 2; i++) begin
      if (model.slices[cells[i]].free_slots() != 9)
        fail($sformatf("cell %0d holds %0d free slots, not 9", cells[i], model.slices[cells[i]].free_slots()));
      if (status[8 + cells[i]] !== 1'b1) fail($sformatf("STATUS %h does not show cell %0d full", status, cells[i]));
      steps::expect_register(steps::counter_address(cells[i], COUNTER_FREE_SLOTS), 9);
    end

    // a nack in the first slice, then room there so that a segment held for it does not stop the port
    take_beats_then_event(cells[0], 1);
    steps::send_ack(steps::make_process_id(cells[0], 1));
    steps::wait_cycles(200);

    // an ack in the second slice
    take_beats_then_event(cells[1], 0);
    if (failures > 0) finish_run();

    // drain
    for (int p = 0; p <= ORDER_LISTS; p++)
      for (int i = 0; i < 2; i++)
        if (model.slices[cells[i]].is_valid(p)) steps::send_ack(steps::make_process_id(cells[i], p));
    steps::wait_quiet(6000);
    steps::check_references_returned();
    for (int i = 0; i < 2; i++) steps::check_counters(cells[i]);
  endtask

  // SPLIT LISTS BACK TO BACK
  // Lists of 100-byte descriptors, each nacked with a size of 150 that splits its second
  // descriptor, are queued while egress is stopped and then sent with egress free. A list that a
  // size cuts inside a descriptor may leave one idle cycle before the next list of its slice, as
  // one cut at a boundary may, and egress sustains one descriptor per cycle while two slices have
  // lists queued.
  localparam int SPLIT_SIZE = 150;

  task automatic queue_split_lists(int cells[$], int lists, int descriptors);
    int nacks_before;
    for (int p = 0; p < lists; p++)
      foreach (cells[i]) steps::send_list(steps::make_process_id(cells[i], 30 + p), descriptors, 100, 100);
    steps::wait_quiet();
    egress_ready_percent = 0;
    nacks_before = accept_count[NACK];
    for (int p = 0; p < lists; p++)
      foreach (cells[i]) steps::send_nack(steps::make_process_id(cells[i], 30 + p), SPLIT_SIZE);
    steps::wait_cycles(60);
    $display("%0d of %0d nacks taken with egress stopped", accept_count[NACK] - nacks_before, lists * cells.size());
    clear_port_logs();
    egress_ready_percent = 100;
    watch_ports(2000);
    steps::wait_quiet();
  endtask

  task automatic run_split_gap();
    int beats;
    int lists;
    int idle;
    longint first_end;
    longint span;
    string seen;

    // one slice: at most one idle cycle after each list
    queue_split_lists('{4}, 6, 3);
    lists = 0;
    seen = "";
    for (int b = 1; b < egress_log_cycle.size(); b++)
      if (egress_log_last[b - 1]) begin
        idle = int'(egress_log_cycle[b] - egress_log_cycle[b - 1]) - 1;
        seen = {seen, $sformatf(" %0d", idle)};
        lists++;
        if (idle > 1)
          fail($sformatf("one slice: %0d idle egress cycles after the list of %h, cut inside a descriptor by size %0d; at most 1",
                         idle, egress_log_data[b - 1][139:128], SPLIT_SIZE));
      end
    $display("one slice, split lists: idle cycles between lists%s", seen);
    if (lists != 5 || egress_log_cycle.size() != 12) fail($sformatf("one slice: %0d beats in %0d lists, expected 12 in 6",
                                                                   egress_log_cycle.size(), lists + 1));

    // two slices: one beat per cycle while both have lists queued
    queue_split_lists('{5, 6}, 12, 2);
    beats = egress_log_cycle.size();
    span = (beats > 0) ? egress_log_cycle[beats - 1] - egress_log_cycle[0] + 1 : 0;
    first_end = -1;
    for (int b = beats - 1; b >= 0 && first_end < 0; b--)
      if (egress_log_data[b][139:137] != egress_log_data[beats - 1][139:137]) first_end = egress_log_cycle[b];
    idle = 0;
    for (int b = 1; b < beats && egress_log_cycle[b] <= first_end; b++)
      idle += int'(egress_log_cycle[b] - egress_log_cycle[b - 1]) - 1;
    $display("two slices, split lists: %0d beats in %0d cycles, %0d idle cycles while both slices had lists",
             beats, span, idle);
    if (beats != 48) fail($sformatf("two slices: %0d egress beats, expected 48", beats));
    if (idle > 0)
      fail($sformatf("two slices: %0d idle egress cycles while both had split lists queued; egress must give one descriptor per cycle",
                     idle));
    if (span > beats + 1)
      fail($sformatf("two slices: %0d split-list beats took %0d cycles; at most %0d", beats, span, beats + 1));

    for (int p = 0; p < 12; p++)
      for (int c = 4; c <= 6; c++)
        if (model.slices[c].is_valid(30 + p)) steps::send_ack(steps::make_process_id(c, 30 + p));
    steps::wait_quiet();
    steps::check_references_returned();
    for (int c = 4; c <= 6; c++) steps::check_counters(c);
  endtask

  // FREE-RETURN RATE
  // Acks to one slice and timeouts to another, one per cycle on each channel, with free-return
  // always ready. N words must leave within N + FREE_START cycles of the first word. The few
  // cycles allow for one slice's first list reaching the arbiter after the other's, and for the
  // last list of one slice leaving alone.
  localparam int FREE_START = 4;

  task automatic release_two_slices(int first, int processes, string what);
    longint span;
    int words;
    for (int p = 0; p < processes; p++) begin
      steps::send_ack(steps::make_process_id(2, first + p));
      steps::send_timeout(steps::make_process_id(3, first + p));
    end
    clear_port_logs();
    watch_ports(4 * processes + 400);
    steps::wait_quiet();
    words = free_log_cycle.size();
    span = (words > 0) ? free_log_cycle[words - 1] - free_log_cycle[0] + 1 : 0;
    $display("%s: %0d free-return words in %0d cycles", what, words, span);
    if (words != 2 * processes) fail($sformatf("%s: %0d free-return words, expected %0d", what, words, 2 * processes));
    if (span > words + FREE_START)
      fail($sformatf("%s: free-return gave %0d words in %0d cycles (%0.2f per cycle) from two busy slices; at most %0d cycles",
                     what, words, span, real'(words) / real'(span > 0 ? span : 1), words + FREE_START));
  endtask

  task automatic run_free_rate();
    // lists of one descriptor
    for (int p = 0; p < 90; p++)
      for (int c = 2; c <= 3; c++) steps::send_list(steps::make_process_id(c, p), 1, 100, 100);
    steps::wait_quiet();
    release_two_slices(0, 90, "one-descriptor lists");

    // lists split in half, one descriptor and its remainder with one word
    for (int p = 0; p < 60; p++)
      for (int c = 2; c <= 3; c++) steps::send_list(steps::make_process_id(c, 100 + p), 1, 200, 200);
    steps::wait_quiet();
    for (int p = 0; p < 60; p++)
      for (int c = 2; c <= 3; c++) steps::send_nack(steps::make_process_id(c, 100 + p), 100);
    steps::wait_quiet();
    if (model.slices[2].list_count(100) != 2) fail("the half-size nack left no remainder");
    release_two_slices(100, 60, "split lists");
    steps::check_references_returned();
    steps::check_counters(2);
    steps::check_counters(3);
  endtask

  // SPLIT SINGLE DESCRIPTORS
  // Two slices hold lists of one 100-byte descriptor, each nacked with a size of 50 that splits
  // it. The nacks go to the two slices in turn, first with egress stopped and then with egress
  // free, and the two slices must then give one descriptor per cycle at the egress port.
  localparam int SPLIT_SINGLE_PROCESSES = 64;
  localparam int SPLIT_SINGLE_SIZE = 50;
  localparam int SPLIT_SINGLE_STOPPED = 200;
  // One descriptor per cycle, with a few cycles at the end where the last list of one slice
  // leaves alone.
  localparam int SPLIT_SINGLE_TAIL = 4;

  task automatic run_split_single();
    int cells[2] = '{0, 1};
    int nacks_before;
    int beats;
    longint span;

    for (int p = 0; p < SPLIT_SINGLE_PROCESSES; p++)
      foreach (cells[i]) steps::send_list(steps::make_process_id(cells[i], p), 1, 100, 100);
    steps::wait_quiet();

    egress_ready_percent = 0;
    nacks_before = accept_count[NACK];
    for (int p = 0; p < SPLIT_SINGLE_PROCESSES; p++)
      foreach (cells[i]) steps::send_nack(steps::make_process_id(cells[i], p), SPLIT_SINGLE_SIZE);
    steps::wait_cycles(SPLIT_SINGLE_STOPPED);
    $display("%0d of %0d nacks taken with egress stopped", accept_count[NACK] - nacks_before,
             2 * SPLIT_SINGLE_PROCESSES);
    clear_port_logs();
    egress_ready_percent = 100;
    watch_ports(4000);
    steps::wait_quiet();

    beats = egress_log_cycle.size();
    span = (beats > 0) ? egress_log_cycle[beats - 1] - egress_log_cycle[0] + 1 : 0;
    $display("two slices, split single descriptors: %0d beats in %0d cycles", beats, span);
    if (beats != 2 * SPLIT_SINGLE_PROCESSES)
      fail($sformatf("two slices: %0d egress beats, expected %0d", beats, 2 * SPLIT_SINGLE_PROCESSES));
    if (span > 2 * SPLIT_SINGLE_PROCESSES + SPLIT_SINGLE_TAIL)
      fail($sformatf("two slices: %0d split single descriptors took %0d cycles (%0.2f per cycle); at most %0d",
                     beats, span, real'(beats) / real'(span > 0 ? span : 1), 2 * SPLIT_SINGLE_PROCESSES + SPLIT_SINGLE_TAIL));

    for (int p = 0; p < SPLIT_SINGLE_PROCESSES; p++)
      foreach (cells[i]) steps::send_ack(steps::make_process_id(cells[i], p));
    steps::wait_quiet();
    steps::check_references_returned();
    foreach (cells[i]) steps::check_counters(cells[i]);

    split_before_whole();
  endtask

  // SPLIT BEFORE A WHOLE LIST
  // Every slice takes, back to back, a split list and a whole list of one descriptor with another
  // redundancy version. The whole list takes the walker in the cycle that hands the split list to
  // the write-back, and its tail's table write delays the write-back's, which must still write
  // the split list's own redundancy version. A second nack of each split list shows that version
  // on its rebuilt descriptors.
  localparam int SPLIT_WHOLE_PAIRS = 16;
  localparam int SPLIT_WHOLE_SPLIT = 200;
  localparam int SPLIT_WHOLE_WHOLE = 300;

  task automatic split_before_whole();
    int cells[8] = '{0, 1, 2, 3, 4, 5, 6, 7};
    int beats;
    int wrong;
    logic [11:0] id;
    logic [1:0] expected;

    for (int p = 0; p < SPLIT_WHOLE_PAIRS; p++)
      foreach (cells[i]) begin
        steps::send_list(steps::make_process_id(cells[i], SPLIT_WHOLE_SPLIT + p), 1, 100, 100);
        steps::send_list(steps::make_process_id(cells[i], SPLIT_WHOLE_WHOLE + p), 1, 100, 100);
      end
    steps::wait_quiet();

    // whole lists one version ahead
    for (int p = 0; p < SPLIT_WHOLE_PAIRS; p++)
      foreach (cells[i]) steps::send_nack(steps::make_process_id(cells[i], SPLIT_WHOLE_WHOLE + p), 0);
    steps::wait_quiet();

    for (int p = 0; p < SPLIT_WHOLE_PAIRS; p++)
      foreach (cells[i]) begin
        steps::send_nack(steps::make_process_id(cells[i], SPLIT_WHOLE_SPLIT + p), SPLIT_SINGLE_SIZE);
        steps::send_nack(steps::make_process_id(cells[i], SPLIT_WHOLE_WHOLE + p), 0);
      end
    steps::wait_quiet();

    clear_port_logs();
    for (int p = 0; p < SPLIT_WHOLE_PAIRS; p++)
      foreach (cells[i]) steps::send_nack(steps::make_process_id(cells[i], SPLIT_WHOLE_SPLIT + p), 0);
    watch_ports(2000);
    steps::wait_quiet();

    beats = 0;
    wrong = 0;
    foreach (egress_log_data[b]) begin
      id = egress_log_data[b][139:128];
      expected = model.slices[id[11:9]].rv_of(id[8:0]);
      beats++;
      if (egress_log_data[b][13:12] !== expected) begin
        wrong++;
        if (wrong <= 4)
          fail($sformatf("split list %h, nacked again after a whole list behind it: rebuilt descriptor with rv %0d, expected %0d",
                         id, egress_log_data[b][13:12], expected));
      end
    end
    $display("split lists before whole lists: %0d rebuilt descriptors, %0d with a wrong rv", beats, wrong);
    if (beats != 2 * $size(cells) * SPLIT_WHOLE_PAIRS)
      fail($sformatf("split lists nacked again: %0d egress beats, expected %0d", beats,
                     2 * $size(cells) * SPLIT_WHOLE_PAIRS));

    for (int p = 0; p < SPLIT_WHOLE_PAIRS; p++)
      foreach (cells[i]) begin
        steps::send_ack(steps::make_process_id(cells[i], SPLIT_WHOLE_SPLIT + p));
        steps::send_ack(steps::make_process_id(cells[i], SPLIT_WHOLE_WHOLE + p));
      end
    steps::wait_quiet();
    steps::check_references_returned();
    foreach (cells[i]) steps::check_counters(cells[i]);
  endtask

  // MAIN
  initial begin
    int seed;
    model = new();
    failures = 0;
    cycle = 0;
    clock_running = 0;
    clock_stops = 0;
    last_core_edge_time = 0;
    next_address = 32'h1000_0000;
    next_sequence = 0;
    egress_ready_percent = 100;
    free_ready_percent = 100;
    writes_issued = 0;
    reads_issued = 0;
    axi_epoch = 0;
    axi_bready_hold = 0;
    axi_rready_hold = 0;
    relock_guarded = 0;
    axi_drive_on_falling = 0;
    aw_accept_count = 0;
    egress_beats = 0;
    free_words = 0;
    skip_stability = 1;
    b_waiting = 0;
    r_waiting = 0;
    egress_window_enabled = 0;
    egress_window_open = 0;
    egress_window_started = 0;
    egress_window_done = 0;
    egress_window_cycles = 0;
    egress_window_beats = 0;
    free_window_enabled = 0;
    free_window_open = 0;
    free_window_started = 0;
    free_window_done = 0;
    free_window_cycles = 0;
    free_window_words = 0;
    egress_valid_sampled = 0;
    free_valid_sampled = 0;
    bvalid_sampled = 0;
    rvalid_sampled = 0;
    for (int channel = 0; channel < 4; channel++) begin
      channel_valid[channel] = 0;
      channel_hold[channel] = 0;
      ready_sampled[channel] = 0;
      accept_cycle[channel] = -1;
      accept_count[channel] = 0;
      current_command[channel] = steps::new_command(12'h0);
    end
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    power_up();
    clock_stops = 0;
    case (test_name)
      "workload": run_workload();
      "latency": run_latency();
      "burst": run_burst();
      "order": run_order();
      "full_order": run_full_order();
      "split_gap": run_split_gap();
      "free_rate": run_free_rate();
      "split_single": run_split_single();
      // Both split runs in one simulation, for a bench that has no room for another run
      "split_lists": begin
        run_split_gap();
        run_split_single();
      end
      "resets": run_resets();
      "relock": run_relock();
      "registers": run_registers();
      "full": run_full();
      default: fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

endmodule
