// Texel footprint of a sample on two adjacent mips, its trilinear weights and its block list.
// Five register stages: mip pair, texel coordinates, row weights ay * az, the products with
// ax, and last the tap weights and the block list. The whole pipeline
// moves together and stops only while its last stage holds a pixel that latent_tags has not
// taken, so it accepts one request a cycle.
module footprint (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         pix_valid,
    output wire         pix_ready,
    // The low 12 bits of u and v lie below the fraction of a 4096-texel mip.
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [107:0] pix_req,
    /* verilator lint_on UNUSEDSIGNAL */

    output reg          desc_valid,
    input  wire         desc_ready,
    output wire [39:0]  desc_first_tag,
    output reg  [3:0]   desc_nblocks,
    output reg  [279:0] desc_block_tag,
    output reg  [23:0]  desc_tap_block,
    output reg  [31:0]  desc_tap_texel,
    output reg  [7:0]   desc_tap_present,
    output reg  [63:0]  desc_weight
);

    genvar g;

    // Pipeline control
    reg  [4:1] valid;
    wire       move = ~desc_valid | desc_ready;
    wire [5:1] stage_clk;
    wire [5:1] load = {5{move}} & {valid, pix_valid};

    assign pix_ready = move;

    always @(posedge clk) begin
        if (!rst_n) begin
            valid <= 4'd0;
            desc_valid <= 1'b0;
        end else if (move) begin
            valid <= {valid[3:1], pix_valid};
            desc_valid <= valid[4];
        end
    end

    generate
        for (g = 1; g <= 5; g = g + 1) begin : gate
            clock_gate u_gate (
                .CLK  (clk),
                .ENA  (load[g]),
                .SE   (scan_en),
                .GCLK (stage_clk[g])
            );
        end
    endgenerate

    // Request fields
    wire [15:0] req_tex_id = pix_req[107:92];
    wire [3:0]  req_mips = pix_req[91:88];
    wire [3:0]  req_log2_h = pix_req[87:84];
    wire [3:0]  req_log2_w = pix_req[83:80];
    wire [7:0]  req_level = pix_req[79:72];
    wire [7:0]  req_fraction = pix_req[71:64];

    // Stage 1: mip pair
    // Mips 0 and 1 both mean a one-mip texture. LOD at or past the last mip uses the last
    // two mips with the whole weight on the smaller one.
    wire        one_mip = req_mips[3:1] == 3'd0;
    wire [3:0]  top_level = req_mips - 4'd1;
    wire        clamped = req_level >= {4'd0, top_level};
    wire [3:0]  base_level = one_mip ? 4'd0 : clamped ? req_mips - 4'd2 : req_level[3:0];
    wire [8:0]  mip_fraction = one_mip ? 9'd0 : clamped ? 9'd256 : {1'b0, req_fraction};
    wire [3:0]  level [0:1];

    assign level[0] = base_level;
    assign level[1] = base_level + 4'd1;

    reg  [15:0] tex_id1;
    reg  [3:0]  base1;
    reg         one_mip1;
    reg  [8:0]  fraction1;
    reg  [19:0] u1;
    reg  [19:0] v1;

    always @(posedge stage_clk[1]) begin
        tex_id1 <= req_tex_id;
        base1 <= base_level;
        one_mip1 <= one_mip;
        fraction1 <= mip_fraction;
        u1 <= pix_req[31:12];
        v1 <= pix_req[63:44];
    end

    // Shared fields of later stages
    reg  [15:0] tex_id2;
    reg  [3:0]  base2;
    reg         one_mip2;
    reg  [15:0] tex_id3;
    reg  [3:0]  base3;
    reg         one_mip3;
    reg  [15:0] tex_id4;
    reg  [3:0]  base4;
    reg         one_mip4;

    always @(posedge stage_clk[2]) begin
        tex_id2 <= tex_id1;
        base2 <= base1;
        one_mip2 <= one_mip1;
    end

    always @(posedge stage_clk[3]) begin
        tex_id3 <= tex_id2;
        base3 <= base2;
        one_mip3 <= one_mip2;
    end

    always @(posedge stage_clk[4]) begin
        tex_id4 <= tex_id3;
        base4 <= base3;
        one_mip4 <= one_mip3;
    end

    // Per mip stages 1 to 4
    wire [47:0] x4;
    wire [47:0] y4;
    wire [1:0]  same_x4;
    wire [1:0]  same_y4;
    wire [63:0] weight4;

    generate
        for (g = 0; g < 2; g = g + 1) begin : mip
            // Stage 1: mip size
            reg  [3:0]  width1;
            reg  [3:0]  height1;

            always @(posedge stage_clk[1]) begin
                width1 <= (req_log2_w > level[g]) ? req_log2_w - level[g] : 4'd0;
                height1 <= (req_log2_h > level[g]) ? req_log2_h - level[g] : 4'd0;
            end

            // Stage 2: texel coordinates with repeat wrap
            // u and v become (size + 8)-bit fixed point. The sample point sits half a texel
            // past the texel corner, so the lower tap is the integer part minus one when
            // fraction bit 7 is clear and the upper tap the integer part plus bit 7.
            wire [19:0] x_fixed = u1 >> (4'd12 - width1);
            wire [19:0] y_fixed = v1 >> (4'd12 - height1);
            wire [7:0]  y_fraction = {~y_fixed[7], y_fixed[6:0]};

            reg  [11:0] x0_2;
            reg  [11:0] x1_2;
            reg  [11:0] y0_2;
            reg  [11:0] y1_2;
            reg  [7:0]  x_fraction2;
            reg  [7:0]  y_fraction2;
            reg  [8:0]  y_rest2;
            reg  [8:0]  mip_weight2;

            always @(posedge stage_clk[2]) begin
                x0_2 <= (x_fixed[19:8] - {11'd0, ~x_fixed[7]}) & ~(12'hfff << width1);
                x1_2 <= (x_fixed[19:8] + {11'd0, x_fixed[7]}) & ~(12'hfff << width1);
                y0_2 <= (y_fixed[19:8] - {11'd0, ~y_fixed[7]}) & ~(12'hfff << height1);
                y1_2 <= (y_fixed[19:8] + {11'd0, y_fixed[7]}) & ~(12'hfff << height1);
                x_fraction2 <= {~x_fixed[7], x_fixed[6:0]};
                y_fraction2 <= y_fraction;
                y_rest2 <= 9'd256 - {1'b0, y_fraction};
                mip_weight2 <= (g == 0) ? 9'd256 - fraction1 : fraction1;
            end

            // Stage 3: row weights ay * az, and which taps share a block
            reg  [11:0] x0_3;
            reg  [11:0] x1_3;
            reg  [11:0] y0_3;
            reg  [11:0] y1_3;
            reg  [7:0]  x_fraction3;
            reg  [16:0] row3 [0:1];
            reg         same_x3;
            reg         same_y3;

            always @(posedge stage_clk[3]) begin
                x0_3 <= x0_2;
                x1_3 <= x1_2;
                y0_3 <= y0_2;
                y1_3 <= y1_2;
                x_fraction3 <= x_fraction2;
                row3[0] <= y_rest2 * mip_weight2;
                row3[1] <= y_fraction2 * mip_weight2;
                same_x3 <= x0_2[11:2] == x1_2[11:2];
                same_y3 <= y0_2[11:2] == y1_2[11:2];
            end

            // Stage 4: fx * row weight
            reg  [11:0] x0_4;
            reg  [11:0] x1_4;
            reg  [11:0] y0_4;
            reg  [11:0] y1_4;
            reg  [16:0] row4 [0:1];
            reg  [23:0] right4 [0:1];
            reg         same_x4_held;
            reg         same_y4_held;

            always @(posedge stage_clk[4]) begin
                x0_4 <= x0_3;
                x1_4 <= x1_3;
                y0_4 <= y0_3;
                y1_4 <= y1_3;
                row4[0] <= row3[0];
                row4[1] <= row3[1];
                right4[0] <= x_fraction3 * row3[0];
                right4[1] <= x_fraction3 * row3[1];
                same_x4_held <= same_x3;
                same_y4_held <= same_y3;
            end

            assign x4[g * 24 +: 24] = {x1_4, x0_4};
            assign y4[g * 24 +: 24] = {y1_4, y0_4};
            assign same_x4[g] = same_x4_held;
            assign same_y4[g] = same_y4_held;

            // Tap weights, (256 - fx) * row for the left taps and fx * row for the right
            genvar row;
            for (row = 0; row < 2; row = row + 1) begin : tap
                // The low 16 bits of the product only carry into the weight.
                /* verilator lint_off UNUSEDSIGNAL */
                wire [24:0] product = {row4[row], 8'd0} - {1'b0, right4[row]};
                /* verilator lint_on UNUSEDSIGNAL */
                wire [8:0]  left = product[24:16];

                assign weight4[g * 32 + row * 16 +: 8] = left[8] ? 8'd255 : left[7:0];
                assign weight4[g * 32 + row * 16 + 8 +: 8] = right4[row][23:16];
            end
        end
    endgenerate

    // Stage 5: block list, mip 0 blocks first, each in the order of its first tap
    reg [39:0] tap_tag [0:7];
    reg [3:0]  texel [0:7];
    reg [39:0] mip_list [0:7];
    reg [1:0]  mip_index [0:7];
    reg [3:0]  mip_blocks [0:1];
    reg [39:0] block_tag [0:7];
    reg [1:0]  position;
    reg [11:0] tap_x;
    reg [11:0] tap_y;
    integer    t;
    integer    s;
    integer    k;

    always @(*) begin
        for (t = 0; t < 8; t = t + 1) begin
            tap_x = x4[(t / 4) * 24 + (t % 2) * 12 +: 12];
            tap_y = y4[(t / 4) * 24 + ((t / 2) % 2) * 12 +: 12];
            tap_tag[t] = {tex_id4, (t < 4) ? base4 : base4 + 4'd1, tap_y[11:4], tap_x[11:4], tap_y[3:2], tap_x[3:2]};
            texel[t] = {tap_y[1:0], tap_x[1:0]};
        end
        for (s = 0; s < 2; s = s + 1) begin
            mip_list[4 * s] = tap_tag[4 * s];
            mip_list[4 * s + 1] = same_x4[s] ? tap_tag[4 * s + 2] : tap_tag[4 * s + 1];
            mip_list[4 * s + 2] = tap_tag[4 * s + 2];
            mip_list[4 * s + 3] = tap_tag[4 * s + 3];
            mip_index[4 * s] = 2'd0;
            mip_index[4 * s + 1] = same_x4[s] ? 2'd0 : 2'd1;
            mip_index[4 * s + 2] = same_y4[s] ? 2'd0 : same_x4[s] ? 2'd1 : 2'd2;
            mip_index[4 * s + 3] = (same_x4[s] & same_y4[s]) ? 2'd0 : (same_x4[s] | same_y4[s]) ? 2'd1 : 2'd3;
            mip_blocks[s] = (same_x4[s] & same_y4[s]) ? 4'd1 : (same_x4[s] | same_y4[s]) ? 4'd2 : 4'd4;
        end
        for (k = 0; k < 8; k = k + 1) begin
            position = k[1:0] - mip_blocks[0][1:0];
            block_tag[k] = (k[3:0] < mip_blocks[0]) ? mip_list[k] : mip_list[4 + position];
        end
    end

    // The first block goes to latent_tags as the pixel enters the last stage, the rest of
    // the list from the last stage.
    assign desc_first_tag = block_tag[0];

    generate
        for (g = 0; g < 8; g = g + 1) begin : out
            if (g > 0) begin : listed
                always @(posedge stage_clk[5]) begin
                    desc_block_tag[g * 40 - 40 +: 40] <= block_tag[g];
                end
            end

            always @(posedge stage_clk[5]) begin
                desc_weight[g * 8 +: 8] <= weight4[g * 8 +: 8];
                if (g < 4) begin
                    desc_tap_block[g * 3 +: 3] <= {1'b0, mip_index[g]};
                    desc_tap_texel[g * 4 +: 4] <= texel[g];
                    desc_tap_present[g] <= 1'b1;
                end else begin
                    desc_tap_block[g * 3 +: 3] <= one_mip4 ? 3'd0 : mip_blocks[0][2:0] + {1'b0, mip_index[g]};
                    desc_tap_texel[g * 4 +: 4] <= one_mip4 ? 4'd0 : texel[g];
                    desc_tap_present[g] <= ~one_mip4;
                end
            end
        end
    endgenerate

    always @(posedge stage_clk[5]) begin
        desc_nblocks <= mip_blocks[0] + (one_mip4 ? 4'd0 : mip_blocks[1]);
    end

endmodule
