module wl_tx_input (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         flush,
    input  wire         link_up,

    // packet stream
    input  wire         txp_valid,
    output wire         txp_ready,
    input  wire [127:0] txp_data,
    input  wire         txp_sop,
    input  wire         txp_eop,
    input  wire [1:0]   txp_dwords,

    // checked packet words
    output reg          out_valid,
    input  wire         out_ready,
    output reg  [127:0] out_data,
    output reg          out_sop,
    output reg          out_eop,
    output reg  [1:0]   out_dwords,
    output reg          out_bad,
    output reg  [11:0]  out_frame_length,
    output reg  [6:0]   out_credits,
    output reg  [3:0]   out_vl,

    output reg          gap_error
);

    // skid register keeps txp_ready registered
    reg         skid_valid;
    reg [127:0] skid_data;
    reg         skid_sop;
    reg         skid_eop;
    reg [1:0]   skid_dwords;

    assign txp_ready = ~skid_valid;

    wire         source_valid = skid_valid | txp_valid;
    wire [127:0] source_data = skid_valid ? skid_data : txp_data;
    wire         source_sop = skid_valid ? skid_sop : txp_sop;
    wire         source_eop = skid_valid ? skid_eop : txp_eop;
    wire [1:0]   source_dwords = skid_valid ? skid_dwords : txp_dwords;

    // packet state
    reg         in_packet;
    reg         filling;
    reg [10:0]  remaining;
    reg [1:0]   last_dwords;

    wire load = ~out_valid | out_ready;

    wire [10:0] packet_length = source_data[90:80];
    wire start = ~in_packet & source_valid & source_sop & link_up;

    // dwords still owed by the packet, this word included
    wire [10:0] owed = start ? packet_length : remaining;
    wire last = (owed[10:3] == 8'd0) & ~(owed[2] & (owed[1] | owed[0]));
    wire [1:0] expected_dwords = start ? packet_length[1:0] - 2'd1 : last_dwords;

    // a new sop inside a packet ends the packet with fill and is kept
    wire source_held = in_packet & source_sop;
    wire source_ready = source_valid & ~source_held;

    wire take_source = load & ~filling & source_ready;
    wire emit_source = take_source & (in_packet | start);
    wire emit_fill = load & in_packet & (filling | ~source_ready);
    wire emit = emit_source | emit_fill;

    // an eop early or late, or a missing word, breaks the frame
    wire length_error = last ? ~(source_eop & (source_dwords == expected_dwords)) : source_eop;
    wire crossbar_error = (emit_fill & ~filling) | (emit_source & length_error);

    // zero the dwords behind an eop
    wire [127:0] eop_mask = ~source_eop ? {128{1'b1}} :
                            (source_dwords == 2'd0) ? {{32{1'b1}}, 96'd0} :
                            (source_dwords == 2'd1) ? {{64{1'b1}}, 64'd0} :
                            (source_dwords == 2'd2) ? {{96{1'b1}}, 32'd0} :
                            {128{1'b1}};

    wire [6:0]  credit_blocks = packet_length[10:4] + {6'd0, |packet_length[3:0]};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            skid_valid <= 1'b0;
        end else if (flush) begin
            skid_valid <= 1'b0;
        end else if (skid_valid) begin
            if (take_source) begin
                skid_valid <= 1'b0;
            end
        end else if (txp_valid & ~take_source) begin
            skid_valid <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (!skid_valid) begin
            skid_data <= txp_data;
            skid_sop <= txp_sop;
            skid_eop <= txp_eop;
            skid_dwords <= txp_dwords;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_packet <= 1'b0;
            filling <= 1'b0;
            remaining <= 11'd0;
            last_dwords <= 2'd0;
            out_valid <= 1'b0;
            gap_error <= 1'b0;
        end else if (flush) begin
            in_packet <= 1'b0;
            filling <= 1'b0;
            out_valid <= 1'b0;
            gap_error <= 1'b0;
        end else begin
            gap_error <= crossbar_error;
            if (load) begin
                out_valid <= emit;
            end
            if (emit) begin
                in_packet <= ~last;
                filling <= ~last & (filling | ~source_ready | source_eop);
                remaining <= owed - 11'd4;
                last_dwords <= expected_dwords;
            end
        end
    end

    always @(posedge clk) begin
        if (emit) begin
            out_data <= emit_source ? (source_data & eop_mask) : 128'd0;
            out_sop <= start;
            out_eop <= last;
            out_dwords <= expected_dwords;
            out_bad <= emit_fill | length_error;
        end
        if (start & load) begin
            out_frame_length <= {1'b0, packet_length} + 12'd1;
            out_credits <= credit_blocks;
            out_vl <= source_data[127:124];
        end
    end

endmodule
