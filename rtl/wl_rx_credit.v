module wl_rx_credit (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        flush,
    input  wire        abr_valid,
    input  wire [2:0]  abr_vl,
    input  wire [6:0]  abr_credits,
    input  wire        fc_valid,
    input  wire [3:0]  fc_vl,
    input  wire [2:0]  fc_op_upper,
    input  wire [11:0] fc_fctbs,
    input  wire [63:0] free_credits,
    output wire [95:0] fccl
);

    // a received FCTBS reaches ABR RESYNC_DELAY cycles after fc_valid. The eop of the data frame
    // just ahead of an FC frame trails fc_valid by up to about four cycles (realigner queue and
    // CRC stages), and the FCTBS counts that frame already, so the resync must come after it.
    // A data frame behind the FC frame that is counted before the resync only leaves ABR low
    // until the next flow-control packet, which is the safe side.
    localparam integer RESYNC_DELAY = 8;

    reg [15:0] fc_delay [0:RESYNC_DELAY-1];
    integer stage;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (stage = 0; stage < RESYNC_DELAY; stage = stage + 1) begin
                fc_delay[stage] <= 16'd0;
            end
        end else begin
            fc_delay[0] <= {fc_valid & ~fc_vl[3] & (fc_op_upper == 3'd0) & ~flush, fc_vl[2:0], fc_fctbs};
            for (stage = 1; stage < RESYNC_DELAY; stage = stage + 1) begin
                fc_delay[stage] <= {fc_delay[stage-1][15] & ~flush, fc_delay[stage-1][14:0]};
            end
        end
    end

    wire        apply_valid = fc_delay[RESYNC_DELAY-1][15];
    wire [2:0]  apply_vl = fc_delay[RESYNC_DELAY-1][14:12];
    wire [11:0] apply_fctbs = fc_delay[RESYNC_DELAY-1][11:0];

    // adjusted blocks received and credit limit
    reg [95:0] abr;
    reg [95:0] limit;

    genvar vl;
    generate
        for (vl = 0; vl < 8; vl = vl + 1) begin : g_vl
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    abr[12*vl +: 12] <= 12'd0;
                    limit[12*vl +: 12] <= 12'd0;
                end else begin
                    if (flush) begin
                        abr[12*vl +: 12] <= 12'd0;
                    end else if (apply_valid & (apply_vl == vl)) begin
                        abr[12*vl +: 12] <= apply_fctbs;
                    end else if (abr_valid & (abr_vl == vl)) begin
                        abr[12*vl +: 12] <= abr[12*vl +: 12] + {5'd0, abr_credits};
                    end
                    limit[12*vl +: 12] <= abr[12*vl +: 12] + {4'd0, free_credits[8*vl +: 8]};
                end
            end
        end
    endgenerate

    assign fccl = limit;

endmodule
