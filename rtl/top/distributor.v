// Quad distribution over the slices, and the order FIFO
//
// Requests go to one slice in quads of four non-null requests, and the next
// quad goes round robin to the next slice that holds at least four request
// credits, so a quad never waits for credit once started. Every request,
// null ones included, leaves its slice number in the order FIFO that the
// result merge follows.
module distributor (
  input          clk,
  input          rst_ahead_n,
  input          scan_en,

  input          intake_valid,
  input          intake_null,
  input  [107:0] intake_data,
  output         intake_pop,

  input  [7:0]   slice_credit,
  output [7:0]   slice_req_valid,
  output [107:0] slice_req_data,

  output         order_valid,
  output         order_null,
  output [2:0]   order_slice,
  input          order_pop
);

  // Late reset, registered here from the copy one cycle ahead. The keep stops
  // synthesis from merging it with the equal copies of the other units.
  reg rst_n;

  (* keep *)
  always @(posedge clk) begin
    rst_n <= rst_ahead_n;
  end

  // 256 order entries (32 a slice) let each slice fill its pixel queue, so
  // that a tile miss is raised far enough ahead of the lanes. At 128 the workload
  // reached 0.751 pixels a cycle against 0.78.
  localparam ORDER_DEPTH = 256;

  reg [3:0] credit [0:7];
  reg [2:0] target;
  reg       target_valid;
  reg [1:0] quad_count;

  wire [8:0] order_count;
  wire       order_full = order_count == ORDER_DEPTH;

  wire issue = intake_valid && !order_full && (intake_null || target_valid);
  wire send = issue && !intake_null;
  wire quad_done = send && quad_count == 2'd3;

  assign intake_pop = issue;

  // Credits
  always @(posedge clk) begin : credits
    integer slice;

    for (slice = 0; slice < 8; slice = slice + 1) begin
      if (!rst_n)
        credit[slice] <= 4'd8;
      else if (slice_credit[slice] && !(send && target == slice[2:0]))
        credit[slice] <= credit[slice] + 4'd1;
      else if (!slice_credit[slice] && send && target == slice[2:0])
        credit[slice] <= credit[slice] - 4'd1;
    end
  end

  // Next slice, round robin after the current one. The current slice is
  // judged by its credit after a request, so the choice needs no input from
  // this cycle's request.
  reg [7:0] eligible;
  reg       next_found;
  reg [2:0] next_target;
  reg [2:0] candidate;

  always @(*) begin : next_slice
    integer slice;
    integer offset;

    for (slice = 0; slice < 8; slice = slice + 1) begin
      if (target == slice[2:0])
        eligible[slice] = credit[slice] > 4'd4;
      else
        eligible[slice] = credit[slice] > 4'd3;
    end

    next_found = 1'b0;
    next_target = target;
    for (offset = 1; offset <= 8; offset = offset + 1) begin
      candidate = target + offset[2:0];
      if (eligible[candidate] && !next_found) begin
        next_found = 1'b1;
        next_target = candidate;
      end
    end
  end

  // Quad state
  always @(posedge clk) begin
    if (!rst_n) begin
      target <= 3'd7;
      target_valid <= 1'b0;
      quad_count <= 2'd0;
    end else if (quad_done || !target_valid) begin
      target <= next_target;
      target_valid <= next_found;
      quad_count <= 2'd0;
    end else if (send) begin
      quad_count <= quad_count + 2'd1;
    end
  end

  // Slice request registers
  reg [7:0]   request_valid;
  reg [107:0] request_data;

  always @(posedge clk) begin : request_registers
    integer slice;

    for (slice = 0; slice < 8; slice = slice + 1) begin
      if (!rst_n)
        request_valid[slice] <= 1'b0;
      else
        request_valid[slice] <= send && target == slice[2:0];
    end
  end

  always @(posedge clk) begin
    if (send)
      request_data <= intake_data;
  end

  assign slice_req_valid = request_valid;
  assign slice_req_data = request_data;

  // Order FIFO
  wire       order_fifo_valid;
  wire [3:0] order_fifo_data;
  wire       order_fifo_pop;
  wire [3:0] order_head;

  gated_fifo #(
    .WIDTH         (4),
    .DEPTH         (ORDER_DEPTH),
    .POINTER_WIDTH (8)
  ) u_order_fifo (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (issue),
    .push_data  ({intake_null, target}),
    .pop        (order_fifo_pop),
    .head_valid (order_fifo_valid),
    .head_data  (order_fifo_data),
    .count      (order_count)
  );

  fifo_head #(
    .WIDTH (4)
  ) u_order_head (
    .clk        (clk),
    .rst_n      (rst_n),
    .fifo_valid (order_fifo_valid),
    .fifo_data  (order_fifo_data),
    .fifo_pop   (order_fifo_pop),
    .head_valid (order_valid),
    .head_data  (order_head),
    .head_pop   (order_pop)
  );

  assign order_null = order_head[3];
  assign order_slice = order_head[2:0];

endmodule
