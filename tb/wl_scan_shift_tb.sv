`timescale 1ns / 1ps

module wl_scan_shift_tb;

    localparam integer CHAINS = 8;
    localparam integer EXTRA = 256;
    localparam real HALF = 2.5;

    reg        test_clk = 1'b0;
    reg        test_mode = 1'b1;
    reg        scan_en = 1'b1;
    reg  [7:0] scan_in = 8'h00;
    wire [7:0] scan_out;

    // functional clocks stopped, resets released
    wezen_ll dut (
        .core_clk(1'b0),
        .core_rst_n(1'b1),
        .tx_clk(1'b0),
        .tx_rst_n(1'b1),
        .rx_clk0(1'b0),
        .rx_clk1(1'b0),
        .rx_clk2(1'b0),
        .rx_clk3(1'b0),
        .rx_rst_n0(1'b1),
        .rx_rst_n1(1'b1),
        .rx_rst_n2(1'b1),
        .rx_rst_n3(1'b1),
        .test_clk(test_clk),
        .test_mode(test_mode),
        .scan_en(scan_en),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

    integer latency [0:CHAINS-1];
    integer inverted [0:CHAINS-1];
    integer checked [0:CHAINS-1];
    integer mismatches [0:CHAINS-1];
    reg [CHAINS-1:0] pattern [0:4095];
    reg [31:0] lfsr;
    integer longest;
    integer cycles;
    integer chain;
    integer cycle;
    integer failures;
    reg expected;

    // chain latencies and inversions come from the stitching report
    initial begin
        longest = 0;
        failures = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            if (!$value$plusargs($sformatf("latency%0d=%%d", chain), latency[chain])) begin
                $display("SCAN SHIFT FAIL: no +latency%0d", chain);
                $fatal(1);
            end
            if (!$value$plusargs($sformatf("inverted%0d=%%d", chain), inverted[chain])) begin
                $display("SCAN SHIFT FAIL: no +inverted%0d", chain);
                $fatal(1);
            end
            checked[chain] = 0;
            mismatches[chain] = 0;
            if (latency[chain] > longest) begin
                longest = latency[chain];
            end
        end
        cycles = longest + EXTRA;
        if (cycles > 4096) begin
            $display("SCAN SHIFT FAIL: chains of %0d cycles exceed the pattern store", longest);
            $fatal(1);
        end

        // one pseudo-random bit per chain and cycle
        lfsr = 32'hace1_2468;
        for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
                pattern[cycle][chain] = lfsr[0];
            end
        end

        // Data is driven after each falling edge and scan_out is sampled just before the next
        // one, so a chain of latency L shows at sample m the bit driven in cycle m - L.
        for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
            test_clk = 1'b0;
            #0.5;
            scan_in = pattern[cycle];
            #(HALF - 0.5);
            test_clk = 1'b1;
            #(HALF - 0.5);
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                if (cycle + 1 >= latency[chain]) begin
                    expected = pattern[cycle + 1 - latency[chain]][chain] ^ inverted[chain][0];
                    checked[chain] = checked[chain] + 1;
                    if (scan_out[chain] !== expected) begin
                        if (mismatches[chain] < 4) begin
                            $display("chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle + 1, scan_out[chain], expected);
                        end
                        mismatches[chain] = mismatches[chain] + 1;
                    end
                end
            end
            #0.5;
        end

        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            $display("chain %0d: latency %0d, inverted %0d, %0d bits checked, %0d wrong",
                     chain, latency[chain], inverted[chain], checked[chain], mismatches[chain]);
            if (mismatches[chain] != 0 || checked[chain] < EXTRA) begin
                failures = failures + 1;
            end
        end
        if (failures != 0) begin
            $display("SCAN SHIFT FAIL: %0d chains", failures);
            $error("scan shift failed");
        end else begin
            $display("SCAN SHIFT PASS");
        end
        $finish;
    end

endmodule
