module wl_realigner (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         flush,
    input  wire [127:0] body_data,
    input  wire         body_valid,
    input  wire [1:0]   body_last,
    input  wire         body_end,
    input  wire         start_valid,
    input  wire [1:0]   start_count,
    input  wire         vcrc_valid,
    input  wire [15:0]  vcrc,
    input  wire [6:0]   frame_credits,
    input  wire [10:0]  frame_pktlen,
    output wire         word_valid,
    output wire [127:0] word_data,
    output wire         word_sop,
    output wire         word_eop,
    output wire [1:0]   word_dwords,
    output wire [15:0]  word_vcrc,
    output wire [6:0]   word_credits,
    output wire [10:0]  word_pktlen
);

    // held dwords, first one in the top bits
    reg [95:0] held;
    reg [1:0]  held_count;
    reg        sop_next;

    reg  [223:0] window;

    always @(*) begin
        case (held_count)
            2'd0: window = {body_data, 96'd0};
            2'd1: window = {held[95:64], body_data, 64'd0};
            2'd2: window = {held[95:32], body_data, 32'd0};
            default: window = {held, body_data};
        endcase
    end

    // dwords of a packet that starts in this stripe, first one in the top bits
    reg [95:0] start_dwords;

    always @(*) begin
        case (start_count)
            2'd1: start_dwords = {body_data[31:0], 64'd0};
            2'd2: start_dwords = {body_data[63:0], 32'd0};
            default: start_dwords = body_data[95:0];
        endcase
    end

    wire [2:0] body_count = {1'b0, body_last} + 3'd1;
    wire [2:0] window_count = {1'b0, held_count} + body_count;
    wire       window_full = window_count[2];
    wire       second_word = body_end && (window_count > 3'd4);

    wire         push_first = body_valid && (window_full || body_end);
    wire         push_second = body_valid && second_word;
    wire [127:0] first_data = window[223:96];
    wire [127:0] second_data = {window[95:0], 32'd0};
    wire         first_sop = sop_next;
    wire         first_eop = body_end && !second_word;
    wire [1:0]   first_dwords = first_eop ? window_count[1:0] - 2'd1 : 2'd3;
    wire [1:0]   second_dwords = window_count[1:0] - 2'd1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            held_count <= 2'd0;
            sop_next <= 1'b0;
        end else if (flush) begin
            held_count <= 2'd0;
            sop_next <= 1'b0;
        end else if (body_valid && !body_end) begin
            sop_next <= sop_next && !push_first;
            held_count <= window_count[1:0];
        end else if (start_valid) begin
            sop_next <= 1'b1;
            held_count <= start_count;
        end else if (body_valid) begin
            sop_next <= 1'b0;
            held_count <= 2'd0;
        end
    end

    // a packet can end and the next one start in the same stripe
    always @(posedge clk) begin
        if (body_valid && !body_end) begin
            held <= window_full ? window[95:0] : window[223:128];
        end else if (start_valid) begin
            held <= start_dwords;
        end
    end

    // frame length taken over at the packet start, and kept with the packet's first word
    reg [6:0]  packet_credits;
    reg [10:0] packet_pktlen;

    always @(posedge clk) begin
        if (start_valid) begin
            packet_credits <= frame_credits;
            packet_pktlen <= frame_pktlen;
        end
    end

    // output queue, two words in and one out per cycle
    reg         head_valid;
    reg [127:0] head_data;
    reg         head_sop;
    reg         head_eop;
    reg [1:0]   head_dwords;
    reg [6:0]   head_credits;
    reg [10:0]  head_pktlen;
    reg         tail_valid;
    reg [127:0] tail_data;
    reg         tail_sop;
    reg         tail_eop;
    reg [1:0]   tail_dwords;
    reg [6:0]   tail_credits;
    reg [10:0]  tail_pktlen;
    reg         vcrc_known;
    reg [15:0]  vcrc_value;

    wire pop = head_valid && (!head_eop || vcrc_known);
    wire keep_both = !pop && tail_valid;
    wire keep_one = pop ? tail_valid : head_valid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head_valid <= 1'b0;
            tail_valid <= 1'b0;
        end else if (flush) begin
            head_valid <= 1'b0;
            tail_valid <= 1'b0;
        end else if (keep_both) begin
            head_valid <= 1'b1;
            tail_valid <= 1'b1;
        end else if (keep_one) begin
            head_valid <= 1'b1;
            tail_valid <= push_first;
        end else begin
            head_valid <= push_first;
            tail_valid <= push_second;
        end
    end

    always @(posedge clk) begin
        if (keep_one && !keep_both) begin
            if (pop) begin
                head_data <= tail_data;
                head_sop <= tail_sop;
                head_eop <= tail_eop;
                head_dwords <= tail_dwords;
                head_credits <= tail_credits;
                head_pktlen <= tail_pktlen;
            end
            tail_data <= first_data;
            tail_sop <= first_sop;
            tail_eop <= first_eop;
            tail_dwords <= first_dwords;
            tail_credits <= packet_credits;
            tail_pktlen <= packet_pktlen;
        end else if (!keep_one) begin
            head_data <= first_data;
            head_sop <= first_sop;
            head_eop <= first_eop;
            head_dwords <= first_dwords;
            head_credits <= packet_credits;
            head_pktlen <= packet_pktlen;
            tail_data <= second_data;
            tail_sop <= 1'b0;
            tail_eop <= 1'b1;
            tail_dwords <= second_dwords;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            vcrc_known <= 1'b0;
        end else if (flush) begin
            vcrc_known <= 1'b0;
        end else if (vcrc_valid) begin
            vcrc_known <= 1'b1;
        end else if (pop && head_eop) begin
            vcrc_known <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (vcrc_valid) begin
            vcrc_value <= vcrc;
        end
    end

    assign word_valid = pop;
    assign word_data = head_data;
    assign word_sop = head_sop;
    assign word_eop = head_eop;
    assign word_dwords = head_dwords;
    assign word_vcrc = vcrc_value;
    assign word_credits = head_credits;
    assign word_pktlen = head_pktlen;

endmodule
