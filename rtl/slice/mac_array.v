// The MAC lanes that run the trilinear filter and both perceptron layers of every pixel.
// A pixel takes a context and moves through three groups of eight-term dot products (F, L1
// and L2), and one group a cycle issues to the lowest free quads of lanes for eight cycles.
// An F or L1 group that finds only one free quad runs as two halves in consecutive issues,
// which lets four quads stay busy with the mix of 8, 8 and 4 lanes. All groups take their
// terms in the order of one free-running counter, so all L1 groups read the same W1 column
// and all L2 groups the same W2 column.
module mac_array #(
    parameter LANES = 16,
    parameter CONTEXTS = 4
) (
    input clk,
    input rst_n,
    input scan_en,

    input px_valid,
    output reg ctx_ready,
    input [63:0] px_weight,
    input [23:0] px_tap_bank,
    input [7:0] px_tap_present,
    input [511:0] bank_rdata,

    input [511:0] w1,
    input [127:0] b1,
    input [255:0] w2,
    input [63:0] b2,
    input [3:0] shift_f,
    input [3:0] shift_1,

    output out_valid,
    input out_ready,
    output [95:0] out_acc
);

    // Groups are four or eight lanes wide, so lanes beyond a multiple of four
    // could never be used and are not built.
    localparam QUADS = LANES / 4;
    localparam CONTEXT_BITS = CONTEXTS > 4 ? 3 : 2;
    localparam [1:0] PHASE_F = 2'd0;
    localparam [1:0] PHASE_L1 = 2'd1;
    localparam [1:0] PHASE_L2 = 2'd2;
    // A group's sums are final eleven cycles after issue (eight terms and three lane
    // stages), and the next group of its context may issue in that same cycle.
    localparam READY_STAGE = 10;
    localparam COLLECT_STAGE = 11;
    localparam OUT_DEPTH = 2;
    localparam integer COUNT = CONTEXTS;
    localparam integer LAST = CONTEXTS - 1;
    localparam [CONTEXT_BITS:0] CONTEXT_COUNT = COUNT[CONTEXT_BITS:0];
    localparam [CONTEXT_BITS-1:0] LAST_CONTEXT = LAST[CONTEXT_BITS-1:0];

    // term counter
    reg [2:0] term;
    wire [2:0] next_term = term + 3'd1;

    always @(posedge clk) begin
        if (!rst_n)
            term <= 3'd0;
        else
            term <= next_term;
    end

    // pixel capture
    wire take = px_valid && ctx_ready;
    reg capture;
    wire pixel_clk;
    wire texel_clk;
    reg [63:0] tap_weight;
    reg [23:0] tap_bank;
    reg [7:0] tap_present;
    reg [511:0] texels;

    always @(posedge clk) begin
        if (!rst_n)
            capture <= 1'b0;
        else
            capture <= take;
    end

    clock_gate u_pixel_gate (
        .CLK(clk),
        .ENA(take),
        .SE(scan_en),
        .GCLK(pixel_clk)
    );

    always @(posedge pixel_clk) begin
        tap_weight <= px_weight;
        tap_bank <= px_tap_bank;
        tap_present <= px_tap_present;
    end

    // Texels stay in bank order, and each filter term picks its bank, because a
    // crossbar into tap order would cost eight 64-bit 8:1 muxes.
    clock_gate u_texel_gate (
        .CLK(clk),
        .ENA(capture),
        .SE(scan_en),
        .GCLK(texel_clk)
    );

    always @(posedge texel_clk) begin
        texels <= bank_rdata;
    end

    // Tap fields are fetched a term ahead. A new pixel may overwrite them while
    // the filter group still runs its last term.
    reg [2:0] fetch_bank;
    reg [7:0] fetch_weight;
    reg fetch_present;

    always @(posedge clk) begin
        fetch_bank <= tap_bank[3 * next_term +: 3];
        fetch_weight <= tap_weight[8 * next_term +: 8];
        fetch_present <= tap_present[next_term];
    end

    wire [63:0] filter_vector = texels[64 * fetch_bank +: 64] & {64{fetch_present}};
    wire [8:0] filter_scalar = {1'b0, fetch_weight & {8{fetch_present}}};

    // weight columns
    wire [63:0] w1_column;
    wire [31:0] w2_column;

    genvar row;
    generate
        for (row = 0; row < 8; row = row + 1) begin : w1_rows
            assign w1_column[8 * row +: 8] = w1[64 * row + 8 * term +: 8];
        end
        for (row = 0; row < 4; row = row + 1) begin : w2_rows
            assign w2_column[8 * row +: 8] = w2[64 * row + 8 * term +: 8];
        end
    endgenerate

    // context state
    reg [CONTEXTS-1:0] context_busy;
    reg [CONTEXTS-1:0] group_ready;
    reg [1:0] context_phase [0:CONTEXTS-1];
    wire [64*CONTEXTS-1:0] activation;
    wire [7:0] context_scalar [0:CONTEXTS-1];
    reg [CONTEXT_BITS-1:0] oldest;
    reg [CONTEXT_BITS-1:0] newest;

    genvar slot;
    generate
        for (slot = 0; slot < CONTEXTS; slot = slot + 1) begin : scalars
            assign context_scalar[slot] = activation[64 * slot + 8 * term +: 8];
        end
    endgenerate

    // filter group and output space
    reg filter_pending;
    reg filter_active;
    reg [2:0] filter_count;
    reg [1:0] out_reserved;
    wire out_space = out_reserved < OUT_DEPTH;

    // quad state
    reg [QUADS-1:0] quad_busy;
    reg [2:0] quad_count [0:QUADS-1];
    reg [1:0] quad_phase [0:QUADS-1];
    reg [QUADS-1:0] quad_half;
    reg [CONTEXT_BITS-1:0] quad_context [0:QUADS-1];
    reg [2:0] quad_bias [0:QUADS-1];

    // lowest two free quads
    reg [2:0] first_quad;
    reg [2:0] second_quad;
    reg have_one;
    reg have_two;
    integer scan_index;

    always @(*) begin
        first_quad = 3'd0;
        second_quad = 3'd0;
        have_one = 1'b0;
        have_two = 1'b0;
        for (scan_index = QUADS - 1; scan_index >= 0; scan_index = scan_index - 1) begin
            if (!quad_busy[scan_index] || quad_count[scan_index] == 3'd7) begin
                second_quad = first_quad;
                have_two = have_one;
                first_quad = scan_index[2:0];
                have_one = 1'b1;
            end
        end
    end

    // group readiness
    reg [CONTEXTS-1:0] want_filter;
    reg [CONTEXTS-1:0] want_layer1;
    reg [CONTEXTS-1:0] want_layer2;
    reg waiting;
    integer context_index;

    always @(*) begin
        for (context_index = 0; context_index < CONTEXTS; context_index = context_index + 1) begin
            waiting = context_busy[context_index] && group_ready[context_index];
            want_filter[context_index] = waiting && context_phase[context_index] == PHASE_F;
            want_layer1[context_index] = waiting && context_phase[context_index] == PHASE_L1;
            want_layer2[context_index] = waiting && context_phase[context_index] == PHASE_L2 && out_space;
        end
    end

    // The earliest phase goes first, and the oldest context within a phase. Results
    // still retire in order because L2 groups issue in order.
    reg found;
    reg [CONTEXT_BITS-1:0] found_context;
    reg [CONTEXT_BITS:0] aged;
    integer age;

    always @(*) begin
        found = 1'b0;
        found_context = {CONTEXT_BITS{1'b0}};
        for (age = CONTEXTS - 1; age >= 0; age = age - 1) begin
            aged = oldest + age[CONTEXT_BITS:0];
            if (aged >= CONTEXT_COUNT)
                aged = aged - CONTEXT_COUNT;
            if (want_layer2[aged[CONTEXT_BITS-1:0]]) begin
                found = 1'b1;
                found_context = aged[CONTEXT_BITS-1:0];
            end
        end
        for (age = CONTEXTS - 1; age >= 0; age = age - 1) begin
            aged = oldest + age[CONTEXT_BITS:0];
            if (aged >= CONTEXT_COUNT)
                aged = aged - CONTEXT_COUNT;
            if (want_layer1[aged[CONTEXT_BITS-1:0]]) begin
                found = 1'b1;
                found_context = aged[CONTEXT_BITS-1:0];
            end
        end
        for (age = 0; age < CONTEXTS; age = age + 1) begin
            if (want_filter[age]) begin
                found = 1'b1;
                found_context = age[CONTEXT_BITS-1:0];
            end
        end
    end

    // The high half of a split group takes the next issue, ahead of every other group,
    // so the two halves are collected one after the other and one holding register is enough.
    reg split;
    reg [CONTEXT_BITS-1:0] split_context;

    wire issue = have_one && (split || found);
    wire [CONTEXT_BITS-1:0] issue_context = split ? split_context : found_context;
    wire [1:0] issue_phase = context_phase[issue_context];
    wire issue_pair = !split && issue_phase != PHASE_L2 && have_two;
    wire issue_low = issue && !split && issue_phase != PHASE_L2 && !have_two;
    wire issue_done = issue && !issue_low;
    wire issue_filter = issue_done && issue_phase == PHASE_F;
    wire issue_last = issue && issue_phase == PHASE_L2;

    always @(posedge clk) begin
        if (!rst_n) begin
            split <= 1'b0;
            split_context <= {CONTEXT_BITS{1'b0}};
        end else if (issue) begin
            split <= issue_low;
            split_context <= issue_context;
        end
    end

    // group records, one stage a cycle after issue
    reg [COLLECT_STAGE:1] record_valid;
    reg [COLLECT_STAGE:1] record_low;
    reg [COLLECT_STAGE:1] record_high;
    reg [1:0] record_phase [1:COLLECT_STAGE];
    reg [CONTEXT_BITS-1:0] record_context [1:COLLECT_STAGE];
    integer stage;

    always @(posedge clk) begin
        if (!rst_n) begin
            record_valid <= {COLLECT_STAGE{1'b0}};
        end else begin
            record_valid <= {record_valid[COLLECT_STAGE-1:1], issue};
        end
    end

    always @(posedge clk) begin
        record_low <= {record_low[COLLECT_STAGE-1:1], issue_low};
        record_high <= {record_high[COLLECT_STAGE-1:1], split};
        record_phase[1] <= issue_phase;
        record_context[1] <= issue_context;
        for (stage = 2; stage <= COLLECT_STAGE; stage = stage + 1) begin
            record_phase[stage] <= record_phase[stage - 1];
            record_context[stage] <= record_context[stage - 1];
        end
    end

    wire ready_valid = record_valid[READY_STAGE] && record_phase[READY_STAGE] != PHASE_L2 && !record_low[READY_STAGE];
    wire [CONTEXT_BITS-1:0] ready_context = record_context[READY_STAGE];

    // context updates
    wire [CONTEXT_BITS-1:0] newest_next = newest == LAST_CONTEXT ? {CONTEXT_BITS{1'b0}} : newest + 1'b1;
    wire [CONTEXT_BITS-1:0] oldest_next = oldest == LAST_CONTEXT ? {CONTEXT_BITS{1'b0}} : oldest + 1'b1;

    integer reset_index;

    always @(posedge clk) begin
        if (!rst_n) begin
            context_busy <= {CONTEXTS{1'b0}};
            group_ready <= {CONTEXTS{1'b0}};
            oldest <= {CONTEXT_BITS{1'b0}};
            newest <= {CONTEXT_BITS{1'b0}};
            for (reset_index = 0; reset_index < CONTEXTS; reset_index = reset_index + 1)
                context_phase[reset_index] <= PHASE_F;
        end else begin
            if (take) begin
                context_busy[newest] <= 1'b1;
                group_ready[newest] <= 1'b1;
                context_phase[newest] <= PHASE_F;
                newest <= newest_next;
            end
            if (issue)
                group_ready[issue_context] <= 1'b0;
            if (issue_done)
                context_phase[issue_context] <= issue_phase + 2'd1;
            if (issue_last) begin
                context_busy[issue_context] <= 1'b0;
                oldest <= oldest_next;
            end
            if (ready_valid)
                group_ready[ready_context] <= 1'b1;
        end
    end

    // One texel buffer feeds the filter group in flight, both halves of it when split.
    // A pixel may be taken once the group is fully issued and its last quad runs its
    // seventh term, because the texels land at the end of its last term.
    wire pending_next = take || (filter_pending && !issue_filter);
    wire active_next = issue_filter || (filter_active && filter_count != 3'd7);
    wire [2:0] count_next = issue_filter ? 3'd0 : filter_count + 3'd1;
    wire [CONTEXT_BITS-1:0] free_context = take ? newest_next : newest;
    wire free_next = !context_busy[free_context] || (issue_last && issue_context == free_context);

    always @(posedge clk) begin
        if (!rst_n) begin
            filter_pending <= 1'b0;
            filter_active <= 1'b0;
            filter_count <= 3'd0;
            ctx_ready <= 1'b0;
        end else begin
            filter_pending <= pending_next;
            filter_active <= active_next;
            filter_count <= count_next;
            ctx_ready <= free_next && !pending_next && (!active_next || count_next >= 3'd6);
        end
    end

    // quad updates
    integer update_index;

    always @(posedge clk) begin
        if (!rst_n) begin
            quad_busy <= {QUADS{1'b0}};
            quad_half <= {QUADS{1'b0}};
            for (update_index = 0; update_index < QUADS; update_index = update_index + 1) begin
                quad_count[update_index] <= 3'd0;
                quad_phase[update_index] <= PHASE_F;
                quad_context[update_index] <= {CONTEXT_BITS{1'b0}};
                quad_bias[update_index] <= 3'd0;
            end
        end else begin
            for (update_index = 0; update_index < QUADS; update_index = update_index + 1) begin
                if (issue && (update_index[2:0] == first_quad || (issue_pair && update_index[2:0] == second_quad))) begin
                    quad_busy[update_index] <= 1'b1;
                    quad_count[update_index] <= 3'd0;
                    quad_phase[update_index] <= issue_phase;
                    quad_half[update_index] <= split || update_index[2:0] != first_quad;
                    quad_context[update_index] <= issue_context;
                    quad_bias[update_index] <= {issue_phase == PHASE_L2,
                        issue_phase == PHASE_L1 && (split || update_index[2:0] != first_quad),
                        issue_phase == PHASE_L1 && !split && update_index[2:0] == first_quad};
                end else if (quad_busy[update_index]) begin
                    quad_count[update_index] <= quad_count[update_index] + 3'd1;
                    quad_busy[update_index] <= quad_count[update_index] != 3'd7;
                end
            end
        end
    end

    // lanes
    wire [19*4*QUADS-1:0] lane_sum;
    reg [QUADS-1:0] sum_last;
    reg [QUADS-1:0] sum_half;

    genvar quad;
    genvar lane;
    generate
        for (quad = 0; quad < QUADS; quad = quad + 1) begin : quads
            wire running = quad_busy[quad];
            wire run_f = running && quad_phase[quad] == PHASE_F;
            wire run_l1 = running && quad_phase[quad] == PHASE_L1;
            wire run_l2 = running && quad_phase[quad] == PHASE_L2;
            wire high = quad_half[quad];

            // operand select
            wire [31:0] vector = ({32{run_f && !high}} & filter_vector[31:0])
                | ({32{run_f && high}} & filter_vector[63:32])
                | ({32{run_l1 && !high}} & w1_column[31:0])
                | ({32{run_l1 && high}} & w1_column[63:32])
                | ({32{run_l2}} & w2_column);
            wire [7:0] layer_scalar = context_scalar[quad_context[quad]];
            wire [8:0] scalar = ({9{run_f}} & filter_scalar)
                | ({9{run_l1 || run_l2}} & {layer_scalar[7], layer_scalar});

            reg [8:0] operand_scalar;
            reg [8:0] operand_negated;
            reg operand_first;
            reg operand_last;
            reg operand_half;
            reg product_first;
            reg product_last;
            reg product_half;

            always @(posedge clk) begin
                operand_scalar <= scalar;
                operand_negated <= 9'd0 - scalar;
            end

            always @(posedge clk) begin
                if (!rst_n) begin
                    operand_first <= 1'b0;
                    operand_last <= 1'b0;
                    operand_half <= 1'b0;
                    product_first <= 1'b0;
                    product_last <= 1'b0;
                    product_half <= 1'b0;
                    sum_last[quad] <= 1'b0;
                    sum_half[quad] <= 1'b0;
                end else begin
                    operand_first <= running && quad_count[quad] == 3'd0;
                    operand_last <= running && quad_count[quad] == 3'd7;
                    operand_half <= high;
                    product_first <= operand_first;
                    product_last <= operand_last;
                    product_half <= operand_half;
                    sum_last[quad] <= product_last;
                    sum_half[quad] <= product_half;
                end
            end

            // The quad is not reissued before its first sum, so its state still selects the bias.
            for (lane = 0; lane < 4; lane = lane + 1) begin : lanes
                wire [15:0] bias = ({16{quad_bias[quad][0]}} & b1[16 * lane +: 16])
                    | ({16{quad_bias[quad][1]}} & b1[16 * (lane + 4) +: 16])
                    | ({16{quad_bias[quad][2]}} & b2[16 * lane +: 16]);

                mac_lane u_lane (
                    .clk(clk),
                    .vector(vector[8 * lane +: 8]),
                    .scalar(operand_scalar),
                    .negated(operand_negated),
                    .first(product_first),
                    .bias(bias),
                    .sum(lane_sum[19 * (4 * quad + lane) +: 19])
                );
            end
        end
    endgenerate

    // collect finished sums by rank
    reg [75:0] rank_low;
    reg [75:0] rank_high;
    integer rank_index;

    always @(*) begin
        rank_low = 76'd0;
        rank_high = 76'd0;
        for (rank_index = 0; rank_index < QUADS; rank_index = rank_index + 1) begin
            if (sum_last[rank_index] && !sum_half[rank_index])
                rank_low = rank_low | lane_sum[76 * rank_index +: 76];
            if (sum_last[rank_index] && sum_half[rank_index])
                rank_high = rank_high | lane_sum[76 * rank_index +: 76];
        end
    end

    // requantize F and L1
    wire collect = record_valid[COLLECT_STAGE];
    wire [1:0] collect_phase = record_phase[COLLECT_STAGE];
    wire [CONTEXT_BITS-1:0] collect_context = record_context[COLLECT_STAGE];
    wire collect_low = collect && record_low[COLLECT_STAGE];
    wire collect_high = record_high[COLLECT_STAGE];
    wire collect_layer = collect_phase == PHASE_L1;
    wire [3:0] collect_shift = collect_layer ? shift_1 : shift_f;
    wire [151:0] ranks = {rank_high, rank_low};
    wire [63:0] requantized;
    wire held_clk;
    reg [31:0] held;

    // The low half of a split L1 group must not reach the context before the high
    // half has read its last x, so both halves are written together.
    clock_gate u_held_gate (
        .CLK(clk),
        .ENA(collect_low),
        .SE(scan_en),
        .GCLK(held_clk)
    );

    always @(posedge held_clk) begin
        held <= requantized[31:0];
    end

    wire [63:0] activation_next = {requantized[63:32], collect_high ? held : requantized[31:0]};

    genvar channel;
    generate
        for (channel = 0; channel < 8; channel = channel + 1) begin : channels
            requantize #(
                .WIDTH(19)
            ) u_requantize (
                .sum(ranks[19 * channel +: 19]),
                .shift(collect_shift),
                .rectify(collect_layer),
                .result(requantized[8 * channel +: 8])
            );
        end

        for (slot = 0; slot < CONTEXTS; slot = slot + 1) begin : activations
            wire activation_clk;
            reg [63:0] value;

            clock_gate u_activation_gate (
                .CLK(clk),
                .ENA(collect && !collect_low && collect_phase != PHASE_L2 && collect_context == slot),
                .SE(scan_en),
                .GCLK(activation_clk)
            );

            always @(posedge activation_clk) begin
                value <= activation_next;
            end

            assign activation[64 * slot +: 64] = value;
        end
    endgenerate

    // output queue, space reserved at L2 issue
    wire push = collect && collect_phase == PHASE_L2;
    wire [76*OUT_DEPTH-1:0] out_entry;
    reg write_pointer;
    reg read_pointer;
    reg [1:0] out_count;
    wire pop = out_valid && out_ready;

    assign out_valid = out_count != 2'd0;
    wire [75:0] out_sums = out_entry[76 * read_pointer +: 76];

    generate
        for (channel = 0; channel < 4; channel = channel + 1) begin : widen
            assign out_acc[24 * channel +: 24] = {{5{out_sums[19 * channel + 18]}}, out_sums[19 * channel +: 19]};
        end
    endgenerate

    genvar entry;
    generate
        for (entry = 0; entry < OUT_DEPTH; entry = entry + 1) begin : out_entries
            wire entry_clk;
            reg [75:0] value;

            clock_gate u_entry_gate (
                .CLK(clk),
                .ENA(push && write_pointer == entry),
                .SE(scan_en),
                .GCLK(entry_clk)
            );

            always @(posedge entry_clk) begin
                value <= rank_low;
            end

            assign out_entry[76 * entry +: 76] = value;
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= 1'b0;
            read_pointer <= 1'b0;
            out_count <= 2'd0;
            out_reserved <= 2'd0;
        end else begin
            if (push)
                write_pointer <= !write_pointer;
            if (pop)
                read_pointer <= !read_pointer;
            out_count <= out_count + {1'b0, push} - {1'b0, pop};
            out_reserved <= out_reserved + {1'b0, issue_last} - {1'b0, pop};
        end
    end

endmodule
