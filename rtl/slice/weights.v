// Perceptron weights, biases and requantization shifts, written over cfg_
module weights (
    input clk,
    input rst_n,
    input scan_en,

    input cfg_valid,
    input [7:0] cfg_addr,
    input [31:0] cfg_data,

    output [511:0] w1,
    output [127:0] b1,
    output [255:0] w2,
    output [63:0] b2,
    output [3:0] shift_f,
    output [3:0] shift_1,
    output [3:0] shift_2
);

    // Words 0x00 to 0x1D hold W1, W2, b1 and b2 in address order, and 0x1E the shifts.
    localparam WORDS = 30;
    localparam [7:0] SHIFTS = 8'h1e;

    wire [32*WORDS-1:0] data;

    genvar word;
    generate
        for (word = 0; word < WORDS; word = word + 1) begin : words
            wire word_clk;
            reg [31:0] value;

            // The gate also opens in reset so that the words clear.
            clock_gate u_word_gate (
                .CLK(clk),
                .ENA((cfg_valid && cfg_addr == word) || !rst_n),
                .SE(scan_en),
                .GCLK(word_clk)
            );

            always @(posedge word_clk) begin
                if (!rst_n)
                    value <= 32'd0;
                else
                    value <= cfg_data;
            end

            assign data[32 * word +: 32] = value;
        end
    endgenerate

    assign w1 = data[511:0];
    assign w2 = data[767:512];
    assign b1 = data[895:768];
    assign b2 = data[959:896];

    // shifts, shift_f resets to 8 for trilinear weights summing to about 256
    reg [11:0] shifts;

    always @(posedge clk) begin
        if (!rst_n)
            shifts <= 12'h008;
        else if (cfg_valid && cfg_addr == SHIFTS)
            shifts <= cfg_data[11:0];
    end

    assign shift_f = shifts[3:0];
    assign shift_1 = shifts[7:4];
    assign shift_2 = shifts[11:8];

endmodule
