module wl_fc_generator (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        link_up,
    input  wire        flush,
    input  wire [6:0]  fc_threshold,
    input  wire [7:0]  vl_enabled,
    input  wire [7:0]  release_vl,
    input  wire [6:0]  release_credits,
    input  wire [7:0]  rewind_vl,
    input  wire [6:0]  rewind_credits,
    input  wire [95:0] fccl,
    output reg         fc_req_valid,
    output wire [3:0]  fc_req_op,
    output reg  [2:0]  fc_req_vl,
    output reg  [11:0] fc_req_fccl,
    input  wire        fc_req_ack
);

    reg        link_up_last;
    reg        request_init;
    reg [10:0] period;
    reg [7:0]  pending;
    reg [7:0]  init_pending;
    reg [55:0] freed;

    wire stop = flush | ~link_up;
    wire link_rise = link_up & ~link_up_last;
    reg  period_end;

    // served requests
    wire [7:0] served = {8{fc_req_ack & fc_req_valid}} & (8'd1 << fc_req_vl);
    reg  [7:0] served_last;

    // freed credits are counted two cycles late, when FCCL already includes them. A request
    // raised by the threshold then carries the credits that raised it.
    reg [29:0] freed_first;
    reg [29:0] freed_second;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            freed_first <= 30'd0;
            freed_second <= 30'd0;
        end else begin
            freed_first <= {release_vl, release_credits, rewind_vl, rewind_credits};
            freed_second <= freed_first;
        end
    end

    wire [7:0] release_late_vl = freed_second[29:22];
    wire [6:0] release_late_credits = freed_second[21:15];
    wire [7:0] rewind_late_vl = freed_second[14:7];
    wire [6:0] rewind_late_credits = freed_second[6:0];

    // freed credits since each VL's last flow-control packet
    wire [7:0] threshold_hit;

    genvar vl;
    generate
        for (vl = 0; vl < 8; vl = vl + 1) begin : g_freed
            wire [8:0] freed_sum = (served[vl] ? 9'd0 : {2'b00, freed[7*vl +: 7]})
                                   + (release_late_vl[vl] ? {2'b00, release_late_credits} : 9'd0)
                                   + (rewind_late_vl[vl] ? {2'b00, rewind_late_credits} : 9'd0);

            // the comparison is registered, so a hit is masked for the cycle after its VL is served
            reg reached;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    reached <= 1'b0;
                end else begin
                    reached <= (freed[7*vl +: 7] >= fc_threshold);
                end
            end

            assign threshold_hit[vl] = reached & ~served[vl] & ~served_last[vl];

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    freed[7*vl +: 7] <= 7'd0;
                end else begin
                    freed[7*vl +: 7] <= {7{~stop}} & (freed_sum[6:0] | {7{|freed_sum[8:7]}});
                end
            end
        end
    endgenerate

    // pending requests
    wire [7:0] pending_next = stop ? 8'd0 :
                              (pending & ~served) | threshold_hit
                              | ({8{period_end | link_rise}} & vl_enabled);
    wire [7:0] init_next = stop ? 8'd0 :
                           (init_pending & ~served) | ({8{link_rise}} & vl_enabled);
    wire [7:0] lowest = pending_next & (~pending_next + 8'd1);
    wire [2:0] lowest_vl = {|lowest[7:4], |{lowest[7:6], lowest[3:2]},
                            |{lowest[7], lowest[5], lowest[3], lowest[1]}};

    reg [11:0] lowest_fccl;

    always @(*) begin : p_lowest_fccl
        integer index;
        lowest_fccl = 12'd0;
        for (index = 0; index < 8; index = index + 1) begin
            lowest_fccl = lowest_fccl | ({12{lowest[index]}} & fccl[12*index +: 12]);
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            link_up_last <= 1'b0;
            period <= 11'd0;
            period_end <= 1'b0;
            served_last <= 8'd0;
            pending <= 8'd0;
            init_pending <= 8'd0;
            fc_req_valid <= 1'b0;
            request_init <= 1'b0;
            fc_req_vl <= 3'd0;
            fc_req_fccl <= 12'd0;
        end else begin
            link_up_last <= link_up;
            period <= stop ? 11'd0 : period + 11'd1;
            period_end <= ~stop & (period == 11'd2046);
            served_last <= served;
            pending <= pending_next;
            init_pending <= init_next;
            fc_req_valid <= |pending_next;
            request_init <= |(lowest & init_next);
            fc_req_vl <= lowest_vl;
            fc_req_fccl <= lowest_fccl;
        end
    end

    assign fc_req_op = {3'd0, request_init};

endmodule
