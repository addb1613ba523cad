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
    assign rst_n_out = test_mode ? rst_n : synchronized_n;

endmodule
