// Process table of 512 entries in two SRAMs, with a write buffer and the valid vector.
module slice_process_table (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire        read_valid,
    input  wire [8:0]  read_process,
    output wire [63:0] read_entry,
    output wire        read_entry_valid,

    input  wire        late_read_valid,
    input  wire [8:0]  late_read_process,
    output wire        late_read_grant,

    input  wire        rebuild_write_valid,
    input  wire [8:0]  rebuild_write_process,
    input  wire [63:0] rebuild_write_entry,
    output wire        rebuild_write_ready,
    input  wire        append_write_valid,
    input  wire [8:0]  append_write_process,
    input  wire [63:0] append_write_entry,
    output wire        append_write_ready,

    input  wire        release_clear_valid,
    input  wire [8:0]  release_clear_process
);

    localparam BUFFER_DEPTH = 4;
    localparam GROUPS = 16;           // valid vector clock-gate groups of 32

    integer i;
    genvar g;

    // WRITE BUFFER
    reg  [BUFFER_DEPTH-1:0] buffer_valid;
    reg  [8:0]              buffer_process [0:BUFFER_DEPTH-1];
    reg  [63:0]             buffer_entry [0:BUFFER_DEPTH-1];

    wire        write_free = !(&buffer_valid);
    wire        write_take_rebuild = rebuild_write_valid & write_free;
    wire        write_take_append = append_write_valid & !rebuild_write_valid & write_free;
    wire        write_take = write_take_rebuild | write_take_append;
    wire [8:0]  write_process = rebuild_write_valid ? rebuild_write_process : append_write_process;
    wire [63:0] write_entry = rebuild_write_valid ? rebuild_write_entry : append_write_entry;

    assign rebuild_write_ready = write_free;
    assign append_write_ready = write_free & !rebuild_write_valid;

    reg                     write_match_found;
    reg  [1:0]              write_match_index;
    reg  [1:0]              write_free_index;

    always @* begin
        write_match_found = 1'b0;
        write_match_index = 2'd0;
        write_free_index = 2'd0;
        for (i = BUFFER_DEPTH - 1; i >= 0; i = i - 1) begin
            if (buffer_valid[i] & (buffer_process[i] == write_process)) begin
                write_match_found = 1'b1;
                write_match_index = i[1:0];
            end
            if (!buffer_valid[i]) begin
                write_free_index = i[1:0];
            end
        end
    end

    wire [1:0] write_index = write_match_found ? write_match_index : write_free_index;

    // READ PORT
    // Reads at issue come first, and a late read of the append engine takes an idle cycle.
    wire       lookup_valid = read_valid | late_read_valid;
    wire [8:0] lookup_process = read_valid ? read_process : late_read_process;

    assign late_read_grant = late_read_valid & !read_valid;

    // DRAIN SELECT
    wire       read_even = lookup_valid & !lookup_process[0];
    wire       read_odd = lookup_valid & lookup_process[0];

    reg        drain_even_found;
    reg  [1:0] drain_even_index;
    reg        drain_odd_found;
    reg  [1:0] drain_odd_index;

    always @* begin
        drain_even_found = 1'b0;
        drain_even_index = 2'd0;
        drain_odd_found = 1'b0;
        drain_odd_index = 2'd0;
        for (i = BUFFER_DEPTH - 1; i >= 0; i = i - 1) begin
            if (buffer_valid[i] & !buffer_process[i][0]) begin
                drain_even_found = 1'b1;
                drain_even_index = i[1:0];
            end
            if (buffer_valid[i] & buffer_process[i][0]) begin
                drain_odd_found = 1'b1;
                drain_odd_index = i[1:0];
            end
        end
    end

    wire drain_even = drain_even_found & !read_even;
    wire drain_odd = drain_odd_found & !read_odd;

    always @(posedge clk) begin
        if (!rst_n) begin
            buffer_valid <= {BUFFER_DEPTH{1'b0}};
            for (i = 0; i < BUFFER_DEPTH; i = i + 1) begin
                buffer_process[i] <= 9'd0;
                buffer_entry[i] <= 64'd0;
            end
        end else begin
            for (i = 0; i < BUFFER_DEPTH; i = i + 1) begin
                // A write that lands on the entry being drained keeps it for another drain.
                if (write_take & (write_index == i[1:0])) begin
                    buffer_valid[i] <= 1'b1;
                    buffer_process[i] <= write_process;
                    buffer_entry[i] <= write_entry;
                end else if ((drain_even & (drain_even_index == i[1:0])) | (drain_odd & (drain_odd_index == i[1:0]))) begin
                    buffer_valid[i] <= 1'b0;
                end
            end
        end
    end

    // SRAMS
    wire [63:0] even_read_data;
    wire [63:0] odd_read_data;

    sram_256x64 u_table_even (
        .clk        (clk),
        .enable     (read_even | drain_even),
        .write      (!read_even),
        .address    (read_even ? lookup_process[8:1] : buffer_process[drain_even_index][8:1]),
        .write_data (buffer_entry[drain_even_index]),
        .read_data  (even_read_data)
    );

    sram_256x64 u_table_odd (
        .clk        (clk),
        .enable     (read_odd | drain_odd),
        .write      (!read_odd),
        .address    (read_odd ? lookup_process[8:1] : buffer_process[drain_odd_index][8:1]),
        .write_data (buffer_entry[drain_odd_index]),
        .read_data  (odd_read_data)
    );

    // VALID VECTOR
    wire [511:0] process_valid;

    wire         set_valid = write_take_append;

    generate
        for (g = 0; g < GROUPS; g = g + 1) begin : g_valid
            localparam [3:0] GROUP = g;
            wire group_clk;
            reg  [31:0] group_valid;
            wire group_set = set_valid & (append_write_process[8:5] == GROUP);
            wire group_clear = release_clear_valid & (release_clear_process[8:5] == GROUP);

            clock_gate u_gate (
                .clk         (clk),
                .enable      (group_set | group_clear | !rst_n),
                .test_enable (scan_en),
                .gated_clk   (group_clk)
            );

            assign process_valid[g*32 +: 32] = group_valid;

            always @(posedge group_clk) begin
                if (!rst_n) begin
                    group_valid <= 32'd0;
                end else begin
                    for (i = 0; i < 32; i = i + 1) begin
                        if (group_set & (append_write_process[4:0] == i[4:0]))
                            group_valid[i] <= 1'b1;
                        else if (group_clear & (release_clear_process[4:0] == i[4:0]))
                            group_valid[i] <= 1'b0;
                    end
                end
            end
        end
    endgenerate

    // READ RESULT
    // The valid lookup is split: the 32-bit group is taken at the read edge and the bit is picked
    // in the next cycle, ahead of the SRAM data.
    reg         result_odd;
    reg  [31:0] result_group;
    reg  [4:0]  result_bit;
    reg         bypass_hit;
    reg  [63:0] bypass_entry;

    always @(posedge clk) begin
        if (!rst_n) begin
            result_odd <= 1'b0;
            result_group <= 32'd0;
            result_bit <= 5'd0;
            bypass_hit <= 1'b0;
            bypass_entry <= 64'd0;
        end else begin
            result_odd <= lookup_process[0];
            result_group <= process_valid[lookup_process[8:5]*32 +: 32];
            result_bit <= lookup_process[4:0];
            bypass_hit <= 1'b0;
            bypass_entry <= 64'd0;
            for (i = 0; i < BUFFER_DEPTH; i = i + 1) begin
                if (buffer_valid[i] & (buffer_process[i] == lookup_process)) begin
                    bypass_hit <= 1'b1;
                    bypass_entry <= buffer_entry[i];
                end
            end
        end
    end

    assign read_entry = bypass_hit ? bypass_entry : (result_odd ? odd_read_data : even_read_data);
    assign read_entry_valid = result_group[result_bit];

endmodule
