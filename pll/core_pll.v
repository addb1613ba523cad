// Behavioural model of the core PLL for simulation.
`timescale 1ns / 1ps
module core_pll (
    input  wire       ref_clk,
    input  wire       reset,
    input  wire [5:0] fb_div,
    input  wire [1:0] out_div,
    output wire       lock,
    output wire       clk_out
);

    // The output period is the 100 MHz reference period times 2^out_div / fb_div.
    // Edge times are kept in whole picoseconds of an exact schedule, so the mean
    // frequency is exact (850 MHz for fb_div 17 and out_div 1).
    localparam integer REFERENCE_PS = 10000;
    localparam integer LOCK_CYCLES = 20;
    localparam integer WATCHDOG_PS = 30000;

    integer   numerator = 1;
    integer   denominator = 1;
    integer   half_index = 0;
    integer   delay_ps = 1;
    reg       phase = 1'b0;
    reg [5:0] lock_count = 6'd0;
    reg       locked = 1'b0;
    integer   reference_edges = 0;
    integer   watched_edges = 0;
    integer   losses = 0;
    integer   losses_seen = 0;

    // OUTPUT CLOCK
    always begin
        if (reset !== 1'b0) begin
            phase = 1'b0;
            half_index = 0;
            @(negedge reset);
        end else if (^{fb_div, out_div} === 1'bx) begin
            // Unknown divider settings, as after a scan capture, give an
            // unknown clock until they are known again.
            phase = 1'bx;
            @(fb_div or out_div or reset);
        end else begin
            numerator = REFERENCE_PS * (1 << out_div);
            denominator = 2 * ((fb_div == 6'd0) ? 1 : {26'd0, fb_div});
            delay_ps = ((half_index + 1) * numerator) / denominator - (half_index * numerator) / denominator;
            #(delay_ps * 0.001);
            if (half_index + 1 == denominator)
                half_index = 0;
            else
                half_index = half_index + 1;
            if (reset === 1'b0)
                phase = ~phase;
        end
    end

    assign clk_out = phase & (reset === 1'b0);

    // LOCK
    // Lock rises on the twentieth reference edge after reset falls. It also
    // drops when the reference stops for longer than the watchdog, and is
    // regained twenty reference edges after the reference returns.
    always @(posedge ref_clk) begin
        reference_edges <= reference_edges + 1;
        if (reset !== 1'b0 || losses != losses_seen) begin
            losses_seen <= losses;
            lock_count <= 6'd0;
            locked <= 1'b0;
        end else if (lock_count != LOCK_CYCLES[5:0]) begin
            lock_count <= lock_count + 6'd1;
            if (lock_count == LOCK_CYCLES[5:0] - 6'd1)
                locked <= 1'b1;
        end
    end

    always begin
        watched_edges = reference_edges;
        #(WATCHDOG_PS * 0.001);
        if (reference_edges == watched_edges && locked)
            losses = losses + 1;
    end

    assign lock = locked & (losses == losses_seen) & (reset === 1'b0);

endmodule
