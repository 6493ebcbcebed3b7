module wl_deskew_control (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         flush,
    input  wire         link_up,
    input  wire [3:0]   lane_run,
    input  wire [131:0] head_data,
    input  wire [3:0]   empty,
    input  wire [3:0]   near_full,
    output wire [3:0]   read_enable,
    output wire [3:0]   lane_locked,
    output reg          aligned,
    output wire         stripe_valid,
    output wire [127:0] stripe_data,
    output wire         stripe_ts1,
    output wire         stripe_ts2,
    output reg          ts1_stripe,
    output reg          ts2_stripe,
    output reg          skew_error
);

    // lane lock into the core domain
    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_lock_sync
            wl_sync2 u_lock_sync (
                .clk(clk),
                .rst_n(rst_n),
                .d(lane_run[lane]),
                .q(lane_locked[lane])
            );
        end
    endgenerate

    wire [3:0] head_marker = {head_data[131], head_data[98], head_data[65], head_data[32]};
    wire [3:0] ready = ~empty;

    // marker hunt
    wire [3:0] holding = ready & head_marker & lane_locked & ~near_full;
    wire       align_now = !aligned && (&holding);
    wire [3:0] discard = ready & ~holding;

    // popped stripe checks
    reg         pop_valid;
    reg [3:0]   pop_marker;
    reg [127:0] pop_data;

    wire mixed_markers = pop_valid && (|pop_marker) && !(&pop_marker);
    wire skew_now = mixed_markers || (aligned && (|near_full));
    wire lock_lost = !(&lane_locked);
    wire pop_all = aligned && (&ready);

    assign read_enable = aligned ? {4{pop_all}} : (align_now ? 4'hF : discard);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            aligned <= 1'b0;
        end else if (flush || skew_now || lock_lost) begin
            aligned <= 1'b0;
        end else if (align_now) begin
            aligned <= 1'b1;
        end
    end

    // pop register
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pop_valid <= 1'b0;
        end else begin
            pop_valid <= pop_all && !flush && !skew_now && !lock_lost;
        end
    end

    always @(posedge clk) begin
        pop_marker <= head_marker;
        pop_data <= {head_data[31:0], head_data[64:33], head_data[97:66], head_data[130:99]};
    end

    assign stripe_valid = pop_valid && !(|pop_marker);
    assign stripe_data = pop_data;

    // training stripes
    assign stripe_ts1 = (pop_data == {32'hBC01_004A, 32'hBC01_014A, 32'hBC01_024A, 32'hBC01_034A});
    assign stripe_ts2 = (pop_data == {32'hBC02_004A, 32'hBC02_014A, 32'hBC02_024A, 32'hBC02_034A});

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ts1_stripe <= 1'b0;
            ts2_stripe <= 1'b0;
            skew_error <= 1'b0;
        end else begin
            ts1_stripe <= stripe_valid && stripe_ts1 && !link_up && !flush;
            ts2_stripe <= stripe_valid && stripe_ts2 && !link_up && !flush;
            skew_error <= skew_now && !flush;
        end
    end

endmodule
