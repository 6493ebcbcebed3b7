module wl_rx_crc (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         flush,
    input  wire         word_valid,
    input  wire [127:0] word_data,
    input  wire         word_sop,
    input  wire         word_eop,
    input  wire [1:0]   word_dwords,
    input  wire [15:0]  word_vcrc,
    input  wire [6:0]   word_credits,
    input  wire [10:0]  word_pktlen,
    input  wire         fc_end_valid,
    input  wire [31:0]  fc_end_word,
    input  wire [15:0]  fc_end_check,
    input  wire         fc_start_valid,
    input  wire [31:0]  fc_start_word,
    input  wire [15:0]  fc_start_check,
    output reg          rxp_valid,
    output reg  [127:0] rxp_data,
    output reg          rxp_sop,
    output reg          rxp_eop,
    output reg  [1:0]   rxp_dwords,
    output reg  [6:0]   rxp_credits,
    output reg  [3:0]   rxp_vl,
    output reg          rxp_good,
    output wire         rxp_length_good,
    output reg          vcrc_error,
    output reg          fc_valid,
    output reg  [3:0]   fc_op,
    output reg  [3:0]   fc_vl,
    output reg  [11:0]  fc_fctbs,
    output reg  [11:0]  fc_fccl,
    output reg          lpcrc_error
);

    // vcrc matrices
    // the crc is linear, so each column is the crc of one set input bit. synthesis folds these
    // instances to constants, and the sums below become balanced trees instead of the long
    // chains that the bit-serial form gives.
    wire [2047:0] data_columns;
    wire [1023:0] state_columns;

    genvar size;
    genvar column;
    genvar row;
    generate
        for (column = 0; column < 128; column = column + 1) begin : g_data_column
            wl_crc16 u_column (
                .crc_in(16'h0000),
                .data({128'd1} << column),
                .dwords(2'd3),
                .crc_out(data_columns[16*column +: 16])
            );
        end

        for (size = 0; size < 4; size = size + 1) begin : g_state_size
            localparam [1:0] SIZE = size;

            for (column = 0; column < 16; column = column + 1) begin : g_state_column
                wl_crc16 u_column (
                    .crc_in({16'd1} << column),
                    .data(128'd0),
                    .dwords(SIZE),
                    .crc_out(state_columns[16*(16*size + column) +: 16])
                );
            end
        end
    endgenerate

    // data share, one stage ahead
    // leading zeros leave a crc from zero unchanged, so a short word is moved to the low end
    wire [127:0] aligned_data = word_data >> {~word_dwords, 5'd0};
    wire [15:0]  data_crc;

    generate
        for (row = 0; row < 16; row = row + 1) begin : g_data_row
            wire [127:0] taps;

            for (column = 0; column < 128; column = column + 1) begin : g_tap
                assign taps[column] = data_columns[16*column + row];
            end

            assign data_crc[row] = ^(aligned_data & taps);
        end
    endgenerate

    reg         stage_valid;
    reg [127:0] stage_data;
    reg         stage_sop;
    reg         stage_eop;
    reg [1:0]   stage_dwords;
    reg [15:0]  stage_vcrc;
    reg [6:0]   stage_credits;
    reg [15:0]  stage_data_crc;
    reg         length_good;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_valid <= 1'b0;
        end else begin
            stage_valid <= word_valid && !flush;
        end
    end

    always @(posedge clk) begin
        stage_data <= word_data;
        stage_sop <= word_sop;
        stage_eop <= word_eop;
        stage_dwords <= word_dwords;
        stage_vcrc <= word_vcrc;
        stage_credits <= word_credits;
        stage_data_crc <= data_crc;
    end

    always @(posedge clk) begin
        if (word_valid && word_sop) begin
            length_good <= (word_data[90:80] == word_pktlen);
        end
    end

    // packet vcrc
    reg  [15:0] packet_crc;
    wire [15:0] crc_start = stage_sop ? 16'hFFFF : packet_crc;
    wire [63:0] state_shares;
    wire [15:0] state_crc = state_shares[16*stage_dwords +: 16];

    generate
        for (size = 0; size < 4; size = size + 1) begin : g_state_matrix
            for (row = 0; row < 16; row = row + 1) begin : g_state_row
                wire [15:0] taps;

                for (column = 0; column < 16; column = column + 1) begin : g_tap
                    assign taps[column] = state_columns[16*(16*size + column) + row];
                end

                assign state_shares[16*size + row] = ^(crc_start & taps);
            end
        end
    endgenerate

    wire [15:0] crc_next = state_crc ^ stage_data_crc;
    wire vcrc_good = (crc_next == ~stage_vcrc);
    wire packet_good = vcrc_good && length_good;

    // LRH length check of the packet at the receive port, valid with its first word
    assign rxp_length_good = length_good;

    always @(posedge clk) begin
        if (stage_valid) begin
            packet_crc <= crc_next;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rxp_valid <= 1'b0;
            rxp_sop <= 1'b0;
            rxp_eop <= 1'b0;
            rxp_good <= 1'b0;
            vcrc_error <= 1'b0;
        end else begin
            rxp_valid <= stage_valid && !flush;
            rxp_sop <= stage_valid && stage_sop;
            rxp_eop <= stage_valid && stage_eop;
            rxp_good <= stage_valid && stage_eop && packet_good;
            vcrc_error <= stage_valid && stage_eop && !packet_good && !flush;
        end
    end

    always @(posedge clk) begin
        rxp_data <= stage_data;
        rxp_dwords <= stage_dwords;
        rxp_credits <= stage_credits;
        rxp_vl <= stage_data[127:124];
    end

    // flow-control packet lpcrc, up to two packets end in one stripe
    wire [15:0] fc_end_crc;
    wire [15:0] fc_start_crc;

    wl_crc16 u_lpcrc_end (
        .crc_in(16'hFFFF),
        .data({fc_end_word, 96'd0}),
        .dwords(2'd0),
        .crc_out(fc_end_crc)
    );

    wl_crc16 u_lpcrc_start (
        .crc_in(16'hFFFF),
        .data({fc_start_word, 96'd0}),
        .dwords(2'd0),
        .crc_out(fc_start_crc)
    );

    wire fc_end_good = (fc_end_crc == ~fc_end_check);
    wire fc_start_good = (fc_start_crc == ~fc_start_check);

    // checked packets in order, the earlier one first
    wire        new_first_valid = fc_end_valid || fc_start_valid;
    wire        new_first_good = fc_end_valid ? fc_end_good : fc_start_good;
    wire [31:0] new_first_fields = fc_end_valid ? fc_end_word : fc_start_word;
    wire        new_second_valid = fc_end_valid && fc_start_valid;

    // the second one waits a cycle in a short queue
    reg         waiting_valid;
    reg         waiting_good;
    reg [31:0]  waiting_fields;
    reg         queued_valid;
    reg         queued_good;
    reg [31:0]  queued_fields;

    wire        out_valid = waiting_valid || new_first_valid;
    wire        out_good = waiting_valid ? waiting_good : new_first_good;
    wire [31:0] out_fields = waiting_valid ? waiting_fields : new_first_fields;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            waiting_valid <= 1'b0;
            queued_valid <= 1'b0;
        end else if (flush) begin
            waiting_valid <= 1'b0;
            queued_valid <= 1'b0;
        end else if (queued_valid) begin
            waiting_valid <= 1'b1;
            queued_valid <= new_first_valid;
        end else if (waiting_valid) begin
            waiting_valid <= new_first_valid;
            queued_valid <= new_second_valid;
        end else begin
            waiting_valid <= new_second_valid;
        end
    end

    always @(posedge clk) begin
        if (queued_valid) begin
            waiting_good <= queued_good;
            waiting_fields <= queued_fields;
            queued_good <= new_first_good;
            queued_fields <= new_first_fields;
        end else if (waiting_valid) begin
            waiting_good <= new_first_good;
            waiting_fields <= new_first_fields;
            queued_good <= fc_start_good;
            queued_fields <= fc_start_word;
        end else begin
            waiting_good <= fc_start_good;
            waiting_fields <= fc_start_word;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fc_valid <= 1'b0;
            lpcrc_error <= 1'b0;
        end else begin
            fc_valid <= out_valid && out_good && !flush;
            lpcrc_error <= out_valid && !out_good && !flush;
        end
    end

    always @(posedge clk) begin
        fc_op <= out_fields[31:28];
        fc_fctbs <= out_fields[27:16];
        fc_vl <= out_fields[15:12];
        fc_fccl <= out_fields[11:0];
    end

endmodule
