module wl_link_control (
    input  wire       clk,
    input  wire       rst_n,
    input  wire [3:0] lane_locked,
    input  wire       aligned,
    input  wire       ts1_stripe,
    input  wire       ts2_stripe,
    input  wire       ts2_sent,
    input  wire       frame_error,
    input  wire       skew_error,
    input  wire       vcrc_error,
    input  wire       lpcrc_error,
    input  wire       tx_in_reset,
    input  wire       link_disable,
    input  wire [7:0] err_threshold,
    output reg        link_up,
    output reg        flush,
    output reg  [1:0] tx_mode,
    output wire       link_down
);

    localparam [1:0] MODE_TS1 = 2'd0;
    localparam [1:0] MODE_TS2 = 2'd1;
    localparam [1:0] MODE_UP = 2'd2;

    localparam integer TS2_RECEIVED_NEEDED = 8;
    localparam integer TS2_SENT_NEEDED = 16;

    reg [3:0]  ts2_received;
    reg [4:0]  ts2_sent_count;
    reg [7:0]  error_level;
    reg [11:0] leak_timer;

    wire lanes_ready = aligned & (&lane_locked) & ~tx_in_reset;
    wire ts2_received_done = (ts2_received == TS2_RECEIVED_NEEDED[3:0]);
    wire ts2_sent_done = (ts2_sent_count == TS2_SENT_NEEDED[4:0]);
    wire train_done = lanes_ready & ts2_received_done & ts2_sent_done & ~link_disable;

    // error threshold, a leaky count of crc errors
    wire any_crc_error = vcrc_error | lpcrc_error;
    wire leak = (leak_timer == 12'hFFF);
    wire threshold_reached = (error_level >= err_threshold);

    wire drop_link = ~lanes_ready | frame_error | skew_error | link_disable | threshold_reached;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            leak_timer <= 12'd0;
        end else begin
            leak_timer <= leak_timer + 12'd1;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            error_level <= 8'd0;
        end else if (!link_up || threshold_reached) begin
            error_level <= 8'd0;
        end else if (any_crc_error && !(&error_level)) begin
            error_level <= error_level + 8'd1;
        end else if (leak && (error_level != 8'd0)) begin
            error_level <= error_level - 8'd1;
        end
    end

    // training counts
    // TS2 stripes are counted as sent only once the far end is seen aligned, so that it is
    // sure to receive enough of them before this end goes up and stops sending them
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ts2_received <= 4'd0;
        end else if (link_up || !lanes_ready || ts1_stripe) begin
            ts2_received <= 4'd0;
        end else if (ts2_stripe && !ts2_received_done) begin
            ts2_received <= ts2_received + 4'd1;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ts2_sent_count <= 5'd0;
        end else if (link_up || !lanes_ready || (ts2_received == 4'd0)) begin
            ts2_sent_count <= 5'd0;
        end else if (ts2_sent && !ts2_sent_done) begin
            ts2_sent_count <= ts2_sent_count + 5'd1;
        end
    end

    // link state
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            link_up <= 1'b0;
            flush <= 1'b0;
            tx_mode <= MODE_TS1;
        end else if (link_up) begin
            link_up <= ~drop_link;
            flush <= drop_link;
            tx_mode <= drop_link ? MODE_TS1 : MODE_UP;
        end else begin
            link_up <= train_done;
            flush <= 1'b0;
            tx_mode <= train_done ? MODE_UP : (lanes_ready & ~link_disable) ? MODE_TS2 : MODE_TS1;
        end
    end

    assign link_down = flush;

endmodule
