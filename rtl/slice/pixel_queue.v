// In-order queue of 16 pixels that wait for their latent lines.
// The head is checked against the registered ready bits and issues a cycle later, when the
// MAC array has a free context. Issue reads the eight taps from the latent banks, hands the
// weights to the MAC array and, one cycle later, releases the pixel's lines.
module pixel_queue (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         push_valid,
    output wire         push_ready,
    input  wire [3:0]   push_nblocks,
    input  wire [39:0]  push_block_line,
    input  wire [23:0]  push_tap_block,
    input  wire [31:0]  push_tap_texel,
    // Taps 0 to 3 are always present and taps 4 to 7 present together.
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [7:0]   push_tap_present,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [63:0]  push_weight,

    input  wire [31:0]  line_ready,

    output wire         px_valid,
    input  wire         ctx_ready,
    output wire [63:0]  px_weight,
    output wire [23:0]  px_tap_bank,
    output wire [7:0]   px_tap_present,

    output reg  [7:0]   rd_en,
    output reg  [47:0]  rd_addr,

    output reg          release_valid,
    output reg  [7:0]   release_mask,
    output reg  [39:0]  release_line
);

    localparam WIDTH = 165;

    integer i;
    integer t;
    genvar  g;

    reg  [3:0] write_index;
    reg  [3:0] read_index;
    reg  [4:0] count;
    reg        head_ready;

    wire push = push_valid & push_ready;

    assign push_ready = ~count[4];

    // Entries
    wire [WIDTH * 16 - 1:0] entries;

    generate
        for (g = 0; g < 16; g = g + 1) begin : entry
            localparam [3:0] INDEX = g;
            wire             entry_clk;
            reg  [WIDTH-1:0] data;

            assign entries[g * WIDTH +: WIDTH] = data;

            clock_gate u_gate (
                .CLK  (clk),
                .ENA  (push & (write_index == INDEX)),
                .SE   (scan_en),
                .GCLK (entry_clk)
            );

            always @(posedge entry_clk) begin
                data <= {push_nblocks, push_block_line, push_tap_block, push_tap_texel, push_tap_present[4], push_weight};
            end
        end
    endgenerate

    wire [WIDTH-1:0] head = entries[read_index * WIDTH +: WIDTH];
    wire [3:0]  head_nblocks = head[164:161];
    wire [39:0] head_block_line = head[160:121];
    wire [23:0] head_tap_block = head[120:97];
    wire [31:0] head_tap_texel = head[96:65];
    wire [7:0]  head_tap_present = {{4{head[64]}}, 4'hf};
    wire [63:0] head_weight = head[63:0];

    // Head check
    reg [7:0] block_used;
    reg       lines_ready;

    always @(*) begin
        lines_ready = 1'b1;
        for (i = 0; i < 8; i = i + 1) begin
            block_used[i] = i < head_nblocks;
            if (block_used[i] & ~line_ready[head_block_line[i * 5 +: 5]]) begin
                lines_ready = 1'b0;
            end
        end
    end

    wire issue = head_ready & ctx_ready;

    // A line that a waiting pixel holds cannot be evicted, so a ready bit seen here is still
    // set in the next cycle.
    always @(posedge clk) begin
        if (!rst_n) begin
            write_index <= 4'd0;
            read_index <= 4'd0;
            count <= 5'd0;
            head_ready <= 1'b0;
        end else begin
            if (push) begin
                write_index <= write_index + 4'd1;
            end
            if (issue) begin
                read_index <= read_index + 4'd1;
            end
            if (push & ~issue) begin
                count <= count + 5'd1;
            end
            if (issue & ~push) begin
                count <= count - 5'd1;
            end
            head_ready <= ~issue & (count != 5'd0) & lines_ready;
        end
    end

    // Taps to banks
    reg [4:0] tap_line [0:7];
    reg [2:0] tap_bank [0:7];

    always @(*) begin
        for (t = 0; t < 8; t = t + 1) begin
            tap_line[t] = head_block_line[head_tap_block[t * 3 +: 3] * 5 +: 5];
            tap_bank[t] = {tap_line[t][4], head_tap_texel[t * 4 + 2], head_tap_texel[t * 4]};
        end
    end

    // Taps that share a bank always share the texel, so ORing their addresses is safe.
    always @(*) begin
        rd_en = 8'd0;
        rd_addr = 48'd0;
        for (i = 0; i < 8; i = i + 1) begin
            for (t = 0; t < 8; t = t + 1) begin
                if (head_tap_present[t] & (tap_bank[t] == i[2:0])) begin
                    rd_en[i] = issue;
                    rd_addr[i * 6 +: 6] = rd_addr[i * 6 +: 6] | {tap_line[t][3:0], head_tap_texel[t * 4 + 3], head_tap_texel[t * 4 + 1]};
                end
            end
        end
    end

    assign px_valid = issue;
    assign px_weight = head_weight;
    assign px_tap_present = head_tap_present;

    generate
        for (g = 0; g < 8; g = g + 1) begin : bank_out
            assign px_tap_bank[g * 3 +: 3] = tap_bank[g];
        end
    endgenerate

    // Line release
    always @(posedge clk) begin
        if (!rst_n) begin
            release_valid <= 1'b0;
        end else begin
            release_valid <= issue;
        end
    end

    always @(posedge clk) begin
        release_mask <= block_used;
        release_line <= head_block_line;
    end

endmodule
