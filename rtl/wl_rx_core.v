module wl_rx_core (
    input  wire         clk,
    input  wire         rst_n,
    /* verilator lint_off UNUSEDSIGNAL */
    // no clock gate in this group
    input  wire         scan_en,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire         link_up,
    input  wire         flush,
    input  wire         rxp_valid,
    input  wire [127:0] rxp_data,
    input  wire         rxp_sop,
    input  wire         rxp_eop,
    /* verilator lint_off UNUSEDSIGNAL */
    // the buffer takes the word count from the LRH
    input  wire [1:0]   rxp_dwords,
    // both FC packet types resynchronize ABR
    input  wire [3:0]   fc_op,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [6:0]   rxp_credits,
    input  wire [3:0]   rxp_vl,
    input  wire         rxp_good,
    input  wire         rxp_length_good,
    input  wire         fc_valid,
    input  wire [3:0]   fc_vl,
    input  wire [11:0]  fc_fctbs,
    input  wire [62:0]  partition_base,
    input  wire [71:0]  partition_size,
    input  wire [6:0]   fc_threshold,
    input  wire         resp_valid,
    output wire         resp_ready,
    input  wire [127:0] resp_data,
    output wire         xbar_rx_valid,
    input  wire         xbar_rx_ready,
    output wire [127:0] xbar_rx_data,
    output wire [3:0]   xbar_rx_vl,
    output wire         xbar_rx_sop,
    output wire         xbar_rx_eop,
    output wire [1:0]   xbar_rx_dwords,
    output wire         rx_idle,
    output wire         vl15_drop,
    output wire         overflow_drop,
    output wire         fc_req_valid,
    output wire [3:0]   fc_req_op,
    output wire [2:0]   fc_req_vl,
    output wire [11:0]  fc_req_fccl,
    input  wire         fc_req_ack
);

    wire         queue_valid;
    wire [127:0] queue_data;
    wire         queue_sop;
    wire         queue_eop;
    wire [1:0]   queue_dwords;
    wire [3:0]   queue_vl;
    wire         queue_pop;
    wire         abr_valid;
    wire [2:0]   abr_vl;
    wire [6:0]   abr_credits;
    wire [7:0]   release_vl;
    wire [6:0]   release_credits;
    wire [7:0]   rewind_vl;
    wire [6:0]   rewind_credits;
    wire [63:0]  free_credits;
    wire [7:0]   vl_enabled;
    wire [95:0]  fccl;

    wl_rxbuf_control u_rxbuf_control (
        .clk(clk),
        .rst_n(rst_n),
        .flush(flush),
        .rxp_valid(rxp_valid),
        .rxp_data(rxp_data),
        .rxp_sop(rxp_sop),
        .rxp_eop(rxp_eop),
        .rxp_credits(rxp_credits),
        .rxp_vl(rxp_vl),
        .rxp_good(rxp_good),
        .rxp_length_good(rxp_length_good),
        .partition_base(partition_base),
        .partition_size(partition_size),
        .queue_valid(queue_valid),
        .queue_data(queue_data),
        .queue_sop(queue_sop),
        .queue_eop(queue_eop),
        .queue_dwords(queue_dwords),
        .queue_vl(queue_vl),
        .queue_pop(queue_pop),
        .vl15_drop(vl15_drop),
        .overflow_drop(overflow_drop),
        .abr_valid(abr_valid),
        .abr_vl(abr_vl),
        .abr_credits(abr_credits),
        .release_vl(release_vl),
        .release_credits(release_credits),
        .rewind_vl(rewind_vl),
        .rewind_credits(rewind_credits),
        .free_credits(free_credits),
        .vl_enabled(vl_enabled),
        .rx_idle(rx_idle)
    );

    wl_rx_credit u_rx_credit (
        .clk(clk),
        .rst_n(rst_n),
        .flush(flush),
        .abr_valid(abr_valid),
        .abr_vl(abr_vl),
        .abr_credits(abr_credits),
        .fc_valid(fc_valid),
        .fc_vl(fc_vl),
        .fc_op_upper(fc_op[3:1]),
        .fc_fctbs(fc_fctbs),
        .free_credits(free_credits),
        .fccl(fccl)
    );

    wl_fc_generator u_fc_generator (
        .clk(clk),
        .rst_n(rst_n),
        .link_up(link_up),
        .flush(flush),
        .fc_threshold(fc_threshold),
        .vl_enabled(vl_enabled),
        .release_vl(release_vl),
        .release_credits(release_credits),
        .rewind_vl(rewind_vl),
        .rewind_credits(rewind_credits),
        .fccl(fccl),
        .fc_req_valid(fc_req_valid),
        .fc_req_op(fc_req_op),
        .fc_req_vl(fc_req_vl),
        .fc_req_fccl(fc_req_fccl),
        .fc_req_ack(fc_req_ack)
    );

    wl_xbar_output u_xbar_output (
        .clk(clk),
        .rst_n(rst_n),
        .queue_valid(queue_valid),
        .queue_data(queue_data),
        .queue_sop(queue_sop),
        .queue_eop(queue_eop),
        .queue_dwords(queue_dwords),
        .queue_vl(queue_vl),
        .queue_pop(queue_pop),
        .resp_valid(resp_valid),
        .resp_data(resp_data),
        .resp_ready(resp_ready),
        .xbar_rx_valid(xbar_rx_valid),
        .xbar_rx_ready(xbar_rx_ready),
        .xbar_rx_data(xbar_rx_data),
        .xbar_rx_vl(xbar_rx_vl),
        .xbar_rx_sop(xbar_rx_sop),
        .xbar_rx_eop(xbar_rx_eop),
        .xbar_rx_dwords(xbar_rx_dwords)
    );

endmodule
