`timescale 1ns/100fs

module wl_lane_aligner_tb;

    localparam real PERIOD_NS = 1.2412;
    localparam [31:0] AM = 32'hC3A5_5A3C;
    localparam [31:0] IDLE = 32'h0707_0707;

    reg clk = 1'b0;
    always #(PERIOD_NS / 2.0) clk = ~clk;

    reg  [3:0]  rst_n = 4'b0000;
    reg  [31:0] rx_data [0:3];
    reg  [3:0]  rx_valid = 4'b0000;
    reg  [3:0]  fifo_full = 4'b0000;
    wire [3:0]  write_enable;
    wire [32:0] write_data [0:3];
    wire [3:0]  locked;

    genvar g;
    generate
        for (g = 0; g < 4; g = g + 1) begin : g_lane
            wl_lane_aligner #(
                .LANE(g)
            ) dut (
                .clk(clk),
                .rst_n(rst_n[g]),
                .rx_data(rx_data[g]),
                .rx_valid(rx_valid[g]),
                .fifo_full(fifo_full[g]),
                .write_enable(write_enable[g]),
                .write_data(write_data[g]),
                .locked(locked[g])
            );
        end
    endgenerate

    task automatic fail(input string reason);
        $display("LANEALIGN FAIL %s at %0.3f ns", reason, $realtime);
        $fatal(1, "lane aligner check failed");
    endtask

    function automatic [31:0] training_word(input integer lane, input bit ts2);
        training_word = {8'hBC, ts2 ? 8'h02 : 8'h01, lane[7:0], 8'h4A};
    endfunction

    // ------------------------------------------------------------------------------------------
    // stimulus queues, one item per cycle: {valid, word}
    reg [32:0] lane_q0 [$];
    reg [32:0] lane_q1 [$];
    reg [32:0] lane_q2 [$];
    reg [32:0] lane_q3 [$];

    task automatic push(input integer lane, input bit valid, input [31:0] word);
        case (lane)
            0: lane_q0.push_back({valid, word});
            1: lane_q1.push_back({valid, word});
            2: lane_q2.push_back({valid, word});
            default: lane_q3.push_back({valid, word});
        endcase
    endtask

    function automatic integer queued(input integer lane);
        case (lane)
            0: queued = lane_q0.size();
            1: queued = lane_q1.size();
            2: queued = lane_q2.size();
            default: queued = lane_q3.size();
        endcase
    endfunction

    function automatic [32:0] pop(input integer lane);
        case (lane)
            0: pop = lane_q0.pop_front();
            1: pop = lane_q1.pop_front();
            2: pop = lane_q2.pop_front();
            default: pop = lane_q3.pop_front();
        endcase
    endfunction

    // a word without meaning for a cycle without valid: a marker, an own training word or noise
    function automatic [31:0] garbage(input integer lane);
        case ($urandom_range(3, 0))
            0: garbage = AM;
            1: garbage = training_word(lane, 1'b0);
            2: garbage = training_word(lane, 1'b1);
            default: garbage = $urandom;
        endcase
    endfunction

    task automatic push_gap(input integer lane, input integer cycles);
        repeat (cycles) push(lane, 1'b0, garbage(lane));
    endtask

    // ------------------------------------------------------------------------------------------
    // far-end transmitter of one lane: stripe position (the marker is stripe 1023 of 1024) and
    // gearbox slot (slot 32 of 0 to 32 carries no word)
    localparam integer KIND_TS1 = 0;
    localparam integer KIND_TS2 = 1;
    localparam integer KIND_DATA = 2;
    localparam integer KIND_IDLE = 3;
    localparam integer KIND_OTHER_LANE = 4;

    integer fe_pos [0:3];
    integer fe_slot [0:3];

    function automatic [31:0] data_word(input integer lane);
        reg [31:0] word;
        word = $urandom;
        while (word == AM || word[31:16] == 16'hBC01 || word[31:16] == 16'hBC02) word = $urandom;
        data_word = word;
    endfunction

    // words: far-end words to send; extra_percent: chance of an elastic gap of 1 to extra_max
    // cycles before a word
    task automatic far_end(input integer lane, input integer words, input integer kind,
                           input integer extra_percent, input integer extra_max);
        reg [31:0] word;
        for (int i = 0; i < words; i++) begin
            if (fe_slot[lane] == 32) begin
                push_gap(lane, 1);
                fe_slot[lane] = 0;
            end
            if (extra_percent > 0 && $urandom_range(99, 0) < extra_percent) begin
                push_gap(lane, $urandom_range(extra_max, 1));
            end
            if (fe_pos[lane] == 1023) begin
                word = AM;
            end else begin
                case (kind)
                    KIND_TS1: word = training_word(lane, 1'b0);
                    KIND_TS2: word = training_word(lane, 1'b1);
                    KIND_IDLE: word = IDLE;
                    KIND_OTHER_LANE: word = training_word((lane + 1) % 4, $urandom_range(1, 0));
                    default: word = data_word(lane);
                endcase
            end
            push(lane, 1'b1, word);
            fe_pos[lane] = (fe_pos[lane] + 1) % 1024;
            fe_slot[lane] = fe_slot[lane] + 1;
        end
    endtask

    // ------------------------------------------------------------------------------------------
    // model of one lane from the specification
    localparam integer M_HUNT = 0;
    localparam integer M_WAIT = 1;
    localparam integer M_RUN = 2;

    integer m_state [0:3];
    integer m_run [0:3];          // own training words in a row while hunting
    bit     m_gap_in_run [0:3];   // a cycle without valid fell inside that run
    integer m_since [0:3];        // words since the marker, modulo 1024
    integer m_quiet [0:3];        // consecutive cycles without valid, up to 64
    bit     m_write [0:3];        // write_enable expected in this cycle
    bit     m_locked [0:3];
    reg [32:0] m_data [0:3];

    // the word that the lane's input register holds, and the word driven for the next edge
    bit        held_valid [0:3];
    reg [31:0] held_word [0:3];
    bit        next_valid [0:3];
    reg [31:0] next_word [0:3];

    integer reset_cycles [0:3];
    bit     full_request [0:3];

    // coverage of the runs
    integer locks [0:3];
    integer gap_locks [0:3];      // locks whose last 8 training words had a cycle without valid
    integer lock_losses [0:3];
    integer words_written [0:3];

    task automatic model_reset(input integer lane);
        m_state[lane] = M_HUNT;
        m_run[lane] = 0;
        m_gap_in_run[lane] = 1'b0;
        m_quiet[lane] = 0;
        m_write[lane] = 1'b0;
        m_locked[lane] = 1'b0;
        held_valid[lane] = 1'b0;
    endtask

    // one rx_clk edge: the lane acts on the held word
    task automatic model_step(input integer lane, input bit full_now);
        bit        valid;
        reg [31:0] word;
        bit        own_training;
        bit        marker;
        bit        loss;
        bit        overflow;
        bit        missing;
        bit        lost;
        valid = held_valid[lane];
        word = held_word[lane];
        own_training = valid && (word == training_word(lane, 1'b0) || word == training_word(lane, 1'b1));
        marker = valid && (word == AM);

        loss = !valid && (m_quiet[lane] >= 63);
        overflow = m_write[lane] && full_now;
        missing = (m_state[lane] == M_RUN) && valid && (m_since[lane] == 0) && !marker;
        lost = loss || overflow || missing;

        m_locked[lane] = (m_state[lane] == M_RUN) && !lost;
        m_write[lane] = !lost && valid && ((m_state[lane] == M_RUN) || (m_state[lane] == M_WAIT && marker));
        m_data[lane] = {(m_state[lane] == M_WAIT) || (m_since[lane] == 0), word};
        m_quiet[lane] = valid ? 0 : (m_quiet[lane] < 63 ? m_quiet[lane] + 1 : 63);

        if (lost) begin
            if (m_state[lane] == M_RUN) lock_losses[lane]++;
            m_state[lane] = M_HUNT;
            m_run[lane] = 0;
            m_gap_in_run[lane] = 1'b0;
        end else begin
            case (m_state[lane])
                M_HUNT: begin
                    if (own_training) begin
                        m_run[lane]++;
                        if (m_run[lane] == 8) begin
                            m_state[lane] = M_WAIT;
                            if (m_gap_in_run[lane]) gap_locks[lane]++;
                            m_run[lane] = 0;
                            m_gap_in_run[lane] = 1'b0;
                        end
                    end else if (valid) begin
                        m_run[lane] = 0;
                        m_gap_in_run[lane] = 1'b0;
                    end else if (m_run[lane] > 0) begin
                        // no word in this cycle: the run goes on
                        m_gap_in_run[lane] = 1'b1;
                    end
                end
                M_WAIT: begin
                    if (marker) begin
                        m_state[lane] = M_RUN;
                        m_since[lane] = 1;
                        locks[lane]++;
                    end
                end
                default: begin
                    if (valid) m_since[lane] = (m_since[lane] + 1) % 1024;
                end
            endcase
        end
    endtask

    // ------------------------------------------------------------------------------------------
    // driver and checker, at the falling edge: the outputs of the rising edge just passed are
    // checked, the word sampled there becomes the held word, and the next word is driven
    reg [32:0] item;

    always @(negedge clk) begin
        for (int lane = 0; lane < 4; lane++) begin
            if (!rst_n[lane]) begin
                model_reset(lane);
                if (write_enable[lane] !== 1'b0 || locked[lane] !== 1'b0)
                    fail($sformatf("lane %0d: write_enable or locked not low in reset", lane));
            end else begin
                model_step(lane, fifo_full[lane]);
                if (write_enable[lane] !== m_write[lane])
                    fail($sformatf("lane %0d: write_enable %b, expected %b (model state %0d)", lane,
                                   write_enable[lane], m_write[lane], m_state[lane]));
                if (m_write[lane] && write_data[lane] !== m_data[lane])
                    fail($sformatf("lane %0d: wrote %h, expected %h", lane, write_data[lane], m_data[lane]));
                if (locked[lane] !== m_locked[lane])
                    fail($sformatf("lane %0d: locked %b, expected %b", lane, locked[lane], m_locked[lane]));
                if (m_write[lane]) words_written[lane]++;
                held_valid[lane] = next_valid[lane];
                held_word[lane] = next_word[lane];
            end

            // reset requests take effect here, between edges
            if (reset_cycles[lane] > 0) begin
                rst_n[lane] = 1'b0;
                reset_cycles[lane]--;
                model_reset(lane);
            end else begin
                rst_n[lane] = 1'b1;
            end

            if (queued(lane) > 0) begin
                item = pop(lane);
            end else begin
                item = {1'b0, garbage(lane)};
            end
            next_valid[lane] = item[32];
            next_word[lane] = item[31:0];
            rx_valid[lane] <= item[32];
            rx_data[lane] <= item[31:0];
            fifo_full[lane] <= full_request[lane];
        end
    end

    // ------------------------------------------------------------------------------------------
    // scenario steps, one lane each
    task automatic lane_reset(input integer lane);
        reset_cycles[lane] = 3;
        wait (reset_cycles[lane] == 0);
        @(negedge clk);
        @(negedge clk);
    endtask

    task automatic drain(input integer lane, input integer extra);
        wait (queued(lane) == 0);
        repeat (extra) @(negedge clk);
    endtask

    task automatic expect_locked(input integer lane, input bit want, input string what);
        if (locked[lane] !== want)
            fail($sformatf("lane %0d %s after %s", lane, want ? "not locked" : "locked", what));
    endtask

    // start a hunt so that the lane sees its first word at stripe position pos and gearbox slot
    task automatic hunt_from(input integer lane, input integer pos, input integer slot);
        lane_reset(lane);
        fe_pos[lane] = pos;
        fe_slot[lane] = slot;
    endtask

    // the gearbox gap inside the last 8 training words before a marker: words training words, the
    // gap after the first gap_after of them. Neither side of the gap alone holds 8.
    task automatic gearbox_before_marker(input integer lane, input integer words, input integer gap_after,
                                         input integer kind);
        hunt_from(lane, 1023 - words, 32 - gap_after);
        far_end(lane, words + 1 + 40, kind, 0, 0);
        drain(lane, 4);
        expect_locked(lane, 1'b1, $sformatf("%0d training words with the gearbox gap after word %0d, then a marker",
                                            words, gap_after));
    endtask

    task automatic lane_scenarios(input integer lane);
        string what;

        // 1. the gearbox gap among the last training words before a marker, at every place
        for (int gap_after = 1; gap_after <= 7; gap_after++) begin
            gearbox_before_marker(lane, 8 + (gap_after + lane) % 2, gap_after, (gap_after + lane) % 2);
        end

        // 2. a slow lane: a word every second to fourth cycle through training, exactly 8 training
        //    words before the marker, then data with the gearbox gap and elastic gaps over two markers
        hunt_from(lane, 1023 - 8, 0);
        for (int i = 0; i < 8; i++) begin
            far_end(lane, 1, KIND_TS2, 0, 0);
            push_gap(lane, $urandom_range(3, 1));
        end
        far_end(lane, 1, KIND_TS2, 0, 0);
        drain(lane, 4);
        expect_locked(lane, 1'b1, "8 training words each followed by 1 to 3 cycles without valid, then a marker");
        far_end(lane, 2100, KIND_DATA, 10, 3);
        drain(lane, 4);
        expect_locked(lane, 1'b1, "2100 data words with the gearbox gap and elastic gaps, over two markers");

        // 3. long gaps: 63 cycles without valid keep the run, 64 are lane loss and restart it
        hunt_from(lane, 1023 - 8, 0);
        far_end(lane, 4, KIND_TS1, 0, 0);
        push_gap(lane, 63);
        far_end(lane, 5, KIND_TS1, 0, 0);
        drain(lane, 4);
        expect_locked(lane, 1'b1, "4 training words, 63 cycles without valid, 4 training words and a marker");
        hunt_from(lane, 1023 - 8, 0);
        far_end(lane, 4, KIND_TS1, 0, 0);
        push_gap(lane, 64);
        far_end(lane, 5, KIND_TS1, 0, 0);
        drain(lane, 4);
        expect_locked(lane, 1'b0, "4 training words, 64 cycles without valid (lane loss), 4 training words and a marker");

        // 4. runs that must not lock: 7 training words with gaps, a valid idle word inside the run,
        //    training words of another lane. The full training after each locks at the next marker.
        hunt_from(lane, 1023 - 7, 29);
        far_end(lane, 8, KIND_TS2, 30, 2);
        drain(lane, 4);
        expect_locked(lane, 1'b0, "7 training words with gaps, then a marker");
        far_end(lane, 1024, KIND_TS2, 5, 2);
        drain(lane, 4);
        expect_locked(lane, 1'b1, "a full training sequence with gaps and its marker");

        hunt_from(lane, 1023 - 13, 0);
        far_end(lane, 5, KIND_TS1, 20, 2);
        push(lane, 1'b1, IDLE);
        fe_pos[lane] = fe_pos[lane] + 1;
        far_end(lane, 8, KIND_TS1, 20, 2);
        drain(lane, 4);
        expect_locked(lane, 1'b0, "5 training words, an idle word, 7 training words and a marker");

        hunt_from(lane, 1023 - 40, 11);
        far_end(lane, 41, KIND_OTHER_LANE, 10, 2);
        drain(lane, 4);
        expect_locked(lane, 1'b0, "40 training words of another lane and a marker");

        // 5. loss of lock: a missing marker, lane loss, 63 quiet cycles that are no loss, overflow
        hunt_from(lane, 1023 - 20, 5);
        far_end(lane, 21 + 200, KIND_TS2, 10, 2);
        drain(lane, 4);
        expect_locked(lane, 1'b1, "20 training words and a marker");
        fe_pos[lane] = 100;   // the far end's marker comes 100 words late
        far_end(lane, 1000, KIND_DATA, 10, 2);
        drain(lane, 4);
        expect_locked(lane, 1'b0, "a missing marker");

        hunt_from(lane, 1023 - 10, 20);
        far_end(lane, 11 + 50, KIND_TS1, 10, 2);
        push_gap(lane, 63);
        far_end(lane, 50, KIND_DATA, 0, 0);
        drain(lane, 4);
        expect_locked(lane, 1'b1, "63 cycles without valid while locked");
        push_gap(lane, 64);
        far_end(lane, 50, KIND_DATA, 0, 0);
        drain(lane, 4);
        expect_locked(lane, 1'b0, "64 cycles without valid while locked (lane loss)");

        hunt_from(lane, 1023 - 10, 3);
        far_end(lane, 11 + 30, KIND_TS1, 0, 0);
        drain(lane, 4);
        expect_locked(lane, 1'b1, "10 training words and a marker");
        full_request[lane] = 1'b1;
        far_end(lane, 30, KIND_DATA, 0, 0);
        drain(lane, 4);
        full_request[lane] = 1'b0;
        expect_locked(lane, 1'b0, "a write into a full deskew FIFO");

        // 6. random traffic: training, data, idles and gaps of any length below lane loss
        for (int round = 0; round < 6; round++) begin
            hunt_from(lane, $urandom_range(1023, 0), $urandom_range(32, 0));
            far_end(lane, $urandom_range(1100, 20), $urandom_range(1, 0), 15, 8);
            far_end(lane, $urandom_range(1500, 10), $urandom_range(KIND_IDLE, KIND_DATA), 15, 8);
            if ($urandom_range(3, 0) == 0) push_gap(lane, $urandom_range(70, 30));
            far_end(lane, $urandom_range(300, 10), $urandom_range(KIND_OTHER_LANE, KIND_TS1), 15, 8);
            drain(lane, 4);
        end
    endtask

    initial begin
        for (int lane = 0; lane < 4; lane++) begin
            rx_data[lane] = 32'd0;
            fe_pos[lane] = 0;
            fe_slot[lane] = 0;
            reset_cycles[lane] = 0;
            full_request[lane] = 1'b0;
            locks[lane] = 0;
            gap_locks[lane] = 0;
            lock_losses[lane] = 0;
            words_written[lane] = 0;
            next_valid[lane] = 1'b0;
            next_word[lane] = 32'd0;
            model_reset(lane);
        end
        repeat (4) @(negedge clk);

        fork
            lane_scenarios(0);
            lane_scenarios(1);
            lane_scenarios(2);
            lane_scenarios(3);
        join

        // the run must have locked through gaps, and lost lock, on every lane
        for (int lane = 0; lane < 4; lane++) begin
            $display("LANEALIGN lane %0d: %0d locks, %0d of them with a gap inside the training run, %0d losses, %0d words written",
                     lane, locks[lane], gap_locks[lane], lock_losses[lane], words_written[lane]);
            if (gap_locks[lane] < 8) fail($sformatf("lane %0d locked only %0d times through a gap", lane, gap_locks[lane]));
            if (lock_losses[lane] < 3) fail($sformatf("lane %0d lost lock only %0d times", lane, lock_losses[lane]));
        end
        $display("LANEALIGN %0.1f us", $realtime / 1000.0);
        $display("LANEALIGN PASS");
        $finish;
    end

endmodule
