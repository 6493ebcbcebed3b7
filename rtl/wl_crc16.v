module wl_crc16 (
    input  wire [15:0]  crc_in,
    input  wire [127:0] data,
    input  wire [1:0]   dwords,
    output wire [15:0]  crc_out
);

    // polynomial x^16 + x^12 + x^3 + x + 1, bytes in order, each byte msb first.
    // dwords is the count of leading dwords of data to take, minus one. Each output bit is the
    // parity of a constant mask over {crc_in, data}, worked out at elaboration, because a
    // bit-serial loop came out of synthesis as a long xor chain. The crc of every input column
    // is worked out once for all 16 output bits, to keep elaboration short in the receive crc,
    // which holds about 200 instances.
    function [2303:0] column_crcs;
        input integer dword_count;
        integer column;
        integer bit_index;
        reg [143:0] unit;
        reg [15:0] state;
        reg feedback;
        begin
            for (column = 0; column < 144; column = column + 1) begin
                unit = 144'd1 << column;
                state = unit[143:128];
                for (bit_index = 127; bit_index >= 128 - 32 * dword_count; bit_index = bit_index - 1) begin
                    feedback = state[15] ^ unit[bit_index];
                    state = {state[14:0], 1'b0} ^ ({16{feedback}} & 16'h100B);
                end
                column_crcs[16*column +: 16] = state;
            end
        end
    endfunction

    function [143:0] column_mask;
        input [2303:0] crcs;
        input integer output_bit;
        integer column;
        begin
            for (column = 0; column < 144; column = column + 1) begin
                column_mask[column] = crcs[16*column + output_bit];
            end
        end
    endfunction

    localparam [2303:0] CRCS_ONE = column_crcs(1);
    localparam [2303:0] CRCS_TWO = column_crcs(2);
    localparam [2303:0] CRCS_THREE = column_crcs(3);
    localparam [2303:0] CRCS_FOUR = column_crcs(4);

    wire [143:0] terms = {crc_in, data};
    wire [15:0] crc_one;
    wire [15:0] crc_two;
    wire [15:0] crc_three;
    wire [15:0] crc_four;

    genvar output_bit;
    generate
        for (output_bit = 0; output_bit < 16; output_bit = output_bit + 1) begin : g_bit
            localparam [143:0] MASK_ONE = column_mask(CRCS_ONE, output_bit);
            localparam [143:0] MASK_TWO = column_mask(CRCS_TWO, output_bit);
            localparam [143:0] MASK_THREE = column_mask(CRCS_THREE, output_bit);
            localparam [143:0] MASK_FOUR = column_mask(CRCS_FOUR, output_bit);

            assign crc_one[output_bit] = ^(terms & MASK_ONE);
            assign crc_two[output_bit] = ^(terms & MASK_TWO);
            assign crc_three[output_bit] = ^(terms & MASK_THREE);
            assign crc_four[output_bit] = ^(terms & MASK_FOUR);
        end
    endgenerate

    assign crc_out = (dwords == 2'd0) ? crc_one :
                     (dwords == 2'd1) ? crc_two :
                     (dwords == 2'd2) ? crc_three :
                     crc_four;

endmodule
