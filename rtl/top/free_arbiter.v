// Free-return arbiter, round robin over the slices at every word.
module free_arbiter (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire [7:0]   slice_valid,
    output wire [7:0]   slice_ready,
    input  wire [487:0] slice_data,          // 61 bits per slice

    output wire         free_valid,
    input  wire         free_ready,
    output wire [63:0]  free_data
);


    // SPINE REGISTERS, TWO ENTRIES PER SLICE
    reg  [7:0]   head_valid;
    reg  [7:0]   second_valid;
    reg  [7:0]   ready_q;
    wire [487:0] head_word;
    wire [7:0]   take;
    wire [7:0]   pop;

    assign take = slice_valid & ready_q;

    always @(posedge clk) begin : spine_state
        integer s;

        if (!rst_n) begin
            head_valid <= 8'b0;
            second_valid <= 8'b0;
            ready_q <= 8'b0;
        end else begin
            for (s = 0; s < 8; s = s + 1) begin
                if (head_valid[s] && !pop[s]) begin
                    second_valid[s] <= second_valid[s] | take[s];
                    ready_q[s] <= ~(second_valid[s] | take[s]);
                end else begin
                    head_valid[s] <= second_valid[s] | take[s];
                    second_valid[s] <= 1'b0;
                    ready_q[s] <= 1'b1;
                end
            end
        end
    end

    genvar g;
    generate
        for (g = 0; g < 8; g = g + 1) begin : g_spine
            wire       spine_clk;
            wire       keep_head = head_valid[g] & ~pop[g];
            reg [60:0] head;
            reg [60:0] second;

            clock_gate u_spine_gate (
                .clk         (clk),
                .enable      (take[g] | pop[g] | ~rst_n),
                .test_enable (scan_en),
                .gated_clk   (spine_clk)
            );

            always @(posedge spine_clk) begin
                if (!rst_n) begin
                    head <= 61'b0;
                    second <= 61'b0;
                end else if (keep_head) begin
                    if (!second_valid[g] && take[g])
                        second <= slice_data[61*g +: 61];
                end else if (second_valid[g]) begin
                    head <= second;
                end else if (take[g]) begin
                    head <= slice_data[61*g +: 61];
                end
            end

            assign head_word[61*g +: 61] = head;
        end
    endgenerate

    // ROUND ROBIN PER WORD
    // higher marks the slices after the one served last. The first waiting
    // slice among them wins, or else the first waiting slice of all.
    reg  [7:0]  higher;
    wire [7:0]  upper = head_valid & higher;
    wire [7:0]  upper_first = upper & (~upper + 8'd1);
    wire [7:0]  any_first = head_valid & (~head_valid + 8'd1);
    wire [7:0]  grant = (upper != 8'd0) ? upper_first : any_first;
    wire        can_send;
    wire        send = (head_valid != 8'd0) & can_send;
    reg  [2:0]  choice;
    reg  [60:0] chosen_word;

    always @(*) begin : grant_select
        integer k;

        choice = 3'd0;
        chosen_word = 61'b0;
        for (k = 0; k < 8; k = k + 1) begin
            if (grant[k]) begin
                choice = choice | k[2:0];
                chosen_word = chosen_word | head_word[61*k +: 61];
            end
        end
    end

    assign pop = grant & {8{can_send}};

    always @(posedge clk) begin
        if (!rst_n)
            higher <= 8'hFF;
        else if (send)
            higher <= ~((grant << 1) - 8'd1);
    end

    // SOUTH OUTPUT REGISTER
    // The slice's process number becomes an id by taking the cell from the slice index.
    wire [63:0] chosen_free = {chosen_word[60:57], choice, chosen_word[56:0]};
    reg         out_valid;
    reg [63:0]  out_word;
    reg         skid_valid;
    reg [63:0]  skid_word;
    wire        stalled = out_valid & ~free_ready;
    wire        skid_clk;

    assign can_send = ~skid_valid;

    always @(posedge clk) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            skid_valid <= 1'b0;
        end else if (stalled) begin
            skid_valid <= skid_valid | send;
        end else begin
            out_valid <= skid_valid | send;
            skid_valid <= 1'b0;
        end
    end

    // free_ready only selects between holding and loading, because it arrives late.
    wire [63:0] next_word = skid_valid ? skid_word : chosen_free;

    always @(posedge clk) begin
        if (!rst_n)
            out_word <= 64'b0;
        else if (!stalled)
            out_word <= next_word;
    end

    clock_gate u_skid_gate (
        .clk         (clk),
        .enable      ((stalled & send) | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (skid_clk)
    );

    always @(posedge skid_clk) begin
        if (!rst_n)
            skid_word <= 64'b0;
        else
            skid_word <= chosen_free;
    end

    assign slice_ready = ready_q;
    assign free_valid = out_valid;
    assign free_data = out_word;

endmodule
