// Tile slots of the block store, the L2 requests for them and the queue of block reads.
// A line miss takes two cycles here: the tile is compared against the 32 slots in the first
// and the slot table is updated in the second, so the next compare always sees the update.
// A tile miss takes a slot with every beat in and no read queued. Each slot keeps an arrival
// bit per beat, so a read waits only for its own beat, however early that beat came.
module tile_tags (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         clear,
    input  wire         scan_en,

    input  wire         miss_valid,
    output wire         miss_ready,
    input  wire [39:0]  miss_tag,
    input  wire [4:0]   miss_line,

    input  wire         fill_valid,
    input  wire [4:0]   fill_slot,
    input  wire [2:0]   fill_beat,
    output wire         fill_write,

    output wire         rd_valid,
    output wire [7:0]   rd_addr,
    output wire         rd_half,
    output wire [4:0]   rd_line,
    input  wire         blk_ready,

    output reg          l2_req_pending,
    input  wire         l2_req_grant,
    output reg  [35:0]  l2_req_addr,
    output reg  [4:0]   l2_req_slot
);

    integer i;
    genvar  g;

    // Miss FIFO
    reg  [1:0]  miss_write;
    reg  [1:0]  miss_read;
    reg  [2:0]  miss_count;
    wire [179:0] miss_entries;

    assign miss_ready = ~miss_count[2];

    wire miss_push = miss_valid & miss_ready;

    generate
        for (g = 0; g < 4; g = g + 1) begin : miss_entry
            localparam [1:0] INDEX = g;
            wire        entry_clk;
            reg  [44:0] entry;

            assign miss_entries[g * 45 +: 45] = entry;

            clock_gate u_gate (
                .CLK  (clk),
                .ENA  (miss_push & (miss_write == INDEX)),
                .SE   (scan_en),
                .GCLK (entry_clk)
            );

            always @(posedge entry_clk) begin
                entry <= {miss_tag, miss_line};
            end
        end
    endgenerate

    wire [44:0] miss_head = miss_entries[miss_read * 45 +: 45];
    wire        miss_waiting = miss_count != 3'd0;

    // Lookup register
    reg         lookup_valid;
    reg  [44:0] lookup_entry;
    reg         compared;

    wire [35:0] lookup_tile = lookup_entry[44:9];
    wire [3:0]  lookup_block = lookup_entry[8:5];
    wire [4:0]  lookup_line = lookup_entry[4:0];

    // Slot table
    // Queued reads of a slot are for distinct blocks of its tile, so there are at most 16.
    reg  [31:0] slot_valid;
    reg  [7:0]  slot_arrived [0:31];
    reg  [4:0]  slot_reads [0:31];
    wire [31:0] match;
    wire [1151:0] slot_tags;

    // Compare cycle
    reg  [4:0]  match_slot;
    reg  [31:0] match_held;
    reg         hit;
    reg  [4:0]  hit_slot;

    always @(*) begin
        match_slot = 5'd0;
        for (i = 0; i < 32; i = i + 1) begin
            if (match[i]) begin
                match_slot = match_slot | i[4:0];
            end
        end
    end

    always @(posedge clk) begin
        match_held <= match;
        hit <= |match;
        hit_slot <= match_slot;
    end

    // Update cycle
    // Nothing is written in the compare cycle, so the victim picked then is still free.
    reg  [4:0]  victim_slot;
    reg         victim_found;
    reg  [4:0]  next_start;

    wire       deciding = lookup_valid & compared;
    wire       advance = deciding & (hit | victim_found);
    wire       allocate = advance & ~hit;
    wire [4:0] lookup_slot = hit ? hit_slot : victim_slot;

    wire take = miss_waiting & (~lookup_valid | advance);

    always @(posedge clk) begin
        if (!rst_n) begin
            miss_write <= 2'd0;
            miss_read <= 2'd0;
            miss_count <= 3'd0;
            lookup_valid <= 1'b0;
            compared <= 1'b0;
        end else begin
            if (miss_push) begin
                miss_write <= miss_write + 2'd1;
            end
            if (take) begin
                miss_read <= miss_read + 2'd1;
            end
            if (miss_push & ~take) begin
                miss_count <= miss_count + 3'd1;
            end
            if (take & ~miss_push) begin
                miss_count <= miss_count - 3'd1;
            end
            if (~lookup_valid | advance) begin
                lookup_valid <= miss_waiting;
            end
            compared <= lookup_valid & ~advance;
        end
    end

    always @(posedge clk) begin
        if (take) begin
            lookup_entry <= miss_head;
        end
    end

    // Read queue, one entry per pending latent line
    reg  [4:0]  read_write;
    reg  [4:0]  read_read;
    reg  [5:0]  read_count;
    wire [447:0] read_entries;
    reg         head_ready;
    wire        read_issue = head_ready & ~fill_valid & blk_ready;

    generate
        for (g = 0; g < 32; g = g + 1) begin : read_entry
            localparam [4:0] INDEX = g;
            wire        entry_clk;
            reg  [13:0] entry;

            assign read_entries[g * 14 +: 14] = entry;

            clock_gate u_gate (
                .CLK  (clk),
                .ENA  (advance & (read_write == INDEX)),
                .SE   (scan_en),
                .GCLK (entry_clk)
            );

            always @(posedge entry_clk) begin
                entry <= {lookup_slot, lookup_block, lookup_line};
            end
        end
    endgenerate

    wire [13:0] read_head = read_entries[read_read * 14 +: 14];
    wire [4:0] head_slot = read_head[13:9];
    wire [3:0] head_block = read_head[8:5];
    wire [7:0] head_arrived = slot_arrived[head_slot];

    // A read that is issued takes the next head one cycle later. That bubble also gives
    // decompress a cycle to drop its ready after taking the block.
    always @(posedge clk) begin
        if (!rst_n) begin
            read_write <= 5'd0;
            read_read <= 5'd0;
            read_count <= 6'd0;
            head_ready <= 1'b0;
        end else begin
            if (advance) begin
                read_write <= read_write + 5'd1;
            end
            if (read_issue) begin
                read_read <= read_read + 5'd1;
            end
            if (advance & ~read_issue) begin
                read_count <= read_count + 6'd1;
            end
            if (read_issue & ~advance) begin
                read_count <= read_count - 6'd1;
            end
            head_ready <= ~read_issue & (read_count != 6'd0) & head_arrived[head_block[3:1]];
        end
    end

    assign rd_valid = read_issue;
    assign rd_addr = {head_slot, head_block[3:1]};
    assign rd_half = head_block[0];
    assign rd_line = read_head[4:0];

    // Fill beats
    // A beat that no slot waits for must not reach the block store. Its arrival bit may
    // still be set, which changes nothing, so the table does not wait for the check.
    wire [7:0] fill_arrived = slot_arrived[fill_slot];

    assign fill_write = fill_valid & slot_valid[fill_slot] & ~fill_arrived[fill_beat];

    // Slot update
    reg [31:0] allocate_slot;
    reg [31:0] increment;
    reg [31:0] decrement;
    reg [31:0] beat_in;

    always @(*) begin
        for (i = 0; i < 32; i = i + 1) begin
            allocate_slot[i] = allocate & (victim_slot == i[4:0]);
            increment[i] = deciding & match_held[i];
            decrement[i] = read_issue & (head_slot == i[4:0]);
            beat_in[i] = fill_valid & (fill_slot == i[4:0]);
        end
    end

    generate
        for (g = 0; g < 32; g = g + 1) begin : slot
            wire        tag_clk;
            reg  [35:0] tag;
            wire [4:0]  reads_up = slot_reads[g] + 5'd1;
            wire [4:0]  reads_down = slot_reads[g] - 5'd1;

            assign match[g] = slot_valid[g] & (tag == lookup_tile);
            assign slot_tags[g * 36 +: 36] = tag;

            always @(posedge clk) begin
                if (!rst_n || clear) begin
                    slot_valid[g] <= 1'b0;
                    slot_arrived[g] <= 8'd0;
                    slot_reads[g] <= 5'd0;
                end else if (allocate_slot[g]) begin
                    slot_valid[g] <= 1'b1;
                    slot_arrived[g] <= 8'd0;
                    slot_reads[g] <= 5'd1;
                end else begin
                    if (beat_in[g]) begin
                        slot_arrived[g] <= slot_arrived[g] | (8'd1 << fill_beat);
                    end
                    if (increment[g] & ~decrement[g]) begin
                        slot_reads[g] <= reads_up;
                    end
                    if (decrement[g] & ~increment[g]) begin
                        slot_reads[g] <= reads_down;
                    end
                end
            end

            clock_gate u_tag_gate (
                .CLK  (clk),
                .ENA  (allocate_slot[g]),
                .SE   (scan_en),
                .GCLK (tag_clk)
            );

            always @(posedge tag_clk) begin
                tag <= lookup_tile;
            end
        end
    endgenerate

    // Victim pick for the next cycle, the first eligible slot from the round-robin start
    reg [31:0] eligible;
    reg [31:0] ahead;
    reg [31:0] behind;

    always @(*) begin
        for (i = 0; i < 32; i = i + 1) begin
            eligible[i] = (~slot_valid[i] | (&slot_arrived[i])) & (slot_reads[i] == 5'd0);
            ahead[i] = eligible[i] & (i[4:0] >= next_start);
            behind[i] = eligible[i] & (i[4:0] < next_start);
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            victim_found <= 1'b0;
            next_start <= 5'd0;
        end else begin
            victim_found <= |eligible;
            if (allocate) begin
                next_start <= victim_slot + 5'd1;
            end
        end
    end

    always @(posedge clk) begin
        victim_slot <= (|ahead) ? lowest_index(ahead) : lowest_index(behind);
    end

    function [4:0] lowest_index;
        input [31:0] value;
        integer n;
        begin
            lowest_index = 5'd0;
            for (n = 31; n >= 0; n = n - 1) begin
                if (value[n]) begin
                    lowest_index = n[4:0];
                end
            end
        end
    endfunction

    // L2 requests in allocation order
    reg  [4:0] request_write;
    reg  [4:0] request_read;
    reg  [4:0] request_slot [0:31];
    reg        grant;

    always @(posedge clk) begin
        if (allocate) begin
            request_slot[request_write] <= victim_slot;
        end
    end

    wire [4:0] granted_slot = request_slot[request_read];

    always @(posedge clk) begin
        if (!rst_n) begin
            request_write <= 5'd0;
            request_read <= 5'd0;
            grant <= 1'b0;
            l2_req_pending <= 1'b0;
            l2_req_addr <= 36'd0;
            l2_req_slot <= 5'd0;
        end else begin
            grant <= l2_req_grant;
            l2_req_pending <= allocate;
            if (allocate) begin
                request_write <= request_write + 5'd1;
            end
            if (grant) begin
                request_read <= request_read + 5'd1;
                l2_req_addr <= slot_tags[granted_slot * 36 +: 36];
                l2_req_slot <= granted_slot;
            end else begin
                l2_req_addr <= 36'd0;
                l2_req_slot <= 5'd0;
            end
        end
    end

endmodule
