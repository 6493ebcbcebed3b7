module wl_crc16 (
    input  wire [15:0]  crc_in,
    input  wire [127:0] data,
    input  wire [1:0]   dwords,
    output wire [15:0]  crc_out
);

    // polynomial x^16 + x^12 + x^3 + x + 1, bytes in order, each byte msb first.
    // dwords is the count of leading dwords of data to take, minus one.
    reg [15:0] crc_one;
    reg [15:0] crc_two;
    reg [15:0] crc_three;
    reg [15:0] crc_four;
    reg [15:0] state;
    reg        feedback;
    integer    bit_index;

    always @(*) begin
        state = crc_in;
        crc_one = 16'h0000;
        crc_two = 16'h0000;
        crc_three = 16'h0000;
        crc_four = 16'h0000;
        for (bit_index = 127; bit_index >= 0; bit_index = bit_index - 1) begin
            feedback = state[15] ^ data[bit_index];
            state = {state[14:0], 1'b0} ^ ({16{feedback}} & 16'h100B);
            if (bit_index == 96) crc_one = state;
            if (bit_index == 64) crc_two = state;
            if (bit_index == 32) crc_three = state;
            if (bit_index == 0) crc_four = state;
        end
    end

    assign crc_out = (dwords == 2'd0) ? crc_one :
                     (dwords == 2'd1) ? crc_two :
                     (dwords == 2'd2) ? crc_three :
                     crc_four;

endmodule
