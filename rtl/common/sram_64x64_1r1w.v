// 64x64 register file with one read and one write port on the kit macro
module sram_64x64_1r1w (
    input clk,
    input ren,
    input [5:0] raddr,
    output [63:0] rdata,
    input wen,
    input [5:0] waddr,
    input [63:0] wdata
);

    fakeregfile_64x64 u_macro (
        .rclk(clk),
        .ren_in(ren),
        .raddr_in(raddr),
        .rdata_out(rdata),
        .wclk(clk),
        .wen_in(wen),
        .waddr_in(waddr),
        .wdata_in(wdata),
        .wmask_in({64{1'b1}})
    );

endmodule
