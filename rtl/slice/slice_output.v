// Egress and free-return buffers whose last stage drives the slice pins.
module slice_output #(
    parameter EGRESS_DEPTH = 5,
    parameter FREE_DEPTH   = 6
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         egress_push,
    input  wire [136:0] egress_push_data,
    input  wire         egress_push_last,
    output reg          egress_return,
    output reg          egress_valid,
    input  wire         egress_ready,
    output reg  [136:0] egress_data,
    output reg          egress_last,

    input  wire         free_push,
    input  wire [60:0]  free_push_data,
    output reg          free_return,
    output reg          free_valid,
    input  wire         free_ready,
    output reg  [60:0]  free_data
);

    // Each channel is a ring of entries behind its pin register. Every push writes the entry at the
    // write pointer, which only moves when the word stays in the ring, so the ready pins reach the
    // pin registers and pointers alone.
    localparam EGRESS_ENTRIES = EGRESS_DEPTH - 1;
    localparam FREE_ENTRIES   = FREE_DEPTH - 1;

    integer i;
    genvar g;

    // EGRESS
    wire [EGRESS_ENTRIES*138-1:0] egress_entry;
    reg  [137:0]     egress_head;
    reg  [2:0]       egress_read;
    reg  [2:0]       egress_write;
    reg  [2:0]       egress_count;

    wire egress_pop = egress_valid & egress_ready;
    wire egress_open = !egress_valid | egress_pop;
    wire egress_shift = egress_open & (egress_count != 3'd0);
    wire egress_direct = egress_push & egress_open & (egress_count == 3'd0);
    wire egress_store = egress_push & !egress_direct;

    always @* begin
        egress_head = egress_entry[137:0];
        for (i = 1; i < EGRESS_ENTRIES; i = i + 1)
            if (egress_read == i[2:0])
                egress_head = egress_entry[i*138 +: 138];
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            egress_valid <= 1'b0;
            egress_data <= 137'd0;
            egress_last <= 1'b0;
            egress_read <= 3'd0;
            egress_write <= 3'd0;
            egress_count <= 3'd0;
            egress_return <= 1'b0;
        end else begin
            egress_return <= egress_pop;
            egress_count <= egress_count + {2'd0, egress_store} - {2'd0, egress_shift};
            if (egress_store)
                egress_write <= (egress_write == EGRESS_ENTRIES - 1) ? 3'd0 : egress_write + 3'd1;
            if (egress_shift)
                egress_read <= (egress_read == EGRESS_ENTRIES - 1) ? 3'd0 : egress_read + 3'd1;
            if (egress_shift) begin
                egress_valid <= 1'b1;
                {egress_last, egress_data} <= egress_head;
            end else if (egress_open) begin
                egress_valid <= egress_direct;
                if (egress_direct)
                    {egress_last, egress_data} <= {egress_push_last, egress_push_data};
            end
        end
    end

    generate
        for (g = 0; g < EGRESS_ENTRIES; g = g + 1) begin : g_egress
            localparam [2:0] ENTRY = g;
            wire entry_clk;
            wire entry_store = egress_push & (egress_write == ENTRY);
            reg  [137:0] entry;

            assign egress_entry[g*138 +: 138] = entry;

            clock_gate u_gate (
                .clk         (clk),
                .enable      (entry_store | !rst_n),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                if (!rst_n)
                    entry <= 138'd0;
                else
                    entry <= {egress_push_last, egress_push_data};
            end
        end
    endgenerate

    // FREE-RETURN
    wire [FREE_ENTRIES*61-1:0] free_entry;
    reg  [60:0]     free_head;
    reg  [2:0]      free_read;
    reg  [2:0]      free_write;
    reg  [2:0]      free_count;

    wire free_pop = free_valid & free_ready;
    wire free_open = !free_valid | free_pop;
    wire free_shift = free_open & (free_count != 3'd0);
    wire free_direct = free_push & free_open & (free_count == 3'd0);
    wire free_store = free_push & !free_direct;

    always @* begin
        free_head = free_entry[60:0];
        for (i = 1; i < FREE_ENTRIES; i = i + 1)
            if (free_read == i[2:0])
                free_head = free_entry[i*61 +: 61];
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            free_valid <= 1'b0;
            free_data <= 61'd0;
            free_read <= 3'd0;
            free_write <= 3'd0;
            free_count <= 3'd0;
            free_return <= 1'b0;
        end else begin
            free_return <= free_pop;
            free_count <= free_count + {2'd0, free_store} - {2'd0, free_shift};
            if (free_store)
                free_write <= (free_write == FREE_ENTRIES - 1) ? 3'd0 : free_write + 3'd1;
            if (free_shift)
                free_read <= (free_read == FREE_ENTRIES - 1) ? 3'd0 : free_read + 3'd1;
            if (free_shift) begin
                free_valid <= 1'b1;
                free_data <= free_head;
            end else if (free_open) begin
                free_valid <= free_direct;
                if (free_direct)
                    free_data <= free_push_data;
            end
        end
    end

    generate
        for (g = 0; g < FREE_ENTRIES; g = g + 1) begin : g_free
            localparam [2:0] ENTRY = g;
            reg [60:0] entry;

            assign free_entry[g*61 +: 61] = entry;

            always @(posedge clk) begin
                if (!rst_n)
                    entry <= 61'd0;
                else if (free_push & (free_write == ENTRY))
                    entry <= free_push_data;
            end
        end
    endgenerate

endmodule
