`timescale 1ns/100fs

module wl_destriper_tb;

    real period_ns = 0.8;
    reg clk = 1'b0;

    initial begin
        void'($value$plusargs("period_ns=%f", period_ns));
        forever begin
            #(period_ns / 2.0) clk = ~clk;
        end
    end

    localparam [31:0] IDLE = 32'h0707_0707;

    // design
    reg          rst_n = 1'b0;
    reg          flush = 1'b0;
    reg          link_up = 1'b0;
    reg          stripe_valid = 1'b0;
    reg  [127:0] stripe_data = 128'd0;
    reg          stripe_ts1 = 1'b0;
    reg          stripe_ts2 = 1'b0;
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
    wire         frame_error;

    wl_destriper dut (
        .clk(clk),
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

    task automatic fail(input string reason);
        $display("DESTRIPER FAIL %s at %0.3f ns", reason, $realtime);
        $fatal(1, "destriper check failed");
    endtask

    // frames of the far end
    localparam integer KIND_DATA = 0;
    localparam integer KIND_FC = 1;
    localparam integer KIND_ERROR = 2;

    typedef struct {
        int          kind;
        int          id;
        logic [31:0] dwords [$];
    } frame_t;

    function automatic logic [31:0] start_dword(input int kind, input int length);
        logic [7:0] middle;
        middle = {4'(kind), 4'(length >> 8)};
        return {8'hFB, middle, 8'(length), 8'hFB ^ middle ^ 8'(length) ^ 8'h5A};
    endfunction

    // a payload dword that is never a valid frame start or an idle
    function automatic logic [31:0] payload_dword();
        logic [31:0] word;
        word = $urandom();
        if (word[31:24] == 8'hFB || word == IDLE) word[31:24] = 8'h3C;
        return word;
    endfunction

    int next_id = 0;

    // data frame: start, PktLen dwords from LRH to ICRC, {VCRC, 16'h0}
    function automatic frame_t data_frame(input int length);
        frame_t frame;
        frame.kind = KIND_DATA;
        frame.id = next_id++;
        frame.dwords.push_back(start_dword(1, length));
        for (int d = 0; d < length - 1; d++) frame.dwords.push_back($urandom());
        frame.dwords.push_back({16'($urandom()), 16'h0000});
        return frame;
    endfunction

    function automatic frame_t fc_frame();
        frame_t frame;
        frame.kind = KIND_FC;
        frame.id = next_id++;
        frame.dwords.push_back(start_dword(2, 2));
        frame.dwords.push_back($urandom());
        frame.dwords.push_back({16'($urandom()), 16'h0000});
        return frame;
    endfunction

    // expected deliveries and errors, in stream order, and the frames that a flush cuts
    frame_t expected [$];
    int     cut_ids [$];

    // the link as the driver sets it: each stripe is packed before the edge that presents it
    bit     link_now = 1'b0;

    // start positions of the frames that are expected, data and flow control
    int     data_positions [4] = '{0, 0, 0, 0};
    int     fc_positions [4] = '{0, 0, 0, 0};

    // stripes under the framing rules: at most one frame start in a stripe, a frame may start in
    // the stripe in which the previous one ended, and a flow-control frame that starts at dword 0
    // leaves dword 3 idle. The far end's frames and idle gaps wait in a queue.
    typedef struct {
        bit     is_frame;
        int     idles;
        frame_t frame;
    } item_t;

    item_t  pending [$];
    frame_t current;
    int     current_index = 0;
    bit     in_current = 1'b0;
    bit     current_live = 1'b0;

    function automatic void queue_frame(input frame_t frame, input int gap);
        item_t item;
        if (gap > 0) begin
            item.is_frame = 1'b0;
            item.idles = gap;
            pending.push_back(item);
        end
        item.is_frame = 1'b1;
        item.idles = 0;
        item.frame = frame;
        pending.push_back(item);
    endfunction

    // one stripe from the queue; frames that start while the link is UP are expected
    function automatic void pack_stripe(output logic [31:0] dwords [4]);
        bit started = 1'b0;
        for (int j = 0; j < 4; j++) begin
            dwords[j] = IDLE;
            if (in_current) begin
                dwords[j] = current.dwords[current_index++];
                if (current_index == current.dwords.size()) in_current = 1'b0;
            end else if (pending.size() > 0 && !pending[0].is_frame) begin
                pending[0].idles--;
                if (pending[0].idles == 0) void'(pending.pop_front());
            end else if (pending.size() > 0 && !started) begin
                current = pending[0].frame;
                void'(pending.pop_front());
                current_index = 0;
                in_current = 1'b1;
                current_live = link_now;
                started = 1'b1;
                if (link_now) begin
                    expected.push_back(current);
                    if (current.kind == KIND_DATA) data_positions[j]++;
                    else fc_positions[j]++;
                end
                dwords[j] = current.dwords[current_index++];
            end
        end
    endfunction

    function automatic logic [127:0] interleave(input logic [31:0] dwords [4]);
        logic [127:0] data;
        // stream byte 4j+i goes to lane i as word byte j
        for (int lane = 0; lane < 4; lane++) begin
            for (int j = 0; j < 4; j++) begin
                data[127 - 32 * lane - 8 * j -: 8] = dwords[j][31 - 8 * lane -: 8];
            end
        end
        return data;
    endfunction

    function automatic logic [127:0] training_data(input int kind);
        logic [127:0] data;
        for (int lane = 0; lane < 4; lane++) data[127 - 32 * lane -: 32] = {8'hBC, 8'(kind), 8'(lane), 8'h4A};
        return data;
    endfunction

    // sequence steps, each one core cycle
    int gap_percent = 0;

    task automatic present(input bit valid, input logic [127:0] data, input bit ts1, input bit ts2);
        @(posedge clk);
        stripe_valid <= valid;
        stripe_data <= data;
        stripe_ts1 <= ts1;
        stripe_ts2 <= ts2;
        flush <= 1'b0;
    endtask

    task automatic gap_cycle;
        logic [127:0] junk;
        junk = {$urandom(), $urandom(), $urandom(), $urandom()};
        present(1'b0, junk, $urandom_range(1, 0), $urandom_range(1, 0));
    endtask

    task automatic stream_stripe;
        logic [31:0] dwords [4];
        while ($urandom_range(99, 0) < gap_percent) gap_cycle();
        pack_stripe(dwords);
        present(1'b1, interleave(dwords), 1'b0, 1'b0);
    endtask

    task automatic training_stripes(input int kind, input int count);
        repeat (count) begin
            while ($urandom_range(99, 0) < gap_percent) gap_cycle();
            present(1'b1, training_data(kind), kind == 1, kind == 2);
        end
    endtask

    // stripes until the queue is sent and the last frame has ended
    task automatic drain_stream;
        while (pending.size() > 0 || in_current) stream_stripe();
    endtask

    // one link-down flush cycle, as link control gives it; a frame cut by it is not delivered
    task automatic flush_link;
        @(posedge clk);
        stripe_valid <= 1'b0;
        flush <= 1'b1;
        link_up <= 1'b0;
        link_now = 1'b0;
        if (in_current && current_live) cut_ids.push_back(current.id);
        in_current = 1'b0;
        pending.delete();
    endtask

    task automatic link_comes_up;
        @(posedge clk);
        link_up <= 1'b1;
        link_now = 1'b1;
        flush <= 1'b0;
        stripe_valid <= 1'b0;
    endtask

    // the lengths of a data frame: random, and PktLen + 1 next to each multiple of 256
    int boundary_lengths [$] = '{7, 8, 9, 10, 11, 12, 13, 250, 252, 253, 254, 255, 256, 257, 258, 259,
                                 260, 261, 262, 263, 264, 508, 511, 512, 513, 514, 515, 516, 517,
                                 518, 519, 520, 764, 767, 768, 769, 770, 771, 772, 773, 774, 775,
                                 776, 1020, 1023, 1024, 1025, 1026, 1027, 1028, 1029, 1030, 1031,
                                 1032, 1050, 1054, 1055, 1056, 1057};

    function automatic int random_length();
        case ($urandom_range(3, 0))
            0: return $urandom_range(40, 7);
            1: return boundary_lengths[$urandom_range(boundary_lengths.size() - 1, 0)];
            default: return $urandom_range(1057, 7);
        endcase
    endfunction

    function automatic int random_gap();
        case ($urandom_range(4, 0))
            0, 1: return 0;
            2: return $urandom_range(3, 1);
            3: return $urandom_range(9, 4);
            default: return $urandom_range(24, 10);
        endcase
    endfunction

    // a stream of frames, a quarter of them flow control
    task automatic traffic(input int frames, input int fc_percent);
        for (int f = 0; f < frames; f++) begin
            if ($urandom_range(99, 0) < fc_percent) queue_frame(fc_frame(), random_gap());
            else queue_frame(data_frame(random_length()), random_gap());
            while (pending.size() > 2) stream_stripe();
        end
        drain_stream();
    endtask

    // every length in the boundary list, one after the other
    task automatic boundary_traffic;
        foreach (boundary_lengths[i]) begin
            queue_frame(data_frame(boundary_lengths[i]), $urandom_range(2, 0));
            if (i % 5 == 0) queue_frame(fc_frame(), $urandom_range(5, 0));
            while (pending.size() > 2) stream_stripe();
        end
        drain_stream();
    endtask

    // TS2 stripes between frames while UP are skipped
    task automatic traffic_with_ts2(input int frames);
        for (int f = 0; f < frames; f++) begin
            queue_frame($urandom_range(3, 0) == 0 ? fc_frame() : data_frame(random_length()), random_gap());
            drain_stream();
            training_stripes(2, $urandom_range(3, 1));
        end
    endtask

    // a bad frame start while UP, in a stripe of its own: one frame error, then the link drops
    task automatic bad_start(input int kind);
        logic [31:0] dwords [4];
        frame_t error;
        drain_stream();
        if (!link_now) fail("bad start sent while the link is down");
        error.kind = KIND_ERROR;
        error.id = next_id++;
        expected.push_back(error);
        if (kind == 5) begin
            present(1'b1, training_data(1), 1'b1, 1'b0);
        end else begin
            for (int j = 0; j < 4; j++) dwords[j] = IDLE;
            case (kind)
                0: dwords[0] = start_dword(1, 300) ^ 32'h0000_0001;   // check byte wrong
                1: dwords[1] = start_dword(1, 6);                    // data frame too short
                2: dwords[2] = start_dword(1, 1058);                 // data frame too long
                3: dwords[3] = start_dword(2, 3);                    // flow control of length 3
                default: dwords[0] = start_dword(3, 2);              // unknown type
            endcase
            present(1'b1, interleave(dwords), 1'b0, 1'b0);
        end
        present(1'b1, interleave('{IDLE, IDLE, IDLE, IDLE}), 1'b0, 1'b0);
        flush_link();
    endtask

    // after a flush: the far end's rest of the frame seen while down, then training
    task automatic retrain(input bit up_in_traffic);
        logic [31:0] dwords [4];
        repeat ($urandom_range(20, 2)) gap_cycle();
        repeat ($urandom_range(6, 0)) begin
            for (int j = 0; j < 4; j++) dwords[j] = payload_dword();
            present(1'b1, interleave(dwords), 1'b0, 1'b0);
        end
        training_stripes(1, $urandom_range(8, 1));
        training_stripes(2, $urandom_range(8, 1));
        if (up_in_traffic) begin
            // the far end is UP first: frames seen while down are delineated and not delivered
            for (int f = 0; f < 4; f++) queue_frame(data_frame(random_length()), random_gap());
            repeat ($urandom_range(400, 1)) begin
                if (pending.size() == 0 && !in_current) break;
                stream_stripe();
            end
            link_comes_up();
        end else begin
            link_comes_up();
            training_stripes(2, $urandom_range(4, 0));
        end
    endtask

    // scoreboard: the ports one cycle after the stripe
    bit flush_seen = 1'b0;
    bit data_open = 1'b0;
    bit body_done = 1'b0;
    frame_t open_frame;
    logic [31:0] body [$];
    int data_delivered = 0;
    int long_delivered = 0;
    int fc_at_start = 0;
    int fc_at_end = 0;
    int errors_seen = 0;
    int cuts_seen = 0;

    function automatic logic [31:0] port_dword(input logic [127:0] data, input int position);
        return data[127 - 32 * position -: 32];
    endfunction

    function automatic frame_t next_expected(input int kind, input string what);
        frame_t frame;
        if (expected.size() == 0) fail($sformatf("%s with nothing expected", what));
        frame = expected.pop_front();
        if (frame.kind != kind) fail($sformatf("%s where frame %0d of kind %0d is expected", what, frame.id, frame.kind));
        return frame;
    endfunction

    frame_t frame;
    int     length;

    always @(posedge clk) begin
        if (rst_n) begin
            // a flush drops the frame in delivery
            if (flush_seen) begin
                if (body_valid || start_valid || vcrc_valid || fc_start_valid || fc_end_valid || frame_error)
                    fail("output valid after a flush");
                if (cut_ids.size() > 0) begin
                    if (data_open && open_frame.id == cut_ids[0]) begin
                        data_open = 1'b0;
                    end else if (expected.size() > 0 && expected[0].id == cut_ids[0]) begin
                        void'(expected.pop_front());
                    end else begin
                        fail($sformatf("frame %0d cut by the flush is not in delivery", cut_ids[0]));
                    end
                    void'(cut_ids.pop_front());
                    cuts_seen++;
                end
                if (data_open) fail($sformatf("frame %0d open across a flush", open_frame.id));
            end

            // the end of the frame in delivery comes before a start in the same stripe
            if (body_valid) begin
                if (!data_open) fail("body word outside a data frame");
                if (body_done) fail($sformatf("body word after the end of the body of frame %0d", open_frame.id));
                for (int p = 0; p <= body_last; p++) body.push_back(port_dword(body_data, p));
                if (body.size() > open_frame.dwords.size() - 2)
                    fail($sformatf("frame %0d: %0d body dwords, PktLen %0d", open_frame.id, body.size(), open_frame.dwords.size() - 2));
                if (body_end != (body.size() == open_frame.dwords.size() - 2))
                    fail($sformatf("frame %0d: body_end %b after %0d of %0d body dwords", open_frame.id, body_end, body.size(), open_frame.dwords.size() - 2));
                body_done = body_end;
            end
            if (vcrc_valid) begin
                if (!data_open) fail("VCRC outside a data frame");
                if (!body_done) fail($sformatf("frame %0d: VCRC after %0d of %0d body dwords", open_frame.id, body.size(), open_frame.dwords.size() - 2));
                for (int d = 0; d < body.size(); d++) begin
                    if (body[d] !== open_frame.dwords[d + 1])
                        fail($sformatf("frame %0d: body dword %0d is %h, sent %h", open_frame.id, d, body[d], open_frame.dwords[d + 1]));
                end
                if (vcrc !== open_frame.dwords[$][31:16])
                    fail($sformatf("frame %0d: VCRC %h, sent %h", open_frame.id, vcrc, open_frame.dwords[$][31:16]));
                data_open = 1'b0;
                data_delivered++;
                if (open_frame.dwords.size() > 300) long_delivered++;
            end
            if (fc_end_valid) begin
                frame = next_expected(KIND_FC, "flow-control end");
                if (fc_end_word !== frame.dwords[1] || fc_end_check !== frame.dwords[2][31:16])
                    fail($sformatf("flow-control frame %0d: %h %h, sent %h %h", frame.id, fc_end_word, fc_end_check,
                                   frame.dwords[1], frame.dwords[2][31:16]));
                fc_at_end++;
            end

            if (start_valid) begin
                if (data_open) fail($sformatf("data start while frame %0d is open", open_frame.id));
                open_frame = next_expected(KIND_DATA, "data start");
                length = open_frame.dwords.size() - 1;
                if (port_dword(body_data, 3 - start_count) !== open_frame.dwords[0])
                    fail($sformatf("frame %0d: start dword %h at position %0d", open_frame.id, port_dword(body_data, 3 - start_count), 3 - start_count));
                if (frame_pktlen !== 11'(length - 1))
                    fail($sformatf("frame %0d: PktLen %0d, sent %0d", open_frame.id, frame_pktlen, length - 1));
                if (frame_credits !== 7'((length - 1 + 15) / 16))
                    fail($sformatf("frame %0d: %0d credits, PktLen %0d", open_frame.id, frame_credits, length - 1));
                body.delete();
                for (int p = 4 - start_count; p < 4; p++) body.push_back(port_dword(body_data, p));
                data_open = 1'b1;
                body_done = 1'b0;
            end
            if (fc_start_valid) begin
                frame = next_expected(KIND_FC, "flow-control start");
                if (fc_start_word !== frame.dwords[1] || fc_start_check !== frame.dwords[2][31:16])
                    fail($sformatf("flow-control frame %0d: %h %h, sent %h %h", frame.id, fc_start_word, fc_start_check,
                                   frame.dwords[1], frame.dwords[2][31:16]));
                fc_at_start++;
            end
            if (frame_error) begin
                frame = next_expected(KIND_ERROR, "frame error");
                errors_seen++;
            end
        end
        flush_seen = flush;
    end

    // a frame error not raised leaves its entry at the head; one more stripe must have shown it
    task automatic settle;
        repeat (4) present(1'b0, 128'd0, 1'b0, 1'b0);
        if (data_open) fail($sformatf("frame %0d not finished", open_frame.id));
        if (expected.size() != 0) fail($sformatf("frame %0d (kind %0d) sent and never delivered", expected[0].id, expected[0].kind));
    endtask

    initial begin
        repeat (5) @(posedge clk);
        rst_n <= 1'b1;
        repeat (3) @(posedge clk);

        // training, then the link comes up between frames
        training_stripes(1, 4);
        training_stripes(2, 8);
        if (link_up) fail("link up before training");
        link_comes_up();
        training_stripes(2, 3);

        gap_percent = 0;
        boundary_traffic();
        settle();
        gap_percent = 25;
        boundary_traffic();
        settle();

        for (int segment = 0; segment < 6; segment++) begin
            gap_percent = (segment % 3 == 0) ? 0 : (segment % 3 == 1) ? 15 : 45;
            traffic(60, 25);
            traffic_with_ts2(6);
            settle();

            // a flush in the middle of a frame, then the link comes up in traffic or in training
            queue_frame(data_frame($urandom_range(1057, 300)), 0);
            repeat ($urandom_range(200, 3)) if (in_current || pending.size() > 0) stream_stripe();
            flush_link();
            retrain(segment % 2 == 0);
            traffic(20, 25);
            settle();

            // a bad frame start while UP
            bad_start(segment);
            retrain(segment % 2 == 1);
            traffic(10, 25);
            settle();
        end

        if (errors_seen != 6) fail($sformatf("%0d frame errors, 6 bad starts sent", errors_seen));
        if (cuts_seen == 0) fail("no flush cut a frame in delivery");
        if (long_delivered == 0) fail("no frame longer than 300 dwords");
        if (fc_at_start == 0 || fc_at_end == 0) fail("flow-control frames not delivered at both ends");
        for (int j = 0; j < 4; j++) begin
            if (data_positions[j] == 0) fail($sformatf("no data frame started at dword %0d", j));
            if (fc_positions[j] == 0) fail($sformatf("no flow-control frame started at dword %0d", j));
        end
        $display("DESTRIPER data frames %0d (%0d longer than 300 dwords), flow-control frames %0d at the start and %0d at the end, frame errors %0d, frames cut by a flush %0d, %0.1f us",
                 data_delivered, long_delivered, fc_at_start, fc_at_end, errors_seen, cuts_seen, $realtime / 1000.0);
        $display("DESTRIPER PASS");
        $finish;
    end

    // watchdog
    initial begin
        #(4.0e6);
        fail("watchdog");
    end

endmodule
