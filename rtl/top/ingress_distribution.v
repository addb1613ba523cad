// Segment ingress port and the broadcast bus to the slices.
module ingress_distribution (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          scan_en,

    input  wire          ingress_valid,
    output wire          ingress_ready,
    input  wire [139:0]  ingress_data,

    output wire          accept,
    output wire [1:0]    queue_valid,        // {second, head}
    output wire [5:0]    queue_cell,         // {second, head}
    input  wire          pop,
    input  wire [7:0]    ingress_full,       // registered slice flags

    output wire [7:0]    slice_valid,
    output wire [1095:0] slice_data          // 137 bits per slice
);


    // PORT QUEUE
    reg [1:0]   entry_valid;
    reg [139:0] head;
    reg [139:0] second;
    reg         ready_q;

    assign accept = ingress_valid & ready_q;

    // FULL SLICE HOLD
    // The port sees a beat's cell only after taking it, so it may take two
    // beats for a slice whose ingress_full is already high. The slice's margin
    // for appends on their way holds slots for both, and they go to the slice.
    // The port then takes nothing more until that slice is no longer full.
    reg  [7:0] hold;
    wire [7:0] queued_slices = ({7'b0, entry_valid[0]} << head[139:137])
                             | ({7'b0, entry_valid[1]} << second[139:137]);
    wire [7:0] hold_next = (hold | queued_slices) & ingress_full;

    always @(posedge clk) begin
        if (!rst_n)
            hold <= 8'b0;
        else
            hold <= hold_next;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            entry_valid <= 2'b0;
            ready_q <= 1'b0;
        end else if (entry_valid[0] && !pop) begin
            entry_valid[1] <= entry_valid[1] | accept;
            ready_q <= ~(entry_valid[1] | accept) & ~|hold_next;
        end else begin
            entry_valid[0] <= entry_valid[1] | accept;
            entry_valid[1] <= 1'b0;
            ready_q <= ~|hold_next;
        end
    end

    // A free position always takes the port's data, and entry_valid says
    // whether it holds a beat. The valid input then reaches only the flags.
    always @(posedge clk) begin
        if (!rst_n) begin
            head <= 140'b0;
            second <= 140'b0;
        end else if (entry_valid[0] && !pop) begin
            if (!entry_valid[1])
                second <= ingress_data;
        end else if (entry_valid[1]) begin
            head <= second;
        end else begin
            head <= ingress_data;
        end
    end

    assign ingress_ready = ready_q;
    assign queue_valid = entry_valid;
    assign queue_cell = {second[139:137], head[139:137]};

    // DISPATCH REGISTER
    wire         dispatch_clk;
    reg [7:0]    dispatch_valid;
    reg [136:0]  dispatch_data;

    clock_gate u_dispatch_gate (
        .clk         (clk),
        .enable      (pop | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (dispatch_clk)
    );

    always @(posedge clk) begin : dispatch_valid_update
        integer s;

        if (!rst_n) begin
            dispatch_valid <= 8'b0;
        end else begin
            for (s = 0; s < 8; s = s + 1)
                dispatch_valid[s] <= pop && head[139:137] == s[2:0];
        end
    end

    always @(posedge dispatch_clk) begin
        if (!rst_n)
            dispatch_data <= 137'b0;
        else
            dispatch_data <= head[136:0];
    end

    // SPINE REGISTERS AT THE SLICES
    reg [7:0]    spine_valid;
    wire [1095:0] spine_data;
    wire [7:0]   spine_clk;

    always @(posedge clk) begin
        if (!rst_n)
            spine_valid <= 8'b0;
        else
            spine_valid <= dispatch_valid;
    end

    genvar g;
    generate
        for (g = 0; g < 8; g = g + 1) begin : g_spine
            clock_gate u_spine_gate (
                .clk         (clk),
                .enable      (dispatch_valid[g] | ~rst_n),
                .test_enable (scan_en),
                .gated_clk   (spine_clk[g])
            );

            reg [136:0] data;

            always @(posedge spine_clk[g]) begin
                if (!rst_n)
                    data <= 137'b0;
                else
                    data <= dispatch_data;
            end

            assign spine_data[137*g +: 137] = data;
        end
    endgenerate

    assign slice_valid = spine_valid;
    assign slice_data = spine_data;

endmodule
