module wl_cfg_counter (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        increment,
    output reg  [15:0] count
);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count <= 16'd0;
        end else if (increment && count != 16'hFFFF) begin
            count <= count + 16'd1;
        end
    end

endmodule
