// One MAC lane: operand, product and accumulator stages
module mac_lane (
    input clk,
    input [7:0] vector,
    input [8:0] scalar,
    input [8:0] negated,
    input first,
    input [15:0] bias,
    output reg [18:0] sum
);

    reg [7:0] operand;
    reg [15:0] product;

    always @(posedge clk) begin
        operand <= vector;
    end

    // Radix-4 Booth digits of the INT8 operand pick 0, +-S or +-2S, so the product
    // is a sum of four partial products. -S comes precomputed with the scalar.
    wire [8:0] digit_bits = {operand, 1'b0};
    wire [39:0] partial;

    genvar digit;
    generate
        for (digit = 0; digit < 4; digit = digit + 1) begin : digits
            wire [2:0] bits = digit_bits[2 * digit +: 3];
            wire plus_one = bits == 3'b001 || bits == 3'b010;
            wire plus_two = bits == 3'b011;
            wire minus_one = bits == 3'b101 || bits == 3'b110;
            wire minus_two = bits == 3'b100;

            assign partial[10 * digit +: 10] = ({10{plus_one}} & {scalar[8], scalar})
                | ({10{plus_two}} & {scalar, 1'b0})
                | ({10{minus_one}} & {negated[8], negated})
                | ({10{minus_two}} & {negated, 1'b0});
        end
    endgenerate

    // The product of an INT8 and a scalar in -128..255 always fits 16 bits. The four
    // partial products are reduced by two rows of full adders before one carry adder.
    wire [15:0] row0 = {{6{partial[9]}}, partial[9:0]};
    wire [15:0] row1 = {{4{partial[19]}}, partial[19:10], 2'b00};
    wire [15:0] row2 = {{2{partial[29]}}, partial[29:20], 4'b0000};
    wire [15:0] row3 = {partial[39:30], 6'b000000};
    wire [15:0] first_sum = row0 ^ row1 ^ row2;
    wire [14:0] first_carry = (row0[14:0] & row1[14:0])
        | (row0[14:0] & row2[14:0])
        | (row1[14:0] & row2[14:0]);
    wire [15:0] shifted_carry = {first_carry, 1'b0};
    wire [15:0] second_sum = first_sum ^ shifted_carry ^ row3;
    wire [14:0] second_carry = (first_sum[14:0] & shifted_carry[14:0])
        | (first_sum[14:0] & row3[14:0])
        | (shifted_carry[14:0] & row3[14:0]);

    always @(posedge clk) begin
        product <= second_sum + {second_carry, 1'b0};
    end

    // Nineteen bits hold every filter and layer sum exactly (at most 261,120 in
    // magnitude), so the accumulator stops there.
    wire [18:0] base = first ? {{3{bias[15]}}, bias} : sum;

    always @(posedge clk) begin
        sum <= base + {{3{product[15]}}, product};
    end

endmodule
