module wl_tx_lane_fifo (
    input  wire        scan_en,

    // write side
    input  wire        write_clk,
    input  wire        write_rst_n,
    input  wire        write_enable,
    input  wire [31:0] write_data,
    output reg         full,

    // read side
    input  wire        read_clk,
    input  wire        read_rst_n,
    input  wire        read_enable,
    output wire [31:0] read_data,
    output wire        empty,
    output wire        primed
);

    // eight entries, pointers carry one wrap bit
    reg  [3:0] write_pointer;
    reg  [3:0] write_gray;
    reg  [3:0] read_pointer;
    reg  [3:0] read_gray;
    wire [3:0] read_gray_synced;
    wire [3:0] write_gray_synced;

    // entries, one clock gate each
    wire [31:0] entry [0:7];

    genvar index;

    generate
        for (index = 0; index < 8; index = index + 1) begin : g_entry
            wire gated_clk;
            reg [31:0] word;

            wl_clock_gate u_gate (
                .clk(write_clk),
                .enable(write_enable & (write_pointer[2:0] == index)),
                .scan_en(scan_en),
                .gated_clk(gated_clk)
            );

            always @(posedge gated_clk) begin
                word <= write_data;
            end

            assign entry[index] = word;
        end
    endgenerate

    // write pointer and full flag
    wire [3:0] write_next = write_pointer + {3'd0, write_enable};
    wire [3:0] read_synced = read_gray_synced ^ {1'b0, read_gray_synced[3:1]} ^ {2'd0, read_gray_synced[3:2]} ^ {3'd0, read_gray_synced[3]};
    wire [3:0] write_used = write_next - read_synced;

    always @(posedge write_clk or negedge write_rst_n) begin
        if (!write_rst_n) begin
            write_pointer <= 4'd0;
            write_gray <= 4'd0;
            full <= 1'b1;
        end else begin
            write_pointer <= write_next;
            write_gray <= write_next ^ {1'b0, write_next[3:1]};
            full <= (write_used == 4'd8);
        end
    end

    // pointer synchronizers
    generate
        for (index = 0; index < 4; index = index + 1) begin : g_sync
            wl_sync2 u_read_sync (
                .clk(write_clk),
                .rst_n(write_rst_n),
                .d(read_gray[index]),
                .q(read_gray_synced[index])
            );

            wl_sync2 u_write_sync (
                .clk(read_clk),
                .rst_n(read_rst_n),
                .d(write_gray[index]),
                .q(write_gray_synced[index])
            );
        end
    endgenerate

    // read pointer
    wire [3:0] write_synced = write_gray_synced ^ {1'b0, write_gray_synced[3:1]} ^ {2'd0, write_gray_synced[3:2]} ^ {3'd0, write_gray_synced[3]};
    wire [3:0] read_used = write_synced - read_pointer;
    wire [3:0] read_next = read_pointer + {3'd0, read_enable};

    assign empty = (write_gray_synced == read_gray);
    assign primed = (read_used >= 4'd4);
    assign read_data = entry[read_pointer[2:0]];

    always @(posedge read_clk or negedge read_rst_n) begin
        if (!read_rst_n) begin
            read_pointer <= 4'd0;
            read_gray <= 4'd0;
        end else begin
            read_pointer <= read_next;
            read_gray <= read_next ^ {1'b0, read_next[3:1]};
        end
    end

endmodule
