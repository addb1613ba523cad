// Descriptor banks with one access per bank per cycle by fixed priority.
module slice_banks #(
    parameter NUM_BANKS = 4
) (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         rebuild_request,
    input  wire [10:0]  rebuild_slot,
    output wire [127:0] rebuild_read_data,

    input  wire         write_back_request,
    input  wire [10:0]  write_back_slot,
    input  wire [127:0] write_back_data,
    output wire         write_back_grant,

    input  wire         write_rest_request,
    input  wire [10:0]  write_rest_slot,
    input  wire [127:0] write_rest_data,
    output wire         write_rest_grant,

    input  wire         release_request,
    input  wire [10:0]  release_slot,
    output wire         release_grant,
    output wire [127:0] release_read_data,

    input  wire         append_request,
    input  wire         append_write,
    input  wire [10:0]  append_slot,
    input  wire [127:0] append_write_data,
    output wire         append_grant,
    output wire [127:0] append_read_data
);

    wire [2:0] rebuild_bank = rebuild_slot[10:8];
    wire [2:0] write_back_bank = write_back_slot[10:8];
    wire [2:0] write_rest_bank = write_rest_slot[10:8];
    wire [2:0] release_bank = release_slot[10:8];
    wire [2:0] append_bank = append_slot[10:8];

    // PRIORITY
    // The rebuild walker always wins, because a gap in its walk stops egress in the middle of a list.
    // The rebuild's write-back comes next, first part before remainder, so that a split list retires soon.
    wire write_back_lost = rebuild_request & (rebuild_bank == write_back_bank);
    wire write_rest_lost = rebuild_request & (rebuild_bank == write_rest_bank)
                         | write_back_request & (write_back_bank == write_rest_bank);

    assign write_back_grant = write_back_request & !write_back_lost;
    assign write_rest_grant = write_rest_request & !write_rest_lost;
    assign release_grant = release_request & !(rebuild_request & (rebuild_bank == release_bank))
                         & !(write_back_request & (write_back_bank == release_bank))
                         & !(write_rest_request & (write_rest_bank == release_bank));
    assign append_grant = append_request
                        & !(rebuild_request & (rebuild_bank == append_bank))
                        & !(write_back_request & (write_back_bank == append_bank))
                        & !(write_rest_request & (write_rest_bank == append_bank))
                        & !(release_request & (release_bank == append_bank));

    // BANKS
    wire [127:0] bank_read_data [0:NUM_BANKS-1];

    genvar g;
    generate
        for (g = 0; g < NUM_BANKS; g = g + 1) begin : g_bank
            localparam [2:0] BANK = g;
            wire rebuild_here = rebuild_request & (rebuild_bank == BANK);
            wire write_back_here = write_back_request & (write_back_bank == BANK);
            wire write_rest_here = write_rest_request & (write_rest_bank == BANK);
            wire release_here = release_request & (release_bank == BANK);
            wire append_here = append_request & (append_bank == BANK);

            reg          bank_write;
            reg  [7:0]   bank_address;
            reg  [127:0] bank_write_data;

            // The walker only reads, so the write data follows the write-back and the append alone.
            always @* begin
                bank_write_data = write_back_here ? write_back_data
                                : (write_rest_here ? write_rest_data : append_write_data);
                if (rebuild_here) begin
                    bank_write = 1'b0;
                    bank_address = rebuild_slot[7:0];
                end else if (write_back_here) begin
                    bank_write = 1'b1;
                    bank_address = write_back_slot[7:0];
                end else if (write_rest_here) begin
                    bank_write = 1'b1;
                    bank_address = write_rest_slot[7:0];
                end else if (release_here) begin
                    bank_write = 1'b0;
                    bank_address = release_slot[7:0];
                end else begin
                    bank_write = append_write;
                    bank_address = append_slot[7:0];
                end
            end

            sram_256x128 u_bank (
                .clk        (clk),
                .enable     (rebuild_here | write_back_here | write_rest_here | release_here | append_here),
                .write      (bank_write),
                .address    (bank_address),
                .write_data (bank_write_data),
                .read_data  (bank_read_data[g])
            );
        end
    endgenerate

    // READ DATA RETURN
    reg [2:0] rebuild_bank_last;
    reg [2:0] release_bank_last;
    reg [2:0] append_bank_last;

    always @(posedge clk) begin
        if (!rst_n) begin
            rebuild_bank_last <= 3'd0;
            release_bank_last <= 3'd0;
            append_bank_last <= 3'd0;
        end else begin
            if (rebuild_request)
                rebuild_bank_last <= rebuild_bank;
            if (release_grant)
                release_bank_last <= release_bank;
            if (append_grant)
                append_bank_last <= append_bank;
        end
    end

    reg [127:0] rebuild_data;
    reg [127:0] release_data;
    reg [127:0] append_data;
    integer i;

    always @* begin
        rebuild_data = bank_read_data[0];
        release_data = bank_read_data[0];
        append_data = bank_read_data[0];
        for (i = 1; i < NUM_BANKS; i = i + 1) begin
            if (rebuild_bank_last == i[2:0])
                rebuild_data = bank_read_data[i];
            if (release_bank_last == i[2:0])
                release_data = bank_read_data[i];
            if (append_bank_last == i[2:0])
                append_data = bank_read_data[i];
        end
    end

    assign rebuild_read_data = rebuild_data;
    assign release_read_data = release_data;
    assign append_read_data = append_data;

endmodule
