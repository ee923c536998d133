// Output register pair for a valid/ready port whose ready is a top input
module port_output #(
  parameter WIDTH = 8
) (
  input              clk,
  input              rst_ahead_n,
  input              rst_port_n,
  input              source_valid,
  input  [WIDTH-1:0] source_data,
  output             source_pop,
  output             source_ready,
  output             port_valid,
  output [WIDTH-1:0] port_data,
  input              port_ready
);

  // Late reset, registered here from the copy one cycle ahead. The keep stops
  // synthesis from merging it with the equal copies of the other units.
  reg rst_late_n;

  (* keep *)
  always @(posedge clk) begin
    rst_late_n <= rst_ahead_n;
  end

  reg             main_valid;
  reg [WIDTH-1:0] main_data;
  reg             skid_valid;
  reg [WIDTH-1:0] skid_data;

  // The ready depends on these registers only. The ready pin reaches
  // nothing but the load selects of the two registers. A source far from
  // the port takes source_ready and forms its own pop, so that its valid
  // does not travel to the port and back within one cycle.
  assign source_ready = !(main_valid && skid_valid);
  assign source_pop = source_valid && source_ready;

  wire advance = !main_valid || port_ready;

  // Port register
  always @(posedge clk) begin
    if (!rst_port_n)
      main_valid <= 1'b0;
    else if (advance)
      main_valid <= skid_valid || source_pop;
  end

  always @(posedge clk) begin
    if (advance) begin
      if (skid_valid)
        main_data <= skid_data;
      else
        main_data <= source_data;
    end
  end

  // Skid register
  always @(posedge clk) begin
    if (!rst_late_n)
      skid_valid <= 1'b0;
    else if (advance)
      skid_valid <= 1'b0;
    else if (source_pop)
      skid_valid <= 1'b1;
  end

  always @(posedge clk) begin
    if (!skid_valid)
      skid_data <= source_data;
  end

  assign port_valid = main_valid;
  assign port_data = main_data;

endmodule
