module wl_tx_crc (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         flush,

    // checked packet words
    input  wire         in_valid,
    output wire         in_ready,
    input  wire [127:0] in_data,
    input  wire         in_sop,
    input  wire         in_eop,
    input  wire [1:0]   in_dwords,
    input  wire         in_bad,
    input  wire [11:0]  in_frame_length,
    input  wire [6:0]   in_credits,
    input  wire [3:0]   in_vl,

    // packet words with their running vcrc
    output reg          out_valid,
    input  wire         out_ready,
    output reg  [127:0] out_data,
    output reg          out_sop,
    output reg          out_eop,
    output reg  [1:0]   out_dwords,
    output reg  [11:0]  out_frame_length,
    output reg  [6:0]   out_credits,
    output reg  [3:0]   out_vl,
    output wire [15:0]  out_vcrc,

    // flow-control packet
    input  wire [31:0]  fc_payload,
    output wire [15:0]  fc_lpcrc
);

    // the crc is split by linearity, so that the loop through the running
    // register holds only the 16-bit state term. the data term of each word
    // is taken a stage ahead.
    reg         word_valid;
    reg [127:0] word_data;
    reg         word_sop;
    reg         word_eop;
    reg [1:0]   word_dwords;
    reg         word_bad;
    reg [11:0]  word_frame_length;
    reg [6:0]   word_credits;
    reg [3:0]   word_vl;
    reg [15:0]  word_term;
    reg [15:0]  crc;
    reg         bad;

    wire word_ready = ~out_valid | out_ready;

    assign in_ready = ~word_valid | word_ready;

    // data term
    wire [1:0]  in_length = in_eop ? in_dwords : 2'd3;
    wire [15:0] data_term;

    wl_crc16 u_data_term (
        .crc_in(16'h0000),
        .data(in_data),
        .dwords(in_length),
        .crc_out(data_term)
    );

    // state term
    wire [1:0]  word_length = word_eop ? word_dwords : 2'd3;
    wire [15:0] crc_start = word_sop ? 16'hFFFF : crc;
    wire [15:0] state_term;

    wl_crc16 u_state_term (
        .crc_in(crc_start),
        .data(128'd0),
        .dwords(word_length),
        .crc_out(state_term)
    );

    // a broken packet leaves the register uninverted, so its vcrc fails
    assign out_vcrc = bad ? crc : ~crc;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_valid <= 1'b0;
            out_valid <= 1'b0;
        end else if (flush) begin
            word_valid <= 1'b0;
            out_valid <= 1'b0;
        end else begin
            if (in_ready) begin
                word_valid <= in_valid;
            end
            if (word_ready) begin
                out_valid <= word_valid;
            end
        end
    end

    always @(posedge clk) begin
        if (in_ready & in_valid) begin
            word_data <= in_data;
            word_sop <= in_sop;
            word_eop <= in_eop;
            word_dwords <= in_dwords;
            word_bad <= in_bad;
            word_frame_length <= in_frame_length;
            word_credits <= in_credits;
            word_vl <= in_vl;
            word_term <= data_term;
        end
        if (word_ready & word_valid) begin
            out_data <= word_data;
            out_sop <= word_sop;
            out_eop <= word_eop;
            out_dwords <= word_dwords;
            out_frame_length <= word_frame_length;
            out_credits <= word_credits;
            out_vl <= word_vl;
            bad <= word_bad;
            crc <= state_term ^ word_term;
        end
    end

    // lpcrc over the four payload bytes
    wire [15:0] lpcrc_register;

    wl_crc16 u_lpcrc (
        .crc_in(16'hFFFF),
        .data({fc_payload, 96'd0}),
        .dwords(2'd0),
        .crc_out(lpcrc_register)
    );

    assign fc_lpcrc = ~lpcrc_register;

endmodule
