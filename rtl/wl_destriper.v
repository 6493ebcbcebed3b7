module wl_destriper (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         flush,
    input  wire         link_up,
    input  wire         stripe_valid,
    input  wire [127:0] stripe_data,
    input  wire         stripe_ts1,
    input  wire         stripe_ts2,
    output reg  [127:0] body_data,
    output reg          body_valid,
    output reg  [1:0]   body_last,
    output reg          body_end,
    output reg          start_valid,
    output reg  [1:0]   start_count,
    output reg          vcrc_valid,
    output reg  [15:0]  vcrc,
    output reg  [6:0]   frame_credits,
    output reg  [10:0]  frame_pktlen,
    output reg          fc_end_valid,
    output reg  [31:0]  fc_end_word,
    output reg  [15:0]  fc_end_check,
    output reg          fc_start_valid,
    output reg  [31:0]  fc_start_word,
    output reg  [15:0]  fc_start_check,
    output reg          frame_error
);

    localparam [31:0] IDLE = 32'h0707_0707;

    // byte de-interleave
    wire [127:0] dwords;
    wire [3:0]   idle;
    wire [3:0]   data_start;
    wire [3:0]   fc_start;
    wire [43:0]  lengths;

    genvar position;
    generate
        for (position = 0; position < 4; position = position + 1) begin : g_dword
            wire [31:0] word = {stripe_data[127-8*position -: 8], stripe_data[95-8*position -: 8],
                                stripe_data[63-8*position -: 8], stripe_data[31-8*position -: 8]};
            wire check_good = (word[7:0] == (8'hFB ^ word[23:16] ^ word[15:8] ^ 8'h5A));
            wire start_good = (word[31:24] == 8'hFB) && check_good;

            assign dwords[127-32*position -: 32] = word;
            assign idle[position] = (word == IDLE);
            assign data_start[position] = start_good && (word[23:20] == 4'h1) &&
                                          (word[19:8] >= 12'd7) && (word[19:8] <= 12'd1057);
            assign fc_start[position] = start_good && (word[23:20] == 4'h2) && (word[19:8] == 12'd2);
            assign lengths[11*position +: 11] = word[18:8];
        end
    endgenerate

    // frame state
    reg        in_frame;
    reg        frame_fc;
    reg        frame_live;
    reg [10:0] remaining;
    reg [31:0] fc_word_held;

    // frame in progress, ending at dword remaining - 1 unless more than four are left
    wire       long_rest = (remaining > 11'd4);
    wire       ending = in_frame && !long_rest;
    wire [1:0] end_position = remaining[1:0] - 2'd1;

    // frame start search behind the end, at most one start per stripe
    wire [2:0] search_base = !in_frame ? 3'd0 : long_rest ? 3'd4 : remaining[2:0];
    wire [3:0] searched = {search_base <= 3'd3, search_base <= 3'd2, search_base <= 3'd1, search_base == 3'd0};
    wire [3:0] busy = searched & ~idle;
    wire       any_word = |busy;
    wire [1:0] first = busy[0] ? 2'd0 : busy[1] ? 2'd1 : busy[2] ? 2'd2 : 2'd3;
    wire       first_data = data_start[first];
    wire       first_fc = fc_start[first] && ((first != 2'd0) || idle[3]);
    wire [10:0] first_length = lengths[11*first +: 11];
    wire [10:0] start_remaining = first_length - {9'd0, ~first};

    // the far end can still send training for a while after the link comes up, so training
    // stripes between frames are skipped. while the link is down, frames are tracked without
    // delivery, so delineation is in step when it comes up in the middle of traffic.
    wire training = stripe_ts1 || stripe_ts2;
    wire skip = link_up ? (!in_frame && stripe_ts2) : training;
    wire active = stripe_valid && !skip;

    wire continue_long = active && in_frame && long_rest;
    wire continue_end = active && ending;
    wire start_data = active && any_word && first_data;
    wire start_fc = active && any_word && !first_data && first_fc;
    wire bad_frame = active && any_word && !first_data && !first_fc;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_frame <= 1'b0;
            frame_fc <= 1'b0;
            frame_live <= 1'b0;
            remaining <= 11'd0;
        end else if (flush || bad_frame || (stripe_valid && !link_up && training)) begin
            in_frame <= 1'b0;
        end else if (continue_long) begin
            remaining <= remaining - 11'd4;
        end else if (start_data) begin
            in_frame <= 1'b1;
            frame_fc <= 1'b0;
            frame_live <= link_up;
            remaining <= start_remaining;
        end else if (start_fc) begin
            in_frame <= first[1];
            frame_fc <= 1'b1;
            frame_live <= link_up;
            remaining <= {9'd0, first[0], ~first[0]};
        end else if (continue_end) begin
            in_frame <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (start_fc && (first == 2'd2)) begin
            fc_word_held <= dwords[31:0];
        end
    end

    // output selection
    // a frame that started while the link was down is never delivered
    wire deliver = link_up && !flush && !bad_frame;
    wire live_long = continue_long && frame_live;
    wire live_end = continue_end && frame_live;
    wire body_next = live_long || (live_end && !frame_fc && (remaining[2:0] != 3'd1));
    wire vcrc_next = live_end && !frame_fc;
    wire fc_end_next = live_end && frame_fc;
    wire fc_start_next = start_fc && !first[1];

    wire [1:0] fc_start_position = first + 2'd1;

    // the link drops a cycle after frame_error, and the payload behind a bad frame start
    // would raise a second error in that cycle, so the cycle after an error is not reported
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            body_valid <= 1'b0;
            start_valid <= 1'b0;
            vcrc_valid <= 1'b0;
            fc_end_valid <= 1'b0;
            fc_start_valid <= 1'b0;
            frame_error <= 1'b0;
        end else begin
            body_valid <= deliver && body_next;
            start_valid <= deliver && start_data;
            vcrc_valid <= deliver && vcrc_next;
            fc_end_valid <= deliver && fc_end_next;
            fc_start_valid <= deliver && fc_start_next;
            frame_error <= link_up && !flush && bad_frame && !frame_error;
        end
    end

    always @(posedge clk) begin
        body_data <= dwords;
        body_last <= continue_long ? 2'd3 : end_position - 2'd1;
        body_end <= continue_end || (remaining == 11'd5);
        start_count <= ~first;
        vcrc <= dwords[127-32*end_position -: 16];
        fc_end_word <= (remaining[1:0] == 2'd2) ? dwords[127:96] : fc_word_held;
        fc_end_check <= dwords[127-32*end_position -: 16];
        fc_start_word <= dwords[127-32*fc_start_position -: 32];
        fc_start_check <= dwords[95-32*fc_start_position -: 16];
    end

    always @(posedge clk) begin
        if (start_data) begin
            frame_credits <= first_length[10:4] + {6'd0, (first_length[3:0] >= 4'd2)};
            frame_pktlen <= first_length - 11'd1;
        end
    end

endmodule
