`timescale 1ns/1ps

module wl_xcheck_tb;

    reg core_clk = 1'b0;
    reg tx_clk = 1'b0;
    // held low, as in the functional mode
    reg test_clk = 1'b0;
    reg core_rst_n = 1'b0;
    reg tx_rst_n = 1'b0;
    reg [3:0] rx_rst_n = 4'h0;

    always #0.4705 core_clk = ~core_clk;
    always #0.6205 tx_clk = ~tx_clk;

    wire [31:0] tx_data0;
    wire [31:0] tx_data1;
    wire [31:0] tx_data2;
    wire [31:0] tx_data3;
    wire tx_valid0;
    wire tx_valid1;
    wire tx_valid2;
    wire tx_valid3;
    wire [7:0] scan_out;
    wire xbar_rx_valid;
    wire [127:0] xbar_rx_data;
    wire [3:0] xbar_rx_vl;
    wire xbar_rx_sop;
    wire xbar_rx_eop;
    wire [1:0] xbar_rx_dwords;
    wire xbar_rx_idle;
    wire xbar_tx_grant;
    wire [3:0] xbar_tx_grant_class;
    wire xbar_tx_abort;
    wire xbar_tx_ready;
    wire xbar_link_up;

    // lanes looped back, lane clocks follow the transmit clock
    wezen_ll dut (
        .core_clk(core_clk),
        .core_rst_n(core_rst_n),
        .tx_clk(tx_clk),
        .tx_rst_n(tx_rst_n),
        .rx_clk0(tx_clk),
        .rx_clk1(tx_clk),
        .rx_clk2(tx_clk),
        .rx_clk3(tx_clk),
        .rx_rst_n0(rx_rst_n[0]),
        .rx_rst_n1(rx_rst_n[1]),
        .rx_rst_n2(rx_rst_n[2]),
        .rx_rst_n3(rx_rst_n[3]),
        .test_clk(test_clk),
        .test_mode(1'b0),
        .scan_en(1'b0),
        .scan_in(8'h00),
        .scan_out(scan_out),
        .rx_data0(tx_data0),
        .rx_valid0(tx_valid0),
        .rx_data1(tx_data1),
        .rx_valid1(tx_valid1),
        .rx_data2(tx_data2),
        .rx_valid2(tx_valid2),
        .rx_data3(tx_data3),
        .rx_valid3(tx_valid3),
        .tx_data0(tx_data0),
        .tx_valid0(tx_valid0),
        .tx_data1(tx_data1),
        .tx_valid1(tx_valid1),
        .tx_data2(tx_data2),
        .tx_valid2(tx_valid2),
        .tx_data3(tx_data3),
        .tx_valid3(tx_valid3),
        .xbar_rx_valid(xbar_rx_valid),
        .xbar_rx_ready(1'b1),
        .xbar_rx_data(xbar_rx_data),
        .xbar_rx_vl(xbar_rx_vl),
        .xbar_rx_sop(xbar_rx_sop),
        .xbar_rx_eop(xbar_rx_eop),
        .xbar_rx_dwords(xbar_rx_dwords),
        .xbar_rx_idle(xbar_rx_idle),
        .xbar_tx_req(10'h000),
        .xbar_tx_req_credits(70'h0),
        .xbar_tx_grant(xbar_tx_grant),
        .xbar_tx_grant_class(xbar_tx_grant_class),
        .xbar_tx_abort(xbar_tx_abort),
        .xbar_tx_valid(1'b0),
        .xbar_tx_ready(xbar_tx_ready),
        .xbar_tx_data(128'h0),
        .xbar_tx_vl(4'h0),
        .xbar_tx_sop(1'b0),
        .xbar_tx_eop(1'b0),
        .xbar_tx_dwords(2'b00),
        .xbar_link_up(xbar_link_up)
    );

    wire [17:0] control_outputs = {xbar_rx_valid, xbar_rx_idle, xbar_tx_grant, xbar_tx_abort, xbar_tx_ready,
                                   xbar_link_up, tx_valid0, tx_valid1, tx_valid2, tx_valid3, scan_out};

    reg checking = 1'b0;
    integer unknown_cycles = 0;
    integer checked_cycles = 0;

    // every control output known from the first core cycle after reset
    always @(posedge core_clk) begin
        if (checking) begin
            checked_cycles = checked_cycles + 1;
            if ($isunknown(control_outputs) || (xbar_rx_valid && $isunknown({xbar_rx_sop, xbar_rx_eop, xbar_rx_vl}))
                || (xbar_tx_grant && $isunknown(xbar_tx_grant_class))) begin
                unknown_cycles = unknown_cycles + 1;
                if (unknown_cycles <= 5) begin
                    $display("XCHECK unknown control output at %0t: %b", $realtime, control_outputs);
                end
            end
        end
    end

    initial begin
        #20;
        core_rst_n = 1'b1;
        tx_rst_n = 1'b1;
        rx_rst_n = 4'hF;
        #10;
        checking = 1'b1;
        #8000;
        if (unknown_cycles != 0) begin
            $display("XCHECK FAIL %0d of %0d cycles with an unknown control output", unknown_cycles, checked_cycles);
            $error("unknown control output after reset");
        end else begin
            $display("XCHECK PASS %0d cycles, link_up=%b", checked_cycles, xbar_link_up);
        end
        $finish;
    end

endmodule
