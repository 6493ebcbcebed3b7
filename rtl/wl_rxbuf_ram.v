module wl_rxbuf_ram (
    input  wire         clk,
    input  wire         write_enable,
    input  wire [6:0]   write_address,
    input  wire [127:0] write_data,
    input  wire         read_enable,
    input  wire [6:0]   read_address,
    output wire [127:0] read_data
);

    // two 64-bit macros side by side make one 128-bit bank
    fakeregfile_128x64 u_ram_high (
        .rclk(clk),
        .wclk(clk),
        .ren_in(read_enable),
        .raddr_in(read_address),
        .rdata_out(read_data[127:64]),
        .wen_in(write_enable),
        .waddr_in(write_address),
        .wdata_in(write_data[127:64]),
        .wmask_in({64{1'b1}})
    );

    fakeregfile_128x64 u_ram_low (
        .rclk(clk),
        .wclk(clk),
        .ren_in(read_enable),
        .raddr_in(read_address),
        .rdata_out(read_data[63:0]),
        .wen_in(write_enable),
        .waddr_in(write_address),
        .wdata_in(write_data[63:0]),
        .wmask_in({64{1'b1}})
    );

endmodule
