module wl_rxbuf_read (
    input  wire         clk,
    input  wire         rst_n,
    input  wire [62:0]  base_credit,
    input  wire [62:0]  last_credit,
    input  wire [8:0]   empty,
    input  wire [8:0]   reserve_select,
    input  wire [8:0]   commit_select,
    output reg  [3:0]   read_enable,
    output reg  [6:0]   read_row,
    input  wire [127:0] bank0_data,
    input  wire [127:0] bank1_data,
    input  wire [127:0] bank2_data,
    input  wire [127:0] bank3_data,
    input  wire [2:0]   queue_count,
    output wire         push,
    output wire [135:0] push_entry,
    output reg  [8:0]   release_select,
    output reg  [6:0]   release_credits,
    output wire         busy
);

    // committed packets per partition, with each head's following credit kept ready
    reg [71:0] packet_count;
    reg [62:0] head;
    reg [62:0] head_next;
    wire [8:0] has_packet;

    genvar part;
    generate
        for (part = 0; part < 9; part = part + 1) begin : g_has
            assign has_packet[part] = (packet_count[8*part +: 8] != 8'd0);
        end
    endgenerate

    // engine state
    reg       read_busy;
    reg [8:0] read_select;
    reg [3:0] read_vl;
    reg [6:0] read_credit;
    reg [6:0] read_credit_next;
    reg [6:0] read_base;
    reg [6:0] read_last;
    reg [1:0] read_word;
    reg [8:0] read_index;
    reg [2:0] round_robin;

    // request tags and capture state
    reg        request_first;
    reg [3:0]  request_vl;
    reg        tag_valid;
    reg [1:0]  tag_bank;
    reg        tag_first;
    reg [3:0]  tag_vl;
    reg        length_known;
    reg [10:0] capture_last;
    reg [8:0]  capture_index;

    wire [8:0] last_word = capture_last[10:2];

    // a read is issued only when the queue can take it and every read still in flight
    wire request_valid = |read_enable;
    wire space = ({1'b0, queue_count} + {3'b000, request_valid} + {3'b000, tag_valid}) < 4'd4;

    // scheduler, VL15 first and then round robin over the data VLs
    wire [7:0] data_waiting = has_packet[7:0];
    wire [7:0] upper_mask = ~((8'd1 << round_robin) - 8'd1);
    wire [7:0] upper_waiting = data_waiting & upper_mask;
    wire [7:0] candidates = (|upper_waiting) ? upper_waiting : data_waiting;
    wire [7:0] data_pick = candidates & (~candidates + 8'd1);
    wire [2:0] data_number = {|data_pick[7:4], |{data_pick[7:6], data_pick[3:2]},
                              |{data_pick[7], data_pick[5], data_pick[3], data_pick[1]}};

    // the choice is registered to shorten the start path. It is at most one cycle old, and a
    // partition's count only falls at a start, which is four cycles or more from the next one.
    reg       pick_any;
    reg [8:0] pick;
    reg [2:0] pick_number;
    reg [3:0] pick_vl;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pick_any <= 1'b0;
            pick <= 9'd0;
            pick_number <= 3'd0;
            pick_vl <= 4'd0;
        end else begin
            pick_any <= |has_packet;
            pick <= has_packet[8] ? 9'h100 : {1'b0, data_pick};
            pick_number <= data_number;
            pick_vl <= has_packet[8] ? 4'd15 : {1'b0, data_number};
        end
    end

    wire start = ~read_busy & space & pick_any;

    reg [6:0] start_credit;
    reg [6:0] start_credit_next;
    reg [6:0] start_base;
    reg [6:0] start_last;

    always @(*) begin : p_start_select
        integer index;
        start_credit = 7'd0;
        start_credit_next = 7'd0;
        start_base = 7'd0;
        start_last = 7'd0;
        for (index = 0; index < 9; index = index + 1) begin
            start_credit = start_credit | ({7{pick[index]}} & head[7*index +: 7]);
            start_credit_next = start_credit_next | ({7{pick[index]}} & head_next[7*index +: 7]);
            start_base = start_base | ({7{pick[index]}} & base_credit[7*index +: 7]);
            start_last = start_last | ({7{pick[index]}} & last_credit[7*index +: 7]);
        end
    end


    // words 1 and 2 are read before the length is known, which is safe because every packet
    // owns its whole first credit
    wire more = ~length_known | (read_index <= last_word);
    wire issue = read_busy & space & more;
    wire last_issue = issue & length_known & (read_index == last_word);
    wire overrun = read_busy & length_known & (read_index > last_word);
    wire finish = last_issue | overrun;

    wire [6:0] credit_after = (read_credit_next == read_last) ? read_base : read_credit_next + 7'd1;

    assign busy = read_busy | request_valid | tag_valid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_busy <= 1'b0;
            read_select <= 9'd0;
            read_vl <= 4'd0;
            read_credit <= 7'd0;
            read_credit_next <= 7'd0;
            read_base <= 7'd0;
            read_last <= 7'd0;
            read_word <= 2'd0;
            read_index <= 9'd0;
            round_robin <= 3'd0;
        end else if (start) begin
            read_busy <= 1'b1;
            read_select <= pick;
            read_vl <= pick_vl;
            read_credit <= start_credit;
            read_credit_next <= start_credit_next;
            read_base <= start_base;
            read_last <= start_last;
            read_word <= 2'd1;
            read_index <= 9'd1;
            if (~pick[8]) begin
                round_robin <= pick_number + 3'd1;
            end
        end else begin
            if (finish) begin
                read_busy <= 1'b0;
            end
            if (issue) begin
                read_word <= read_word + 2'd1;
                read_index <= read_index + 9'd1;
                if (read_word == 2'd3) begin
                    read_credit <= read_credit_next;
                    read_credit_next <= credit_after;
                end
            end
        end
    end

    // packet counts and heads, heads returned to the partition base while it is empty
    generate
        for (part = 0; part < 9; part = part + 1) begin : g_partition
            wire [6:0] base = base_credit[7*part +: 7];
            wire [6:0] second_credit = (last_credit[7*part +: 7] == base) ? base : base + 7'd1;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    packet_count[8*part +: 8] <= 8'd0;
                    head[7*part +: 7] <= 7'd0;
                    head_next[7*part +: 7] <= 7'd0;
                end else begin
                    packet_count[8*part +: 8] <= packet_count[8*part +: 8]
                                                 + {7'd0, commit_select[part]}
                                                 - {7'd0, start & pick[part]};
                    if (finish & read_select[part]) begin
                        head[7*part +: 7] <= read_credit_next;
                        head_next[7*part +: 7] <= credit_after;
                    end else if (empty[part] & ~reserve_select[part]) begin
                        head[7*part +: 7] <= base;
                        head_next[7*part +: 7] <= second_credit;
                    end
                end
            end
        end
    endgenerate

    // credit release once the last word has left the macros
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            release_select <= 9'd0;
            release_credits <= 7'd0;
        end else begin
            release_select <= {9{finish}} & read_select;
            release_credits <= capture_last[10:4] + 7'd1;
        end
    end

    // macro read request
    wire       request = start | issue;
    wire [6:0] request_credit = start ? start_credit : read_credit;
    wire [1:0] request_word = start ? 2'd0 : read_word;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_enable <= 4'd0;
            request_first <= 1'b0;
            request_vl <= 4'd0;
            tag_valid <= 1'b0;
            tag_bank <= 2'd0;
            tag_first <= 1'b0;
            tag_vl <= 4'd0;
        end else begin
            read_enable[0] <= request & (request_credit[6:5] == 2'd0);
            read_enable[1] <= request & (request_credit[6:5] == 2'd1);
            read_enable[2] <= request & (request_credit[6:5] == 2'd2);
            read_enable[3] <= request & (request_credit[6:5] == 2'd3);
            request_first <= start;
            request_vl <= start ? pick_vl : read_vl;
            tag_valid <= request_valid;
            tag_bank <= {read_enable[3] | read_enable[2], read_enable[3] | read_enable[1]};
            tag_first <= request_first;
            tag_vl <= request_vl;
        end
    end

    always @(posedge clk) begin
        read_row <= {request_credit[4:0], request_word};
    end

    // read data capture
    reg [127:0] read_data;

    always @(*) begin
        case (tag_bank)
            2'd0: read_data = bank0_data;
            2'd1: read_data = bank1_data;
            2'd2: read_data = bank2_data;
            default: read_data = bank3_data;
        endcase
    end

    wire [10:0] packet_length = read_data[90:80];
    wire        word_wanted = (capture_index <= last_word);
    wire        last = ~tag_first & (capture_index == last_word);

    assign push = tag_valid & (tag_first | word_wanted);
    assign push_entry = {read_data, tag_first, last, last ? capture_last[1:0] : 2'd3, tag_vl};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            length_known <= 1'b0;
            capture_last <= 11'd0;
            capture_index <= 9'd0;
        end else begin
            if (start) begin
                length_known <= 1'b0;
            end else if (tag_valid & tag_first) begin
                length_known <= 1'b1;
            end
            if (tag_valid & tag_first) begin
                capture_last <= packet_length - 11'd1;
                capture_index <= 9'd1;
            end else if (tag_valid) begin
                capture_index <= capture_index + 9'd1;
            end
        end
    end

endmodule
