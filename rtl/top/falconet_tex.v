// falconet-tex top: request intake, distribution, result merge, L2 sharing,
// fill routing, register ring node, and the eight slices on the spines
module falconet_tex #(
  parameter SPINE_STAGES = 2
) (
  input          clk,
  input          rst_n,
  input          ring_clk,
  input          ring_rst_n,

  input          req_valid,
  output         req_ready,
  input  [95:0]  req_data,

  output         res_valid,
  input          res_ready,
  output [63:0]  res_data,

  output         l2_req_valid,
  input          l2_req_ready,
  output [35:0]  l2_req_addr,
  output [7:0]   l2_req_tag,

  input          l2_fill_valid,
  output         l2_fill_ready,
  input  [10:0]  l2_fill_tag,
  input  [255:0] l2_fill_data,

  input          ring_in_valid,
  output         ring_in_ready,
  input  [55:0]  ring_in_data,
  output         ring_out_valid,
  input          ring_out_ready,
  output [55:0]  ring_out_data,

  input          scan_en,
  input          test_mode,
  input  [35:0]  scan_in,
  output [35:0]  scan_out
);

  // Grant register to returned data at the hub: down the spine, the two
  // cycles of the slice, and up again
  localparam RETURN_DELAY = 2 * SPINE_STAGES + 2;

  //--------------------------------------------------------------------
  // Resets
  //--------------------------------------------------------------------

  wire core_rst_port_n;
  wire core_rst_ahead_n;
  wire slice_rst_n;
  wire l2_tracker_clear;
  wire ring_rst_port_n;
  wire ring_rst_late_n;

  reset_ctrl #(
    .SPINE_STAGES (SPINE_STAGES)
  ) u_reset_ctrl (
    .clk              (clk),
    .ring_clk         (ring_clk),
    .rst_n            (rst_n),
    .ring_rst_n       (ring_rst_n),
    .test_mode        (test_mode),
    .core_rst_port_n  (core_rst_port_n),
    .core_rst_ahead_n (core_rst_ahead_n),
    .slice_rst_n      (slice_rst_n),
    .l2_tracker_clear (l2_tracker_clear),
    .ring_rst_port_n  (ring_rst_port_n),
    .ring_rst_late_n  (ring_rst_late_n)
  );

  //--------------------------------------------------------------------
  // Hub
  //--------------------------------------------------------------------

  // Configuration
  wire        bus_valid;
  wire        bus_write;
  wire [15:0] bus_addr;
  wire [31:0] bus_wdata;
  wire [31:0] bus_rdata;
  wire        unknown_id;
  wire        adaptive;
  wire [15:0] epoch_length;
  wire [7:0]  share_floor;
  wire [71:0] share_cfg;
  wire [71:0] share_now;
  wire        desc_write;
  wire [3:0]  desc_index;
  wire [28:0] desc_wdata;
  wire [28:0] desc_rdata;
  wire        hub_cfg_valid;
  wire [7:0]  hub_cfg_addr;
  wire [31:0] hub_cfg_data;

  ring_node u_ring_node (
    .ring_clk         (ring_clk),
    .ring_rst_late_n  (ring_rst_late_n),
    .ring_rst_port_n  (ring_rst_port_n),
    .clk              (clk),
    .core_rst_ahead_n (core_rst_ahead_n),
    .ring_in_valid    (ring_in_valid),
    .ring_in_ready    (ring_in_ready),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_ready   (ring_out_ready),
    .ring_out_data    (ring_out_data),
    .bus_valid        (bus_valid),
    .bus_write        (bus_write),
    .bus_addr         (bus_addr),
    .bus_wdata        (bus_wdata),
    .bus_rdata        (bus_rdata)
  );

  wire invalidate_start;
  wire invalidate_busy;
  wire hold_requests;
  wire clear_request;
  wire clear_sent;
  wire l2_idle;

  config_regs u_config_regs (
    .clk          (clk),
    .rst_ahead_n  (core_rst_ahead_n),
    .bus_valid    (bus_valid),
    .bus_write    (bus_write),
    .bus_addr     (bus_addr),
    .bus_wdata    (bus_wdata),
    .bus_rdata    (bus_rdata),
    .unknown_id   (unknown_id),
    .invalidate_start (invalidate_start),
    .invalidate_busy  (invalidate_busy),
    .clear_request    (clear_request),
    .clear_sent       (clear_sent),
    .adaptive     (adaptive),
    .epoch_length (epoch_length),
    .share_floor  (share_floor),
    .share_cfg    (share_cfg),
    .share_now    (share_now),
    .desc_write   (desc_write),
    .desc_index   (desc_index),
    .desc_wdata   (desc_wdata),
    .desc_rdata   (desc_rdata),
    .cfg_valid    (hub_cfg_valid),
    .cfg_addr     (hub_cfg_addr),
    .cfg_data     (hub_cfg_data)
  );

  // Cache invalidation
  invalidate_ctrl u_invalidate_ctrl (
    .clk           (clk),
    .rst_ahead_n   (core_rst_ahead_n),
    .start         (invalidate_start),
    .request_taken (req_valid && req_ready),
    .result_taken  (res_valid && res_ready),
    .l2_idle       (l2_idle),
    .hold_requests (hold_requests),
    .clear_request (clear_request),
    .clear_sent    (clear_sent),
    .busy          (invalidate_busy)
  );

  // Requests
  wire         intake_valid;
  wire         intake_null;
  wire [107:0] intake_data;
  wire         intake_pop;
  wire [7:0]   hub_req_credit;
  wire [7:0]   hub_req_valid;
  wire [107:0] hub_req_data;
  wire         order_valid;
  wire         order_null;
  wire [2:0]   order_slice;
  wire         order_pop;

  req_intake u_req_intake (
    .clk          (clk),
    .rst_ahead_n  (core_rst_ahead_n),
    .rst_port_n   (core_rst_port_n),
    .scan_en      (scan_en),
    .hold         (hold_requests),
    .req_valid    (req_valid),
    .req_ready    (req_ready),
    .req_data     (req_data),
    .desc_write   (desc_write),
    .desc_index   (desc_index),
    .desc_wdata   (desc_wdata),
    .desc_rdata   (desc_rdata),
    .unknown_id   (unknown_id),
    .intake_valid (intake_valid),
    .intake_null  (intake_null),
    .intake_data  (intake_data),
    .intake_pop   (intake_pop)
  );

  distributor u_distributor (
    .clk             (clk),
    .rst_ahead_n     (core_rst_ahead_n),
    .scan_en         (scan_en),
    .intake_valid    (intake_valid),
    .intake_null     (intake_null),
    .intake_data     (intake_data),
    .intake_pop      (intake_pop),
    .slice_credit    (hub_req_credit),
    .slice_req_valid (hub_req_valid),
    .slice_req_data  (hub_req_data),
    .order_valid     (order_valid),
    .order_null      (order_null),
    .order_slice     (order_slice),
    .order_pop       (order_pop)
  );

  // Results
  wire [7:0]  hub_res_avail;
  wire [7:0]  hub_res_grant;
  wire [63:0] hub_res_data;

  result_merge #(
    .RETURN_DELAY (RETURN_DELAY)
  ) u_result_merge (
    .clk             (clk),
    .rst_ahead_n     (core_rst_ahead_n),
    .rst_port_n      (core_rst_port_n),
    .scan_en         (scan_en),
    .order_valid     (order_valid),
    .order_null      (order_null),
    .order_slice     (order_slice),
    .order_pop       (order_pop),
    .slice_res_avail (hub_res_avail),
    .slice_res_grant (hub_res_grant),
    .slice_res_data  (hub_res_data),
    .res_valid       (res_valid),
    .res_ready       (res_ready),
    .res_data        (res_data)
  );

  // L2 requests and fills
  wire [7:0]   hub_l2_pending;
  wire [7:0]   hub_l2_grant;
  wire [35:0]  hub_l2_addr;
  wire [4:0]   hub_l2_slot;
  wire         l2_request_valid;
  wire [43:0]  l2_request_data;
  wire         l2_request_ready;
  wire         l2_draining;
  wire [7:0]   hub_fill_valid;
  wire [4:0]   hub_fill_slot;
  wire [2:0]   hub_fill_beat;
  wire [255:0] hub_fill_data;

  l2_arbiter #(
    .RETURN_DELAY (RETURN_DELAY)
  ) u_l2_arbiter (
    .clk              (clk),
    .rst_ahead_n      (core_rst_ahead_n),
    .scan_en          (scan_en),
    .adaptive         (adaptive),
    .epoch_length     (epoch_length),
    .share_floor      (share_floor),
    .share_cfg        (share_cfg),
    .share_now        (share_now),
    .slice_l2_pending (hub_l2_pending),
    .slice_l2_grant   (hub_l2_grant),
    .slice_l2_addr    (hub_l2_addr),
    .slice_l2_slot    (hub_l2_slot),
    .l2_draining      (l2_draining),
    .request_valid    (l2_request_valid),
    .request_data     (l2_request_data),
    .request_ready    (l2_request_ready)
  );

  // The L2 request port is a unit of its own, so that it can be placed at its
  // pins on the south edge, away from the arbiter in the hub.
  port_output #(
    .WIDTH (44)
  ) u_l2_port (
    .clk          (clk),
    .rst_ahead_n  (core_rst_ahead_n),
    .rst_port_n   (core_rst_port_n),
    .source_valid (l2_request_valid),
    .source_data  (l2_request_data),
    .source_pop   (),
    .source_ready (l2_request_ready),
    .port_valid   (l2_req_valid),
    .port_data    ({l2_req_tag, l2_req_addr}),
    .port_ready   (l2_req_ready)
  );

  fill_router u_fill_router (
    .clk              (clk),
    .rst_ahead_n      (core_rst_ahead_n),
    .rst_port_n       (core_rst_port_n),
    .tracker_clear    (l2_tracker_clear),
    .l2_fill_valid    (l2_fill_valid),
    .l2_fill_ready    (l2_fill_ready),
    .l2_fill_tag      (l2_fill_tag),
    .l2_fill_data     (l2_fill_data),
    .l2_req_valid     (l2_req_valid),
    .l2_req_ready     (l2_req_ready),
    .l2_draining      (l2_draining),
    .l2_idle          (l2_idle),
    .slice_fill_valid (hub_fill_valid),
    .slice_fill_slot  (hub_fill_slot),
    .slice_fill_beat  (hub_fill_beat),
    .slice_fill_data  (hub_fill_data)
  );

  //--------------------------------------------------------------------
  // Spines
  //--------------------------------------------------------------------

  // Down bundle of a slice pair, from the least significant bit
  localparam DOWN_RESET = 0;
  localparam DOWN_REQ_VALID = 1;
  localparam DOWN_REQ_DATA = 3;
  localparam DOWN_RES_GRANT = 111;
  localparam DOWN_L2_GRANT = 113;
  localparam DOWN_FILL_VALID = 115;
  localparam DOWN_FILL_SLOT = 117;
  localparam DOWN_FILL_BEAT = 122;
  localparam DOWN_FILL_DATA = 125;
  localparam DOWN_CFG_VALID = 381;
  localparam DOWN_CFG_ADDR = 382;
  localparam DOWN_CFG_DATA = 390;
  localparam DOWN_WIDTH = 422;

  // Up bundle of a slice pair. Data and addresses of the two slices are
  // ORed, since a slice drives them only when granted.
  localparam UP_REQ_CREDIT = 0;
  localparam UP_RES_AVAIL = 2;
  localparam UP_L2_PENDING = 4;
  localparam UP_RES_DATA = 6;
  localparam UP_L2_ADDR = 50;
  localparam UP_L2_SLOT = 86;
  localparam UP_WIDTH = 91;

  // An INT8 result scaled by 2^-7 never sets mantissa bits 3:0 or the top
  // exponent bit of its FP16 channel. The slices tie those pins low, so the up
  // bundle carries only the other 11 bits of each channel, and no spine flop
  // samples a tied pin.
  function automatic [43:0] carried_result(input [63:0] data);
    integer channel;
    begin
      for (channel = 0; channel < 4; channel = channel + 1)
        carried_result[11*channel +: 11] = {data[16*channel + 15], data[16*channel + 4 +: 10]};
    end
  endfunction

  function automatic [63:0] full_result(input [43:0] bits);
    integer channel;
    begin
      for (channel = 0; channel < 4; channel = channel + 1)
        full_result[16*channel +: 16] = {bits[11*channel + 10], 1'b0, bits[11*channel +: 10], 4'b0000};
    end
  endfunction

  // Slice pins
  wire         pin_req_valid [0:7];
  wire [107:0] pin_req_data [0:7];
  wire         pin_req_credit [0:7];
  wire         pin_res_avail [0:7];
  wire         pin_res_grant [0:7];
  wire [63:0]  pin_res_data [0:7];
  wire         pin_l2_pending [0:7];
  wire         pin_l2_grant [0:7];
  wire [35:0]  pin_l2_addr [0:7];
  wire [4:0]   pin_l2_slot [0:7];
  wire         pin_fill_valid [0:7];
  wire [4:0]   pin_fill_slot [0:7];
  wire [2:0]   pin_fill_beat [0:7];
  wire [255:0] pin_fill_data [0:7];
  wire         pin_cfg_valid [0:7];
  wire [7:0]   pin_cfg_addr [0:7];
  wire [31:0]  pin_cfg_data [0:7];
  wire         pin_rst_n [0:7];

  wire [63:0] pair_res_data [0:3];
  wire [35:0] pair_l2_addr [0:3];
  wire [4:0]  pair_l2_slot [0:3];

  // Fill fields of the down bundle: slot, beat and data
  localparam SHARE_LO = DOWN_FILL_SLOT;
  localparam SHARE_HI = DOWN_CFG_VALID;
  localparam SHARE_WIDTH = SHARE_HI - SHARE_LO;

  // Spine 3 (slices 6 and 7) stands above spine 0 and has no first stage for the
  // fill fields. Its second stage takes them from spine 0's first stage, which holds
  // the same fill in the same cycle. One copy of the fill bus then serves both
  // spines, and the fill port drives three spines instead of four. Only the valids
  // of slices 6 and 7 have a first stage of their own on spine 3.
  wire [SHARE_WIDTH-1:0] spine0_first_fill;

  // Stage k of a spine is the k-th register from the hub in both directions
  genvar pair;
  genvar stage;
  genvar half;
  generate
    for (pair = 0; pair < 4; pair = pair + 1) begin : g_spine
      wire [DOWN_WIDTH-1:0] down [0:SPINE_STAGES];
      wire [UP_WIDTH-1:0]   up [0:SPINE_STAGES];

      assign down[0] = {hub_cfg_data,
                        hub_cfg_addr,
                        hub_cfg_valid,
                        hub_fill_data,
                        hub_fill_beat,
                        hub_fill_slot,
                        hub_fill_valid[2*pair +: 2],
                        hub_l2_grant[2*pair +: 2],
                        hub_res_grant[2*pair +: 2],
                        hub_req_data,
                        hub_req_valid[2*pair +: 2],
                        slice_rst_n};

      for (stage = 0; stage < SPINE_STAGES; stage = stage + 1) begin : g_stage
        // Every field but the fill fields
        spine_stage #(
          .WIDTH (DOWN_WIDTH - SHARE_WIDTH)
        ) u_down (
          .clk (clk),
          .d   ({down[stage][DOWN_WIDTH-1:SHARE_HI], down[stage][SHARE_LO-1:0]}),
          .q   ({down[stage+1][DOWN_WIDTH-1:SHARE_HI], down[stage+1][SHARE_LO-1:0]})
        );

        spine_stage #(
          .WIDTH (UP_WIDTH)
        ) u_up (
          .clk (clk),
          .d   (up[stage+1]),
          .q   (up[stage])
        );
      end

      // Fill fields: spine 3's stages start at the second
      for (stage = (pair == 3) ? 1 : 0; stage < SPINE_STAGES; stage = stage + 1) begin : g_fill
        spine_stage #(
          .WIDTH (SHARE_WIDTH)
        ) u_fill (
          .clk (clk),
          .d   (down[stage][SHARE_HI-1:SHARE_LO]),
          .q   (down[stage+1][SHARE_HI-1:SHARE_LO])
        );
      end

      if (pair == 0) begin : g_first_fill
        assign spine0_first_fill = down[1][SHARE_HI-1:SHARE_LO];
      end
      if (pair == 3) begin : g_shared
        assign down[1][SHARE_HI-1:SHARE_LO] = spine0_first_fill;
      end

      for (half = 0; half < 2; half = half + 1) begin : g_pin
        assign pin_rst_n[2*pair+half] = down[SPINE_STAGES][DOWN_RESET];
        assign pin_req_valid[2*pair+half] = down[SPINE_STAGES][DOWN_REQ_VALID+half];
        assign pin_req_data[2*pair+half] = down[SPINE_STAGES][DOWN_REQ_DATA +: 108];
        assign pin_res_grant[2*pair+half] = down[SPINE_STAGES][DOWN_RES_GRANT+half];
        assign pin_l2_grant[2*pair+half] = down[SPINE_STAGES][DOWN_L2_GRANT+half];
        assign pin_fill_valid[2*pair+half] = down[SPINE_STAGES][DOWN_FILL_VALID+half];
        assign pin_fill_slot[2*pair+half] = down[SPINE_STAGES][DOWN_FILL_SLOT +: 5];
        assign pin_fill_beat[2*pair+half] = down[SPINE_STAGES][DOWN_FILL_BEAT +: 3];
        assign pin_fill_data[2*pair+half] = down[SPINE_STAGES][DOWN_FILL_DATA +: 256];
        assign pin_cfg_valid[2*pair+half] = down[SPINE_STAGES][DOWN_CFG_VALID];
        assign pin_cfg_addr[2*pair+half] = down[SPINE_STAGES][DOWN_CFG_ADDR +: 8];
        assign pin_cfg_data[2*pair+half] = down[SPINE_STAGES][DOWN_CFG_DATA +: 32];
      end

      assign up[SPINE_STAGES] = {pin_l2_slot[2*pair] | pin_l2_slot[2*pair+1],
                                 pin_l2_addr[2*pair] | pin_l2_addr[2*pair+1],
                                 carried_result(pin_res_data[2*pair] | pin_res_data[2*pair+1]),
                                 pin_l2_pending[2*pair+1],
                                 pin_l2_pending[2*pair],
                                 pin_res_avail[2*pair+1],
                                 pin_res_avail[2*pair],
                                 pin_req_credit[2*pair+1],
                                 pin_req_credit[2*pair]};

      assign hub_req_credit[2*pair +: 2] = up[0][UP_REQ_CREDIT +: 2];
      assign hub_res_avail[2*pair +: 2] = up[0][UP_RES_AVAIL +: 2];
      assign hub_l2_pending[2*pair +: 2] = up[0][UP_L2_PENDING +: 2];
      assign pair_res_data[pair] = full_result(up[0][UP_RES_DATA +: 44]);
      assign pair_l2_addr[pair] = up[0][UP_L2_ADDR +: 36];
      assign pair_l2_slot[pair] = up[0][UP_L2_SLOT +: 5];
    end
  endgenerate

  assign hub_res_data = pair_res_data[0] | pair_res_data[1] | pair_res_data[2] | pair_res_data[3];
  assign hub_l2_addr = pair_l2_addr[0] | pair_l2_addr[1] | pair_l2_addr[2] | pair_l2_addr[3];
  assign hub_l2_slot = pair_l2_slot[0] | pair_l2_slot[1] | pair_l2_slot[2] | pair_l2_slot[3];

  //--------------------------------------------------------------------
  // Slices
  //--------------------------------------------------------------------

  falconet_slice u_slice0 (
    .clk            (clk),
    .rst_n          (pin_rst_n[0]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3:0]),
    .scan_out       (scan_out[3:0]),
    .req_valid      (pin_req_valid[0]),
    .req_data       (pin_req_data[0]),
    .req_credit     (pin_req_credit[0]),
    .res_avail      (pin_res_avail[0]),
    .res_grant      (pin_res_grant[0]),
    .res_data       (pin_res_data[0]),
    .l2_req_pending (pin_l2_pending[0]),
    .l2_req_grant   (pin_l2_grant[0]),
    .l2_req_addr    (pin_l2_addr[0]),
    .l2_req_slot    (pin_l2_slot[0]),
    .l2_fill_valid  (pin_fill_valid[0]),
    .l2_fill_slot   (pin_fill_slot[0]),
    .l2_fill_beat   (pin_fill_beat[0]),
    .l2_fill_data   (pin_fill_data[0]),
    .cfg_valid      (pin_cfg_valid[0]),
    .cfg_addr       (pin_cfg_addr[0]),
    .cfg_data       (pin_cfg_data[0])
  );

  falconet_slice u_slice1 (
    .clk            (clk),
    .rst_n          (pin_rst_n[1]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:4]),
    .scan_out       (scan_out[7:4]),
    .req_valid      (pin_req_valid[1]),
    .req_data       (pin_req_data[1]),
    .req_credit     (pin_req_credit[1]),
    .res_avail      (pin_res_avail[1]),
    .res_grant      (pin_res_grant[1]),
    .res_data       (pin_res_data[1]),
    .l2_req_pending (pin_l2_pending[1]),
    .l2_req_grant   (pin_l2_grant[1]),
    .l2_req_addr    (pin_l2_addr[1]),
    .l2_req_slot    (pin_l2_slot[1]),
    .l2_fill_valid  (pin_fill_valid[1]),
    .l2_fill_slot   (pin_fill_slot[1]),
    .l2_fill_beat   (pin_fill_beat[1]),
    .l2_fill_data   (pin_fill_data[1]),
    .cfg_valid      (pin_cfg_valid[1]),
    .cfg_addr       (pin_cfg_addr[1]),
    .cfg_data       (pin_cfg_data[1])
  );

  falconet_slice u_slice2 (
    .clk            (clk),
    .rst_n          (pin_rst_n[2]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[11:8]),
    .scan_out       (scan_out[11:8]),
    .req_valid      (pin_req_valid[2]),
    .req_data       (pin_req_data[2]),
    .req_credit     (pin_req_credit[2]),
    .res_avail      (pin_res_avail[2]),
    .res_grant      (pin_res_grant[2]),
    .res_data       (pin_res_data[2]),
    .l2_req_pending (pin_l2_pending[2]),
    .l2_req_grant   (pin_l2_grant[2]),
    .l2_req_addr    (pin_l2_addr[2]),
    .l2_req_slot    (pin_l2_slot[2]),
    .l2_fill_valid  (pin_fill_valid[2]),
    .l2_fill_slot   (pin_fill_slot[2]),
    .l2_fill_beat   (pin_fill_beat[2]),
    .l2_fill_data   (pin_fill_data[2]),
    .cfg_valid      (pin_cfg_valid[2]),
    .cfg_addr       (pin_cfg_addr[2]),
    .cfg_data       (pin_cfg_data[2])
  );

  falconet_slice u_slice3 (
    .clk            (clk),
    .rst_n          (pin_rst_n[3]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:12]),
    .scan_out       (scan_out[15:12]),
    .req_valid      (pin_req_valid[3]),
    .req_data       (pin_req_data[3]),
    .req_credit     (pin_req_credit[3]),
    .res_avail      (pin_res_avail[3]),
    .res_grant      (pin_res_grant[3]),
    .res_data       (pin_res_data[3]),
    .l2_req_pending (pin_l2_pending[3]),
    .l2_req_grant   (pin_l2_grant[3]),
    .l2_req_addr    (pin_l2_addr[3]),
    .l2_req_slot    (pin_l2_slot[3]),
    .l2_fill_valid  (pin_fill_valid[3]),
    .l2_fill_slot   (pin_fill_slot[3]),
    .l2_fill_beat   (pin_fill_beat[3]),
    .l2_fill_data   (pin_fill_data[3]),
    .cfg_valid      (pin_cfg_valid[3]),
    .cfg_addr       (pin_cfg_addr[3]),
    .cfg_data       (pin_cfg_data[3])
  );

  falconet_slice u_slice4 (
    .clk            (clk),
    .rst_n          (pin_rst_n[4]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[19:16]),
    .scan_out       (scan_out[19:16]),
    .req_valid      (pin_req_valid[4]),
    .req_data       (pin_req_data[4]),
    .req_credit     (pin_req_credit[4]),
    .res_avail      (pin_res_avail[4]),
    .res_grant      (pin_res_grant[4]),
    .res_data       (pin_res_data[4]),
    .l2_req_pending (pin_l2_pending[4]),
    .l2_req_grant   (pin_l2_grant[4]),
    .l2_req_addr    (pin_l2_addr[4]),
    .l2_req_slot    (pin_l2_slot[4]),
    .l2_fill_valid  (pin_fill_valid[4]),
    .l2_fill_slot   (pin_fill_slot[4]),
    .l2_fill_beat   (pin_fill_beat[4]),
    .l2_fill_data   (pin_fill_data[4]),
    .cfg_valid      (pin_cfg_valid[4]),
    .cfg_addr       (pin_cfg_addr[4]),
    .cfg_data       (pin_cfg_data[4])
  );

  falconet_slice u_slice5 (
    .clk            (clk),
    .rst_n          (pin_rst_n[5]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[23:20]),
    .scan_out       (scan_out[23:20]),
    .req_valid      (pin_req_valid[5]),
    .req_data       (pin_req_data[5]),
    .req_credit     (pin_req_credit[5]),
    .res_avail      (pin_res_avail[5]),
    .res_grant      (pin_res_grant[5]),
    .res_data       (pin_res_data[5]),
    .l2_req_pending (pin_l2_pending[5]),
    .l2_req_grant   (pin_l2_grant[5]),
    .l2_req_addr    (pin_l2_addr[5]),
    .l2_req_slot    (pin_l2_slot[5]),
    .l2_fill_valid  (pin_fill_valid[5]),
    .l2_fill_slot   (pin_fill_slot[5]),
    .l2_fill_beat   (pin_fill_beat[5]),
    .l2_fill_data   (pin_fill_data[5]),
    .cfg_valid      (pin_cfg_valid[5]),
    .cfg_addr       (pin_cfg_addr[5]),
    .cfg_data       (pin_cfg_data[5])
  );

  falconet_slice u_slice6 (
    .clk            (clk),
    .rst_n          (pin_rst_n[6]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[27:24]),
    .scan_out       (scan_out[27:24]),
    .req_valid      (pin_req_valid[6]),
    .req_data       (pin_req_data[6]),
    .req_credit     (pin_req_credit[6]),
    .res_avail      (pin_res_avail[6]),
    .res_grant      (pin_res_grant[6]),
    .res_data       (pin_res_data[6]),
    .l2_req_pending (pin_l2_pending[6]),
    .l2_req_grant   (pin_l2_grant[6]),
    .l2_req_addr    (pin_l2_addr[6]),
    .l2_req_slot    (pin_l2_slot[6]),
    .l2_fill_valid  (pin_fill_valid[6]),
    .l2_fill_slot   (pin_fill_slot[6]),
    .l2_fill_beat   (pin_fill_beat[6]),
    .l2_fill_data   (pin_fill_data[6]),
    .cfg_valid      (pin_cfg_valid[6]),
    .cfg_addr       (pin_cfg_addr[6]),
    .cfg_data       (pin_cfg_data[6])
  );

  falconet_slice u_slice7 (
    .clk            (clk),
    .rst_n          (pin_rst_n[7]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[31:28]),
    .scan_out       (scan_out[31:28]),
    .req_valid      (pin_req_valid[7]),
    .req_data       (pin_req_data[7]),
    .req_credit     (pin_req_credit[7]),
    .res_avail      (pin_res_avail[7]),
    .res_grant      (pin_res_grant[7]),
    .res_data       (pin_res_data[7]),
    .l2_req_pending (pin_l2_pending[7]),
    .l2_req_grant   (pin_l2_grant[7]),
    .l2_req_addr    (pin_l2_addr[7]),
    .l2_req_slot    (pin_l2_slot[7]),
    .l2_fill_valid  (pin_fill_valid[7]),
    .l2_fill_slot   (pin_fill_slot[7]),
    .l2_fill_beat   (pin_fill_beat[7]),
    .l2_fill_data   (pin_fill_data[7]),
    .cfg_valid      (pin_cfg_valid[7]),
    .cfg_addr       (pin_cfg_addr[7]),
    .cfg_data       (pin_cfg_data[7])
  );

  // The top's own chains are stitched at scan insertion
  wire [3:0] unused_scan_in = scan_in[35:32];

  assign scan_out[35:32] = 4'd0;

  //--------------------------------------------------------------------
  // Fill latency check
  //--------------------------------------------------------------------

  // Every beat accepted at the top pin and not dropped must have reached its
  // slice pin by the fifth cycle after the pin. We follow each beat through a
  // five-stage shadow pipeline and keep, per slice, the beats that left the
  // shadow pipeline minus those seen at the slice pin, which must never be
  // positive. This logic feeds nothing but the assertion.
  reg [4:0]        check_valid;
  reg [2:0]        check_slice [0:4];
  reg signed [3:0] check_late [0:7];
  reg signed [3:0] check_late_next [0:7];

  always @(*) begin : check_next
    integer check_index;

    for (check_index = 0; check_index < 8; check_index = check_index + 1) begin
      check_late_next[check_index] = check_late[check_index];
      if (check_valid[4] && check_slice[4] == check_index[2:0])
        check_late_next[check_index] = check_late_next[check_index] + 4'sd1;
      if (pin_fill_valid[check_index])
        check_late_next[check_index] = check_late_next[check_index] - 4'sd1;
    end
  end

  always @(posedge clk) begin : check_slices
    integer check_index;

    check_slice[0] <= l2_fill_tag[10:8];
    for (check_index = 1; check_index < 5; check_index = check_index + 1)
      check_slice[check_index] <= check_slice[check_index-1];
  end

  // The guard is cleared by the reset pin itself, so that it is defined from
  // the first edge of the power-up reset and the assertion can run from the
  // first clock on.
  reg check_rst_n;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      check_rst_n <= 1'b0;
    else
      check_rst_n <= core_rst_ahead_n;
  end

  // The reset test is written so that an unknown reset at power-up clears
  // the check in a four-state simulation.
  always @(posedge clk) begin : check_state
    integer check_index;

    if (check_rst_n) begin
      check_valid <= {check_valid[3:2], check_valid[1], check_valid[0] && !l2_draining, l2_fill_valid && l2_fill_ready};
      for (check_index = 0; check_index < 8; check_index = check_index + 1) begin
        assert (check_late_next[check_index] <= 4'sd0);
        check_late[check_index] <= check_late_next[check_index];
      end
    end else begin
      check_valid <= 5'd0;
      for (check_index = 0; check_index < 8; check_index = check_index + 1)
        check_late[check_index] <= 4'sd0;
    end
  end

endmodule
