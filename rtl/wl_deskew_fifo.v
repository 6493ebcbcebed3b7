module wl_deskew_fifo #(
    parameter integer DEPTH = 16
) (
    input  wire        write_clk,
    input  wire        write_rst_n,
    input  wire        read_clk,
    input  wire        read_rst_n,
    input  wire        scan_en,
    input  wire        write_enable,
    input  wire [32:0] write_data,
    output wire        full,
    input  wire        read_enable,
    output wire [32:0] read_data,
    output wire        empty,
    output reg         near_full
);

    localparam integer ADDR_WIDTH = (DEPTH <= 8) ? 3 : (DEPTH <= 16) ? 4 : 5;
    localparam integer PTR_WIDTH = ADDR_WIDTH + 1;
    localparam integer NEAR_FULL = DEPTH - 2;
    localparam [PTR_WIDTH-1:0] NEAR_FULL_LEVEL = NEAR_FULL[PTR_WIDTH-1:0];

    // either reset clears both sides
    // scan_en holds the derived resets released, so that shifting through the synchronizers
    // cannot clear the pointers
    wire both_released = write_rst_n & read_rst_n;
    wire write_reset_synced;
    wire read_reset_synced;
    wire write_reset_n = write_reset_synced | scan_en;
    wire read_reset_n = read_reset_synced | scan_en;

    wl_sync2 u_write_reset_sync (
        .clk(write_clk),
        .rst_n(both_released),
        .d(1'b1),
        .q(write_reset_synced)
    );

    wl_sync2 u_read_reset_sync (
        .clk(read_clk),
        .rst_n(both_released),
        .d(1'b1),
        .q(read_reset_synced)
    );

    reg  [PTR_WIDTH-1:0] write_binary;
    reg  [PTR_WIDTH-1:0] write_gray;
    reg  [PTR_WIDTH-1:0] read_binary;
    reg  [PTR_WIDTH-1:0] read_gray;
    wire [PTR_WIDTH-1:0] write_gray_synced;
    wire [PTR_WIDTH-1:0] read_gray_synced;

    // pointer synchronizers
    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < PTR_WIDTH; bit_index = bit_index + 1) begin : g_pointer_sync
            wl_sync2 u_read_pointer_sync (
                .clk(write_clk),
                .rst_n(write_reset_n),
                .d(read_gray[bit_index]),
                .q(read_gray_synced[bit_index])
            );

            wl_sync2 u_write_pointer_sync (
                .clk(read_clk),
                .rst_n(read_reset_n),
                .d(write_gray[bit_index]),
                .q(write_gray_synced[bit_index])
            );
        end
    endgenerate

    // write side
    wire [PTR_WIDTH-1:0] full_gray = {~read_gray_synced[PTR_WIDTH-1:PTR_WIDTH-2], read_gray_synced[PTR_WIDTH-3:0]};
    wire push = write_enable && !full;
    wire [PTR_WIDTH-1:0] write_binary_next = write_binary + 1'b1;

    assign full = (write_gray == full_gray);

    always @(posedge write_clk or negedge write_reset_n) begin
        if (!write_reset_n) begin
            write_binary <= {PTR_WIDTH{1'b0}};
            write_gray <= {PTR_WIDTH{1'b0}};
        end else if (push) begin
            write_binary <= write_binary_next;
            write_gray <= write_binary_next ^ (write_binary_next >> 1);
        end
    end

    // entries, one clock gate each
    wire [33*DEPTH-1:0] entries;

    genvar entry_index;
    generate
        for (entry_index = 0; entry_index < DEPTH; entry_index = entry_index + 1) begin : g_entry
            wire entry_clk;
            reg [32:0] value;
            wire entry_write = push && (write_binary[ADDR_WIDTH-1:0] == entry_index);

            wl_clock_gate u_entry_gate (
                .clk(write_clk),
                .enable(entry_write),
                .scan_en(scan_en),
                .gated_clk(entry_clk)
            );

            always @(posedge entry_clk) begin
                value <= write_data;
            end

            assign entries[33*entry_index +: 33] = value;
        end
    endgenerate

    // read side
    wire pop = read_enable && !empty;
    wire [PTR_WIDTH-1:0] read_binary_next = read_binary + 1'b1;

    assign empty = (write_gray_synced == read_gray);
    assign read_data = entries[33*read_binary[ADDR_WIDTH-1:0] +: 33];

    always @(posedge read_clk or negedge read_reset_n) begin
        if (!read_reset_n) begin
            read_binary <= {PTR_WIDTH{1'b0}};
            read_gray <= {PTR_WIDTH{1'b0}};
        end else if (pop) begin
            read_binary <= read_binary_next;
            read_gray <= read_binary_next ^ (read_binary_next >> 1);
        end
    end

    // occupancy for the skew check
    reg [PTR_WIDTH-1:0] write_binary_synced;
    integer gray_index;

    always @(*) begin
        write_binary_synced[PTR_WIDTH-1] = write_gray_synced[PTR_WIDTH-1];
        for (gray_index = PTR_WIDTH - 2; gray_index >= 0; gray_index = gray_index - 1) begin
            write_binary_synced[gray_index] = write_binary_synced[gray_index + 1] ^ write_gray_synced[gray_index];
        end
    end

    wire [PTR_WIDTH-1:0] occupancy = write_binary_synced - read_binary;

    always @(posedge read_clk or negedge read_reset_n) begin
        if (!read_reset_n) begin
            near_full <= 1'b0;
        end else begin
            near_full <= (occupancy >= NEAR_FULL_LEVEL);
        end
    end

endmodule
