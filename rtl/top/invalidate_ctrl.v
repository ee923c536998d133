// Cache invalidation for texture ID reuse
//
// A write to INVALIDATE stops the request port, waits until every accepted request
// has left on the result port and no L2 beat is owed, lets the fill pipeline settle,
// and then broadcasts a clear of every latent line and tile slot to the slices.
// The busy flag stays set until the clear has reached the slices.
module invalidate_ctrl #(
  parameter SETTLE_CYCLES = 8,
  parameter BROADCAST_CYCLES = 8
) (
  input      clk,
  input      rst_ahead_n,

  input      start,
  input      request_taken,
  input      result_taken,
  input      l2_idle,

  output     hold_requests,
  output     clear_request,
  input      clear_sent,
  output     busy
);

  // Late reset, registered here from the copy one cycle ahead. The keep stops
  // synthesis from merging it with the equal copies of the other units.
  reg rst_n;

  (* keep *)
  always @(posedge clk) begin
    rst_n <= rst_ahead_n;
  end

  localparam [1:0] IDLE = 2'd0;
  localparam [1:0] DRAIN = 2'd1;
  localparam [1:0] CLEAR = 2'd2;
  localparam [1:0] FINISH = 2'd3;

  // Requests in_flight the block
  reg [9:0] in_flight;

  always @(posedge clk) begin
    if (!rst_n)
      in_flight <= 10'd0;
    else
      in_flight <= in_flight + {9'd0, request_taken} - {9'd0, result_taken};
  end

  // Sequence
  reg [1:0] state;
  reg [3:0] wait_count;

  wire drained = in_flight == 10'd0 && l2_idle;

  always @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      wait_count <= 4'd0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= DRAIN;
            wait_count <= SETTLE_CYCLES[3:0];
          end
        end

        // The count restarts whenever traffic is seen, so the fill pipeline and the
        // slices have been quiet for SETTLE_CYCLES before the clear goes out.
        DRAIN: begin
          if (!drained)
            wait_count <= SETTLE_CYCLES[3:0];
          else if (wait_count != 4'd0)
            wait_count <= wait_count - 4'd1;
          else
            state <= CLEAR;
        end

        CLEAR: begin
          if (clear_sent) begin
            state <= FINISH;
            wait_count <= BROADCAST_CYCLES[3:0];
          end
        end

        FINISH: begin
          if (wait_count != 4'd0)
            wait_count <= wait_count - 4'd1;
          else
            state <= IDLE;
        end

        default: state <= IDLE;
      endcase
    end
  end

  assign hold_requests = state != IDLE;
  assign clear_request = state == CLEAR;
  assign busy = state != IDLE;

endmodule
