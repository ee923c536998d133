// L2 request arbiter
//
// Every slice has a token bucket, two tokens deep, filled every 8 cycles by
// its share in 1/256 of the L2 rate. A raised request takes a token as soon
// as the bucket holds one, so a slice waiting for its turn loses no tokens at
// the cap. Grants are paced at the L2 rate, one tile every 8 cycles with a
// burst of two, and each slot goes round robin to a slice that holds a taken
// token. A slot is spare only when no slice holds one, and then it goes round
// robin to a pending slice without a token. The choice is registered and the
// counters follow a cycle later, so no slot is given in that cycle, and a
// grant counts as a token grant when its slice holds a taken token by then. The
// granted slice puts its tile address on the ORed bus a fixed RETURN_DELAY
// cycles after the grant register, and it goes out through a small FIFO.
module l2_arbiter #(
  parameter RETURN_DELAY = 6
) (
  input         clk,
  input         rst_ahead_n,
  input         scan_en,

  input         adaptive,
  input  [15:0] epoch_length,
  input  [7:0]  share_floor,
  input  [71:0] share_cfg,
  output [71:0] share_now,

  input  [7:0]  slice_l2_pending,
  output [7:0]  slice_l2_grant,
  input  [35:0] slice_l2_addr,
  input  [4:0]  slice_l2_slot,

  input         l2_draining,

  output        request_valid,
  output [43:0] request_data,
  input         request_ready
);

  // Late reset, registered here from the copy one cycle ahead. The keep stops
  // synthesis from merging it with the equal copies of the other units.
  reg rst_late_n;

  (* keep *)
  always @(posedge clk) begin
    rst_late_n <= rst_ahead_n;
  end

  // Enough for the burst of two and one paced grant inside a credit loop
  localparam REQUEST_DEPTH = 4;

  reg [5:0] raised [0:7];
  reg [5:0] admitted [0:7];
  reg [9:0] bucket [0:7];
  reg [2:0] pace_timer;
  reg [1:0] pace_credit;
  reg [2:0] last_grant;
  reg [2:0] last_spare;
  reg [2:0] reserved;

  // The L2 port's ready comes from its registers alone
  wire request_pop = request_valid && request_ready;

  reg [7:0] granted;
  reg [2:0] granted_slice;

  wire tick = pace_timer == 3'd7;
  wire updating = granted != 8'd0;

  // Shares
  share_adapt u_share_adapt (
    .clk          (clk),
    .rst_ahead_n  (rst_ahead_n),
    .adaptive     (adaptive),
    .epoch_length (epoch_length),
    .share_floor  (share_floor),
    .share_cfg    (share_cfg),
    .raised       (slice_l2_pending),
    .share_now    (share_now)
  );

  // Tokens are not taken by the slice whose grant is being counted, because
  // its raised count is one too high in that cycle.
  reg [7:0] pending;
  reg [7:0] admit;
  reg [7:0] holder;
  reg [7:0] token_grant;

  always @(*) begin : eligibility
    integer slice;

    for (slice = 0; slice < 8; slice = slice + 1) begin
      pending[slice] = raised[slice] != 6'd0;
      holder[slice] = admitted[slice] != 6'd0;
      admit[slice] = raised[slice] != admitted[slice] && bucket[slice][9:8] != 2'd0 && !granted[slice];
      token_grant[slice] = granted[slice] && holder[slice];
    end
  end

  // Round robin among holders and, for spare slots, among pending slices.
  // Spare slots keep their own pointer, because the token grants would
  // otherwise always hand them to the slice after the one with the largest
  // share.
  wire [7:0] holding = pending & holder;
  reg        holder_found;
  reg [2:0]  holder_choice;
  reg        spare_found;
  reg [2:0]  spare_choice;
  reg [2:0]  probe;

  always @(*) begin : choice
    integer offset;

    holder_found = 1'b0;
    holder_choice = last_grant;
    for (offset = 1; offset <= 8; offset = offset + 1) begin
      probe = last_grant + offset[2:0];
      if (holding[probe] && !holder_found) begin
        holder_found = 1'b1;
        holder_choice = probe;
      end
    end

    spare_found = 1'b0;
    spare_choice = last_spare;
    for (offset = 1; offset <= 8; offset = offset + 1) begin
      probe = last_spare + offset[2:0];
      if (pending[probe] && !spare_found) begin
        spare_found = 1'b1;
        spare_choice = probe;
      end
    end
  end

  wire       found = holder_found || spare_found;
  wire [2:0] chosen = holder_found ? holder_choice : spare_choice;

  wire slot_open = pace_credit != 2'd0 && reserved != REQUEST_DEPTH && !l2_draining && !updating;
  wire grant = slot_open && found;

  // Grant registers
  always @(posedge clk) begin : grant_registers
    integer slice;

    for (slice = 0; slice < 8; slice = slice + 1) begin
      if (!rst_late_n)
        granted[slice] <= 1'b0;
      else
        granted[slice] <= grant && chosen == slice[2:0];
    end
  end

  always @(posedge clk) begin
    if (grant)
      granted_slice <= chosen;
  end

  assign slice_l2_grant = granted;

  // Pacer
  always @(posedge clk) begin
    if (!rst_late_n) begin
      pace_timer <= 3'd0;
      pace_credit <= 2'd0;
    end else begin
      pace_timer <= pace_timer + 3'd1;
      if (tick && !updating && pace_credit != 2'd2)
        pace_credit <= pace_credit + 2'd1;
      else if (updating && !tick)
        pace_credit <= pace_credit - 2'd1;
    end
  end

  always @(posedge clk) begin
    if (!rst_late_n) begin
      last_grant <= 3'd7;
      last_spare <= 3'd7;
    end else if (token_grant != 8'd0) begin
      last_grant <= granted_slice;
    end else if (updating) begin
      last_spare <= granted_slice;
    end
  end

  // Raised requests, taken tokens and token buckets
  reg [10:0] filled [0:7];

  always @(*) begin : bucket_fill
    integer slice;

    for (slice = 0; slice < 8; slice = slice + 1) begin
      filled[slice] = {1'b0, bucket[slice]};
      if (tick)
        filled[slice] = filled[slice] + {2'd0, share_now[9*slice +: 9]};
      if (admit[slice])
        filled[slice] = filled[slice] - 11'd256;
    end
  end

  always @(posedge clk) begin : counters
    integer slice;

    for (slice = 0; slice < 8; slice = slice + 1) begin
      if (!rst_late_n) begin
        raised[slice] <= 6'd0;
        admitted[slice] <= 6'd0;
        bucket[slice] <= 10'd0;
      end else begin
        if (slice_l2_pending[slice] && !granted[slice])
          raised[slice] <= raised[slice] + 6'd1;
        else if (!slice_l2_pending[slice] && granted[slice])
          raised[slice] <= raised[slice] - 6'd1;

        if (admit[slice] && !token_grant[slice])
          admitted[slice] <= admitted[slice] + 6'd1;
        else if (!admit[slice] && token_grant[slice])
          admitted[slice] <= admitted[slice] - 6'd1;

        if (filled[slice] > 11'd512)
          bucket[slice] <= 10'd512;
        else
          bucket[slice] <= filled[slice][9:0];
      end
    end
  end

  // Return delay line, from the grant registers
  reg [RETURN_DELAY-1:0] in_flight;
  reg [2:0]              in_flight_slice [0:RETURN_DELAY-1];

  always @(posedge clk) begin
    if (!rst_late_n)
      in_flight <= {RETURN_DELAY{1'b0}};
    else
      in_flight <= {in_flight[RETURN_DELAY-2:0], updating};
  end

  always @(posedge clk) begin : delay_slices
    integer stage;

    in_flight_slice[0] <= granted_slice;
    for (stage = 1; stage < RETURN_DELAY; stage = stage + 1)
      in_flight_slice[stage] <= in_flight_slice[stage-1];
  end

  // Request FIFO credits
  always @(posedge clk) begin
    if (!rst_late_n)
      reserved <= 3'd0;
    else if (updating && !request_pop)
      reserved <= reserved + 3'd1;
    else if (request_pop && !updating)
      reserved <= reserved - 3'd1;
  end

  // Request FIFO, read by the L2 request port
  wire [2:0] unused_count;

  gated_fifo #(
    .WIDTH         (44),
    .DEPTH         (REQUEST_DEPTH),
    .POINTER_WIDTH (2)
  ) u_request_fifo (
    .clk        (clk),
    .rst_n      (rst_late_n),
    .scan_en    (scan_en),
    .push       (in_flight[RETURN_DELAY-1]),
    .push_data  ({in_flight_slice[RETURN_DELAY-1], slice_l2_slot, slice_l2_addr}),
    .pop        (request_pop),
    .head_valid (request_valid),
    .head_data  (request_data),
    .count      (unused_count)
  );

endmodule
