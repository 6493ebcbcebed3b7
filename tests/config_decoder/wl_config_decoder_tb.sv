`timescale 1ns/100fs

module wl_config_decoder_tb;

    // core clock
    real period_ns = 0.941;
    reg  clk = 1'b0;

    initial begin
        void'($value$plusargs("period_ns=%f", period_ns));
        forever begin
            #(period_ns / 2.0) clk = ~clk;
        end
    end

    // design
    reg          rst_n = 1'b0;
    reg          command_valid = 1'b0;
    wire         command_ready;
    reg  [44:0]  command_data = 45'd0;
    wire         resp_valid;
    wire [127:0] resp_data;

    reg          high_parity_error = 1'b0;
    reg  [4:0]   high_parity_row = 5'd0;
    reg  [1:0]   high_parity_entries = 2'd0;
    reg  [7:0]   high_parity_keep = 8'd0;
    reg          low_parity_error = 1'b0;
    reg  [4:0]   low_parity_row = 5'd0;
    reg  [1:0]   low_parity_entries = 2'd0;
    reg  [7:0]   low_parity_keep = 8'd0;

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

    wl_config_decoder dut (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(1'b0),
        .link_up(1'b0),
        .rx_idle(1'b1),
        .aligned(1'b0),
        .command_valid(command_valid),
        .command_ready(command_ready),
        .command_data(command_data),
        .resp_valid(resp_valid),
        .resp_ready(1'b1),
        .resp_data(resp_data),
        .vcrc_error(1'b0),
        .lpcrc_error(1'b0),
        .frame_error(1'b0),
        .vl15_drop(1'b0),
        .overflow_drop(1'b0),
        .xbar_gap_error(1'b0),
        .link_down(1'b0),
        .high_parity_error(high_parity_error),
        .high_parity_row(high_parity_row),
        .high_parity_entries(high_parity_entries),
        .high_parity_keep(high_parity_keep),
        .low_parity_error(low_parity_error),
        .low_parity_row(low_parity_row),
        .low_parity_entries(low_parity_entries),
        .low_parity_keep(low_parity_keep),
        .link_disable(),
        .mtu_code(),
        .high_limit(),
        .fc_threshold(),
        .err_threshold(),
        .partition_base(),
        .partition_size(),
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

    string step = "reset";

    task automatic fail(input string reason);
        $display("CFGDEC FAIL %s: %s at %0.3f ns (period %0.3f ns)", step, reason, $realtime, period_ns);
        $fatal(1, "configuration decoder check failed");
    endtask

    // reference model, table 0 high and table 1 low
    reg [255:0] model_bitmap [2];
    reg         model_valid [2];
    reg [4:0]   model_end_row [2];
    reg [63:0]  model_known_bad [2];
    reg         model_seen;
    reg         model_table;
    reg [4:0]   model_row;
    reg         model_entry;
    integer     model_count;

    // rows sent and not yet written, {table, row, data}
    reg [37:0]  rows_sent [$];
    integer     rows_written = 0;
    integer     bits_cleared = 0;
    integer     ignored_reports = 0;

    function automatic [7:0] row_vls(input [31:0] data);
        for (int vl = 0; vl < 8; vl++) begin
            row_vls[vl] = (data[11:8] == vl && data[7:0] != 8'd0) ||
                          (data[25:22] == vl && data[21:14] != 8'd0 && !data[12]);
        end
    endfunction

    function automatic [27:0] stored_row(input [31:0] data);
        stored_row = {^{data[29], data[26:14]}, data[26:14], ^{data[28], data[12:0]}, data[12:0]};
    endfunction

    task automatic model_reset;
        for (int t = 0; t < 2; t++) begin
            model_bitmap[t] = 256'd0;
            model_valid[t] = 1'b0;
            model_end_row[t] = 5'd0;
            model_known_bad[t] = 64'd0;
        end
        model_seen = 1'b0;
        model_table = 1'b0;
        model_row = 5'd0;
        model_entry = 1'b0;
        model_count = 0;
    endtask

    // Inputs change 0.1 ns after a rising edge, so the falling edge sees what the next rising edge
    // takes. The model first compares the state of the last edge, then steps to that of the next.
    reg         write_seen [2];
    reg [31:0]  write_value;
    reg [4:0]   write_row;
    reg         report [2];
    reg [4:0]   report_row [2];
    reg [1:0]   report_entries [2];
    reg [7:0]   report_keep [2];
    reg [1:0]   new_bad [2];
    reg [255:0] held_bitmap;

    always @(negedge clk or negedge rst_n) begin
        if (!rst_n) begin
            model_reset();
            rows_sent.delete();
        end else begin
            if (high_bitmap !== model_bitmap[0]) begin
                fail($sformatf("high bitmap %h, expected %h", high_bitmap, model_bitmap[0]));
            end
            if (low_bitmap !== model_bitmap[1]) begin
                fail($sformatf("low bitmap %h, expected %h", low_bitmap, model_bitmap[1]));
            end
            if (high_valid !== model_valid[0] || low_valid !== model_valid[1]) begin
                fail($sformatf("valid flags %b%b, expected %b%b", high_valid, low_valid, model_valid[0], model_valid[1]));
            end
            if (high_end_row !== model_end_row[0] || low_end_row !== model_end_row[1]) begin
                fail($sformatf("end rows %0d and %0d, expected %0d and %0d", high_end_row, low_end_row,
                               model_end_row[0], model_end_row[1]));
            end

            // row write of this cycle
            write_seen[0] = high_write;
            write_seen[1] = low_write;
            if (high_write === 1'bx || low_write === 1'bx) fail("table write strobe unknown");
            if (high_write && low_write) fail("both tables written at once");
            if (high_write || low_write) begin
                if (rows_sent.size() == 0) fail("table write with no row command");
                if (rows_sent[0][37] !== low_write) fail("row written into the wrong table");
                write_row = rows_sent[0][36:32];
                write_value = rows_sent[0][31:0];
                void'(rows_sent.pop_front());
                if (table_write_row !== write_row) fail($sformatf("row %0d written, expected %0d", table_write_row, write_row));
                if (table_write_data !== stored_row(write_value)) begin
                    fail($sformatf("row data %h written, expected %h", table_write_data, stored_row(write_value)));
                end
                rows_written = rows_written + 1;
            end

            // walker reports
            report[0] = high_parity_error;
            report_row[0] = high_parity_row;
            report_entries[0] = high_parity_entries;
            report_keep[0] = high_parity_keep;
            report[1] = low_parity_error;
            report_row[1] = low_parity_row;
            report_entries[1] = low_parity_entries;
            report_keep[1] = low_parity_keep;

            for (int t = 0; t < 2; t++) begin
                if (write_seen[t] && report[t] && report_row[t] == write_row) begin
                    report[t] = 1'b0;
                    ignored_reports = ignored_reports + 1;
                end
                new_bad[t] = report[t] ? report_entries[t] & ~model_known_bad[t][2 * report_row[t] +: 2] : 2'd0;
            end

            model_count = model_count + new_bad[0][0] + new_bad[0][1] + new_bad[1][0] + new_bad[1][1];
            if (!model_seen && new_bad[0] != 2'd0) begin
                model_seen = 1'b1;
                model_table = 1'b0;
                model_row = report_row[0];
                model_entry = ~new_bad[0][0];
            end else if (!model_seen && new_bad[1] != 2'd0) begin
                model_seen = 1'b1;
                model_table = 1'b1;
                model_row = report_row[1];
                model_entry = ~new_bad[1][0];
            end

            for (int t = 0; t < 2; t++) begin
                held_bitmap = model_bitmap[t];
                if (write_seen[t]) begin
                    for (int vl = 0; vl < 8; vl++) begin
                        model_bitmap[t][32 * vl + write_row] = row_vls(write_value)[vl];
                    end
                    model_known_bad[t][2 * write_row +: 2] = 2'd0;
                    if (write_value[12] || write_value[26]) begin
                        model_valid[t] = 1'b1;
                        model_end_row[t] = write_row;
                    end
                end
                if (report[t]) begin
                    for (int vl = 0; vl < 8; vl++) begin
                        model_bitmap[t][32 * vl + report_row[t]] = model_bitmap[t][32 * vl + report_row[t]] & report_keep[t][vl];
                    end
                    model_known_bad[t][2 * report_row[t] +: 2] = model_known_bad[t][2 * report_row[t] +: 2] | report_entries[t];
                    bits_cleared = bits_cleared + $countones(held_bitmap & ~model_bitmap[t]);
                end
            end
        end
    end

    // command port
    task automatic cycle;
        @(posedge clk);
        #0.1;
    endtask

    task automatic send(input [3:0] command, input [11:0] address, input [31:0] data);
        while (!command_ready) cycle();
        command_valid = 1'b1;
        command_data = {command, address, data[29:28], data[26:0]};
        cycle();
        command_valid = 1'b0;
    endtask

    task automatic write_row_command(input bit low, input [4:0] row, input [31:0] data);
        rows_sent.push_back({low, row, data});
        send(low ? 4'd3 : 4'd2, {7'd0, row}, data);
    endtask

    task automatic read_register(input [11:0] address, output [31:0] value);
        send(4'd4, address, 32'd0);
        while (!resp_valid) cycle();
        if (resp_data[127:112] !== 16'hC5E0 || resp_data[111:96] !== {4'h0, address}) begin
            fail($sformatf("response %h to a read of %h", resp_data, address));
        end
        value = resp_data[31:0];
        cycle();
    endtask

    task automatic check_status;
        reg [31:0] status;
        reg [31:0] expected;
        reg [31:0] count;
        read_register(12'h110, status);
        expected = {19'd0, model_entry, model_row, model_table, model_seen, 1'b0, model_valid[1], model_valid[0], 1'b1, 1'b0};
        if (status !== expected) fail($sformatf("STATUS %h, expected %h", status, expected));
        read_register(12'h108, count);
        if (count !== model_count) fail($sformatf("TABLE_PARITY_ERRORS %0d, expected %0d", count, model_count));
    endtask

    // walker reports, cleared
    task automatic quiet;
        high_parity_error = 1'b0;
        low_parity_error = 1'b0;
    endtask

    // Between reports the walker's row, entries and keep hold the last prefetched row, which a row
    // write may have changed since, so the decoder must ignore them while the error is low.
    task automatic stale(input bit low, input [4:0] row, input [7:0] keep);
        if (low) begin
            low_parity_error = 1'b0;
            low_parity_row = row;
            low_parity_entries = 2'b11;
            low_parity_keep = keep;
        end else begin
            high_parity_error = 1'b0;
            high_parity_row = row;
            high_parity_entries = 2'b11;
            high_parity_keep = keep;
        end
    endtask

    task automatic bad_entries(input bit low, input [4:0] row, input [1:0] entries, input [7:0] keep);
        if (low) begin
            low_parity_error = 1'b1;
            low_parity_row = row;
            low_parity_entries = entries;
            low_parity_keep = keep;
        end else begin
            high_parity_error = 1'b1;
            high_parity_row = row;
            high_parity_entries = entries;
            high_parity_keep = keep;
        end
    endtask

    // every row names two VLs, so that four passes name every VL in every row
    function automatic [31:0] pass_row(input integer pass, input integer row);
        reg [2:0] first_vl;
        first_vl = row + 2 * pass;
        pass_row = {5'd0, row == 31, 1'b0, first_vl + 3'd1, 8'd1 + row[7:0], 3'd0, first_vl, 8'd40 - row[7:0]};
    endfunction

    task automatic write_tables(input integer pass);
        for (int row = 0; row < 32; row++) begin
            write_row_command(1'b1, row, pass_row(pass, row));
            write_row_command(1'b0, row, pass_row(pass, row));
        end
        while (rows_sent.size() != 0) cycle();
    endtask

    // random traffic of row writes and reports
    reg random_reports = 1'b0;

    function automatic [7:0] random_keep;
        random_keep = $urandom_range(255, 0);
    endfunction

    always @(posedge clk) begin
        #0.1;
        if (random_reports) begin
            for (int t = 0; t < 2; t++) begin
                reg [4:0] row;
                row = $urandom_range(31, 0);
                if ((t == 0 ? high_write : low_write) && $urandom_range(2, 0) == 0) row = table_write_row;
                if ($urandom_range(99, 0) < 30) bad_entries(t, row, $urandom_range(3, 1), random_keep());
                else stale(t, row, random_keep());
            end
        end
    end

    function automatic [31:0] random_row;
        reg [31:0] data;
        data = $urandom;
        data[12] = $urandom_range(9, 0) == 0;
        data[26] = $urandom_range(5, 0) == 0;
        if ($urandom_range(4, 0) == 0) data[7:0] = 8'd0;
        if ($urandom_range(4, 0) == 0) data[21:14] = 8'd0;
        random_row = data;
    endfunction

    // sequence
    initial begin
        reg [31:0] first_row;
        integer    random_count;
        integer    pass;
        integer    row;

        repeat (5) cycle();
        rst_n = 1'b1;
        repeat (3) cycle();

        // first bad entry in the low table, entry 1 of row 13
        step = "first bad entry";
        write_tables(0);
        first_row = pass_row(0, 13);
        bad_entries(1'b1, 5'd13, 2'b10, 8'd1 << first_row[10:8]);
        cycle();
        quiet();
        cycle();
        check_status();
        if (!model_table || model_row != 5'd13 || !model_entry) fail("the first bad entry was not recorded for the low table");

        // every row and VL of both tables, each row bad in turn
        for (pass = 0; pass < 4; pass++) begin
            step = $sformatf("pass %0d", pass);
            if (pass != 0) write_tables(pass);
            for (row = 0; row < 32; row++) begin
                for (int low = 1; low >= 0; low--) begin
                    stale(low, row, 8'h00);
                    cycle();
                    bad_entries(low, row, 2'b11, 8'h00);
                    cycle();
                    stale(low, (row + 1) % 32, 8'h00);
                    cycle();
                end
            end
            quiet();
            cycle();
            if (high_bitmap !== 256'd0 || low_bitmap !== 256'd0) fail($sformatf("bitmaps left set after pass %0d", pass));
            check_status();
        end

        // a report for the row written in the same cycle belongs to the old contents
        step = "report during a write";
        write_tables(1);
        fork
            write_row_command(1'b1, 5'd20, pass_row(2, 20));
            begin
                while (!low_write) cycle();
                bad_entries(1'b1, 5'd20, 2'b01, 8'h00);
                cycle();
                quiet();
            end
        join
        cycle();
        if (ignored_reports != 1) fail("the report in the cycle of a row write was not made");
        check_status();

        // random rows, reports and stale report fields
        step = "random rows";
        random_reports = 1'b1;
        repeat (600) begin
            write_row_command($urandom_range(1, 0), $urandom_range(31, 0), random_row());
            repeat ($urandom_range(3, 0)) cycle();
        end
        while (rows_sent.size() != 0) cycle();
        random_reports = 1'b0;
        quiet();
        cycle();
        check_status();
        random_count = model_count;

        // core reset in the middle of a report
        step = "core reset";
        random_reports = 1'b1;
        repeat (40) cycle();
        #0.2;
        rst_n = 1'b0;
        random_reports = 1'b0;
        quiet();
        repeat (3) cycle();
        rst_n = 1'b1;
        cycle();
        check_status();

        // new bad entries in both tables at once, the high table is recorded
        step = "both tables";
        write_row_command(1'b0, 5'd5, pass_row(3, 5));
        write_row_command(1'b1, 5'd6, pass_row(3, 6));
        while (rows_sent.size() != 0) cycle();
        bad_entries(1'b0, 5'd5, 2'b10, 8'h00);
        bad_entries(1'b1, 5'd6, 2'b01, 8'h00);
        cycle();
        quiet();
        cycle();
        check_status();
        if (model_table || model_row != 5'd5 || !model_entry) fail("the high table's entry was not recorded first");

        $display("CFGDEC rows %0d, bitmap bits cleared %0d, reports during a write %0d, parity count %0d, %0.1f us",
                 rows_written, bits_cleared, ignored_reports, random_count, $realtime / 1000.0);
        $display("CFGDEC PASS");
        $finish;
    end

endmodule
