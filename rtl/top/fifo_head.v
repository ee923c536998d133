// Registered head for a FIFO, so the consumer decides on flops only
module fifo_head #(
  parameter WIDTH = 8
) (
  input              clk,
  input              rst_n,
  input              fifo_valid,
  input  [WIDTH-1:0] fifo_data,
  output             fifo_pop,
  output             head_valid,
  output [WIDTH-1:0] head_data,
  input              head_pop
);

  reg             valid;
  reg [WIDTH-1:0] data;

  wire load = fifo_valid && (!valid || head_pop);

  assign fifo_pop = load;

  always @(posedge clk) begin
    if (!rst_n)
      valid <= 1'b0;
    else if (load)
      valid <= 1'b1;
    else if (head_pop)
      valid <= 1'b0;
  end

  always @(posedge clk) begin
    if (load)
      data <= fifo_data;
  end

  assign head_valid = valid;
  assign head_data = data;

endmodule
