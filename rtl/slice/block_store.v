// Compressed blocks: four 256x64 macros, one beat of 256 bits per address
module block_store (
    input clk,
    input rst_n,

    input fill_write,
    input [4:0] fill_slot,
    input [2:0] fill_beat,
    input [255:0] fill_data,

    input rd_valid,
    input [7:0] rd_addr,
    input rd_half,
    input [4:0] rd_line,

    output reg blk_valid,
    output [127:0] blk_data,
    output reg [4:0] blk_line
);

    // A fill takes all four macros, so it wins over a read in the same cycle.
    wire read = rd_valid && !fill_write;
    wire [7:0] address = fill_write ? {fill_slot, fill_beat} : rd_addr;
    wire [3:0] enable = {4{fill_write}} | {{2{read && rd_half}}, {2{read && !rd_half}}};
    wire [255:0] rdata;
    reg half;

    sram_256x64_sp u_bank0 (
        .clk(clk),
        .ce(enable[0]),
        .we(fill_write),
        .addr(address),
        .wdata(fill_data[63:0]),
        .rdata(rdata[63:0])
    );

    sram_256x64_sp u_bank1 (
        .clk(clk),
        .ce(enable[1]),
        .we(fill_write),
        .addr(address),
        .wdata(fill_data[127:64]),
        .rdata(rdata[127:64])
    );

    sram_256x64_sp u_bank2 (
        .clk(clk),
        .ce(enable[2]),
        .we(fill_write),
        .addr(address),
        .wdata(fill_data[191:128]),
        .rdata(rdata[191:128])
    );

    sram_256x64_sp u_bank3 (
        .clk(clk),
        .ce(enable[3]),
        .we(fill_write),
        .addr(address),
        .wdata(fill_data[255:192]),
        .rdata(rdata[255:192])
    );

    // read data follows one cycle later
    always @(posedge clk) begin
        if (!rst_n)
            blk_valid <= 1'b0;
        else
            blk_valid <= read;
    end

    always @(posedge clk) begin
        half <= rd_half;
        blk_line <= rd_line;
    end

    assign blk_data = half ? rdata[255:128] : rdata[127:0];

endmodule
