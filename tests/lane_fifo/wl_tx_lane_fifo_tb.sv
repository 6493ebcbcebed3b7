`timescale 1ns/100fs

module wl_tx_lane_fifo_tb;

    // clocks
    localparam real READ_PERIOD_NS = 1.2412;

    real write_period_ns = 0.941;
    real read_phase_ns = 0.0371;
    reg  write_clk = 1'b0;
    reg  read_clk = 1'b0;
    reg  rephase = 1'b0;

    initial begin
        void'($value$plusargs("period_ns=%f", write_period_ns));
        forever begin
            #(write_period_ns / 2.0) write_clk = ~write_clk;
        end
    end

    // The read clock restarts a set phase after a write edge. Every phase is an odd multiple of
    // 100 fs, so no read edge ever meets a write edge, which would leave the scoreboard's order
    // to the simulator.
    initial begin
        forever begin
            @(posedge write_clk);
            #(read_phase_ns);
            while (!rephase) begin
                read_clk = 1'b1;
                #(READ_PERIOD_NS / 2.0);
                read_clk = 1'b0;
                #(READ_PERIOD_NS / 2.0);
            end
            rephase = 1'b0;
        end
    end

    // resets, each side held while either domain is in reset
    reg core_rst_n = 1'b0;
    reg tx_rst_n = 1'b0;
    wire tx_released;
    wire core_released;

    wl_sync2 u_tx_reset_bridge (
        .clk(write_clk),
        .rst_n(tx_rst_n),
        .d(1'b1),
        .q(tx_released)
    );

    wl_sync2 u_core_reset_bridge (
        .clk(read_clk),
        .rst_n(core_rst_n),
        .d(1'b1),
        .q(core_released)
    );

    wire write_rst_n = core_rst_n & tx_released;
    wire read_rst_n = tx_rst_n & core_released;

    // design
    reg         stripe_valid;
    reg  [31:0] stripe_word;
    wire        full;
    wire        write_enable = stripe_valid & ~full;
    wire        read_enable;
    wire [31:0] read_data;
    wire        empty;
    wire        primed;

    wl_tx_lane_fifo dut (
        .scan_en(1'b0),
        .write_clk(write_clk),
        .write_rst_n(write_rst_n),
        .write_enable(write_enable),
        .write_data(stripe_word),
        .full(full),
        .read_clk(read_clk),
        .read_rst_n(read_rst_n),
        .read_enable(read_enable),
        .read_data(read_data),
        .empty(empty),
        .primed(primed)
    );

    // striper: one stripe held until the FIFO takes it
    localparam integer WRITE_OFF = 0;
    localparam integer WRITE_FULL = 1;
    localparam integer WRITE_BURSTS = 2;
    localparam integer WRITE_RANDOM = 3;

    integer write_mode = WRITE_OFF;
    integer write_percent = 100;
    integer burst_left = 0;
    integer gap_left = 0;
    reg [23:0] sequence_number = 24'd0;
    reg [7:0] tag;
    reg offer;

    always @(posedge write_clk or negedge write_rst_n) begin
        if (!write_rst_n) begin
            stripe_valid <= 1'b0;
        end else if (!stripe_valid || !full) begin
            case (write_mode)
                WRITE_FULL: offer = 1'b1;
                WRITE_BURSTS: begin
                    if (burst_left == 0 && gap_left == 0) begin
                        burst_left = $urandom_range(24, 1);
                        gap_left = $urandom_range(40, 1);
                    end
                    offer = burst_left != 0;
                    if (burst_left != 0) burst_left = burst_left - 1;
                    else gap_left = gap_left - 1;
                end
                WRITE_RANDOM: offer = $urandom_range(99, 0) < write_percent;
                default: offer = 1'b0;
            endcase
            stripe_valid <= offer;
            if (offer) begin
                sequence_number = sequence_number + 24'd1;
                tag = $urandom_range(255, 0);
                stripe_word <= {tag, sequence_number};
            end
        end
    end

    // lane output: starts once primed, reads in every slot but the gearbox gap. A random stall
    // stands for the empty flags of the other three lanes.
    integer stall_percent = 0;
    reg [5:0] slot;
    reg started;
    reg stall;

    wire gap_slot = (slot == 6'd32);

    assign read_enable = started & ~gap_slot & ~empty & ~stall;

    always @(posedge read_clk or negedge read_rst_n) begin
        if (!read_rst_n) begin
            slot <= 6'd0;
            started <= 1'b0;
            stall <= 1'b0;
        end else begin
            slot <= gap_slot ? 6'd0 : slot + 6'd1;
            if (primed) begin
                started <= 1'b1;
            end
            stall <= $urandom_range(99, 0) < stall_percent;
        end
    end

    // scoreboard
    reg [31:0] expected [$];
    integer written = 0;
    integer taken = 0;
    integer words_checked = 0;
    integer full_stalls = 0;
    integer empty_stalls = 0;

    task automatic fail(input string reason);
        $display("LANEFIFO FAIL %s at %0.3f ns (period %0.3f ns, read phase %0.4f ns)",
                 reason, $realtime, write_period_ns, read_phase_ns);
        $fatal(1, "lane FIFO check failed");
    endtask

    // both sides enter reset together, so the words held are dropped at once
    always @(negedge write_rst_n or negedge read_rst_n) begin
        expected.delete();
        written = 0;
        taken = 0;
    end

    always @(posedge write_clk) begin
        if (write_rst_n) begin
            if (!full && written - taken >= 8) fail("full low with eight words held");
            if (stripe_valid && full) full_stalls = full_stalls + 1;
            if (write_enable) begin
                if (written - taken >= 8) fail($sformatf("ninth word %h written", stripe_word));
                expected.push_back(stripe_word);
                written = written + 1;
            end
        end
    end

    always @(posedge read_clk) begin
        if (read_rst_n) begin
            if (!empty && written == taken) fail("empty low with no word held");
            if (primed && written - taken < 4) fail($sformatf("primed with %0d words held", written - taken));
            if (started && !gap_slot && empty) empty_stalls = empty_stalls + 1;
            if (read_enable) begin
                if (written == taken) begin
                    fail("read of a word not yet written");
                end else if (read_data !== expected[0]) begin
                    fail($sformatf("read %h, expected %h", read_data, expected[0]));
                end
                void'(expected.pop_front());
                taken = taken + 1;
                words_checked = words_checked + 1;
            end
        end
    end

    // sequence steps
    task automatic write_cycles(input integer count);
        repeat (count) @(posedge write_clk);
    endtask

    task automatic traffic(input integer mode, input integer percent, input integer stalls,
                           input integer cycles);
        write_mode = mode;
        write_percent = percent;
        stall_percent = stalls;
        write_cycles(cycles);
    endtask

    task automatic reset_both(input integer release_order);
        @(posedge write_clk);
        #0.1234;
        core_rst_n = 1'b0;
        tx_rst_n = 1'b0;
        rephase = 1'b1;
        wait (!rephase);
        write_cycles(6);
        case (release_order)
            0: begin
                @(posedge write_clk) core_rst_n <= 1'b1;
                @(posedge read_clk) tx_rst_n <= 1'b1;
            end
            1: begin
                @(posedge read_clk) tx_rst_n <= 1'b1;
                write_cycles(5);
                @(posedge write_clk) core_rst_n <= 1'b1;
            end
            default: begin
                @(posedge write_clk) core_rst_n <= 1'b1;
                write_cycles(5);
                @(posedge read_clk) tx_rst_n <= 1'b1;
            end
        endcase
    endtask

    // one side's reset pulse in the middle of a stream, asserted between edges
    task automatic reset_side(input bit core_side);
        @(posedge write_clk);
        #0.1234;
        if (core_side) begin
            core_rst_n = 1'b0;
            write_cycles($urandom_range(6, 1));
            @(posedge write_clk) core_rst_n <= 1'b1;
        end else begin
            tx_rst_n = 1'b0;
            repeat ($urandom_range(6, 1)) @(posedge read_clk);
            @(posedge read_clk) tx_rst_n <= 1'b1;
        end
    endtask

    // every word that the writer stops behind must leave, and full must fall
    task automatic drain;
        write_mode = WRITE_OFF;
        stall_percent = 0;
        repeat (60) @(posedge read_clk);
        if (started && written != taken) fail($sformatf("%0d words left unread", written - taken));
        if (full) fail("full held after the FIFO drained");
    endtask

    real phases [6] = '{0.0371, 0.2113, 0.4019, 0.5927, 0.8311, 1.0529};

    initial begin
        for (int segment = 0; segment < 6; segment++) begin
            read_phase_ns = phases[segment];
            reset_both(segment % 3);

            traffic(WRITE_FULL, 100, 0, 300);
            traffic(WRITE_BURSTS, 100, 0, 400);
            drain();
            traffic(WRITE_RANDOM, 90, 20, 300);
            traffic(WRITE_RANDOM, 50, 50, 300);
            traffic(WRITE_RANDOM, 25, 0, 300);
            drain();

            traffic(WRITE_RANDOM, 70, 10, 100);
            reset_side(segment % 2 == 0);
            traffic(WRITE_FULL, 100, 0, 200);
            traffic(WRITE_RANDOM, 60, 30, 200);
            reset_side(segment % 2 == 1);
            traffic(WRITE_BURSTS, 100, 10, 300);
            drain();
        end

        // the runs must have filled and emptied the FIFO
        if (full_stalls == 0) fail("the FIFO never filled");
        if (empty_stalls == 0) fail("the FIFO never ran empty");
        $display("LANEFIFO words %0d, full stalls %0d, empty stalls %0d, %0.1f us", words_checked, full_stalls,
                 empty_stalls, $realtime / 1000.0);
        $display("LANEFIFO PASS");
        $finish;
    end

endmodule
