module wl_rx_front #(
    parameter integer DESKEW_DEPTH = 16
) (
    input  wire         core_clk,
    input  wire         rst_n,
    input  wire [3:0]   rx_clk,
    input  wire [3:0]   rx_rst_n,
    input  wire [31:0]  rx_data0,
    input  wire [31:0]  rx_data1,
    input  wire [31:0]  rx_data2,
    input  wire [31:0]  rx_data3,
    input  wire [3:0]   rx_valid,
    input  wire         scan_en,
    input  wire         link_up,
    input  wire         flush,
    output wire [3:0]   lane_locked,
    output wire         aligned,
    output wire         ts1_stripe,
    output wire         ts2_stripe,
    output wire         frame_error,
    output wire         skew_error,
    output wire         vcrc_error,
    output wire         lpcrc_error,
    output wire         rxp_valid,
    output wire [127:0] rxp_data,
    output wire         rxp_sop,
    output wire         rxp_eop,
    output wire [1:0]   rxp_dwords,
    output wire [6:0]   rxp_credits,
    output wire [3:0]   rxp_vl,
    output wire         rxp_good,
    output wire         rxp_length_good,
    output wire         fc_valid,
    output wire [3:0]   fc_op,
    output wire [3:0]   fc_vl,
    output wire [11:0]  fc_fctbs,
    output wire [11:0]  fc_fccl
);

    wire [127:0] lane_data = {rx_data3, rx_data2, rx_data1, rx_data0};

    // lane aligners and deskew buffers
    wire [3:0]   lane_run;
    wire [3:0]   fifo_full;
    wire [3:0]   fifo_write;
    wire [131:0] fifo_write_data;
    wire [3:0]   fifo_read;
    wire [131:0] head_data;
    wire [3:0]   fifo_empty;
    wire [3:0]   fifo_near_full;

    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
            wl_lane_aligner #(
                .LANE(lane)
            ) u_aligner (
                .clk(rx_clk[lane]),
                .rst_n(rx_rst_n[lane]),
                .rx_data(lane_data[32*lane +: 32]),
                .rx_valid(rx_valid[lane]),
                .fifo_full(fifo_full[lane]),
                .write_enable(fifo_write[lane]),
                .write_data(fifo_write_data[33*lane +: 33]),
                .locked(lane_run[lane])
            );

            wl_deskew_fifo #(
                .DEPTH(DESKEW_DEPTH)
            ) u_deskew_fifo (
                .write_clk(rx_clk[lane]),
                .write_rst_n(rx_rst_n[lane]),
                .read_clk(core_clk),
                .read_rst_n(rst_n),
                .scan_en(scan_en),
                .write_enable(fifo_write[lane]),
                .write_data(fifo_write_data[33*lane +: 33]),
                .full(fifo_full[lane]),
                .read_enable(fifo_read[lane]),
                .read_data(head_data[33*lane +: 33]),
                .empty(fifo_empty[lane]),
                .near_full(fifo_near_full[lane])
            );
        end
    endgenerate

    // deskew
    wire         stripe_valid;
    wire [127:0] stripe_data;
    wire         stripe_ts1;
    wire         stripe_ts2;

    wl_deskew_control u_deskew_control (
        .clk(core_clk),
        .rst_n(rst_n),
        .flush(flush),
        .link_up(link_up),
        .lane_run(lane_run),
        .head_data(head_data),
        .empty(fifo_empty),
        .near_full(fifo_near_full),
        .read_enable(fifo_read),
        .lane_locked(lane_locked),
        .aligned(aligned),
        .stripe_valid(stripe_valid),
        .stripe_data(stripe_data),
        .stripe_ts1(stripe_ts1),
        .stripe_ts2(stripe_ts2),
        .ts1_stripe(ts1_stripe),
        .ts2_stripe(ts2_stripe),
        .skew_error(skew_error)
    );

    // delineation
    wire [127:0] body_data;
    wire         body_valid;
    wire [1:0]   body_last;
    wire         body_end;
    wire         start_valid;
    wire [1:0]   start_count;
    wire         vcrc_valid;
    wire [15:0]  vcrc;
    wire [6:0]   frame_credits;
    wire [10:0]  frame_pktlen;
    wire         fc_end_valid;
    wire [31:0]  fc_end_word;
    wire [15:0]  fc_end_check;
    wire         fc_start_valid;
    wire [31:0]  fc_start_word;
    wire [15:0]  fc_start_check;

    wl_destriper u_destriper (
        .clk(core_clk),
        .rst_n(rst_n),
        .flush(flush),
        .link_up(link_up),
        .stripe_valid(stripe_valid),
        .stripe_data(stripe_data),
        .stripe_ts1(stripe_ts1),
        .stripe_ts2(stripe_ts2),
        .body_data(body_data),
        .body_valid(body_valid),
        .body_last(body_last),
        .body_end(body_end),
        .start_valid(start_valid),
        .start_count(start_count),
        .vcrc_valid(vcrc_valid),
        .vcrc(vcrc),
        .frame_credits(frame_credits),
        .frame_pktlen(frame_pktlen),
        .fc_end_valid(fc_end_valid),
        .fc_end_word(fc_end_word),
        .fc_end_check(fc_end_check),
        .fc_start_valid(fc_start_valid),
        .fc_start_word(fc_start_word),
        .fc_start_check(fc_start_check),
        .frame_error(frame_error)
    );

    // realignment
    wire         word_valid;
    wire [127:0] word_data;
    wire         word_sop;
    wire         word_eop;
    wire [1:0]   word_dwords;
    wire [15:0]  word_vcrc;
    wire [6:0]   word_credits;
    wire [10:0]  word_pktlen;

    wl_realigner u_realigner (
        .clk(core_clk),
        .rst_n(rst_n),
        .flush(flush),
        .body_data(body_data),
        .body_valid(body_valid),
        .body_last(body_last),
        .body_end(body_end),
        .start_valid(start_valid),
        .start_count(start_count),
        .vcrc_valid(vcrc_valid),
        .vcrc(vcrc),
        .frame_credits(frame_credits),
        .frame_pktlen(frame_pktlen),
        .word_valid(word_valid),
        .word_data(word_data),
        .word_sop(word_sop),
        .word_eop(word_eop),
        .word_dwords(word_dwords),
        .word_vcrc(word_vcrc),
        .word_credits(word_credits),
        .word_pktlen(word_pktlen)
    );

    // link crc checks
    wl_rx_crc u_rx_crc (
        .clk(core_clk),
        .rst_n(rst_n),
        .flush(flush),
        .word_valid(word_valid),
        .word_data(word_data),
        .word_sop(word_sop),
        .word_eop(word_eop),
        .word_dwords(word_dwords),
        .word_vcrc(word_vcrc),
        .word_credits(word_credits),
        .word_pktlen(word_pktlen),
        .fc_end_valid(fc_end_valid),
        .fc_end_word(fc_end_word),
        .fc_end_check(fc_end_check),
        .fc_start_valid(fc_start_valid),
        .fc_start_word(fc_start_word),
        .fc_start_check(fc_start_check),
        .rxp_valid(rxp_valid),
        .rxp_data(rxp_data),
        .rxp_sop(rxp_sop),
        .rxp_eop(rxp_eop),
        .rxp_dwords(rxp_dwords),
        .rxp_credits(rxp_credits),
        .rxp_vl(rxp_vl),
        .rxp_good(rxp_good),
        .rxp_length_good(rxp_length_good),
        .vcrc_error(vcrc_error),
        .fc_valid(fc_valid),
        .fc_op(fc_op),
        .fc_vl(fc_vl),
        .fc_fctbs(fc_fctbs),
        .fc_fccl(fc_fccl),
        .lpcrc_error(lpcrc_error)
    );

endmodule
