// Rebuild walker that serves a nack, splitting the descriptor that crosses the new size.
module slice_rebuild #(
    parameter EGRESS_DEPTH = 5
) (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         op_valid,
    input  wire [95:0]  op,
    output wire         op_ready,

    output wire         bank_request,
    output wire [10:0]  bank_slot,
    input  wire [127:0] bank_read_data,

    output wire         write_request,
    output wire [10:0]  write_slot,
    output wire [127:0] write_data,
    input  wire         write_grant,

    output wire         rest_request,
    output wire [10:0]  rest_slot,
    output wire [127:0] rest_data,
    input  wire         rest_grant,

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

    localparam STATE_IDLE  = 2'd0;
    localparam STATE_WALK  = 2'd1;
    localparam STATE_SPLIT = 2'd2;
    localparam STATE_TABLE = 2'd3;

    reg  [1:0]   state;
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
    wire hand_over;

    // The next nack is taken in the cycle that writes the table entry of the last one, which for a
    // whole list is the cycle of its tail, or in the cycle that hands a split list to the
    // write-back. An empty nack retires at once, so it waits while a finished list retires.
    assign op_ready = ((state == STATE_IDLE) | (table_now & table_write_ready) | hand_over)
                    & !(done_retire & !in_entry_valid);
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
    wire         walk_issue = walk_want & (credits != 3'd0);

    assign bank_request = walk_issue;
    assign bank_slot = walk_slot;

    // SPLIT
    reg  [10:0]  split_slot;
    reg  [127:0] split_descriptor;
    reg  [17:0]  split_cut;

    // WRITE-BACK
    // A split list leaves the walker for the write-back in the cycle after its split descriptor,
    // so the next list walks while the write-back allocates the remainder, writes both parts
    // through bank ports of their own and writes the table entry. The parts go in the cycle after
    // the allocation, together where their banks differ, so the write-back is free again when a
    // one-descriptor list behind it reaches its split. The write-back keeps copies of
    // the descriptor and the entry because the next list reuses the walker's registers, and it
    // takes the remainder's fields already summed, to keep adders off the bank write data.
    reg          back_allocating;
    reg          back_first;
    reg          back_rest;
    reg          back_table;
    reg          back_found;
    reg  [8:0]   back_process;
    reg  [28:0]  back_total;
    reg  [1:0]   back_rv;
    reg  [10:0]  back_count;
    reg  [10:0]  back_tail;
    reg  [10:0]  back_head;
    reg          back_split_tail;
    reg  [10:0]  back_split_slot;
    reg  [109:0] back_descriptor;    // all but the length
    reg  [17:0]  back_cut;
    reg  [31:0]  back_rest_address;
    reg  [17:0]  back_rest_offset;
    reg  [17:0]  back_rest_length;
    reg  [10:0]  back_rest_slot;

    wire         back_busy = back_allocating | back_first | back_rest | back_table;
    assign hand_over = (state == STATE_SPLIT) & !back_busy;
    wire         allocating = hand_over | back_allocating;

    assign allocate_request = allocating;
    assign allocate_after_bank = back_allocating ? back_split_slot[10:8] : split_slot[10:8];

    wire [127:0] first_part = {back_descriptor[109:44], back_cut, back_descriptor[43:11], back_rest_slot};
    wire [127:0] rest_part = {back_rest_address, back_descriptor[77:62], back_rest_offset, back_rest_length,
                              back_descriptor[43:14], 2'd0, 1'b1, back_descriptor[10:0]};

    // The walker's read wins a shared bank, and the first part wins over the remainder, so a part
    // waits for a cycle in which its bank is free.
    assign write_request = back_first;
    assign write_slot = back_split_slot;
    assign write_data = first_part;
    assign rest_request = back_rest;
    assign rest_slot = back_rest_slot;
    assign rest_data = rest_part;

    wire         rest_written = back_rest & rest_grant;

    // TABLE WRITE
    // The walker's own entry goes first. The write-back's entry waits for its allocation, and its
    // parts may still wait for their banks, because nothing reads them before the nack retires.
    wire         walk_table = (state == STATE_TABLE) | whole_tail;
    wire         back_table_now = back_table & !back_allocating & !walk_table;
    wire [10:0]  back_final_count = back_count + {10'd0, back_found};
    wire [10:0]  back_final_tail = (back_split_tail & back_found) ? back_rest_slot : back_tail;

    assign table_now = walk_table;
    assign table_write_valid = walk_table | back_table_now;
    assign table_write_process = walk_table ? op_process : back_process;
    assign table_write_entry = walk_table ? {total, rv, count, tail, head}
                                          : {back_total, back_rv, back_final_count, back_final_tail, back_head};

    always @(posedge clk) begin
        if (!rst_n) begin
            back_allocating <= 1'b0;
            back_first <= 1'b0;
            back_rest <= 1'b0;
            back_table <= 1'b0;
            back_found <= 1'b0;
            back_rest_slot <= 11'd0;
        end else begin
            if (allocating & allocate_done) begin
                back_allocating <= 1'b0;
                back_found <= allocate_found;
                back_rest_slot <= allocate_slot;
                back_first <= allocate_found;
                back_rest <= allocate_found;
            end else begin
                if (hand_over)
                    back_allocating <= 1'b1;
                if (back_first & write_grant)
                    back_first <= 1'b0;
                if (rest_written)
                    back_rest <= 1'b0;
            end
            if (hand_over)
                back_table <= 1'b1;
            else if (back_table_now & table_write_ready)
                back_table <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            back_process <= 9'd0;
            back_total <= 29'd0;
            back_rv <= 2'd0;
            back_count <= 11'd0;
            back_tail <= 11'd0;
            back_head <= 11'd0;
            back_split_tail <= 1'b0;
            back_split_slot <= 11'd0;
            back_descriptor <= 110'd0;
            back_cut <= 18'd0;
            back_rest_address <= 32'd0;
            back_rest_offset <= 18'd0;
            back_rest_length <= 18'd0;
        end else if (hand_over) begin
            back_process <= op_process;
            back_total <= total;
            back_rv <= rv;
            back_count <= count;
            back_tail <= tail;
            back_head <= head;
            back_split_tail <= (split_slot == tail);
            back_split_slot <= split_slot;
            back_descriptor <= {split_descriptor[127:62], split_descriptor[43:0]};
            back_cut <= split_cut;
            back_rest_address <= split_descriptor[127:96] + {14'd0, split_cut};
            back_rest_offset <= split_descriptor[79:62] + split_cut;
            back_rest_length <= split_descriptor[61:44] - split_cut;
        end
    end

    // LISTS ON THEIR WAY
    // A nack stays in flight until the top reports its last beat at the egress port. Lists leave
    // in order, so the nacks wait in a queue and each done pulse retires the oldest, once its
    // table write and any write-back are also done. The walker's list is the newest in the queue
    // and the write-back's list is the one at its recorded position.
    reg          done_seen;
    reg  [4:0]   done_credits;
    reg  [3:0]   wait_index [0:15];
    reg  [3:0]   wait_read;
    reg  [3:0]   wait_write;
    reg  [4:0]   wait_count;
    reg  [3:0]   back_position;

    wire         table_pending = (state == STATE_SPLIT) | (state == STATE_TABLE);
    wire         wait_push = data_live & data_last;
    wire         done_ready = (done_credits != 5'd0) | done_seen;

    assign done_retire = (wait_count != 5'd0) & done_ready & !((wait_count == 5'd1) & table_pending)
                       & !(back_busy & (wait_read == back_position));
    assign retire = done_retire | (accept & !in_entry_valid);
    assign retire_index = done_retire ? wait_index[wait_read] : in_index;

    always @(posedge clk) begin
        if (!rst_n) begin
            done_seen <= 1'b0;
            done_credits <= 5'd0;
            wait_read <= 4'd0;
            wait_write <= 4'd0;
            wait_count <= 5'd0;
            back_position <= 4'd0;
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
            if (hand_over)
                back_position <= wait_write - 4'd1;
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
                if (hand_over)
                    state <= STATE_IDLE;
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
            count_split <= rest_written;
            count_dropped <= allocating & allocate_done & !allocate_found;
            count_empty <= accept & !in_entry_valid;
        end
    end

endmodule
