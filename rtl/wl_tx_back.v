module wl_tx_back (
    input  wire         core_clk,
    input  wire         rst_n,
    input  wire         tx_clk,
    input  wire         tx_rst_n,
    input  wire         scan_en,

    // link state
    input  wire [1:0]   tx_mode,
    input  wire         link_up,
    input  wire         flush,

    // packet stream
    input  wire         txp_valid,
    output wire         txp_ready,
    input  wire [127:0] txp_data,
    input  wire         txp_sop,
    input  wire         txp_eop,
    input  wire [1:0]   txp_dwords,
    input  wire [3:0]   txp_vl,

    // flow-control requests
    input  wire         fc_req_valid,
    input  wire [3:0]   fc_req_op,
    input  wire [2:0]   fc_req_vl,
    input  wire [11:0]  fc_req_fccl,
    output wire         fc_req_ack,

    // lanes (tx_clk)
    output wire [31:0]  tx_data0,
    output wire [31:0]  tx_data1,
    output wire [31:0]  tx_data2,
    output wire [31:0]  tx_data3,
    output wire [3:0]   tx_valid,

    // status
    output wire         ts2_sent,
    output wire         xbar_gap_error,
    output wire         tx_in_reset
);

    // each fifo side is held while either domain is in reset. the bridges
    // are held released during scan shift, where their flops carry scan data.
    wire tx_released;
    wire core_released;

    wl_sync2 u_tx_reset_bridge (
        .clk(core_clk),
        .rst_n(tx_rst_n),
        .d(1'b1),
        .q(tx_released)
    );

    wl_sync2 u_core_reset_bridge (
        .clk(tx_clk),
        .rst_n(rst_n),
        .d(1'b1),
        .q(core_released)
    );

    wire stripe_rst_n = rst_n & (tx_released | scan_en);
    wire lane_rst_n = tx_rst_n & (core_released | scan_en);

    // transmit reset state for link control
    wire lanes_running;
    wire lanes_running_core;

    wl_sync2 u_tx_state_sync (
        .clk(core_clk),
        .rst_n(rst_n),
        .d(lanes_running),
        .q(lanes_running_core)
    );

    assign tx_in_reset = ~lanes_running_core;

    // length check, fill and skid
    wire         checked_valid;
    wire         checked_ready;
    wire [127:0] checked_data;
    wire         checked_sop;
    wire         checked_eop;
    wire [1:0]   checked_dwords;
    wire         checked_bad;
    wire [11:0]  checked_frame_length;
    wire [6:0]   checked_credits;
    wire [3:0]   checked_vl;

    wl_tx_input u_input (
        .clk(core_clk),
        .rst_n(stripe_rst_n),
        .flush(flush),
        .link_up(link_up),
        .txp_valid(txp_valid),
        .txp_ready(txp_ready),
        .txp_data(txp_data),
        .txp_sop(txp_sop),
        .txp_eop(txp_eop),
        .txp_dwords(txp_dwords),
        .out_valid(checked_valid),
        .out_ready(checked_ready),
        .out_data(checked_data),
        .out_sop(checked_sop),
        .out_eop(checked_eop),
        .out_dwords(checked_dwords),
        .out_bad(checked_bad),
        .out_frame_length(checked_frame_length),
        .out_credits(checked_credits),
        .out_vl(checked_vl),
        .gap_error(xbar_gap_error)
    );

    // vcrc and lpcrc
    wire         crc_valid;
    wire         crc_ready;
    wire [127:0] crc_data;
    wire         crc_sop;
    wire         crc_eop;
    wire [1:0]   crc_dwords;
    wire [11:0]  crc_frame_length;
    wire [6:0]   crc_credits;
    wire [3:0]   crc_vl;
    wire [15:0]  crc_vcrc;
    wire [31:0]  fc_payload;
    wire [15:0]  fc_lpcrc;

    wl_tx_crc u_crc (
        .clk(core_clk),
        .rst_n(stripe_rst_n),
        .flush(flush),
        .in_valid(checked_valid),
        .in_ready(checked_ready),
        .in_data(checked_data),
        .in_sop(checked_sop),
        .in_eop(checked_eop),
        .in_dwords(checked_dwords),
        .in_bad(checked_bad),
        .in_frame_length(checked_frame_length),
        .in_credits(checked_credits),
        .in_vl(checked_vl),
        .out_valid(crc_valid),
        .out_ready(crc_ready),
        .out_data(crc_data),
        .out_sop(crc_sop),
        .out_eop(crc_eop),
        .out_dwords(crc_dwords),
        .out_frame_length(crc_frame_length),
        .out_credits(crc_credits),
        .out_vl(crc_vl),
        .out_vcrc(crc_vcrc),
        .fc_payload(fc_payload),
        .fc_lpcrc(fc_lpcrc)
    );

    // frame words
    wire         frame_valid;
    wire         frame_ready;
    wire [127:0] frame_data;
    wire [1:0]   frame_count;
    wire         frame_sof;
    wire         frame_eof;

    wl_tx_framer u_framer (
        .clk(core_clk),
        .rst_n(stripe_rst_n),
        .flush(flush),
        .link_up(link_up),
        .in_valid(crc_valid),
        .in_ready(crc_ready),
        .in_data(crc_data),
        .in_sop(crc_sop),
        .in_eop(crc_eop),
        .in_dwords(crc_dwords),
        .in_frame_length(crc_frame_length),
        .in_credits(crc_credits),
        .in_vl(crc_vl),
        .in_vcrc(crc_vcrc),
        .fc_req_valid(fc_req_valid),
        .fc_req_op(fc_req_op),
        .fc_req_vl(fc_req_vl),
        .fc_req_fccl(fc_req_fccl),
        .fc_req_ack(fc_req_ack),
        .fc_payload(fc_payload),
        .fc_lpcrc(fc_lpcrc),
        .out_valid(frame_valid),
        .out_ready(frame_ready),
        .out_data(frame_data),
        .out_count(frame_count),
        .out_sof(frame_sof),
        .out_eof(frame_eof)
    );

    // stripes
    wire        fifo_full;
    wire        fifo_write;
    wire [31:0] lane_word0;
    wire [31:0] lane_word1;
    wire [31:0] lane_word2;
    wire [31:0] lane_word3;

    wl_striper u_striper (
        .clk(core_clk),
        .rst_n(stripe_rst_n),
        .flush(flush),
        .tx_mode(tx_mode),
        .in_valid(frame_valid),
        .in_ready(frame_ready),
        .in_data(frame_data),
        .in_count(frame_count),
        .in_sof(frame_sof),
        .in_eof(frame_eof),
        .fifo_full(fifo_full),
        .fifo_write(fifo_write),
        .lane_data0(lane_word0),
        .lane_data1(lane_word1),
        .lane_data2(lane_word2),
        .lane_data3(lane_word3),
        .ts2_sent(ts2_sent)
    );

    // lane fifos
    wire [3:0]  lane_full;
    wire [3:0]  lane_empty;
    wire [3:0]  lane_primed;
    wire        lane_read;
    wire [31:0] lane_out0;
    wire [31:0] lane_out1;
    wire [31:0] lane_out2;
    wire [31:0] lane_out3;

    assign fifo_full = |lane_full;

    wl_tx_lane_fifo u_lane_fifo0 (
        .scan_en(scan_en),
        .write_clk(core_clk),
        .write_rst_n(stripe_rst_n),
        .write_enable(fifo_write),
        .write_data(lane_word0),
        .full(lane_full[0]),
        .read_clk(tx_clk),
        .read_rst_n(lane_rst_n),
        .read_enable(lane_read),
        .read_data(lane_out0),
        .empty(lane_empty[0]),
        .primed(lane_primed[0])
    );

    wl_tx_lane_fifo u_lane_fifo1 (
        .scan_en(scan_en),
        .write_clk(core_clk),
        .write_rst_n(stripe_rst_n),
        .write_enable(fifo_write),
        .write_data(lane_word1),
        .full(lane_full[1]),
        .read_clk(tx_clk),
        .read_rst_n(lane_rst_n),
        .read_enable(lane_read),
        .read_data(lane_out1),
        .empty(lane_empty[1]),
        .primed(lane_primed[1])
    );

    wl_tx_lane_fifo u_lane_fifo2 (
        .scan_en(scan_en),
        .write_clk(core_clk),
        .write_rst_n(stripe_rst_n),
        .write_enable(fifo_write),
        .write_data(lane_word2),
        .full(lane_full[2]),
        .read_clk(tx_clk),
        .read_rst_n(lane_rst_n),
        .read_enable(lane_read),
        .read_data(lane_out2),
        .empty(lane_empty[2]),
        .primed(lane_primed[2])
    );

    wl_tx_lane_fifo u_lane_fifo3 (
        .scan_en(scan_en),
        .write_clk(core_clk),
        .write_rst_n(stripe_rst_n),
        .write_enable(fifo_write),
        .write_data(lane_word3),
        .full(lane_full[3]),
        .read_clk(tx_clk),
        .read_rst_n(lane_rst_n),
        .read_enable(lane_read),
        .read_data(lane_out3),
        .empty(lane_empty[3]),
        .primed(lane_primed[3])
    );

    // gearbox gap and lane registers
    wl_lane_output u_lane_output (
        .clk(tx_clk),
        .rst_n(lane_rst_n),
        .fifo_empty(lane_empty),
        .fifo_primed(lane_primed),
        .fifo_data0(lane_out0),
        .fifo_data1(lane_out1),
        .fifo_data2(lane_out2),
        .fifo_data3(lane_out3),
        .fifo_read(lane_read),
        .tx_data0(tx_data0),
        .tx_data1(tx_data1),
        .tx_data2(tx_data2),
        .tx_data3(tx_data3),
        .tx_valid(tx_valid),
        .running(lanes_running)
    );

endmodule
