module wl_clock_mux (
    input  wire func_clk,
    input  wire test_clk,
    input  wire test_mode,
    input  wire test_mode_n,
    output wire clk
);

    AO22x2_ASAP7_75t_L u_mux (
        .A1(func_clk),
        .A2(test_mode_n),
        .B1(test_clk),
        .B2(test_mode),
        .Y(clk)
    );

endmodule
