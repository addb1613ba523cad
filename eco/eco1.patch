--- a/rtl/top/clock_reset.v
+++ b/rtl/top/clock_reset.v
@@ -14,6 +14,8 @@
     input  wire       pll_lock,
 
     output wire       clk_core,
+    output wire       core_clk_out,
+    output wire       port_open,
     output wire       clk_axi,
     output wire       axi_phase,
 
@@ -129,18 +131,29 @@
     reg        ack_q;
     reg        lock_q;
 
+    // The request reaches the controller only once the forwarded clock has stopped.
+    wire forward_stopped_q;
+
     sync_2ff u_request_sync (
         .clk   (clk_ref),
         .rst_n (ref_rst_n),
-        .d     (relock_request),
+        .d     (forward_stopped_q),
         .q     (request_seen)
     );
 
+    // A board reset stops the PLL one reference cycle late, so that the
+    // forwarded clock's gate, which the reset closes at once, has let its
+    // last pulse end before the PLL output stops.
+    reg reset_pending;
+
+    always @(posedge clk_ref)
+        reset_pending <= ~ref_rst_n;
+
     always @(posedge clk_ref) begin
         if (!ref_rst_n) begin
             state <= STATE_RESET;
             reset_count <= 4'd0;
-            reset_q <= 1'b1;
+            reset_q <= reset_q | reset_pending;
             fb_div_q <= 6'd17;
             out_div_q <= 2'd1;
             domains_released <= 1'b0;
@@ -245,6 +258,53 @@
     assign datapath_in_reset = ~datapath_q | soft_reset_active;
     assign core_running = core_run;
 
+    // FORWARDED CORE CLOCK
+    // On a relock request or a loss of lock the port handshakes close first
+    // and the gate a cycle later, so the last edge at the pin carries no
+    // transfer. A relock request goes on to the controller once the gate is
+    // closed, and stays until the core has seen the acknowledge. The lock is
+    // taken here straight from the PLL, so that the gate also closes when the
+    // reference stops. The gate opens again with the core domain's release,
+    // and a board reset closes it at once.
+    wire lock_seen;
+
+    sync_2ff u_forward_lock_sync (
+        .clk   (clk_core),
+        .rst_n (config_rst_n),
+        .d     (pll_lock),
+        .q     (lock_seen)
+    );
+
+    reg  relock_hold;
+    reg  forward_open_q;
+    reg  forward_enable;
+    reg  forward_stopped;
+    wire forward_open = core_run & lock_seen & ~relock_hold;
+
+    always @(posedge clk_core) begin
+        if (!config_rst_n) begin
+            relock_hold <= 1'b0;
+            forward_open_q <= 1'b0;
+            forward_enable <= 1'b0;
+            forward_stopped <= 1'b0;
+        end else begin
+            relock_hold <= relock_request;
+            forward_open_q <= forward_open;
+            forward_enable <= forward_open | forward_open_q;
+            forward_stopped <= relock_hold & ~forward_enable;
+        end
+    end
+
+    assign forward_stopped_q = forward_stopped;
+    assign port_open = forward_open;
+
+    clock_gate u_forward_gate (
+        .clk         (clk_core),
+        .enable      (forward_enable & config_rst_n),
+        .test_enable (scan_mode),
+        .gated_clk   (core_clk_out)
+    );
+
     // AXI DOMAIN RESET
     reg axi_run;
 
--- a/rtl/top/harq_top.v
+++ b/rtl/top/harq_top.v
@@ -4,6 +4,7 @@
     input  wire         rst_n,
     input  wire         axi_rst_n,
     output wire         axi_clk,
+    output wire         core_clk,
 
     input  wire         event_ack_valid,
     output wire         event_ack_ready,
@@ -54,6 +55,8 @@
 
     // CLOCKS AND RESETS
     wire       clk_core;
+    wire       core_clk_out;
+    wire       port_open;
     wire       clk_axi;
     wire       axi_phase;
     wire       config_rst_n;
@@ -141,6 +144,8 @@
         .pll_clk_out        (pll_clk_out),
         .pll_lock           (pll_lock),
         .clk_core           (clk_core),
+        .core_clk_out       (core_clk_out),
+        .port_open          (port_open),
         .clk_axi            (clk_axi),
         .axi_phase          (axi_phase),
         .config_rst_n       (config_rst_n),
@@ -170,6 +175,35 @@
     );
 
     assign axi_clk = clk_axi;
+    assign core_clk = core_clk_out;
+
+    // PORTS OPEN WHILE THE FORWARDED CLOCK RUNS
+    // A port takes or offers a transfer only in a cycle that ends on an edge at
+    // core_clk, so a chip whose clock has stopped is never taken from twice.
+    // Each strip has its own register next to the pins.
+    reg north_open;
+    reg south_open;
+
+    always @(posedge clk_core) begin
+        if (!north_async_rst_n)
+            north_open <= 1'b0;
+        else
+            north_open <= port_open;
+    end
+
+    always @(posedge clk_core) begin
+        if (!south_async_rst_n)
+            south_open <= 1'b0;
+        else
+            south_open <= port_open;
+    end
+
+    wire ack_valid_open = event_ack_valid & north_open;
+    wire nack_valid_open = event_nack_valid & north_open;
+    wire timeout_valid_open = event_timeout_valid & north_open;
+    wire ingress_valid_open = ingress_valid & north_open;
+    wire egress_ready_open = egress_ready & south_open;
+    wire free_ready_open = free_ready & south_open;
 
     // ====================================================================
     // NORTH PORTS
@@ -178,13 +212,13 @@
     event_dispatch u_dispatch (
         .clk                 (clk_core),
         .rst_n               (datapath_rst_n),
-        .ack_valid           (event_ack_valid),
+        .ack_valid           (ack_valid_open),
         .ack_ready           (ack_ready),
         .ack_id              (event_ack_id),
-        .timeout_valid       (event_timeout_valid),
+        .timeout_valid       (timeout_valid_open),
         .timeout_ready       (timeout_ready),
         .timeout_id          (event_timeout_id),
-        .nack_valid          (event_nack_valid),
+        .nack_valid          (nack_valid_open),
         .nack_ready          (nack_ready),
         .nack_id             (event_nack_id),
         .nack_size           (event_nack_size),
@@ -205,7 +239,7 @@
         .clk           (clk_core),
         .rst_n         (datapath_rst_n),
         .scan_en       (scan_en),
-        .ingress_valid (ingress_valid),
+        .ingress_valid (ingress_valid_open),
         .ingress_ready (ingress_ready_q),
         .ingress_data  (ingress_data),
         .accept        (ingress_accept),
@@ -230,7 +264,7 @@
         .slice_last   (slice_egress_last),
         .slice_done   (slice_egress_done),
         .egress_valid (egress_valid_q),
-        .egress_ready (egress_ready),
+        .egress_ready (egress_ready_open),
         .egress_data  (egress_data),
         .egress_last  (egress_last)
     );
@@ -243,7 +277,7 @@
         .slice_ready (slice_free_ready),
         .slice_data  (slice_free_data),
         .free_valid  (free_valid_q),
-        .free_ready  (free_ready),
+        .free_ready  (free_ready_open),
         .free_data   (free_data)
     );
 
@@ -311,12 +345,12 @@
         .rst_n_out (south_async_rst_n)
     );
 
-    assign event_ack_ready = ack_ready & north_async_rst_n;
-    assign event_nack_ready = nack_ready & north_async_rst_n;
-    assign event_timeout_ready = timeout_ready & north_async_rst_n;
-    assign ingress_ready = ingress_ready_q & north_async_rst_n;
-    assign egress_valid = egress_valid_q & south_async_rst_n;
-    assign free_valid = free_valid_q & south_async_rst_n;
+    assign event_ack_ready = ack_ready & north_async_rst_n & north_open;
+    assign event_nack_ready = nack_ready & north_async_rst_n & north_open;
+    assign event_timeout_ready = timeout_ready & north_async_rst_n & north_open;
+    assign ingress_ready = ingress_ready_q & north_async_rst_n & north_open;
+    assign egress_valid = egress_valid_q & south_async_rst_n & south_open;
+    assign free_valid = free_valid_q & south_async_rst_n & south_open;
     assign s_axi_awready = awready & axi_async_rst_n;
     assign s_axi_wready = wready & axi_async_rst_n;
     assign s_axi_bvalid = bvalid & axi_async_rst_n;
--- a/tb/four_state_tb.sv
+++ b/tb/four_state_tb.sv
@@ -46,6 +46,7 @@
 
   // CONTROL OUTPUTS
   wire          axi_clk;
+  wire          core_clk;
   wire          event_ack_ready;
   wire          event_nack_ready;
   wire          event_timeout_ready;
@@ -72,6 +73,7 @@
       .rst_n               (rst_n),
       .axi_rst_n           (axi_rst_n),
       .axi_clk             (axi_clk),
+      .core_clk            (core_clk),
       .event_ack_valid     (event_ack_valid),
       .event_ack_ready     (event_ack_ready),
       .event_ack_id        (event_ack_id),
@@ -149,6 +151,7 @@
     );
     assign scan_out[15:2] = '0;
     assign axi_clk = 1'b0;
+    assign core_clk = 1'b0;
     assign {event_ack_ready, event_nack_ready, event_timeout_ready, ingress_ready} = 4'b0;
     assign {s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid} = 5'b0;
     assign {s_axi_bresp, s_axi_rresp, s_axi_rdata} = '0;
@@ -249,6 +252,7 @@
     check_known("ingress_full", ingress_full);
     check_known("reg_rdata", reg_rdata);
     check_known("axi_clk", axi_clk);
+    check_known("core_clk", core_clk);
     if (shifting) check_known("scan_out", scan_out);
   endfunction
 
--- a/tb/harq_top_tb.sv
+++ b/tb/harq_top_tb.sv
@@ -8,6 +8,7 @@
   logic         rst_n;
   logic         axi_rst_n;
   wire          axi_clk;
+  wire          core_clk;
 
   logic         event_ack_valid;
   wire          event_ack_ready;
@@ -61,6 +62,7 @@
     .rst_n               (rst_n),
     .axi_rst_n           (axi_rst_n),
     .axi_clk             (axi_clk),
+    .core_clk            (core_clk),
     .event_ack_valid     (event_ack_valid),
     .event_ack_ready     (event_ack_ready),
     .event_ack_id        (event_ack_id),
@@ -114,6 +116,12 @@
   localparam int SOFT_RESET_CYCLES = 16;
   localparam int LATENCY_BOUND = 12;
   localparam int AXI_LIMIT = 3000;            // clk_core cycles for one access, a relock included
+  localparam real CORE_PERIOD_NS = 1.17647;   // clk_core at the reset PLL configuration
+  localparam real CORE_HALF_NS = CORE_PERIOD_NS / 2.0;
+  localparam real PHASE_TOLERANCE_NS = 0.003; // the PLL model rounds its edges to whole picoseconds
+  localparam real FORWARD_STOP_NS = 3.0;      // no core_clk rise for this long means core_clk stopped
+  localparam real REFERENCE_GAP_NS = 100.0;   // ref_clk held, past the PLL model's 30 ns watchdog
+  localparam int ACTIVE_EDGES = 24;           // every port transferred within this many core_clk edges
 
   localparam logic [11:0] ADDRESS_ID = 12'h000;
   localparam logic [11:0] ADDRESS_CONTROL = 12'h004;
@@ -139,6 +147,32 @@
   bit clock_running;
   int clock_stops;
 
+  // forwarded core clock
+  localparam int PORT_EGRESS = 4;             // data ports after the four channels
+  localparam int PORT_FREE = 5;
+  bit      forward_checks;                    // core_clk is checked and clocks the chip side of the data ports
+  bit      forward_armed;                     // the PLL reset has acted, so core_clk is judged from here
+  bit      forward_feeding;
+  bit      forward_scan;                      // core_clk carries scan_clk, so its phases are not checked
+  bit      forward_running;
+  bit      reference_held;
+  int      forward_stops;
+  int      forward_unknown;
+  int      closed_cycle_errors;
+  longint  forward_edges;                     // clk_core edges at which core_clk rose
+  realtime forward_rise_time;
+  realtime forward_fall_time;
+  realtime forward_start_time;
+  realtime forward_stop_time;                 // the last rise before the latest stop
+  realtime ports_open_time;                   // first edge after the latest stop with every north ready high
+  bit      ports_were_open;
+  realtime ports_closed_time;                 // clk_core edge at which every data port last closed
+  realtime stop_closed_time;                  // ports_closed_time at the latest stop
+  realtime last_edge_time;                    // the last edge seen by the chip side
+  bit      last_edge_open;                    // a ready or valid output high in the cycle before that edge
+  string   last_edge_text;
+  longint  port_transfer_edge[6];
+
   typedef struct {
     logic [11:0]  id;
     int           size;                       // -1 picks a nack size when driven
@@ -776,7 +810,10 @@
     period_ns = 10.0;
     if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 10.0;
     ref_clk = 0;
-    forever #(period_ns / 2.0) ref_clk = ~ref_clk;
+    forever begin
+      #(period_ns / 2.0);
+      if (!reference_held) ref_clk = ~ref_clk;
+    end
   end
 
   // Every edge of the forwarded axi_clk stands for a clk_core rising edge.
@@ -831,6 +868,62 @@
     end
   end
 
+  // FORWARDED CLOCK CHECKS
+  // Every phase of core_clk must be a whole clk_core half period. A low phase may also span a
+  // stop, which then lasts one and a half periods or more.
+  function automatic void check_phase(bit high, realtime length);
+    bit whole;
+    string level;
+    level = "low";
+    if (high) level = "high";
+    whole = length >= CORE_HALF_NS - PHASE_TOLERANCE_NS && length <= CORE_HALF_NS + PHASE_TOLERANCE_NS;
+    if (!high && length >= 3.0 * CORE_HALF_NS - PHASE_TOLERANCE_NS) whole = 1;
+    if (!whole) fail($sformatf("core_clk %s for %0.3f ns, a clk_core half period is %0.3f ns", level, length, CORE_HALF_NS));
+  endfunction
+
+  // The outputs sampled at the edge before show the cycle that ends on this edge.
+  function automatic bit sampled_port_open();
+    return ready_sampled[ACK] === 1'b1 || ready_sampled[TIMEOUT] === 1'b1 || ready_sampled[NACK] === 1'b1 ||
+           ready_sampled[INGRESS] === 1'b1 || egress_valid_sampled === 1'b1 || free_valid_sampled === 1'b1;
+  endfunction
+
+  function automatic string sampled_port_text();
+    return $sformatf("ready ack %b timeout %b nack %b ingress %b, valid egress %b free %b (chip side: valid ack %b timeout %b nack %b ingress %b, ready egress %b free %b)",
+                     ready_sampled[ACK], ready_sampled[TIMEOUT], ready_sampled[NACK], ready_sampled[INGRESS],
+                     egress_valid_sampled, free_valid_sampled, channel_valid[ACK], channel_valid[TIMEOUT],
+                     channel_valid[NACK], channel_valid[INGRESS], egress_ready, free_ready);
+  endfunction
+
+  function automatic void check_forward_cycle(bit chip_edge);
+    if (!chip_edge) begin
+      if (sampled_port_open()) begin
+        closed_cycle_errors++;
+        if (closed_cycle_errors <= 4)
+          fail({"data port open in a cycle that did not end on a core_clk edge: ", sampled_port_text()});
+        else
+          failures++;
+      end
+      return;
+    end
+    forward_edges++;
+    last_edge_time = last_core_edge_time;
+    last_edge_open = sampled_port_open();
+    last_edge_text = sampled_port_text();
+  endfunction
+
+  function automatic void note_ports_open();
+    bit open;
+    open = ready_sampled[ACK] === 1'b1 && ready_sampled[TIMEOUT] === 1'b1 && ready_sampled[NACK] === 1'b1 &&
+           ready_sampled[INGRESS] === 1'b1;
+    if (open && !ports_were_open && ports_open_time < 0) ports_open_time = last_core_edge_time;
+    ports_were_open = open;
+  endfunction
+
+  function automatic void note_ports_closed();
+    if (sampled_port_open()) ports_closed_time = -1;
+    else if (ports_closed_time < 0) ports_closed_time = last_core_edge_time;
+  endfunction
+
   // SAMPLING
   function automatic void resample_outputs();
     ready_sampled[ACK] = event_ack_ready;
@@ -881,9 +974,10 @@
   endfunction
 
   // TRANSFERS AT THE EDGE JUST PASSED
-  function automatic void account_transfers();
+  // chip_edge is low at an edge that the chip side of the data ports does not see.
+  function automatic void account_transfers(bit chip_edge);
     for (int channel = 0; channel < 4; channel++) begin
-      if (channel_valid[channel] && ready_sampled[channel] === 1'b1) begin
+      if (chip_edge && channel_valid[channel] && ready_sampled[channel] === 1'b1) begin
         command_t command;
         command = current_command[channel];
         case (channel)
@@ -898,6 +992,7 @@
         endcase
         accept_cycle[channel] = cycle;
         accept_count[channel]++;
+        port_transfer_edge[channel] = forward_edges;
         channel_valid[channel] = 0;
       end
     end
@@ -905,15 +1000,17 @@
     if (egress_window_open) egress_window_cycles++;
     if (free_window_open) free_window_cycles++;
 
-    if (egress_valid_sampled === 1'b1 && egress_ready === 1'b1 && !$isunknown(egress_data_sampled[139:137])) begin
+    if (chip_edge && egress_valid_sampled === 1'b1 && egress_ready === 1'b1 && !$isunknown(egress_data_sampled[139:137])) begin
       void'(model.check_egress(egress_data_sampled, egress_last_sampled));
+      port_transfer_edge[PORT_EGRESS] = forward_edges;
       egress_beats++;
       if (egress_window_open) egress_window_beats++;
     end
-    if (free_valid_sampled === 1'b1 && free_ready === 1'b1 && !$isunknown(free_data_sampled[59:57])) begin
+    if (chip_edge && free_valid_sampled === 1'b1 && free_ready === 1'b1 && !$isunknown(free_data_sampled[59:57])) begin
       logic [31:0] address;
       address = free_data_sampled[31:0];
       void'(model.check_free(free_data_sampled));
+      port_transfer_edge[PORT_FREE] = forward_edges;
       free_words++;
       if (free_window_open) free_window_words++;
       if (!reference_state.exists(address)) fail($sformatf("reference %h returned but not held", address));
@@ -990,7 +1087,12 @@
   endfunction
 
   // DRIVING
-  function automatic void drive_inputs();
+  function automatic void drive_inputs(bit chip_edge);
+    if (chip_edge) drive_data_inputs();
+    if (axi_clk === (axi_drive_on_falling ? 1'b0 : 1'b1)) drive_axi();
+  endfunction
+
+  function automatic void drive_data_inputs();
     for (int channel = 0; channel < 4; channel++) begin
       if (!channel_valid[channel] && !channel_hold[channel] && command_queue[channel].size() > 0 &&
           (command_queue[channel][0].after_channel < 0 ||
@@ -1013,8 +1115,6 @@
 
     egress_ready = ($urandom_range(99) < egress_ready_percent);
     free_ready = ($urandom_range(99) < free_ready_percent);
-
-    if (axi_clk === (axi_drive_on_falling ? 1'b0 : 1'b1)) drive_axi();
   endfunction
 
   function automatic void drive_axi();
@@ -1032,14 +1132,24 @@
   endfunction
 
   // CYCLE LOOP
+  // In the forward test the chip side of the data ports is clocked by core_clk. It takes and
+  // offers transfers only at the clk_core edges at which core_clk rose, and holds its inputs
+  // while core_clk is stopped. The AXI master stays on axi_clk.
   initial begin
+    bit chip_edge;
     forever begin
       @(core_edge);
       #(DRIVE_DELAY);
-      account_transfers();
+      chip_edge = !forward_checks || forward_rise_time == last_core_edge_time;
+      if (forward_checks) check_forward_cycle(chip_edge);
+      account_transfers(chip_edge);
       sample_outputs();
+      if (forward_checks) begin
+        note_ports_open();
+        note_ports_closed();
+      end
       update_windows();
-      drive_inputs();
+      drive_inputs(chip_edge);
       -> cycle_done;
     end
   end
@@ -1120,6 +1230,7 @@
     if (!handshake_outputs_low()) fail({"outputs not forced low by rst_n before any clock edge: ", handshake_text()});
     #99;
     if (!handshake_outputs_low()) fail({"outputs not low while rst_n is low: ", handshake_text()});
+    forward_armed = 1;
     rst_n = 1;
     axi_rst_n = 1;
     release_time = $realtime;
@@ -1809,6 +1920,347 @@
     steps::check_all_counters();
   endtask
 
+  // FORWARDED CORE CLOCK
+  // Keeps every data port busy while forward_feeding is set. Nacks walk the lists of processes
+  // base to base + 3 for egress, segments start lists on the processes above them, and acks
+  // and timeouts release those lists again for free-return. While egress has much left to give,
+  // and while no list is ready for release, the event channels take empty processes instead,
+  // because a slice full of waiting nacks would stall the north ports.
+  task automatic feed_ports(int base);
+    int started;
+    int released;
+    int nacked;
+    int empty;
+    logic [11:0] id;
+    started = 0;
+    released = 0;
+    nacked = 0;
+    empty = 0;
+    for (int c = 0; c < NUM_CELLS; c++)
+      for (int p = 0; p < 4; p++) steps::send_list(steps::make_process_id(c, base + p), $urandom_range(8, 4));
+    while (forward_feeding) begin
+      if (command_queue[INGRESS].size() < 2) begin
+        steps::send_list(steps::make_process_id(started % NUM_CELLS, base + 4 + (started / NUM_CELLS) % 100), 2);
+        started++;
+      end
+      if (command_queue[NACK].size() == 0) begin
+        if (model.pending_egress() < 12) begin
+          steps::send_nack(steps::make_process_id(nacked % NUM_CELLS, base + (nacked / NUM_CELLS) % 4), -1);
+          nacked++;
+        end else begin
+          steps::send_nack(steps::make_process_id(empty % NUM_CELLS, base + 110 + (empty / NUM_CELLS) % 8), 0);
+          empty++;
+        end
+      end
+      for (int channel = ACK; channel <= TIMEOUT; channel++) begin
+        if (command_queue[channel].size() == 0) begin
+          if (released + 2 * NUM_CELLS < started) begin
+            id = steps::make_process_id(released % NUM_CELLS, base + 4 + (released / NUM_CELLS) % 100);
+            released++;
+          end else begin
+            id = steps::make_process_id(empty % NUM_CELLS, base + 110 + (empty / NUM_CELLS) % 8);
+            empty++;
+          end
+          if (channel == ACK) steps::send_ack(id);
+          else steps::send_timeout(id);
+        end
+      end
+      @(cycle_done);
+    end
+  endtask
+
+  task automatic start_feeding(int base);
+    egress_ready_percent = 90;
+    free_ready_percent = 90;
+    forward_feeding = 1;
+    fork
+      feed_ports(base);
+    join_none
+  endtask
+
+  task automatic wait_every_port_active(string step);
+    int waited;
+    bit active;
+    waited = 0;
+    active = 0;
+    while (!active) begin
+      @(cycle_done);
+      waited++;
+      active = 1;
+      for (int port = 0; port < 6; port++)
+        if (forward_edges - port_transfer_edge[port] > ACTIVE_EDGES) active = 0;
+      if (waited > 4000) begin
+        fail($sformatf("not every data port had traffic before the %s", step));
+        finish_run();
+      end
+    end
+  endtask
+
+  // The ports must close with traffic still running at each of them.
+  function automatic void check_ports_active(string at);
+    string names[6] = '{"ack", "timeout", "nack", "ingress", "egress", "free-return"};
+    string text;
+    text = "";
+    for (int port = 0; port < 6; port++) begin
+      text = {text, $sformatf(" %s %0d", names[port], forward_edges - port_transfer_edge[port])};
+      if (forward_edges - port_transfer_edge[port] > ACTIVE_EDGES)
+        fail($sformatf("%s: no %s transfer in the last %0d core_clk edges before the stop", at, names[port], ACTIVE_EDGES));
+    end
+    $display("%s: core_clk edges from the last transfer to the last edge:%s", at, text);
+  endfunction
+
+  // The gate closes one cycle after the ports, so core_clk's last rise must end the one closed
+  // cycle. Note that the ports count as closed from the last edge at which every ready and valid
+  // went low, so the feed must keep some port open up to the close.
+  function automatic void check_stop_after_close(string at);
+    realtime late;
+    if (stop_closed_time < 0) begin
+      fail($sformatf("%s: a data port was open at core_clk's last rise", at));
+      return;
+    end
+    late = forward_stop_time - stop_closed_time;
+    $display("%s: data ports closed at %0.3f ns, core_clk's last rise %0.3f ns (%0.2f clk_core cycles) later", at,
+             stop_closed_time, late, late / CORE_PERIOD_NS);
+    if (late < CORE_PERIOD_NS - PHASE_TOLERANCE_NS || late > CORE_PERIOD_NS + PHASE_TOLERANCE_NS)
+      fail($sformatf("%s: core_clk's last rise came %0.2f clk_core cycles after the data ports closed, not at the first edge after",
+                     at, late / CORE_PERIOD_NS));
+  endfunction
+
+  task automatic wait_forward_stop(int stops_before, real limit_ns, string after);
+    realtime start;
+    start = $realtime;
+    while (forward_stops == stops_before) begin
+      #0.5;
+      if ($realtime - start > limit_ns) begin
+        fail($sformatf("core_clk did not stop within %0.1f ns of the %s", limit_ns, after));
+        finish_run();
+      end
+    end
+  endtask
+
+  // core_clk must start with the core domain's release. Its first rise ends the first cycle in
+  // which the north readys are high, or comes at most two cycles before that cycle.
+  task automatic check_forward_start(string after);
+    int waited;
+    waited = 0;
+    while (ports_open_time < 0 && waited < 20) begin
+      @(cycle_done);
+      waited++;
+    end
+    if (!forward_running) begin
+      fail($sformatf("core_clk did not start after the %s", after));
+    end else if (ports_open_time < 0) begin
+      fail($sformatf("north readys not seen open after the %s", after));
+    end else begin
+      $display("%s: core_clk started at %0.3f ns, %0.2f clk_core cycles after the ports opened", after,
+               forward_start_time, (forward_start_time - ports_open_time) / CORE_PERIOD_NS);
+      if (forward_start_time > ports_open_time + CORE_PERIOD_NS + PHASE_TOLERANCE_NS)
+        fail($sformatf("%s: core_clk started after the first cycle with the ports open", after));
+      if (forward_start_time < ports_open_time - 2.0 * CORE_PERIOD_NS - PHASE_TOLERANCE_NS)
+        fail($sformatf("%s: core_clk started %0.1f cycles before the ports opened", after,
+                       (ports_open_time - forward_start_time) / CORE_PERIOD_NS));
+    end
+  endtask
+
+  // Acks every list left, so that every reference comes back once, then reads every counter.
+  task automatic release_lists();
+    for (int c = 0; c < NUM_CELLS; c++)
+      for (int p = 0; p < NUM_PROCESSES; p++)
+        if (model.slices[c].is_valid(p)) steps::send_ack(steps::make_process_id(c, p));
+    steps::wait_quiet(12000);
+    steps::check_references_returned();
+    steps::check_all_counters();
+  endtask
+
+  // Relock with traffic at every port. The chip side keeps its offers across the stop, and each
+  // must be taken once after the restart, which the counters and the lists show.
+  task automatic forward_relock();
+    int stops;
+    int forward_stops_before;
+    int held;
+    realtime gap;
+    start_feeding(0);
+    wait_every_port_active("relock");
+    stops = clock_stops;
+    forward_stops_before = forward_stops;
+    steps::axi_write(ADDRESS_CONTROL, 32'h0000_0002);
+    wait_forward_stop(forward_stops_before, RELOCK_START_NS, "relock");
+    forward_feeding = 0;
+    check_ports_active("relock");
+    check_stop_after_close("relock");
+    held = 0;
+    for (int channel = 0; channel < 4; channel++) held += channel_valid[channel];
+    if (held < 4) fail($sformatf("relock: the chip side held only %0d of four offers across the stop", held));
+
+    // the PLL reset stops clk_core
+    wait_clock_stop(stops, RELOCK_START_NS);
+    gap = last_core_edge_time - forward_stop_time;
+    $display("relock: clk_core ran %0.1f ns (%0d cycles) after the last core_clk rise, %0d commands held",
+             gap, int'(gap / CORE_PERIOD_NS), held);
+    if (gap < CORE_PERIOD_NS - PHASE_TOLERANCE_NS) fail("relock: clk_core stopped before core_clk had stopped");
+
+    wait_for_readys(5000.0);
+    check_forward_start("relock");
+    steps::wait_quiet();
+    if (clock_stops != stops + 1) fail($sformatf("one relock stopped clk_core %0d times", clock_stops - stops));
+    if (forward_stops != forward_stops_before + 1)
+      fail($sformatf("one relock stopped core_clk %0d times", forward_stops - forward_stops_before));
+    release_lists();
+  endtask
+
+  // Loss of lock: ref_clk is held past the PLL model's watchdog, which drops lock while the
+  // reference is still held. clk_core runs on, and the core domain sees the loss two clk_core
+  // cycles later. The ports must then close, and core_clk's last rise must be the first edge
+  // after, all before ref_clk returns. The chip side is not reset and keeps its offers, and each
+  // is taken once after the restart.
+  task automatic forward_lock_loss();
+    int forward_stops_before;
+    int held;
+    realtime reference_stop;
+    realtime closed_at;
+    start_feeding(200);
+    wait_every_port_active("loss of lock");
+    forward_stops_before = forward_stops;
+    @(posedge ref_clk);
+    reference_stop = $realtime;
+    @(negedge ref_clk);
+    reference_held = 1;
+    fork
+      begin
+        #(REFERENCE_GAP_NS);
+        reference_held = 0;
+      end
+    join_none
+
+    // The ports close at a clk_core edge, so the cycle loop samples them as at any other edge.
+    closed_at = -1;
+    while (forward_stops == forward_stops_before &&
+           $realtime - reference_stop < REFERENCE_GAP_NS + RELOCK_START_NS) begin
+      if (!datapath_closed())
+        closed_at = -1;
+      else if (closed_at < 0)
+        closed_at = $realtime;
+      #0.02;
+    end
+    forward_feeding = 0;
+    if (forward_stops == forward_stops_before) begin
+      fail("core_clk did not stop after the loss of lock");
+      finish_run();
+    end
+    if (!reference_held) fail("loss of lock: core_clk still ran when ref_clk returned");
+    check_ports_active("loss of lock");
+    held = 0;
+    for (int channel = 0; channel < 4; channel++) held += channel_valid[channel];
+    if (held < 4) fail($sformatf("loss of lock: the chip side held only %0d of four offers across the stop", held));
+    forget_traffic();
+
+    // closed before the last rise
+    if (closed_at < 0) begin
+      fail("loss of lock: the ports were not closed when core_clk stopped");
+    end else begin
+      $display("loss of lock: ports closed %0.1f ns after the last ref_clk rise, %0d commands held",
+               closed_at - reference_stop, held);
+      if (closed_at >= forward_stop_time)
+        fail("loss of lock: the ports closed only after core_clk's last rise");
+    end
+    check_stop_after_close("loss of lock");
+
+    wait_for_readys(5000.0);
+    check_forward_start("loss of lock");
+    steps::wait_quiet();
+    release_lists();
+  endtask
+
+  // rst_n in mid-traffic. late_phase asserts it just before a ref_clk edge at which clk_core
+  // rises, so that the PLL reset meets the first clk_core edge after rst_n. Otherwise it comes
+  // 2 ns after a ref_clk edge, and the PLL reset eight nanoseconds later.
+  task automatic forward_reset(bit late_phase);
+    int forward_stops_before;
+    realtime reset_at;
+    realtime coincident;
+    string name;
+    name = late_phase ? "rst_n before a reference edge" : "rst_n after a reference edge";
+    start_feeding(300);
+    wait_every_port_active(name);
+    if (late_phase) begin
+      coincident = -1;
+      while (coincident < 0) begin
+        realtime reference_edge;
+        @(posedge ref_clk);
+        reference_edge = $realtime;
+        #0.01;
+        if (last_core_edge_time == reference_edge) coincident = reference_edge;
+      end
+      #(coincident + 20.0 - 0.3 - $realtime);
+    end else begin
+      @(posedge ref_clk);
+      #2.0;
+    end
+    forward_feeding = 0;
+    forward_stops_before = forward_stops;
+    rst_n = 0;
+    reset_at = $realtime;
+    #0.05;
+    if (!handshake_outputs_low()) fail({name, ": outputs not forced low at once: ", handshake_text()});
+    forget_traffic();
+    drop_commands(1);
+    axi_master_reset();
+    resample_outputs();
+    wait_forward_stop(forward_stops_before, 50.0, name);
+    $display("%s: core_clk's last rise at %0.3f ns from rst_n", name, forward_stop_time - reset_at);
+    if (forward_stop_time - reset_at > CORE_PERIOD_NS + PHASE_TOLERANCE_NS)
+      fail($sformatf("%s: core_clk rose %0.3f ns after rst_n", name, forward_stop_time - reset_at));
+
+    #200;
+    rst_n = 1;
+    wait_for_readys(5000.0);
+    check_forward_start(name);
+    for (int c = 0; c < NUM_CELLS; c++) steps::send_list(steps::make_process_id(c, 300), 3);
+    steps::wait_quiet();
+    for (int c = 0; c < NUM_CELLS; c++) steps::send_nack(steps::make_process_id(c, 300), 0);
+    steps::wait_quiet();
+    release_lists();
+  endtask
+
+  // With the PLL in reset, scan_mode must open the gate for scan_clk.
+  task automatic forward_scan_clock();
+    int wrong;
+    rst_n = 0;
+    #0.05;
+    forget_traffic();
+    drop_commands(1);
+    axi_master_reset();
+    resample_outputs();
+    #50;
+    @(negedge ref_clk);
+    forward_scan = 1;
+    scan_mode = 1;
+    #1;
+    wrong = 0;
+    repeat (8) begin
+      scan_clk = 1;
+      #0.01;
+      if (core_clk !== 1'b1) wrong++;
+      #4.99;
+      scan_clk = 0;
+      #0.01;
+      if (core_clk !== 1'b0) wrong++;
+      #4.99;
+    end
+    if (wrong > 0) fail($sformatf("core_clk missed %0d of 16 scan_clk edges in scan mode", wrong));
+    else $display("scan mode: core_clk followed 16 scan_clk edges");
+  endtask
+
+  task automatic run_forward();
+    check_forward_start("power-up");
+    forward_relock();
+    forward_lock_loss();
+    forward_reset(0);
+    forward_reset(1);
+    forward_scan_clock();
+    $display("core_clk: %0d rising edges seen by the chip side, %0d stops", forward_edges, forward_stops);
+  endtask
+
   // REGISTER MAP
   task automatic run_registers();
     logic [31:0] data;
@@ -1999,6 +2451,26 @@
     aw_accept_count = 0;
     egress_beats = 0;
     free_words = 0;
+    forward_armed = 0;
+    forward_feeding = 0;
+    forward_scan = 0;
+    forward_running = 0;
+    reference_held = 0;
+    forward_stops = 0;
+    forward_unknown = 0;
+    closed_cycle_errors = 0;
+    forward_edges = 0;
+    forward_rise_time = -1;
+    forward_fall_time = -1;
+    forward_start_time = -1;
+    forward_stop_time = -1;
+    ports_open_time = -1;
+    ports_were_open = 0;
+    ports_closed_time = -1;
+    stop_closed_time = -1;
+    last_edge_time = -1;
+    last_edge_open = 0;
+    for (int port = 0; port < 6; port++) port_transfer_edge[port] = -1000;
     skip_stability = 1;
     b_waiting = 0;
     r_waiting = 0;
@@ -2027,6 +2499,7 @@
       current_command[channel] = steps::new_command(12'h0);
     end
     if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
+    forward_checks = test_name == "forward";
     seed = 1;
     void'($value$plusargs("seed=%d", seed));
     void'($urandom(seed));
@@ -2042,9 +2515,60 @@
       "relock": run_relock();
       "registers": run_registers();
       "full": run_full();
+      "forward": run_forward();
       default: fail({"unknown test ", test_name});
     endcase
     finish_run();
   end
 
+  // FORWARDED CLOCK MONITORS
+  // These come after every other process, so that the random streams of the other tests do
+  // not change.
+  always @(core_clk) begin
+    if (forward_checks && forward_armed) begin
+      if (core_clk !== 1'b0 && core_clk !== 1'b1) begin
+        forward_unknown++;
+        if (forward_unknown <= 4) fail($sformatf("core_clk is %b", core_clk));
+        forward_rise_time = -1;
+        forward_fall_time = -1;
+      end else if (core_clk === 1'b1) begin
+        if (forward_fall_time >= 0 && !forward_scan) check_phase(0, $realtime - forward_fall_time);
+        forward_rise_time = $realtime;
+        if (!forward_running) begin
+          forward_running = 1;
+          forward_start_time = $realtime;
+        end
+      end else begin
+        if (forward_rise_time >= 0 && !forward_scan) check_phase(1, $realtime - forward_rise_time);
+        forward_fall_time = $realtime;
+      end
+    end
+  end
+
+  // A stop must leave core_clk low, after an edge that could carry no transfer. rst_n is the
+  // exception, since it stops core_clk at once with the chip in reset too, and forward_reset
+  // checks that it closes the ports at once. A rise that the bench saw at no clk_core edge is
+  // judged by the outputs at the stop.
+  initial begin
+    forever begin
+      #0.5;
+      if (forward_checks && forward_armed && !forward_scan && forward_running &&
+          $realtime - forward_rise_time > FORWARD_STOP_NS) begin
+        forward_running = 0;
+        forward_stops++;
+        forward_stop_time = forward_rise_time;
+        stop_closed_time = ports_closed_time;
+        if (ports_open_time < 0)
+          fail($sformatf("core_clk ran from %0.3f ns to %0.3f ns with the ports never open", forward_start_time,
+                         forward_stop_time));
+        ports_open_time = -1;
+        if (core_clk !== 1'b0) fail($sformatf("core_clk stopped at %b", core_clk));
+        if (rst_n === 1'b1 && last_edge_time == forward_stop_time && last_edge_open)
+          fail({"the last core_clk edge before the stop could carry a transfer: ", last_edge_text});
+        if (rst_n === 1'b1 && last_edge_time != forward_stop_time && !datapath_closed())
+          fail({"core_clk stopped after a rise between clk_core edges, with a data port open: ", handshake_text()});
+      end
+    end
+  end
+
 endmodule
--- a/tb/scan_shift_tb.sv
+++ b/tb/scan_shift_tb.sv
@@ -25,12 +25,14 @@
 
   if (TOP) begin : g_top
     wire unused_axi_clk;
+    wire unused_core_clk;
 
     harq_top dut (
       .ref_clk             (ref_clk),
       .rst_n               (rst_n),
       .axi_rst_n           (axi_rst_n),
       .axi_clk             (unused_axi_clk),
+      .core_clk            (unused_core_clk),
       .event_ack_valid     (1'b0),
       .event_ack_ready     (),
       .event_ack_id        (12'd0),
