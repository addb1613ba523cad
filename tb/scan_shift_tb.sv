`timescale 1ns/1ps

module scan_shift_tb;
  parameter bit TOP = 1;                   // harq_top, else harq_slice alone

  localparam int MAX_CHAINS = 16;
  localparam int MAX_LENGTH = 6000;
  localparam int MARGIN = 200;             // shift cycles beyond the longest expected chain
  localparam int RESET_EDGES = 2;

  // Capture must change most flops between complementary loads, and must not leave the flops
  // that have a reset value on that value in both captures.
  localparam real MIN_DIFFERING = 0.5;
  localparam real MAX_AT_RESET = 0.9;

  // DUT PORTS
  logic                  scan_clk;
  logic                  scan_en;
  logic                  scan_mode;
  logic                  rst_n;
  logic                  axi_rst_n;
  logic                  ref_clk;
  logic [MAX_CHAINS-1:0] scan_in;
  wire  [MAX_CHAINS-1:0] scan_out;

  if (TOP) begin : g_top
    wire unused_axi_clk;

    harq_top dut (
      .ref_clk             (ref_clk),
      .rst_n               (rst_n),
      .axi_rst_n           (axi_rst_n),
      .axi_clk             (unused_axi_clk),
      .event_ack_valid     (1'b0),
      .event_ack_ready     (),
      .event_ack_id        (12'd0),
      .event_nack_valid    (1'b0),
      .event_nack_ready    (),
      .event_nack_id       (12'd0),
      .event_nack_size     (18'd0),
      .event_timeout_valid (1'b0),
      .event_timeout_ready (),
      .event_timeout_id    (12'd0),
      .ingress_valid       (1'b0),
      .ingress_ready       (),
      .ingress_data        (140'd0),
      .egress_valid        (),
      .egress_ready        (1'b1),
      .egress_data         (),
      .egress_last         (),
      .free_valid          (),
      .free_ready          (1'b1),
      .free_data           (),
      .s_axi_awaddr        (12'd0),
      .s_axi_awvalid       (1'b0),
      .s_axi_awready       (),
      .s_axi_wdata         (32'd0),
      .s_axi_wstrb         (4'd0),
      .s_axi_wvalid        (1'b0),
      .s_axi_wready        (),
      .s_axi_bresp         (),
      .s_axi_bvalid        (),
      .s_axi_bready        (1'b1),
      .s_axi_araddr        (12'd0),
      .s_axi_arvalid       (1'b0),
      .s_axi_arready       (),
      .s_axi_rdata         (),
      .s_axi_rresp         (),
      .s_axi_rvalid        (),
      .s_axi_rready        (1'b1),
      .scan_clk            (scan_clk),
      .scan_mode           (scan_mode),
      .scan_en             (scan_en),
      .scan_in             (scan_in[15:0]),
      .scan_out            (scan_out[15:0])
    );
  end else begin : g_slice
    harq_slice dut (
      .clk           (scan_clk),
      .rst_n         (rst_n),
      .event_valid   (1'b0),
      .event_kind    (2'd0),
      .event_process (9'd0),
      .event_size    (18'd0),
      .ingress_valid (1'b0),
      .ingress_data  (137'd0),
      .credit        (),
      .ingress_full  (),
      .egress_valid  (),
      .egress_ready  (1'b1),
      .egress_data   (),
      .egress_last   (),
      .egress_done   (1'b0),
      .free_valid    (),
      .free_ready    (1'b1),
      .free_data     (),
      .reg_addr      (3'd0),
      .reg_rdata     (),
      .scan_en       (scan_en),
      .scan_in       (scan_in[1:0]),
      .scan_out      (scan_out[1:0])
    );
    assign scan_out[MAX_CHAINS-1:2] = '0;
  end

  // EXPECTED CHAINS
  int chains;
  int expected_length [MAX_CHAINS];
  bit expected_invert [MAX_CHAINS];
  int window;
  int failures;

  // PATTERNS AND RESULTS
  // Bit t of a pattern enters its chain in shift cycle t. Bit t of a result is the output
  // sampled before the rising edge of shift cycle t, so the last flop comes first.
  logic pattern [MAX_CHAINS][MAX_LENGTH];
  logic flushed [MAX_CHAINS][MAX_LENGTH];
  logic shifted [MAX_CHAINS][MAX_LENGTH];
  logic captured_a [MAX_CHAINS][MAX_LENGTH];
  logic captured_b [MAX_CHAINS][MAX_LENGTH];
  logic reset_a [MAX_CHAINS][MAX_LENGTH];
  logic reset_b [MAX_CHAINS][MAX_LENGTH];
  int   measured_length [MAX_CHAINS];

  function automatic void fail(string message);
    failures++;
    $display("FAIL %s", message);
  endfunction

  initial begin
    ref_clk = 1'b0;
    forever #5 ref_clk = ~ref_clk;
  end

  // CLOCKING
  // Inputs change 1 ns after the falling edge, the outputs are sampled 3 ns later with the
  // clock still low, and the rising edge follows at 4 ns.
  logic [MAX_CHAINS-1:0] sampled;

  task automatic clock_cycle();
    #3 sampled = scan_out;
    #1 scan_clk = 1'b1;
    #5 scan_clk = 1'b0;
    #1;
  endtask

  // One pass of window shift cycles. source: 0 zeros, 1 the pattern, 2 its complement.
  task automatic shift_pass(int source, ref logic result [MAX_CHAINS][MAX_LENGTH]);
    scan_en = 1'b1;
    for (int t = 0; t < window; t++) begin
      for (int k = 0; k < chains; k++)
        scan_in[k] = source_bit(source, k, t);
      clock_cycle();
      for (int k = 0; k < chains; k++)
        result[k][t] = sampled[k];
    end
    $display("%0.1f us: pass of %s done", $realtime / 1000.0,
             source == 0 ? "zeros" : source == 1 ? "the pattern" : "its complement");
  endtask

  function automatic logic source_bit(int source, int k, int t);
    return (source == 0) ? 1'b0 : (source == 1) ? pattern[k][t] : ~pattern[k][t];
  endfunction

  // Bits that left the chain after the whole chain had been passed, which must repeat the input.
  function automatic int tail_errors(const ref logic result [MAX_CHAINS][MAX_LENGTH], input int source,
                                     input int k, input int length, input bit invert);
    int wrong;
    wrong = 0;
    for (int t = length; t < window; t++)
      if (result[k][t] !== (source_bit(source, k, t - length) ^ invert)) wrong++;
    return wrong;
  endfunction

  // A functional capture with the resets released, or edges with rst_n asserted.
  task automatic capture(bit in_reset);
    scan_en = 1'b0;
    rst_n = ~in_reset;
    repeat (in_reset ? RESET_EDGES : 1) clock_cycle();
    rst_n = 1'b1;
    scan_en = 1'b1;
  endtask

  function automatic logic next_bit(inout logic [31:0] state);
    state = {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
    return state[0];
  endfunction

  // SETTINGS
  initial begin
    int longest;
    logic [31:0] state;
    if (!$value$plusargs("chains=%d", chains)) chains = TOP ? 16 : 2;
    if (chains > MAX_CHAINS) begin
      fail($sformatf("%0d chains, more than the bench's %0d", chains, MAX_CHAINS));
      chains = MAX_CHAINS;
    end
    longest = 0;
    for (int k = 0; k < chains; k++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", k), expected_length[k])) begin
        fail($sformatf("no +length%0d given", k));
        expected_length[k] = 0;
      end
      if (!$value$plusargs($sformatf("invert%0d=%%d", k), expected_invert[k])) expected_invert[k] = 0;
      if (expected_length[k] > longest) longest = expected_length[k];
    end
    window = longest + MARGIN;
    if (window > MAX_LENGTH) begin
      fail($sformatf("chains of %0d flops exceed the bench's %0d", longest, MAX_LENGTH - MARGIN));
      window = MAX_LENGTH;
    end

    // The first bit of each pattern is a one, the marker that measures the length.
    for (int k = 0; k < chains; k++) begin
      state = 32'h1234_5678 ^ (32'h9e37_79b9 * (k + 1));
      pattern[k][0] = 1'b1;
      for (int t = 1; t < window; t++) pattern[k][t] = next_bit(state);
    end
  end

  // SEQUENCE
  initial begin
    // A functional reset first, so that no unknown value is shifted into the PLL's controls.
    scan_clk = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b1;
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    scan_in = '0;
    #1;
    repeat (4) clock_cycle();
    rst_n = 1'b1;
    axi_rst_n = 1'b1;

    $display("shift: %0d chains, %0d cycles a pass", chains, window);
    shift_pass(0, flushed);
    shift_pass(1, shifted);
    capture(0);
    shift_pass(2, captured_a);
    capture(0);
    shift_pass(1, captured_b);
    capture(1);
    shift_pass(2, reset_a);
    capture(1);
    shift_pass(0, reset_b);
    check_chains();
    check_capture();

    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d failures", failures);
      $display("BENCH FAIL");
      $error("scan shift failed");
    end
    $finish;
  end

  // CHAIN CHECKS
  // After the flush a chain gives a steady level, which is its polarity. The marker then shows
  // the length, and in every pass the bits after that many cycles must repeat the input.
  task automatic check_chains();
    for (int k = 0; k < chains; k++) begin
      int length;
      int wrong;
      bit invert;
      measured_length[k] = -1;
      if (flushed[k][window - 1] !== 1'b0 && flushed[k][window - 1] !== 1'b1) begin
        fail($sformatf("chain %0d: output %b after %0d zeros", k, flushed[k][window - 1], window));
        continue;
      end
      invert = flushed[k][window - 1];
      length = -1;
      for (int t = 0; t < window && length < 0; t++)
        if (shifted[k][t] !== invert) length = t;
      measured_length[k] = length;
      if (length < 0) begin
        fail($sformatf("chain %0d: marker not seen in %0d cycles", k, window));
        continue;
      end
      wrong = tail_errors(flushed, 0, k, length, invert) + tail_errors(shifted, 1, k, length, invert) +
              tail_errors(captured_a, 2, k, length, invert) + tail_errors(captured_b, 1, k, length, invert) +
              tail_errors(reset_a, 2, k, length, invert) + tail_errors(reset_b, 0, k, length, invert);
      if (wrong != 0)
        fail($sformatf("chain %0d: %0d of %0d bits wrong behind the first %0d cycles of each pass", k, wrong,
                       6 * (window - length), length));
      else if (length != expected_length[k])
        fail($sformatf("chain %0d: %0d flops, expected %0d", k, length, expected_length[k]));
      else if (invert != expected_invert[k])
        fail($sformatf("chain %0d: %s, expected the other polarity", k, invert ? "inverting" : "non-inverting"));
      else
        $display("PASS chain %0d: %0d flops, %s, %0d bits intact", k, length,
                 invert ? "inverting" : "non-inverting", 6 * (window - length));
    end
  endtask

  // CAPTURE CHECKS
  // Position t of a result is the flop t places before the output. A flop whose two reset
  // captures agree has that reset value.
  task automatic check_capture();
    int total;
    int unknown;
    int differing;
    int with_reset;
    int at_reset;
    total = 0;
    unknown = 0;
    differing = 0;
    with_reset = 0;
    at_reset = 0;
    for (int k = 0; k < chains; k++) begin
      int chain_total;
      int chain_differing;
      if (measured_length[k] != expected_length[k]) continue;
      chain_total = expected_length[k];
      chain_differing = 0;
      for (int t = 0; t < chain_total; t++) begin
        logic a;
        logic b;
        a = captured_a[k][t];
        b = captured_b[k][t];
        if ((a !== 1'b0 && a !== 1'b1) || (b !== 1'b0 && b !== 1'b1)) unknown++;
        else if (a != b) chain_differing++;
        if ((reset_a[k][t] === 1'b0 || reset_a[k][t] === 1'b1) && reset_a[k][t] === reset_b[k][t]) begin
          with_reset++;
          if (a === reset_a[k][t] && b === reset_a[k][t]) at_reset++;
        end
      end
      total += chain_total;
      differing += chain_differing;
      $display("chain %0d: %0d of %0d flops differ between the two captures", k, chain_differing, chain_total);
    end
    if (total == 0) begin
      fail("no chain to judge the capture on");
      return;
    end
    $display("capture: %0d flops, %0d differ, %0d unknown, %0d with a reset value, %0d of them at it in both",
             total, differing, unknown, with_reset, at_reset);
    if (differing < MIN_DIFFERING * total)
      fail($sformatf("capture: only %0d of %0d flops differ between complementary loads", differing, total));
    else
      $display("PASS capture: %0.1f%% of the flops differ between complementary loads", 100.0 * differing / total);
    if (with_reset == 0 || at_reset > MAX_AT_RESET * with_reset)
      fail($sformatf("capture: %0d of %0d flops with a reset value hold it after both captures", at_reset, with_reset));
    else
      $display("PASS capture: %0.1f%% of the flops with a reset value hold it after both captures",
               100.0 * at_reset / with_reset);
  endtask

endmodule
