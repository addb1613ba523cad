// Append engine that links ingress descriptors at the tail of their lists.
module slice_append (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         op_valid,
    input  wire [193:0] op,
    output wire         op_ready,
    input  wire         chain_coming,

    output wire         late_read_valid,
    output wire [8:0]   late_read_process,
    input  wire         late_read_grant,
    input  wire [63:0]  table_entry,
    input  wire         table_entry_valid,

    output reg          bank_request,
    output reg          bank_write,
    output reg  [10:0]  bank_slot,
    output reg  [127:0] bank_write_data,
    input  wire         bank_grant,
    input  wire [127:0] bank_read_data,

    output wire         allocate_request,
    output wire         allocate_new_list,
    output wire [2:0]   allocate_after_bank,
    input  wire         allocate_grant,
    input  wire [10:0]  allocate_slot,

    output wire         table_write_valid,
    output wire [8:0]   table_write_process,
    output wire [63:0]  table_write_entry,
    input  wire         table_write_ready,

    output wire         retire,
    output wire [3:0]   retire_index,

    output reg          count_append
);

    // OPERATION FIELDS
    wire [63:0]  in_entry = op[63:0];
    wire         in_entry_valid = op[64];
    wire         in_chained = op[65];
    wire         in_follow = op[66];
    wire [3:0]   in_index = op[70:67];
    wire [113:0] in_descriptor = op[184:71];              // descriptor bits 127:14
    wire [8:0]   in_process = op[193:185];
    wire [127:0] in_stored = {in_descriptor, 14'd0};
    wire [28:0]  in_length = {11'd0, in_descriptor[47:30]};

    // LIST BEING BUILT
    reg          run_valid;
    reg  [8:0]   run_process;
    reg  [3:0]   run_index;
    reg  [10:0]  run_head;
    reg  [10:0]  run_tail;
    reg  [10:0]  run_count;
    reg  [28:0]  run_total;
    reg  [1:0]   run_rv;
    reg          run_retired;
    reg  [127:0] held_descriptor;     // contents of the tail slot, link still open
    reg          held_dirty;          // tail slot not yet written

    // READ-MODIFY-WRITE OF AN OLD TAIL
    reg          modify_wait;
    reg  [10:0]  modify_slot;
    reg  [10:0]  modify_link;

    wire request_done = bank_request & bank_grant;
    wire request_free = !bank_request | request_done;
    wire busy = (bank_request & !bank_write) | modify_wait;
    wire flushed = !run_valid | (run_retired & !held_dirty);

    // LATE TABLE READ
    // An append that follows older appends of its process reads the table here, after those have
    // been written back.
    reg          late_wait;
    reg          late_have;
    reg  [63:0]  late_entry;
    reg          late_entry_valid;

    assign late_read_valid = op_valid & in_follow & flushed & !late_have & !late_wait;
    assign late_read_process = in_process;

    wire [63:0]  base_entry = in_follow ? late_entry : in_entry;
    wire         base_valid = in_follow ? late_entry_valid : in_entry_valid;

    wire can_start = op_valid & !busy & request_free & (in_chained | (flushed & (!in_follow | late_have)));
    wire chain_start = can_start & in_chained;
    wire fresh_start = can_start & !in_chained;

    assign allocate_request = can_start;
    assign allocate_new_list = !in_chained & !base_valid;
    assign allocate_after_bank = in_chained ? run_tail[10:8] : base_entry[21:19];
    assign op_ready = can_start & allocate_grant;

    wire chain_go = chain_start & allocate_grant;
    wire fresh_go = fresh_start & allocate_grant;
    wire link_go = fresh_go & base_valid;

    always @(posedge clk) begin
        if (!rst_n) begin
            late_wait <= 1'b0;
            late_have <= 1'b0;
            late_entry <= 64'd0;
            late_entry_valid <= 1'b0;
        end else begin
            late_wait <= late_read_valid & late_read_grant;
            if (late_wait) begin
                late_have <= 1'b1;
                late_entry <= table_entry;
                late_entry_valid <= table_entry_valid;
            end else if (op_ready) begin
                late_have <= 1'b0;
            end
        end
    end

    // FLUSH OF THE HELD TAIL
    // A chained append one stage upstream still belongs to this list, so the list must not retire yet.
    wire flush_wanted = run_valid & !(op_valid & in_chained) & !(!op_valid & chain_coming);
    wire flush_write = flush_wanted & held_dirty & !busy & request_free;
    wire flush_table = flush_wanted & !held_dirty & !run_retired & !bank_request & !modify_wait;

    assign table_write_valid = flush_table;
    assign table_write_process = run_process;
    assign table_write_entry = {run_total, run_rv, run_count, run_tail, run_head};
    assign retire = flush_table & table_write_ready;
    assign retire_index = run_index;

    // BANK REQUEST
    always @(posedge clk) begin
        if (!rst_n) begin
            bank_request <= 1'b0;
            bank_write <= 1'b0;
            bank_slot <= 11'd0;
            bank_write_data <= 128'd0;
        end else if (modify_wait) begin
            bank_request <= 1'b1;
            bank_write <= 1'b1;
            bank_slot <= modify_slot;
            bank_write_data <= {bank_read_data[127:11], modify_link};
        end else if (chain_go) begin
            bank_request <= 1'b1;
            bank_write <= 1'b1;
            bank_slot <= run_tail;
            bank_write_data <= {held_descriptor[127:11], allocate_slot};
        end else if (link_go) begin
            bank_request <= 1'b1;
            bank_write <= 1'b0;
            bank_slot <= base_entry[21:11];
        end else if (flush_write) begin
            bank_request <= 1'b1;
            bank_write <= 1'b1;
            bank_slot <= run_tail;
            bank_write_data <= held_descriptor;
        end else if (request_done) begin
            bank_request <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            modify_wait <= 1'b0;
            modify_slot <= 11'd0;
            modify_link <= 11'd0;
        end else begin
            modify_wait <= request_done & !bank_write;
            if (link_go) begin
                modify_slot <= base_entry[21:11];
                modify_link <= allocate_slot;
            end
        end
    end

    // LIST STATE
    always @(posedge clk) begin
        if (!rst_n) begin
            run_valid <= 1'b0;
            run_process <= 9'd0;
            run_index <= 4'd0;
            run_head <= 11'd0;
            run_tail <= 11'd0;
            run_count <= 11'd0;
            run_total <= 29'd0;
            run_rv <= 2'd0;
            run_retired <= 1'b1;
            held_dirty <= 1'b0;
            count_append <= 1'b0;
        end else begin
            count_append <= chain_go | fresh_go;
            if (chain_go) begin
                run_tail <= allocate_slot;
                run_count <= run_count + 11'd1;
                run_total <= run_total + in_length;
                run_retired <= 1'b0;
                held_dirty <= 1'b1;
            end else if (fresh_go) begin
                run_valid <= 1'b1;
                run_process <= in_process;
                run_index <= in_index;
                run_tail <= allocate_slot;
                run_retired <= 1'b0;
                held_dirty <= 1'b1;
                if (base_valid) begin
                    run_head <= base_entry[10:0];
                    run_count <= base_entry[32:22] + 11'd1;
                    run_total <= base_entry[63:35] + in_length;
                    run_rv <= base_entry[34:33];
                end else begin
                    run_head <= allocate_slot;
                    run_count <= 11'd1;
                    run_total <= in_length;
                    run_rv <= 2'd0;
                end
            end else begin
                if (flush_write)
                    held_dirty <= 1'b0;
                if (retire)
                    run_retired <= 1'b1;
            end
        end
    end

    // HELD DESCRIPTOR
    wire held_clk;
    wire held_load = chain_go | fresh_go;

    clock_gate u_held_gate (
        .clk         (clk),
        .enable      (held_load | !rst_n),
        .test_enable (scan_en),
        .gated_clk   (held_clk)
    );

    always @(posedge held_clk) begin
        if (!rst_n)
            held_descriptor <= 128'd0;
        else
            held_descriptor <= in_stored;
    end

endmodule
