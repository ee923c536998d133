// Texture slice: footprint, latent cache, miss path, MAC array and result queue
//
// Requests come in on the broadcast bus, pass the footprint unit and the latent
// tag stage, and wait in the pixel queue until their lines are ready. Misses go
// through the tile slots to L2, and returned blocks are decompressed into the
// latent banks. Every input is registered at the pin and every output leaves a flop.
module falconet_slice #(
    parameter LANES = 20,
    parameter CONTEXTS = 4
) (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         scan_en,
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

    // Scan chains are stitched after placement
    assign scan_out = 4'd0;

    // Fill and configuration pin registers
    reg         fill_valid;
    reg [4:0]   fill_slot;
    reg [2:0]   fill_beat;
    reg [255:0] fill_data;

    always @(posedge clk) begin
        if (!rst_n)
            fill_valid <= 1'b0;
        else
            fill_valid <= l2_fill_valid;
    end

    always @(posedge clk) begin
        fill_slot <= l2_fill_slot;
        fill_beat <= l2_fill_beat;
        fill_data <= l2_fill_data;
    end

    reg        config_valid;
    reg [7:0]  config_addr;
    reg [31:0] config_data;

    always @(posedge clk) begin
        if (!rst_n)
            config_valid <= 1'b0;
        else
            config_valid <= cfg_valid;
    end

    always @(posedge clk) begin
        config_addr <= cfg_addr;
        config_data <= cfg_data;
    end

    // Ingress
    wire         request_valid;
    wire         request_ready;
    wire [107:0] request;

    ingress u_ingress (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .req_valid  (req_valid),
        .req_data   (req_data),
        .req_credit (req_credit),
        .pix_valid  (request_valid),
        .pix_ready  (request_ready),
        .pix_req    (request)
    );

    // Footprint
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
        .rst_n            (rst_n),
        .scan_en          (scan_en),
        .pix_valid        (request_valid),
        .pix_ready        (request_ready),
        .pix_req          (request),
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

    // Latent tag stage
    wire         miss_valid;
    wire         miss_ready;
    wire [39:0]  miss_tag;
    wire [4:0]   miss_line;

    wire         queue_push_valid;
    wire         queue_push_ready;
    wire [3:0]   queue_nblocks;
    wire [39:0]  queue_block_line;
    wire [23:0]  queue_tap_block;
    wire [31:0]  queue_tap_texel;
    wire [7:0]   queue_tap_present;
    wire [63:0]  queue_weight;

    wire         line_done_valid;
    wire [4:0]   line_done_line;
    wire         release_valid;
    wire [7:0]   release_mask;
    wire [39:0]  release_line;
    wire [31:0]  line_ready;

    latent_tags u_latent_tags (
        .clk              (clk),
        .rst_n            (rst_n),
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
        .pix_valid        (queue_push_valid),
        .pix_ready        (queue_push_ready),
        .pix_nblocks      (queue_nblocks),
        .pix_block_line   (queue_block_line),
        .pix_tap_block    (queue_tap_block),
        .pix_tap_texel    (queue_tap_texel),
        .pix_tap_present  (queue_tap_present),
        .pix_weight       (queue_weight),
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
    wire [511:0] bank_rd_data;

    pixel_queue u_pixel_queue (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_en          (scan_en),
        .push_valid       (queue_push_valid),
        .push_ready       (queue_push_ready),
        .push_nblocks     (queue_nblocks),
        .push_block_line  (queue_block_line),
        .push_tap_block   (queue_tap_block),
        .push_tap_texel   (queue_tap_texel),
        .push_tap_present (queue_tap_present),
        .push_weight      (queue_weight),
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

    // Miss path
    wire         fill_write;
    wire         block_rd_valid;
    wire [7:0]   block_rd_addr;
    wire         block_rd_half;
    wire [4:0]   block_rd_line;
    wire         blk_ready;

    tile_tags u_tile_tags (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .miss_valid     (miss_valid),
        .miss_ready     (miss_ready),
        .miss_tag       (miss_tag),
        .miss_line      (miss_line),
        .fill_valid     (fill_valid),
        .fill_slot      (fill_slot),
        .fill_beat      (fill_beat),
        .fill_write     (fill_write),
        .rd_valid       (block_rd_valid),
        .rd_addr        (block_rd_addr),
        .rd_half        (block_rd_half),
        .rd_line        (block_rd_line),
        .blk_ready      (blk_ready),
        .l2_req_pending (l2_req_pending),
        .l2_req_grant   (l2_req_grant),
        .l2_req_addr    (l2_req_addr),
        .l2_req_slot    (l2_req_slot)
    );

    // Block store
    wire         blk_valid;
    wire [127:0] blk_data;
    wire [4:0]   blk_line;

    block_store u_block_store (
        .clk        (clk),
        .rst_n      (rst_n),
        .fill_write (fill_write),
        .fill_slot  (fill_slot),
        .fill_beat  (fill_beat),
        .fill_data  (fill_data),
        .rd_valid   (block_rd_valid),
        .rd_addr    (block_rd_addr),
        .rd_half    (block_rd_half),
        .rd_line    (block_rd_line),
        .blk_valid  (blk_valid),
        .blk_data   (blk_data),
        .blk_line   (blk_line)
    );

    // Decompressor
    wire [7:0]   bank_wr_en;
    wire [47:0]  bank_wr_addr;
    wire [511:0] bank_wr_data;

    decompress u_decompress (
        .clk             (clk),
        .rst_n           (rst_n),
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

    // Latent banks
    latent_banks u_latent_banks (
        .clk     (clk),
        .wr_en   (bank_wr_en),
        .wr_addr (bank_wr_addr),
        .wr_data (bank_wr_data),
        .rd_en   (bank_rd_en),
        .rd_addr (bank_rd_addr),
        .rd_data (bank_rd_data)
    );

    // Weights
    wire [511:0] w1;
    wire [127:0] b1;
    wire [255:0] w2;
    wire [63:0]  b2;
    wire [3:0]   shift_f;
    wire [3:0]   shift_1;
    wire [3:0]   shift_2;

    weights u_weights (
        .clk       (clk),
        .rst_n     (rst_n),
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

    // MAC array
    wire        mac_valid;
    wire        mac_ready;
    wire [95:0] mac_acc;

    mac_array #(
        .LANES    (LANES),
        .CONTEXTS (CONTEXTS)
    ) u_mac_array (
        .clk            (clk),
        .rst_n          (rst_n),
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
        .out_valid      (mac_valid),
        .out_ready      (mac_ready),
        .out_acc        (mac_acc)
    );

    // Result queue
    egress u_egress (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .out_valid (mac_valid),
        .out_ready (mac_ready),
        .out_acc   (mac_acc),
        .shift_2   (shift_2),
        .res_avail (res_avail),
        .res_grant (res_grant),
        .res_data  (res_data)
    );

endmodule
