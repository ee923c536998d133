// One slice: footprint, latent cache, block store, decompressor and the MAC array
module falconet_slice #(
    parameter LANES = 16,
    parameter CONTEXTS = 4
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    // Chains are stitched after synthesis.
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [3:0]   scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [3:0]   scan_out,

    input  wire         req_valid,
    input  wire [107:0] req_data,
    output wire         req_credit,

    output wire         res_avail,
    input  wire         res_grant,
    output wire [63:0]  res_data,

    output wire         l2_req_pending,
    input  wire         l2_req_grant,
    output wire [35:0]  l2_req_addr,
    output wire [4:0]   l2_req_slot,

    input  wire         l2_fill_valid,
    input  wire [4:0]   l2_fill_slot,
    input  wire [2:0]   l2_fill_beat,
    input  wire [255:0] l2_fill_data,

    input  wire         cfg_valid,
    input  wire [7:0]   cfg_addr,
    input  wire [31:0]  cfg_data
);

    assign scan_out = 4'd0;

    // Reset pin register
    // The reset is registered like every other input, so the slice enters and leaves
    // reset one cycle after its pin.
    reg slice_rst_n;

    always @(posedge clk) begin
        slice_rst_n <= rst_n;
    end

    // Fill and configuration pin registers
    // Both buses go to every slice, so the data registers load only on our own valid.
    reg          fill_valid;
    reg  [4:0]   fill_slot;
    reg  [2:0]   fill_beat;
    reg  [255:0] fill_data;
    reg          config_valid;
    reg  [7:0]   config_addr;
    reg  [31:0]  config_data;
    wire         fill_clk;
    wire         config_clk;

    always @(posedge clk) begin
        if (!slice_rst_n) begin
            fill_valid <= 1'b0;
            config_valid <= 1'b0;
        end else begin
            fill_valid <= l2_fill_valid;
            config_valid <= cfg_valid;
        end
    end

    clock_gate u_fill_gate (
        .CLK  (clk),
        .ENA  (l2_fill_valid),
        .SE   (scan_en),
        .GCLK (fill_clk)
    );

    always @(posedge fill_clk) begin
        fill_slot <= l2_fill_slot;
        fill_beat <= l2_fill_beat;
        fill_data <= l2_fill_data;
    end

    clock_gate u_config_gate (
        .CLK  (clk),
        .ENA  (cfg_valid),
        .SE   (scan_en),
        .GCLK (config_clk)
    );

    always @(posedge config_clk) begin
        config_addr <= cfg_addr;
        config_data <= cfg_data;
    end

    // Cache clear from the top's INVALIDATE sequence, sent at offset 0xFF
    wire cache_clear = config_valid && config_addr == 8'hFF;

    // Requests to footprint
    wire         pix_valid;
    wire         pix_ready;
    wire [107:0] pix_req;

    ingress u_ingress (
        .clk        (clk),
        .rst_n      (slice_rst_n),
        .scan_en    (scan_en),
        .req_valid  (req_valid),
        .req_data   (req_data),
        .req_credit (req_credit),
        .pix_valid  (pix_valid),
        .pix_ready  (pix_ready),
        .pix_req    (pix_req)
    );

    // Footprint to latent tags
    wire         desc_valid;
    wire         desc_ready;
    wire [39:0]  desc_first_tag;
    wire [3:0]   desc_nblocks;
    wire [279:0] desc_block_tag;
    wire [23:0]  desc_tap_block;
    wire [31:0]  desc_tap_texel;
    wire [7:0]   desc_tap_present;
    wire [63:0]  desc_weight;

    footprint u_footprint (
        .clk              (clk),
        .rst_n            (slice_rst_n),
        .scan_en          (scan_en),
        .pix_valid        (pix_valid),
        .pix_ready        (pix_ready),
        .pix_req          (pix_req),
        .desc_valid       (desc_valid),
        .desc_ready       (desc_ready),
        .desc_first_tag   (desc_first_tag),
        .desc_nblocks     (desc_nblocks),
        .desc_block_tag   (desc_block_tag),
        .desc_tap_block   (desc_tap_block),
        .desc_tap_texel   (desc_tap_texel),
        .desc_tap_present (desc_tap_present),
        .desc_weight      (desc_weight)
    );

    // Latent tags
    wire         miss_valid;
    wire         miss_ready;
    wire [39:0]  miss_tag;
    wire [4:0]   miss_line;
    wire         push_valid;
    wire         push_ready;
    wire [3:0]   push_nblocks;
    wire [39:0]  push_block_line;
    wire [23:0]  push_tap_block;
    wire [31:0]  push_tap_texel;
    wire [7:0]   push_tap_present;
    wire [63:0]  push_weight;
    wire         line_done_valid;
    wire [4:0]   line_done_line;
    wire         release_valid;
    wire [7:0]   release_mask;
    wire [39:0]  release_line;
    wire [31:0]  line_ready;

    latent_tags u_latent_tags (
        .clk              (clk),
        .rst_n            (slice_rst_n),
        .clear            (cache_clear),
        .scan_en          (scan_en),
        .desc_valid       (desc_valid),
        .desc_ready       (desc_ready),
        .desc_first_tag   (desc_first_tag),
        .desc_nblocks     (desc_nblocks),
        .desc_block_tag   (desc_block_tag),
        .desc_tap_block   (desc_tap_block),
        .desc_tap_texel   (desc_tap_texel),
        .desc_tap_present (desc_tap_present),
        .desc_weight      (desc_weight),
        .miss_valid       (miss_valid),
        .miss_ready       (miss_ready),
        .miss_tag         (miss_tag),
        .miss_line        (miss_line),
        .pix_valid        (push_valid),
        .pix_ready        (push_ready),
        .pix_nblocks      (push_nblocks),
        .pix_block_line   (push_block_line),
        .pix_tap_block    (push_tap_block),
        .pix_tap_texel    (push_tap_texel),
        .pix_tap_present  (push_tap_present),
        .pix_weight       (push_weight),
        .line_done_valid  (line_done_valid),
        .line_done_line   (line_done_line),
        .release_valid    (release_valid),
        .release_mask     (release_mask),
        .release_line     (release_line),
        .line_ready       (line_ready)
    );

    // Pixel queue
    wire         px_valid;
    wire         ctx_ready;
    wire [63:0]  px_weight;
    wire [23:0]  px_tap_bank;
    wire [7:0]   px_tap_present;
    wire [7:0]   bank_rd_en;
    wire [47:0]  bank_rd_addr;

    pixel_queue u_pixel_queue (
        .clk              (clk),
        .rst_n            (slice_rst_n),
        .scan_en          (scan_en),
        .push_valid       (push_valid),
        .push_ready       (push_ready),
        .push_nblocks     (push_nblocks),
        .push_block_line  (push_block_line),
        .push_tap_block   (push_tap_block),
        .push_tap_texel   (push_tap_texel),
        .push_tap_present (push_tap_present),
        .push_weight      (push_weight),
        .line_ready       (line_ready),
        .px_valid         (px_valid),
        .ctx_ready        (ctx_ready),
        .px_weight        (px_weight),
        .px_tap_bank      (px_tap_bank),
        .px_tap_present   (px_tap_present),
        .rd_en            (bank_rd_en),
        .rd_addr          (bank_rd_addr),
        .release_valid    (release_valid),
        .release_mask     (release_mask),
        .release_line     (release_line)
    );

    // Tile slots and L2 requests
    wire         fill_write;
    wire         rd_valid;
    wire [7:0]   rd_addr;
    wire         rd_half;
    wire [4:0]   rd_line;
    wire         blk_ready;

    tile_tags u_tile_tags (
        .clk            (clk),
        .rst_n          (slice_rst_n),
        .clear          (cache_clear),
        .scan_en        (scan_en),
        .miss_valid     (miss_valid),
        .miss_ready     (miss_ready),
        .miss_tag       (miss_tag),
        .miss_line      (miss_line),
        .fill_valid     (fill_valid),
        .fill_slot      (fill_slot),
        .fill_beat      (fill_beat),
        .fill_write     (fill_write),
        .rd_valid       (rd_valid),
        .rd_addr        (rd_addr),
        .rd_half        (rd_half),
        .rd_line        (rd_line),
        .blk_ready      (blk_ready),
        .l2_req_pending (l2_req_pending),
        .l2_req_grant   (l2_req_grant),
        .l2_req_addr    (l2_req_addr),
        .l2_req_slot    (l2_req_slot)
    );

    // Compressed blocks
    wire         blk_valid;
    wire [127:0] blk_data;
    wire [4:0]   blk_line;

    block_store u_block_store (
        .clk        (clk),
        .rst_n      (slice_rst_n),
        .fill_write (fill_write),
        .fill_slot  (fill_slot),
        .fill_beat  (fill_beat),
        .fill_data  (fill_data),
        .rd_valid   (rd_valid),
        .rd_addr    (rd_addr),
        .rd_half    (rd_half),
        .rd_line    (rd_line),
        .blk_valid  (blk_valid),
        .blk_data   (blk_data),
        .blk_line   (blk_line)
    );

    // Decoded latents
    wire [7:0]   bank_wr_en;
    wire [47:0]  bank_wr_addr;
    wire [511:0] bank_wr_data;
    wire [511:0] bank_rd_data;

    decompress u_decompress (
        .clk             (clk),
        .rst_n           (slice_rst_n),
        .scan_en         (scan_en),
        .blk_valid       (blk_valid),
        .blk_data        (blk_data),
        .blk_line        (blk_line),
        .blk_ready       (blk_ready),
        .wr_en           (bank_wr_en),
        .wr_addr         (bank_wr_addr),
        .wr_data         (bank_wr_data),
        .line_done_valid (line_done_valid),
        .line_done_line  (line_done_line)
    );

    latent_banks u_latent_banks (
        .clk     (clk),
        .wr_en   (bank_wr_en),
        .wr_addr (bank_wr_addr),
        .wr_data (bank_wr_data),
        .rd_en   (bank_rd_en),
        .rd_addr (bank_rd_addr),
        .rd_data (bank_rd_data)
    );

    // Network weights
    wire [511:0] w1;
    wire [127:0] b1;
    wire [255:0] w2;
    wire [63:0]  b2;
    wire [3:0]   shift_f;
    wire [3:0]   shift_1;
    wire [3:0]   shift_2;

    weights u_weights (
        .clk       (clk),
        .rst_n     (slice_rst_n),
        .scan_en   (scan_en),
        .cfg_valid (config_valid),
        .cfg_addr  (config_addr),
        .cfg_data  (config_data),
        .w1        (w1),
        .b1        (b1),
        .w2        (w2),
        .b2        (b2),
        .shift_f   (shift_f),
        .shift_1   (shift_1),
        .shift_2   (shift_2)
    );

    // Filter and network
    wire         out_valid;
    wire         out_ready;
    wire [95:0]  out_acc;

    mac_array #(
        .LANES    (LANES),
        .CONTEXTS (CONTEXTS)
    ) u_mac_array (
        .clk            (clk),
        .rst_n          (slice_rst_n),
        .scan_en        (scan_en),
        .px_valid       (px_valid),
        .ctx_ready      (ctx_ready),
        .px_weight      (px_weight),
        .px_tap_bank    (px_tap_bank),
        .px_tap_present (px_tap_present),
        .bank_rdata     (bank_rd_data),
        .w1             (w1),
        .b1             (b1),
        .w2             (w2),
        .b2             (b2),
        .shift_f        (shift_f),
        .shift_1        (shift_1),
        .out_valid      (out_valid),
        .out_ready      (out_ready),
        .out_acc        (out_acc)
    );

    // Results
    egress u_egress (
        .clk       (clk),
        .rst_n     (slice_rst_n),
        .scan_en   (scan_en),
        .out_valid (out_valid),
        .out_ready (out_ready),
        .out_acc   (out_acc),
        .shift_2   (shift_2),
        .res_avail (res_avail),
        .res_grant (res_grant),
        .res_data  (res_data)
    );

endmodule
