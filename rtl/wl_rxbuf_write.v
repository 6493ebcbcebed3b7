module wl_rxbuf_write (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         flush,
    input  wire         rxp_valid,
    input  wire [127:0] rxp_data,
    input  wire         rxp_sop,
    input  wire         rxp_eop,
    input  wire [6:0]   rxp_credits,
    input  wire [3:0]   rxp_vl,
    input  wire         rxp_good,
    input  wire         rxp_length_good,
    input  wire [62:0]  base_credit,
    input  wire [62:0]  last_credit,
    input  wire [8:0]   enabled,
    input  wire [71:0]  free_credits,
    input  wire [8:0]   empty,
    output reg  [3:0]   write_enable,
    output reg  [6:0]   write_row,
    output reg  [127:0] write_data,
    output wire [8:0]   reserve_select,
    output wire [6:0]   reserve_credits,
    output reg  [8:0]   rewind_select,
    output reg  [6:0]   rewind_credits,
    output wire [8:0]   commit_select,
    output reg          vl15_drop,
    output reg          overflow_drop,
    output reg          abr_valid,
    output reg  [2:0]   abr_vl,
    output reg  [6:0]   abr_credits,
    output wire         busy
);

    // partition of the arriving word, 8 for VL15
    wire [8:0] vl_select;

    genvar part;
    generate
        for (part = 0; part < 8; part = part + 1) begin : g_decode
            assign vl_select[part] = (rxp_vl == part);
        end
    endgenerate
    assign vl_select[8] = (rxp_vl == 4'd15);

    // open write
    reg       write_open;
    reg [8:0] write_select;
    reg [6:0] write_reserved;
    reg [6:0] write_credit;
    reg [6:0] write_credit_next;
    reg [6:0] write_base;
    reg [6:0] write_last;
    reg [1:0] write_word;
    reg       write_length_good;

    reg [62:0] tail;
    reg [62:0] tail_next;

    // admission
    wire [8:0] fits;

    generate
        for (part = 0; part < 9; part = part + 1) begin : g_fits
            assign fits[part] = enabled[part] & (free_credits[8*part +: 8] >= {1'b0, rxp_credits});
        end
    endgenerate

    wire take = rxp_valid & ~flush;
    wire start_word = take & rxp_sop;
    wire fresh_start = start_word & ~write_open;
    wire [8:0] admit_select = {9{fresh_start}} & vl_select & fits;
    wire admit = |admit_select;
    wire refuse = fresh_start & ~|(vl_select & fits);

    // A frame whose LRH length differs from its own is dropped and counted as a VCRC error at
    // its end, so its refusal is not counted as a drop as well.
    wire refuse_counted = refuse & rxp_length_good;
    wire body = take & ~rxp_sop & write_open;
    wire finish = body & rxp_eop;
    wire commit = finish & rxp_good;

    // a start word inside an open write means its eop was lost. The open write is rewound
    // and the new packet is ignored.
    wire abandon = write_open & (flush | (finish & ~rxp_good) | start_word);

    assign reserve_select = admit_select;
    assign reserve_credits = rxp_credits;
    assign commit_select = {9{commit}} & write_select;
    assign busy = write_open;

    // start position of an admitted packet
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
            start_credit = start_credit | ({7{vl_select[index]}} & tail[7*index +: 7]);
            start_credit_next = start_credit_next
                                | ({7{vl_select[index]}} & tail_next[7*index +: 7]);
            start_base = start_base | ({7{vl_select[index]}} & base_credit[7*index +: 7]);
            start_last = start_last | ({7{vl_select[index]}} & last_credit[7*index +: 7]);
        end
    end


    // next credit after the one being written
    wire [6:0] credit_after = (write_credit_next == write_last) ? write_base
                                                                 : write_credit_next + 7'd1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_open <= 1'b0;
            write_select <= 9'd0;
            write_reserved <= 7'd0;
            write_credit <= 7'd0;
            write_credit_next <= 7'd0;
            write_base <= 7'd0;
            write_last <= 7'd0;
            write_word <= 2'd0;
            write_length_good <= 1'b0;
        end else if (admit) begin
            write_open <= 1'b1;
            write_select <= vl_select;
            write_reserved <= rxp_credits;
            write_credit <= start_credit;
            write_credit_next <= start_credit_next;
            write_base <= start_base;
            write_last <= start_last;
            write_word <= 2'd1;
            write_length_good <= rxp_length_good;
        end else if (abandon | finish) begin
            write_open <= 1'b0;
        end else if (body) begin
            write_word <= write_word + 2'd1;
            if (write_word == 2'd3) begin
                write_credit <= write_credit_next;
                write_credit_next <= credit_after;
            end
        end
    end

    // tails and their following credits, returned to the partition base while it is empty
    generate
        for (part = 0; part < 9; part = part + 1) begin : g_tail
            wire [6:0] base = base_credit[7*part +: 7];
            wire [6:0] second_credit = (last_credit[7*part +: 7] == base) ? base : base + 7'd1;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    tail[7*part +: 7] <= 7'd0;
                    tail_next[7*part +: 7] <= 7'd0;
                end else if (commit & write_select[part]) begin
                    tail[7*part +: 7] <= write_credit_next;
                    tail_next[7*part +: 7] <= credit_after;
                end else if (empty[part] & ~admit_select[part]) begin
                    tail[7*part +: 7] <= base;
                    tail_next[7*part +: 7] <= second_credit;
                end
            end
        end
    endgenerate

    // macro write request
    wire [6:0] request_credit = admit ? start_credit : write_credit;
    wire [1:0] request_word = admit ? 2'd0 : write_word;
    wire       request = admit | body;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_enable <= 4'd0;
        end else begin
            write_enable[0] <= request & (request_credit[6:5] == 2'd0);
            write_enable[1] <= request & (request_credit[6:5] == 2'd1);
            write_enable[2] <= request & (request_credit[6:5] == 2'd2);
            write_enable[3] <= request & (request_credit[6:5] == 2'd3);
        end
    end

    always @(posedge clk) begin
        write_row <= {request_credit[4:0], request_word};
        write_data <= rxp_data;
    end

    // rewinds, drops and received blocks
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rewind_select <= 9'd0;
            rewind_credits <= 7'd0;
            vl15_drop <= 1'b0;
            overflow_drop <= 1'b0;
            abr_valid <= 1'b0;
            abr_vl <= 3'd0;
            abr_credits <= 7'd0;
        end else begin
            rewind_select <= {9{abandon}} & write_select;
            rewind_credits <= write_reserved;
            vl15_drop <= refuse_counted & vl_select[8];
            overflow_drop <= refuse_counted & ~vl_select[8];
            // a frame whose LRH length differs from its own adds no blocks; the check is kept with
            // the open write, since the receive port reloads it at the next packet's first word
            abr_valid <= finish & ~write_select[8] & write_length_good;
            abr_vl <= {|write_select[7:4], |{write_select[7:6], write_select[3:2]},
                       |{write_select[7], write_select[5], write_select[3], write_select[1]}};
            abr_credits <= write_reserved;
        end
    end

endmodule
