module wl_tx_framer (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         flush,
    input  wire         link_up,

    // packet words with their vcrc
    input  wire         in_valid,
    output wire         in_ready,
    input  wire [127:0] in_data,
    input  wire         in_sop,
    input  wire         in_eop,
    input  wire [1:0]   in_dwords,
    input  wire [11:0]  in_frame_length,
    input  wire [6:0]   in_credits,
    input  wire [3:0]   in_vl,
    input  wire [15:0]  in_vcrc,

    // flow-control requests
    input  wire         fc_req_valid,
    input  wire [3:0]   fc_req_op,
    input  wire [2:0]   fc_req_vl,
    input  wire [11:0]  fc_req_fccl,
    output wire         fc_req_ack,
    output reg  [31:0]  fc_payload,
    input  wire [15:0]  fc_lpcrc,

    // frame words, frame dword 0 in bits [127:96]
    output reg          out_valid,
    input  wire         out_ready,
    output reg  [127:0] out_data,
    output reg  [1:0]   out_count,
    output reg          out_sof,
    output reg          out_eof
);

    // flow-control frame start, type 2, length 2
    localparam [31:0] FC_START = 32'hFB20_0283;

    reg         in_frame;
    reg         extra_word;
    reg         fc_armed;
    reg [31:0]  held_dword;
    reg [11:0]  fctbs [0:7];

    // word selection
    wire load = ~out_valid | out_ready;
    wire fc_turn = fc_armed & ~in_frame;
    wire take_word = load & ~extra_word & ~fc_turn & in_valid;
    wire take_extra = load & extra_word;
    wire split_tail = in_eop & in_dwords[1];

    assign in_ready = (take_word & ~split_tail) | take_extra;

    // frame start dword
    wire [7:0]  fsd_check = 8'hFB ^ {4'h1, in_frame_length[11:8]} ^ in_frame_length[7:0] ^ 8'h5A;
    wire [31:0] fsd = {8'hFB, 4'h1, in_frame_length, fsd_check};

    wire [31:0] vcrc_dword = {in_vcrc, 16'h0000};
    wire [31:0] head = in_sop ? fsd : held_dword;
    wire [31:0] data0 = in_data[127:96];
    wire [31:0] data1 = in_data[95:64];
    wire [31:0] data2 = in_data[63:32];
    wire [31:0] data3 = in_data[31:0];
    wire        vcrc_in_slot2 = in_eop & (in_dwords == 2'd0);
    wire        vcrc_in_slot3 = in_eop & (in_dwords == 2'd1);

    // flow-control payload, taken only while no data frame start waits, so
    // that its fctbs counts exactly the data frames ahead of it
    wire fc_load = fc_req_valid & ~fc_armed & link_up & ~flush & ~(in_valid & in_sop);

    assign fc_req_ack = fc_load;

    // fctbs update at each data frame start
    wire        count_frame = take_word & in_sop & ~in_vl[3];
    wire [11:0] fctbs_sum = fctbs[in_vl[2:0]] + {5'd0, in_credits};

    integer vl_index;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            in_frame <= 1'b0;
            extra_word <= 1'b0;
            fc_armed <= 1'b0;
            for (vl_index = 0; vl_index < 8; vl_index = vl_index + 1) begin
                fctbs[vl_index] <= 12'd0;
            end
        end else if (flush) begin
            out_valid <= 1'b0;
            in_frame <= 1'b0;
            extra_word <= 1'b0;
            fc_armed <= 1'b0;
            for (vl_index = 0; vl_index < 8; vl_index = vl_index + 1) begin
                fctbs[vl_index] <= 12'd0;
            end
        end else begin
            if (load) begin
                out_valid <= take_extra | fc_turn | take_word;
            end
            if (take_word) begin
                in_frame <= ~in_eop | in_dwords[1];
                extra_word <= split_tail;
            end
            if (take_extra) begin
                in_frame <= 1'b0;
                extra_word <= 1'b0;
            end
            if (fc_load) begin
                fc_armed <= 1'b1;
            end else if (load & fc_turn) begin
                fc_armed <= 1'b0;
            end
            if (count_frame) begin
                fctbs[in_vl[2:0]] <= fctbs_sum;
            end
        end
    end

    always @(posedge clk) begin
        if (fc_load) begin
            fc_payload <= {fc_req_op, fctbs[fc_req_vl], 1'b0, fc_req_vl, fc_req_fccl};
        end
        if (take_word) begin
            held_dword <= data3;
        end
        if (take_extra) begin
            out_data <= {(in_dwords[0] ? held_dword : vcrc_dword), vcrc_dword, 64'd0};
            out_count <= {1'b0, in_dwords[0]};
            out_sof <= 1'b0;
            out_eof <= 1'b1;
        end else if (load & fc_turn) begin
            out_data <= {FC_START, fc_payload, fc_lpcrc, 16'h0000, 32'd0};
            out_count <= 2'd2;
            out_sof <= 1'b1;
            out_eof <= 1'b1;
        end else if (take_word) begin
            out_data <= {head, data0, (vcrc_in_slot2 ? vcrc_dword : data1), (vcrc_in_slot3 ? vcrc_dword : data2)};
            out_count <= vcrc_in_slot2 ? 2'd2 : 2'd3;
            out_sof <= in_sop;
            out_eof <= vcrc_in_slot2 | vcrc_in_slot3;
        end
    end

endmodule
