module wl_lane_output (
    input  wire        clk,
    input  wire        rst_n,

    // lane fifos
    input  wire [3:0]  fifo_empty,
    input  wire [3:0]  fifo_primed,
    input  wire [31:0] fifo_data0,
    input  wire [31:0] fifo_data1,
    input  wire [31:0] fifo_data2,
    input  wire [31:0] fifo_data3,
    output wire        fifo_read,

    // lanes
    output reg  [31:0] tx_data0,
    output reg  [31:0] tx_data1,
    output reg  [31:0] tx_data2,
    output reg  [31:0] tx_data3,
    output reg  [3:0]  tx_valid,

    output reg         running
);

    // gearbox slot 32 of 0..32 carries no word
    reg [5:0] slot;
    reg       started;

    wire gap_slot = (slot == 6'd32);

    assign fifo_read = started & ~gap_slot & ~|fifo_empty;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot <= 6'd0;
            started <= 1'b0;
            tx_valid <= 4'd0;
            running <= 1'b0;
        end else begin
            running <= 1'b1;
            slot <= gap_slot ? 6'd0 : slot + 6'd1;
            if (&fifo_primed) begin
                started <= 1'b1;
            end
            tx_valid <= {4{fifo_read}};
        end
    end

    always @(posedge clk) begin
        if (fifo_read) begin
            tx_data0 <= fifo_data0;
            tx_data1 <= fifo_data1;
            tx_data2 <= fifo_data2;
            tx_data3 <= fifo_data3;
        end
    end

endmodule
