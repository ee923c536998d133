// One register stage on the spine between the hub and a slice pair
module spine_stage #(
  parameter WIDTH = 1
) (
  input              clk,
  input  [WIDTH-1:0] d,
  output [WIDTH-1:0] q
);

  reg [WIDTH-1:0] stage;

  // No reset here. The hub drives zero valids during reset, so a
  // reset longer than the stage count flushes every stage.
  always @(posedge clk) begin
    stage <= d;
  end

  assign q = stage;

endmodule
