module wl_config_decoder (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         link_up,
    input  wire         rx_idle,
    input  wire         aligned,

    // configuration words
    input  wire         command_valid,
    output wire         command_ready,
    input  wire [44:0]  command_data,

    // register-read responses
    output reg          resp_valid,
    input  wire         resp_ready,
    output reg  [127:0] resp_data,

    // counted events
    input  wire         vcrc_error,
    input  wire         lpcrc_error,
    input  wire         frame_error,
    input  wire         vl15_drop,
    input  wire         overflow_drop,
    input  wire         xbar_gap_error,
    input  wire         link_down,

    // bad table entries found by the walks
    input  wire         high_parity_error,
    input  wire [4:0]   high_parity_row,
    input  wire [1:0]   high_parity_entries,
    input  wire [7:0]   high_parity_keep,
    input  wire         low_parity_error,
    input  wire [4:0]   low_parity_row,
    input  wire [1:0]   low_parity_entries,
    input  wire [7:0]   low_parity_keep,

    // configuration
    output wire         link_disable,
    output wire [2:0]   mtu_code,
    output wire [7:0]   high_limit,
    output wire [6:0]   fc_threshold,
    output wire [7:0]   err_threshold,
    output wire [62:0]  partition_base,
    output wire [71:0]  partition_size,

    // arbitration tables
    output wire         high_write,
    output wire         low_write,
    output wire [4:0]   table_write_row,
    output wire [27:0]  table_write_data,
    output reg          high_valid,
    output reg          low_valid,
    output reg  [4:0]   high_end_row,
    output reg  [4:0]   low_end_row,
    output reg  [255:0] high_bitmap,
    output reg  [255:0] low_bitmap
);

    localparam [1:0] IDLE = 2'd0;
    localparam [1:0] CHECK = 2'd1;
    localparam [1:0] APPLY = 2'd2;
    localparam [1:0] DECIDE = 2'd3;

    localparam [3:0] COMMAND_NOP = 4'd0;
    localparam [3:0] COMMAND_WRITE = 4'd1;
    localparam [3:0] COMMAND_HIGH_ROW = 4'd2;
    localparam [3:0] COMMAND_LOW_ROW = 4'd3;
    localparam [3:0] COMMAND_READ = 4'd4;

    // command register
    reg  [1:0]  state;
    reg  [3:0]  command;
    reg  [11:0] address;
    reg  [1:0]  parity_invert;
    reg  [26:0] value;
    reg         refused;
    reg  [31:0] read_value;
    wire        response_busy = resp_valid & ~resp_ready;
    wire        apply = state == APPLY;
    wire        leave = apply & ~(command == COMMAND_READ & response_busy);

    assign command_ready = state == IDLE;

    always @(posedge clk) begin
        if (command_ready && command_valid) begin
            command <= command_data[44:41];
            address <= command_data[40:29];
            parity_invert <= command_data[28:27];
            value <= command_data[26:0];
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
        end else begin
            case (state)
                IDLE: begin
                    if (command_valid) begin
                        state <= CHECK;
                    end
                end
                CHECK: begin
                    state <= DECIDE;
                end
                DECIDE: begin
                    state <= APPLY;
                end
                default: begin
                    if (leave) begin
                        state <= IDLE;
                    end
                end
            endcase
        end
    end

    // address decode
    wire       select_link_ctrl = address == 12'h000;
    wire       select_mtu = address == 12'h001;
    wire       select_high_limit = address == 12'h002;
    wire       select_fc_threshold = address == 12'h003;
    wire       select_err_threshold = address == 12'h004;
    wire       select_partition = (address[11:4] == 8'h01) & (~address[3] | (address[2:0] == 3'h7));
    wire [3:0] partition_index = address[3] ? 4'd8 : {1'b0, address[2:0]};
    wire       select_counter = (address[11:4] == 8'h10) & (address[3:0] <= 4'h8);
    wire       select_status = address == 12'h110;
    wire       write_command = command == COMMAND_WRITE;

    // smallest data partition for an MTU
    function [7:0] mtu_credits;
        input [2:0] code;
        begin
            case (code)
                3'd1: mtu_credits = 8'd6;
                3'd2: mtu_credits = 8'd10;
                3'd3: mtu_credits = 8'd18;
                3'd4: mtu_credits = 8'd34;
                3'd5: mtu_credits = 8'd66;
                default: mtu_credits = 8'd0;
            endcase
        end
    endfunction

    // partition write checks
    wire [6:0] new_base = value[6:0];
    wire [7:0] new_size = value[15:8];
    wire [8:0] new_end = {2'd0, new_base} + {1'b0, new_size};
    wire [7:0] size_floor = address[3] ? 8'd6 : mtu_credits(mtu_code);
    wire       size_ok = (new_size == 8'd0 && !address[3]) || new_size >= size_floor;
    wire       fits = new_end <= 9'd128;
    reg  [8:0] overlaps;
    integer    index;

    always @(*) begin
        for (index = 0; index < 9; index = index + 1) begin
            overlaps[index] = (partition_index != index[3:0]) &&
                              (partition_size[8*index +: 8] != 8'd0) &&
                              (new_size != 8'd0) &&
                              ({2'd0, new_base} < {2'd0, partition_base[7*index +: 7]} + {1'b0, partition_size[8*index +: 8]}) &&
                              ({2'd0, partition_base[7*index +: 7]} < new_end);
        end
    end

    // the range checks are registered, the decision follows a cycle later
    reg [8:0] overlaps_found;
    reg       range_ok;

    always @(posedge clk) begin
        if (state == CHECK) begin
            overlaps_found <= overlaps;
            range_ok <= size_ok & fits;
        end
    end

    wire partition_ok = ~link_up & rx_idle & range_ok & ~(|overlaps_found);

    // MTU write check against the data partitions
    wire [7:0] new_mtu_credits = mtu_credits(value[2:0]);
    reg        mtu_fits;
    reg        mtu_ok;

    always @(*) begin
        mtu_fits = new_mtu_credits != 8'd0;
        for (index = 0; index < 8; index = index + 1) begin
            if (partition_size[8*index +: 8] != 8'd0 && partition_size[8*index +: 8] < new_mtu_credits) begin
                mtu_fits = 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (state == CHECK) begin
            mtu_ok <= mtu_fits;
        end
    end

    reg write_ok;

    always @(*) begin
        write_ok = 1'b0;
        if (select_link_ctrl || select_high_limit) begin
            write_ok = 1'b1;
        end
        if (select_mtu) begin
            write_ok = mtu_ok;
        end
        if (select_fc_threshold) begin
            write_ok = value[6:0] != 7'd0;
        end
        if (select_err_threshold) begin
            write_ok = value[7:0] != 8'd0;
        end
        if (select_partition) begin
            write_ok = partition_ok;
        end
    end

    // first bad table entry, shown in STATUS
    reg         parity_seen;
    reg         parity_table;
    reg  [4:0]  parity_row;
    reg         parity_entry;

    // register reads
    wire [15:0] counters [0:8];
    reg  [31:0] read_mux;
    wire        read_known = select_link_ctrl | select_mtu | select_high_limit | select_fc_threshold |
                             select_err_threshold | select_partition | select_counter | select_status;

    always @(*) begin
        read_mux = 32'd0;
        if (select_link_ctrl) begin
            read_mux = {31'd0, link_disable};
        end
        if (select_mtu) begin
            read_mux = {29'd0, mtu_code};
        end
        if (select_high_limit) begin
            read_mux = {24'd0, high_limit};
        end
        if (select_fc_threshold) begin
            read_mux = {25'd0, fc_threshold};
        end
        if (select_err_threshold) begin
            read_mux = {24'd0, err_threshold};
        end
        if (select_partition) begin
            read_mux = {16'd0, partition_size[8*partition_index +: 8], 1'b0, partition_base[7*partition_index +: 7]};
        end
        if (select_counter) begin
            read_mux = {16'd0, counters[address[3:0]]};
        end
        if (select_status) begin
            read_mux = {19'd0, parity_entry, parity_row, parity_table, parity_seen, aligned, low_valid, high_valid, rx_idle, link_up};
        end
    end

    // decision one cycle ahead of the update
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            refused <= 1'b0;
        end else if (state == DECIDE) begin
            case (command)
                COMMAND_NOP: refused <= 1'b0;
                COMMAND_WRITE: refused <= ~write_ok;
                COMMAND_HIGH_ROW: refused <= address[11:5] != 7'd0;
                COMMAND_LOW_ROW: refused <= address[11:5] != 7'd0;
                COMMAND_READ: refused <= ~read_known;
                default: refused <= 1'b1;
            endcase
        end
    end

    always @(posedge clk) begin
        if (state == CHECK) begin
            read_value <= read_mux;
        end
    end

    // responses
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            resp_valid <= 1'b0;
        end else if (apply && command == COMMAND_READ && !response_busy) begin
            resp_valid <= 1'b1;
        end else if (resp_ready) begin
            resp_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (apply && command == COMMAND_READ && !response_busy) begin
            resp_data <= {16'hC5E0, 4'h0, address, 64'd0, read_value};
        end
    end

    // configuration registers
    wire       register_write = apply & write_command & ~refused;
    wire [8:0] partition_write;

    wl_cfg_register #(
        .WIDTH(1),
        .RESET_VALUE(1'b0)
    ) u_link_ctrl (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .write(register_write & select_link_ctrl),
        .d(value[0]),
        .q(link_disable)
    );

    wl_cfg_register #(
        .WIDTH(3),
        .RESET_VALUE(3'd2)
    ) u_mtu (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .write(register_write & select_mtu),
        .d(value[2:0]),
        .q(mtu_code)
    );

    wl_cfg_register #(
        .WIDTH(8),
        .RESET_VALUE(8'd0)
    ) u_high_limit (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .write(register_write & select_high_limit),
        .d(value[7:0]),
        .q(high_limit)
    );

    wl_cfg_register #(
        .WIDTH(7),
        .RESET_VALUE(7'd8)
    ) u_fc_threshold (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .write(register_write & select_fc_threshold),
        .d(value[6:0]),
        .q(fc_threshold)
    );

    wl_cfg_register #(
        .WIDTH(8),
        .RESET_VALUE(8'd16)
    ) u_err_threshold (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .write(register_write & select_err_threshold),
        .d(value[7:0]),
        .q(err_threshold)
    );

    // partitions, VL0 to VL7 then VL15
    genvar partition;

    generate
        for (partition = 0; partition < 9; partition = partition + 1) begin : g_partition
            localparam [14:0] RESET_PARTITION = (partition == 0) ? {8'd122, 7'd0} :
                                                (partition == 8) ? {8'd6, 7'd122} : 15'd0;

            assign partition_write[partition] = register_write & select_partition & (partition_index == partition);

            wl_cfg_register #(
                .WIDTH(15),
                .RESET_VALUE(RESET_PARTITION)
            ) u_partition (
                .clk(clk),
                .rst_n(rst_n),
                .scan_en(scan_en),
                .write(partition_write[partition]),
                .d({new_size, new_base}),
                .q({partition_size[8*partition +: 8], partition_base[7*partition +: 7]})
            );
        end
    endgenerate

    // table rows with the entry parity, inverted on request for test
    wire       table_write_ok = apply & ~refused;
    wire       first_end = value[12];
    wire       row_end = value[12] | value[26];
    reg  [7:0] row_vls;

    assign high_write = table_write_ok & (command == COMMAND_HIGH_ROW);
    assign low_write = table_write_ok & (command == COMMAND_LOW_ROW);
    assign table_write_row = address[4:0];
    assign table_write_data = {^{parity_invert[1], value[26:14]}, value[26:14], ^{parity_invert[0], value[12:0]}, value[12:0]};

    always @(*) begin
        for (index = 0; index < 8; index = index + 1) begin
            row_vls[index] = ((value[11:8] == index[3:0]) && (value[7:0] != 8'd0)) ||
                             ((value[25:22] == index[3:0]) && (value[21:14] != 8'd0) && !first_end);
        end
    end

    // bad entries reported for a row just written belong to its old contents
    wire        high_parity_valid = high_parity_error & ~(high_write & (table_write_row == high_parity_row));
    wire        low_parity_valid = low_parity_error & ~(low_write & (table_write_row == low_parity_row));

    // entries found bad since their row was written, two per row
    reg  [63:0] high_known_bad;
    reg  [63:0] low_known_bad;
    wire [1:0]  high_new_bad = high_parity_entries & ~high_known_bad[2*high_parity_row +: 2] & {2{high_parity_valid}};
    wire [1:0]  low_new_bad = low_parity_entries & ~low_known_bad[2*low_parity_row +: 2] & {2{low_parity_valid}};

    // row bitmaps, end rows and valid flags
    // the VL of a bad entry leaves its row's bitmap, because the walk would pick
    // that row for the VL and then skip the entry, again and again
    integer row;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            high_valid <= 1'b0;
            low_valid <= 1'b0;
            high_end_row <= 5'd0;
            low_end_row <= 5'd0;
            high_bitmap <= 256'd0;
            low_bitmap <= 256'd0;
        end else begin
            for (index = 0; index < 8; index = index + 1) begin
                for (row = 0; row < 32; row = row + 1) begin
                    if (high_write && table_write_row == row[4:0]) begin
                        high_bitmap[32*index + row] <= row_vls[index];
                    end else if (high_parity_valid && high_parity_row == row[4:0]) begin
                        high_bitmap[32*index + row] <= high_bitmap[32*index + row] & high_parity_keep[index];
                    end
                    if (low_write && table_write_row == row[4:0]) begin
                        low_bitmap[32*index + row] <= row_vls[index];
                    end else if (low_parity_valid && low_parity_row == row[4:0]) begin
                        low_bitmap[32*index + row] <= low_bitmap[32*index + row] & low_parity_keep[index];
                    end
                end
            end
            if (high_write && row_end) begin
                high_valid <= 1'b1;
                high_end_row <= table_write_row;
            end
            if (low_write && row_end) begin
                low_valid <= 1'b1;
                low_end_row <= table_write_row;
            end
        end
    end

    integer bad_row;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            high_known_bad <= 64'd0;
            low_known_bad <= 64'd0;
        end else begin
            for (bad_row = 0; bad_row < 32; bad_row = bad_row + 1) begin
                if (high_write && table_write_row == bad_row[4:0]) begin
                    high_known_bad[2*bad_row +: 2] <= 2'd0;
                end else if (high_parity_valid && high_parity_row == bad_row[4:0]) begin
                    high_known_bad[2*bad_row +: 2] <= high_known_bad[2*bad_row +: 2] | high_parity_entries;
                end
                if (low_write && table_write_row == bad_row[4:0]) begin
                    low_known_bad[2*bad_row +: 2] <= 2'd0;
                end else if (low_parity_valid && low_parity_row == bad_row[4:0]) begin
                    low_known_bad[2*bad_row +: 2] <= low_known_bad[2*bad_row +: 2] | low_parity_entries;
                end
            end
        end
    end

    // first bad entry since core reset, high table ahead of low and entry 0 ahead of 1
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            parity_seen <= 1'b0;
            parity_table <= 1'b0;
            parity_row <= 5'd0;
            parity_entry <= 1'b0;
        end else if (!parity_seen && (|high_new_bad)) begin
            parity_seen <= 1'b1;
            parity_table <= 1'b0;
            parity_row <= high_parity_row;
            parity_entry <= ~high_new_bad[0];
        end else if (!parity_seen && (|low_new_bad)) begin
            parity_seen <= 1'b1;
            parity_table <= 1'b1;
            parity_row <= low_parity_row;
            parity_entry <= ~low_new_bad[0];
        end
    end

    // status counters
    wire       refused_event = leave & refused;
    wire [7:0] counter_events = {link_down, refused_event, xbar_gap_error,
                                 overflow_drop, vl15_drop, frame_error, lpcrc_error, vcrc_error};
    genvar counter;

    generate
        for (counter = 0; counter < 8; counter = counter + 1) begin : g_counter
            wl_cfg_counter u_counter (
                .clk(clk),
                .rst_n(rst_n),
                .increment(counter_events[counter]),
                .count(counters[counter])
            );
        end
    endgenerate

    // up to four bad entries can be found in one cycle, two per table, so this
    // counter adds more than one and saturates on the carry
    reg  [15:0] parity_count;
    wire [2:0]  parity_found = {2'd0, high_new_bad[0]} + {2'd0, high_new_bad[1]} +
                               {2'd0, low_new_bad[0]} + {2'd0, low_new_bad[1]};
    wire [16:0] parity_sum = {1'b0, parity_count} + {14'd0, parity_found};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            parity_count <= 16'd0;
        end else begin
            parity_count <= parity_sum[15:0] | {16{parity_sum[16]}};
        end
    end

    assign counters[8] = parity_count;

endmodule
