// Top level of the HARQ buffer manager with eight slices and the PLL.
module harq_top (
    input  wire         ref_clk,
    input  wire         rst_n,
    input  wire         axi_rst_n,
    output wire         axi_clk,

    input  wire         event_ack_valid,
    output wire         event_ack_ready,
    input  wire [11:0]  event_ack_id,
    input  wire         event_nack_valid,
    output wire         event_nack_ready,
    input  wire [11:0]  event_nack_id,
    input  wire [17:0]  event_nack_size,
    input  wire         event_timeout_valid,
    output wire         event_timeout_ready,
    input  wire [11:0]  event_timeout_id,
    input  wire         ingress_valid,
    output wire         ingress_ready,
    input  wire [139:0] ingress_data,

    output wire         egress_valid,
    input  wire         egress_ready,
    output wire [139:0] egress_data,
    output wire         egress_last,
    output wire         free_valid,
    input  wire         free_ready,
    output wire [63:0]  free_data,

    input  wire [11:0]  s_axi_awaddr,
    input  wire         s_axi_awvalid,
    output wire         s_axi_awready,
    input  wire [31:0]  s_axi_wdata,
    input  wire [3:0]   s_axi_wstrb,
    input  wire         s_axi_wvalid,
    output wire         s_axi_wready,
    output wire [1:0]   s_axi_bresp,
    output wire         s_axi_bvalid,
    input  wire         s_axi_bready,
    input  wire [11:0]  s_axi_araddr,
    input  wire         s_axi_arvalid,
    output wire         s_axi_arready,
    output wire [31:0]  s_axi_rdata,
    output wire [1:0]   s_axi_rresp,
    output wire         s_axi_rvalid,
    input  wire         s_axi_rready,

    input  wire         scan_clk,
    input  wire         scan_mode,
    input  wire         scan_en,
    input  wire [15:0]  scan_in,
    output wire [15:0]  scan_out
);

    // CLOCKS AND RESETS
    wire       clk_core;
    wire       clk_axi;
    wire       axi_phase;
    wire       config_rst_n;
    wire       core_reset_source_n;
    wire       north_async_rst_n;
    wire       south_async_rst_n;
    wire       datapath_rst_n;
    wire [7:0] slice_rst_n;
    wire       datapath_in_reset;
    wire       axi_async_rst_n;
    wire       axi_domain_rst_n;
    wire       core_running;
    wire       soft_reset_request;
    wire       soft_reset_active;
    wire       relock_request;
    wire [5:0] relock_fb_div;
    wire [1:0] relock_out_div;
    wire       relock_ack;
    wire       lock_status;

    // PLL
    wire       pll_ref_clk;
    wire       pll_reset;
    wire [5:0] pll_fb_div;
    wire [1:0] pll_out_div;
    wire       pll_clk_out;
    wire       pll_lock;

    // NORTH SIDE
    wire         ack_ready;
    wire         nack_ready;
    wire         timeout_ready;
    wire         ingress_ready_q;
    wire         ingress_accept;
    wire [1:0]   ingress_queue_valid;
    wire [5:0]   ingress_queue_cell;
    wire         ingress_pop;
    wire [7:0]   ingress_full;

    // SOUTH SIDE
    wire         egress_valid_q;
    wire         free_valid_q;

    // AXI HANDSHAKES BEFORE THE RESET FORCING
    wire         awready;
    wire         wready;
    wire         bvalid;
    wire         arready;
    wire         rvalid;

    // SLICE BUSES
    wire [7:0]    slice_event_valid;
    wire [15:0]   slice_event_kind;
    wire [71:0]   slice_event_process;
    wire [143:0]  slice_event_size;
    wire [7:0]    slice_ingress_valid;
    wire [1095:0] slice_ingress_data;
    wire [7:0]    slice_credit;
    wire [7:0]    slice_ingress_full;
    wire [7:0]    slice_egress_valid;
    wire [7:0]    slice_egress_ready;
    wire [1095:0] slice_egress_data;
    wire [7:0]    slice_egress_last;
    wire [7:0]    slice_egress_done;
    wire [7:0]    slice_free_valid;
    wire [7:0]    slice_free_ready;
    wire [487:0]  slice_free_data;
    wire [23:0]   slice_reg_addr;
    wire [255:0]  slice_reg_rdata;

    // ====================================================================
    // CLOCKS, RESETS AND PLL
    // ====================================================================

    clock_reset u_clock_reset (
        .ref_clk            (ref_clk),
        .scan_clk           (scan_clk),
        .scan_mode          (scan_mode),
        .rst_n              (rst_n),
        .axi_rst_n          (axi_rst_n),
        .pll_ref_clk        (pll_ref_clk),
        .pll_reset          (pll_reset),
        .pll_fb_div         (pll_fb_div),
        .pll_out_div        (pll_out_div),
        .pll_clk_out        (pll_clk_out),
        .pll_lock           (pll_lock),
        .clk_core           (clk_core),
        .clk_axi            (clk_axi),
        .axi_phase          (axi_phase),
        .config_rst_n       (config_rst_n),
        .core_reset_source_n (core_reset_source_n),
        .datapath_rst_n     (datapath_rst_n),
        .slice_rst_n        (slice_rst_n),
        .datapath_in_reset  (datapath_in_reset),
        .core_running       (core_running),
        .axi_async_rst_n    (axi_async_rst_n),
        .axi_domain_rst_n   (axi_domain_rst_n),
        .soft_reset_request (soft_reset_request),
        .soft_reset_active  (soft_reset_active),
        .relock_request     (relock_request),
        .relock_fb_div      (relock_fb_div),
        .relock_out_div     (relock_out_div),
        .relock_ack         (relock_ack),
        .lock_status        (lock_status)
    );

    core_pll u_pll (
        .ref_clk (pll_ref_clk),
        .reset   (pll_reset),
        .fb_div  (pll_fb_div),
        .out_div (pll_out_div),
        .lock    (pll_lock),
        .clk_out (pll_clk_out)
    );

    assign axi_clk = clk_axi;

    // ====================================================================
    // NORTH PORTS
    // ====================================================================

    event_dispatch u_dispatch (
        .clk                 (clk_core),
        .rst_n               (datapath_rst_n),
        .ack_valid           (event_ack_valid),
        .ack_ready           (ack_ready),
        .ack_id              (event_ack_id),
        .timeout_valid       (event_timeout_valid),
        .timeout_ready       (timeout_ready),
        .timeout_id          (event_timeout_id),
        .nack_valid          (event_nack_valid),
        .nack_ready          (nack_ready),
        .nack_id             (event_nack_id),
        .nack_size           (event_nack_size),
        .ingress_accept      (ingress_accept),
        .ingress_queue_valid (ingress_queue_valid),
        .ingress_queue_cell  (ingress_queue_cell),
        .ingress_pop         (ingress_pop),
        .slice_credit        (slice_credit),
        .slice_ingress_full  (slice_ingress_full),
        .ingress_full        (ingress_full),
        .event_valid         (slice_event_valid),
        .event_kind          (slice_event_kind),
        .event_process       (slice_event_process),
        .event_size          (slice_event_size)
    );

    ingress_distribution u_ingress (
        .clk           (clk_core),
        .rst_n         (datapath_rst_n),
        .scan_en       (scan_en),
        .ingress_valid (ingress_valid),
        .ingress_ready (ingress_ready_q),
        .ingress_data  (ingress_data),
        .accept        (ingress_accept),
        .queue_valid   (ingress_queue_valid),
        .queue_cell    (ingress_queue_cell),
        .pop           (ingress_pop),
        .ingress_full  (ingress_full),
        .slice_valid   (slice_ingress_valid),
        .slice_data    (slice_ingress_data)
    );

    // ====================================================================
    // SOUTH PORTS
    // ====================================================================

    egress_arbiter u_egress_arbiter (
        .clk          (clk_core),
        .rst_n        (datapath_rst_n),
        .scan_en      (scan_en),
        .slice_valid  (slice_egress_valid),
        .slice_ready  (slice_egress_ready),
        .slice_data   (slice_egress_data),
        .slice_last   (slice_egress_last),
        .slice_done   (slice_egress_done),
        .egress_valid (egress_valid_q),
        .egress_ready (egress_ready),
        .egress_data  (egress_data),
        .egress_last  (egress_last)
    );

    free_arbiter u_free_arbiter (
        .clk         (clk_core),
        .rst_n       (datapath_rst_n),
        .scan_en     (scan_en),
        .slice_valid (slice_free_valid),
        .slice_ready (slice_free_ready),
        .slice_data  (slice_free_data),
        .free_valid  (free_valid_q),
        .free_ready  (free_ready),
        .free_data   (free_data)
    );

    // ====================================================================
    // REGISTERS
    // ====================================================================

    axi_registers u_registers (
        .clk_axi            (clk_axi),
        .axi_rst_n          (axi_domain_rst_n),
        .clk_core           (clk_core),
        .config_rst_n       (config_rst_n),
        .axi_phase          (axi_phase),
        .core_running       (core_running),
        .s_axi_awaddr       (s_axi_awaddr),
        .s_axi_awvalid      (s_axi_awvalid),
        .s_axi_awready      (awready),
        .s_axi_wdata        (s_axi_wdata),
        .s_axi_wstrb        (s_axi_wstrb),
        .s_axi_wvalid       (s_axi_wvalid),
        .s_axi_wready       (wready),
        .s_axi_bresp        (s_axi_bresp),
        .s_axi_bvalid       (bvalid),
        .s_axi_bready       (s_axi_bready),
        .s_axi_araddr       (s_axi_araddr),
        .s_axi_arvalid      (s_axi_arvalid),
        .s_axi_arready      (arready),
        .s_axi_rdata        (s_axi_rdata),
        .s_axi_rresp        (s_axi_rresp),
        .s_axi_rvalid       (rvalid),
        .s_axi_rready       (s_axi_rready),
        .soft_reset_request (soft_reset_request),
        .soft_reset_active  (soft_reset_active),
        .datapath_in_reset  (datapath_in_reset),
        .relock_request     (relock_request),
        .relock_fb_div      (relock_fb_div),
        .relock_out_div     (relock_out_div),
        .relock_ack         (relock_ack),
        .pll_lock           (lock_status),
        .ingress_full       (ingress_full),
        .reg_addr           (slice_reg_addr),
        .reg_rdata          (slice_reg_rdata)
    );

    // ====================================================================
    // PORT HANDSHAKES FORCED LOW IN RESET
    // ====================================================================

    // The PLL gives no clock before lock, so the synchronous resets cannot
    // clear these registers then. The asynchronously asserted domain resets
    // hold the handshakes low instead. The north and south strips have
    // synchronizers of their own next to the pins, because the release from
    // the west column could not reach them within the port budget.
    reset_sync u_north_reset_sync (
        .clk       (clk_core),
        .rst_n     (core_reset_source_n),
        .test_mode (scan_mode),
        .rst_n_out (north_async_rst_n)
    );

    reset_sync u_south_reset_sync (
        .clk       (clk_core),
        .rst_n     (core_reset_source_n),
        .test_mode (scan_mode),
        .rst_n_out (south_async_rst_n)
    );

    assign event_ack_ready = ack_ready & north_async_rst_n;
    assign event_nack_ready = nack_ready & north_async_rst_n;
    assign event_timeout_ready = timeout_ready & north_async_rst_n;
    assign ingress_ready = ingress_ready_q & north_async_rst_n;
    assign egress_valid = egress_valid_q & south_async_rst_n;
    assign free_valid = free_valid_q & south_async_rst_n;
    assign s_axi_awready = awready & axi_async_rst_n;
    assign s_axi_wready = wready & axi_async_rst_n;
    assign s_axi_bvalid = bvalid & axi_async_rst_n;
    assign s_axi_arready = arready & axi_async_rst_n;
    assign s_axi_rvalid = rvalid & axi_async_rst_n;

    // ====================================================================
    // SLICES
    // ====================================================================

    harq_slice u_slice0 (
        .clk           (clk_core),
        .rst_n         (slice_rst_n[0]),
        .event_valid   (slice_event_valid[0]),
        .event_kind    (slice_event_kind[1:0]),
        .event_process (slice_event_process[8:0]),
        .event_size    (slice_event_size[17:0]),
        .ingress_valid (slice_ingress_valid[0]),
        .ingress_data  (slice_ingress_data[136:0]),
        .credit        (slice_credit[0]),
        .ingress_full  (slice_ingress_full[0]),
        .egress_valid  (slice_egress_valid[0]),
        .egress_ready  (slice_egress_ready[0]),
        .egress_data   (slice_egress_data[136:0]),
        .egress_last   (slice_egress_last[0]),
        .egress_done   (slice_egress_done[0]),
        .free_valid    (slice_free_valid[0]),
        .free_ready    (slice_free_ready[0]),
        .free_data     (slice_free_data[60:0]),
        .reg_addr      (slice_reg_addr[2:0]),
        .reg_rdata     (slice_reg_rdata[31:0]),
        .scan_en       (scan_en),
        .scan_in       (scan_in[1:0]),
        .scan_out      (scan_out[1:0])
    );

    harq_slice u_slice1 (
        .clk           (clk_core),
        .rst_n         (slice_rst_n[1]),
        .event_valid   (slice_event_valid[1]),
        .event_kind    (slice_event_kind[3:2]),
        .event_process (slice_event_process[17:9]),
        .event_size    (slice_event_size[35:18]),
        .ingress_valid (slice_ingress_valid[1]),
        .ingress_data  (slice_ingress_data[273:137]),
        .credit        (slice_credit[1]),
        .ingress_full  (slice_ingress_full[1]),
        .egress_valid  (slice_egress_valid[1]),
        .egress_ready  (slice_egress_ready[1]),
        .egress_data   (slice_egress_data[273:137]),
        .egress_last   (slice_egress_last[1]),
        .egress_done   (slice_egress_done[1]),
        .free_valid    (slice_free_valid[1]),
        .free_ready    (slice_free_ready[1]),
        .free_data     (slice_free_data[121:61]),
        .reg_addr      (slice_reg_addr[5:3]),
        .reg_rdata     (slice_reg_rdata[63:32]),
        .scan_en       (scan_en),
        .scan_in       (scan_in[3:2]),
        .scan_out      (scan_out[3:2])
    );

    harq_slice u_slice2 (
        .clk           (clk_core),
        .rst_n         (slice_rst_n[2]),
        .event_valid   (slice_event_valid[2]),
        .event_kind    (slice_event_kind[5:4]),
        .event_process (slice_event_process[26:18]),
        .event_size    (slice_event_size[53:36]),
        .ingress_valid (slice_ingress_valid[2]),
        .ingress_data  (slice_ingress_data[410:274]),
        .credit        (slice_credit[2]),
        .ingress_full  (slice_ingress_full[2]),
        .egress_valid  (slice_egress_valid[2]),
        .egress_ready  (slice_egress_ready[2]),
        .egress_data   (slice_egress_data[410:274]),
        .egress_last   (slice_egress_last[2]),
        .egress_done   (slice_egress_done[2]),
        .free_valid    (slice_free_valid[2]),
        .free_ready    (slice_free_ready[2]),
        .free_data     (slice_free_data[182:122]),
        .reg_addr      (slice_reg_addr[8:6]),
        .reg_rdata     (slice_reg_rdata[95:64]),
        .scan_en       (scan_en),
        .scan_in       (scan_in[5:4]),
        .scan_out      (scan_out[5:4])
    );

    harq_slice u_slice3 (
        .clk           (clk_core),
        .rst_n         (slice_rst_n[3]),
        .event_valid   (slice_event_valid[3]),
        .event_kind    (slice_event_kind[7:6]),
        .event_process (slice_event_process[35:27]),
        .event_size    (slice_event_size[71:54]),
        .ingress_valid (slice_ingress_valid[3]),
        .ingress_data  (slice_ingress_data[547:411]),
        .credit        (slice_credit[3]),
        .ingress_full  (slice_ingress_full[3]),
        .egress_valid  (slice_egress_valid[3]),
        .egress_ready  (slice_egress_ready[3]),
        .egress_data   (slice_egress_data[547:411]),
        .egress_last   (slice_egress_last[3]),
        .egress_done   (slice_egress_done[3]),
        .free_valid    (slice_free_valid[3]),
        .free_ready    (slice_free_ready[3]),
        .free_data     (slice_free_data[243:183]),
        .reg_addr      (slice_reg_addr[11:9]),
        .reg_rdata     (slice_reg_rdata[127:96]),
        .scan_en       (scan_en),
        .scan_in       (scan_in[7:6]),
        .scan_out      (scan_out[7:6])
    );

    harq_slice u_slice4 (
        .clk           (clk_core),
        .rst_n         (slice_rst_n[4]),
        .event_valid   (slice_event_valid[4]),
        .event_kind    (slice_event_kind[9:8]),
        .event_process (slice_event_process[44:36]),
        .event_size    (slice_event_size[89:72]),
        .ingress_valid (slice_ingress_valid[4]),
        .ingress_data  (slice_ingress_data[684:548]),
        .credit        (slice_credit[4]),
        .ingress_full  (slice_ingress_full[4]),
        .egress_valid  (slice_egress_valid[4]),
        .egress_ready  (slice_egress_ready[4]),
        .egress_data   (slice_egress_data[684:548]),
        .egress_last   (slice_egress_last[4]),
        .egress_done   (slice_egress_done[4]),
        .free_valid    (slice_free_valid[4]),
        .free_ready    (slice_free_ready[4]),
        .free_data     (slice_free_data[304:244]),
        .reg_addr      (slice_reg_addr[14:12]),
        .reg_rdata     (slice_reg_rdata[159:128]),
        .scan_en       (scan_en),
        .scan_in       (scan_in[9:8]),
        .scan_out      (scan_out[9:8])
    );

    harq_slice u_slice5 (
        .clk           (clk_core),
        .rst_n         (slice_rst_n[5]),
        .event_valid   (slice_event_valid[5]),
        .event_kind    (slice_event_kind[11:10]),
        .event_process (slice_event_process[53:45]),
        .event_size    (slice_event_size[107:90]),
        .ingress_valid (slice_ingress_valid[5]),
        .ingress_data  (slice_ingress_data[821:685]),
        .credit        (slice_credit[5]),
        .ingress_full  (slice_ingress_full[5]),
        .egress_valid  (slice_egress_valid[5]),
        .egress_ready  (slice_egress_ready[5]),
        .egress_data   (slice_egress_data[821:685]),
        .egress_last   (slice_egress_last[5]),
        .egress_done   (slice_egress_done[5]),
        .free_valid    (slice_free_valid[5]),
        .free_ready    (slice_free_ready[5]),
        .free_data     (slice_free_data[365:305]),
        .reg_addr      (slice_reg_addr[17:15]),
        .reg_rdata     (slice_reg_rdata[191:160]),
        .scan_en       (scan_en),
        .scan_in       (scan_in[11:10]),
        .scan_out      (scan_out[11:10])
    );

    harq_slice u_slice6 (
        .clk           (clk_core),
        .rst_n         (slice_rst_n[6]),
        .event_valid   (slice_event_valid[6]),
        .event_kind    (slice_event_kind[13:12]),
        .event_process (slice_event_process[62:54]),
        .event_size    (slice_event_size[125:108]),
        .ingress_valid (slice_ingress_valid[6]),
        .ingress_data  (slice_ingress_data[958:822]),
        .credit        (slice_credit[6]),
        .ingress_full  (slice_ingress_full[6]),
        .egress_valid  (slice_egress_valid[6]),
        .egress_ready  (slice_egress_ready[6]),
        .egress_data   (slice_egress_data[958:822]),
        .egress_last   (slice_egress_last[6]),
        .egress_done   (slice_egress_done[6]),
        .free_valid    (slice_free_valid[6]),
        .free_ready    (slice_free_ready[6]),
        .free_data     (slice_free_data[426:366]),
        .reg_addr      (slice_reg_addr[20:18]),
        .reg_rdata     (slice_reg_rdata[223:192]),
        .scan_en       (scan_en),
        .scan_in       (scan_in[13:12]),
        .scan_out      (scan_out[13:12])
    );

    harq_slice u_slice7 (
        .clk           (clk_core),
        .rst_n         (slice_rst_n[7]),
        .event_valid   (slice_event_valid[7]),
        .event_kind    (slice_event_kind[15:14]),
        .event_process (slice_event_process[71:63]),
        .event_size    (slice_event_size[143:126]),
        .ingress_valid (slice_ingress_valid[7]),
        .ingress_data  (slice_ingress_data[1095:959]),
        .credit        (slice_credit[7]),
        .ingress_full  (slice_ingress_full[7]),
        .egress_valid  (slice_egress_valid[7]),
        .egress_ready  (slice_egress_ready[7]),
        .egress_data   (slice_egress_data[1095:959]),
        .egress_last   (slice_egress_last[7]),
        .egress_done   (slice_egress_done[7]),
        .free_valid    (slice_free_valid[7]),
        .free_ready    (slice_free_ready[7]),
        .free_data     (slice_free_data[487:427]),
        .reg_addr      (slice_reg_addr[23:21]),
        .reg_rdata     (slice_reg_rdata[255:224]),
        .scan_en       (scan_en),
        .scan_in       (scan_in[15:14]),
        .scan_out      (scan_out[15:14])
    );

endmodule
