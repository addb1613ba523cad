// North event channels, command ordering and slice credits.
module event_dispatch (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         ack_valid,
    output wire         ack_ready,
    input  wire [11:0]  ack_id,
    input  wire         timeout_valid,
    output wire         timeout_ready,
    input  wire [11:0]  timeout_id,
    input  wire         nack_valid,
    output wire         nack_ready,
    input  wire [11:0]  nack_id,
    input  wire [17:0]  nack_size,

    input  wire         ingress_accept,       // ingress beat taken at the port this cycle
    input  wire [1:0]   ingress_queue_valid,  // {second, head}
    input  wire [5:0]   ingress_queue_cell,   // {second, head}
    output wire         ingress_pop,

    input  wire [7:0]   slice_credit,
    input  wire [7:0]   slice_ingress_full,
    output wire [7:0]   ingress_full,

    output wire [7:0]   event_valid,
    output wire [15:0]  event_kind,
    output wire [71:0]  event_process,
    output wire [143:0] event_size
);

    // Channels are numbered in same-cycle priority order: 0 ack, 1 timeout,
    // 2 nack, 3 ingress. Each holds two entries, position 0 being the older.
    // An entry keeps, per other channel, how many of that channel's entries
    // were accepted before it, which orders commands for one slice.
    // An ingress beat in the port queue has a slot held in its slice, so it
    // goes without regard to ingress_full and no later event passes it.

    localparam INGRESS = 3;


    // CHANNEL STORAGE
    reg [5:0]  entry_valid;        // event channels, index 2*channel+position
    reg [17:0] entry_cell;
    reg [53:0] entry_process;
    reg [35:0] entry_size;         // nack channel only
    reg [2:0]  ready_q;
    reg [63:0] older;              // 2 bits per (entry, channel), entries 0 to 7

    // SLICE STATE
    reg [31:0] credit;
    reg [7:0]  credit_return;
    reg [7:0]  full;

    // DISPATCH AND SPINE REGISTERS
    reg [7:0]   dispatch_valid;
    reg [15:0]  dispatch_kind;
    reg [71:0]  dispatch_process;
    reg [143:0] dispatch_size;
    reg [7:0]   spine_valid;
    reg [15:0]  spine_kind;
    reg [71:0]  spine_process;
    reg [143:0] spine_size;

    // COMBINED VIEW OF THE FOUR CHANNELS
    wire [7:0]  all_valid = {ingress_queue_valid, entry_valid};
    wire [23:0] all_cell = {ingress_queue_cell, entry_cell};
    wire [3:0]  accept;

    assign accept[0] = ack_valid & ready_q[0];
    assign accept[1] = timeout_valid & ready_q[1];
    assign accept[2] = nack_valid & ready_q[2];
    assign accept[3] = ingress_accept;

    // GRANT
    reg [3:0]  blocked;
    reg [3:0]  grant;
    reg [11:0] head_cell;
    reg [2:0]  target;
    reg [1:0]  count;

    always @(*) begin : grant_logic
        integer c;
        integer d;
        integer p;

        blocked = 4'b0;
        grant = 4'b0;
        head_cell = 12'b0;
        for (c = 0; c < 4; c = c + 1) begin
            target = all_cell[6*c +: 3];
            head_cell[3*c +: 3] = target;
            for (d = 0; d < 4; d = d + 1) begin
                for (p = 0; p < 2; p = p + 1) begin
                    count = older[(8*c + d)*2 +: 2];
                    if (d != c && all_valid[2*d + p] && all_cell[3*(2*d + p) +: 3] == target
                        && {30'b0, count} > p)
                        blocked[c] = 1'b1;
                end
            end
            grant[c] = all_valid[2*c] & ~blocked[c] & (credit[4*target +: 4] != 4'd0);
        end
    end

    assign ingress_pop = grant[INGRESS];

    // ENTRIES LEFT AFTER THIS CYCLE
    reg [7:0] remaining;           // 2 bits per channel

    always @(*) begin : remaining_logic
        integer d;

        for (d = 0; d < 4; d = d + 1)
            remaining[2*d +: 2] = {1'b0, all_valid[2*d]} + {1'b0, all_valid[2*d + 1]} - {1'b0, grant[d]};
    end

    // AGE OF A NEW ENTRY AND AGEING ON POPS
    reg [31:0] new_older;          // 8 bits per channel
    reg [63:0] aged_older;

    always @(*) begin : age_logic
        integer c;
        integer d;

        new_older = 32'b0;
        for (c = 0; c < 4; c = c + 1)
            for (d = 0; d < 4; d = d + 1)
                if (d != c)
                    new_older[8*c + 2*d +: 2] = remaining[2*d +: 2] + {1'b0, accept[d] && d < c};
        for (c = 0; c < 8; c = c + 1)
            for (d = 0; d < 4; d = d + 1)
                if (grant[d] && older[8*c + 2*d +: 2] != 2'd0)
                    aged_older[8*c + 2*d +: 2] = older[8*c + 2*d +: 2] - 2'd1;
                else
                    aged_older[8*c + 2*d +: 2] = older[8*c + 2*d +: 2];
    end

    // INPUT PAYLOADS
    wire [35:0] in_ids = {nack_id, timeout_id, ack_id};

    // EVENT CHANNEL QUEUES
    always @(posedge clk) begin : queue_update
        integer c;

        if (!rst_n) begin
            entry_valid <= 6'b0;
            ready_q <= 3'b0;
        end else begin
            for (c = 0; c < 3; c = c + 1) begin
                if (all_valid[2*c] && !grant[c]) begin
                    entry_valid[2*c + 1] <= entry_valid[2*c + 1] | accept[c];
                    ready_q[c] <= ~(entry_valid[2*c + 1] | accept[c]);
                end else begin
                    entry_valid[2*c] <= entry_valid[2*c + 1] | accept[c];
                    entry_valid[2*c + 1] <= 1'b0;
                    ready_q[c] <= 1'b1;
                end
            end
        end
    end

    // A free position always takes the port's payload, and entry_valid says
    // whether it holds a command. The valid input then reaches only the flags.
    always @(posedge clk) begin : payload_update
        integer c;

        if (!rst_n) begin
            entry_cell <= 18'b0;
            entry_process <= 54'b0;
            entry_size <= 36'b0;
        end else begin
            for (c = 0; c < 3; c = c + 1) begin
                if (all_valid[2*c] && !grant[c]) begin
                    if (!entry_valid[2*c + 1]) begin
                        entry_cell[3*(2*c + 1) +: 3] <= in_ids[12*c + 9 +: 3];
                        entry_process[9*(2*c + 1) +: 9] <= in_ids[12*c +: 9];
                        if (c == 2)
                            entry_size[35:18] <= nack_size;
                    end
                end else if (entry_valid[2*c + 1]) begin
                    entry_cell[3*(2*c) +: 3] <= entry_cell[3*(2*c + 1) +: 3];
                    entry_process[9*(2*c) +: 9] <= entry_process[9*(2*c + 1) +: 9];
                    if (c == 2)
                        entry_size[17:0] <= entry_size[35:18];
                end else begin
                    entry_cell[3*(2*c) +: 3] <= in_ids[12*c + 9 +: 3];
                    entry_process[9*(2*c) +: 9] <= in_ids[12*c +: 9];
                    if (c == 2)
                        entry_size[17:0] <= nack_size;
                end
            end
        end
    end

    // AGE COUNTS, KEPT FOR ALL FOUR CHANNELS
    wire [3:0] keep_head;
    wire [3:0] second_valid;

    assign second_valid = {all_valid[7], all_valid[5], all_valid[3], all_valid[1]};
    assign keep_head = {all_valid[6], all_valid[4], all_valid[2], all_valid[0]} & ~grant;

    always @(posedge clk) begin : age_update
        integer c;

        if (!rst_n) begin
            older <= 64'b0;
        end else begin
            for (c = 0; c < 4; c = c + 1) begin
                if (keep_head[c]) begin
                    older[16*c +: 8] <= aged_older[16*c +: 8];
                    if (second_valid[c])
                        older[16*c + 8 +: 8] <= aged_older[16*c + 8 +: 8];
                    else
                        older[16*c + 8 +: 8] <= new_older[8*c +: 8];
                end else if (second_valid[c]) begin
                    older[16*c +: 8] <= aged_older[16*c + 8 +: 8];
                end else begin
                    older[16*c +: 8] <= new_older[8*c +: 8];
                end
            end
        end
    end

    // CREDITS AND SLICE STATUS
    reg [7:0] spent;

    always @(*) begin : spent_logic
        integer c;

        spent = 8'b0;
        for (c = 0; c < 4; c = c + 1)
            if (grant[c])
                spent[head_cell[3*c +: 3]] = 1'b1;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            credit_return <= 8'b0;
            full <= 8'b0;
        end else begin
            credit_return <= slice_credit;
            full <= slice_ingress_full;
        end
    end

    always @(posedge clk) begin : credit_update
        integer s;

        if (!rst_n) begin
            credit <= {8{4'd8}};
        end else begin
            for (s = 0; s < 8; s = s + 1)
                credit[4*s +: 4] <= credit[4*s +: 4] - {3'b0, spent[s]} + {3'b0, credit_return[s]};
        end
    end

    assign ingress_full = full;

    // DISPATCH REGISTERS
    always @(posedge clk) begin : dispatch_update
        integer s;
        integer c;

        if (!rst_n) begin
            dispatch_valid <= 8'b0;
            dispatch_kind <= 16'b0;
            dispatch_process <= 72'b0;
            dispatch_size <= 144'b0;
        end else begin
            for (s = 0; s < 8; s = s + 1) begin
                dispatch_valid[s] <= 1'b0;
                for (c = 0; c < 3; c = c + 1) begin
                    if (grant[c] && head_cell[3*c +: 3] == s[2:0]) begin
                        dispatch_valid[s] <= 1'b1;
                        dispatch_process[9*s +: 9] <= entry_process[9*(2*c) +: 9];
                        case (c)
                            0: dispatch_kind[2*s +: 2] <= 2'd0;
                            1: dispatch_kind[2*s +: 2] <= 2'd2;
                            default: dispatch_kind[2*s +: 2] <= 2'd1;
                        endcase
                        if (c == 2)
                            dispatch_size[18*s +: 18] <= entry_size[17:0];
                        else
                            dispatch_size[18*s +: 18] <= 18'd0;
                    end
                end
            end
        end
    end

    // SPINE REGISTERS AT THE SLICES
    always @(posedge clk) begin : spine_update
        integer s;

        if (!rst_n) begin
            spine_valid <= 8'b0;
            spine_kind <= 16'b0;
            spine_process <= 72'b0;
            spine_size <= 144'b0;
        end else begin
            spine_valid <= dispatch_valid;
            for (s = 0; s < 8; s = s + 1) begin
                if (dispatch_valid[s]) begin
                    spine_kind[2*s +: 2] <= dispatch_kind[2*s +: 2];
                    spine_process[9*s +: 9] <= dispatch_process[9*s +: 9];
                    spine_size[18*s +: 18] <= dispatch_size[18*s +: 18];
                end
            end
        end
    end

    assign ack_ready = ready_q[0];
    assign timeout_ready = ready_q[1];
    assign nack_ready = ready_q[2];
    assign event_valid = spine_valid;
    assign event_kind = spine_kind;
    assign event_process = spine_process;
    assign event_size = spine_size;

endmodule
