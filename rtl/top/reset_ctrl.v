// Reset synchronizers, port and logic resets, and the slice reset chain
//
// Each domain has two resets. The port reset clears the ready and valid
// flops at the pins, and the late reset clears the logic behind them one
// cycle later, so a transfer that completes at the edge where the port reset
// is seen is still counted inside. On release the logic leaves reset first.
// In the core domain it waits until the slice pins have seen their reset go
// high, which takes the SPINE_STAGES + 1 registers of the slice reset chain.
// The core late reset leaves here one cycle ahead, and every unit registers
// its own copy, so no single flop has to reach the whole hub in one cycle.
module reset_ctrl #(
  parameter SPINE_STAGES = 2
) (
  input  clk,
  input  ring_clk,
  input  rst_n,
  input  ring_rst_n,
  input  test_mode,
  output core_rst_port_n,
  output core_rst_ahead_n,
  output slice_rst_n,
  output l2_tracker_clear,
  output ring_rst_port_n,
  output ring_rst_late_n
);

  localparam CORE_CHAIN = SPINE_STAGES + 3;

  wire core_sync_n;
  wire ring_sync_n;
  wire ring_in_core_n;

  // Synchronizers
  reset_sync u_core_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_sync_n(core_sync_n)
  );

  reset_sync u_ring_sync (
    .clk       (ring_clk),
    .rst_n     (ring_rst_n),
    .test_mode (test_mode),
    .rst_sync_n(ring_sync_n)
  );

  reset_sync u_ring_in_core (
    .clk       (clk),
    .rst_n     (ring_rst_n),
    .test_mode (test_mode),
    .rst_sync_n(ring_in_core_n)
  );

  // The synchronizer output falls asynchronously, so every reset below is
  // taken from the first flop of the chain. Port flops and late logic then
  // see an assertion in a fixed order even when it lands next to an edge.

  // Core delay chain
  reg [CORE_CHAIN:1] core_delay;

  always @(posedge clk) begin
    core_delay <= {core_delay[CORE_CHAIN-1:1], core_sync_n};
  end

  assign slice_rst_n = core_delay[1];
  assign core_rst_port_n = core_delay[1] && core_delay[CORE_CHAIN];
  assign core_rst_ahead_n = core_delay[1] && core_delay[SPINE_STAGES+1];

  // Ring delay chain
  reg [3:1] ring_delay;

  always @(posedge ring_clk) begin
    ring_delay <= {ring_delay[2:1], ring_sync_n};
  end

  assign ring_rst_port_n = ring_delay[1] && ring_delay[3];
  assign ring_rst_late_n = ring_delay[2];

  // L2 tracker clear, both resets asserted together
  // Each synchronizer holds its reset three edges past the pin, so two resets
  // a few cycles apart at the pins overlap here for up to three cycles. The
  // clear waits for OVERLAP_CYCLES of overlap, far more than that and far less
  // than the 80 cycles that 8 ring_clk cycles give. A shift register rather
  // than a counter leaves the count defined from power-up.
  localparam OVERLAP_CYCLES = 16;

  reg [OVERLAP_CYCLES:1] tracker_overlap;
  reg                    tracker_clear;

  always @(posedge clk) begin
    tracker_overlap <= {tracker_overlap[OVERLAP_CYCLES-1:1], !core_sync_n && !ring_in_core_n};
    tracker_clear <= &tracker_overlap;
  end

  assign l2_tracker_clear = tracker_clear;

endmodule
