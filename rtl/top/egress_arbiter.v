// Egress arbiter that passes whole lists from the slices to the south port.
module egress_arbiter (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          scan_en,

    input  wire [7:0]    slice_valid,
    output wire [7:0]    slice_ready,
    input  wire [1095:0] slice_data,         // 137 bits per slice
    input  wire [7:0]    slice_last,
    output wire [7:0]    slice_done,

    output wire          egress_valid,
    input  wire          egress_ready,
    output wire [139:0]  egress_data,
    output wire          egress_last
);


    // SPINE REGISTERS, TWO ENTRIES PER SLICE
    reg  [7:0]    head_valid;
    reg  [7:0]    second_valid;
    reg  [7:0]    ready_q;
    wire [1103:0] head_beat;                 // {last, data} per slice
    wire [7:0]    take;
    wire [7:0]    pop;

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
            wire        spine_clk;
            wire        keep_head = head_valid[g] & ~pop[g];
            reg [137:0] head;
            reg [137:0] second;

            clock_gate u_spine_gate (
                .clk         (clk),
                .enable      (take[g] | pop[g] | ~rst_n),
                .test_enable (scan_en),
                .gated_clk   (spine_clk)
            );

            always @(posedge spine_clk) begin
                if (!rst_n) begin
                    head <= 138'b0;
                    second <= 138'b0;
                end else if (keep_head) begin
                    if (!second_valid[g] && take[g])
                        second <= {slice_last[g], slice_data[137*g +: 137]};
                end else if (second_valid[g]) begin
                    head <= second;
                end else if (take[g]) begin
                    head <= {slice_last[g], slice_data[137*g +: 137]};
                end
            end

            assign head_beat[138*g +: 138] = head;
        end
    endgenerate

    // LIST ARBITRATION
    // The grant stays with one slice from a list's first beat to its last.
    // Between lists, higher marks the slices after the one served last, and the
    // first waiting slice among them wins, or else the first waiting slice of all.
    reg          locked;
    reg  [7:0]   owner;
    reg  [7:0]   higher;
    wire [7:0]   upper = head_valid & higher;
    wire [7:0]   upper_first = upper & (~upper + 8'd1);
    wire [7:0]   any_first = head_valid & (~head_valid + 8'd1);
    wire [7:0]   grant = locked ? owner : ((upper != 8'd0) ? upper_first : any_first);
    wire         can_send;
    wire         send = ((grant & head_valid) != 8'd0) & can_send;
    reg  [2:0]   choice;
    reg  [137:0] chosen_beat;

    always @(*) begin : grant_select
        integer k;

        choice = 3'd0;
        chosen_beat = 138'b0;
        for (k = 0; k < 8; k = k + 1) begin
            if (grant[k]) begin
                choice = choice | k[2:0];
                chosen_beat = chosen_beat | head_beat[138*k +: 138];
            end
        end
    end

    assign pop = grant & head_valid & {8{can_send}};

    always @(posedge clk) begin
        if (!rst_n) begin
            locked <= 1'b0;
            owner <= 8'b0;
            higher <= 8'hFF;
        end else if (send) begin
            locked <= ~chosen_beat[137];
            owner <= grant;
            if (chosen_beat[137])
                higher <= ~((grant << 1) - 8'd1);
        end
    end

    // SOUTH OUTPUT REGISTER
    reg         out_valid;
    reg [140:0] out_beat;                    // {last, cell, data}
    reg         skid_valid;
    reg [140:0] skid_beat;
    wire        stalled = out_valid & ~egress_ready;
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

    // egress_ready only selects between holding and loading, because it arrives late.
    wire [140:0] next_beat = skid_valid ? skid_beat : {chosen_beat[137], choice, chosen_beat[136:0]};

    always @(posedge clk) begin
        if (!rst_n)
            out_beat <= 141'b0;
        else if (!stalled)
            out_beat <= next_beat;
    end

    clock_gate u_skid_gate (
        .clk         (clk),
        .enable      ((stalled & send) | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (skid_clk)
    );

    always @(posedge skid_clk) begin
        if (!rst_n)
            skid_beat <= 141'b0;
        else
            skid_beat <= {chosen_beat[137], choice, chosen_beat[136:0]};
    end

    // LIST DONE PULSES
    // A slice keeps a nack in flight until its last beat has left the port,
    // so that a later release cannot return a reference still on its way.
    wire       list_sent = out_valid & egress_ready & out_beat[140];
    reg  [7:0] done_q;

    always @(posedge clk) begin : done_pulses
        integer k;

        if (!rst_n) begin
            done_q <= 8'b0;
        end else begin
            for (k = 0; k < 8; k = k + 1)
                done_q[k] <= list_sent & (out_beat[139:137] == k[2:0]);
        end
    end

    assign slice_done = done_q;
    assign slice_ready = ready_q;
    assign egress_valid = out_valid;
    assign egress_data = out_beat[139:0];
    assign egress_last = out_beat[140];

endmodule
