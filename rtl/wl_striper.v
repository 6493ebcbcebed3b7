module wl_striper (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         flush,
    input  wire [1:0]   tx_mode,

    // frame words, frame dword 0 in bits [127:96]
    input  wire         in_valid,
    output wire         in_ready,
    input  wire [127:0] in_data,
    input  wire [1:0]   in_count,
    input  wire         in_sof,
    input  wire         in_eof,

    // lane fifos
    input  wire         fifo_full,
    output wire         fifo_write,
    output wire [31:0]  lane_data0,
    output wire [31:0]  lane_data1,
    output wire [31:0]  lane_data2,
    output wire [31:0]  lane_data3,

    output reg          ts2_sent
);

    localparam [31:0] IDLE = 32'h0707_0707;
    localparam [31:0] MARKER = 32'hC3A5_5A3C;

    reg         stripe_valid;
    reg [127:0] stripe_lanes;
    reg         stripe_ts2;
    reg [9:0]   stripe_count;
    reg         marker;
    reg [95:0]  carry;
    reg [1:0]   carry_count;
    reg         in_frame;

    // output stage
    wire stripe_ready = ~stripe_valid | ~fifo_full;

    assign fifo_write = stripe_valid & ~fifo_full;
    assign lane_data0 = stripe_lanes[127:96];
    assign lane_data1 = stripe_lanes[95:64];
    assign lane_data2 = stripe_lanes[63:32];
    assign lane_data3 = stripe_lanes[31:0];

    // frames in mode 2 only, idles in the flush cycle. flush is kept off the
    // ready chain, since the stages behind are cleared by it anyway.
    wire frames = tx_mode[1] & ~flush;
    wire merge = stripe_ready & ~marker & tx_mode[1];

    assign in_ready = merge & in_valid;

    // carry dwords, right-aligned, ahead of the frame word
    wire [223:0] joined = {carry, in_data};
    wire [2:0]   total = {1'b0, carry_count} + {1'b0, in_count} + 3'd1;
    wire         use_word = in_valid & (in_frame | in_sof);
    wire [2:0]   filled = use_word ? total : {1'b0, carry_count};
    wire         absorb = in_frame & in_valid & in_eof & ~total[2];
    wire         merge_load = ~in_frame | (in_valid & ~absorb);

    reg [127:0] merged;
    reg [95:0]  carry_next;

    always @(*) begin
        case (carry_count)
            2'd0: merged = joined[127:0];
            2'd1: merged = joined[159:32];
            2'd2: merged = joined[191:64];
            default: merged = joined[223:96];
        endcase
        case (in_count)
            2'd0: carry_next = joined[191:96];
            2'd1: carry_next = joined[159:64];
            2'd2: carry_next = joined[127:32];
            default: carry_next = joined[95:0];
        endcase
    end

    // idles behind the last dword
    wire [31:0] dword0 = (filled != 3'd0) ? merged[127:96] : IDLE;
    wire [31:0] dword1 = (filled[2] | filled[1]) ? merged[95:64] : IDLE;
    wire [31:0] dword2 = (filled[2] | (filled[1] & filled[0])) ? merged[63:32] : IDLE;
    wire [31:0] dword3 = filled[2] ? merged[31:0] : IDLE;

    // stream byte 4j+i goes to lane i as word byte j
    wire [127:0] striped = {dword0[31:24], dword1[31:24], dword2[31:24], dword3[31:24],
                            dword0[23:16], dword1[23:16], dword2[23:16], dword3[23:16],
                            dword0[15:8], dword1[15:8], dword2[15:8], dword3[15:8],
                            dword0[7:0], dword1[7:0], dword2[7:0], dword3[7:0]};

    // training sequence, TS2 once the local receiver is aligned
    wire [7:0]   ts_kind = tx_mode[0] ? 8'h02 : 8'h01;
    wire [127:0] training = {8'hBC, ts_kind, 8'd0, 8'h4A,
                             8'hBC, ts_kind, 8'd1, 8'h4A,
                             8'hBC, ts_kind, 8'd2, 8'h4A,
                             8'hBC, ts_kind, 8'd3, 8'h4A};

    wire stripe_load = stripe_ready & (marker | ~tx_mode[1] | merge_load);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stripe_valid <= 1'b0;
            stripe_ts2 <= 1'b0;
            stripe_count <= 10'd0;
            marker <= 1'b0;
            ts2_sent <= 1'b0;
        end else begin
            ts2_sent <= fifo_write & stripe_ts2;
            if (stripe_ready) begin
                stripe_valid <= stripe_load;
                stripe_ts2 <= ~marker & ~tx_mode[1] & tx_mode[0];
            end
            // every 1024th stripe is an alignment marker
            if (stripe_load) begin
                stripe_count <= stripe_count + 10'd1;
                marker <= (stripe_count == 10'd1022);
            end
        end
    end

    always @(posedge clk) begin
        if (stripe_load) begin
            if (marker) begin
                stripe_lanes <= {4{MARKER}};
            end else if (frames) begin
                stripe_lanes <= striped;
            end else if (tx_mode[1]) begin
                stripe_lanes <= {4{IDLE}};
            end else begin
                stripe_lanes <= training;
            end
        end
    end

    // merge state
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            carry_count <= 2'd0;
            in_frame <= 1'b0;
        end else if (!frames) begin
            carry_count <= 2'd0;
            in_frame <= 1'b0;
        end else if (merge) begin
            if (in_frame) begin
                if (in_valid) begin
                    carry_count <= total[1:0];
                    in_frame <= ~in_eof;
                end
            end else if (in_valid & in_sof) begin
                carry_count <= total[2] ? total[1:0] : 2'd0;
                in_frame <= ~in_eof;
            end else begin
                carry_count <= 2'd0;
            end
        end
    end

    always @(posedge clk) begin
        if (merge & use_word) begin
            carry <= carry_next;
        end
    end

endmodule
