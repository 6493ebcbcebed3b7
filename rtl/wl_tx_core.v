module wl_tx_core (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         link_up,
    input  wire         flush,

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

    // received flow control
    input  wire         fc_valid,
    input  wire [3:0]   fc_op,
    input  wire [3:0]   fc_vl,
    input  wire [11:0]  fc_fccl,

    // counted events and status
    input  wire         vcrc_error,
    input  wire         lpcrc_error,
    input  wire         frame_error,
    input  wire         vl15_drop,
    input  wire         overflow_drop,
    input  wire         xbar_gap_error,
    input  wire         link_down,
    input  wire         rx_idle,
    input  wire         aligned,

    // packets toward the striper
    output wire         txp_valid,
    input  wire         txp_ready,
    output wire [127:0] txp_data,
    output wire         txp_sop,
    output wire         txp_eop,
    output wire [1:0]   txp_dwords,
    output wire [3:0]   txp_vl,

    // register-read responses
    output wire         resp_valid,
    input  wire         resp_ready,
    output wire [127:0] resp_data,

    // configuration
    output wire         link_disable,
    output wire [2:0]   mtu_code,
    output wire [6:0]   fc_threshold,
    output wire [7:0]   err_threshold,
    output wire [62:0]  partition_base,
    output wire [71:0]  partition_size
);

    // the VL is taken from the grant and packet boundaries from eop
    wire unused_inputs = ^{xbar_tx_vl, xbar_tx_sop, fc_op[0]};

    wire [9:0]   request;
    wire [69:0]  request_credits;
    wire         abort_next;
    wire         grant_done;
    wire [6:0]   grant_credits;
    wire         command_valid;
    wire         command_ready;
    wire [44:0]  command_data;
    wire [7:0]   eligible;
    wire [7:0]   high_limit;
    wire         high_write;
    wire         low_write;
    wire [4:0]   table_write_row;
    wire [27:0]  table_write_data;
    wire         high_valid;
    wire         low_valid;
    wire [4:0]   high_end_row;
    wire [4:0]   low_end_row;
    wire [255:0] high_bitmap;
    wire [255:0] low_bitmap;
    wire         high_parity_error;
    wire [4:0]   high_parity_row;
    wire [1:0]   high_parity_entries;
    wire [7:0]   high_parity_keep;
    wire         low_parity_error;
    wire [4:0]   low_parity_row;
    wire [1:0]   low_parity_entries;
    wire [7:0]   low_parity_keep;

    wl_xbar_input u_xbar_input (
        .clk(clk),
        .rst_n(rst_n),
        .link_up(link_up),
        .flush(flush),
        .xbar_tx_req(xbar_tx_req),
        .xbar_tx_req_credits(xbar_tx_req_credits),
        .xbar_tx_abort(xbar_tx_abort),
        .xbar_tx_valid(xbar_tx_valid),
        .xbar_tx_ready(xbar_tx_ready),
        .xbar_tx_data(xbar_tx_data),
        .xbar_tx_eop(xbar_tx_eop),
        .xbar_tx_dwords(xbar_tx_dwords),
        .request(request),
        .request_credits(request_credits),
        .abort_next(abort_next),
        .grant(xbar_tx_grant),
        .grant_class(xbar_tx_grant_class),
        .grant_done(grant_done),
        .command_valid(command_valid),
        .command_ready(command_ready),
        .command_data(command_data),
        .txp_valid(txp_valid),
        .txp_ready(txp_ready),
        .txp_data(txp_data),
        .txp_sop(txp_sop),
        .txp_eop(txp_eop),
        .txp_dwords(txp_dwords),
        .txp_vl(txp_vl)
    );

    wl_config_decoder u_config_decoder (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .link_up(link_up),
        .rx_idle(rx_idle),
        .aligned(aligned),
        .command_valid(command_valid),
        .command_ready(command_ready),
        .command_data(command_data),
        .resp_valid(resp_valid),
        .resp_ready(resp_ready),
        .resp_data(resp_data),
        .vcrc_error(vcrc_error),
        .lpcrc_error(lpcrc_error),
        .frame_error(frame_error),
        .vl15_drop(vl15_drop),
        .overflow_drop(overflow_drop),
        .xbar_gap_error(xbar_gap_error),
        .link_down(link_down),
        .high_parity_error(high_parity_error),
        .high_parity_row(high_parity_row),
        .high_parity_entries(high_parity_entries),
        .high_parity_keep(high_parity_keep),
        .low_parity_error(low_parity_error),
        .low_parity_row(low_parity_row),
        .low_parity_entries(low_parity_entries),
        .low_parity_keep(low_parity_keep),
        .link_disable(link_disable),
        .mtu_code(mtu_code),
        .high_limit(high_limit),
        .fc_threshold(fc_threshold),
        .err_threshold(err_threshold),
        .partition_base(partition_base),
        .partition_size(partition_size),
        .high_write(high_write),
        .low_write(low_write),
        .table_write_row(table_write_row),
        .table_write_data(table_write_data),
        .high_valid(high_valid),
        .low_valid(low_valid),
        .high_end_row(high_end_row),
        .low_end_row(low_end_row),
        .high_bitmap(high_bitmap),
        .low_bitmap(low_bitmap)
    );

    wl_tx_credit u_tx_credit (
        .clk(clk),
        .rst_n(rst_n),
        .flush(flush),
        .request(request[7:0]),
        .request_credits(request_credits[55:0]),
        .grant(xbar_tx_grant),
        .grant_class(xbar_tx_grant_class),
        .grant_credits(grant_credits),
        .fc_valid(fc_valid),
        .fc_op_upper(fc_op[3:1]),
        .fc_vl(fc_vl),
        .fc_fccl(fc_fccl),
        .eligible(eligible)
    );

    wl_vl_arbiter u_vl_arbiter (
        .clk(clk),
        .rst_n(rst_n),
        .link_up(link_up),
        .flush(flush),
        .abort(xbar_tx_abort),
        .abort_next(abort_next),
        .special_request(request[9:8]),
        .request_credits(request_credits),
        .eligible(eligible),
        .grant_done(grant_done),
        .high_limit(high_limit),
        .high_valid(high_valid),
        .low_valid(low_valid),
        .high_end_row(high_end_row),
        .low_end_row(low_end_row),
        .high_bitmap(high_bitmap),
        .low_bitmap(low_bitmap),
        .high_write(high_write),
        .low_write(low_write),
        .table_write_row(table_write_row),
        .table_write_data(table_write_data),
        .grant(xbar_tx_grant),
        .grant_class(xbar_tx_grant_class),
        .grant_credits(grant_credits),
        .high_parity_error(high_parity_error),
        .high_parity_row(high_parity_row),
        .high_parity_entries(high_parity_entries),
        .high_parity_keep(high_parity_keep),
        .low_parity_error(low_parity_error),
        .low_parity_row(low_parity_row),
        .low_parity_entries(low_parity_entries),
        .low_parity_keep(low_parity_keep)
    );

endmodule
