// Free-slot bitmap with a find-first-free candidate per bank.
module slice_allocator #(
    parameter NUM_BANKS = 4
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire        rebuild_request,
    input  wire [2:0]  rebuild_after_bank,
    output wire        rebuild_done,
    output wire        rebuild_found,
    output wire [10:0] rebuild_slot,

    input  wire        append_request,
    input  wire        append_new_list,
    input  wire [2:0]  append_after_bank,
    output wire        append_grant,
    output wire [10:0] append_slot,

    input  wire        free_valid,
    input  wire [10:0] free_slot,

    input  wire        append_arrived,
    output reg         ingress_full,
    output reg  [10:0] free_total
);

    integer i;
    genvar g;

    reg  [8:0]   bank_count [0:NUM_BANKS-1];
    reg  [7:0]   candidate [0:NUM_BANKS-1];
    reg  [NUM_BANKS-1:0] candidate_valid;
    reg  [NUM_BANKS-1:0] candidate_stale;     // bank allocated last cycle

    function [2:0] bank_after;
        input [2:0] bank;
        begin
            bank_after = (bank >= NUM_BANKS - 1) ? 3'd0 : bank + 3'd1;
        end
    endfunction

    // BANK CHOICE AFTER A GIVEN BANK
    function [3:0] choose_after;
        input [2:0] bank;
        input [NUM_BANKS*9-1:0] counts;
        reg   [2:0] probe;
        reg         found;
        integer     step;
        integer     b;
        begin
            probe = bank_after(bank);
            found = 1'b0;
            choose_after = 4'd0;
            for (step = 0; step < NUM_BANKS; step = step + 1) begin
                for (b = 0; b < NUM_BANKS; b = b + 1) begin
                    if (!found & (probe == b[2:0]) & (counts[b*9 +: 9] != 9'd0)) begin
                        found = 1'b1;
                        choose_after = {1'b1, probe};
                    end
                end
                probe = bank_after(probe);
            end
        end
    endfunction

    reg [NUM_BANKS*9-1:0] counts_flat;

    always @* begin
        for (i = 0; i < NUM_BANKS; i = i + 1)
            counts_flat[i*9 +: 9] = bank_count[i];
    end

    // EMPTIEST BANK
    reg [2:0] emptiest_bank;
    reg [8:0] emptiest_count;

    always @* begin
        emptiest_bank = 3'd0;
        emptiest_count = bank_count[0];
        for (i = 1; i < NUM_BANKS; i = i + 1) begin
            if (bank_count[i] > emptiest_count) begin
                emptiest_bank = i[2:0];
                emptiest_count = bank_count[i];
            end
        end
    end

    // REQUEST SERVICE
    wire [3:0] rebuild_choice = choose_after(rebuild_after_bank, counts_flat);
    wire [3:0] append_choice = append_new_list ? {emptiest_count != 9'd0, emptiest_bank}
                                               : choose_after(append_after_bank, counts_flat);

    reg        rebuild_ready;
    reg        append_ready;
    reg  [7:0] rebuild_row;
    reg  [7:0] append_row;

    always @* begin
        rebuild_ready = 1'b0;
        append_ready = 1'b0;
        rebuild_row = 8'd0;
        append_row = 8'd0;
        for (i = 0; i < NUM_BANKS; i = i + 1) begin
            if (rebuild_choice[2:0] == i[2:0]) begin
                rebuild_ready = rebuild_choice[3] & candidate_valid[i] & !candidate_stale[i];
                rebuild_row = candidate[i];
            end
            if (append_choice[2:0] == i[2:0]) begin
                append_ready = append_choice[3] & candidate_valid[i] & !candidate_stale[i];
                append_row = candidate[i];
            end
        end
    end

    // A remainder never takes a slot that an append in the slice, or one of the
    // eight that may still be on their way, will need.
    reg  [4:0]  appends_waiting;
    reg         allocated;
    wire [11:0] remainder_need = {7'd0, appends_waiting} + {11'd0, allocated} + 12'd8;
    wire        remainder_room = ({1'b0, free_total} > remainder_need);

    assign rebuild_found = rebuild_ready & remainder_room;
    assign rebuild_done = rebuild_request & (rebuild_found | !rebuild_choice[3] | !remainder_room);
    assign rebuild_slot = {rebuild_choice[2:0], rebuild_row};
    assign append_grant = append_request & append_ready & !rebuild_request;
    assign append_slot = {append_choice[2:0], append_row};

    wire        allocate = (rebuild_request & rebuild_found) | append_grant;
    wire [10:0] allocate_slot = rebuild_request ? rebuild_slot : append_slot;

    // BITMAP AND CANDIDATES
    generate
        for (g = 0; g < NUM_BANKS; g = g + 1) begin : g_bank
            localparam [2:0] BANK = g;
            wire allocate_here = allocate & (allocate_slot[10:8] == BANK);
            wire free_here = free_valid & (free_slot[10:8] == BANK);
            wire bitmap_clk;
            reg  [255:0] bitmap;

            clock_gate u_gate (
                .clk         (clk),
                .enable      (allocate_here | free_here | !rst_n),
                .test_enable (scan_en),
                .gated_clk   (bitmap_clk)
            );

            always @(posedge bitmap_clk) begin
                if (!rst_n) begin
                    bitmap <= {256{1'b1}};
                end else begin
                    for (i = 0; i < 256; i = i + 1) begin
                        if (allocate_here & (allocate_slot[7:0] == i[7:0]))
                            bitmap[i] <= 1'b0;
                        else if (free_here & (free_slot[7:0] == i[7:0]))
                            bitmap[i] <= 1'b1;
                    end
                end
            end

            always @(posedge clk) begin
                if (!rst_n)
                    bank_count[g] <= 9'd256;
                else
                    bank_count[g] <= bank_count[g] + {8'd0, free_here} - {8'd0, allocate_here};
            end

            // The search reads the registered bitmap only, so a bank waits one cycle after an allocation
            // until its candidate catches up.
            reg  [15:0]  group_any;
            reg  [3:0]   group_first [0:15];
            reg  [3:0]   first_group;
            reg          search_found;
            reg  [7:0]   search_row;
            integer      m;
            integer      n;

            always @* begin
                for (m = 0; m < 16; m = m + 1) begin
                    group_any[m] = |bitmap[m*16 +: 16];
                    group_first[m] = 4'd0;
                    for (n = 15; n >= 0; n = n - 1)
                        if (bitmap[m*16 + n])
                            group_first[m] = n[3:0];
                end
                first_group = 4'd0;
                for (m = 15; m >= 0; m = m - 1)
                    if (group_any[m])
                        first_group = m[3:0];
                search_found = |group_any;
                search_row = {first_group, group_first[first_group]};
            end

            always @(posedge clk) begin
                if (!rst_n) begin
                    candidate[g] <= 8'd0;
                    candidate_valid[g] <= 1'b1;
                    candidate_stale[g] <= 1'b0;
                end else begin
                    candidate[g] <= search_row;
                    candidate_valid[g] <= search_found;
                    candidate_stale[g] <= allocate_here;
                end
            end
        end
    endgenerate

    // FREE COUNT AND INGRESS FULL
    // The total takes allocations one cycle late to keep it off the allocation path.

    always @(posedge clk) begin
        if (!rst_n) begin
            free_total <= NUM_BANKS * 256;
            appends_waiting <= 5'd0;
            ingress_full <= 1'b0;
            allocated <= 1'b0;
        end else begin
            allocated <= allocate;
            free_total <= free_total + {10'd0, free_valid} - {10'd0, allocated};
            appends_waiting <= appends_waiting + {4'd0, append_arrived} - {4'd0, append_grant};
            ingress_full <= ({1'b0, free_total} <= {7'd0, appends_waiting} + 12'd9);
        end
    end

endmodule
