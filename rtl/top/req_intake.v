// Request port, descriptor table and intake FIFO
//
// A request is taken into the port register, and its texture ID is then
// matched against the 16 descriptors in two stages, the first hit by lowest
// index and then the descriptor fields. The matched request, or a null entry
// for an unknown ID, goes into a FIFO for the distributor. The port register
// and match stages never stall, so req_ready is raised only while the FIFO
// has room for every request that may be in them.
module req_intake (
  input          clk,
  input          rst_ahead_n,
  input          rst_port_n,
  input          scan_en,

  input          hold,

  input          req_valid,
  output         req_ready,
  input  [95:0]  req_data,

  input          desc_write,
  input  [3:0]   desc_index,
  input  [28:0]  desc_wdata,
  output [28:0]  desc_rdata,

  output         unknown_id,

  output         intake_valid,
  output         intake_null,
  output [107:0] intake_data,
  input          intake_pop
);

  // Late reset, registered here from the copy one cycle ahead. The keep stops
  // synthesis from merging it with the equal copies of the other units.
  reg rst_late_n;

  (* keep *)
  always @(posedge clk) begin
    rst_late_n <= rst_ahead_n;
  end

  localparam FIFO_DEPTH = 5;

  // Port register
  reg        ready;
  reg        port_valid;
  reg [95:0] port_data;

  always @(posedge clk) begin
    port_valid <= req_valid && ready;
    port_data <= req_data;
  end

  // Descriptor table
  wire [28:0] descriptor [0:15];

  genvar index;
  generate
    for (index = 0; index < 16; index = index + 1) begin : g_descriptor
      localparam [3:0] ENTRY = index;

      wire        entry_clk;
      reg  [28:0] value;

      // The gate is opened during reset too, so the synchronous reset
      // reaches the entry.
      clock_gate u_gate (
        .CLK  (clk),
        .ENA  ((desc_write && desc_index == ENTRY) || !rst_late_n),
        .SE   (scan_en),
        .GCLK (entry_clk)
      );

      always @(posedge entry_clk) begin
        if (!rst_late_n)
          value <= 29'd0;
        else
          value <= desc_wdata;
      end

      assign descriptor[index] = value;
    end
  endgenerate

  assign desc_rdata = descriptor[desc_index];

  // First hit, lowest index wins
  reg [15:0] first_hit;
  reg        any_hit;

  always @(*) begin : match
    integer entry;

    any_hit = 1'b0;
    for (entry = 0; entry < 16; entry = entry + 1) begin
      first_hit[entry] = descriptor[entry][28] && descriptor[entry][15:0] == port_data[95:80] && !any_hit;
      any_hit = any_hit || first_hit[entry];
    end
  end

  reg        hit_valid;
  reg [15:0] hit_select;
  reg        hit_none;
  reg [95:0] hit_data;

  always @(posedge clk) begin
    if (!rst_late_n)
      hit_valid <= 1'b0;
    else
      hit_valid <= port_valid;
  end

  always @(posedge clk) begin
    hit_select <= first_hit;
    hit_none <= !any_hit;
    hit_data <= port_data;
  end

  // Descriptor fields of the hit. A descriptor written between the two
  // stages gives the request the new fields. That is harmless, because a
  // descriptor must not be rewritten while requests for it are in flight.
  reg [11:0] matched_shape;

  always @(*) begin : shape
    integer entry;

    matched_shape = 12'd0;
    for (entry = 0; entry < 16; entry = entry + 1)
      matched_shape = matched_shape | ({12{hit_select[entry]}} & descriptor[entry][27:16]);
  end

  // Match register
  reg         match_valid;
  reg         match_null;
  reg [107:0] match_data;

  always @(posedge clk) begin
    if (!rst_late_n)
      match_valid <= 1'b0;
    else
      match_valid <= hit_valid;
  end

  always @(posedge clk) begin
    match_null <= hit_none;
    match_data <= {hit_data[95:80], matched_shape, hit_data[79:0]};
  end

  assign unknown_id = match_valid && match_null;

  // Intake FIFO
  wire [3:0] fifo_count;

  gated_fifo #(
    .WIDTH         (109),
    .DEPTH         (FIFO_DEPTH),
    .POINTER_WIDTH (3)
  ) u_fifo (
    .clk        (clk),
    .rst_n      (rst_late_n),
    .scan_en    (scan_en),
    .push       (match_valid),
    .push_data  ({match_null, match_data}),
    .pop        (intake_pop),
    .head_valid (intake_valid),
    .head_data  ({intake_null, intake_data}),
    .count      (fifo_count)
  );

  // Ready counts a request that may be taken at this edge as already in the
  // port register. At the full rate the three stages and one FIFO entry are
  // busy, so the FIFO has five entries.
  wire [3:0] held = fifo_count + match_valid + hit_valid + port_valid;
  wire [3:0] next_held = held + ready - intake_pop;

  always @(posedge clk) begin
    if (!rst_port_n)
      ready <= 1'b0;
    else
      ready <= next_held < FIFO_DEPTH && !hold;
  end

  assign req_ready = ready;

endmodule
