module wl_lane_aligner #(
    parameter integer LANE = 0
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [31:0] rx_data,
    input  wire        rx_valid,
    input  wire        fifo_full,
    output reg         write_enable,
    output reg  [32:0] write_data,
    output reg         locked
);

    localparam [1:0] HUNT = 2'd0;
    localparam [1:0] WAIT_MARKER = 2'd1;
    localparam [1:0] RUN = 2'd2;

    localparam [31:0] MARKER = 32'hC3A5_5A3C;
    localparam [7:0] LANE_NUMBER = LANE[7:0];

    // input registers
    reg [31:0] data_in;
    reg        valid_in;

    always @(posedge clk) begin
        data_in <= rx_data;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_in <= 1'b0;
        end else begin
            valid_in <= rx_valid;
        end
    end

    // word decode
    wire is_marker = (data_in == MARKER);
    wire is_training = ((data_in[31:16] == 16'hBC01) || (data_in[31:16] == 16'hBC02)) &&
                       (data_in[15:8] == LANE_NUMBER) &&
                       (data_in[7:0] == 8'h4A);

    reg [1:0] state;
    reg [2:0] training_count;
    reg [9:0] word_count;
    reg [5:0] idle_count;

    // lane errors
    wire idle_timeout = !valid_in && (idle_count == 6'd63);
    wire overflow = write_enable && fifo_full;
    wire marker_missing = (state == RUN) && valid_in && (word_count == 10'd0) && !is_marker;
    wire lane_error = idle_timeout || overflow || marker_missing;

    wire marker_found = (state == WAIT_MARKER) && valid_in && is_marker;
    wire write_next = marker_found || ((state == RUN) && valid_in);
    wire marker_flag = marker_found || (word_count == 10'd0);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            idle_count <= 6'd0;
        end else if (valid_in) begin
            idle_count <= 6'd0;
        end else if (!idle_timeout) begin
            idle_count <= idle_count + 6'd1;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= HUNT;
            training_count <= 3'd0;
            word_count <= 10'd0;
        end else if (lane_error) begin
            state <= HUNT;
            training_count <= 3'd0;
        end else begin
            case (state)
                HUNT: begin
                    if (valid_in && is_training) begin
                        training_count <= training_count + 3'd1;
                        if (training_count == 3'd7) begin
                            state <= WAIT_MARKER;
                        end
                    end else if (valid_in) begin
                        training_count <= 3'd0;
                    end
                end
                WAIT_MARKER: begin
                    if (marker_found) begin
                        state <= RUN;
                        word_count <= 10'd1;
                    end
                end
                RUN: begin
                    if (valid_in) begin
                        word_count <= word_count + 10'd1;
                    end
                end
                default: begin
                    state <= HUNT;
                end
            endcase
        end
    end

    // deskew buffer write
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_enable <= 1'b0;
        end else begin
            write_enable <= write_next && !lane_error;
        end
    end

    always @(posedge clk) begin
        write_data <= {marker_flag, data_in};
    end

    // lock flag for the core, from a register so that the synchronizer never sees a decode glitch
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            locked <= 1'b0;
        end else begin
            locked <= (state == RUN) && !lane_error;
        end
    end

endmodule
