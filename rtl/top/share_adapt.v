// Adaptive L2 shares
//
// We count the tile requests that each slice raises during an epoch, in both
// modes. At the end of an epoch in adaptive mode a sequential unit takes
// f = floor(cbrt(c^2)) for every count c (c^2 by shift and add, the root by
// stepping a trial value with a running cube), then sets each share to FLOOR
// plus its part of the remaining 256 - 8 * FLOOR in proportion to f, using a
// restoring divider. An epoch with no requests leaves the shares as they
// were, and an epoch that ends while the unit is still busy is not evaluated.
module share_adapt (
  input         clk,
  input         rst_ahead_n,
  input         adaptive,
  input  [15:0] epoch_length,
  input  [7:0]  share_floor,
  input  [71:0] share_cfg,
  input  [7:0]  raised,
  output [71:0] share_now
);

  // Late reset, registered here from the copy one cycle ahead. The keep stops
  // synthesis from merging it with the equal copies of the other units.
  reg rst_n;

  (* keep *)
  always @(posedge clk) begin
    rst_n <= rst_ahead_n;
  end

  localparam IDLE = 4'd0;
  localparam LOAD_SQUARE = 4'd1;
  localparam MULTIPLY = 4'd2;
  localparam ROOT = 4'd3;
  localparam ROOT_DONE = 4'd4;
  localparam CHECK_SUM = 4'd5;
  localparam LOAD_SCALE = 4'd6;
  localparam DIVIDE = 4'd7;
  localparam STORE = 4'd8;

  reg [3:0]  state;
  reg        normalizing;
  reg [2:0]  index;
  reg [15:0] epoch_left;
  reg [7:0]  request_count [0:7];
  reg [7:0]  snapshot [0:7];
  reg [5:0]  root_value [0:7];
  reg [8:0]  root_sum;
  reg [8:0]  share [0:7];

  reg [15:0] multiplicand;
  reg [7:0]  multiplier;
  reg [15:0] product;
  reg [5:0]  root;
  reg [16:0] trial_cube;
  // cube_step is always odd and step_increase always even, so only their upper bits
  // are stored.
  reg [12:1] cube_step_upper;
  reg [7:1]  step_increase_upper;
  wire [12:0] cube_step = {cube_step_upper, 1'b1};
  wire [7:0]  step_increase = {step_increase_upper, 1'b0};
  reg [8:0]  remainder;
  reg [3:0]  step;

  wire epoch_end = epoch_left == 16'd0;
  wire start = epoch_end && adaptive && state == IDLE;

  // Epoch counter. A new length takes effect at the next epoch.
  always @(posedge clk) begin
    if (!rst_n || epoch_end)
      epoch_left <= epoch_length - 16'd1;
    else
      epoch_left <= epoch_left - 16'd1;
  end

  // Raised requests, saturating
  always @(posedge clk) begin : request_counters
    integer slice;

    for (slice = 0; slice < 8; slice = slice + 1) begin
      if (!rst_n || epoch_end)
        request_count[slice] <= 8'd0;
      else if (raised[slice] && request_count[slice] != 8'd255)
        request_count[slice] <= request_count[slice] + 8'd1;
    end
  end

  always @(posedge clk) begin : snapshot_counts
    integer slice;

    if (start) begin
      for (slice = 0; slice < 8; slice = slice + 1)
        snapshot[slice] <= request_count[slice];
    end
  end

  // Remaining share after the floors, never below zero
  wire [8:0] remaining = share_floor[7:5] != 3'd0 ? 9'd0 : 9'd256 - {1'b0, share_floor[4:0], 3'b000};

  // Root step. The trial root t is root + 1, trial_cube is t^3, cube_step is
  // (t+1)^3 - t^3 = 3t^2 + 3t + 1, and step_increase is 6(t+1), so every
  // update is a single addition.
  wire root_fits = trial_cube <= {1'b0, product};

  // Divide step
  wire [9:0] partial = {remainder, product[15]};
  wire       subtract = partial >= {1'b0, root_sum};

  // Sequencer
  always @(posedge clk) begin
    if (!rst_n || !adaptive) begin
      state <= IDLE;
      index <= 3'd0;
      normalizing <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= LOAD_SQUARE;
            index <= 3'd0;
            normalizing <= 1'b0;
          end
        end

        LOAD_SQUARE: begin
          state <= MULTIPLY;
        end

        MULTIPLY: begin
          if (multiplier == 8'd0) begin
            if (normalizing)
              state <= DIVIDE;
            else
              state <= ROOT;
          end
        end

        ROOT: begin
          if (!root_fits)
            state <= ROOT_DONE;
        end

        ROOT_DONE: begin
          if (index == 3'd7)
            state <= CHECK_SUM;
          else
            state <= LOAD_SQUARE;
          index <= index + 3'd1;
        end

        CHECK_SUM: begin
          if (root_sum == 9'd0) begin
            state <= IDLE;
          end else begin
            state <= LOAD_SCALE;
            normalizing <= 1'b1;
          end
        end

        LOAD_SCALE: begin
          state <= MULTIPLY;
        end

        DIVIDE: begin
          if (step == 4'd15)
            state <= STORE;
        end

        STORE: begin
          if (index == 3'd7)
            state <= IDLE;
          else
            state <= LOAD_SCALE;
          index <= index + 3'd1;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Datapath
  always @(posedge clk) begin
    case (state)
      LOAD_SQUARE: begin
        multiplicand <= {8'd0, snapshot[index]};
        multiplier <= snapshot[index];
        product <= 16'd0;
      end

      LOAD_SCALE: begin
        multiplicand <= {7'd0, remaining};
        multiplier <= {2'd0, root_value[index]};
        product <= 16'd0;
      end

      MULTIPLY: begin
        if (multiplier[0])
          product <= product + multiplicand;
        multiplicand <= {multiplicand[14:0], 1'b0};
        multiplier <= {1'b0, multiplier[7:1]};
        root <= 6'd0;
        trial_cube <= 17'd1;
        cube_step_upper <= 12'd3;       // cube_step = 7
        step_increase_upper <= 7'd6;    // step_increase = 12
        remainder <= 9'd0;
        step <= 4'd0;
      end

      ROOT: begin
        if (root_fits) begin
          root <= root + 6'd1;
          trial_cube <= trial_cube + {4'd0, cube_step};
          cube_step_upper <= cube_step_upper + {5'd0, step_increase_upper};
          step_increase_upper <= step_increase_upper + 7'd3;
        end
      end

      DIVIDE: begin
        if (subtract)
          remainder <= partial[8:0] - root_sum;
        else
          remainder <= partial[8:0];
        product <= {product[14:0], subtract};
        step <= step + 4'd1;
      end

      default: begin
      end
    endcase
  end

  // Roots and their sum
  always @(posedge clk) begin
    if (state == ROOT_DONE)
      root_value[index] <= root;
  end

  always @(posedge clk) begin
    if (start)
      root_sum <= 9'd0;
    else if (state == ROOT_DONE)
      root_sum <= root_sum + {3'd0, root};
  end

  // Shares in force. They follow the programmed shares outside adaptive
  // mode, so adaptive mode starts from them.
  always @(posedge clk) begin : shares
    integer slice;

    for (slice = 0; slice < 8; slice = slice + 1) begin
      if (!rst_n)
        share[slice] <= 9'd32;
      else if (!adaptive)
        share[slice] <= share_cfg[9*slice +: 9];
      else if (state == STORE && index == slice[2:0])
        share[slice] <= {1'b0, share_floor} + product[8:0];
    end
  end

  genvar output_slice;
  generate
    for (output_slice = 0; output_slice < 8; output_slice = output_slice + 1) begin : g_share
      assign share_now[9*output_slice +: 9] = share[output_slice];
    end
  endgenerate

endmodule
