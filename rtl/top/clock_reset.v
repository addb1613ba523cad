// Clock selection, clock division, PLL control and reset generation.
module clock_reset (
    input  wire       ref_clk,
    input  wire       scan_clk,
    input  wire       scan_mode,
    input  wire       rst_n,
    input  wire       axi_rst_n,

    output wire       pll_ref_clk,
    output wire       pll_reset,
    output wire [5:0] pll_fb_div,
    output wire [1:0] pll_out_div,
    input  wire       pll_clk_out,
    input  wire       pll_lock,

    output wire       clk_core,
    output wire       clk_axi,
    output wire       axi_phase,

    output wire       config_rst_n,
    output wire       core_reset_source_n,
    output wire       datapath_rst_n,
    output wire [7:0] slice_rst_n,
    output wire       datapath_in_reset,
    output wire       core_running,
    output wire       axi_async_rst_n,
    output wire       axi_domain_rst_n,

    input  wire       soft_reset_request,
    output wire       soft_reset_active,
    input  wire       relock_request,
    input  wire [5:0] relock_fb_div,
    input  wire [1:0] relock_out_div,
    output wire       relock_ack,
    output wire       lock_status
);

    // CLOCK MUXES
    wire clk_ref;

    clock_mux u_ref_clock_mux (
        .clk0    (ref_clk),
        .clk1    (scan_clk),
        .select  (scan_mode),
        .clk_out (clk_ref)
    );

    clock_mux u_core_clock_mux (
        .clk0    (pll_clk_out),
        .clk1    (scan_clk),
        .select  (scan_mode),
        .clk_out (clk_core)
    );

    assign pll_ref_clk = clk_ref;

    // AXI CLOCK DIVIDER
    // A kit flop with a fixed name, so that the constraints can find the
    // divider. Its inverted output is the divided clock and also the phase
    // flag, which is high in the clk_core cycle after each clk_axi rising edge.
    wire divider_n;

    DFFHQNx1_ASAP7_75t_R u_divider (
        .CLK (clk_core),
        .D   (divider_n & config_rst_n),
        .QN  (divider_n)
    );

    clock_mux u_axi_clock_mux (
        .clk0    (divider_n),
        .clk1    (scan_clk),
        .select  (scan_mode),
        .clk_out (clk_axi)
    );

    assign axi_phase = divider_n;

    // RESET SYNCHRONIZERS
    wire ref_rst_n;
    reg  domains_released;         // ref domain, low while the PLL is reset or unlocked

    reset_sync u_ref_reset_sync (
        .clk       (clk_ref),
        .rst_n     (rst_n),
        .test_mode (scan_mode),
        .rst_n_out (ref_rst_n)
    );

    reset_sync u_config_reset_sync (
        .clk       (clk_core),
        .rst_n     (rst_n),
        .test_mode (scan_mode),
        .rst_n_out (config_rst_n)
    );

    wire core_async_rst_n;

    // The port strips take their own synchronizers from the same source.
    assign core_reset_source_n = rst_n & (domains_released | scan_mode);

    reset_sync u_core_reset_sync (
        .clk       (clk_core),
        .rst_n     (core_reset_source_n),
        .test_mode (scan_mode),
        .rst_n_out (core_async_rst_n)
    );

    reset_sync u_axi_reset_sync (
        .clk       (clk_axi),
        .rst_n     (rst_n & axi_rst_n & (domains_released | scan_mode)),
        .test_mode (scan_mode),
        .rst_n_out (axi_async_rst_n)
    );

    // ====================================================================
    // PLL CONTROLLER (ref domain)
    // ====================================================================

    localparam [1:0] STATE_RESET = 2'd0;
    localparam [1:0] STATE_LOCKING = 2'd1;
    localparam [1:0] STATE_RUN = 2'd2;

    wire       request_seen;
    reg  [1:0] state;
    reg  [3:0] reset_count;
    reg        reset_q;
    reg  [5:0] fb_div_q;
    reg  [1:0] out_div_q;
    reg        ack_q;
    reg        lock_q;

    sync_2ff u_request_sync (
        .clk   (clk_ref),
        .rst_n (ref_rst_n),
        .d     (relock_request),
        .q     (request_seen)
    );

    always @(posedge clk_ref) begin
        if (!ref_rst_n) begin
            state <= STATE_RESET;
            reset_count <= 4'd0;
            reset_q <= 1'b1;
            fb_div_q <= 6'd17;
            out_div_q <= 2'd1;
            domains_released <= 1'b0;
            ack_q <= 1'b0;
            lock_q <= 1'b0;
        end else begin
            lock_q <= pll_lock;
            if (!request_seen)
                ack_q <= 1'b0;
            case (state)
                STATE_RESET: begin
                    reset_count <= reset_count + 4'd1;
                    if (reset_count == 4'd15) begin
                        reset_q <= 1'b0;
                        state <= STATE_LOCKING;
                    end
                end
                STATE_LOCKING: begin
                    if (lock_q) begin
                        domains_released <= 1'b1;
                        state <= STATE_RUN;
                    end
                end
                default: begin
                    // The configuration is held by the core side while its request is high.
                    if (request_seen && !ack_q) begin
                        fb_div_q <= relock_fb_div;
                        out_div_q <= relock_out_div;
                        ack_q <= 1'b1;
                        reset_q <= 1'b1;
                        reset_count <= 4'd0;
                        domains_released <= 1'b0;
                        state <= STATE_RESET;
                    end else if (!lock_q) begin
                        domains_released <= 1'b0;
                        state <= STATE_LOCKING;
                    end
                end
            endcase
        end
    end

    assign pll_reset = reset_q;
    assign pll_fb_div = fb_div_q;
    assign pll_out_div = out_div_q;

    // ====================================================================
    // CORE DOMAIN RESETS (clk_core)
    // ====================================================================

    // RELEASE AFTER LOCK
    reg [3:0] release_count;
    reg       core_run;

    always @(posedge clk_core) begin
        if (!core_async_rst_n) begin
            release_count <= 4'd0;
            core_run <= 1'b0;
        end else begin
            if (!core_run)
                release_count <= release_count + 4'd1;
            if (release_count == 4'd15)
                core_run <= 1'b1;
        end
    end

    // SOFT RESET
    reg [4:0] soft_count;

    always @(posedge clk_core) begin
        if (!config_rst_n)
            soft_count <= 5'd0;
        else if (soft_reset_request)
            soft_count <= 5'd16;
        else if (soft_count != 5'd0)
            soft_count <= soft_count - 5'd1;
    end

    assign soft_reset_active = soft_count != 5'd0;

    // DATAPATH RESET
    // The slices get theirs through one more register at each slice, as the
    // commands do, so a slice leaves reset no later than its first command arrives.
    reg       datapath_q;
    reg [7:0] slice_reset_q;

    always @(posedge clk_core) begin
        if (!core_async_rst_n) begin
            datapath_q <= 1'b0;
            slice_reset_q <= 8'b0;
        end else begin
            datapath_q <= core_run & ~soft_reset_active;
            slice_reset_q <= {8{datapath_q}};
        end
    end

    // In scan mode the domain resets follow the reset pins alone, so that a
    // capture cycle sees the logic and not the lock, hold or soft reset state
    // that the shift left behind.
    assign datapath_rst_n = scan_mode ? core_async_rst_n : datapath_q;
    assign slice_rst_n = scan_mode ? {8{core_async_rst_n}} : slice_reset_q;
    assign datapath_in_reset = ~datapath_q | soft_reset_active;
    assign core_running = core_run;

    // AXI DOMAIN RESET
    reg axi_run;

    always @(posedge clk_axi) begin
        if (!axi_async_rst_n)
            axi_run <= 1'b0;
        else
            axi_run <= core_run;
    end

    assign axi_domain_rst_n = scan_mode ? axi_async_rst_n : axi_run;

    // STATUS INTO THE CORE DOMAIN
    sync_2ff u_ack_sync (
        .clk   (clk_core),
        .rst_n (config_rst_n),
        .d     (ack_q),
        .q     (relock_ack)
    );

    sync_2ff u_lock_sync (
        .clk   (clk_core),
        .rst_n (config_rst_n),
        .d     (lock_q),
        .q     (lock_status)
    );

endmodule
