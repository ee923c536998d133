// Block decoder: a 128-bit block to sixteen texels of eight INT8 latents.
// A block is held for four cycles, and each cycle decodes one 2x2 quad of texels
// (quad k covers ty[1] = k[1], tx[1] = k[0]) into the four latent banks of the
// line's mip parity. The fourth write also marks the line done.
module decompress (
    input clk,
    input rst_n,
    input scan_en,

    input blk_valid,
    input [127:0] blk_data,
    input [4:0] blk_line,
    output blk_ready,

    output [7:0] wr_en,
    output [47:0] wr_addr,
    output [511:0] wr_data,

    output line_done_valid,
    output [4:0] line_done_line
);

    // block hold
    wire block_clk;
    reg [127:0] block;
    reg [4:0] line;
    reg busy;
    reg [1:0] quad;

    clock_gate u_block_gate (
        .CLK(clk),
        .ENA(blk_valid),
        .SE(scan_en),
        .GCLK(block_clk)
    );

    always @(posedge block_clk) begin
        block <= blk_data;
        line <= blk_line;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            busy <= 1'b0;
            quad <= 2'd0;
        end else if (blk_valid) begin
            busy <= 1'b1;
            quad <= 2'd0;
        end else if (busy) begin
            busy <= quad != 2'd3;
            quad <= quad + 2'd1;
        end
    end

    // A read issued in this cycle delivers its block in the next one. The block register
    // can take it then if the third or fourth quad is being decoded now.
    assign blk_ready = !blk_valid && (!busy || quad[1]);

    // texel decode
    //
    // E = 17q turns ((E0 << 4) + (E1 - E0) w + 8) >> 4 into s + ((s + 8) >> 4),
    // where s = 16 q0 + (q1 - q0) w lies in 0..240. The product is split as
    // w = 4 w[3:2] + w[1:0] so that the multiples of (q1 - q0) are formed once per
    // channel and each texel only selects two of them and adds. The rounding step
    // is left for the cycle of the bank write to keep the decode cycle short.
    wire [255:0] scaled;
    wire [31:0] base [0:7];
    wire [27:0] multiple [0:7];

    genvar texel;
    genvar channel;
    generate
        for (channel = 0; channel < 8; channel = channel + 1) begin : channel_multiples
            wire [3:0] low = block[4 * channel +: 4];
            wire [3:0] high = block[32 + 4 * channel +: 4];
            wire [5:0] sum = {2'b00, low} + {2'b00, high};
            wire [5:0] near_low = sum + {1'b0, low, 1'b0};
            wire [5:0] near_high = sum + {1'b0, high, 1'b0};
            wire [6:0] step = {3'b000, high} - {3'b000, low};
            wire [6:0] triple = {2'b00, high, 1'b0} + {3'b000, high} - {2'b00, low, 1'b0} - {3'b000, low};

            // base k = 16 q0 + 4k (q1 - q0), multiple j = j (q1 - q0)
            assign base[channel] = {near_high, 2'b00, sum[4:0], 3'b000, near_low, 2'b00, low, 4'b0000};
            assign multiple[channel] = {triple, step[5:0], 1'b0, step, 7'd0};
        end

        for (texel = 0; texel < 4; texel = texel + 1) begin : texels_of_quad
            localparam [1:0] POSITION = texel;
            wire [3:0] index = {quad[1], POSITION[1], quad[0], POSITION[0]};
            wire [3:0] weight = block[64 + 4 * index +: 4];

            for (channel = 0; channel < 8; channel = channel + 1) begin : channels
                wire [7:0] coarse = base[channel][8 * weight[3:2] +: 8];
                wire [6:0] fine = multiple[channel][7 * weight[1:0] +: 7];

                assign scaled[64 * texel + 8 * channel +: 8] = coarse + {fine[6], fine};
            end
        end
    endgenerate

    // bank writes
    wire write_clk;
    reg write_valid;
    reg write_last;
    reg [4:0] write_line;
    reg [1:0] write_quad;
    reg [255:0] write_scaled;

    clock_gate u_write_gate (
        .CLK(clk),
        .ENA(busy),
        .SE(scan_en),
        .GCLK(write_clk)
    );

    always @(posedge write_clk) begin
        write_scaled <= scaled;
        write_line <= line;
        write_quad <= quad;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            write_valid <= 1'b0;
            write_last <= 1'b0;
        end else begin
            write_valid <= busy;
            write_last <= busy && quad == 2'd3;
        end
    end

    // rounding, s + ((s + 8) >> 4) = s + s[7:4] + s[3] done nibble by nibble
    wire [255:0] texels;

    genvar element;
    generate
        for (element = 0; element < 32; element = element + 1) begin : rounding
            wire [7:0] value = write_scaled[8 * element +: 8];
            wire [4:0] low_sum = {1'b0, value[7:4]} + {1'b0, value[3:0]} + {4'b0000, value[3]};
            wire [3:0] high_sum = value[7:4] + {3'b000, low_sum[4]};

            // value - 128 flips the top bit
            assign texels[8 * element +: 8] = {!high_sum[3], high_sum[2:0], low_sum[3:0]};
        end
    endgenerate

    genvar bank;
    generate
        for (bank = 0; bank < 8; bank = bank + 1) begin : banks
            localparam [2:0] BANK = bank;

            assign wr_en[bank] = write_valid && write_line[4] == BANK[2];
            assign wr_addr[6 * bank +: 6] = {write_line[3:0], write_quad};
            assign wr_data[64 * bank +: 64] = texels[64 * (bank % 4) +: 64];
        end
    endgenerate

    assign line_done_valid = write_last;
    assign line_done_line = write_line;

endmodule
