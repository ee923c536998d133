// L2 fill port, L2 tracker and fill routing
//
// The tracker counts beats outstanding at L2, eight for every request that
// L2 accepts and one less for every beat we accept. A core reset by itself
// does not touch it, and the beats of requests made before the reset are
// then accepted and dropped until the count is back at zero. Only both
// resets together clear it. A beat goes from the port register straight into the
// spine stages, so it reaches its slice pin SPINE_STAGES + 1 cycles after
// the top pin.
module fill_router (
  input          clk,
  input          rst_ahead_n,
  input          rst_port_n,
  input          tracker_clear,

  input          l2_fill_valid,
  output         l2_fill_ready,
  input  [10:0]  l2_fill_tag,
  input  [255:0] l2_fill_data,

  input          l2_req_valid,
  input          l2_req_ready,
  output         l2_draining,
  output         l2_idle,

  output [7:0]   slice_fill_valid,
  output [4:0]   slice_fill_slot,
  output [2:0]   slice_fill_beat,
  output [255:0] slice_fill_data
);

  // Late reset, registered here from the copy one cycle ahead. The keep stops
  // synthesis from merging it with the equal copies of the other units.
  reg rst_late_n;

  (* keep *)
  always @(posedge clk) begin
    rst_late_n <= rst_ahead_n;
  end

  reg ready;

  always @(posedge clk) begin
    if (!rst_port_n)
      ready <= 1'b0;
    else
      ready <= 1'b1;
  end

  assign l2_fill_ready = ready;

  // Port register. The valid needs no reset of its own, because it follows
  // the ready flop, and it must count a beat accepted at the reset edge.
  reg         beat_valid;
  reg [10:0]  beat_tag;
  reg [255:0] beat_data;

  always @(posedge clk) begin
    beat_valid <= l2_fill_valid && ready;
    beat_tag <= l2_fill_tag;
    beat_data <= l2_fill_data;
  end

  // Requests accepted at the L2 request port. This flop needs no reset of
  // its own, because it follows the valid flop, and it must count a request
  // accepted at the reset edge.
  reg request_fire;

  always @(posedge clk) begin
    request_fire <= l2_req_valid && l2_req_ready;
  end

  // L2 tracker
  reg [11:0] outstanding;

  always @(posedge clk) begin
    if (tracker_clear)
      outstanding <= 12'd0;
    else
      outstanding <= outstanding + {8'd0, request_fire, 3'b000} - {11'd0, beat_valid};
  end

  // Drop while draining
  reg draining;

  always @(posedge clk) begin
    if (!rst_late_n)
      draining <= 1'b1;
    else if (outstanding == 12'd0)
      draining <= 1'b0;
  end

  assign l2_draining = draining;
  assign l2_idle = outstanding == 12'd0;

  // Routing
  genvar slice;
  generate
    for (slice = 0; slice < 8; slice = slice + 1) begin : g_route
      localparam [2:0] SLICE = slice;

      assign slice_fill_valid[slice] = beat_valid && !draining && beat_tag[10:8] == SLICE;
    end
  endgenerate

  assign slice_fill_slot = beat_tag[7:3];
  assign slice_fill_beat = beat_tag[2:0];
  assign slice_fill_data = beat_data;

endmodule
