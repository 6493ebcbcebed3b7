module wl_rxbuf_control (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         flush,
    input  wire         rxp_valid,
    input  wire [127:0] rxp_data,
    input  wire         rxp_sop,
    input  wire         rxp_eop,
    input  wire [6:0]   rxp_credits,
    input  wire [3:0]   rxp_vl,
    input  wire         rxp_good,
    input  wire         rxp_length_good,
    input  wire [62:0]  partition_base,
    input  wire [71:0]  partition_size,
    output wire         queue_valid,
    output wire [127:0] queue_data,
    output wire         queue_sop,
    output wire         queue_eop,
    output wire [1:0]   queue_dwords,
    output wire [3:0]   queue_vl,
    input  wire         queue_pop,
    output wire         vl15_drop,
    output wire         overflow_drop,
    output wire         abr_valid,
    output wire [2:0]   abr_vl,
    output wire [6:0]   abr_credits,
    output wire [7:0]   release_vl,
    output wire [6:0]   release_credits,
    output wire [7:0]   rewind_vl,
    output wire [6:0]   rewind_credits,
    output wire [63:0]  free_credits,
    output wire [7:0]   vl_enabled,
    output reg          rx_idle
);

    // partition configuration
    reg [62:0] base_credit;
    reg [62:0] last_credit;
    reg [71:0] size_credits;
    reg [8:0]  enabled;

    genvar part;
    generate
        for (part = 0; part < 9; part = part + 1) begin : g_config
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    base_credit[7*part +: 7] <= 7'd0;
                    last_credit[7*part +: 7] <= 7'd0;
                    size_credits[8*part +: 8] <= 8'd0;
                    enabled[part] <= 1'b0;
                end else begin
                    base_credit[7*part +: 7] <= partition_base[7*part +: 7];
                    last_credit[7*part +: 7] <= partition_base[7*part +: 7]
                                                + partition_size[8*part +: 7] - 7'd1;
                    size_credits[8*part +: 8] <= partition_size[8*part +: 8];
                    enabled[part] <= (partition_size[8*part +: 8] != 8'd0);
                end
            end
        end
    endgenerate

    assign vl_enabled = enabled[7:0];

    // write and read sides
    wire [3:0]   write_enable;
    wire [6:0]   write_row;
    wire [127:0] write_data;
    wire [8:0]   reserve_select;
    wire [6:0]   reserve_credits;
    wire [8:0]   rewind_select;
    wire [8:0]   commit_select;
    wire         write_busy;
    wire [3:0]   read_enable;
    wire [6:0]   read_row;
    wire [127:0] bank_data [0:3];
    wire [8:0]   release_select;
    wire         read_busy;
    wire         push;
    wire [135:0] push_entry;
    wire [135:0] head_entry;
    wire [2:0]   queue_count;
    wire [8:0]   empty;
    reg  [71:0]  used;
    reg  [71:0]  free;
    reg  [71:0]  returned;

    wl_rxbuf_write u_write (
        .clk(clk),
        .rst_n(rst_n),
        .flush(flush),
        .rxp_valid(rxp_valid),
        .rxp_data(rxp_data),
        .rxp_sop(rxp_sop),
        .rxp_eop(rxp_eop),
        .rxp_credits(rxp_credits),
        .rxp_vl(rxp_vl),
        .rxp_good(rxp_good),
        .rxp_length_good(rxp_length_good),
        .base_credit(base_credit),
        .last_credit(last_credit),
        .enabled(enabled),
        .free_credits(free),
        .empty(empty),
        .write_enable(write_enable),
        .write_row(write_row),
        .write_data(write_data),
        .reserve_select(reserve_select),
        .reserve_credits(reserve_credits),
        .rewind_select(rewind_select),
        .rewind_credits(rewind_credits),
        .commit_select(commit_select),
        .vl15_drop(vl15_drop),
        .overflow_drop(overflow_drop),
        .abr_valid(abr_valid),
        .abr_vl(abr_vl),
        .abr_credits(abr_credits),
        .busy(write_busy)
    );

    wl_rxbuf_read u_read (
        .clk(clk),
        .rst_n(rst_n),
        .base_credit(base_credit),
        .last_credit(last_credit),
        .empty(empty),
        .reserve_select(reserve_select),
        .commit_select(commit_select),
        .read_enable(read_enable),
        .read_row(read_row),
        .bank0_data(bank_data[0]),
        .bank1_data(bank_data[1]),
        .bank2_data(bank_data[2]),
        .bank3_data(bank_data[3]),
        .queue_count(queue_count),
        .push(push),
        .push_entry(push_entry),
        .release_select(release_select),
        .release_credits(release_credits),
        .busy(read_busy)
    );

    wl_rxbuf_queue u_queue (
        .clk(clk),
        .rst_n(rst_n),
        .push(push),
        .push_entry(push_entry),
        .pop(queue_pop),
        .head_valid(queue_valid),
        .head_entry(head_entry),
        .count(queue_count)
    );

    assign queue_data = head_entry[135:8];
    assign queue_sop = head_entry[7];
    assign queue_eop = head_entry[6];
    assign queue_dwords = head_entry[5:4];
    assign queue_vl = head_entry[3:0];

    // occupied credits per partition, an open write counts in full from its start. Returned
    // credits (rewinds and releases) are applied a cycle late, off the admission path.
    generate
        for (part = 0; part < 9; part = part + 1) begin : g_space
            wire [7:0] used_returned = used[8*part +: 8] - returned[8*part +: 8];
            wire [7:0] used_reserved = used_returned + {1'b0, reserve_credits};

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    used[8*part +: 8] <= 8'd0;
                    free[8*part +: 8] <= 8'd0;
                    returned[8*part +: 8] <= 8'd0;
                end else begin
                    used[8*part +: 8] <= reserve_select[part] ? used_reserved : used_returned;
                    free[8*part +: 8] <= size_credits[8*part +: 8] - used[8*part +: 8];
                    returned[8*part +: 8] <= ({8{rewind_select[part]}} & {1'b0, rewind_credits})
                                             + ({8{release_select[part]}} & {1'b0, release_credits});
                end
            end

            assign empty[part] = (used[8*part +: 8] == 8'd0);
        end
    endgenerate

    assign free_credits = free[63:0];
    assign release_vl = release_select[7:0];
    assign rewind_vl = rewind_select[7:0];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rx_idle <= 1'b0;
        end else begin
            rx_idle <= (&empty) & ~write_busy & ~read_busy & ~queue_valid;
        end
    end

    // macro inputs are launched on the falling edge to give the macros' hold a half cycle
    reg [3:0]   bank_write_enable;
    reg [6:0]   bank_write_row;
    reg [127:0] bank_write_data;
    reg [3:0]   bank_read_enable;
    reg [6:0]   bank_read_row;

    always @(negedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bank_write_enable <= 4'd0;
            bank_read_enable <= 4'd0;
        end else begin
            bank_write_enable <= write_enable;
            bank_read_enable <= read_enable;
        end
    end

    always @(negedge clk) begin
        bank_write_row <= write_row;
        bank_write_data <= write_data;
        bank_read_row <= read_row;
    end

    wl_rxbuf_ram u_bank0 (
        .clk(clk),
        .write_enable(bank_write_enable[0]),
        .write_address(bank_write_row),
        .write_data(bank_write_data),
        .read_enable(bank_read_enable[0]),
        .read_address(bank_read_row),
        .read_data(bank_data[0])
    );

    wl_rxbuf_ram u_bank1 (
        .clk(clk),
        .write_enable(bank_write_enable[1]),
        .write_address(bank_write_row),
        .write_data(bank_write_data),
        .read_enable(bank_read_enable[1]),
        .read_address(bank_read_row),
        .read_data(bank_data[1])
    );

    wl_rxbuf_ram u_bank2 (
        .clk(clk),
        .write_enable(bank_write_enable[2]),
        .write_address(bank_write_row),
        .write_data(bank_write_data),
        .read_enable(bank_read_enable[2]),
        .read_address(bank_read_row),
        .read_data(bank_data[2])
    );

    wl_rxbuf_ram u_bank3 (
        .clk(clk),
        .write_enable(bank_write_enable[3]),
        .write_address(bank_write_row),
        .write_data(bank_write_data),
        .read_enable(bank_read_enable[3]),
        .read_address(bank_read_row),
        .read_data(bank_data[3])
    );

endmodule
