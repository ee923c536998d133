// Result path: layer-2 requantization, an 8-entry result queue and the grant port.
// Results are queued as INT8 and converted to FP16 on the way out, which keeps the
// queue at 32 bits an entry. A grant seen at the pin is registered, and the result
// leaves through the res_data flop one cycle later, which is zero in every other cycle.
module egress (
    input clk,
    input rst_n,
    input scan_en,

    input out_valid,
    output out_ready,
    input [95:0] out_acc,
    input [3:0] shift_2,

    output reg res_avail,
    input res_grant,
    output reg [63:0] res_data
);

    localparam DEPTH = 8;

    // requantize on entry
    wire [31:0] outputs;

    genvar channel;
    generate
        for (channel = 0; channel < 4; channel = channel + 1) begin : channels
            requantize u_requantize (
                .sum(out_acc[24 * channel +: 24]),
                .shift(shift_2),
                .rectify(1'b0),
                .result(outputs[8 * channel +: 8])
            );
        end
    endgenerate

    // result queue
    reg [2:0] write_pointer;
    reg [2:0] read_pointer;
    reg [3:0] count;
    reg granted;
    wire push = out_valid && out_ready;
    wire [32*DEPTH-1:0] queue;

    assign out_ready = count != DEPTH;

    genvar entry;
    generate
        for (entry = 0; entry < DEPTH; entry = entry + 1) begin : entries
            wire entry_clk;
            reg [31:0] value;

            clock_gate u_entry_gate (
                .CLK(clk),
                .ENA(push && write_pointer == entry),
                .SE(scan_en),
                .GCLK(entry_clk)
            );

            always @(posedge entry_clk) begin
                value <= outputs;
            end

            assign queue[32 * entry +: 32] = value;
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= 3'd0;
            read_pointer <= 3'd0;
            count <= 4'd0;
        end else begin
            if (push)
                write_pointer <= write_pointer + 3'd1;
            if (granted)
                read_pointer <= read_pointer + 3'd1;
            count <= count + {3'd0, push} - {3'd0, granted};
        end
    end

    // grant port
    wire [31:0] head = queue[32 * read_pointer +: 32];
    wire [63:0] half;

    generate
        for (channel = 0; channel < 4; channel = channel + 1) begin : converters
            int8_to_fp16 u_convert (
                .value(head[8 * channel +: 8]),
                .half(half[16 * channel +: 16])
            );
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            granted <= 1'b0;
            res_avail <= 1'b0;
            res_data <= 64'd0;
        end else begin
            granted <= res_grant;
            res_avail <= push;
            res_data <= granted ? half : 64'd0;
        end
    end

endmodule
