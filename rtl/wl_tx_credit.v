module wl_tx_credit (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        flush,

    // head packets and grants
    input  wire [7:0]  request,
    input  wire [55:0] request_credits,
    input  wire        grant,
    input  wire [3:0]  grant_class,
    input  wire [6:0]  grant_credits,

    // received flow-control packets
    input  wire        fc_valid,
    input  wire [2:0]  fc_op_upper,
    input  wire [3:0]  fc_vl,
    input  wire [11:0] fc_fccl,

    output reg  [7:0]  eligible
);

    reg  [11:0] granted [0:7];
    reg  [11:0] limit [0:7];
    reg  [7:0]  initialized;
    wire        fc_update = fc_valid & ~fc_vl[3] & (fc_op_upper == 3'd0);
    integer     vl;

    // granted count and credit limit per data VL
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            initialized <= 8'd0;
            for (vl = 0; vl < 8; vl = vl + 1) begin
                granted[vl] <= 12'd0;
                limit[vl] <= 12'd0;
            end
        end else if (flush) begin
            initialized <= 8'd0;
            for (vl = 0; vl < 8; vl = vl + 1) begin
                granted[vl] <= 12'd0;
                limit[vl] <= 12'd0;
            end
        end else begin
            for (vl = 0; vl < 8; vl = vl + 1) begin
                if (grant && grant_class == vl[3:0]) begin
                    granted[vl] <= granted[vl] + {5'd0, grant_credits};
                end
                if (fc_update && fc_vl[2:0] == vl[2:0]) begin
                    limit[vl] <= fc_fccl;
                    initialized[vl] <= 1'b1;
                end
            end
        end
    end

    // eligibility for the head packet, modulo 4096
    genvar index;

    generate
        for (index = 0; index < 8; index = index + 1) begin : g_eligible
            wire [11:0] margin = limit[index] - granted[index] - {5'd0, request_credits[7*index +: 7]};

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    eligible[index] <= 1'b0;
                end else begin
                    eligible[index] <= request[index] & initialized[index] & (~margin[11] | (margin == 12'h800));
                end
            end
        end
    endgenerate

endmodule
