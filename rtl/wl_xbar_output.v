module wl_xbar_output (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         queue_valid,
    input  wire [127:0] queue_data,
    input  wire         queue_sop,
    input  wire         queue_eop,
    input  wire [1:0]   queue_dwords,
    input  wire [3:0]   queue_vl,
    output wire         queue_pop,
    input  wire         resp_valid,
    input  wire [127:0] resp_data,
    output wire         resp_ready,
    output reg          xbar_rx_valid,
    input  wire         xbar_rx_ready,
    output reg  [127:0] xbar_rx_data,
    output reg  [3:0]   xbar_rx_vl,
    output reg          xbar_rx_sop,
    output reg          xbar_rx_eop,
    output reg  [1:0]   xbar_rx_dwords
);

    reg         resp_held;
    reg [127:0] resp_word;
    reg         in_packet;

    // one-entry response holding register keeps resp_ready off the crossbar ready path
    assign resp_ready = ~resp_held;

    // source selection, responses only between packets
    wire load = ~xbar_rx_valid | xbar_rx_ready;
    wire resp_next = resp_held & ~in_packet;
    wire take_resp = load & resp_next;
    wire take_queue = load & queue_valid & ~resp_next;

    // The next word and its fields are chosen without the crossbar's ready, which only enables
    // their load. In a cycle that takes no word the registers load the queue's head while valid
    // falls.
    wire [127:0] next_data = resp_next ? resp_word : queue_data;

    assign queue_pop = take_queue;

    always @(posedge clk) begin
        if (resp_valid & ~resp_held) begin
            resp_word <= resp_data;
        end
    end

    always @(posedge clk) begin
        if (load) begin
            xbar_rx_data <= next_data;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            resp_held <= 1'b0;
            in_packet <= 1'b0;
            xbar_rx_valid <= 1'b0;
            xbar_rx_vl <= 4'd0;
            xbar_rx_sop <= 1'b0;
            xbar_rx_eop <= 1'b0;
            xbar_rx_dwords <= 2'd0;
        end else begin
            if (take_resp) begin
                resp_held <= 1'b0;
            end else if (resp_valid) begin
                resp_held <= 1'b1;
            end

            if (take_queue) begin
                in_packet <= ~queue_eop;
            end

            if (load) begin
                xbar_rx_valid <= resp_next | queue_valid;
                xbar_rx_vl <= resp_next ? 4'hE : queue_vl;
                xbar_rx_sop <= resp_next | queue_sop;
                xbar_rx_eop <= resp_next | queue_eop;
                xbar_rx_dwords <= resp_next ? 2'd3 : queue_dwords;
            end
        end
    end

endmodule
