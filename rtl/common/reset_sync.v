// Reset synchronizer, asserted at once and released after two clock edges.
module reset_sync (
    input  wire clk,
    input  wire rst_n,
    input  wire test_mode,
    output wire rst_n_out
);

    wire first_stage_n;
    wire synchronized_n;

    // The kit flop has only an inverted output. The first stage clears and the
    // second sets, so the second stage's QN is low in reset and rises two edges
    // after the release.
    DFFASRHQNx1_ASAP7_75t_R u_first_stage (
        .CLK    (clk),
        .D      (1'b1),
        .RESETN (rst_n),
        .SETN   (1'b1),
        .QN     (first_stage_n)
    );

    DFFASRHQNx1_ASAP7_75t_R u_second_stage (
        .CLK    (clk),
        .D      (first_stage_n),
        .RESETN (1'b1),
        .SETN   (rst_n),
        .QN     (synchronized_n)
    );

    // BYPASS IN TEST
    // Built from kit cells, so that synthesis cannot fold the raw reset into a
    // covering term that reaches the output in functional mode.
    wire test_mode_n;

    INVx1_ASAP7_75t_R u_test_mode_inverter (
        .A (test_mode),
        .Y (test_mode_n)
    );

    AO22x1_ASAP7_75t_R u_bypass (
        .A1 (rst_n),
        .A2 (test_mode),
        .B1 (synchronized_n),
        .B2 (test_mode_n),
        .Y  (rst_n_out)
    );

endmodule
