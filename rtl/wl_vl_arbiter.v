module wl_vl_arbiter (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         link_up,
    input  wire         flush,
    input  wire         abort,
    input  wire         abort_next,

    // requests and eligibility
    input  wire [1:0]   special_request,
    input  wire [69:0]  request_credits,
    input  wire [7:0]   eligible,
    input  wire         grant_done,

    // tables
    input  wire [7:0]   high_limit,
    input  wire         high_valid,
    input  wire         low_valid,
    input  wire [4:0]   high_end_row,
    input  wire [4:0]   low_end_row,
    input  wire [255:0] high_bitmap,
    input  wire [255:0] low_bitmap,
    input  wire         high_write,
    input  wire         low_write,
    input  wire [4:0]   table_write_row,
    input  wire [27:0]  table_write_data,

    output reg          grant,
    output reg  [3:0]   grant_class,
    output reg  [6:0]   grant_credits,

    // bad table entries found by the walks
    output wire         high_parity_error,
    output wire [4:0]   high_parity_row,
    output wire [1:0]   high_parity_entries,
    output wire [7:0]   high_parity_keep,
    output wire         low_parity_error,
    output wire [4:0]   low_parity_row,
    output wire [1:0]   low_parity_entries,
    output wire [7:0]   low_parity_keep
);

    // a granted class is held off for four cycles, because the crossbar may take two
    // cycles after the grant output to refresh its request, and the request and
    // eligibility registers add two more
    reg  [9:0] recent1;
    reg  [9:0] recent2;
    reg  [9:0] recent3;
    reg  [9:0] recent4;
    wire [9:0] refresh_mask = recent1 | recent2 | recent3 | recent4;

    // VL15 and configuration requests, delayed to line up with the data VL eligibility
    reg  [1:0] special_pending;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            special_pending <= 2'd0;
        end else begin
            special_pending <= special_request;
        end
    end

    wire       link_ready = link_up & ~flush;
    wire [7:0] available = eligible & ~refresh_mask[7:0] & {8{link_ready}};
    wire       vl15_available = special_pending[0] & ~refresh_mask[8] & link_ready;
    wire       config_available = special_pending[1] & ~refresh_mask[9];
    wire [7:0] candidate_next = available | (refresh_mask[7:0] & {8{link_ready}});
    reg  [7:0] candidate;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            candidate <= 8'd0;
        end else begin
            candidate <= candidate_next;
        end
    end

    // table walkers
    wire        high_ready;
    wire        low_ready;
    wire [2:0]  high_vl;
    wire [2:0]  low_vl;
    wire [6:0]  high_credits;
    wire [6:0]  low_credits;
    wire [7:0]  high_present;
    wire [7:0]  low_present;
    wire        high_take;
    wire        low_take;

    wire        high_chip_enable;
    wire        high_write_enable;
    wire [5:0]  high_address;
    wire [27:0] high_write_data;
    wire [27:0] high_read_data;
    wire        low_chip_enable;
    wire        low_write_enable;
    wire [5:0]  low_address;
    wire [27:0] low_write_data;
    wire [27:0] low_read_data;

    wl_arb_walker u_high_walker (
        .clk(clk),
        .rst_n(rst_n),
        .table_valid(high_valid),
        .end_row(high_end_row),
        .row_bitmap(high_bitmap),
        .write(high_write),
        .write_row(table_write_row),
        .write_data(table_write_data),
        .candidate(candidate),
        .row_candidate(candidate_next),
        .available(available),
        .credits(request_credits[55:0]),
        .take(high_take),
        .ram_chip_enable(high_chip_enable),
        .ram_write_enable(high_write_enable),
        .ram_address(high_address),
        .ram_write_data(high_write_data),
        .ram_read_data(high_read_data),
        .ready(high_ready),
        .vl(high_vl),
        .vl_credits(high_credits),
        .present(high_present),
        .parity_error(high_parity_error),
        .parity_row(high_parity_row),
        .parity_entries(high_parity_entries),
        .parity_keep(high_parity_keep)
    );

    wl_table_ram u_high_table (
        .clk(clk),
        .chip_enable(high_chip_enable),
        .write_enable(high_write_enable),
        .address(high_address),
        .write_data(high_write_data),
        .read_data(high_read_data)
    );

    wl_arb_walker u_low_walker (
        .clk(clk),
        .rst_n(rst_n),
        .table_valid(low_valid),
        .end_row(low_end_row),
        .row_bitmap(low_bitmap),
        .write(low_write),
        .write_row(table_write_row),
        .write_data(table_write_data),
        .candidate(candidate),
        .row_candidate(candidate_next),
        .available(available),
        .credits(request_credits[55:0]),
        .take(low_take),
        .ram_chip_enable(low_chip_enable),
        .ram_write_enable(low_write_enable),
        .ram_address(low_address),
        .ram_write_data(low_write_data),
        .ram_read_data(low_read_data),
        .ready(low_ready),
        .vl(low_vl),
        .vl_credits(low_credits),
        .present(low_present),
        .parity_error(low_parity_error),
        .parity_row(low_parity_row),
        .parity_entries(low_parity_entries),
        .parity_keep(low_parity_keep)
    );

    wl_table_ram u_low_table (
        .clk(clk),
        .chip_enable(low_chip_enable),
        .write_enable(low_write_enable),
        .address(low_address),
        .write_data(low_write_data),
        .read_data(low_read_data)
    );

    // round robin before the low table is written
    reg [2:0] round_robin_last;
    reg [2:0] round_robin_vl;
    reg [2:0] round_robin_index;
    reg       round_robin_found;
    integer   step;

    always @(*) begin
        round_robin_vl = 3'd0;
        round_robin_found = 1'b0;
        for (step = 1; step <= 8; step = step + 1) begin
            round_robin_index = round_robin_last + step[2:0];
            if (!round_robin_found && available[round_robin_index]) begin
                round_robin_vl = round_robin_index;
                round_robin_found = 1'b1;
            end
        end
    end

    // table choice and the limit of high priority
    reg         limit_reached;
    reg  [13:0] limit_left;
    wire        both_tables = high_valid & low_valid;
    wire        high_live = |(candidate & high_present);
    wire        low_live = |(available & low_present);
    wire        low_first = limit_reached & low_live;
    wire        high_go = both_tables & high_ready & ~low_first;
    wire        low_go = low_ready & (~high_valid | low_first | ~high_live);
    wire        round_robin_go = ~low_valid & round_robin_found;
    wire        limit_spent = limit_left <= {7'd0, high_credits};

    // grant decision, VL15 > configuration > data VLs
    reg  [1:0]  outstanding;
    wire        allow = ~abort & ~abort_next & (outstanding != 2'd2);
    wire        vl15_pick = allow & vl15_available;
    wire        config_pick = allow & ~vl15_available & config_available;
    wire        data_pick = allow & ~vl15_available & ~config_available & (high_go | low_go | round_robin_go);
    wire [2:0]  data_vl = high_go ? high_vl : low_go ? low_vl : round_robin_vl;
    wire [6:0]  data_credits = high_go ? high_credits : low_go ? low_credits : request_credits[7*round_robin_vl +: 7];
    wire [3:0]  pick_class = vl15_pick ? 4'd8 : config_pick ? 4'd9 : {1'b0, data_vl};
    wire        pick = vl15_pick | config_pick | data_pick;
    wire [9:0]  pick_mask = {config_pick, vl15_pick, {8{data_pick}} & (8'd1 << data_vl)};

    assign high_take = data_pick & high_go;
    assign low_take = data_pick & ~high_go & low_go;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            grant <= 1'b0;
            grant_class <= 4'd0;
            grant_credits <= 7'd0;
            recent1 <= 10'd0;
            recent2 <= 10'd0;
            recent3 <= 10'd0;
            recent4 <= 10'd0;
            outstanding <= 2'd0;
            round_robin_last <= 3'd7;
            limit_left <= 14'd0;
            limit_reached <= 1'b0;
        end else begin
            grant <= pick;
            grant_class <= pick_class;
            grant_credits <= data_credits;
            recent1 <= pick_mask;
            recent2 <= recent1;
            recent3 <= recent2;
            recent4 <= recent3;
            outstanding <= outstanding + {1'b0, pick} - {1'b0, grant_done};
            if (data_pick && round_robin_go && !high_go && !low_go) begin
                round_robin_last <= data_vl;
            end
            // credits of high-table grants still allowed before a low-table grant
            if (!both_tables || !high_live || low_take) begin
                limit_left <= {high_limit, 6'd0};
                limit_reached <= 1'b0;
            end else if (high_take) begin
                limit_left <= limit_spent ? 14'd0 : limit_left - {7'd0, high_credits};
                limit_reached <= limit_spent & (high_limit != 8'hFF);
            end
        end
    end

endmodule
