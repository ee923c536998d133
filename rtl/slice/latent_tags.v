// Tags of the 32 decoded-latent lines, walked one block of a pixel's block list a cycle.
// Compare, hit select, pending check and table update all happen in the lookup cycle, so the
// next lookup already sees a line that this one allocated or hit. A miss takes the victim
// picked a cycle earlier from registered state, or the runner-up when that pick is the line
// touched in the previous cycle. After the last block we spend one cycle pushing the pixel.
module latent_tags (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         clear,
    input  wire         scan_en,

    input  wire         desc_valid,
    output wire         desc_ready,
    input  wire [39:0]  desc_first_tag,
    input  wire [3:0]   desc_nblocks,
    input  wire [279:0] desc_block_tag,
    input  wire [23:0]  desc_tap_block,
    input  wire [31:0]  desc_tap_texel,
    input  wire [7:0]   desc_tap_present,
    input  wire [63:0]  desc_weight,

    output wire         miss_valid,
    input  wire         miss_ready,
    output wire [39:0]  miss_tag,
    output wire [4:0]   miss_line,

    output wire         pix_valid,
    input  wire         pix_ready,
    output wire [3:0]   pix_nblocks,
    output wire [39:0]  pix_block_line,
    output wire [23:0]  pix_tap_block,
    output wire [31:0]  pix_tap_texel,
    output wire [7:0]   pix_tap_present,
    output wire [63:0]  pix_weight,

    input  wire         line_done_valid,
    input  wire [4:0]   line_done_line,

    input  wire         release_valid,
    input  wire [7:0]   release_mask,
    input  wire [39:0]  release_line,

    output wire [31:0]  line_ready
);

    // Line table
    // A line is held at most by the 16 queued pixels and the one being walked.
    reg  [31:0] line_valid;
    reg  [31:0] line_pending;
    reg  [31:0] line_ready_bit;
    reg  [4:0]  line_refs [0:31];

    // Walk state
    reg  [39:0] lookup_tag;
    reg  [2:0]  block_index;
    reg         pushing;
    reg  [4:0]  block_line [0:7];

    // Victim picks, one pair per mip parity
    reg  [4:0]  first_line [0:1];
    reg  [4:0]  second_line [0:1];
    reg  [1:0]  first_found;
    reg  [1:0]  second_found;
    reg  [3:0]  next_start [0:1];
    reg  [4:0]  touched_line;
    reg         touched_valid;

    // Block under lookup
    wire        parity = lookup_tag[20];
    wire        last_block = ({1'b0, block_index} + 4'd1) == desc_nblocks;

    // Victim for this cycle
    reg  [1:0] use_second;
    reg  [1:0] parity_found;
    integer    p;

    always @(*) begin
        for (p = 0; p < 2; p = p + 1) begin
            use_second[p] = touched_valid & (first_line[p] == touched_line);
            parity_found[p] = use_second[p] ? second_found[p] : first_found[p];
        end
    end

    wire       victim_found = parity_found[parity];
    wire [4:0] victim_line = use_second[parity] ? second_line[parity] : first_line[parity];

    // A hit does not need the miss FIFO or a victim, but we stall it anyway to keep the
    // compare result off the stall path.
    wire advance = desc_valid & ~pushing & miss_ready & victim_found;

    // Hit select
    wire [31:0] match;
    reg  [4:0]  hit_line;
    integer     i;

    always @(*) begin
        hit_line = 5'd0;
        for (i = 0; i < 32; i = i + 1) begin
            if (match[i]) begin
                hit_line = hit_line | i[4:0];
            end
        end
    end

    // Only lines of the block's mip parity can match, so the hit needs half the OR tree.
    wire       hit = parity ? |match[31:16] : |match[15:0];
    wire       allocate = advance & ~hit;
    wire [4:0] lookup_line = hit ? hit_line : victim_line;

    // Per-line events
    reg  [31:0] allocate_line;
    reg  [31:0] increment;
    reg  [31:0] decrement;
    reg  [31:0] done;
    integer     k;

    always @(*) begin
        for (i = 0; i < 32; i = i + 1) begin
            allocate_line[i] = allocate & (victim_line == i[4:0]);
            increment[i] = advance & match[i];
            done[i] = line_done_valid & (line_done_line == i[4:0]);
            decrement[i] = 1'b0;
            for (k = 0; k < 8; k = k + 1) begin
                if (release_mask[k] & (release_line[k * 5 +: 5] == i[4:0])) begin
                    decrement[i] = release_valid;
                end
            end
        end
    end

    // Table update
    genvar g;
    generate
        for (g = 0; g < 32; g = g + 1) begin : line
            wire        tag_clk;
            reg  [39:0] tag;
            wire [4:0]  refs_up = line_refs[g] + 5'd1;
            wire [4:0]  refs_down = line_refs[g] - 5'd1;

            assign match[g] = line_valid[g] & (tag == lookup_tag);

            always @(posedge clk) begin
                if (!rst_n || clear) begin
                    line_valid[g] <= 1'b0;
                    line_pending[g] <= 1'b0;
                    line_ready_bit[g] <= 1'b0;
                    line_refs[g] <= 5'd0;
                end else if (allocate_line[g]) begin
                    line_valid[g] <= 1'b1;
                    line_pending[g] <= 1'b1;
                    line_ready_bit[g] <= 1'b0;
                    line_refs[g] <= 5'd1;
                end else begin
                    if (done[g]) begin
                        line_pending[g] <= 1'b0;
                        line_ready_bit[g] <= 1'b1;
                    end
                    if (increment[g] & ~decrement[g]) begin
                        line_refs[g] <= refs_up;
                    end
                    if (decrement[g] & ~increment[g]) begin
                        line_refs[g] <= refs_down;
                    end
                end
            end

            clock_gate u_tag_gate (
                .CLK  (clk),
                .ENA  (allocate_line[g]),
                .SE   (scan_en),
                .GCLK (tag_clk)
            );

            always @(posedge tag_clk) begin
                tag <= lookup_tag;
            end
        end
    endgenerate

    // Walk
    wire push_done = pushing & pix_ready;

    always @(posedge clk) begin
        if (!rst_n) begin
            block_index <= 3'd0;
            pushing <= 1'b0;
        end else if (push_done) begin
            block_index <= 3'd0;
            pushing <= 1'b0;
        end else if (advance) begin
            block_index <= block_index + 3'd1;
            pushing <= last_block;
        end
    end

    // The tag under lookup is a register, so the compare does not start behind the
    // block list mux. The first block of a pixel is taken while footprint moves it in.
    always @(posedge clk) begin
        if (~desc_valid | push_done) begin
            lookup_tag <= desc_first_tag;
        end else if (advance & ~last_block) begin
            lookup_tag <= desc_block_tag[block_index * 40 +: 40];
        end
    end

    generate
        for (g = 0; g < 8; g = g + 1) begin : walk
            localparam [2:0] POSITION = g;

            always @(posedge clk) begin
                if (advance & (block_index == POSITION)) begin
                    block_line[g] <= lookup_line;
                end
            end
        end
    endgenerate

    // Victim picks for the next cycle
    // The pick is the first eligible line at or after the round-robin start and the
    // runner-up the last one before it, so four encoders work side by side.
    reg  [31:0] eligible;
    reg  [15:0] ahead;
    reg  [15:0] behind;
    reg  [3:0]  first_pick [0:1];
    reg  [3:0]  last_pick [0:1];
    reg  [1:0]  any_eligible;
    integer     n;

    always @(*) begin
        for (i = 0; i < 32; i = i + 1) begin
            eligible[i] = ~line_pending[i] & (line_refs[i] == 5'd0);
        end
        for (p = 0; p < 2; p = p + 1) begin
            for (n = 0; n < 16; n = n + 1) begin
                ahead[n] = eligible[p * 16 + n] & (n[3:0] >= next_start[p]);
                behind[n] = eligible[p * 16 + n] & (n[3:0] < next_start[p]);
            end
            any_eligible[p] = |eligible[p * 16 +: 16];
            first_pick[p] = (|ahead) ? lowest_index(ahead) : lowest_index(behind);
            last_pick[p] = (|behind) ? highest_index(behind) : highest_index(ahead);
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            first_found <= 2'b00;
            second_found <= 2'b00;
            touched_valid <= 1'b0;
            next_start[0] <= 4'd0;
            next_start[1] <= 4'd0;
        end else begin
            first_found <= any_eligible;
            second_found[0] <= first_pick[0] != last_pick[0];
            second_found[1] <= first_pick[1] != last_pick[1];
            touched_valid <= advance;
            if (allocate) begin
                next_start[parity] <= victim_line[3:0] + 4'd1;
            end
        end
    end

    always @(posedge clk) begin
        first_line[0] <= {1'b0, first_pick[0]};
        first_line[1] <= {1'b1, first_pick[1]};
        second_line[0] <= {1'b0, last_pick[0]};
        second_line[1] <= {1'b1, last_pick[1]};
        touched_line <= lookup_line;
    end

    function [3:0] lowest_index;
        input [15:0] value;
        integer m;
        begin
            lowest_index = 4'd0;
            for (m = 15; m >= 0; m = m - 1) begin
                if (value[m]) begin
                    lowest_index = m[3:0];
                end
            end
        end
    endfunction

    function [3:0] highest_index;
        input [15:0] value;
        integer m;
        begin
            highest_index = 4'd0;
            for (m = 0; m < 16; m = m + 1) begin
                if (value[m]) begin
                    highest_index = m[3:0];
                end
            end
        end
    endfunction

    // Outputs
    assign desc_ready = push_done;

    assign miss_valid = allocate;
    assign miss_tag = lookup_tag;
    assign miss_line = victim_line;

    assign pix_valid = pushing;
    assign pix_nblocks = desc_nblocks;
    assign pix_tap_block = desc_tap_block;
    assign pix_tap_texel = desc_tap_texel;
    assign pix_tap_present = desc_tap_present;
    assign pix_weight = desc_weight;

    generate
        for (g = 0; g < 8; g = g + 1) begin : pixel_line
            assign pix_block_line[g * 5 +: 5] = block_line[g];
        end
    endgenerate

    assign line_ready = line_ready_bit;

endmodule
