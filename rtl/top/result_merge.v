// In-order result merge
//
// Results are granted in the order of the order FIFO, one a cycle, to a slice
// that has announced one (res_avail) and while the output FIFO has room for
// every grant still in flight. Granted data comes back on the ORed slice bus a
// fixed RETURN_DELAY cycles after the grant register, and a null entry takes
// the same slot in the delay line, so it is written as a zero result in order.
module result_merge #(
  parameter RETURN_DELAY = 6
) (
  input         clk,
  input         rst_ahead_n,
  input         rst_port_n,
  input         scan_en,

  input         order_valid,
  input         order_null,
  input  [2:0]  order_slice,
  output        order_pop,

  input  [7:0]  slice_res_avail,
  output [7:0]  slice_res_grant,
  input  [63:0] slice_res_data,

  output        res_valid,
  input         res_ready,
  output [63:0] res_data
);

  // Late reset, registered here from the copy one cycle ahead. The keep stops
  // synthesis from merging it with the equal copies of the other units.
  reg rst_late_n;

  (* keep *)
  always @(posedge clk) begin
    rst_late_n <= rst_ahead_n;
  end

  function integer bits_for;
    input integer value;
    integer remaining;
    begin
      bits_for = 1;
      remaining = value;
      while (remaining > 1) begin
        bits_for = bits_for + 1;
        remaining = remaining / 2;
      end
    end
  endfunction

  // A credit is held from the grant until the result leaves the FIFO for the
  // port register, which is RETURN_DELAY + 3 cycles.
  localparam OUT_DEPTH = RETURN_DELAY + 3;
  localparam OUT_POINTER_WIDTH = bits_for(OUT_DEPTH - 1);

  reg [3:0]                   avail [0:7];
  reg [OUT_POINTER_WIDTH:0]   reserved;
  wire                        fifo_pop;

  wire slice_ready = avail[order_slice] != 4'd0;
  wire grant = order_valid && reserved != OUT_DEPTH && (order_null || slice_ready);

  assign order_pop = grant;

  // Results announced and not granted
  always @(posedge clk) begin : avail_counters
    integer slice;

    for (slice = 0; slice < 8; slice = slice + 1) begin
      if (!rst_late_n)
        avail[slice] <= 4'd0;
      else if (slice_res_avail[slice] && !(grant && !order_null && order_slice == slice[2:0]))
        avail[slice] <= avail[slice] + 4'd1;
      else if (!slice_res_avail[slice] && grant && !order_null && order_slice == slice[2:0])
        avail[slice] <= avail[slice] - 4'd1;
    end
  end

  // Grant registers
  reg [7:0] res_grant;

  always @(posedge clk) begin : grant_registers
    integer slice;

    for (slice = 0; slice < 8; slice = slice + 1) begin
      if (!rst_late_n)
        res_grant[slice] <= 1'b0;
      else
        res_grant[slice] <= grant && !order_null && order_slice == slice[2:0];
    end
  end

  assign slice_res_grant = res_grant;

  // Return delay line
  reg [RETURN_DELAY:0] in_flight;

  always @(posedge clk) begin
    if (!rst_late_n)
      in_flight <= {(RETURN_DELAY + 1){1'b0}};
    else
      in_flight <= {in_flight[RETURN_DELAY-1:0], grant};
  end

  // Output credits
  always @(posedge clk) begin
    if (!rst_late_n)
      reserved <= {(OUT_POINTER_WIDTH + 1){1'b0}};
    else if (grant && !fifo_pop)
      reserved <= reserved + 1'b1;
    else if (fifo_pop && !grant)
      reserved <= reserved - 1'b1;
  end

  // Output FIFO
  wire        fifo_valid;
  wire [63:0] fifo_data;
  wire [OUT_POINTER_WIDTH:0] unused_count;

  gated_fifo #(
    .WIDTH         (64),
    .DEPTH         (OUT_DEPTH),
    .POINTER_WIDTH (OUT_POINTER_WIDTH)
  ) u_out_fifo (
    .clk        (clk),
    .rst_n      (rst_late_n),
    .scan_en    (scan_en),
    .push       (in_flight[RETURN_DELAY]),
    .push_data  (slice_res_data),
    .pop        (fifo_pop),
    .head_valid (fifo_valid),
    .head_data  (fifo_data),
    .count      (unused_count)
  );

  // Result port
  port_output #(
    .WIDTH (64)
  ) u_port (
    .clk          (clk),
    .rst_ahead_n  (rst_ahead_n),
    .rst_port_n   (rst_port_n),
    .source_valid (fifo_valid),
    .source_data  (fifo_data),
    .source_pop   (fifo_pop),
    .source_ready (),
    .port_valid   (res_valid),
    .port_data    (res_data),
    .port_ready   (res_ready)
  );

endmodule
