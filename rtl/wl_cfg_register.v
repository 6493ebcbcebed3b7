module wl_cfg_register #(
    parameter integer     WIDTH = 8,
    parameter [WIDTH-1:0] RESET_VALUE = {WIDTH{1'b0}}
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             scan_en,
    input  wire             write,
    input  wire [WIDTH-1:0] d,
    output reg  [WIDTH-1:0] q
);

    // the gate stays open in reset, so the register is also cleared when
    // reset is already low at the first clock edge
    wire gated_clk;
    wire enable = write | ~rst_n;

    wl_clock_gate u_clock_gate (
        .clk(clk),
        .enable(enable),
        .scan_en(scan_en),
        .gated_clk(gated_clk)
    );

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            q <= RESET_VALUE;
        end else begin
            q <= d;
        end
    end

endmodule
