module wezen_ll #(
    parameter integer DESKEW_DEPTH = 32
) (
    // clocks and resets
    input  wire         core_clk,
    input  wire         core_rst_n,
    input  wire         tx_clk,
    input  wire         tx_rst_n,
    input  wire         rx_clk0,
    input  wire         rx_clk1,
    input  wire         rx_clk2,
    input  wire         rx_clk3,
    input  wire         rx_rst_n0,
    input  wire         rx_rst_n1,
    input  wire         rx_rst_n2,
    input  wire         rx_rst_n3,

    // test
    input  wire         test_clk,
    input  wire         test_mode,
    input  wire         scan_en,
    input  wire [7:0]   scan_in,
    output wire [7:0]   scan_out,

    // receive lanes
    input  wire [31:0]  rx_data0,
    input  wire         rx_valid0,
    input  wire [31:0]  rx_data1,
    input  wire         rx_valid1,
    input  wire [31:0]  rx_data2,
    input  wire         rx_valid2,
    input  wire [31:0]  rx_data3,
    input  wire         rx_valid3,

    // transmit lanes
    output wire [31:0]  tx_data0,
    output wire         tx_valid0,
    output wire [31:0]  tx_data1,
    output wire         tx_valid1,
    output wire [31:0]  tx_data2,
    output wire         tx_valid2,
    output wire [31:0]  tx_data3,
    output wire         tx_valid3,

    // crossbar receive stream
    output wire         xbar_rx_valid,
    input  wire         xbar_rx_ready,
    output wire [127:0] xbar_rx_data,
    output wire [3:0]   xbar_rx_vl,
    output wire         xbar_rx_sop,
    output wire         xbar_rx_eop,
    output wire [1:0]   xbar_rx_dwords,
    output wire         xbar_rx_idle,

    // crossbar transmit stream
    input  wire [9:0]   xbar_tx_req,
    input  wire [69:0]  xbar_tx_req_credits,
    output wire         xbar_tx_grant,
    output wire [3:0]   xbar_tx_grant_class,
    output wire         xbar_tx_abort,
    input  wire         xbar_tx_valid,
    output wire         xbar_tx_ready,
    input  wire [127:0] xbar_tx_data,
    input  wire [3:0]   xbar_tx_vl,
    input  wire         xbar_tx_sop,
    input  wire         xbar_tx_eop,
    input  wire [1:0]   xbar_tx_dwords,

    // status
    output wire         xbar_link_up
);

    // test clock muxes
    wire test_mode_n = ~test_mode;
    wire core_clock;
    wire tx_clock;
    wire [3:0] rx_clock;

    wl_clock_mux u_core_clock_mux (
        .func_clk(core_clk),
        .test_clk(test_clk),
        .test_mode(test_mode),
        .test_mode_n(test_mode_n),
        .clk(core_clock)
    );

    wl_clock_mux u_tx_clock_mux (
        .func_clk(tx_clk),
        .test_clk(test_clk),
        .test_mode(test_mode),
        .test_mode_n(test_mode_n),
        .clk(tx_clock)
    );

    wl_clock_mux u_rx0_clock_mux (
        .func_clk(rx_clk0),
        .test_clk(test_clk),
        .test_mode(test_mode),
        .test_mode_n(test_mode_n),
        .clk(rx_clock[0])
    );

    wl_clock_mux u_rx1_clock_mux (
        .func_clk(rx_clk1),
        .test_clk(test_clk),
        .test_mode(test_mode),
        .test_mode_n(test_mode_n),
        .clk(rx_clock[1])
    );

    wl_clock_mux u_rx2_clock_mux (
        .func_clk(rx_clk2),
        .test_clk(test_clk),
        .test_mode(test_mode),
        .test_mode_n(test_mode_n),
        .clk(rx_clock[2])
    );

    wl_clock_mux u_rx3_clock_mux (
        .func_clk(rx_clk3),
        .test_clk(test_clk),
        .test_mode(test_mode),
        .test_mode_n(test_mode_n),
        .clk(rx_clock[3])
    );

    // reset synchronizers
    wire core_reset_n;
    wire tx_reset_n;
    wire [3:0] rx_reset_n;

    wl_reset_sync u_core_reset_sync (
        .clk(core_clock),
        .arst_n(core_rst_n),
        .test_mode(test_mode),
        .rst_n(core_reset_n)
    );

    wl_reset_sync u_tx_reset_sync (
        .clk(tx_clock),
        .arst_n(tx_rst_n),
        .test_mode(test_mode),
        .rst_n(tx_reset_n)
    );

    wl_reset_sync u_rx0_reset_sync (
        .clk(rx_clock[0]),
        .arst_n(rx_rst_n0),
        .test_mode(test_mode),
        .rst_n(rx_reset_n[0])
    );

    wl_reset_sync u_rx1_reset_sync (
        .clk(rx_clock[1]),
        .arst_n(rx_rst_n1),
        .test_mode(test_mode),
        .rst_n(rx_reset_n[1])
    );

    wl_reset_sync u_rx2_reset_sync (
        .clk(rx_clock[2]),
        .arst_n(rx_rst_n2),
        .test_mode(test_mode),
        .rst_n(rx_reset_n[2])
    );

    wl_reset_sync u_rx3_reset_sync (
        .clk(rx_clock[3]),
        .arst_n(rx_rst_n3),
        .test_mode(test_mode),
        .rst_n(rx_reset_n[3])
    );

    // scan chains are stitched by the layout flow
    assign scan_out = 8'h00;

    // link state
    wire link_up;
    wire flush;
    wire link_down;
    wire [1:0] tx_mode;

    // receive front end
    wire [3:0] lane_locked;
    wire aligned;
    wire ts1_stripe;
    wire ts2_stripe;
    wire frame_error;
    wire skew_error;
    wire vcrc_error;
    wire lpcrc_error;
    wire rxp_valid;
    wire [127:0] rxp_data;
    wire rxp_sop;
    wire rxp_eop;
    wire [1:0] rxp_dwords;
    wire [6:0] rxp_credits;
    wire [3:0] rxp_vl;
    wire rxp_good;
    wire rxp_length_good;
    wire fc_valid;
    wire [3:0] fc_op;
    wire [3:0] fc_vl;
    wire [11:0] fc_fctbs;
    wire [11:0] fc_fccl;

    // transmit back end
    wire txp_valid;
    wire txp_ready;
    wire [127:0] txp_data;
    wire txp_sop;
    wire txp_eop;
    wire [1:0] txp_dwords;
    wire [3:0] txp_vl;
    wire ts2_sent;
    wire xbar_gap_error;
    wire tx_in_reset;

    // flow-control requests
    wire fc_req_valid;
    wire [3:0] fc_req_op;
    wire [2:0] fc_req_vl;
    wire [11:0] fc_req_fccl;
    wire fc_req_ack;

    // configuration and status
    wire rx_idle;
    wire vl15_drop;
    wire overflow_drop;
    wire resp_valid;
    wire resp_ready;
    wire [127:0] resp_data;
    wire link_disable;
    wire [2:0] mtu_code;
    wire [6:0] fc_threshold;
    wire [7:0] err_threshold;
    wire [62:0] partition_base;
    wire [71:0] partition_size;

    // a flow-control packet decoded while the link is not up belongs to the far end's old
    // initialization and would restore credits after the counters restarted
    wire fc_live = fc_valid & link_up;

    wl_link_control u_link_control (
        .clk(core_clock),
        .rst_n(core_reset_n),
        .lane_locked(lane_locked),
        .aligned(aligned),
        .ts1_stripe(ts1_stripe),
        .ts2_stripe(ts2_stripe),
        .ts2_sent(ts2_sent),
        .frame_error(frame_error),
        .skew_error(skew_error),
        .vcrc_error(vcrc_error),
        .lpcrc_error(lpcrc_error),
        .tx_in_reset(tx_in_reset),
        .link_disable(link_disable),
        .err_threshold(err_threshold),
        .link_up(link_up),
        .flush(flush),
        .tx_mode(tx_mode),
        .link_down(link_down)
    );

    wl_rx_front #(
        .DESKEW_DEPTH(DESKEW_DEPTH)
    ) u_rx_front (
        .core_clk(core_clock),
        .rst_n(core_reset_n),
        .rx_clk(rx_clock),
        .rx_rst_n(rx_reset_n),
        .rx_data0(rx_data0),
        .rx_data1(rx_data1),
        .rx_data2(rx_data2),
        .rx_data3(rx_data3),
        .rx_valid({rx_valid3, rx_valid2, rx_valid1, rx_valid0}),
        .scan_en(scan_en),
        .link_up(link_up),
        .flush(flush),
        .lane_locked(lane_locked),
        .aligned(aligned),
        .ts1_stripe(ts1_stripe),
        .ts2_stripe(ts2_stripe),
        .frame_error(frame_error),
        .skew_error(skew_error),
        .vcrc_error(vcrc_error),
        .lpcrc_error(lpcrc_error),
        .rxp_valid(rxp_valid),
        .rxp_data(rxp_data),
        .rxp_sop(rxp_sop),
        .rxp_eop(rxp_eop),
        .rxp_dwords(rxp_dwords),
        .rxp_credits(rxp_credits),
        .rxp_vl(rxp_vl),
        .rxp_good(rxp_good),
        .rxp_length_good(rxp_length_good),
        .fc_valid(fc_valid),
        .fc_op(fc_op),
        .fc_vl(fc_vl),
        .fc_fctbs(fc_fctbs),
        .fc_fccl(fc_fccl)
    );

    wl_rx_core u_rx_core (
        .clk(core_clock),
        .rst_n(core_reset_n),
        .scan_en(scan_en),
        .link_up(link_up),
        .flush(flush),
        .rxp_valid(rxp_valid),
        .rxp_data(rxp_data),
        .rxp_sop(rxp_sop),
        .rxp_eop(rxp_eop),
        .rxp_dwords(rxp_dwords),
        .rxp_credits(rxp_credits),
        .rxp_vl(rxp_vl),
        .rxp_good(rxp_good),
        .rxp_length_good(rxp_length_good),
        .fc_valid(fc_live),
        .fc_op(fc_op),
        .fc_vl(fc_vl),
        .fc_fctbs(fc_fctbs),
        .partition_base(partition_base),
        .partition_size(partition_size),
        .fc_threshold(fc_threshold),
        .resp_valid(resp_valid),
        .resp_ready(resp_ready),
        .resp_data(resp_data),
        .xbar_rx_valid(xbar_rx_valid),
        .xbar_rx_ready(xbar_rx_ready),
        .xbar_rx_data(xbar_rx_data),
        .xbar_rx_vl(xbar_rx_vl),
        .xbar_rx_sop(xbar_rx_sop),
        .xbar_rx_eop(xbar_rx_eop),
        .xbar_rx_dwords(xbar_rx_dwords),
        .rx_idle(rx_idle),
        .vl15_drop(vl15_drop),
        .overflow_drop(overflow_drop),
        .fc_req_valid(fc_req_valid),
        .fc_req_op(fc_req_op),
        .fc_req_vl(fc_req_vl),
        .fc_req_fccl(fc_req_fccl),
        .fc_req_ack(fc_req_ack)
    );

    wl_tx_core u_tx_core (
        .clk(core_clock),
        .rst_n(core_reset_n),
        .scan_en(scan_en),
        .link_up(link_up),
        .flush(flush),
        .xbar_tx_req(xbar_tx_req),
        .xbar_tx_req_credits(xbar_tx_req_credits),
        .xbar_tx_grant(xbar_tx_grant),
        .xbar_tx_grant_class(xbar_tx_grant_class),
        .xbar_tx_abort(xbar_tx_abort),
        .xbar_tx_valid(xbar_tx_valid),
        .xbar_tx_ready(xbar_tx_ready),
        .xbar_tx_data(xbar_tx_data),
        .xbar_tx_vl(xbar_tx_vl),
        .xbar_tx_sop(xbar_tx_sop),
        .xbar_tx_eop(xbar_tx_eop),
        .xbar_tx_dwords(xbar_tx_dwords),
        .fc_valid(fc_live),
        .fc_op(fc_op),
        .fc_vl(fc_vl),
        .fc_fccl(fc_fccl),
        .vcrc_error(vcrc_error),
        .lpcrc_error(lpcrc_error),
        .frame_error(frame_error),
        .vl15_drop(vl15_drop),
        .overflow_drop(overflow_drop),
        .xbar_gap_error(xbar_gap_error),
        .link_down(link_down),
        .rx_idle(rx_idle),
        .aligned(aligned),
        .txp_valid(txp_valid),
        .txp_ready(txp_ready),
        .txp_data(txp_data),
        .txp_sop(txp_sop),
        .txp_eop(txp_eop),
        .txp_dwords(txp_dwords),
        .txp_vl(txp_vl),
        .resp_valid(resp_valid),
        .resp_ready(resp_ready),
        .resp_data(resp_data),
        .link_disable(link_disable),
        .mtu_code(mtu_code),
        .fc_threshold(fc_threshold),
        .err_threshold(err_threshold),
        .partition_base(partition_base),
        .partition_size(partition_size)
    );

    wl_tx_back u_tx_back (
        .core_clk(core_clock),
        .rst_n(core_reset_n),
        .tx_clk(tx_clock),
        .tx_rst_n(tx_reset_n),
        .scan_en(scan_en),
        .tx_mode(tx_mode),
        .link_up(link_up),
        .flush(flush),
        .txp_valid(txp_valid),
        .txp_ready(txp_ready),
        .txp_data(txp_data),
        .txp_sop(txp_sop),
        .txp_eop(txp_eop),
        .txp_dwords(txp_dwords),
        .txp_vl(txp_vl),
        .fc_req_valid(fc_req_valid),
        .fc_req_op(fc_req_op),
        .fc_req_vl(fc_req_vl),
        .fc_req_fccl(fc_req_fccl),
        .fc_req_ack(fc_req_ack),
        .tx_data0(tx_data0),
        .tx_data1(tx_data1),
        .tx_data2(tx_data2),
        .tx_data3(tx_data3),
        .tx_valid({tx_valid3, tx_valid2, tx_valid1, tx_valid0}),
        .ts2_sent(ts2_sent),
        .xbar_gap_error(xbar_gap_error),
        .tx_in_reset(tx_in_reset)
    );

    assign xbar_rx_idle = rx_idle;
    assign xbar_link_up = link_up;

endmodule
