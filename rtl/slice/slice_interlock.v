// Command FIFO, in-flight scoreboard, hold buffer and engine queues of one slice.
module slice_interlock (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         event_valid,
    input  wire [1:0]   event_kind,
    input  wire [8:0]   event_process,
    input  wire [17:0]  event_size,
    input  wire         ingress_valid,
    input  wire [136:0] ingress_data,
    output reg          credit,

    output reg          taken_ack,
    output reg          taken_nack,
    output reg          taken_timeout,
    output reg          taken_append,

    output wire         table_read_valid,
    output wire [8:0]   table_read_process,
    input  wire [63:0]  table_read_entry,
    input  wire         table_read_entry_valid,

    output wire         rebuild_valid,
    output wire [95:0]  rebuild_op,
    input  wire         rebuild_ready,
    output wire         release_valid,
    output wire [34:0]  release_op,
    input  wire         release_ready,
    input  wire         release_busy,
    input  wire [8:0]   release_busy_process,
    output wire         append_valid,
    output wire [193:0] append_op,
    input  wire         append_ready,
    output wire         append_chain_coming,

    input  wire         rebuild_retire,
    input  wire [3:0]   rebuild_retire_index,
    input  wire         append_retire,
    input  wire [3:0]   append_retire_index
);

    localparam KIND_ACK     = 2'd0;
    localparam KIND_NACK    = 2'd1;
    localparam KIND_TIMEOUT = 2'd2;
    localparam KIND_APPEND  = 2'd3;

    localparam ENGINE_REBUILD = 2'd0;
    localparam ENGINE_APPEND  = 2'd1;
    localparam ENGINE_RELEASE = 2'd2;

    localparam FIFO_DEPTH    = 7;     // storage behind the head register
    localparam HOLD_DEPTH    = 4;
    localparam BOARD_DEPTH   = 16;
    localparam QUEUE_DEPTH   = 3;     // issue, read and queue stages of rebuild and append
    localparam RELEASE_DEPTH = 16;    // acks and timeouts between issue and the release walker

    integer i;
    integer j;
    integer k;

    // PIN CAPTURE
    wire         in_valid = event_valid | ingress_valid;
    wire [138:0] in_command = ingress_valid ? {KIND_APPEND, ingress_data}
                                            : {event_kind, event_process, 110'd0, event_size};

    always @(posedge clk) begin
        if (!rst_n) begin
            taken_ack <= 1'b0;
            taken_nack <= 1'b0;
            taken_timeout <= 1'b0;
            taken_append <= 1'b0;
        end else begin
            taken_ack <= event_valid & (event_kind == KIND_ACK);
            taken_nack <= event_valid & (event_kind == KIND_NACK);
            taken_timeout <= event_valid & (event_kind == KIND_TIMEOUT);
            taken_append <= ingress_valid;
        end
    end

    // COMMAND FIFO
    reg          head_valid;
    reg  [138:0] head_command;
    wire [FIFO_DEPTH*139-1:0] fifo_entry;
    reg  [138:0] fifo_head;
    reg  [2:0]   fifo_read;
    reg  [2:0]   fifo_write;
    reg  [2:0]   fifo_count;

    wire [1:0]   head_kind = head_command[138:137];
    wire [8:0]   head_process = head_command[136:128];
    wire         head_leave;
    wire         head_open = !head_valid | head_leave;
    wire         fifo_pop = head_open & (fifo_count != 3'd0);
    wire         fifo_push = in_valid & !(head_open & (fifo_count == 3'd0));

    always @(posedge clk) begin
        if (!rst_n) begin
            head_valid <= 1'b0;
            head_command <= 139'd0;
        end else if (head_open) begin
            if (fifo_count != 3'd0) begin
                head_valid <= 1'b1;
                head_command <= fifo_head;
            end else begin
                head_valid <= in_valid;
                head_command <= in_command;
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            fifo_read <= 3'd0;
            fifo_write <= 3'd0;
            fifo_count <= 3'd0;
        end else begin
            if (fifo_pop)
                fifo_read <= (fifo_read == FIFO_DEPTH - 1) ? 3'd0 : fifo_read + 3'd1;
            if (fifo_push)
                fifo_write <= (fifo_write == FIFO_DEPTH - 1) ? 3'd0 : fifo_write + 3'd1;
            fifo_count <= fifo_count + {2'd0, fifo_push} - {2'd0, fifo_pop};
        end
    end

    genvar g;
    genvar s;

    always @* begin
        fifo_head = fifo_entry[138:0];
        for (i = 1; i < FIFO_DEPTH; i = i + 1)
            if (fifo_read == i[2:0])
                fifo_head = fifo_entry[i*139 +: 139];
    end
    generate
        for (g = 0; g < FIFO_DEPTH; g = g + 1) begin : g_fifo
            localparam [2:0] ENTRY = g;
            wire entry_clk;
            wire entry_load = fifo_push & (fifo_write == ENTRY);
            reg  [138:0] entry;

            assign fifo_entry[g*139 +: 139] = entry;

            clock_gate u_gate (
                .clk         (clk),
                .enable      (entry_load | !rst_n),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                if (!rst_n)
                    entry <= 139'd0;
                else
                    entry <= in_command;
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n)
            credit <= 1'b0;
        else
            credit <= head_valid & head_leave;
    end

    // SCOREBOARD
    reg  [BOARD_DEPTH-1:0] board_valid;
    reg  [BOARD_DEPTH-1:0] board_append;
    reg  [8:0]             board_process [0:BOARD_DEPTH-1];
    reg  [3:0]             last_append_index;

    reg  [BOARD_DEPTH-1:0] board_retire;
    reg                    board_free_found;
    reg  [3:0]             board_free_index;

    always @* begin
        for (i = 0; i < BOARD_DEPTH; i = i + 1)
            board_retire[i] = (rebuild_retire & (rebuild_retire_index == i[3:0]))
                            | (append_retire & (append_retire_index == i[3:0]));
        board_free_found = 1'b0;
        board_free_index = 4'd0;
        for (i = BOARD_DEPTH - 1; i >= 0; i = i - 1) begin
            if (!board_valid[i]) begin
                board_free_found = 1'b1;
                board_free_index = i[3:0];
            end
        end
    end

    // HOLD BUFFER
    reg  [HOLD_DEPTH-1:0] hold_valid;
    wire [HOLD_DEPTH*139-1:0] hold_stored;
    reg  [138:0]          hold_command [0:HOLD_DEPTH-1];
    reg  [2:0]            hold_count;

    always @* begin
        for (j = 0; j < HOLD_DEPTH; j = j + 1)
            hold_command[j] = hold_stored[j*139 +: 139];
    end

    // RELEASE QUEUE STATE
    // Acks and timeouts take no scoreboard entry. Each waits in an entry of the release queue, which
    // holds its process from issue on for the same-process check, and the walker reports the
    // process that it serves.
    reg  [RELEASE_DEPTH-1:0]    release_pending;
    wire [RELEASE_DEPTH*10-1:0] release_tag;          // {timeout, process} per entry
    reg  [4:0]                  release_count;

    function release_match;
        input [8:0]                  probe;
        input [RELEASE_DEPTH-1:0]    pending;
        input [RELEASE_DEPTH*10-1:0] tags;
        input                        busy;
        input [8:0]                  busy_process;
        integer m;
        begin
            release_match = busy & (busy_process == probe);
            for (m = 0; m < RELEASE_DEPTH; m = m + 1)
                release_match = release_match | (pending[m] & (tags[m*10 +: 9] == probe));
        end
    endfunction

    // ENGINE ROOM
    // Rebuild and append also need a free scoreboard entry to issue.
    wire [2:0] engine_room;
    wire [2:0] issue_room;

    assign engine_room[ENGINE_RELEASE] = !release_count[4];
    assign issue_room[ENGINE_REBUILD] = engine_room[ENGINE_REBUILD] & board_free_found;
    assign issue_room[ENGINE_APPEND] = engine_room[ENGINE_APPEND] & board_free_found;
    assign issue_room[ENGINE_RELEASE] = engine_room[ENGINE_RELEASE];

    function [1:0] engine_of;
        input [1:0] kind;
        begin
            case (kind)
                KIND_NACK:   engine_of = ENGINE_REBUILD;
                KIND_APPEND: engine_of = ENGINE_APPEND;
                default:     engine_of = ENGINE_RELEASE;
            endcase
        end
    endfunction

    // REPLAY SELECT
    reg  [HOLD_DEPTH-1:0] hold_ready;
    reg                   replay_found;
    reg  [1:0]            replay_index;
    reg                   hold_board_hit;
    reg                   hold_older_hit;

    always @* begin
        for (j = 0; j < HOLD_DEPTH; j = j + 1) begin
            hold_board_hit = release_match(hold_command[j][136:128], release_pending, release_tag,
                                           release_busy, release_busy_process);
            for (i = 0; i < BOARD_DEPTH; i = i + 1)
                hold_board_hit = hold_board_hit
                               | (board_valid[i] & (board_process[i] == hold_command[j][136:128]));
            hold_older_hit = 1'b0;
            for (k = 0; k < j; k = k + 1)
                hold_older_hit = hold_older_hit
                               | (hold_valid[k] & (hold_command[k][136:128] == hold_command[j][136:128]));
            hold_ready[j] = hold_valid[j] & !hold_board_hit & !hold_older_hit
                          & issue_room[engine_of(hold_command[j][138:137])];
        end
        replay_found = 1'b0;
        replay_index = 2'd0;
        for (j = HOLD_DEPTH - 1; j >= 0; j = j - 1) begin
            if (hold_ready[j]) begin
                replay_found = 1'b1;
                replay_index = j[1:0];
            end
        end
    end

    wire         replay_go = replay_found;
    wire [138:0] replay_command = hold_command[replay_index];

    // HEAD DECISION
    // An append whose process has only appends in flight goes on at once. Behind the last append
    // issued it chains onto that entry, otherwise it takes an entry of its own and follows, reading
    // the table in the append engine once the older appends have been written back.
    reg  head_board_hit;
    reg  head_board_other;
    reg  head_chainable;
    reg  head_hold_hit;

    always @* begin
        head_board_hit = 1'b0;
        head_board_other = 1'b0;
        head_chainable = 1'b0;
        for (i = 0; i < BOARD_DEPTH; i = i + 1) begin
            if (board_valid[i] & (board_process[i] == head_process)) begin
                head_board_hit = 1'b1;
                if (!board_append[i])
                    head_board_other = 1'b1;
                if (board_append[i] & (last_append_index == i[3:0]))
                    head_chainable = 1'b1;
            end
        end
        head_hold_hit = 1'b0;
        for (j = 0; j < HOLD_DEPTH; j = j + 1)
            head_hold_hit = head_hold_hit | (hold_valid[j] & (hold_command[j][136:128] == head_process));
    end

    wire       head_release_hit = release_match(head_process, release_pending, release_tag,
                                                release_busy, release_busy_process);
    wire [1:0] head_engine = engine_of(head_kind);
    wire       head_behind_appends = (head_kind == KIND_APPEND) & head_board_hit & !head_board_other
                                   & !head_release_hit & !head_hold_hit;
    wire       head_can_chain = head_behind_appends & head_chainable;
    wire       head_can_follow = head_behind_appends & !head_chainable;
    wire       head_chain = head_valid & head_can_chain & !replay_go & engine_room[ENGINE_APPEND];
    wire       head_follow = head_valid & head_can_follow & !replay_go & board_free_found
                           & engine_room[ENGINE_APPEND];
    wire       head_blocked = head_board_hit | head_release_hit | head_hold_hit;
    wire       head_hold = head_valid & head_blocked & !head_behind_appends & (hold_count < HOLD_DEPTH);
    wire       head_issue = head_valid & !head_blocked & !replay_go & issue_room[head_engine];

    assign head_leave = head_chain | head_follow | head_hold | head_issue;

    wire         issue_go = replay_go | head_issue | head_chain | head_follow;
    wire [138:0] issue_command = replay_go ? replay_command : head_command;
    wire [1:0]   issue_engine = engine_of(issue_command[138:137]);
    wire [3:0]   issue_index = head_chain ? last_append_index : board_free_index;
    wire         board_allocate = ((replay_go | head_issue) & (issue_engine != ENGINE_RELEASE)) | head_follow;

    // SCOREBOARD UPDATE
    always @(posedge clk) begin
        if (!rst_n) begin
            board_valid <= {BOARD_DEPTH{1'b0}};
            board_append <= {BOARD_DEPTH{1'b0}};
            last_append_index <= 4'd0;
            for (i = 0; i < BOARD_DEPTH; i = i + 1)
                board_process[i] <= 9'd0;
        end else begin
            for (i = 0; i < BOARD_DEPTH; i = i + 1) begin
                // A chained append keeps its entry alive through a retire in the same cycle.
                if (board_allocate & (board_free_index == i[3:0])) begin
                    board_valid[i] <= 1'b1;
                    board_append[i] <= (issue_command[138:137] == KIND_APPEND);
                    board_process[i] <= issue_command[136:128];
                end else if (head_chain & (last_append_index == i[3:0])) begin
                    board_valid[i] <= 1'b1;
                end else if (board_retire[i]) begin
                    board_valid[i] <= 1'b0;
                end
            end
            if (issue_go & (issue_command[138:137] == KIND_APPEND))
                last_append_index <= issue_index;
        end
    end

    // HOLD UPDATE
    reg  [HOLD_DEPTH-1:0] hold_valid_next;
    reg  [138:0]          hold_command_next [0:HOLD_DEPTH-1];
    reg  [HOLD_DEPTH-1:0] hold_load;
    reg  [2:0]            hold_kept;

    wire [HOLD_DEPTH-1:0]     hold_valid_above = {1'b0, hold_valid[HOLD_DEPTH-1:1]};
    wire [HOLD_DEPTH*139-1:0] hold_stored_above = {139'd0, hold_stored[HOLD_DEPTH*139-1:139]};

    always @* begin
        for (j = 0; j < HOLD_DEPTH; j = j + 1) begin
            if (replay_go & (j >= replay_index)) begin
                hold_valid_next[j] = hold_valid_above[j];
                hold_command_next[j] = hold_stored_above[j*139 +: 139];
            end else begin
                hold_valid_next[j] = hold_valid[j];
                hold_command_next[j] = hold_command[j];
            end
        end
        hold_kept = hold_count - {2'd0, replay_go};
        for (j = 0; j < HOLD_DEPTH; j = j + 1) begin
            if (head_hold & (hold_kept == j[2:0])) begin
                hold_valid_next[j] = 1'b1;
                hold_command_next[j] = head_command;
            end
            hold_load[j] = (replay_go & (j >= replay_index)) | (head_hold & (hold_kept == j[2:0]));
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            hold_valid <= {HOLD_DEPTH{1'b0}};
            hold_count <= 3'd0;
        end else begin
            hold_valid <= hold_valid_next;
            hold_count <= hold_kept + {2'd0, head_hold};
        end
    end

    generate
        for (g = 0; g < HOLD_DEPTH; g = g + 1) begin : g_hold
            wire entry_clk;
            reg  [138:0] entry;

            assign hold_stored[g*139 +: 139] = entry;

            clock_gate u_gate (
                .clk         (clk),
                .enable      (hold_load[g] | !rst_n),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                if (!rst_n)
                    entry <= 139'd0;
                else
                    entry <= hold_command_next[g];
            end
        end
    endgenerate

    // ISSUE AND TABLE READ STAGES
    reg          issue_valid;
    reg  [1:0]   issue_stage_engine;
    reg  [136:0] issue_stage_command;
    reg  [3:0]   issue_stage_index;
    reg          issue_stage_chained;
    reg          issue_stage_follow;

    reg          read_valid;
    reg  [1:0]   read_engine;
    reg  [136:0] read_command;
    reg  [3:0]   read_index;
    reg          read_chained;
    reg          read_follow;

    always @(posedge clk) begin
        if (!rst_n) begin
            issue_valid <= 1'b0;
            issue_stage_engine <= 2'd0;
            issue_stage_command <= 137'd0;
            issue_stage_index <= 4'd0;
            issue_stage_chained <= 1'b0;
            issue_stage_follow <= 1'b0;
            read_valid <= 1'b0;
            read_engine <= 2'd0;
            read_command <= 137'd0;
            read_index <= 4'd0;
            read_chained <= 1'b0;
            read_follow <= 1'b0;
        end else begin
            issue_valid <= issue_go;
            if (issue_go) begin
                issue_stage_engine <= issue_engine;
                issue_stage_command <= issue_command[136:0];
                issue_stage_index <= issue_index;
                issue_stage_chained <= head_chain;
                issue_stage_follow <= head_follow;
            end
            read_valid <= issue_valid;
            if (issue_valid) begin
                read_engine <= issue_stage_engine;
                read_command <= issue_stage_command;
                read_index <= issue_stage_index;
                read_chained <= issue_stage_chained;
                read_follow <= issue_stage_follow;
            end
        end
    end

    assign table_read_valid = issue_valid & !issue_stage_chained & !issue_stage_follow;
    assign append_chain_coming = issue_valid & issue_stage_chained;
    assign table_read_process = issue_stage_command[136:128];

    // ENGINE WORDS
    wire [95:0]  rebuild_word = {read_command[136:128], read_command[17:0], read_index,
                                 table_read_entry_valid, table_read_entry};
    wire [193:0] append_word = {read_command[136:128], read_command[127:14], read_index, read_follow,
                                read_chained, table_read_entry_valid, table_read_entry};
    wire [24:0]  release_fields = {table_read_entry_valid, table_read_entry[34:33], table_read_entry[32:22],
                                   table_read_entry[10:0]};

    // REBUILD AND APPEND QUEUES
    wire [1:0] engine_ready = {append_ready, rebuild_ready};
    wire [1:0] engine_valid;
    wire [1:0] engine_take;

    generate
        for (g = 0; g < 2; g = g + 1) begin : g_queue
            localparam WIDTH = (g == ENGINE_REBUILD) ? 96 : 194;

            wire [WIDTH-1:0] read_word;
            wire [WIDTH-1:0] head_word;
            wire [QUEUE_DEPTH*WIDTH-1:0] queue_entry;
            reg  [1:0]   queue_count;
            wire         queue_empty = (queue_count == 2'd0);
            wire         read_here = read_valid & (read_engine == g);
            wire         direct = read_here & queue_empty & engine_ready[g];
            wire         queue_push = read_here & !direct;
            wire         queue_pop = !queue_empty & engine_ready[g];
            wire [1:0]   push_slot = queue_count - {1'b0, queue_pop};
            reg  [QUEUE_DEPTH-1:0] slot_load;
            reg  [1:0]   outstanding;

            if (g == ENGINE_REBUILD) begin : g_rebuild
                assign read_word = rebuild_word;
                assign rebuild_op = head_word;
                assign rebuild_valid = engine_valid[g];
            end else begin : g_append
                assign read_word = append_word;
                assign append_op = head_word;
                assign append_valid = engine_valid[g];
            end

            assign engine_room[g] = (outstanding < QUEUE_DEPTH);

            assign engine_valid[g] = !queue_empty | read_here;
            assign head_word = queue_empty ? read_word : queue_entry[WIDTH-1:0];
            assign engine_take[g] = engine_valid[g] & engine_ready[g];

            always @* begin
                for (k = 0; k < QUEUE_DEPTH; k = k + 1)
                    slot_load[k] = (queue_pop & (k < queue_count)) | (queue_push & (push_slot == k[1:0]));
            end

            always @(posedge clk) begin
                if (!rst_n)
                    queue_count <= 2'd0;
                else
                    queue_count <= queue_count + {1'b0, queue_push} - {1'b0, queue_pop};
            end

            for (s = 0; s < QUEUE_DEPTH; s = s + 1) begin : g_slot
                localparam [1:0] SLOT = s;
                wire slot_clk;
                wire [WIDTH-1:0] behind;
                reg  [WIDTH-1:0] entry;

                assign queue_entry[s*WIDTH +: WIDTH] = entry;

                if (s < QUEUE_DEPTH - 1) begin : g_behind
                    assign behind = queue_entry[(s+1)*WIDTH +: WIDTH];
                end else begin : g_last
                    assign behind = entry;
                end

                clock_gate u_gate (
                    .clk         (clk),
                    .enable      (slot_load[s] | !rst_n),
                    .test_enable (scan_en),
                    .gated_clk   (slot_clk)
                );

                always @(posedge slot_clk) begin
                    if (!rst_n)
                        entry <= {WIDTH{1'b0}};
                    else if (queue_push & (push_slot == SLOT))
                        entry <= read_word;
                    else
                        entry <= behind;
                end
            end

            always @(posedge clk) begin
                if (!rst_n)
                    outstanding <= 2'd0;
                else
                    outstanding <= outstanding + {1'b0, issue_go & (issue_engine == g)} - {1'b0, engine_take[g]};
            end
        end
    endgenerate

    // RELEASE QUEUE
    // Entries are taken in issue order and the table fields arrive in the same order two cycles
    // after issue, so one pointer each marks the next entry to issue, to fill and to take.
    reg  [3:0]   release_write;
    reg  [3:0]   release_fill;
    reg  [3:0]   release_read;
    reg  [4:0]   release_filled;
    wire [RELEASE_DEPTH*25-1:0] release_table;
    reg  [9:0]   release_head_tag;
    reg  [24:0]  release_head_fields;

    wire release_issue = issue_go & (issue_engine == ENGINE_RELEASE);
    wire release_arrive = read_valid & (read_engine == ENGINE_RELEASE);
    wire release_stored = (release_filled != 5'd0);
    wire release_take = release_valid & release_ready;
    wire release_direct = release_arrive & !release_stored & release_ready;
    wire release_store = release_arrive & !release_direct;
    wire [9:0] issue_tag = {issue_command[138:137] == KIND_TIMEOUT, issue_command[136:128]};

    always @* begin
        release_head_tag = release_tag[9:0];
        release_head_fields = release_table[24:0];
        for (k = 1; k < RELEASE_DEPTH; k = k + 1) begin
            if (release_read == k[3:0]) begin
                release_head_tag = release_tag[k*10 +: 10];
                release_head_fields = release_table[k*25 +: 25];
            end
        end
    end

    assign release_valid = release_stored | release_arrive;
    assign release_op = {release_head_tag, release_stored ? release_head_fields : release_fields};

    always @(posedge clk) begin
        if (!rst_n) begin
            release_pending <= {RELEASE_DEPTH{1'b0}};
            release_write <= 4'd0;
            release_fill <= 4'd0;
            release_read <= 4'd0;
            release_count <= 5'd0;
            release_filled <= 5'd0;
        end else begin
            for (k = 0; k < RELEASE_DEPTH; k = k + 1) begin
                if (release_issue & (release_write == k[3:0]))
                    release_pending[k] <= 1'b1;
                else if (release_take & (release_read == k[3:0]))
                    release_pending[k] <= 1'b0;
            end
            if (release_issue)
                release_write <= release_write + 4'd1;
            if (release_arrive)
                release_fill <= release_fill + 4'd1;
            if (release_take)
                release_read <= release_read + 4'd1;
            release_count <= release_count + {4'd0, release_issue} - {4'd0, release_take};
            release_filled <= release_filled + {4'd0, release_store} - {4'd0, release_take & release_stored};
        end
    end

    generate
        for (g = 0; g < RELEASE_DEPTH; g = g + 1) begin : g_release
            localparam [3:0] ENTRY = g;
            wire tag_clk;
            wire fields_clk;
            reg  [9:0]  tag;
            reg  [24:0] fields;

            assign release_tag[g*10 +: 10] = tag;
            assign release_table[g*25 +: 25] = fields;

            clock_gate u_tag_gate (
                .clk         (clk),
                .enable      ((release_issue & (release_write == ENTRY)) | !rst_n),
                .test_enable (scan_en),
                .gated_clk   (tag_clk)
            );

            clock_gate u_fields_gate (
                .clk         (clk),
                .enable      ((release_store & (release_fill == ENTRY)) | !rst_n),
                .test_enable (scan_en),
                .gated_clk   (fields_clk)
            );

            always @(posedge tag_clk) begin
                if (!rst_n)
                    tag <= 10'd0;
                else
                    tag <= issue_tag;
            end

            always @(posedge fields_clk) begin
                if (!rst_n)
                    fields <= 25'd0;
                else
                    fields <= release_fields;
            end
        end
    endgenerate

endmodule
