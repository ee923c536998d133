// Decoded latents: eight 64x64 register files, one texel per word
module latent_banks (
    input clk,

    input [7:0] wr_en,
    input [47:0] wr_addr,
    input [511:0] wr_data,

    input [7:0] rd_en,
    input [47:0] rd_addr,
    output [511:0] rd_data
);

    sram_64x64_1r1w u_bank0 (
        .clk(clk),
        .ren(rd_en[0]),
        .raddr(rd_addr[5:0]),
        .rdata(rd_data[63:0]),
        .wen(wr_en[0]),
        .waddr(wr_addr[5:0]),
        .wdata(wr_data[63:0])
    );

    sram_64x64_1r1w u_bank1 (
        .clk(clk),
        .ren(rd_en[1]),
        .raddr(rd_addr[11:6]),
        .rdata(rd_data[127:64]),
        .wen(wr_en[1]),
        .waddr(wr_addr[11:6]),
        .wdata(wr_data[127:64])
    );

    sram_64x64_1r1w u_bank2 (
        .clk(clk),
        .ren(rd_en[2]),
        .raddr(rd_addr[17:12]),
        .rdata(rd_data[191:128]),
        .wen(wr_en[2]),
        .waddr(wr_addr[17:12]),
        .wdata(wr_data[191:128])
    );

    sram_64x64_1r1w u_bank3 (
        .clk(clk),
        .ren(rd_en[3]),
        .raddr(rd_addr[23:18]),
        .rdata(rd_data[255:192]),
        .wen(wr_en[3]),
        .waddr(wr_addr[23:18]),
        .wdata(wr_data[255:192])
    );

    sram_64x64_1r1w u_bank4 (
        .clk(clk),
        .ren(rd_en[4]),
        .raddr(rd_addr[29:24]),
        .rdata(rd_data[319:256]),
        .wen(wr_en[4]),
        .waddr(wr_addr[29:24]),
        .wdata(wr_data[319:256])
    );

    sram_64x64_1r1w u_bank5 (
        .clk(clk),
        .ren(rd_en[5]),
        .raddr(rd_addr[35:30]),
        .rdata(rd_data[383:320]),
        .wen(wr_en[5]),
        .waddr(wr_addr[35:30]),
        .wdata(wr_data[383:320])
    );

    sram_64x64_1r1w u_bank6 (
        .clk(clk),
        .ren(rd_en[6]),
        .raddr(rd_addr[41:36]),
        .rdata(rd_data[447:384]),
        .wen(wr_en[6]),
        .waddr(wr_addr[41:36]),
        .wdata(wr_data[447:384])
    );

    sram_64x64_1r1w u_bank7 (
        .clk(clk),
        .ren(rd_en[7]),
        .raddr(rd_addr[47:42]),
        .rdata(rd_data[511:448]),
        .wen(wr_en[7]),
        .waddr(wr_addr[47:42]),
        .wdata(wr_data[511:448])
    );

endmodule
