// AXI4-Lite slave, register file and register bus to the slices.
module axi_registers (
    input  wire         clk_axi,
    input  wire         axi_rst_n,
    input  wire         clk_core,
    input  wire         config_rst_n,
    input  wire         axi_phase,           // high in the clk_core cycle after a clk_axi rising edge
    input  wire         core_running,        // the core domain has left reset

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

    output wire         soft_reset_request,
    input  wire         soft_reset_active,
    input  wire         datapath_in_reset,
    output wire         relock_request,
    output wire [5:0]   relock_fb_div,
    output wire [1:0]   relock_out_div,
    input  wire         relock_ack,          // synchronized to clk_core
    input  wire         pll_lock,            // synchronized to clk_core
    input  wire [7:0]   ingress_full,

    output wire [23:0]  reg_addr,            // 3 bits per slice
    input  wire [255:0] reg_rdata            // 32 bits per slice
);

    localparam [11:0] ADDRESS_ID = 12'h000;
    localparam [11:0] ADDRESS_CONTROL = 12'h004;
    localparam [11:0] ADDRESS_PLL_CONFIG = 12'h008;
    localparam [11:0] ADDRESS_STATUS = 12'h00C;
    localparam [31:0] BLOCK_ID = 32'h4851_0001;
    localparam [3:0]  COUNTER_WAIT = 4'd8;


    // ====================================================================
    // AXI SLAVE (clk_axi)
    // ====================================================================

    // WRITE ADDRESS AND DATA
    reg         aw_held;
    reg  [11:0] aw_addr;
    reg         w_held;
    reg  [7:0]  w_fields;                // {wdata[9:8], wdata[5:0]}, the writable bits
    reg  [1:0]  w_strb;
    reg         awready_q;
    reg         wready_q;
    reg         bvalid_q;
    reg         relock_wait;
    reg         relock_release;
    reg         axi_active;

    wire        aw_fire = s_axi_awvalid & awready_q;
    wire        w_fire = s_axi_wvalid & wready_q;
    wire        aw_have = aw_held | aw_fire;
    wire        w_have = w_held | w_fire;
    wire [11:0] issue_addr = aw_held ? aw_addr : s_axi_awaddr;
    wire [7:0]  issue_fields = w_held ? w_fields : {s_axi_wdata[9:8], s_axi_wdata[5:0]};
    wire [1:0]  issue_strb = w_held ? w_strb : s_axi_wstrb[1:0];
    wire        issue = aw_have & w_have & (~bvalid_q | s_axi_bready);
    wire        issue_relock = issue && issue_addr == ADDRESS_CONTROL && issue_strb[0] && issue_fields[1];
    wire        relock_wait_next = relock_wait | issue_relock;
    wire        aw_held_next = aw_have & ~issue;
    wire        w_held_next = w_have & ~issue;
    wire        bvalid_next = issue | (bvalid_q & ~s_axi_bready);

    // READ ADDRESS AND DATA
    reg         arready_q;
    reg         read_busy;
    reg         read_waiting;
    reg         rvalid_q;
    reg  [31:0] rdata_q;

    wire        ar_fire = s_axi_arvalid & arready_q;
    wire        response_valid;
    wire [31:0] response_data;
    wire        read_done = rvalid_q & s_axi_rready;
    wire        read_busy_next = ar_fire | (read_busy & ~read_done);

    // REQUESTS TO THE REGISTER FILE
    reg         write_request;
    reg  [11:0] write_addr;
    reg  [7:0]  write_fields;
    reg  [1:0]  write_strb;
    reg         read_request;
    reg  [11:0] read_addr;

    always @(posedge clk_axi) begin
        if (!axi_rst_n) begin
            aw_held <= 1'b0;
            w_held <= 1'b0;
            awready_q <= 1'b0;
            wready_q <= 1'b0;
            bvalid_q <= 1'b0;
            relock_wait <= 1'b0;
            relock_release <= 1'b0;
            axi_active <= 1'b0;
            write_request <= 1'b0;
        end else begin
            aw_held <= aw_held_next;
            w_held <= w_held_next;
            bvalid_q <= bvalid_next;
            relock_wait <= relock_wait_next;
            // From a relock write on, no new address is taken.
            awready_q <= ~aw_held_next & ~relock_wait_next;
            wready_q <= ~w_held_next & ~relock_wait_next;
            relock_release <= relock_release | (relock_wait & ~bvalid_q & ~read_busy);
            axi_active <= 1'b1;
            write_request <= issue;
        end
    end

    always @(posedge clk_axi) begin
        if (!axi_rst_n) begin
            aw_addr <= 12'b0;
            w_fields <= 8'b0;
            w_strb <= 2'b0;
            write_addr <= 12'b0;
            write_fields <= 8'b0;
            write_strb <= 2'b0;
        end else begin
            if (aw_fire)
                aw_addr <= s_axi_awaddr;
            if (w_fire) begin
                w_fields <= {s_axi_wdata[9:8], s_axi_wdata[5:0]};
                w_strb <= s_axi_wstrb[1:0];
            end
            if (issue) begin
                write_addr <= issue_addr;
                write_fields <= issue_fields;
                write_strb <= issue_strb;
            end
        end
    end

    always @(posedge clk_axi) begin
        if (!axi_rst_n) begin
            arready_q <= 1'b0;
            read_busy <= 1'b0;
            read_waiting <= 1'b0;
            rvalid_q <= 1'b0;
            rdata_q <= 32'b0;
            read_request <= 1'b0;
            read_addr <= 12'b0;
        end else begin
            arready_q <= ~read_busy_next & ~relock_wait_next;
            read_busy <= read_busy_next;
            read_request <= ar_fire;
            if (ar_fire)
                read_addr <= s_axi_araddr;
            // The register file answers no earlier than one clk_axi cycle after
            // the request, so a response flag left from the last read is never seen.
            if (ar_fire) begin
                read_waiting <= 1'b1;
            end else if (read_waiting && response_valid) begin
                read_waiting <= 1'b0;
                rvalid_q <= 1'b1;
                rdata_q <= response_data;
            end else if (read_done) begin
                rvalid_q <= 1'b0;
            end
        end
    end

    assign s_axi_awready = awready_q;
    assign s_axi_wready = wready_q;
    assign s_axi_bvalid = bvalid_q;
    assign s_axi_bresp = 2'b00;
    assign s_axi_arready = arready_q;
    assign s_axi_rvalid = rvalid_q;
    assign s_axi_rdata = rdata_q;
    assign s_axi_rresp = 2'b00;

    // ====================================================================
    // REGISTER FILE (clk_core)
    // ====================================================================

    // A request register of clk_axi is high for two clk_core cycles. Only the
    // first, in which axi_phase is high, acts. The register file leaves reset
    // before the AXI domain, whose request registers hold power-up values until
    // its reset has been taken. That reset follows the core's, so requests count
    // only once the core runs.
    wire write_fire = write_request & axi_phase & core_running;
    wire read_fire = read_request & axi_phase & core_running;

    wire control_write = write_fire && write_addr == ADDRESS_CONTROL && write_strb[0];

    // CONFIGURATION
    reg [5:0] fb_div;
    reg [1:0] out_div;

    always @(posedge clk_core) begin
        if (!config_rst_n) begin
            fb_div <= 6'd17;
            out_div <= 2'd1;
        end else if (write_fire && write_addr == ADDRESS_PLL_CONFIG) begin
            if (write_strb[0])
                fb_div <= write_fields[5:0];
            if (write_strb[1])
                out_div <= write_fields[7:6];
        end
    end

    // SOFT RESET
    reg soft_request_q;

    always @(posedge clk_core) begin
        if (!config_rst_n)
            soft_request_q <= 1'b0;
        else
            soft_request_q <= control_write & write_fields[0] & ~soft_reset_active & ~soft_request_q;
    end

    assign soft_reset_request = soft_request_q;

    // RELOCK
    reg       relock_pending;
    reg       relock_request_q;
    reg [5:0] held_fb_div;
    reg [1:0] held_out_div;
    reg       release_seen;

    // The relock starts once the write response is taken, or at once when the
    // AXI slave is held in reset, because its response can then never be taken.
    wire relock_start = relock_pending & ~relock_request_q & ~relock_ack & (release_seen | ~axi_active);

    always @(posedge clk_core) begin
        if (!config_rst_n) begin
            relock_pending <= 1'b0;
            relock_request_q <= 1'b0;
            held_fb_div <= 6'd17;
            held_out_div <= 2'd1;
            release_seen <= 1'b0;
        end else begin
            release_seen <= relock_release;
            if (relock_start)
                relock_pending <= 1'b0;
            else if (control_write && write_fields[1])
                relock_pending <= 1'b1;
            if (relock_start) begin
                relock_request_q <= 1'b1;
                held_fb_div <= fb_div;
                held_out_div <= out_div;
            end else if (relock_ack) begin
                relock_request_q <= 1'b0;
            end
        end
    end

    assign relock_request = relock_request_q;
    assign relock_fb_div = held_fb_div;
    assign relock_out_div = held_out_div;

    // REGISTER BUS TO THE SLICES
    reg [2:0]   bus_addr;
    reg [23:0]  spine_addr;
    reg [255:0] spine_rdata;

    always @(posedge clk_core) begin
        if (!config_rst_n) begin
            bus_addr <= 3'b0;
            spine_addr <= 24'b0;
            spine_rdata <= 256'b0;
        end else begin
            if (read_fire)
                bus_addr <= read_addr[4:2];
            spine_addr <= {8{bus_addr}};
            spine_rdata <= reg_rdata;
        end
    end

    assign reg_addr = spine_addr;

    // READS
    reg        result_valid;
    reg [31:0] result_data;
    reg [3:0]  counter_wait;
    reg [2:0]  counter_slice;
    reg        counter_zero;
    reg [31:0] local_data;

    always @(*) begin
        case (read_addr)
            ADDRESS_ID: local_data = BLOCK_ID;
            ADDRESS_CONTROL: local_data = {30'b0, relock_pending, soft_reset_active};
            ADDRESS_PLL_CONFIG: local_data = {22'b0, out_div, 2'b0, fb_div};
            ADDRESS_STATUS: local_data = {16'b0, ingress_full, 5'b0, relock_pending, soft_reset_active, pll_lock};
            default: local_data = 32'b0;
        endcase
    end

    wire counter_read = read_addr[11:8] == 4'h1 && read_addr[1:0] == 2'b00;

    always @(posedge clk_core) begin : read_update
        integer s;

        if (!config_rst_n) begin
            result_valid <= 1'b0;
            result_data <= 32'b0;
            counter_wait <= 4'd0;
            counter_slice <= 3'd0;
            counter_zero <= 1'b0;
        end else if (read_fire) begin
            counter_slice <= read_addr[7:5];
            counter_zero <= datapath_in_reset;
            if (counter_read) begin
                result_valid <= 1'b0;
                counter_wait <= COUNTER_WAIT;
            end else begin
                result_valid <= 1'b1;
                result_data <= local_data;
            end
        end else if (counter_wait != 4'd0) begin
            counter_wait <= counter_wait - 4'd1;
            counter_zero <= counter_zero | datapath_in_reset;
            // A slice held in reset at any time during the read reads zero.
            if (counter_wait == 4'd1) begin
                result_valid <= 1'b1;
                for (s = 0; s < 8; s = s + 1)
                    if (counter_slice == s[2:0])
                        result_data <= (counter_zero | datapath_in_reset) ? 32'b0 : spine_rdata[32*s +: 32];
            end
        end
    end

    assign response_valid = result_valid;
    assign response_data = result_data;

endmodule
