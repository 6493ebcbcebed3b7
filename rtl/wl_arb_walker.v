module wl_arb_walker (
    input  wire         clk,
    input  wire         rst_n,

    // table state from the configuration decoder
    input  wire         table_valid,
    input  wire [4:0]   end_row,
    input  wire [255:0] row_bitmap,
    input  wire         write,
    input  wire [4:0]   write_row,
    input  wire [27:0]  write_data,

    // data VL state
    input  wire [7:0]   candidate,
    input  wire [7:0]   row_candidate,
    input  wire [7:0]   available,
    input  wire [55:0]  credits,
    input  wire         take,

    // table macro
    output reg          ram_chip_enable,
    output reg          ram_write_enable,
    output wire [5:0]   ram_address,
    output reg  [27:0]  ram_write_data,
    input  wire [27:0]  ram_read_data,

    output wire         ready,
    output wire [2:0]   vl,
    output wire [6:0]   vl_credits,
    output reg  [7:0]   present,

    // bad entries found by a row read
    output reg          parity_error,
    output wire [4:0]   parity_row,
    output reg  [1:0]   parity_entries,
    output reg  [7:0]   parity_keep
);

    localparam [1:0] DONE = 2'd2;

    // rows within the table
    reg [31:0] row_limit;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            row_limit <= 32'd0;
        end else begin
            row_limit <= ~(32'hFFFF_FFFE << end_row);
        end
    end

    // VLs named anywhere in the table
    integer bitmap_vl;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            present <= 8'd0;
        end else begin
            for (bitmap_vl = 0; bitmap_vl < 8; bitmap_vl = bitmap_vl + 1) begin
                present[bitmap_vl] <= |(row_bitmap[32*bitmap_vl +: 32] & row_limit);
            end
        end
    end

    // rows holding a candidate VL, taken from the arbiter's candidate before its register so
    // that the row is chosen in the cycle the eligibility changes
    reg  [31:0] candidate_rows;

    always @(*) begin
        candidate_rows = 32'd0;
        for (bitmap_vl = 0; bitmap_vl < 8; bitmap_vl = bitmap_vl + 1) begin
            candidate_rows = candidate_rows | (row_bitmap[32*bitmap_vl +: 32] & {32{row_candidate[bitmap_vl]}});
        end
    end

    wire [31:0] useful_rows = candidate_rows & row_limit;

    // next useful row after the current one, wrapping
    reg  [4:0]  current_row;
    wire [31:0] later_rows = useful_rows & (32'hFFFF_FFFE << current_row);
    reg  [4:0]  first_useful;
    reg  [4:0]  first_later;
    integer     row;

    always @(*) begin
        first_useful = 5'd0;
        first_later = 5'd0;
        for (row = 31; row >= 0; row = row - 1) begin
            if (useful_rows[row]) begin
                first_useful = row[4:0];
            end
            if (later_rows[row]) begin
                first_later = row[4:0];
            end
        end
    end

    // row to read or to move to
    wire       target_valid = table_valid & (|useful_rows);
    wire [4:0] target_row = (|later_rows) ? first_later : first_useful;

    // current row and entry
    reg        current_valid;
    reg [21:0] current_data;
    reg [1:0]  current_ok;
    reg [1:0]  position;
    reg        fresh;
    reg [7:0]  remaining;

    wire [10:0] entry = position[0] ? current_data[21:11] : current_data[10:0];
    wire        entry_ok = position[0] ? current_ok[1] : current_ok[0];
    wire [2:0]  second_vl = current_data[21:19];
    wire        second_useful = current_ok[1] & candidate[second_vl];
    wire        active = current_valid & ~position[1] & entry_ok;
    wire [7:0]  weight = entry[7:0];
    wire [7:0]  weight_left = fresh ? weight : remaining;
    wire        exhausted = weight_left <= {1'b0, vl_credits};
    wire [1:0]  position_after = (!position[0] && second_useful) ? 2'd1 : DONE;

    assign vl = entry[10:8];
    assign vl_credits = credits[7*vl +: 7];
    assign ready = active & available[vl];

    // prefetched row
    reg        next_valid;
    reg [4:0]  next_row;
    reg [21:0] next_data;
    reg [1:0]  next_ok;

    function [1:0] first_entry;
        input [2:0] vl0;
        input [2:0] vl1;
        input [1:0] ok;
        input [7:0] vls;
        begin
            if (ok[0] && vls[vl0]) begin
                first_entry = 2'd0;
            end else if (ok[1] && vls[vl1]) begin
                first_entry = 2'd1;
            end else begin
                first_entry = DONE;
            end
        end
    endfunction

    wire write_current = write & current_valid & (write_row == current_row);
    wire write_next = write & (write_row == next_row);
    wire reuse = target_valid & current_valid & (target_row == current_row);
    wire advance = position[1] & target_valid;
    wire from_next = advance & ~reuse & next_valid & ~write_next & (next_row == target_row);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            current_row <= 5'd31;
            current_valid <= 1'b0;
            current_ok <= 2'd0;
            position <= DONE;
            fresh <= 1'b1;
            remaining <= 8'd0;
        end else begin
            if (write_current) begin
                current_valid <= 1'b0;
                position <= DONE;
                fresh <= 1'b1;
            end else if (take) begin
                if (exhausted) begin
                    position <= position_after;
                    fresh <= 1'b1;
                end else begin
                    remaining <= weight_left - {1'b0, vl_credits};
                    fresh <= 1'b0;
                end
            end else if (active && !candidate[vl]) begin
                position <= position_after;
                fresh <= 1'b1;
            end else if (advance && reuse) begin
                position <= first_entry(current_data[10:8], current_data[21:19], current_ok, candidate);
                fresh <= 1'b1;
            end else if (from_next) begin
                current_row <= next_row;
                current_valid <= 1'b1;
                current_ok <= next_ok;
                position <= first_entry(next_data[10:8], next_data[21:19], next_ok, candidate);
                fresh <= 1'b1;
            end
        end
    end

    always @(posedge clk) begin
        if (from_next && !write_current && !take) begin
            current_data <= next_data;
        end
    end

    // read pipeline, tagged with the row
    reg       issue;
    reg [4:0] issue_row;
    reg       fetch;
    reg [4:0] fetch_row;

    wire covered = reuse |
                   (next_valid & (next_row == target_row)) |
                   (issue & (issue_row == target_row)) |
                   (fetch & (fetch_row == target_row));
    wire read = target_valid & ~covered & ~write;

    wire        read_bad0 = ^ram_read_data[13:0];
    wire        read_bad1 = ^ram_read_data[27:14] & ~ram_read_data[12];
    wire [1:0]  read_ok;
    wire        load = fetch & ~(write & (write_row == fetch_row));

    assign read_ok[0] = ~read_bad0 & (|ram_read_data[7:0]) & ~ram_read_data[11];
    assign read_ok[1] = ~read_bad1 & (|ram_read_data[21:14]) & ~ram_read_data[25] & ~ram_read_data[12];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issue <= 1'b0;
            issue_row <= 5'd0;
            fetch <= 1'b0;
            fetch_row <= 5'd0;
            next_valid <= 1'b0;
            next_row <= 5'd0;
            next_ok <= 2'd0;
            parity_error <= 1'b0;
            parity_entries <= 2'd0;
        end else begin
            issue <= read;
            issue_row <= target_row;
            fetch <= issue & ~(write & (write_row == issue_row));
            fetch_row <= issue_row;
            if (load) begin
                next_valid <= 1'b1;
                next_row <= fetch_row;
                next_ok <= read_ok;
            end else if (write_next || from_next) begin
                next_valid <= 1'b0;
            end
            parity_error <= load & (read_bad0 | read_bad1);
            parity_entries <= {read_bad1, read_bad0};
        end
    end

    always @(posedge clk) begin
        if (load) begin
            next_data <= {ram_read_data[24:14], ram_read_data[10:0]};
        end
    end

    // the report holds for the cycle after the read, while the prefetch register
    // still holds that row, so the VLs of its good entries come from there
    integer keep_vl;

    assign parity_row = next_row;

    always @(*) begin
        for (keep_vl = 0; keep_vl < 8; keep_vl = keep_vl + 1) begin
            parity_keep[keep_vl] = (next_ok[0] & (next_data[10:8] == keep_vl[2:0])) |
                                   (next_ok[1] & (next_data[21:19] == keep_vl[2:0]));
        end
    end

    // macro port, a write goes ahead of a prefetch
    reg        port_enable;
    reg        port_write;
    reg [4:0]  port_row;
    reg [27:0] port_data;
    reg [4:0]  ram_row;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            port_enable <= 1'b0;
            port_write <= 1'b0;
            port_row <= 5'd0;
        end else begin
            port_enable <= write | read;
            port_write <= write;
            port_row <= write ? write_row : target_row;
        end
    end

    always @(posedge clk) begin
        port_data <= write_data;
    end

    // macro inputs on the falling edge for hold margin
    always @(negedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ram_chip_enable <= 1'b0;
            ram_write_enable <= 1'b0;
            ram_row <= 5'd0;
        end else begin
            ram_chip_enable <= port_enable;
            ram_write_enable <= port_write;
            ram_row <= port_row;
        end
    end

    always @(negedge clk) begin
        ram_write_data <= port_data;
    end

    assign ram_address = {1'b0, ram_row};

endmodule
