`timescale 1ns/1ps

module four_state_tb;
  parameter bit TOP = 1;                   // harq_top, else harq_slice alone

  localparam real CORE_PERIOD = 1.176;     // slice clock, 850 MHz
  localparam int  IDLE_CYCLES = 100;
  localparam int  SHIFT_CYCLES = 64;
  localparam real OPEN_LIMIT_NS = 3000.0;
  localparam real WATCHDOG_NS = 20000.0;

  // INPUTS
  logic         ref_clk;
  logic         scan_clk;
  logic         rst_n;
  logic         axi_rst_n;
  logic         scan_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic         egress_ready;
  logic         free_ready;

  logic         event_ack_valid;
  logic [11:0]  event_ack_id;
  logic         event_nack_valid;
  logic [11:0]  event_nack_id;
  logic [17:0]  event_nack_size;
  logic         event_timeout_valid;
  logic [11:0]  event_timeout_id;
  logic         ingress_valid;
  logic [139:0] ingress_data;

  logic [11:0]  s_axi_awaddr;
  logic         s_axi_awvalid;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  logic         s_axi_wvalid;
  logic         s_axi_bready;
  logic [11:0]  s_axi_araddr;
  logic         s_axi_arvalid;
  logic         s_axi_rready;

  logic         slice_clk;
  logic         event_valid;
  logic [2:0]   reg_addr;

  // CONTROL OUTPUTS
  wire          axi_clk;
  wire          event_ack_ready;
  wire          event_nack_ready;
  wire          event_timeout_ready;
  wire          ingress_ready;
  wire          egress_valid;
  wire          egress_last;
  wire          free_valid;
  wire          s_axi_awready;
  wire          s_axi_wready;
  wire  [1:0]   s_axi_bresp;
  wire          s_axi_bvalid;
  wire          s_axi_arready;
  wire  [31:0]  s_axi_rdata;
  wire  [1:0]   s_axi_rresp;
  wire          s_axi_rvalid;
  wire  [15:0]  scan_out;
  wire          credit;
  wire          ingress_full;
  wire  [31:0]  reg_rdata;

  if (TOP) begin : g_top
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
      .egress_data         (),
      .egress_last         (egress_last),
      .free_valid          (free_valid),
      .free_ready          (free_ready),
      .free_data           (),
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
    assign credit = 1'b0;
    assign ingress_full = 1'b0;
    assign reg_rdata = '0;
  end else begin : g_slice
    // In shift the slice clock is the scan clock, as the top's clock mux makes it.
    assign slice_clk = scan_mode ? scan_clk : ref_clk;

    harq_slice dut (
      .clk           (slice_clk),
      .rst_n         (rst_n),
      .event_valid   (event_valid),
      .event_kind    (2'd0),
      .event_process (event_ack_id[8:0]),
      .event_size    (event_nack_size),
      .ingress_valid (ingress_valid),
      .ingress_data  (ingress_data[136:0]),
      .credit        (credit),
      .ingress_full  (ingress_full),
      .egress_valid  (egress_valid),
      .egress_ready  (egress_ready),
      .egress_data   (),
      .egress_last   (egress_last),
      .egress_done   (1'b0),
      .free_valid    (free_valid),
      .free_ready    (free_ready),
      .free_data     (),
      .reg_addr      (reg_addr),
      .reg_rdata     (reg_rdata),
      .scan_en       (scan_en),
      .scan_in       (scan_in[1:0]),
      .scan_out      (scan_out[1:0])
    );
    assign scan_out[15:2] = '0;
    assign axi_clk = 1'b0;
    assign {event_ack_ready, event_nack_ready, event_timeout_ready, ingress_ready} = 4'b0;
    assign {s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid} = 5'b0;
    assign {s_axi_bresp, s_axi_rresp, s_axi_rdata} = '0;
  end

  // RESULTS
  int  failures;
  int  samples;
  bit  checking;
  bit  shifting;
  bit  reported [string];

  function automatic void fail(string message);
    failures++;
    $display("FAIL %0.3f ns: %s", $realtime, message);
  endfunction

  task automatic finish_run();
    $display("%0d samples of the control outputs checked", samples);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d failures", failures);
      $display("BENCH FAIL");
      $error("four-state check failed");
    end
    $finish;
  endtask

  initial begin
    #(WATCHDOG_NS);
    fail("watchdog expired");
    finish_run();
  end

  // CLOCKS
  // In the slice's own run, ref_clk stands for clk_core.
  initial begin
    ref_clk = 1'b0;
    if (TOP) forever #5 ref_clk = ~ref_clk;
    else forever #(CORE_PERIOD / 2.0) ref_clk = ~ref_clk;
  end

  initial begin
    scan_clk = 1'b0;
    forever #5 scan_clk = ~scan_clk;
  end

  // A core cycle is one edge of the forwarded axi_clk at the top, one rising edge of the slice clock.
  event core_edge;
  int   core_cycles;
  real  last_core_edge;

  if (TOP) begin : g_top_edges
    always @(posedge axi_clk or negedge axi_clk) begin
      core_cycles++;
      last_core_edge = $realtime;
      -> core_edge;
    end
  end else begin : g_slice_edges
    always @(posedge slice_clk) begin
      core_cycles++;
      -> core_edge;
    end
  end

  // X CHECKS
  // Each signal is named once in the log, at its first unknown sample.
  function automatic void check_known(string name, logic [31:0] value);
    if ($isunknown(value)) begin
      if (!reported.exists(name)) fail($sformatf("%s is %b", name, value));
      reported[name] = 1;
    end
  endfunction

  // Handshakes count from the release of rst_n. The other outputs count once the logic behind
  // the ports has left its reset, which at the top needs the PLL's clock.
  bit settled;

  function automatic void check_outputs();
    samples++;
    check_known("event_ack_ready", event_ack_ready);
    check_known("event_nack_ready", event_nack_ready);
    check_known("event_timeout_ready", event_timeout_ready);
    check_known("ingress_ready", ingress_ready);
    check_known("egress_valid", egress_valid);
    check_known("free_valid", free_valid);
    check_known("s_axi_awready", s_axi_awready);
    check_known("s_axi_wready", s_axi_wready);
    check_known("s_axi_bvalid", s_axi_bvalid);
    check_known("s_axi_arready", s_axi_arready);
    check_known("s_axi_rvalid", s_axi_rvalid);
    check_known("credit", credit);
    if (!settled) return;
    check_known("egress_last", egress_last);
    check_known("s_axi_bresp", s_axi_bresp);
    check_known("s_axi_rresp", s_axi_rresp);
    check_known("ingress_full", ingress_full);
    check_known("reg_rdata", reg_rdata);
    check_known("axi_clk", axi_clk);
    if (shifting) check_known("scan_out", scan_out);
  endfunction

  // Samples fall 0.3 ns after each core edge and 1 ns after each ref_clk edge, clear of both.
  always @(core_edge) begin
    #0.3;
    if (checking) check_outputs();
  end

  always @(posedge ref_clk) begin
    #1;
    if (checking && TOP) check_outputs();
  end

  // INPUT DRIVING
  task automatic drive_idle(bit ready);
    event_ack_valid = 1'b0;
    event_ack_id = '0;
    event_nack_valid = 1'b0;
    event_nack_id = '0;
    event_nack_size = '0;
    event_timeout_valid = 1'b0;
    event_timeout_id = '0;
    event_valid = 1'b0;
    ingress_valid = 1'b0;
    ingress_data = '0;
    egress_ready = ready;
    free_ready = ready;
    s_axi_awaddr = '0;
    s_axi_awvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = ready;
    s_axi_araddr = '0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = ready;
    reg_addr = '0;
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(core_edge);
  endtask

  // AXI MASTER
  // Inputs change after the falling edge of axi_clk, and a handshake seen before the rising
  // edge completes on it, because the slave's outputs change only on rising edges.
  task automatic axi_write(logic [11:0] address, logic [31:0] data);
    bit address_taken;
    bit data_taken;
    @(negedge axi_clk);
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hf;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b1;
    address_taken = 0;
    data_taken = 0;
    while (!address_taken || !data_taken) begin
      #0.1;
      if (s_axi_awvalid && s_axi_awready === 1'b1) address_taken = 1;
      if (s_axi_wvalid && s_axi_wready === 1'b1) data_taken = 1;
      @(negedge axi_clk);
      if (address_taken) s_axi_awvalid = 1'b0;
      if (data_taken) s_axi_wvalid = 1'b0;
    end
    while (s_axi_bvalid !== 1'b1) @(negedge axi_clk);
    if (s_axi_bresp !== 2'b00) fail($sformatf("write of %h answered %b", address, s_axi_bresp));
    @(negedge axi_clk);
  endtask

  task automatic axi_read(logic [11:0] address, output logic [31:0] data);
    @(negedge axi_clk);
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    #0.1;
    while (s_axi_arready !== 1'b1) begin
      @(negedge axi_clk);
      #0.1;
    end
    @(negedge axi_clk);
    s_axi_arvalid = 1'b0;
    while (s_axi_rvalid !== 1'b1) @(negedge axi_clk);
    data = s_axi_rdata;
    check_known($sformatf("s_axi_rdata of %h", address), data);
    if (s_axi_rresp !== 2'b00) fail($sformatf("read of %h answered %b", address, s_axi_rresp));
    @(negedge axi_clk);
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] expected, logic [31:0] mask);
    logic [31:0] data;
    axi_read(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("register %h read %h, expected %h under mask %h", address, data, expected, mask));
    else
      $display("register %h read %h", address, data);
  endtask

  // SLICE COUNTERS
  // reg_rdata gives the counter of the cycle before's reg_addr.
  task automatic read_slice_counters();
    for (int k = 0; k < 8; k++) begin
      @(negedge slice_clk);
      reg_addr = k[2:0];
      @(negedge slice_clk);
      @(negedge slice_clk);
      check_known($sformatf("reg_rdata of counter %0d", k), reg_rdata);
      $display("slice counter %0d read %h", k, reg_rdata);
    end
  endtask

  function automatic bit handshakes_low();
    return {event_ack_ready, event_nack_ready, event_timeout_ready, ingress_ready, egress_valid, free_valid,
            s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid} === 11'b0;
  endfunction

  // PORTS OPEN
  function automatic bit ports_open();
    return event_ack_ready === 1'b1 && ingress_ready === 1'b1 && s_axi_awready === 1'b1 && s_axi_arready === 1'b1;
  endfunction

  // SEQUENCE
  initial begin
    real released_at;
    logic [31:0] data;
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    drive_idle(0);

    // Power-up with the resets asserted. The top forces its handshakes low before any edge.
    #1;
    if (TOP && !handshakes_low())
      fail($sformatf("handshakes not forced low by rst_n: ready %b%b%b%b valid %b%b axi %b%b%b%b%b",
                     event_ack_ready, event_nack_ready, event_timeout_ready, ingress_ready, egress_valid, free_valid,
                     s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid));
    #99;
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    released_at = $realtime;
    checking = 1;
    settled = !TOP;

    if (TOP) begin
      while (!ports_open() && $realtime - released_at < OPEN_LIMIT_NS) #1;
      if (ports_open()) begin
        $display("ports open %0.1f ns after the reset", $realtime - released_at);
      end else begin
        fail($sformatf("ports not open %0.1f ns after the reset, with %0d core edges, the last at %0.1f ns",
                       $realtime - released_at, core_cycles, last_core_edge));
        finish_run();
      end
      settled = 1;
    end

    // Idle with the readies low, then high.
    wait_cycles(IDLE_CYCLES);
    drive_idle(1);
    wait_cycles(IDLE_CYCLES);

    // A few register accesses
    if (TOP) begin
      expect_register(12'h000, 32'h4851_0001, 32'hffff_ffff);
      expect_register(12'h00c, 32'h0000_0001, 32'h0000_0007);
      expect_register(12'h008, 32'h0000_0111, 32'h0000_033f);
      axi_write(12'h008, 32'h0000_0111);
      expect_register(12'h008, 32'h0000_0111, 32'h0000_033f);
      expect_register(12'h1b4, 32'h0000_0400, 32'hffff_ffff);
    end else begin
      read_slice_counters();
    end
    wait_cycles(IDLE_CYCLES);

    // Shift
    scan_mode = 1'b1;
    scan_en = 1'b1;
    shifting = 1;
    for (int t = 0; t < SHIFT_CYCLES; t++) begin
      @(negedge scan_clk);
      scan_in = 16'($urandom);
    end
    @(negedge scan_clk);
    $display("%0d core cycles, %0.1f ns", core_cycles, $realtime);
    finish_run();
  end

endmodule
