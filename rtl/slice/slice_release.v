// Release walker that frees a list and returns its payload references.
module slice_release #(
    parameter FREE_DEPTH = 5
) (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         op_valid,
    input  wire [34:0]  op,
    output wire         op_ready,

    output wire         bank_request,
    output wire [10:0]  bank_slot,
    input  wire         bank_grant,
    input  wire [127:0] bank_read_data,

    output reg          free_slot_valid,
    output reg  [10:0]  free_slot,

    output wire         clear_valid,
    output wire [8:0]   clear_process,

    output wire         busy,
    output wire [8:0]   busy_process,

    output reg          emit_valid,
    output reg  [60:0]  emit_data,
    input  wire         emit_return,

    output reg          count_empty
);

    reg          walking;

    reg  [8:0]   op_process;
    reg          timeout;
    reg  [1:0]   rv;

    wire [10:0]  in_head = op[10:0];
    wire [10:0]  in_count = op[21:11];
    wire [1:0]   in_rv = op[23:22];
    wire         in_entry_valid = op[24];
    wire [8:0]   in_process = op[33:25];
    wire         in_timeout = op[34];

    // WALK
    reg  [10:0]  to_read;
    reg  [10:0]  to_process;
    reg          last_due;
    reg  [10:0]  next_slot;
    reg          next_pending;
    reg          data_valid;
    reg  [2:0]   credits;

    wire         data_live = data_valid & walking;
    wire         data_kept = data_live & !bank_read_data[11];
    wire         list_end = data_live & last_due;

    // The next operation is taken in the cycle of the last descriptor, whose read was the list's
    // last, so the bank port is free for the next head and the walker reads one slot per cycle
    // across lists.
    assign op_ready = !walking | list_end;
    wire accept = op_valid & op_ready;
    wire start_walk = accept & in_entry_valid;

    wire         walk_want = start_walk | data_live & (to_read != 11'd0) | walking & next_pending;
    wire [10:0]  walk_slot = start_walk ? in_head : (data_live ? bank_read_data[10:0] : next_slot);
    wire         walk_request = walk_want & (credits != 3'd0);
    wire         walk_issue = walk_request & bank_grant;

    assign bank_request = walk_request;
    assign bank_slot = walk_slot;

    // PENDING WORD
    // A word leaves once the next kept word of its list or the end of the list is known. The end
    // of a list pushes its last word in the next cycle, which may also hold the next list's first
    // descriptor, so that descriptor's word takes the pending register as the last word leaves.
    reg          finish;
    reg          pending_valid;
    reg  [59:0]  pending_word;

    wire [59:0]  data_word = {timeout, rv, op_process, bank_read_data[95:80], bank_read_data[127:96]};
    wire         push = (data_kept & pending_valid) | finish;

    // The valid bit clears in the list's last busy cycle, as the interlock holds the process
    // until then.
    assign clear_valid = list_end;
    assign clear_process = op_process;
    assign busy = walking;
    assign busy_process = op_process;

    always @(posedge clk) begin
        if (!rst_n) begin
            walking <= 1'b0;
            op_process <= 9'd0;
            timeout <= 1'b0;
            rv <= 2'd0;
            to_read <= 11'd0;
            to_process <= 11'd0;
            last_due <= 1'b0;
            next_slot <= 11'd0;
            next_pending <= 1'b0;
            data_valid <= 1'b0;
            finish <= 1'b0;
            pending_valid <= 1'b0;
            pending_word <= 60'd0;
        end else begin
            data_valid <= walk_issue;
            finish <= list_end;

            if (start_walk) begin
                walking <= 1'b1;
                op_process <= in_process;
                timeout <= in_timeout;
                rv <= in_rv;
                to_read <= in_count - {10'd0, walk_issue};
                to_process <= in_count;
                last_due <= (in_count == 11'd1);
                next_slot <= in_head;
                next_pending <= !walk_issue;
            end else if (walking) begin
                if (walk_issue)
                    to_read <= to_read - 11'd1;
                if (walk_want & !walk_issue) begin
                    next_pending <= 1'b1;
                    next_slot <= walk_slot;
                end else if (walk_issue) begin
                    next_pending <= 1'b0;
                end
                if (data_live) begin
                    to_process <= to_process - 11'd1;
                    last_due <= (to_process == 11'd2);
                end
                if (list_end)
                    walking <= 1'b0;
            end

            if (data_kept) begin
                pending_valid <= 1'b1;
                pending_word <= data_word;
            end else if (finish) begin
                pending_valid <= 1'b0;
            end
        end
    end

    // FREE-RETURN CREDITS
    wire credit_refund = data_live & bank_read_data[11];

    always @(posedge clk) begin
        if (!rst_n)
            credits <= FREE_DEPTH;
        else
            credits <= credits - {2'd0, walk_issue} + {2'd0, emit_return} + {2'd0, credit_refund};
    end

    // OUTPUT
    always @(posedge clk) begin
        if (!rst_n) begin
            emit_valid <= 1'b0;
            emit_data <= 61'd0;
            free_slot_valid <= 1'b0;
            free_slot <= 11'd0;
            count_empty <= 1'b0;
        end else begin
            emit_valid <= push;
            if (push)
                emit_data <= {finish, pending_word};
            free_slot_valid <= walk_issue;
            free_slot <= walk_slot;
            count_empty <= accept & !in_entry_valid;
        end
    end

endmodule
