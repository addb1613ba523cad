// Slice counters read over the register bus.
module slice_registers (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        count_ack,
    input  wire        count_nack,
    input  wire        count_timeout,
    input  wire        count_append,
    input  wire        count_split,
    input  wire        count_rebuild_empty,
    input  wire        count_release_empty,
    input  wire        count_dropped,
    input  wire [10:0] free_total,

    input  wire [2:0]  reg_addr,
    output reg  [31:0] reg_rdata
);

    localparam COUNTERS = 8;

    wire [32*COUNTERS-1:0] counter;

    // COUNTERS
    // The upper half takes its carry from flags registered one cycle ahead, so no carry chain
    // runs through all 32 bits.
    genvar g;
    generate
        for (g = 0; g < COUNTERS; g = g + 1) begin : g_counter
            if (g == 5) begin : g_free_slots
                assign counter[32*g +: 32] = {21'd0, free_total};
            end else begin : g_count
                wire [1:0]  step;
                reg  [15:0] low;
                reg  [15:0] high;
                reg         low_top;              // low half is 0xFFFF
                reg         low_below_top;        // low half is 0xFFFE
                wire        carry = (low_top & (step != 2'd0)) | (low_below_top & (step == 2'd2));

                assign counter[32*g +: 32] = {high, low};

                if (g == 0) begin : g_acks
                    assign step = {1'b0, count_ack};
                end else if (g == 1) begin : g_nacks
                    assign step = {1'b0, count_nack};
                end else if (g == 2) begin : g_timeouts
                    assign step = {1'b0, count_timeout};
                end else if (g == 3) begin : g_appends
                    assign step = {1'b0, count_append};
                end else if (g == 4) begin : g_splits
                    assign step = {1'b0, count_split};
                end else if (g == 6) begin : g_empty_events
                    assign step = {1'b0, count_rebuild_empty} + {1'b0, count_release_empty};
                end else begin : g_split_dropped
                    assign step = {1'b0, count_dropped};
                end

                always @(posedge clk) begin
                    if (!rst_n) begin
                        low <= 16'd0;
                        high <= 16'd0;
                        low_top <= 1'b0;
                        low_below_top <= 1'b0;
                    end else begin
                        low <= low + {14'd0, step};
                        high <= high + {15'd0, carry};
                        low_top <= ((low == 16'hFFFF) & (step == 2'd0))
                                 | ((low == 16'hFFFE) & (step == 2'd1))
                                 | ((low == 16'hFFFD) & (step == 2'd2));
                        low_below_top <= ((low == 16'hFFFE) & (step == 2'd0))
                                       | ((low == 16'hFFFD) & (step == 2'd1))
                                       | ((low == 16'hFFFC) & (step == 2'd2));
                    end
                end
            end
        end
    endgenerate

    // READ PORT
    always @(posedge clk) begin
        if (!rst_n)
            reg_rdata <= 32'd0;
        else
            reg_rdata <= counter[32*reg_addr +: 32];
    end

endmodule
