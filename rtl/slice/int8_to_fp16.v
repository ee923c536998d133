// FP16 of an INT8 value times 2^-7, which is always exact
module int8_to_fp16 (
    input [7:0] value,
    output [15:0] half
);

    wire sign = value[7];
    wire [7:0] magnitude = sign ? ~value + 8'd1 : value;
    reg [2:0] leading;

    always @(*) begin
        casez (magnitude)
            8'b1???????: leading = 3'd7;
            8'b01??????: leading = 3'd6;
            8'b001?????: leading = 3'd5;
            8'b0001????: leading = 3'd4;
            8'b00001???: leading = 3'd3;
            8'b000001??: leading = 3'd2;
            8'b0000001?: leading = 3'd1;
            default: leading = 3'd0;
        endcase
    end

    // bits below the leading one, exponent 8 + leading with bias 15
    wire [6:0] fraction = magnitude[6:0] << (3'd7 - leading);

    assign half = (value == 8'd0) ? 16'h0000 : {sign, 2'b01, leading, fraction, 3'b000};

endmodule
