// HARQ buffer slice serving the 512 processes of one cell.
module harq_slice #(
    parameter NUM_BANKS = 4
) (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         event_valid,
    input  wire [1:0]   event_kind,
    input  wire [8:0]   event_process,
    input  wire [17:0]  event_size,
    input  wire         ingress_valid,
    input  wire [136:0] ingress_data,
    output wire         credit,
    output wire         ingress_full,

    output wire         egress_valid,
    input  wire         egress_ready,
    output wire [136:0] egress_data,
    output wire         egress_last,
    input  wire         egress_done,

    output wire         free_valid,
    input  wire         free_ready,
    output wire [60:0]  free_data,

    input  wire [2:0]   reg_addr,
    output wire [31:0]  reg_rdata,

    input  wire         scan_en,
    input  wire [1:0]   scan_in,
    output wire [1:0]   scan_out
);

    localparam EGRESS_DEPTH = 5;
    localparam FREE_DEPTH   = 6;

    // Chains are stitched after placement.
    assign scan_out = 2'b00;

    // INTERLOCK
    wire         taken_ack;
    wire         taken_nack;
    wire         taken_timeout;
    wire         taken_append;
    wire         table_read_valid;
    wire [8:0]   table_read_process;
    wire [63:0]  table_read_entry;
    wire         table_read_entry_valid;
    wire         rebuild_valid;
    wire [95:0]  rebuild_op;
    wire         rebuild_ready;
    wire         release_valid;
    wire [34:0]  release_op;
    wire         release_ready;
    wire         release_busy;
    wire [8:0]   release_busy_process;
    wire         append_valid;
    wire [193:0] append_op;
    wire         append_ready;
    wire         append_chain_coming;
    wire         rebuild_retire;
    wire [3:0]   rebuild_retire_index;
    wire         append_retire;
    wire [3:0]   append_retire_index;

    slice_interlock u_interlock (
        .clk                    (clk),
        .rst_n                  (rst_n),
        .scan_en                (scan_en),
        .event_valid            (event_valid),
        .event_kind             (event_kind),
        .event_process          (event_process),
        .event_size             (event_size),
        .ingress_valid          (ingress_valid),
        .ingress_data           (ingress_data),
        .credit                 (credit),
        .taken_ack              (taken_ack),
        .taken_nack             (taken_nack),
        .taken_timeout          (taken_timeout),
        .taken_append           (taken_append),
        .table_read_valid       (table_read_valid),
        .table_read_process     (table_read_process),
        .table_read_entry       (table_read_entry),
        .table_read_entry_valid (table_read_entry_valid),
        .rebuild_valid          (rebuild_valid),
        .rebuild_op             (rebuild_op),
        .rebuild_ready          (rebuild_ready),
        .release_valid          (release_valid),
        .release_op             (release_op),
        .release_ready          (release_ready),
        .release_busy           (release_busy),
        .release_busy_process   (release_busy_process),
        .append_valid           (append_valid),
        .append_op              (append_op),
        .append_ready           (append_ready),
        .append_chain_coming    (append_chain_coming),
        .rebuild_retire         (rebuild_retire),
        .rebuild_retire_index   (rebuild_retire_index),
        .append_retire          (append_retire),
        .append_retire_index    (append_retire_index)
    );

    // PROCESS TABLE
    wire         rebuild_table_valid;
    wire [8:0]   rebuild_table_process;
    wire [63:0]  rebuild_table_entry;
    wire         rebuild_table_ready;
    wire         append_table_valid;
    wire [8:0]   append_table_process;
    wire [63:0]  append_table_entry;
    wire         append_table_ready;
    wire         release_clear_valid;
    wire [8:0]   release_clear_process;
    wire         late_read_valid;
    wire [8:0]   late_read_process;
    wire         late_read_grant;

    slice_process_table u_process_table (
        .clk                   (clk),
        .rst_n                 (rst_n),
        .scan_en               (scan_en),
        .read_valid            (table_read_valid),
        .read_process          (table_read_process),
        .read_entry            (table_read_entry),
        .read_entry_valid      (table_read_entry_valid),
        .late_read_valid       (late_read_valid),
        .late_read_process     (late_read_process),
        .late_read_grant       (late_read_grant),
        .rebuild_write_valid   (rebuild_table_valid),
        .rebuild_write_process (rebuild_table_process),
        .rebuild_write_entry   (rebuild_table_entry),
        .rebuild_write_ready   (rebuild_table_ready),
        .append_write_valid    (append_table_valid),
        .append_write_process  (append_table_process),
        .append_write_entry    (append_table_entry),
        .append_write_ready    (append_table_ready),
        .release_clear_valid   (release_clear_valid),
        .release_clear_process (release_clear_process)
    );

    // BANKS
    wire         rebuild_bank_request;
    wire [10:0]  rebuild_bank_slot;
    wire [127:0] rebuild_bank_data;
    wire         write_back_request;
    wire [10:0]  write_back_slot;
    wire [127:0] write_back_data;
    wire         write_back_grant;
    wire         write_rest_request;
    wire [10:0]  write_rest_slot;
    wire [127:0] write_rest_data;
    wire         write_rest_grant;
    wire         release_bank_request;
    wire [10:0]  release_bank_slot;
    wire         release_bank_grant;
    wire [127:0] release_bank_data;
    wire         append_bank_request;
    wire         append_bank_write;
    wire [10:0]  append_bank_slot;
    wire [127:0] append_bank_write_data;
    wire         append_bank_grant;
    wire [127:0] append_bank_data;

    slice_banks #(
        .NUM_BANKS (NUM_BANKS)
    ) u_banks (
        .clk                (clk),
        .rst_n              (rst_n),
        .rebuild_request    (rebuild_bank_request),
        .rebuild_slot       (rebuild_bank_slot),
        .rebuild_read_data  (rebuild_bank_data),
        .write_back_request (write_back_request),
        .write_back_slot    (write_back_slot),
        .write_back_data    (write_back_data),
        .write_back_grant   (write_back_grant),
        .write_rest_request (write_rest_request),
        .write_rest_slot    (write_rest_slot),
        .write_rest_data    (write_rest_data),
        .write_rest_grant   (write_rest_grant),
        .release_request    (release_bank_request),
        .release_slot       (release_bank_slot),
        .release_grant      (release_bank_grant),
        .release_read_data  (release_bank_data),
        .append_request     (append_bank_request),
        .append_write       (append_bank_write),
        .append_slot        (append_bank_slot),
        .append_write_data  (append_bank_write_data),
        .append_grant       (append_bank_grant),
        .append_read_data   (append_bank_data)
    );

    // ALLOCATOR
    wire         rebuild_allocate_request;
    wire [2:0]   rebuild_allocate_after;
    wire         rebuild_allocate_done;
    wire         rebuild_allocate_found;
    wire [10:0]  rebuild_allocate_slot;
    wire         append_allocate_request;
    wire         append_allocate_new;
    wire [2:0]   append_allocate_after;
    wire         append_allocate_grant;
    wire [10:0]  append_allocate_slot;
    wire         free_slot_valid;
    wire [10:0]  free_slot;
    wire [10:0]  free_total;

    slice_allocator #(
        .NUM_BANKS (NUM_BANKS)
    ) u_allocator (
        .clk                (clk),
        .rst_n              (rst_n),
        .scan_en            (scan_en),
        .rebuild_request    (rebuild_allocate_request),
        .rebuild_after_bank (rebuild_allocate_after),
        .rebuild_done       (rebuild_allocate_done),
        .rebuild_found      (rebuild_allocate_found),
        .rebuild_slot       (rebuild_allocate_slot),
        .append_request     (append_allocate_request),
        .append_new_list    (append_allocate_new),
        .append_after_bank  (append_allocate_after),
        .append_grant       (append_allocate_grant),
        .append_slot        (append_allocate_slot),
        .free_valid         (free_slot_valid),
        .free_slot          (free_slot),
        .append_arrived     (taken_append),
        .ingress_full       (ingress_full),
        .free_total         (free_total)
    );

    // ENGINES
    wire         egress_push;
    wire [136:0] egress_push_data;
    wire         egress_push_last;
    wire         egress_return;
    wire         free_push;
    wire [60:0]  free_push_data;
    wire         free_return;
    wire         count_split;
    wire         count_dropped;
    wire         count_rebuild_empty;
    wire         count_release_empty;
    wire         count_append;

    slice_rebuild #(
        .EGRESS_DEPTH (EGRESS_DEPTH)
    ) u_rebuild (
        .clk                 (clk),
        .rst_n               (rst_n),
        .op_valid            (rebuild_valid),
        .op                  (rebuild_op),
        .op_ready            (rebuild_ready),
        .bank_request        (rebuild_bank_request),
        .bank_slot           (rebuild_bank_slot),
        .bank_read_data      (rebuild_bank_data),
        .write_request       (write_back_request),
        .write_slot          (write_back_slot),
        .write_data          (write_back_data),
        .write_grant         (write_back_grant),
        .rest_request        (write_rest_request),
        .rest_slot           (write_rest_slot),
        .rest_data           (write_rest_data),
        .rest_grant          (write_rest_grant),
        .allocate_request    (rebuild_allocate_request),
        .allocate_after_bank (rebuild_allocate_after),
        .allocate_done       (rebuild_allocate_done),
        .allocate_found      (rebuild_allocate_found),
        .allocate_slot       (rebuild_allocate_slot),
        .table_write_valid   (rebuild_table_valid),
        .table_write_process (rebuild_table_process),
        .table_write_entry   (rebuild_table_entry),
        .table_write_ready   (rebuild_table_ready),
        .retire              (rebuild_retire),
        .retire_index        (rebuild_retire_index),
        .emit_valid          (egress_push),
        .emit_data           (egress_push_data),
        .emit_last           (egress_push_last),
        .emit_return         (egress_return),
        .egress_done         (egress_done),
        .count_split         (count_split),
        .count_dropped       (count_dropped),
        .count_empty         (count_rebuild_empty)
    );

    slice_release #(
        .FREE_DEPTH (FREE_DEPTH)
    ) u_release (
        .clk             (clk),
        .rst_n           (rst_n),
        .op_valid        (release_valid),
        .op              (release_op),
        .op_ready        (release_ready),
        .bank_request    (release_bank_request),
        .bank_slot       (release_bank_slot),
        .bank_grant      (release_bank_grant),
        .bank_read_data  (release_bank_data),
        .free_slot_valid (free_slot_valid),
        .free_slot       (free_slot),
        .clear_valid     (release_clear_valid),
        .clear_process   (release_clear_process),
        .busy            (release_busy),
        .busy_process    (release_busy_process),
        .emit_valid      (free_push),
        .emit_data       (free_push_data),
        .emit_return     (free_return),
        .count_empty     (count_release_empty)
    );

    slice_append u_append (
        .clk                 (clk),
        .rst_n               (rst_n),
        .scan_en             (scan_en),
        .op_valid            (append_valid),
        .op                  (append_op),
        .op_ready            (append_ready),
        .chain_coming        (append_chain_coming),
        .late_read_valid     (late_read_valid),
        .late_read_process   (late_read_process),
        .late_read_grant     (late_read_grant),
        .table_entry         (table_read_entry),
        .table_entry_valid   (table_read_entry_valid),
        .bank_request        (append_bank_request),
        .bank_write          (append_bank_write),
        .bank_slot           (append_bank_slot),
        .bank_write_data     (append_bank_write_data),
        .bank_grant          (append_bank_grant),
        .bank_read_data      (append_bank_data),
        .allocate_request    (append_allocate_request),
        .allocate_new_list   (append_allocate_new),
        .allocate_after_bank (append_allocate_after),
        .allocate_grant      (append_allocate_grant),
        .allocate_slot       (append_allocate_slot),
        .table_write_valid   (append_table_valid),
        .table_write_process (append_table_process),
        .table_write_entry   (append_table_entry),
        .table_write_ready   (append_table_ready),
        .retire              (append_retire),
        .retire_index        (append_retire_index),
        .count_append        (count_append)
    );

    // OUTPUTS
    slice_output #(
        .EGRESS_DEPTH (EGRESS_DEPTH),
        .FREE_DEPTH   (FREE_DEPTH)
    ) u_output (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_en          (scan_en),
        .egress_push      (egress_push),
        .egress_push_data (egress_push_data),
        .egress_push_last (egress_push_last),
        .egress_return    (egress_return),
        .egress_valid     (egress_valid),
        .egress_ready     (egress_ready),
        .egress_data      (egress_data),
        .egress_last      (egress_last),
        .free_push        (free_push),
        .free_push_data   (free_push_data),
        .free_return      (free_return),
        .free_valid       (free_valid),
        .free_ready       (free_ready),
        .free_data        (free_data)
    );

    // COUNTERS
    slice_registers u_registers (
        .clk                 (clk),
        .rst_n               (rst_n),
        .count_ack           (taken_ack),
        .count_nack          (taken_nack),
        .count_timeout       (taken_timeout),
        .count_append        (count_append),
        .count_split         (count_split),
        .count_rebuild_empty (count_rebuild_empty),
        .count_release_empty (count_release_empty),
        .count_dropped       (count_dropped),
        .free_total          (free_total),
        .reg_addr            (reg_addr),
        .reg_rdata           (reg_rdata)
    );

endmodule
