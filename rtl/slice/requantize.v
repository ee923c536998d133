// Arithmetic right shift of an accumulator, saturated to INT8
module requantize #(
    parameter WIDTH = 24
) (
    input [WIDTH-1:0] sum,
    input [3:0] shift,
    input rectify,
    output [7:0] result
);

    localparam integer LAST = WIDTH - 1;
    localparam [4:0] TOP_BIT = LAST[4:0];

    wire negative = sum[WIDTH-1];
    reg [7:0] window;
    reg [4:0] position;
    integer bit_index;

    always @(*) begin
        for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1) begin
            position = bit_index[4:0] + {1'b0, shift};
            window[bit_index] = position <= TOP_BIT ? sum[position] : negative;
        end
    end

    // The result overflows when a bit from shift + 7 upward differs from the sign.
    wire [WIDTH-1:0] differs = sum ^ {WIDTH{negative}};
    wire [WIDTH-1:0] upper = {WIDTH{1'b1}} << ({1'b0, shift} + 5'd7);
    wire overflow = |(differs & upper);
    wire [7:0] saturated = overflow ? {negative, {7{!negative}}} : window;

    assign result = (rectify && saturated[7]) ? 8'd0 : saturated;

endmodule
