// Release walker that frees a list and returns its payload references.
module slice_release #(
    parameter FREE_DEPTH = 5
) (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         op_valid,
    input  wire [38:0]  op,
    output wire         op_ready,

    output wire         bank_request,
    output wire [10:0]  bank_slot,
    input  wire [127:0] bank_read_data,

    output reg          free_slot_valid,
    output reg  [10:0]  free_slot,

    output wire         clear_valid,
    output wire [8:0]   clear_process,

    output wire         retire,
    output wire [3:0]   retire_index,

    output reg          emit_valid,
    output reg  [60:0]  emit_data,
    input  wire         emit_return,

    output reg          count_empty
);

    localparam STATE_IDLE   = 2'd0;
    localparam STATE_WALK   = 2'd1;
    localparam STATE_FINISH = 2'd2;

    reg  [1:0]   state;

    reg  [8:0]   op_process;
    reg  [3:0]   index;
    reg          timeout;
    reg  [1:0]   rv;

    wire [10:0]  in_head = op[10:0];
    wire [10:0]  in_count = op[21:11];
    wire [1:0]   in_rv = op[23:22];
    wire         in_entry_valid = op[24];
    wire [3:0]   in_index = op[28:25];
    wire [8:0]   in_process = op[37:29];
    wire         in_timeout = op[38];

    assign op_ready = (state == STATE_IDLE);
    wire accept = op_valid & op_ready;
    wire start_walk = accept & in_entry_valid;

    // WALK
    reg  [10:0]  to_read;
    reg  [10:0]  to_process;
    reg  [10:0]  next_slot;
    reg          next_pending;
    reg          data_valid;
    reg  [2:0]   credits;

    wire         data_live = data_valid & (state == STATE_WALK);
    wire         data_kept = data_live & !bank_read_data[11];
    wire         walk_want = start_walk | data_live & (to_read != 11'd0) | (state == STATE_WALK) & next_pending;
    wire [10:0]  walk_slot = start_walk ? in_head : (data_live ? bank_read_data[10:0] : next_slot);

    // Release has the highest bank priority, so a request is always granted.
    assign bank_request = walk_want & (credits != 3'd0);
    assign bank_slot = walk_slot;

    // PENDING WORD
    reg          pending_valid;
    reg  [59:0]  pending_word;

    wire [59:0]  data_word = {timeout, rv, op_process, bank_read_data[95:80], bank_read_data[127:96]};
    wire         finish = (state == STATE_FINISH);
    wire         push = (data_kept & pending_valid) | finish;

    assign clear_valid = finish;
    assign clear_process = op_process;
    assign retire = finish | (accept & !in_entry_valid);
    assign retire_index = (state == STATE_IDLE) ? in_index : index;

    always @(posedge clk) begin
        if (!rst_n) begin
            state <= STATE_IDLE;
            op_process <= 9'd0;
            index <= 4'd0;
            timeout <= 1'b0;
            rv <= 2'd0;
            to_read <= 11'd0;
            to_process <= 11'd0;
            next_slot <= 11'd0;
            next_pending <= 1'b0;
            data_valid <= 1'b0;
            pending_valid <= 1'b0;
            pending_word <= 60'd0;
        end else begin
            data_valid <= bank_request;

            if (start_walk) begin
                state <= STATE_WALK;
                op_process <= in_process;
                index <= in_index;
                timeout <= in_timeout;
                rv <= in_rv;
                to_read <= in_count - {10'd0, bank_request};
                to_process <= in_count;
                next_slot <= in_head;
                next_pending <= !bank_request;
            end else if (state == STATE_WALK) begin
                if (bank_request)
                    to_read <= to_read - 11'd1;
                if (walk_want & !bank_request) begin
                    next_pending <= 1'b1;
                    next_slot <= walk_slot;
                end else if (bank_request) begin
                    next_pending <= 1'b0;
                end
                if (data_live) begin
                    to_process <= to_process - 11'd1;
                    if (to_process == 11'd1)
                        state <= STATE_FINISH;
                end
            end else if (finish) begin
                state <= STATE_IDLE;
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
            credits <= credits - {2'd0, bank_request} + {2'd0, emit_return} + {2'd0, credit_refund};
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
            free_slot_valid <= bank_request;
            free_slot <= walk_slot;
            count_empty <= accept & !in_entry_valid;
        end
    end

endmodule
