// Rebuild walker that serves a nack, splitting the descriptor that crosses the new size.
module slice_rebuild #(
    parameter EGRESS_DEPTH = 5
) (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         op_valid,
    input  wire [95:0]  op,
    output wire         op_ready,

    output reg          bank_request,
    output reg          bank_write,
    output reg  [10:0]  bank_slot,
    output reg  [127:0] bank_write_data,
    input  wire [127:0] bank_read_data,

    output wire         allocate_request,
    output wire [2:0]   allocate_after_bank,
    input  wire         allocate_done,
    input  wire         allocate_found,
    input  wire [10:0]  allocate_slot,

    output wire         table_write_valid,
    output wire [8:0]   table_write_process,
    output wire [63:0]  table_write_entry,
    input  wire         table_write_ready,

    output wire         retire,
    output wire [3:0]   retire_index,

    output reg          emit_valid,
    output reg  [136:0] emit_data,
    output reg          emit_last,
    input  wire         emit_return,
    input  wire         egress_done,

    output reg          count_split,
    output reg          count_dropped,
    output reg          count_empty
);

    localparam STATE_IDLE        = 3'd0;
    localparam STATE_WALK        = 3'd1;
    localparam STATE_SPLIT       = 3'd2;
    localparam STATE_WRITE_FIRST = 3'd3;
    localparam STATE_WRITE_REST  = 3'd4;
    localparam STATE_TABLE       = 3'd5;

    reg  [2:0]   state;
    integer      i;

    // OPERATION
    reg  [8:0]   op_process;
    reg  [3:0]   index;
    reg  [17:0]  nack_size;
    reg  [10:0]  head;
    reg  [10:0]  tail;
    reg  [10:0]  count;
    reg  [1:0]   rv;
    reg  [28:0]  total;
    reg          whole;

    wire [63:0]  in_entry = op[63:0];
    wire         in_entry_valid = op[64];
    wire [3:0]   in_index = op[68:65];
    wire [17:0]  in_size = op[86:69];
    wire [8:0]   in_process = op[95:87];

    wire done_retire;
    wire table_now;

    // The next nack is taken in the cycle that writes the table entry of the last one, which for a
    // whole list is the cycle of its tail. An empty nack retires at once, so it waits while a
    // finished list retires.
    assign op_ready = ((state == STATE_IDLE) | (table_now & table_write_ready)) & !(done_retire & !in_entry_valid);
    wire accept = op_valid & op_ready;
    wire start_walk = accept & in_entry_valid;

    // WALK
    reg  [10:0]  to_read;
    reg  [10:0]  to_process;
    reg  [17:0]  start;
    reg  [10:0]  next_slot;
    reg          next_pending;
    reg          data_valid;
    reg          data_discard;
    reg  [10:0]  data_slot;
    reg  [2:0]   credits;

    wire         data_live = data_valid & !data_discard & (state == STATE_WALK);
    wire [17:0]  data_length = bank_read_data[61:44];
    wire [18:0]  data_end = {1'b0, start} + {1'b0, data_length};
    wire         data_last = whole ? (to_process == 11'd1) : (data_end >= {1'b0, nack_size});
    wire         data_split = !whole & (data_end > {1'b0, nack_size});
    wire [17:0]  data_cut = nack_size - start;
    wire         whole_tail = data_live & whole & (to_process == 11'd1);

    wire         walk_want = start_walk | data_live & (to_read != 11'd0) | (state == STATE_WALK) & next_pending;
    wire [10:0]  walk_slot = start_walk ? in_entry[10:0] : (data_live ? bank_read_data[10:0] : next_slot);
    wire         writing = (state == STATE_WRITE_FIRST) | (state == STATE_WRITE_REST);
    wire         walk_issue = walk_want & (credits != 3'd0) & !writing;

    // SPLIT
    reg  [10:0]  split_slot;
    reg  [127:0] split_descriptor;
    reg  [17:0]  split_cut;
    reg  [10:0]  rest_slot;

    wire [127:0] first_part = {split_descriptor[127:62], split_cut, split_descriptor[43:11], rest_slot};
    wire [31:0]  rest_address = split_descriptor[127:96] + {14'd0, split_cut};
    wire [17:0]  rest_offset = split_descriptor[79:62] + split_cut;
    wire [17:0]  rest_length = split_descriptor[61:44] - split_cut;
    wire [127:0] rest_part = {rest_address, split_descriptor[95:80], rest_offset, rest_length,
                              split_descriptor[43:14], 2'd0, 1'b1, split_descriptor[10:0]};

    assign allocate_request = (state == STATE_SPLIT);
    assign allocate_after_bank = split_slot[10:8];

    // BANK PORT
    always @* begin
        bank_request = 1'b0;
        bank_write = 1'b0;
        bank_slot = walk_slot;
        bank_write_data = first_part;
        if (state == STATE_WRITE_FIRST) begin
            bank_request = 1'b1;
            bank_write = 1'b1;
            bank_slot = split_slot;
        end else if (state == STATE_WRITE_REST) begin
            bank_request = 1'b1;
            bank_write = 1'b1;
            bank_slot = rest_slot;
            bank_write_data = rest_part;
        end else begin
            bank_request = walk_issue;
        end
    end

    // TABLE WRITE
    // The entry leaves with the remainder counted in the cycle that writes the remainder.
    wire [10:0]  final_count = (state == STATE_WRITE_REST) ? count + 11'd1 : count;
    wire [10:0]  final_tail = ((state == STATE_WRITE_REST) & (split_slot == tail)) ? rest_slot : tail;

    assign table_now = (state == STATE_WRITE_REST) | (state == STATE_TABLE) | whole_tail;
    assign table_write_valid = table_now;
    assign table_write_process = op_process;
    assign table_write_entry = {total, rv, final_count, final_tail, head};

    // LISTS ON THEIR WAY
    // A nack stays in flight until the top reports its last beat at the egress port. Lists leave
    // in order, so the nacks wait in a queue and each done pulse retires the oldest, once its
    // table write is also done.
    reg          done_seen;
    reg  [4:0]   done_credits;
    reg  [3:0]   wait_index [0:15];
    reg  [3:0]   wait_read;
    reg  [3:0]   wait_write;
    reg  [4:0]   wait_count;

    wire         table_pending = (state == STATE_SPLIT) | (state == STATE_WRITE_FIRST)
                               | (state == STATE_WRITE_REST) | (state == STATE_TABLE);
    wire         wait_push = data_live & data_last;
    wire         done_ready = (done_credits != 5'd0) | done_seen;

    assign done_retire = (wait_count != 5'd0) & done_ready & !((wait_count == 5'd1) & table_pending);
    assign retire = done_retire | (accept & !in_entry_valid);
    assign retire_index = done_retire ? wait_index[wait_read] : in_index;

    always @(posedge clk) begin
        if (!rst_n) begin
            done_seen <= 1'b0;
            done_credits <= 5'd0;
            wait_read <= 4'd0;
            wait_write <= 4'd0;
            wait_count <= 5'd0;
            for (i = 0; i < 16; i = i + 1)
                wait_index[i] <= 4'd0;
        end else begin
            done_seen <= egress_done;
            done_credits <= done_credits + {4'd0, done_seen} - {4'd0, done_retire};
            if (wait_push) begin
                wait_index[wait_write] <= index;
                wait_write <= wait_write + 4'd1;
            end
            if (done_retire)
                wait_read <= wait_read + 4'd1;
            wait_count <= wait_count + {4'd0, wait_push} - {4'd0, done_retire};
        end
    end

    // STATE
    always @(posedge clk) begin
        if (!rst_n) begin
            state <= STATE_IDLE;
            op_process <= 9'd0;
            index <= 4'd0;
            nack_size <= 18'd0;
            head <= 11'd0;
            tail <= 11'd0;
            count <= 11'd0;
            rv <= 2'd0;
            total <= 29'd0;
            whole <= 1'b0;
            to_read <= 11'd0;
            to_process <= 11'd0;
            start <= 18'd0;
            next_slot <= 11'd0;
            next_pending <= 1'b0;
            data_valid <= 1'b0;
            data_discard <= 1'b0;
            data_slot <= 11'd0;
            split_slot <= 11'd0;
            split_descriptor <= 128'd0;
            split_cut <= 18'd0;
            rest_slot <= 11'd0;
        end else begin
            data_valid <= walk_issue;
            if (walk_issue) begin
                data_slot <= walk_slot;
                data_discard <= data_live & data_last & !start_walk;
            end

            if (start_walk) begin
                state <= STATE_WALK;
                op_process <= in_process;
                index <= in_index;
                nack_size <= in_size;
                head <= in_entry[10:0];
                tail <= in_entry[21:11];
                count <= in_entry[32:22];
                rv <= in_entry[34:33] + 2'd1;
                total <= in_entry[63:35];
                whole <= (in_size == 18'd0) | ({11'd0, in_size} >= in_entry[63:35]);
                to_read <= in_entry[32:22] - {10'd0, walk_issue};
                to_process <= in_entry[32:22];
                start <= 18'd0;
                next_slot <= in_entry[10:0];
                next_pending <= !walk_issue;
            end else if (state == STATE_WALK) begin
                if (walk_issue)
                    to_read <= to_read - 11'd1;
                // Every descriptor is kept, so the split one needs no late enable.
                if (data_live) begin
                    to_process <= to_process - 11'd1;
                    start <= data_end[17:0];
                    split_slot <= data_slot;
                    split_descriptor <= bank_read_data;
                    split_cut <= data_cut;
                end
                if (data_live & data_last) begin
                    next_pending <= 1'b0;
                    if (data_split)
                        state <= STATE_SPLIT;
                    else
                        state <= (whole_tail & table_write_ready) ? STATE_IDLE : STATE_TABLE;
                end else if (walk_want & !walk_issue) begin
                    next_pending <= 1'b1;
                    next_slot <= walk_slot;
                end else if (walk_issue) begin
                    next_pending <= 1'b0;
                end
            end else if (state == STATE_SPLIT) begin
                if (allocate_done) begin
                    rest_slot <= allocate_slot;
                    state <= allocate_found ? STATE_WRITE_FIRST : STATE_TABLE;
                end
            end else if (state == STATE_WRITE_FIRST) begin
                state <= STATE_WRITE_REST;
            end else if (state == STATE_WRITE_REST) begin
                count <= final_count;
                tail <= final_tail;
                state <= table_write_ready ? STATE_IDLE : STATE_TABLE;
            end else if (state == STATE_TABLE) begin
                if (table_write_ready)
                    state <= STATE_IDLE;
            end
        end
    end

    // EGRESS CREDITS
    wire credit_refund = data_valid & data_discard;

    always @(posedge clk) begin
        if (!rst_n)
            credits <= EGRESS_DEPTH;
        else
            credits <= credits - {2'd0, walk_issue} + {2'd0, emit_return} + {2'd0, credit_refund};
    end

    // EMIT
    always @(posedge clk) begin
        if (!rst_n) begin
            emit_valid <= 1'b0;
            emit_data <= 137'd0;
            emit_last <= 1'b0;
        end else begin
            emit_valid <= data_live;
            if (data_live) begin
                emit_data <= {op_process, bank_read_data[127:80], start,
                              data_split ? data_cut : data_length,
                              bank_read_data[43:14], rv, bank_read_data[11], data_slot};
                emit_last <= data_last;
            end
        end
    end

    // COUNTS
    always @(posedge clk) begin
        if (!rst_n) begin
            count_split <= 1'b0;
            count_dropped <= 1'b0;
            count_empty <= 1'b0;
        end else begin
            count_split <= (state == STATE_WRITE_REST);
            count_dropped <= (state == STATE_SPLIT) & allocate_done & !allocate_found;
            count_empty <= accept & !in_entry_valid;
        end
    end

endmodule
