// Self-checking top-level testbench of falconet_tex
`timescale 1ns/1ps
module falconet_tb;
  import falconet_model::*;

  localparam int LANES = 16;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int RING_RESET_CYCLES = 8;
  localparam int SETTLE_CYCLES = 64;
  localparam int SHARE_WINDOW = 256;
  localparam int SHARE_PIXELS = 1200;
  localparam real HIT_TOLERANCE = 0.025;
  localparam real VIRUS_TOLERANCE = 0.025;
  localparam real TOGGLE_FLOOR = 0.25;
  localparam int OPERANDS = 6;
  localparam int SLOT_REASONS = 7;
  localparam logic [255:0] STALE_PATTERN = {8{32'hC3A5_5A3C}};
  localparam logic [31:0] ID_VALUE = 32'h46540001;
  localparam longint NEVER = 64'h3FFF_FFFF_FFFF_FFFF;

  // Texture IDs
  localparam logic [15:0] TEX_BIG = 16'h0A11;
  localparam logic [15:0] TEX_WIDE = 16'h0256;
  localparam logic [15:0] TEX_ONE = 16'h0001;
  localparam logic [15:0] TEX_SLOW = 16'h0002;
  localparam logic [15:0] TEX_ZERO = 16'h0C00;
  localparam logic [15:0] TEX_DOT = 16'h0D07;
  localparam logic [15:0] TEX_SMALL = 16'h0515;
  localparam logic [15:0] TEX_TWICE = 16'h0D0B;
  localparam logic [15:0] TEX_OFF = 16'h0BAD;
  localparam logic [15:0] TEX_FLAT = 16'h0F1A;
  localparam logic [15:0] TEX_REUSED = 16'h0005;
  localparam logic [15:0] TEX_NONE = 16'hDEAD;

  // Ports
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b1;
  logic req_valid = 1'b0;
  wire req_ready;
  logic [95:0] req_data = '0;
  wire res_valid;
  logic res_ready = 1'b0;
  wire [63:0] res_data;
  wire l2_req_valid;
  logic l2_req_ready = 1'b0;
  wire [35:0] l2_req_addr;
  wire [7:0] l2_req_tag;
  logic l2_fill_valid = 1'b0;
  wire l2_fill_ready;
  logic [10:0] l2_fill_tag = '0;
  logic [255:0] l2_fill_data = '0;
  logic ring_in_valid = 1'b0;
  wire ring_in_ready;
  logic [55:0] ring_in_data = '0;
  wire ring_out_valid;
  logic ring_out_ready = 1'b0;
  wire [55:0] ring_out_data;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [35:0] scan_in = '0;
  wire [35:0] scan_out;

  falconet_tex dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .req_valid      (req_valid),
    .req_ready      (req_ready),
    .req_data       (req_data),
    .res_valid      (res_valid),
    .res_ready      (res_ready),
    .res_data       (res_data),
    .l2_req_valid   (l2_req_valid),
    .l2_req_ready   (l2_req_ready),
    .l2_req_addr    (l2_req_addr),
    .l2_req_tag     (l2_req_tag),
    .l2_fill_valid  (l2_fill_valid),
    .l2_fill_ready  (l2_fill_ready),
    .l2_fill_tag    (l2_fill_tag),
    .l2_fill_data   (l2_fill_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_ready  (ring_in_ready),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_ready (ring_out_ready),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Run options
  string test_name = "random_l2";
  int seed = 1;
  real period_ns = 0.943;
  bit trace_pixels = 1'b0;
  longint max_cycles = 100000;
  int stall_limit = 8000;

  // Clocks
  initial begin
    real low_ns;
    void'($value$plusargs("period_ns=%f", period_ns));
    low_ns = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      #(low_ns) clk = 1'b1;
      #(period_ns - low_ns) clk = 1'b0;
    end
  end

  // The ring clock starts at an odd phase so that its edges walk across the core clock.
  initial begin
    #3.217;
    forever #5 ring_clk = ~ring_clk;
  end

  // Scan inputs
  // The functional constraints give scan_in two cycles because scan_en is low in that mode.
  // Every chain input is therefore driven with random bits on every edge of its clock, and no
  // result may change. The bits come from a generator of their own, so that the rest of the
  // stimulus stays as it was. scan_out is not checked here, because after scan insertion each
  // bit follows the last flop of its chain in functional mode too.
  logic [63:0] scan_state = 64'h9E37_79B9_7F4A_7C15;

  always @(posedge clk) begin
    scan_state = scan_state ^ (scan_state << 13);
    scan_state = scan_state ^ (scan_state >> 7);
    scan_state = scan_state ^ (scan_state << 17);
    scan_in[34:0] <= scan_state[34:0];
  end

  always @(posedge ring_clk) scan_in[35] <= scan_state[63];

  // Errors and progress
  longint cycle = 0;
  int errors = 0;
  longint last_progress = 0;

  // A reset as the design sees it. test_mode holds the synchronized resets released.
  wire core_in_reset = !rst_n && !test_mode;
  wire ring_in_reset = !ring_rst_n && !test_mode;

  function automatic void fail(string text);
    errors++;
    if (errors <= 30) $display("ERROR cycle %0d (%0.3f ns): %s", cycle, $realtime, text);
  endfunction

  // Configuration as the design should hold it
  logic [31:0] table_now [16];
  weights_t weights_now = reset_weights();
  string weights_printed = "";
  logic [31:0] control_now = 32'd0;
  logic [31:0] epoch_now = 32'd1024;
  logic [31:0] floor_now = 32'd8;
  logic [31:0] share_now [8];
  bit status_must = 1'b0;
  bit status_may = 1'b0;
  bit uncertain [logic [15:0]];
  bit invalidate_open = 1'b0;
  logic [31:0] known_textures [$];

  // Generation of the texture data that L2 holds behind an ID
  int tile_generation [logic [15:0]];

  function automatic int generation_of(logic [15:0] tex_id);
    return tile_generation.exists(tex_id) ? tile_generation[tex_id] : 0;
  endfunction

  function automatic void reset_configuration();
    for (int entry = 0; entry < 16; entry++) table_now[entry] = 32'd0;
    for (int slice = 0; slice < 8; slice++) share_now[slice] = 32'd32;
    weights_now = reset_weights();
    weights_printed = "";
    control_now = 32'd0;
    epoch_now = 32'd1024;
    floor_now = 32'd8;
    status_must = 1'b0;
    status_may = 1'b0;
  endfunction

  function automatic logic [31:0] descriptor(bit valid, int mips, int log2_h, int log2_w, logic [15:0] tex_id);
    return {3'd0, valid, 4'(mips), 4'(log2_h), 4'(log2_w), tex_id};
  endfunction

  function automatic logic [95:0] request(logic [15:0] tex_id, logic [15:0] lod, logic [31:0] u, logic [31:0] v);
    return {tex_id, lod, v, u};
  endfunction

  // Coordinate for a position on a mip of 2**size_log2 texels, in 1/256 texel
  function automatic logic [31:0] coordinate(longint position, int size_log2);
    return 32'(position << (24 - size_log2));
  endfunction

  function automatic bit register_result(logic [15:0] address, output logic [31:0] value);
    value = 32'd0;
    if (uncertain.exists(address)) return 1'b0;
    if (address == 16'h0000) value = ID_VALUE;
    else if (address == 16'h0001) begin
      if (status_must != status_may || invalidate_open) return 1'b0;
      value = {31'd0, status_must};
    end
    else if (address == 16'h0002) value = control_now;
    else if (address == 16'h0003) value = epoch_now;
    else if (address == 16'h0004) value = floor_now;
    else if (address >= 16'h0010 && address < 16'h0018) value = share_now[address - 16'h0010];
    else if (address >= 16'h0018 && address < 16'h0020) begin
      if (control_now[0]) return 1'b0;
      value = share_now[address - 16'h0018];
    end
    else if (address >= 16'h0020 && address < 16'h0030) value = table_now[address - 16'h0020];
    return 1'b1;
  endfunction

  function automatic void register_written(logic [15:0] address, logic [31:0] data);
    uncertain.delete(address);
    if (address == 16'h0001 && data[0]) begin
      status_must = 1'b0;
      status_may = 1'b0;
    end
    else if (address == 16'h0002) control_now = {31'd0, data[0]};
    else if (address == 16'h0003) epoch_now = {16'd0, data[15:0]};
    else if (address == 16'h0004) floor_now = {24'd0, data[7:0]};
    else if (address == 16'h0005 && data[0]) invalidate_open = 1'b1;
    else if (address >= 16'h0010 && address < 16'h0018) share_now[address - 16'h0010] = {23'd0, data[8:0]};
    else if (address >= 16'h0020 && address < 16'h0030) begin
      table_now[address - 16'h0020] = {3'd0, data[28:0]};
      if (data[28]) known_textures.push_back({3'd0, data[28:0]});
    end
    else if (address >= 16'h0100 && address <= 16'h011E) begin
      weights_now = write_weight(weights_now, address, data);
      weights_printed = "";
    end
  endfunction

  // Requests and results
  typedef struct {
    logic [95:0] request;
    logic [63:0] result;
    logic [63:0] alternative;
    bit either;
    bit tracked;
    int generation;
    longint accepted;
  } expected_t;

  logic [95:0] request_queue [$];
  expected_t expected [$];
  int request_gap_pct = 0;
  int result_ready_pct = 100;
  longint requests_accepted = 0;
  longint results_checked = 0;
  longint unknown_requests = 0;
  int old_generation = -1;
  int old_results = 0;
  int either_results = 0;
  longint results_wrong = 0;

  // Blocks held by requests in flight. Quad q goes to slice q mod 8 while every slice has
  // credit, so the figures per slice hold only then. An L2 request for a tile that no request
  // of its slice holds shows a quad that went elsewhere, and such requests are counted.
  typedef struct packed {
    logic [2:0] slice;
    logic [3:0] count;
    logic [7:0][39:0] tags;
    logic [3:0] banks;
    logic [5:0][9:0] changed;
    logic [5:0][9:0] compared;
  } held_blocks_t;

  bit track_blocks = 1'b0;
  longint tracked_requests = 0;
  held_blocks_t held_blocks [$];
  int slice_block_users [8][logic [39:0]];
  int slice_tile_users [8][logic [35:0]];
  int top_block_users [logic [39:0]];
  int even_blocks_slice [8];
  int even_blocks_top = 0;
  int even_blocks_slice_max = 0;
  int even_blocks_top_max = 0;
  int unattributed_tiles = 0;

  // Power-virus figures of the steady window
  bit measuring = 1'b0;
  longint window_cycles = 0;
  longint window_refused = 0;
  longint window_in_flight = 0;
  longint window_in_flight_max = 0;
  longint window_pixels = 0;
  longint window_bank_reads = 0;
  longint window_tiles [8];
  longint window_beats [8];
  longint operand_changed [OPERANDS];
  longint operand_compared [OPERANDS];
  longint fill_changed = 0;
  longint fill_compared = 0;
  logic [255:0] last_beat [8];
  bit last_beat_valid [8];
  bit window_blocks [8][logic [39:0]];

  // Lane operands of the dot products of one pixel, in term order: filter latents and tap
  // weights, layer-1 weights and inputs, layer-2 weights and inputs. Operand bits that change
  // between neighbouring terms are counted over the eight cyclic pairs, because a group starts
  // at whatever term the MAC array's free-running counter holds.
  string operand_names [OPERANDS] = '{"filter_latents", "filter_weights", "layer1_weights", "layer1_inputs",
                                      "layer2_weights", "layer2_inputs"};

  function automatic void operand_toggles(tap_t taps [8], logic [63:0] texels [8], weights_t weights,
                                          output logic [5:0][9:0] changed, output logic [5:0][9:0] compared);
    logic [7:0] operand [OPERANDS][8][8];
    int lanes [OPERANDS] = '{8, 1, 8, 1, 4, 1};
    int filtered [8];
    int hidden [8];
    for (int channel = 0; channel < 8; channel++) begin
      int total;
      total = 0;
      for (int tap = 0; tap < 8; tap++)
        if (taps[tap].present) total += int'(taps[tap].weight) * int'($signed(texels[tap][8 * channel +: 8]));
      filtered[channel] = sat8(total >>> weights.shift_f);
    end
    for (int j = 0; j < 8; j++) begin
      int total;
      total = int'($signed(weights.b1[16 * j +: 16]));
      for (int i = 0; i < 8; i++) total += w1_of(weights, j, i) * filtered[i];
      total = sat8(total >>> weights.shift_1);
      hidden[j] = total < 0 ? 0 : total;
    end
    for (int term = 0; term < 8; term++) begin
      for (int lane = 0; lane < 8; lane++) begin
        operand[0][lane][term] = taps[term].present ? texels[term][8 * lane +: 8] : 8'd0;
        operand[2][lane][term] = weights.w1[64 * lane + 8 * term +: 8];
        operand[4][lane][term] = lane < 4 ? weights.w2[64 * lane + 8 * term +: 8] : 8'd0;
      end
      operand[1][0][term] = taps[term].present ? taps[term].weight : 8'd0;
      operand[3][0][term] = 8'(filtered[term]);
      operand[5][0][term] = 8'(hidden[term]);
    end
    for (int kind = 0; kind < OPERANDS; kind++) begin
      changed[kind] = '0;
      compared[kind] = '0;
      for (int lane = 0; lane < lanes[kind]; lane++)
        for (int term = 0; term < 8; term++) begin
          changed[kind] += 10'($countones(operand[kind][lane][term] ^ operand[kind][lane][(term + 1) % 8]));
          compared[kind] += 10'd8;
        end
    end
  endfunction

  function automatic bit blocks_taken(logic [95:0] data);
    held_blocks_t entry;
    tap_t taps [8];
    logic [63:0] texels [8];
    bit banks [logic [2:0]];
    int found;
    if (!track_blocks) return 1'b0;
    found = -1;
    for (int index = 15; index >= 0; index--)
      if (desc_valid(table_now[index]) && table_now[index][15:0] == data[95:80]) found = index;
    if (found < 0) return 1'b0;
    footprint(data[95:80], desc_mips(table_now[found]), desc_log2_h(table_now[found]), desc_log2_w(table_now[found]),
              data[79:64], data[63:32], data[31:0], taps);
    entry = '0;
    entry.slice = 3'(tracked_requests / 4);
    tracked_requests++;
    for (int tap = 0; tap < 8; tap++) begin
      logic [39:0] tag;
      bit seen;
      texels[tap] = 64'd0;
      if (!taps[tap].present) continue;
      texels[tap] = texel_word(data[95:80], int'(taps[tap].mip), int'(taps[tap].x), int'(taps[tap].y), generation_of(data[95:80]));
      banks[{taps[tap].mip[0], taps[tap].y[0], taps[tap].x[0]}] = 1'b1;
      tag = {tile_address(data[95:80], int'(taps[tap].mip), int'(taps[tap].x), int'(taps[tap].y)),
             taps[tap].y[3:2], taps[tap].x[3:2]};
      seen = 1'b0;
      for (int index = 0; index < int'(entry.count); index++)
        if (entry.tags[index] == tag) seen = 1'b1;
      if (seen) continue;
      entry.tags[entry.count] = tag;
      entry.count++;
      if (slice_block_users[entry.slice].exists(tag)) slice_block_users[entry.slice][tag]++;
      else begin
        slice_block_users[entry.slice][tag] = 1;
        if (!tag[20]) even_blocks_slice[entry.slice]++;
      end
      if (slice_tile_users[entry.slice].exists(tag[39:4])) slice_tile_users[entry.slice][tag[39:4]]++;
      else slice_tile_users[entry.slice][tag[39:4]] = 1;
      if (top_block_users.exists(tag)) top_block_users[tag]++;
      else begin
        top_block_users[tag] = 1;
        if (!tag[20]) even_blocks_top++;
      end
    end
    entry.banks = 4'(banks.num());
    operand_toggles(taps, texels, weights_now, entry.changed, entry.compared);
    if (even_blocks_slice[entry.slice] > even_blocks_slice_max) even_blocks_slice_max = even_blocks_slice[entry.slice];
    if (even_blocks_top > even_blocks_top_max) even_blocks_top_max = even_blocks_top;
    held_blocks.push_back(entry);
    return 1'b1;
  endfunction

  function automatic void blocks_returned();
    held_blocks_t entry;
    entry = held_blocks.pop_front();
    if (measuring) pixel_measured(entry);
    for (int index = 0; index < int'(entry.count); index++) begin
      logic [39:0] tag;
      tag = entry.tags[index];
      if (--slice_block_users[entry.slice][tag] == 0) begin
        slice_block_users[entry.slice].delete(tag);
        if (!tag[20]) even_blocks_slice[entry.slice]--;
      end
      if (--slice_tile_users[entry.slice][tag[39:4]] == 0) slice_tile_users[entry.slice].delete(tag[39:4]);
      if (--top_block_users[tag] == 0) begin
        top_block_users.delete(tag);
        if (!tag[20]) even_blocks_top--;
      end
    end
  endfunction

  function automatic void tile_requested(logic [35:0] address, logic [7:0] tag);
    if (track_blocks && held_blocks.size() > 0 && !slice_tile_users[tag[7:5]].exists(address)) unattributed_tiles++;
  endfunction

  // Tile slots of every slice, as named by the tags of its L2 requests
  logic [35:0] slot_tile [256];
  bit slot_used [256];
  int slice_slot_tiles [8][logic [35:0]];

  function automatic void slot_filled(logic [35:0] address, logic [7:0] tag);
    logic [2:0] slice;
    slice = tag[7:5];
    if (slot_used[tag])
      if (--slice_slot_tiles[slice][slot_tile[tag]] == 0) slice_slot_tiles[slice].delete(slot_tile[tag]);
    if (slice_slot_tiles[slice].exists(address)) slice_slot_tiles[slice][address]++;
    else slice_slot_tiles[slice][address] = 1;
    slot_tile[tag] = address;
    slot_used[tag] = 1'b1;
  endfunction

  function automatic bit slots_filling(int slice);
    for (int slot = 0; slot < 32; slot++)
      if (l2_left[{3'(slice), 5'(slot)}] == 8'd0) return 1'b0;
    return 1'b1;
  endfunction

  // The slice that uses a tile that it holds in no slot, preferring one whose slots all wait for beats
  function automatic int tile_owed();
    int owing;
    owing = -1;
    for (int slice = 0; slice < 8; slice++)
      foreach (slice_tile_users[slice][address])
        if (!slice_slot_tiles[slice].exists(address)) begin
          if (slots_filling(slice)) return slice;
          owing = slice;
        end
    return owing;
  endfunction

  // L2 pacer ledger
  // The bench keeps the arbiter's pacer at the request port: a slot every 8 cycles, at most two
  // held, one spent in the cycle after each grant. With l2_req_ready high a grant reaches
  // l2_req_valid exactly 9 cycles later, so the ledger runs 9 cycles behind the arbiter and sees
  // the same slots. Counting from the first edge with rst_n high, the arbiter leaves reset at
  // edge 6, earns its first slot at edge 14, and a grant in that cycle shows at edge 23.
  localparam int PACER_FIRST_SLOT = 23;
  localparam int GRANT_AT_CAP = 0;
  localparam int AFTER_GRANT = 1;
  localparam int DRAINING = 2;
  localparam int PORT_FULL = 3;
  localparam int SLOTS_FILLING = 4;
  localparam int TILE_OWED = 5;
  localparam int NO_TILE_OWED = 6;

  string slot_reason_names [SLOT_REASONS] = '{"grant_at_cap", "after_grant", "draining", "port_full", "slots_filling",
                                              "tile_owed", "no_tile_owed"};
  int pacer_credit = 0;
  longint pacer_edges = 0;
  bit pacer_spending = 1'b0;
  longint window_slots = 0;
  longint window_slots_lost [SLOT_REASONS];
  longint window_slot_cycles [SLOT_REASONS];

  // A slot held without a grant is charged to the first reason that applies. A tile is owed
  // when a pixel in flight uses a tile that its slice holds in no slot, so the slice has not
  // raised that request yet.
  function automatic int slot_reason(bit granted);
    int owing;
    if (granted) return GRANT_AT_CAP;
    if (pacer_spending) return AFTER_GRANT;
    if (l2_stale > 0) return DRAINING;
    if (l2_req_valid && !l2_req_ready) return PORT_FULL;
    owing = tile_owed();
    if (owing < 0) return NO_TILE_OWED;
    if (slots_filling(owing)) return SLOTS_FILLING;
    return TILE_OWED;
  endfunction

  function automatic void pacer_step(bit in_reset, bit granted);
    bit earned;
    if (in_reset) begin
      pacer_credit = 0;
      pacer_edges = 0;
      pacer_spending = 1'b0;
      return;
    end
    earned = pacer_edges >= PACER_FIRST_SLOT && (pacer_edges - PACER_FIRST_SLOT) % 8 == 0;
    pacer_edges++;
    if (measuring) begin
      if (granted && (pacer_credit == 0 || pacer_spending))
        fail($sformatf("L2 request %h at cycle %0d without a pacer slot", l2_req_addr, cycle));
      if (earned) window_slots++;
      if (earned && !pacer_spending && pacer_credit == 2) window_slots_lost[slot_reason(granted)]++;
      if (pacer_credit != 0 && !granted) window_slot_cycles[slot_reason(1'b0)]++;
    end
    if (earned && !pacer_spending && pacer_credit != 2) pacer_credit++;
    else if (pacer_spending && !earned) pacer_credit--;
    pacer_spending = granted;
  endfunction

  function automatic void pixel_measured(held_blocks_t entry);
    window_pixels++;
    window_bank_reads += entry.banks;
    for (int kind = 0; kind < OPERANDS; kind++) begin
      operand_changed[kind] += entry.changed[kind];
      operand_compared[kind] += entry.compared[kind];
    end
    for (int index = 0; index < int'(entry.count); index++) window_blocks[entry.slice][entry.tags[index]] = 1'b1;
  endfunction

  // Write data of the 256x64 macros, from one beat of a slice to the next
  function automatic void beat_measured(logic [2:0] slice, logic [255:0] data);
    window_beats[slice]++;
    if (last_beat_valid[slice]) begin
      fill_changed += $countones(data ^ last_beat[slice]);
      fill_compared += 256;
    end
    last_beat[slice] = data;
    last_beat_valid[slice] = 1'b1;
  endfunction

  function automatic void cycle_measured();
    window_cycles++;
    if (req_valid && !req_ready) window_refused++;
    window_in_flight += expected.size();
    if (expected.size() > window_in_flight_max) window_in_flight_max = expected.size();
  endfunction

  // With old_generation set, a result may come from the old or the current data, because a
  // lookup that hits in the slices still returns the old latents.
  function automatic bit request_accepted(logic [95:0] data);
    expected_t entry;
    entry.request = data;
    entry.generation = generation_of(data[95:80]);
    entry.either = old_generation >= 0 && data[95:80] == TEX_REUSED;
    if (entry.either) begin
      entry.alternative = sample(data, table_now, weights_now, entry.generation);
      entry.generation = old_generation;
    end
    entry.result = sample(data, table_now, weights_now, entry.generation);
    entry.accepted = cycle;
    entry.tracked = blocks_taken(data);
    expected.push_back(entry);
    requests_accepted++;
    last_progress = cycle;
    if (known(data, table_now)) return 1'b0;
    unknown_requests++;
    status_must = 1'b1;
    status_may = 1'b1;
    return 1'b1;
  endfunction

  function automatic void result_seen(logic [63:0] data);
    expected_t entry;
    last_progress = cycle;
    if (expected.size() == 0) begin
      fail($sformatf("result %h with no request outstanding", data));
      return;
    end
    entry = expected.pop_front();
    if (entry.tracked) blocks_returned();
    results_checked++;
    if (trace_pixels) begin
      string table_text;
      table_text = "";
      for (int index = 0; index < 16; index++) table_text = {table_text, $sformatf("%08x", table_now[index])};
      if (weights_printed == "") weights_printed = weights_text(weights_now);
      $display("PIXEL %024x %s %s %02x %016x %016x", entry.request, table_text, weights_printed, entry.generation[7:0],
               entry.result, data);
    end
    if (entry.either) begin
      either_results++;
      if (data === entry.result) old_results++;
      else if (data !== entry.alternative)
        fail($sformatf("result %0d for request %h: expected %h (old data) or %h (new data), seen %h",
                       results_checked, entry.request, entry.result, entry.alternative, data));
    end
    else if (data !== entry.result) begin
      results_wrong++;
      fail($sformatf("result %0d for request %h (accepted at cycle %0d): expected %h, seen %h",
                     results_checked, entry.request, entry.accepted, entry.result, data));
    end
  endfunction

  // L2: requests in, eight beats per tile out
  typedef struct {
    logic [7:0] tag;
    logic [2:0] beat;
    longint ready;
    bit marked;
  } beat_t;

  beat_t l2_pool [$];
  logic [35:0] l2_address [256];
  logic [7:0] l2_left [256];
  longint l2_epoch [256];
  int l2_outstanding = 0;
  int l2_stale = 0;
  beat_t l2_offered;
  int l2_latency_min = 12;
  int l2_latency_max = 12;
  int l2_spread = 0;
  bit l2_in_order = 1'b1;
  int l2_request_ready_pct = 100;
  logic [15:0] l2_slow_texture = 16'hFFFF;
  int l2_slow_latency = 0;
  logic [35:0] l2_held [$];
  logic [7:0] l2_tag_of [logic [35:0]];
  bit l2_by_slice = 1'b0;
  longint tiles_requested = 0;
  longint beats_taken = 0;
  longint slice_requests [8];
  longint core_epoch = 0;
  longint core_busy_until = 0;
  int l2_early_requests = 0;
  int l2_tag_reuses = 0;
  string tracker_case = "";

  function automatic void l2_check_address(logic [35:0] address);
    for (int index = 0; index < known_textures.size(); index++) begin
      logic [31:0] entry;
      int mip;
      int width;
      int height;
      entry = known_textures[index];
      if (entry[15:0] != address[35:20]) continue;
      mip = int'(address[19:16]);
      width = 1 << (desc_log2_w(entry) > mip ? desc_log2_w(entry) - mip : 0);
      height = 1 << (desc_log2_h(entry) > mip ? desc_log2_h(entry) - mip : 0);
      if (mip < (desc_mips(entry) < 1 ? 1 : desc_mips(entry)) && int'(address[7:0]) * 16 < width && int'(address[15:8]) * 16 < height)
        return;
    end
    fail($sformatf("L2 request for tile %h, which no texture holds", address));
  endfunction

  function automatic void l2_request(logic [35:0] address, logic [7:0] tag, bit in_reset);
    int latency;
    bit held;
    last_progress = cycle;
    if (tracker_case != "" && ((l2_stale > 0 && !in_reset) || l2_left[tag] != 8'd0)) begin
      fail($sformatf("%s: L2 request %h on tag %h while %0d beats from before the resets were due, %0d of them on this tag. A reset alone must keep the L2 tracker, which only both resets low together clear, and no L2 request may go out until its count is zero",
                     tracker_case, address, tag, l2_stale, $countones(l2_left[tag])));
      tracker_case = "";
    end
    if (l2_stale > 0 && !in_reset) begin
      l2_early_requests++;
      fail($sformatf("L2 request %h tag %h while %0d beats of requests from before the core reset are outstanding",
                     address, tag, l2_stale));
    end
    if (l2_left[tag] != 8'd0) begin
      l2_tag_reuses++;
      fail($sformatf("L2 request %h on tag %h, which still waits for beats %b of %h", address, tag, l2_left[tag], l2_address[tag]));
    end
    l2_check_address(address);
    l2_outstanding += 8;
    l2_address[tag] = address;
    l2_tag_of[address] = tag;
    l2_left[tag] = 8'hFF;
    l2_epoch[tag] = in_reset ? core_epoch - 1 : core_epoch;
    if (in_reset) l2_stale += 8;
    tiles_requested++;
    slice_requests[tag[7:5]]++;
    if (!in_reset) tile_requested(address, tag);
    if (!in_reset) slot_filled(address, tag);
    if (measuring) window_tiles[tag[7:5]]++;
    latency = $urandom_range(l2_latency_max, l2_latency_min);
    if (address[35:20] == l2_slow_texture) latency += l2_slow_latency;
    held = l2_by_slice;
    foreach (l2_held[index])
      if (l2_held[index] == address) held = 1'b1;
    for (int beat = 0; beat < 8; beat++) begin
      beat_t entry;
      entry.tag = tag;
      entry.beat = beat[2:0];
      entry.marked = 1'b0;
      entry.ready = held ? NEVER : cycle + latency + (l2_in_order ? beat : $urandom_range(l2_spread, 0));
      l2_pool.push_back(entry);
    end
  endfunction

  function automatic int l2_pick();
    int ready [$];
    for (int index = 0; index < l2_pool.size(); index++)
      if (l2_pool[index].ready <= cycle) begin
        if (l2_in_order) return index;
        ready.push_back(index);
      end
    if (ready.size() == 0) return -1;
    return ready[$urandom_range(ready.size() - 1, 0)];
  endfunction

  function automatic void l2_beat_taken(beat_t entry);
    last_progress = cycle;
    beats_taken++;
    l2_left[entry.tag][entry.beat] = 1'b0;
    l2_outstanding--;
    if (l2_epoch[entry.tag] != core_epoch) l2_stale--;
  endfunction

  // Beats of a held tile are released at a chosen cycle. A marked beat carries a pattern
  // that no tile holds, so a slice that wrote it would give a result off the model.
  function automatic void l2_release(logic [35:0] address, int beat, longint when, bit marked = 1'b0);
    foreach (l2_pool[index])
      if (l2_address[l2_pool[index].tag] == address && l2_pool[index].beat == beat[2:0]) begin
        l2_pool[index].ready = when;
        l2_pool[index].marked = marked;
      end
  endfunction

  function automatic bit l2_requested(logic [35:0] address);
    foreach (l2_pool[index])
      if (l2_address[l2_pool[index].tag] == address) return 1'b1;
    return 1'b0;
  endfunction

  // A reset of both domains stands for a reset of the whole GPU, so L2 drops its work too.
  function automatic void l2_flush();
    l2_pool.delete();
    for (int tag = 0; tag < 256; tag++) l2_left[tag] = 8'd0;
    l2_outstanding = 0;
    l2_stale = 0;
  endfunction

  function automatic void core_reset_seen();
    if (expected.size() > 0 || l2_outstanding > 0)
      $display("core reset at cycle %0d with %0d results and %0d L2 beats outstanding", cycle, expected.size(), l2_outstanding);
    core_epoch++;
    reset_configuration();
    l2_stale = l2_outstanding;
  endfunction

  // Results of every request taken up to E2 are lost with the reset.
  function automatic void core_reset_taken();
    expected.delete();
    held_blocks.delete();
    top_block_users.delete();
    even_blocks_top = 0;
    for (int slice = 0; slice < 8; slice++) begin
      slice_block_users[slice].delete();
      slice_tile_users[slice].delete();
      slice_slot_tiles[slice].delete();
      even_blocks_slice[slice] = 0;
    end
    for (int tag = 0; tag < 256; tag++) slot_used[tag] = 1'b0;
  endfunction

  // Core clock domain: port checks, handshakes and drivers
  // The port flops see the reset one edge after the synchronizer, so a transfer can still
  // complete at the first two edges of a reset (E1 and E2). From E3 on every ready and valid
  // that the block drives must be low until rst_n rises.
  int core_edge = 0;
  int port_drive [6] = '{default: -1};
  bit both_low_before = 1'b0;
  bit l2_flushing = 1'b0;

  // Until E2 of the power-up reset the port flops hold their power-up state. Transfers
  // there are counted like those of any reset, but results and L2 requests are not judged.
  bit core_started = 1'b0;
  longint reset_transfers [3][4] = '{default: '{default: 0}};

  always @(posedge clk) begin
    bit core_low;
    bit both_low;
    bit unknown_now;
    bit [3:0] taken;
    int pick;
    cycle = cycle + 1;
    core_low = core_in_reset;
    both_low = core_low && ring_in_reset;
    core_edge = core_low ? core_edge + 1 : 0;

    // Port flops in reset
    if (core_edge >= 3 && (req_ready || res_valid || l2_req_valid || l2_fill_ready))
      fail($sformatf("core port active at edge E%0d of a reset: req_ready %b res_valid %b l2_req_valid %b l2_fill_ready %b",
                     core_edge, req_ready, res_valid, l2_req_valid, l2_fill_ready));
    if (!core_low && cycle > core_busy_until && !l2_fill_ready)
      fail("l2_fill_ready low outside reset");
    if (!core_low && l2_stale > 0 && l2_req_valid)
      fail($sformatf("l2_req_valid high for %h while %0d beats of requests from before the core reset are outstanding",
                     l2_req_addr, l2_stale));

    // Transfers of this edge. One that the port should no longer have taken is reported above
    // and then left out, so that the run goes on.
    unknown_now = 1'b0;
    taken = {l2_fill_valid && l2_fill_ready, l2_req_valid && l2_req_ready, res_valid && res_ready, req_valid && req_ready};
    if (taken[0] && core_edge <= 2) unknown_now = request_accepted(req_data);
    if (taken[1] && core_edge <= 2 && core_started) result_seen(res_data);
    if (taken[2] && core_started) l2_request(l2_req_addr, l2_req_tag, core_edge >= 2);
    if (taken[3]) l2_beat_taken(l2_offered);
    if (taken[3] && measuring) beat_measured(l2_offered.tag[7:5], l2_fill_data);
    if (measuring) cycle_measured();
    pacer_step(core_low, taken[2]);
    if (core_edge == 1 || core_edge == 2)
      for (int port = 0; port < 4; port++)
        if (taken[port]) reset_transfers[core_edge][port]++;

    // A request with an unknown ID taken at E1 or E2 may or may not set the status bit.
    if (core_edge == 1) begin
      core_reset_seen();
      status_may = unknown_now;
    end
    if (core_edge == 2) begin
      core_reset_taken();
      status_must = 1'b0;
      status_may = status_may || unknown_now;
    end
    if (core_low) core_busy_until = cycle + SETTLE_CYCLES;
    if (core_edge >= 2) core_started = 1'b1;
    l2_flushing = both_low && !both_low_before;
    if (l2_flushing) l2_flush();

    // Requests
    if (!req_valid || req_ready) begin
      if (port_drive[0] != 0 && request_queue.size() > 0 && $urandom_range(99, 0) >= request_gap_pct) begin
        req_valid <= 1'b1;
        req_data <= request_queue.pop_front();
      end else
        req_valid <= 1'b0;
    end

    // Results and L2 requests
    res_ready <= port_drive[1] >= 0 ? port_drive[1][0] : $urandom_range(99, 0) < result_ready_pct;
    l2_req_ready <= port_drive[2] >= 0 ? port_drive[2][0] : $urandom_range(99, 0) < l2_request_ready_pct;

    // L2 fill
    if (l2_flushing)
      l2_fill_valid <= 1'b0;
    else if (!l2_fill_valid || l2_fill_ready) begin
      pick = port_drive[3] == 0 ? -1 : l2_pick();
      if (pick >= 0) begin
        l2_offered = l2_pool[pick];
        l2_pool.delete(pick);
        l2_fill_valid <= 1'b1;
        l2_fill_tag <= {l2_offered.tag, l2_offered.beat};
        l2_fill_data <= l2_offered.marked ? STALE_PATTERN :
                        tile_beat(l2_address[l2_offered.tag], l2_offered.beat, generation_of(l2_address[l2_offered.tag][35:20]));
      end else
        l2_fill_valid <= 1'b0;
    end

    both_low_before = both_low;
  end

  // Register ring host
  typedef struct {
    logic [55:0] packet;
    int id;
    longint epoch;
    bit settling;
    bit executed;
    int relay;
    longint unknowns;
  } ring_entry_t;

  ring_entry_t ring_queue [$];
  ring_entry_t ring_offered;
  ring_entry_t ring_inside [$];
  logic [31:0] ring_data [int];
  logic [3:0] ring_codes [int];
  int ring_next_id = 1;
  int ring_ready_pct = 100;
  longint ring_responses = 0;
  longint ring_errors_seen = 0;
  longint ring_relayed = 0;
  longint ring_transfers [3][2] = '{default: '{default: 0}};
  longint ring_packets_sent = 0;
  longint ring_packets_received = 0;

  function automatic bit is_request(logic [3:0] command);
    return command == 4'h1 || command == 4'h2;
  endfunction

  // Packets leave in arrival order, each response in the place of its request.
  function automatic void ring_sent(ring_entry_t entry);
    entry.epoch = core_epoch;
    entry.settling = core_in_reset || cycle <= core_busy_until;
    entry.executed = is_request(entry.packet[55:52]) && entry.packet[51:48] == 4'd0;
    entry.unknowns = unknown_requests;
    ring_inside.push_back(entry);
  endfunction

  function automatic void ring_answered(ring_entry_t entry, logic [55:0] packet);
    logic [3:0] command;
    logic [31:0] value;
    command = packet[55:52];
    ring_codes[entry.id] = command;
    ring_responses++;
    if (packet[51:32] != {4'd0, entry.packet[47:32]})
      fail($sformatf("ring response %h to %h has a hop count or another address", packet, entry.packet));
    if (command == 4'hD) begin
      ring_errors_seen++;
      ring_data[entry.id] = packet[31:0];
      if (!(entry.settling || entry.epoch != core_epoch || core_in_reset || cycle <= core_busy_until))
        fail($sformatf("ring error response %h to %h while the core was out of reset", packet, entry.packet));
      if (packet[31:0] != 32'd0) fail($sformatf("ring error response %h carries data", packet));
      return;
    end
    ring_data[entry.id] = packet[31:0];
    if (entry.packet[55:52] == 4'h1) begin
      if (command != 4'h9) fail($sformatf("ring read %h answered by %h", entry.packet, packet));
      else if (register_result(entry.packet[47:32], value) && entry.epoch == core_epoch && packet[31:0] != value &&
               !(entry.packet[47:32] == 16'h0001 && entry.unknowns != unknown_requests))
        fail($sformatf("ring read of %h: expected %h, seen %h", entry.packet[47:32], value, packet[31:0]));
    end else begin
      if (command != 4'hA || packet[31:0] != 32'd0) fail($sformatf("ring write %h answered by %h", entry.packet, packet));
      else if (entry.epoch == core_epoch) register_written(entry.packet[47:32], entry.packet[31:0]);
      else uncertain[entry.packet[47:32]] = 1'b1;
    end
  endfunction

  function automatic void ring_received(logic [55:0] packet);
    ring_entry_t entry;
    if (ring_inside.size() == 0) begin
      fail($sformatf("ring packet %h with none expected", packet));
      return;
    end
    entry = ring_inside.pop_front();
    if (entry.executed) ring_answered(entry, packet);
    else if (packet != forwarded(entry.packet))
      fail($sformatf("ring packet %h forwarded: expected %h, seen %h", entry.packet, forwarded(entry.packet), packet));
    if (entry.relay > 0) ring_relay(packet, entry.relay - 1);
  endfunction

  // Only a request with hop 0 is executed. Other requests lose one hop, and responses and
  // unknown commands pass unchanged whatever their hop count.
  function automatic logic [55:0] forwarded(logic [55:0] packet);
    if (is_request(packet[55:52])) return {packet[55:52], packet[51:48] - 4'd1, packet[47:0]};
    return packet;
  endfunction

  // The bench stands for the next top on the ring and sends on what that top would, back into
  // ring_in, so that the design also plays the top after it. The next top answers reads with
  // 5EC0 and the address, which no register here holds.
  function automatic void ring_relay(logic [55:0] packet, int relay);
    logic [55:0] next;
    next = forwarded(packet);
    if (is_request(packet[55:52]) && packet[51:48] == 4'd0)
      next = packet[55:52] == 4'h1 ? {4'h9, 4'h0, packet[47:32], 16'h5EC0, packet[47:32]} : {4'hA, 4'h0, packet[47:32], 32'd0};
    ring_relayed++;
    void'(ring_post(next[55:52], next[51:48], next[47:32], next[31:0], relay));
  endfunction

  // Packets inside the node at a ring reset are lost, and a write among them may or may not have taken effect.
  function automatic void ring_reset_seen();
    foreach (ring_inside[index]) begin
      if (!ring_inside[index].executed) continue;
      ring_data[ring_inside[index].id] = 32'd0;
      if (ring_inside[index].packet[55:52] == 4'h2) uncertain[ring_inside[index].packet[47:32]] = 1'b1;
    end
    ring_inside.delete();
  endfunction

  // Ring ports follow the same rule as the core ports, counted in ring_clk edges.
  int ring_edge = 0;
  bit ring_started = 1'b0;

  always @(posedge ring_clk) begin
    bit sent;
    bit received;
    ring_edge = ring_in_reset ? ring_edge + 1 : 0;

    if (ring_edge >= 3 && (ring_in_ready || ring_out_valid))
      fail($sformatf("ring port active at edge E%0d of a ring reset: ring_in_ready %b ring_out_valid %b",
                     ring_edge, ring_in_ready, ring_out_valid));

    sent = ring_in_valid && ring_in_ready;
    received = ring_out_valid && ring_out_ready;
    if (sent) ring_packets_sent++;
    if (received) ring_packets_received++;
    if (sent && ring_edge <= 2) ring_sent(ring_offered);
    else if (sent) ring_data[ring_offered.id] = 32'd0;
    if (received && ring_edge <= 2 && ring_started) ring_received(ring_out_data);
    if (ring_edge == 1 || ring_edge == 2) begin
      if (sent) ring_transfers[ring_edge][0]++;
      if (received) ring_transfers[ring_edge][1]++;
    end
    if (ring_edge == 2) ring_reset_seen();
    if (ring_edge >= 2) ring_started = 1'b1;

    if (!ring_in_valid || ring_in_ready) begin
      if (port_drive[4] != 0 && ring_queue.size() > 0) begin
        ring_offered = ring_queue.pop_front();
        ring_in_valid <= 1'b1;
        ring_in_data <= ring_offered.packet;
      end else
        ring_in_valid <= 1'b0;
    end
    ring_out_ready <= port_drive[5] >= 0 ? port_drive[5][0] : $urandom_range(99, 0) < ring_ready_pct;
  end

  // Ring accesses
  function automatic int ring_post(logic [3:0] command, logic [3:0] hop, logic [15:0] address, logic [31:0] data,
                                   int relay = 0);
    ring_entry_t entry;
    entry.packet = {command, hop, address, data};
    entry.relay = relay;
    entry.id = ring_next_id++;
    entry.epoch = core_epoch;
    entry.settling = 1'b0;
    ring_queue.push_back(entry);
    return entry.id;
  endfunction

  function automatic bit ring_busy();
    return ring_queue.size() > 0 || ring_in_valid || ring_inside.size() > 0;
  endfunction

  task automatic ring_idle();
    longint start;
    start = cycle;
    while (ring_busy()) begin
      @(posedge ring_clk);
      if (cycle - start > 20000) begin
        fail($sformatf("ring access not answered: %0d queued, %0d inside the node", ring_queue.size(), ring_inside.size()));
        finish_run();
      end
    end
  endtask

  task automatic ring_wait(int id);
    longint start;
    start = cycle;
    while (!ring_data.exists(id)) begin
      @(posedge ring_clk);
      if (cycle - start > 20000) begin
        fail($sformatf("ring access %0d not answered", id));
        finish_run();
      end
    end
  endtask

  task automatic ring_write(logic [15:0] address, logic [31:0] data);
    void'(ring_post(4'h2, 4'h0, address, data));
  endtask

  task automatic ring_read(logic [15:0] address, output logic [31:0] data);
    int id;
    id = ring_post(4'h1, 4'h0, address, 32'd0);
    ring_wait(id);
    data = ring_data[id];
  endtask

  // Read a register and compare it with the value the design should hold
  task automatic ring_check(logic [15:0] address);
    void'(ring_post(4'h1, 4'h0, address, 32'd0));
  endtask

  // Configuration
  function automatic void default_table(output logic [31:0] entries [16]);
    entries[0] = descriptor(1, 13, 12, 12, TEX_BIG);
    entries[1] = descriptor(1, 9, 6, 8, TEX_WIDE);
    entries[2] = descriptor(1, 1, 5, 6, TEX_ONE);
    entries[3] = descriptor(1, 1, 6, 6, TEX_SLOW);
    entries[4] = descriptor(1, 0, 4, 4, TEX_ZERO);
    entries[5] = descriptor(1, 1, 0, 0, TEX_DOT);
    entries[6] = descriptor(1, 3, 3, 5, TEX_SMALL);
    entries[7] = descriptor(1, 8, 7, 7, TEX_TWICE);
    entries[8] = descriptor(0, 2, 4, 4, TEX_OFF);
    entries[9] = descriptor(1, 2, 4, 4, TEX_TWICE);
    entries[10] = descriptor(1, 1, 12, 12, TEX_FLAT);
    entries[11] = descriptor(1, 4, 6, 6, TEX_REUSED);
    for (int entry = 12; entry < 16; entry++) entries[entry] = 32'd0;
  endfunction

  function automatic weights_t random_weights();
    weights_t weights;
    for (int index = 0; index < 16; index++) weights.w1[32 * index +: 32] = $urandom();
    for (int index = 0; index < 8; index++) weights.w2[32 * index +: 32] = $urandom();
    for (int index = 0; index < 8; index++) weights.b1[16 * index +: 16] = 16'($signed(12'($urandom())));
    for (int index = 0; index < 4; index++) weights.b2[16 * index +: 16] = 16'($signed(12'($urandom())));
    weights.shift_f = 4'($urandom_range(9, 7));
    weights.shift_1 = 4'($urandom_range(9, 7));
    weights.shift_2 = 4'($urandom_range(8, 6));
    return weights;
  endfunction

  task automatic load_table();
    logic [31:0] entries [16];
    default_table(entries);
    for (int entry = 0; entry < 16; entry++)
      if (entries[entry] != table_now[entry]) ring_write(16'h0020 + 16'(entry), entries[entry]);
  endtask

  task automatic load_weights(weights_t weights);
    logic [15:0] addresses [31];
    logic [31:0] values [31];
    weight_registers(weights, addresses, values);
    for (int index = 0; index < 31; index++) ring_write(addresses[index], values[index]);
  endtask

  task automatic configure(weights_t weights);
    load_table();
    load_weights(weights);
    ring_idle();
  endtask

  // A ring write takes about 75 core cycles, so after a reset only the textures that the
  // resets and review cases use are loaded, with two rows of W1 and all of W2. Every output
  // then still depends on all eight filtered latents.
  task automatic configure_quick();
    logic [31:0] entries [16];
    logic [15:0] addresses [31];
    logic [31:0] values [31];
    default_table(entries);
    for (int entry = 0; entry < 16; entry++)
      if ((entry <= 1 || entry == 3 || entry == 5 || entry == 6 || entry == 10) && entries[entry] != table_now[entry])
        ring_write(16'h0020 + 16'(entry), entries[entry]);
    weight_registers(random_weights(), addresses, values);
    for (int index = 0; index < 31; index++)
      if (index < 4 || (index >= 16 && index < 24) || index >= 28) ring_write(addresses[index], values[index]);
    ring_idle();
  endtask

  // Traffic
  task automatic send(logic [95:0] data);
    request_queue.push_back(data);
  endtask

  task automatic drain();
    longint start;
    start = cycle;
    while (request_queue.size() > 0 || req_valid || expected.size() > 0) begin
      @(posedge clk);
      if (cycle - start > 60000) begin
        fail($sformatf("no drain: %0d requests queued, %0d results outstanding", request_queue.size(), expected.size()));
        finish_run();
      end
    end
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_results(longint count);
    while (results_checked < count) @(posedge clk);
  endtask

  // Keep the request port busy from a generator
  task automatic feed(int count, int kind);
    for (int index = 0; index < count; index++) begin
      while (request_queue.size() >= 8) @(posedge clk);
      send(generated(kind, index));
    end
  endtask

  // Resets, asserted and released at a random point of a cycle
  task automatic core_reset(int cycles);
    real offset;
    @(posedge clk);
    offset = period_ns * real'($urandom_range(85, 15)) / 100.0;
    #(offset) rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    #(offset) rst_n = 1'b1;
  endtask

  task automatic ring_reset(int cycles);
    real offset;
    @(posedge ring_clk);
    offset = 10.0 * real'($urandom_range(85, 15)) / 100.0;
    #(offset) ring_rst_n = 1'b0;
    repeat (cycles) @(posedge ring_clk);
    #(offset) ring_rst_n = 1'b1;
  endtask

  task automatic both_reset(int ring_cycles, int stagger_ns);
    real offset;
    @(posedge ring_clk);
    offset = 1.3 + real'($urandom_range(300, 0)) / 100.0;
    #(offset) rst_n = 1'b0;
    #(stagger_ns) ring_rst_n = 1'b0;
    repeat (ring_cycles) @(posedge ring_clk);
    #(offset + stagger_ns) ring_rst_n = 1'b1;
    #(stagger_ns) rst_n = 1'b1;
  endtask

  // Stop the generators, let the port run dry and the ring settle
  task automatic quiet();
    request_queue.delete();
    drain();
    wait_cycles(SETTLE_CYCLES);
    ring_idle();
  endtask

  // After a core reset the configuration is back at its reset values.
  task automatic check_reset_values();
    ring_check(16'h0000);
    ring_check(16'h0002);
    ring_check(16'h0003);
    ring_check(16'h0004);
    ring_check(16'h0010 + 16'($urandom_range(7, 0)));
    ring_check(16'h0018 + 16'($urandom_range(7, 0)));
    ring_check(16'h0020 + 16'($urandom_range(15, 0)));
    // Unmapped addresses just past the top page read zero
    ring_check(16'h0040);
    ring_check(16'h0050);
    ring_idle();
  endtask

  // Request generators
  localparam int WORKLOAD = 0;
  localparam int HITS = 1;
  localparam int RANDOM = 2;
  localparam int CORNERS = 3;

  longint anchor_x [16];
  longint anchor_y [16];

  // The walk asks the L2 rate of one tile every eight cycles when the top returns pixels
  // VIRUS_TOLERANCE below the 8 * LANES / 160 a cycle that the lanes allow (0.78 at 16 lanes).
  // Refills then stay back to back whenever the lanes run faster than that. A walk matched to the
  // lanes' full rate asked for fewer tiles than L2 delivers as soon as the lanes fell short, and
  // the pacer dropped 3.7% of its slots at its cap with no request pending. Every slice keeps its
  // own copy, so each 16 texels of walk on mip 2 cost 8 tiles of mip 2 and 4 of mip 3, and the
  // step is 10 / (3 * LANES * (1 - VIRUS_TOLERANCE)) texels a pixel (0.2137 at 16 lanes). Quad q is
  // moved 2(q mod 8) texels ahead, so that the slices cross tile edges one after another instead
  // of all in one burst that the pacer would serve over 64 cycles. Rows spread over one tile row
  // of mip 2 and of mip 3 (texels 321 to 334.5 of mip 2), so that a slice has more even-mip
  // blocks in flight than it has even lines.
  function automatic logic [95:0] workload_request(int index);
    longint x;
    longint y;
    x = longint'(real'(index) * 2560.0 / (3.0 * LANES * (1.0 - VIRUS_TOLERANCE))) + longint'((index / 4) % 8) * 512 +
        longint'($urandom_range(127, 0)) - 64;
    y = 321 * 256 + longint'($urandom_range(3456, 0));
    return request(TEX_BIG, {8'd2, 8'($urandom())}, coordinate(x, 10), coordinate(y, 10));
  endfunction

  // Hits on four by one blocks of mip 2 and two of mip 3, all cached after the first pass
  function automatic logic [95:0] hit_request();
    longint x;
    longint y;
    x = 601 * 256 + longint'($urandom_range(14 * 256 - 1, 0));
    y = 329 * 256 + longint'($urandom_range(639, 0));
    return request(TEX_BIG, {8'd2, 8'($urandom())}, coordinate(x, 10), coordinate(y, 10));
  endfunction

  function automatic logic [15:0] random_lod(int mips);
    int level;
    int pick;
    pick = $urandom_range(99, 0);
    if (pick < 70) level = $urandom_range(mips < 2 ? 1 : mips - 1, 0);
    else if (pick < 95) level = $urandom_range(mips + 2, mips < 2 ? 0 : mips - 2);
    else level = $urandom_range(255, 0);
    return {8'(level), 8'($urandom())};
  endfunction

  function automatic logic [95:0] random_request();
    int pick;
    int entry;
    logic [31:0] entries [16];
    logic [15:0] lod;
    int level;
    int size_w;
    int size_h;
    longint x;
    longint y;
    default_table(entries);
    pick = $urandom_range(99, 0);
    if (pick < 4) return request($urandom_range(1, 0) ? TEX_NONE : TEX_OFF, 16'($urandom()), $urandom(), $urandom());
    if (pick < 40) entry = 0;
    else if (pick < 52) entry = 1;
    else if (pick < 60) entry = 2;
    else if (pick < 64) entry = 3;
    else if (pick < 68) entry = 4;
    else if (pick < 71) entry = 5;
    else if (pick < 80) entry = 6;
    else if (pick < 92) entry = 7;
    else entry = 10;
    lod = random_lod(desc_mips(entries[entry]));
    if ($urandom_range(99, 0) < 25) return request(entries[entry][15:0], lod, $urandom(), $urandom());

    // Walk around an anchor so that most blocks are found in the cache
    level = int'(lod[15:8]);
    if (level > 12) level = 12;
    size_w = desc_log2_w(entries[entry]) > level ? desc_log2_w(entries[entry]) - level : 0;
    size_h = desc_log2_h(entries[entry]) > level ? desc_log2_h(entries[entry]) - level : 0;
    if ($urandom_range(99, 0) < 3) begin
      anchor_x[entry] = longint'($urandom());
      anchor_y[entry] = longint'($urandom());
    end
    anchor_x[entry] += longint'($urandom_range(2047, 0)) - 1000;
    anchor_y[entry] += longint'($urandom_range(1023, 0)) - 500;
    x = (anchor_x[entry] >>> 8) + longint'($urandom_range(1535, 0));
    y = (anchor_y[entry] >>> 8) + longint'($urandom_range(1535, 0));
    return request(entries[entry][15:0], lod, coordinate(x, size_w), coordinate(y, size_h));
  endfunction

  // Footprints across four tiles of mip 0 and four of mip 1, each tile new
  function automatic logic [95:0] corner_request(int index, int region);
    longint x;
    longint y;
    x = longint'(32 * (index % 120) + 32) * 256 + 128 - 256 + longint'($urandom_range(255, 0));
    y = longint'(32 * (index / 120 + 8 * region) + 32) * 256 + 128 - 256 + longint'($urandom_range(255, 0));
    return request(TEX_BIG, {8'd0, 8'($urandom())}, coordinate(x, 12), coordinate(y, 12));
  endfunction

  function automatic logic [95:0] generated(int kind, int index);
    if (kind == WORKLOAD) return workload_request(index);
    if (kind == HITS) return hit_request();
    if (kind == CORNERS) return corner_request(index, 0);
    return random_request();
  endfunction

  // Position in 1/256 texel that puts a tap pair inside block b, or across blocks b and b+1
  function automatic longint in_block(int block);
    return longint'(4 * block + 1) * 256 + 128 + longint'($urandom_range(255, 0));
  endfunction

  function automatic longint across_blocks(int block);
    return longint'(4 * block + 3) * 256 + 128 + longint'($urandom_range(255, 0));
  endfunction

  function automatic logic [95:0] one_mip(logic [15:0] tex_id, int log2_w, int log2_h, longint x, longint y);
    return request(tex_id, 16'($urandom()), coordinate(x, log2_w), coordinate(y, log2_h));
  endfunction

  // TEX_BIG at LOD 1 in tile row "row" of mip 2. Alone, the taps lie in one block of mip-2
  // tile "column" and one of mip-1 tile 2 column. Across, x sits on the edge between mip-2
  // tiles column and column + 1, so the taps also span mip-1 tiles 2 column + 1 and + 2.
  function automatic logic [95:0] level_one(int column, int row, bit across);
    longint x;
    longint y;
    if (across) x = longint'(16 * column + 16) * 256 - 64 + longint'($urandom_range(127, 0));
    else x = longint'(16 * column + 5) * 256 + 32 + longint'($urandom_range(63, 0));
    y = longint'(16 * row + 5) * 256 + 32 + longint'($urandom_range(63, 0));
    return request(TEX_BIG, {8'd1, 8'($urandom_range(224, 32))}, coordinate(x, 10), coordinate(y, 10));
  endfunction

  // TEX_BIG at LOD 1 around block (column, row) of mip 2. Split, the mip-2 taps stay in that
  // block and the mip-1 taps span its two blocks on each axis, so the pixel has five blocks
  // with the mip-2 block last. Otherwise both tap pairs lie in one block of each mip.
  function automatic logic [95:0] level_one_block(int column, int row, bit split);
    longint x;
    longint y;
    if (split) begin
      x = longint'(4 * column + 2) * 256 - 64 + longint'($urandom_range(127, 0));
      y = longint'(4 * row + 2) * 256 - 64 + longint'($urandom_range(127, 0));
    end else begin
      x = longint'(4 * column + 1) * 256 + 32 + longint'($urandom_range(63, 0));
      y = longint'(4 * row + 1) * 256 + 32 + longint'($urandom_range(63, 0));
    end
    return request(TEX_BIG, {8'd1, 8'($urandom_range(224, 32))}, coordinate(x, 10), coordinate(y, 10));
  endfunction

  // Tests

  // Sustained power-virus workload, then a phase of hits only
  task automatic test_workload();
    longint first;
    longint start_cycle;
    longint start_beats;
    real start_ns;
    real pixels_per_cycle;
    real tiles_per_cycle;
    real hit_rate;
    real cycles_per_pixel;
    configure(random_weights());
    track_blocks = 1'b1;

    l2_latency_min = 10;
    l2_latency_max = 10;
    l2_in_order = 1'b1;
    l2_request_ready_pct = 100;
    result_ready_pct = 100;
    request_gap_pct = 0;
    first = results_checked;
    fork
      feed(9000, WORKLOAD);
    join_none
    wait_results(first + 2000);
    start_cycle = cycle;
    start_beats = beats_taken;
    start_ns = $realtime;
    measuring = 1'b1;
    wait_results(first + 8000);
    measuring = 1'b0;
    pixels_per_cycle = 6000.0 / real'(cycle - start_cycle);
    tiles_per_cycle = real'(beats_taken - start_beats) / 8.0 / real'(cycle - start_cycle);
    $display("FIGURE pixels_per_cycle %0.4f", pixels_per_cycle);
    $display("FIGURE l2_tiles_per_cycle %0.4f", tiles_per_cycle);
    $display("FIGURE workload_start_ns %0.1f", start_ns);
    $display("FIGURE workload_end_ns %0.1f", $realtime);
    power_virus_figures(pixels_per_cycle);
    drain();
    track_blocks = 1'b0;

    // More even-mip blocks in flight than one slice has even lines, so the tag stage runs out
    // of victims
    $display("FIGURE even_blocks_in_flight_slice %0d", even_blocks_slice_max);
    $display("FIGURE even_blocks_in_flight_top %0d", even_blocks_top_max);
    $display("FIGURE unattributed_l2_requests %0d", unattributed_tiles);
    if (unattributed_tiles > 0)
      $display("note: %0d L2 requests came from another slice than q mod 8, so the figures per slice are estimates", unattributed_tiles);
    if (even_blocks_slice_max <= 16)
      fail($sformatf("at most %0d even-mip blocks in flight in one slice, not more than its 16 even lines", even_blocks_slice_max));

    // Hits alone take 160/LANES cycles a pixel in every slice.
    first = results_checked;
    fork
      feed(3000, HITS);
    join_none
    wait_results(first + 600);
    start_cycle = cycle;
    wait_results(first + 2600);
    hit_rate = 2000.0 / real'(cycle - start_cycle);
    cycles_per_pixel = 8.0 / hit_rate;
    $display("FIGURE hit_pixels_per_cycle %0.4f", hit_rate);
    $display("FIGURE hit_cycles_per_pixel %0.3f", cycles_per_pixel);
    $display("workload: %0.4f pixels a cycle with %0.4f tiles a cycle, hits alone %0.4f pixels a cycle (%0.2f cycles a pixel in a slice)",
             pixels_per_cycle, tiles_per_cycle, hit_rate, cycles_per_pixel);
    if (cycles_per_pixel < (1.0 - HIT_TOLERANCE) * 160.0 / LANES || cycles_per_pixel > (1.0 + HIT_TOLERANCE) * 160.0 / LANES)
      fail($sformatf("hits give %0.4f pixels a cycle, so a slice takes %0.2f cycles a pixel where 160/LANES = %0d within %0.1f%% is required",
                     hit_rate, cycles_per_pixel, 160 / LANES, 100.0 * HIT_TOLERANCE));
    drain();
  endtask

  // A rate of the power virus that falls more than VIRUS_TOLERANCE short of its full value is
  // reported as a miss. At 16 lanes the throughput goal of 0.78 pixels a cycle is that margin
  // below the 0.8 that the lanes allow. Random data toggles half of the bits, and an operand
  // or data stream below TOGGLE_FLOOR is reported as not random.
  function automatic void virus_rate(string name, real figure, real full);
    $display("FIGURE %s %0.4f", name, figure);
    if (figure < (1.0 - VIRUS_TOLERANCE) * full)
      $display("MISS power virus %s %0.4f against %0.4f at full rate", name, figure, full);
  endfunction

  function automatic void virus_toggle(string name, real figure);
    $display("FIGURE %s %0.4f", name, figure);
    if (figure < TOGGLE_FLOOR)
      $display("MISS power virus %s %0.4f against at least %0.2f for random data", name, figure, TOGGLE_FLOOR);
  endfunction

  function automatic void power_virus_figures(real pixels_per_cycle);
    real cycles;
    real full_pixel_rate;
    real beats;
    real decoded;
    real tiles;
    longint changed;
    longint compared;
    cycles = real'(window_cycles);
    full_pixel_rate = 8.0 * LANES / 160.0;
    beats = 0.0;
    decoded = 0.0;
    tiles = 0.0;
    for (int slice = 0; slice < 8; slice++) begin
      beats += real'(window_beats[slice]);
      decoded += real'(window_blocks[slice].num());
      tiles += real'(window_tiles[slice]);
    end

    // Lanes and L2
    virus_rate("lane_occupancy_pct", 100.0 * pixels_per_cycle / full_pixel_rate, 100.0);
    virus_rate("l2_beats_per_cycle", beats / cycles, 1.0);

    // Macros. Every beat is written into the four 256x64 macros of its slice, and every pixel
    // reads one word from each 64x64 bank that its taps use. A decoded block is a read of two
    // 256x64 macros and four writes into each of four banks. The ports do not show how often a
    // block is decoded, so the last two figures count each block once for each slice that uses
    // it in the window and are estimates.
    virus_rate("sram_256x64_writes_per_cycle", 4.0 * beats / (32.0 * cycles), 4.0 / 32.0);
    virus_rate("sram_64x64_reads_per_cycle", real'(window_bank_reads) / (64.0 * cycles),
               full_pixel_rate * real'(window_bank_reads) / real'(window_pixels) / 64.0);
    $display("FIGURE sram_256x64_reads_per_cycle_est %0.4f", 2.0 * decoded / (32.0 * cycles));
    $display("FIGURE sram_64x64_writes_per_cycle_est %0.4f", 16.0 * decoded / (64.0 * cycles));
    virus_toggle("sram_256x64_write_toggle", real'(fill_changed) / real'(fill_compared));

    // Lane operands
    changed = 0;
    compared = 0;
    for (int kind = 0; kind < OPERANDS; kind++) begin
      virus_toggle({"toggle_", operand_names[kind]}, real'(operand_changed[kind]) / real'(operand_compared[kind]));
      changed += operand_changed[kind];
      compared += operand_compared[kind];
    end
    $display("FIGURE lane_operand_toggle %0.4f", real'(changed) / real'(compared));

    // Requests in flight and unused L2 slots
    $display("FIGURE requests_in_flight_mean %0.2f", real'(window_in_flight) / cycles);
    $display("FIGURE requests_in_flight_max %0d", window_in_flight_max);
    $display("FIGURE request_port_refused_pct %0.2f", 100.0 * real'(window_refused) / cycles);
    $display("FIGURE l2_slots_unused_pct %0.2f", 100.0 * (1.0 - 8.0 * tiles / cycles));

    // Pacer slots that the cap threw away, and cycles with a slot held and no grant, by reason
    $display("FIGURE l2_pacer_slots %0d", window_slots);
    for (int reason = 0; reason < SLOT_REASONS; reason++)
      $display("FIGURE l2_slots_lost_%s %0d", slot_reason_names[reason], window_slots_lost[reason]);
    for (int reason = AFTER_GRANT; reason < SLOT_REASONS; reason++)
      $display("FIGURE l2_slot_cycles_%s %0d", slot_reason_names[reason], window_slot_cycles[reason]);
    for (int slice = 0; slice < 8; slice++)
      $display("FIGURE slice%0d_l2_tiles_per_cycle %0.4f", slice, real'(window_tiles[slice]) / cycles);
  endfunction

  // Random traffic, L2 latency, beat order and back-pressure
  task automatic test_random_l2();
    logic [31:0] value;
    configure(random_weights());
    l2_latency_min = 4;
    l2_latency_max = 300;
    l2_spread = 60;
    l2_in_order = 1'b0;
    l2_request_ready_pct = 70;
    result_ready_pct = 60;
    request_gap_pct = 20;
    feed(1200, RANDOM);
    drain();
    ring_check(16'h0001);
    ring_idle();
    if (unknown_requests == 0) fail("no unknown texture ID was sent");

    // New weights between two bursts, and the status bit cleared
    ring_write(16'h0001, 32'd1);
    configure(random_weights());
    ring_check(16'h0001);
    ring_idle();
    l2_latency_max = 40;
    l2_spread = 16;
    result_ready_pct = 85;
    request_gap_pct = 0;
    feed(800, RANDOM);
    drain();
    ring_read(16'h0001, value);
    if (value[0] !== 1'b1) fail("STATUS.unknown_id not set after unknown texture IDs");
    ring_write(16'h0001, 32'd1);
    check_invalidate();
    invalidate_meets_write();
  endtask

  // Texture ID reuse. New data behind TEX_REUSED may be returned only after INVALIDATE, and
  // every lookup after INVALIDATE must see it.
  task automatic check_invalidate();
    logic [95:0] positions [4];
    logic [31:0] value;
    longint start;
    longint accepted;
    int polls;
    int saved_ready_pct;
    quiet();
    saved_ready_pct = result_ready_pct;
    result_ready_pct = 100;

    // Eight quads of four positions, so every slice caches the same blocks
    for (int index = 0; index < 4; index++)
      positions[index] = request(TEX_REUSED, {8'(index % 3), 8'($urandom())}, $urandom(), $urandom());
    repeat (8) foreach (positions[index]) send(positions[index]);
    drain();

    // New data behind the ID while idle. Lookups that hit still return the old latents, which
    // the model expects here without requiring it.
    tile_generation[TEX_REUSED] = generation_of(TEX_REUSED) + 1;
    old_generation = generation_of(TEX_REUSED) - 1;
    old_results = 0;
    either_results = 0;
    repeat (8) foreach (positions[index]) send(positions[index]);
    drain();
    old_generation = -1;
    $display("without INVALIDATE %0d of %0d lookups of reused ID %h returned the old latents", old_results, either_results, TEX_REUSED);

    // INVALIDATE while a result is held at the port, so the top must stay busy and take no request
    result_ready_pct = 0;
    send(request(TEX_SMALL, 16'h0100, 32'h4000_0000, 32'h4000_0000));
    start = cycle;
    while (!res_valid && cycle - start < 2000) @(posedge clk);
    if (!res_valid) fail("no result offered to hold during INVALIDATE");
    ring_write(16'h0005, 32'd1);
    ring_idle();
    accepted = requests_accepted;
    send(positions[0]);
    ring_read(16'h0001, value);
    if (value[1] !== 1'b1) fail($sformatf("STATUS is %h with a result still held after INVALIDATE, so INVALIDATE_BUSY is not set", value));
    wait_cycles(200);
    if (requests_accepted != accepted) fail("a request was taken while INVALIDATE waited for a result to leave");
    result_ready_pct = 100;

    // Software waits for the busy bit to clear
    polls = 0;
    do begin
      ring_read(16'h0001, value);
      polls++;
    end while (value[1] === 1'b1 && polls < 40);
    if (value[1] !== 1'b0) fail($sformatf("STATUS.INVALIDATE_BUSY still set after %0d reads", polls));
    invalidate_open = 1'b0;
    ring_check(16'h0001);
    ring_check(16'h0005);
    ring_idle();

    // The same positions see the new data only
    repeat (8) foreach (positions[index]) send(positions[index]);
    drain();
    $display("INVALIDATE done after %0d STATUS reads", polls);
    result_ready_pct = saved_ready_pct;
  endtask

  // A ring write to the slice registers in the cycle in which the cache clear would go out.
  // The clear must follow one cycle later, so req_ready rises one cycle late, and both the
  // write and the clear must take effect. A null result held at the port keeps the drain
  // going, and its release is swept against the ring write. The null request has no pixel
  // in a slice, so the weights may change while it waits.
  task automatic invalidate_meets_write();
    logic [95:0] positions [4];
    logic [31:0] u;
    logic [31:0] v;
    logic [15:0] lod;
    logic [31:0] value;
    longint sent;
    longint start;
    int release_cycles [$];
    int fastest;
    int slowest;
    int polls;
    int saved_ready_pct;
    quiet();
    saved_ready_pct = result_ready_pct;
    result_ready_pct = 100;
    fastest = 1000;
    slowest = 0;
    for (int delay = 0; delay < 12; delay++) begin
      int cycles;

      // Blocks of the reused ID cached in every slice, then new data behind it. The positions
      // lie within a texel of each other, so each slice fetches only a few tiles.
      u = $urandom();
      v = $urandom();
      lod = {8'd1, 8'($urandom())};
      foreach (positions[index])
        positions[index] = request(TEX_REUSED, lod, u + 32'(index) * 32'h0200_0000, v + 32'(index % 2) * 32'h0300_0000);
      repeat (8) foreach (positions[index]) send(positions[index]);
      drain();
      tile_generation[TEX_REUSED] = generation_of(TEX_REUSED) + 1;

      // INVALIDATE and a slice register write behind it, with the null result held
      port_drive[1] = 0;
      send(request(TEX_NONE, 16'h0000, $urandom(), $urandom()));
      start = cycle;
      while (!res_valid && cycle - start < 2000) @(posedge clk);
      if (!res_valid) fail("no null result offered to hold during INVALIDATE");
      ring_write(16'h0005, 32'd1);
      ring_idle();

      // The crossing is idle when the write is taken, so it reaches the registers a fixed
      // number of cycles after the transfer, give or take the phase of the two clocks.
      repeat (4) @(posedge ring_clk);
      sent = ring_packets_sent;
      ring_write(16'h011C + 16'($urandom_range(1, 0)), $urandom());
      wait (ring_packets_sent == sent + 1);
      repeat (delay) @(posedge clk);
      #0.1 port_drive[1] = 1;

      // Cycles from the result handshake to req_ready
      do @(posedge clk); while (!(res_valid && res_ready));
      cycles = 0;
      do begin
        @(posedge clk);
        cycles++;
      end while (!req_ready && cycles < 200);
      port_drive[1] = -1;
      release_cycles.push_back(cycles);
      if (cycles < fastest) fastest = cycles;
      if (cycles > slowest) slowest = cycles;
      ring_idle();
      polls = 0;
      do begin
        ring_read(16'h0001, value);
        polls++;
      end while (value[1] === 1'b1 && polls < 40);
      if (value[1] !== 1'b0) fail($sformatf("STATUS.INVALIDATE_BUSY still set after %0d reads", polls));
      invalidate_open = 1'b0;

      // New weights and new data in every slice
      repeat (8) foreach (positions[index]) send(positions[index]);
      drain();
      if (slowest != fastest) break;
    end
    $display("req_ready %p cycles after the held result left, for release delays from 0", release_cycles);
    if (slowest == fastest)
      fail($sformatf("no release delay put the ring write in the cycle of the clear, req_ready always %0d cycles after the result",
                     fastest));
    else if (slowest != fastest + 1)
      fail($sformatf("req_ready came %p cycles after the held result, not one cycle late with the ring write", release_cycles));
    result_ready_pct = saved_ready_pct;
  endtask

  // Registers, ring forwarding, LOD limits, small and one-mip textures, duplicate IDs
  task automatic test_edges();
    logic [31:0] entries [16];
    logic [31:0] value;
    check_reset_values();
    for (int index = 0; index < 8; index++) begin
      ring_check(16'h0010 + 16'(index));
      ring_check(16'h0018 + 16'(index));
    end
    for (int index = 0; index < 16; index++) ring_check(16'h0020 + 16'(index));
    ring_check(16'h0005);
    ring_check(16'h0030);
    ring_check(16'h0100);
    ring_check(16'h011E);
    ring_check(16'h0200);
    ring_check(16'hFFFF);
    ring_write(16'h0000, 32'h12345678);
    ring_check(16'h0000);
    ring_idle();

    // Read-write registers keep what is written, within their fields
    ring_write(16'h0002, 32'd1);
    ring_write(16'h0003, 32'h0000_0400 + $urandom_range(255, 0));
    ring_write(16'h0004, 32'($urandom_range(31, 1)));
    for (int index = 0; index < 8; index++) ring_write(16'h0010 + 16'(index), 32'($urandom_range(511, 0)));
    ring_check(16'h0002);
    ring_check(16'h0003);
    ring_check(16'h0004);
    for (int index = 0; index < 8; index++) ring_check(16'h0010 + 16'(index));
    ring_write(16'h0002, 32'd0);
    ring_write(16'h0004, 32'd8);
    for (int index = 0; index < 8; index++) ring_write(16'h0010 + 16'(index), 32'd32);
    for (int index = 0; index < 8; index++) ring_check(16'h0018 + 16'(index));
    ring_idle();

    // Ring of several tops. A response with hop 0 passes the next top unchanged, a request
    // with hop 1 is executed by the next top, and the write for it leaves DESC[0] here alone.
    void'(ring_post(4'h1, 4'h0, 16'h0000, 32'd0, 1));
    void'(ring_post(4'h1, 4'h1, 16'h0003, 32'd0, 1));
    void'(ring_post(4'h2, 4'h1, 16'h0020, 32'h1000_0123, 1));
    void'(ring_post(4'h1, 4'h2, 16'h0004, 32'd0, 2));
    void'(ring_post(4'h2, 4'h3, 16'h0021, 32'h1000_0456, 3));
    ring_check(16'h0020);
    ring_check(16'h0021);
    ring_idle();

    // Responses, error responses and unknown commands with and without a hop count
    void'(ring_post(4'h9, 4'h0, 16'h0000, 32'h1234_5678));
    void'(ring_post(4'hA, 4'h7, 16'h0003, 32'd0));
    void'(ring_post(4'hD, 4'h0, 16'h0010, 32'd0));
    void'(ring_post(4'h9, 4'h3, 16'h0002, 32'hFFFF_FFFF));
    void'(ring_post(4'h5, 4'h2, 16'h1234, 32'hCAFE_F00D));
    void'(ring_post(4'h0, 4'h0, 16'h0001, 32'h0000_0001));
    void'(ring_post(4'h1, 4'hF, 16'h0001, 32'd0));
    ring_check(16'h0020);
    ring_idle();
    if (ring_relayed < 8) fail($sformatf("only %0d packets went round to a second top", ring_relayed));

    configure(random_weights());
    default_table(entries);
    l2_latency_min = 4;
    l2_latency_max = 60;
    l2_spread = 10;
    l2_in_order = 1'b0;
    result_ready_pct = 70;

    // 256x64 with nine mips: mip 6 is 4x1, mip 8 is 1x1, and LOD at and past the last mip
    for (int level = 5; level <= 12; level++)
      for (int index = 0; index < 6; index++)
        send(request(TEX_WIDE, {8'(level), 8'($urandom())}, $urandom(), $urandom()));
    send(request(TEX_WIDE, 16'h0800, $urandom(), $urandom()));
    send(request(TEX_WIDE, 16'h0880, $urandom(), $urandom()));
    send(request(TEX_WIDE, 16'h0900, $urandom(), $urandom()));
    send(request(TEX_WIDE, 16'hFFFF, $urandom(), $urandom()));
    send(request(TEX_BIG, 16'h0C00, $urandom(), $urandom()));
    send(request(TEX_BIG, 16'h0BFF, $urandom(), $urandom()));
    send(request(TEX_BIG, 16'h0D80, $urandom(), $urandom()));
    send(request(TEX_SMALL, 16'h0280, $urandom(), $urandom()));
    send(request(TEX_SMALL, 16'h0300, $urandom(), $urandom()));
    send(request(TEX_SMALL, 16'h0740, $urandom(), $urandom()));

    // One-mip textures (mips 1 and 0) and a single texel
    for (int index = 0; index < 24; index++) begin
      send(request(TEX_ONE, 16'($urandom()), $urandom(), $urandom()));
      send(request(TEX_ZERO, 16'($urandom()), $urandom(), $urandom()));
      send(request(TEX_DOT, 16'($urandom()), $urandom(), $urandom()));
      send(request(TEX_FLAT, 16'($urandom()), $urandom(), $urandom()));
    end

    // Coordinates at the wrap
    for (int index = 0; index < 16; index++) begin
      logic [31:0] corner;
      corner = index[0] ? 32'hFFFF_FFFF : index[1] ? 32'h0000_0000 : index[2] ? 32'h0080_0000 : 32'hFF7F_FFFF;
      send(request(TEX_BIG, {8'(index % 13), 8'($urandom())}, corner, index[3] ? corner : ~corner));
      send(request(TEX_SMALL, {8'(index % 4), 8'($urandom())}, corner, ~corner));
    end

    // The lower of two entries with one ID wins, an invalid entry matches nothing
    for (int index = 0; index < 16; index++) begin
      send(request(TEX_TWICE, {8'($urandom_range(9, 0)), 8'($urandom())}, $urandom(), $urandom()));
      send(request(TEX_OFF, 16'($urandom()), $urandom(), $urandom()));
      send(request(TEX_NONE, 16'($urandom()), $urandom(), $urandom()));
    end
    drain();
    ring_check(16'h0001);
    ring_write(16'h0001, 32'd1);
    ring_check(16'h0001);
    ring_idle();

    // Moving an entry changes which texture an ID reads
    ring_write(16'h0027, 32'd0);
    ring_write(16'h0028, descriptor(1, 2, 4, 4, TEX_OFF));
    ring_idle();
    for (int index = 0; index < 32; index++) begin
      send(request(TEX_TWICE, {8'($urandom_range(3, 0)), 8'($urandom())}, $urandom(), $urandom()));
      send(request(TEX_OFF, {8'($urandom_range(3, 0)), 8'($urandom())}, $urandom(), $urandom()));
    end
    drain();
    ring_read(16'h0001, value);
    if (value[0] !== 1'b0) fail("STATUS.unknown_id set with every ID known");
    small_shifts();
  endtask

  // Requantization at shifts 0 and 1, where the two lowest accumulator bits reach the
  // result. W1 is zero, so h_j is b1_j, and W2 adds h_k and h_(k+4) to b2_k. The biases
  // keep every sum within INT8, so nothing saturates.
  task automatic small_shifts();
    weights_t weights;
    weights = '0;
    for (int k = 0; k < 4; k++) begin
      weights.w2[64 * k + 8 * k +: 8] = 8'd1;
      weights.w2[64 * k + 8 * (k + 4) +: 8] = 8'd1;
    end
    weights.shift_f = 4'd8;
    for (int round = 0; round < 2; round++) begin
      for (int j = 0; j < 8; j++) weights.b1[16 * j +: 16] = 16'($urandom_range(63, 0));
      for (int k = 0; k < 4; k++) weights.b2[16 * k +: 16] = -16'($urandom_range(64, 0));
      weights.shift_1 = 4'(round);
      weights.shift_2 = 4'(1 - round);
      if (round == 0) load_weights(weights);
      else begin
        for (int pair = 0; pair < 4; pair++) ring_write(16'h0118 + 16'(pair), weights.b1[32 * pair +: 32]);
        for (int pair = 0; pair < 2; pair++) ring_write(16'h011C + 16'(pair), weights.b2[32 * pair +: 32]);
        ring_write(16'h011E, {20'd0, weights.shift_2, weights.shift_1, weights.shift_f});
      end
      ring_idle();
      for (int index = 0; index < 64; index++) send(request(TEX_SMALL, 16'($urandom()), $urandom(), $urandom()));
      drain();
    end
  endtask

  // Wait for L2 to take a request for every tile in the list
  task automatic wait_requested(logic [35:0] tiles [$]);
    longint start;
    start = cycle;
    foreach (tiles[index])
      while (!l2_tag_of.exists(tiles[index]) || !l2_requested(tiles[index])) begin
        @(posedge clk);
        if (cycle - start > 4000) begin
          fail($sformatf("tile %h never requested from L2", tiles[index]));
          return;
        end
      end
  endtask

  task automatic wait_beats(longint count);
    longint start;
    start = cycle;
    while (beats_taken < count && cycle - start < 2000) @(posedge clk);
    if (beats_taken < count) fail($sformatf("L2 beats taken: %0d, expected %0d", beats_taken, count));
  endtask

  // A core reset taken with nothing outstanding must not block later L2 requests.
  task automatic idle_reset_then_miss(int row);
    longint first;
    longint start;
    core_reset(CORE_RESET_CYCLES);
    wait_cycles(SETTLE_CYCLES);
    configure_quick();
    first = tiles_requested;
    start = cycle;
    send(one_mip(TEX_FLAT, 12, 12, in_block(4 * row + 1), in_block(4 * row + 2)));
    while (tiles_requested == first && cycle - start < 1000) @(posedge clk);
    if (tiles_requested == first) fail("no L2 request after a core reset taken with nothing outstanding");
    drain();
  endtask

  // Tile slots taken again after core resets while a beat of their old tile is still owed.
  // Every slice gets a quad of pixels on block 6 (beat 3) of four tiles. L2 returns the other
  // beats and holds beat 3 over the resets. After them the same slots fetch other tiles, and
  // the old beat 3 comes back with a pattern that no tile holds only after every slice has
  // raised its new requests, which must wait for it. The old beats come 4 cycles apart, so the
  // last one meets a tracker count of one with nothing behind it. It is one of slots 0 to 3,
  // which a slice takes first after a reset.
  task automatic stale_slot_reuse(int resets, int row);
    logic [35:0] old_tiles [$];
    logic [35:0] new_tiles [$];
    logic [35:0] release_order [$];
    bit old_tags [logic [7:0]];
    longint beats;
    int reused;
    l2_latency_min = 20;
    l2_latency_max = 20;
    l2_in_order = 1'b0;
    l2_spread = 0;
    result_ready_pct = 100;
    for (int index = 0; index < 32; index++) begin
      old_tiles.push_back({TEX_FLAT, 4'd0, 8'(row), 8'(index)});
      new_tiles.push_back({TEX_FLAT, 4'd0, 8'(row + 1), 8'(index)});
      l2_held.push_back(old_tiles[index]);
      send(one_mip(TEX_FLAT, 12, 12, in_block(4 * index + 2), in_block(4 * row + 1)));
    end
    wait_requested(old_tiles);
    foreach (old_tiles[index]) old_tags[l2_tag_of[old_tiles[index]]] = 1'b1;

    // Before the first reset
    beats = beats_taken;
    foreach (old_tiles[index])
      for (int beat = 0; beat < 8; beat++)
        if (beat != 3 && (resets == 1 || beat < 3)) l2_release(old_tiles[index], beat, cycle);
    wait_beats(beats + 32 * (resets == 1 ? 7 : 3));
    core_reset(CORE_RESET_CYCLES);

    // Two resets back to back with stale beats between and after them
    if (resets == 2) begin
      beats = beats_taken;
      foreach (old_tiles[index]) begin
        l2_release(old_tiles[index], 4, cycle);
        l2_release(old_tiles[index], 5, cycle);
      end
      repeat (SETTLE_CYCLES) begin
        if (beats_taken >= beats + 16) break;
        @(posedge clk);
      end
      $display("%0d stale beats taken between the two core resets", beats_taken - beats);
      if (beats_taken == beats) fail("no stale beat was taken between the two core resets");
      core_reset(CORE_RESET_CYCLES);
      foreach (old_tiles[index]) begin
        for (int beat = 4; beat < 8; beat++) l2_release(old_tiles[index], beat, cycle);
      end
    end

    // New tiles on the same slots, while beat 3 of every old tile is owed
    configure_quick();
    foreach (new_tiles[index]) begin
      l2_held.push_back(new_tiles[index]);
      send(one_mip(TEX_FLAT, 12, 12, in_block(4 * index + 2), in_block(4 * row + 5)));
    end
    while (request_queue.size() > 0 || req_valid) @(posedge clk);
    wait_cycles(300);
    foreach (old_tiles[index])
      if (l2_tag_of[old_tiles[index]][4:0] >= 5'd4) release_order.push_back(old_tiles[index]);
    foreach (old_tiles[index])
      if (l2_tag_of[old_tiles[index]][4:0] < 5'd4) release_order.push_back(old_tiles[index]);
    foreach (release_order[index]) l2_release(release_order[index], 3, cycle + 4 * index, 1'b1);
    wait_requested(new_tiles);
    reused = 0;
    foreach (new_tiles[index])
      if (old_tags.exists(l2_tag_of[new_tiles[index]])) reused++;
    $display("%0d of 32 new tiles took the slice and slot of a tile whose beat 3 was owed over %0d core resets", reused, resets);
    if (reused == 0) fail("no tile slot was taken again, so the stale beat case was not reached");

    // Beat 3 of each new tile comes last, so a read that took the old beat as its own goes first.
    foreach (new_tiles[index]) begin
      for (int beat = 0; beat < 8; beat++)
        if (beat != 3) l2_release(new_tiles[index], beat, cycle);
      l2_release(new_tiles[index], 3, cycle + 40);
    end
    drain();
    l2_held.delete();
  endtask

  // Core resets alone: mid-traffic, at minimum length, twice within one L2 round trip
  task automatic test_resets_core();
    logic [31:0] value;

    // Directed cases first: a core reset right after both resets, a stale beat over one core
    // reset and over two back to back, and a core reset when idle after traffic
    idle_reset_then_miss(70);
    stale_slot_reuse(1, 72);
    idle_reset_then_miss(80);
    stale_slot_reuse(2, 76);

    // Mid-traffic
    l2_latency_min = 20;
    l2_latency_max = 400;
    l2_spread = 40;
    l2_in_order = 1'b0;
    result_ready_pct = 80;
    for (int round = 0; round < 3; round++) begin
      fork
        feed(2000, RANDOM);
      join_none
      wait_cycles(300 + $urandom_range(1200, 0));
      if (round == 2) begin
        // Two minimum-length resets with fills outstanding
        core_reset(CORE_RESET_CYCLES);
        wait_cycles($urandom_range(40, 2));
      end
      fork
        core_reset(CORE_RESET_CYCLES + (round == 1 ? $urandom_range(30, 1) : 0));
        begin
          // A ring access and a request in the first cycle after the reset ends
          @(posedge rst_n);
          void'(ring_post(4'h1, 4'h0, 16'h0000, 32'd0));
          request_queue.push_front(request(TEX_BIG, 16'h0100, $urandom(), $urandom()));
        end
      join
      disable fork;
      quiet();
      check_reset_values();
      ring_check(16'h0001);
      configure_quick();
      feed(120, RANDOM);
      drain();
    end
    if (l2_stale != 0) fail($sformatf("%0d beats from before the resets were never taken", l2_stale));
    ring_read(16'h0000, value);
  endtask

  // Ring resets alone: across every cycle of an access, with core traffic running
  task automatic test_resets_ring();
    logic [31:0] value;
    weights_t weights;
    logic [15:0] addresses [31];
    logic [31:0] values [31];
    weights = random_weights();
    configure(weights);
    weight_registers(weights, addresses, values);
    l2_latency_min = 4;
    l2_latency_max = 80;
    l2_spread = 20;
    l2_in_order = 1'b0;
    result_ready_pct = 80;
    ring_ready_pct = 70;
    fork
      feed(3000, RANDOM);
    join_none
    for (int delay = 0; delay < 14; delay++) begin
      int index;
      // An access that writes what the register already holds, so the traffic is not disturbed
      index = $urandom_range(30, 0);
      @(posedge ring_clk);
      ring_write(addresses[index], values[index]);
      ring_check(16'h0020 + 16'($urandom_range(15, 0)));
      repeat (delay / 2) @(posedge ring_clk);
      if (delay % 2) #(real'($urandom_range(900, 100)) / 100.0);
      fork
        ring_reset(RING_RESET_CYCLES + (delay == 5 ? 7 : 0));
        begin
          @(posedge ring_rst_n);
          ring_check(16'h0000);
        end
      join
      ring_idle();
      ring_write(addresses[index], values[index]);
      ring_check(16'h0000);
      ring_check(16'h0010);
      ring_idle();
    end
    disable fork;
    quiet();
    ring_read(16'h0000, value);
    ring_ready_pct = 100;
  endtask

  // Both resets together, from random states, at minimum length
  task automatic test_resets_both();
    logic [31:0] value;
    configure_quick();
    l2_latency_min = 20;
    l2_latency_max = 300;
    l2_spread = 40;
    l2_in_order = 1'b0;
    result_ready_pct = 80;
    for (int round = 0; round < 3; round++) begin
      fork
        feed(2000, RANDOM);
      join_none
      wait_cycles(300 + $urandom_range(1200, 0));
      ring_check(16'h0000);
      ring_check(16'h0003);
      fork
        both_reset(RING_RESET_CYCLES, round == 1 ? 3 : 0);
        begin
          @(posedge ring_rst_n);
          ring_check(16'h0000);
        end
        begin
          @(posedge rst_n);
          request_queue.push_front(request(TEX_WIDE, 16'h0300, $urandom(), $urandom()));
        end
      join
      disable fork;
      quiet();
      check_reset_values();
      configure_quick();
      feed(120, RANDOM);
      drain();
    end

    // Under test_mode both resets leave the design running. Every request in flight must
    // come back, the registers keep their values and the ring answers as usual.
    ring_write(16'h0003, 32'h0000_0400 + $urandom_range(1023, 0));
    ring_idle();
    fork
      feed(160, RANDOM);
      begin
        wait_cycles(100 + $urandom_range(100, 0));
        test_mode = 1'b1;
        fork
          both_reset(RING_RESET_CYCLES, 0);
          begin
            repeat (3) @(posedge ring_clk);
            ring_check(16'h0020);
            ring_check(16'h0000);
          end
        join
        // The synchronizers refill three edges after the resets rise. Dropping test_mode
        // earlier would reset the design.
        repeat (4) @(posedge ring_clk);
        test_mode = 1'b0;
      end
    join
    drain();
    ring_check(16'h0003);
    ring_check(16'h0021);
    ring_check(16'h002A);
    ring_idle();
    ring_read(16'h0000, value);
  endtask

  // A core reset started in each cycle of one ring access
  task automatic test_reset_sweep();
    longint start;
    int length;
    logic [31:0] value;
    configure_quick();

    // Length of an undisturbed access in core cycles
    start = cycle;
    ring_read(16'h0003, value);
    length = int'(cycle - start) + 4;
    $display("a ring read takes %0d core cycles", length - 4);
    for (int delay = 0; delay < length; delay++) begin
      int id;
      @(posedge ring_clk);
      id = ring_post(delay % 2 ? 4'h2 : 4'h1, 4'h0, delay % 2 ? 16'h002F : 16'h0003, descriptor(1, 1, 0, 0, 16'h7777));
      while (!ring_in_valid) @(posedge clk);
      repeat (delay) @(posedge clk);
      core_reset(CORE_RESET_CYCLES);
      ring_wait(id);
      ring_check(16'h0000);
      if (delay % 8 == 7) begin
        ring_check(16'h0004);
        ring_write(16'h0011, 32'(delay));
        ring_check(16'h0011);
      end
      ring_idle();
    end
    configure_quick();
    l2_in_order = 1'b0;
    l2_latency_max = 100;
    feed(200, RANDOM);
    drain();
  endtask

  // A reset asserted in the cycle of a transfer at each port
  task automatic reset_in_transfer(int port);
    longint start;
    bit seen;
    start = cycle;
    seen = 1'b0;
    while (!seen) begin
      if (port < 4) @(posedge clk);
      else @(posedge ring_clk);
      #0.05;
      case (port)
        0: seen = req_valid && req_ready;
        1: seen = res_valid && res_ready;
        2: seen = l2_req_valid && l2_req_ready;
        3: seen = l2_fill_valid && l2_fill_ready;
        4: seen = ring_in_valid && ring_in_ready;
        default: seen = ring_out_valid && ring_out_ready;
      endcase
      if (cycle - start > 20000) begin
        fail($sformatf("no transfer on port %0d to reset in", port));
        return;
      end
    end
    if (port < 4) begin
      #(period_ns * 0.4) rst_n = 1'b0;
      repeat (CORE_RESET_CYCLES) @(posedge clk);
      #(period_ns * 0.5) rst_n = 1'b1;
    end else begin
      #4.0 ring_rst_n = 1'b0;
      repeat (RING_RESET_CYCLES) @(posedge ring_clk);
      #4.1 ring_rst_n = 1'b1;
    end
  endtask

  // A reset whose second edge E2 meets a transfer at every port of its domain. The bench holds
  // its own side of each port until the reset is asserted and then lets the transfers go, so
  // E1 sees none. Ports that are still not ready after a while are reported and left out.
  task automatic reset_at_second_edge(bit ring);
    longint start;
    bit [5:0] ready;
    bit [5:0] wanted;
    wanted = ring ? 6'b110000 : 6'b001111;
    foreach (port_drive[port])
      if (wanted[port]) port_drive[port] = 0;
    start = cycle;
    do begin
      if (ring) @(posedge ring_clk);
      else @(posedge clk);
      #0.05;
      ready = {ring_out_valid, ring_in_ready && ring_queue.size() > 0,
               l2_fill_ready && l2_pool.size() > 0 && l2_pick() >= 0, l2_req_valid, res_valid,
               req_ready && request_queue.size() > 0};
    end while ((ready & wanted) != wanted && cycle - start < 3000);
    $display("ports ready for a transfer at E2: %b of %b", ready & wanted, wanted);
    if (!ring) begin
      #(period_ns * 0.4) rst_n = 1'b0;
      foreach (port_drive[port])
        if (wanted[port]) port_drive[port] = 1;
      repeat (2) @(posedge clk);
      foreach (port_drive[port]) port_drive[port] = -1;
      repeat (CORE_RESET_CYCLES - 2) @(posedge clk);
      #(period_ns * 0.5) rst_n = 1'b1;
    end else begin
      #4.0 ring_rst_n = 1'b0;
      foreach (port_drive[port])
        if (wanted[port]) port_drive[port] = 1;
      repeat (2) @(posedge ring_clk);
      foreach (port_drive[port]) port_drive[port] = -1;
      repeat (RING_RESET_CYCLES - 2) @(posedge ring_clk);
      #4.1 ring_rst_n = 1'b1;
    end
  endtask

  task automatic test_port_reset_edges();
    logic [31:0] value;
    longint first_tile;
    string names [6] = '{"request", "result", "L2 request", "L2 fill", "ring in", "ring out"};
    l2_latency_min = 20;
    l2_latency_max = 200;
    l2_spread = 30;
    l2_in_order = 1'b0;
    result_ready_pct = 70;
    configure_quick();
    for (int step = 0; step < 8; step++) begin
      int port;
      port = step < 6 ? step : step == 6 ? 0 : 4;
      fork
        feed(2000, RANDOM);
        begin
          if (port >= 4)
            for (int index = 0; index < 200; index++) begin
              ring_check(16'h0000);
              ring_write(16'h0004, 32'd8);
              @(posedge ring_clk);
            end
        end
      join_none
      wait_cycles(150 + $urandom_range(250, 0));
      if (step < 6) $display("reset in a transfer at the %s port, cycle %0d", names[port], cycle);
      else $display("reset with transfers at E2 at every %s port, cycle %0d", port < 4 ? "core" : "ring", cycle);
      fork
        if (step < 6) reset_in_transfer(port);
        else reset_at_second_edge(port >= 4);
        begin
          // A request and a ring access in the first cycle after the reset ends
          if (port < 4) @(posedge rst_n);
          else @(posedge ring_rst_n);
          request_queue.push_front(request(TEX_SMALL, 16'h0100, $urandom(), $urandom()));
          void'(ring_post(4'h1, 4'h0, 16'h0000, 32'd0));
        end
      join
      disable fork;
      ring_queue.delete();
      quiet();
      if (port < 4) begin
        check_reset_values();
        configure_quick();
      end
      first_tile = tiles_requested;
      feed(80, RANDOM);
      drain();

      // The caches are empty after a core reset, so L2 requests must resume once the old
      // beats are in.
      if (port < 4 && tiles_requested == first_tile) fail($sformatf("no L2 request after the reset at the %s port", names[port]));
      if (l2_stale != 0) fail($sformatf("%0d beats from before the reset at the %s port never taken", l2_stale, names[port]));
    end

    // A core reset in a ring transfer and a ring reset in core transfers
    fork
      feed(1500, RANDOM);
      for (int index = 0; index < 100; index++) begin
        ring_check(16'h0004);
        @(posedge ring_clk);
      end
    join_none
    wait_cycles(300);
    reset_in_transfer(4);
    wait_cycles(200);
    ring_idle();
    fork
      begin
        wait_cycles(100);
        void'(ring_post(4'h1, 4'h0, 16'h0000, 32'd0));
        @(posedge ring_clk);
        while (!(ring_in_valid && ring_in_ready)) @(posedge ring_clk);
        #2.0 rst_n = 1'b0;
        repeat (CORE_RESET_CYCLES + 1) @(posedge clk);
        #0.3 rst_n = 1'b1;
      end
    join
    disable fork;
    quiet();
    configure_quick();
    feed(80, RANDOM);
    drain();
    ring_read(16'h0000, value);
  endtask

  // Ring write against a core reset
  // The write is posted just after a ring edge, so the bench offers it at the next edge and the
  // node takes it at the one after. rst_n falls offset_ns after that transfer (before it when
  // negative) and stays low for exactly the minimum. The read back must then agree with the
  // response. 4'hA with the reset value means that the write landed before the reset cleared
  // the register. That needs the crossing request, raised at the earliest one ring edge after
  // the transfer, to reach the clk side before the third clk edge of the reset, so it is only
  // accepted from one ring period less three clk periods on.
  task automatic write_meets_core_reset(logic [15:0] address, logic [31:0] data, logic [31:0] reset_value,
                                        real offset_ns, output byte outcome);
    int write_id;
    int read_id;
    int reads;
    longint sent;
    longint received;
    longint start;
    real transfer_ns;
    logic [3:0] code;
    logic [31:0] value;
    string timing;
    timing = $sformatf("rst_n fell %0.1f ns after the node took the write of %h to %h", offset_ns, data, address);

    @(posedge ring_clk);
    #1.0;
    transfer_ns = $realtime + 19.0;
    sent = ring_packets_sent;
    received = ring_packets_received;
    write_id = ring_post(4'h2, 4'h0, address, data);
    fork
      begin
        #(19.0 + offset_ns) rst_n = 1'b0;
        #(CORE_RESET_CYCLES * period_ns) rst_n = 1'b1;
      end
      begin
        wait (ring_packets_sent == sent + 1);
        if ($realtime > transfer_ns + 0.01 || $realtime < transfer_ns - 0.01)
          fail($sformatf("write to %h taken at %0.3f ns, not at the planned %0.3f ns", address, $realtime, transfer_ns));
      end
    join

    // One response to the write
    start = cycle;
    while (!ring_codes.exists(write_id) && cycle - start < 2000) @(posedge clk);
    if (!ring_codes.exists(write_id)) begin
      fail($sformatf("%s: no response to the write", timing));
      finish_run();
    end
    code = ring_codes[write_id];

    // Read back once the core answers again
    reads = 0;
    do begin
      uncertain[address] = 1'b1;
      read_id = ring_post(4'h1, 4'h0, address, 32'd0);
      ring_wait(read_id);
      reads++;
    end while (ring_codes[read_id] == 4'hD && reads < 8);
    value = ring_data[read_id];
    repeat (2) @(posedge ring_clk);
    if (ring_packets_received != received + 1 + reads)
      fail($sformatf("%s: %0d packets left ring_out for the write and %0d reads", timing, ring_packets_received - received, reads));

    if (ring_codes[read_id] != 4'h9) begin
      outcome = "?";
      fail($sformatf("%s: read back still answered %h after %0d tries", timing, ring_codes[read_id], reads));
    end
    else if (code == 4'hA && value == data)
      outcome = "W";
    else if (code == 4'hA && value == reset_value && offset_ns >= 10.0 - 3.0 * period_ns)
      outcome = "C";
    else if (code == 4'hD && value == reset_value)
      outcome = "R";
    else if (code == 4'hD && value == data) begin
      outcome = "X";
      fail($sformatf("%s: the write was answered 4'hD and still took effect (reads %h after the reset). A request answered with 4'hD must have no effect",
                     timing, value));
    end
    else begin
      outcome = "?";
      fail($sformatf("%s: response %h and value %h after the reset. Expected 4'hA with %h or 4'hD with the reset value %h",
                     timing, code, value, data, reset_value));
    end

    // The bench takes the value read as the register's own
    register_written(address, value);
  endtask

  // Each offset goes to the next of the three registers, with data that changes every time,
  // so that a value left from an earlier write cannot pass for this one.
  task automatic test_ring_write_reset();
    string names [3] = '{"FLOOR", "SHARE[5]", "DESC[13]"};
    logic [15:0] addresses [3] = '{16'h0004, 16'h0015, 16'h002D};
    logic [31:0] reset_values [3] = '{32'd8, 32'd32, 32'd0};
    string letters = "WCRX?";
    string labels [5] = '{"taken", "taken_then_cleared", "refused", "refused_but_written", "other"};
    int counts [5] = '{default: 0};
    string line;
    line = "";

    for (int step = 0; step <= 80; step++) begin
      int target;
      logic [31:0] data;
      byte outcome;
      target = step % 3;
      if (target == 0) data = 32'h40 + 32'(step);
      else if (target == 1) data = 32'h100 + 32'(step);
      else data = descriptor(1, 3, 5, 6, 16'h7A00 + 16'(step));
      write_meets_core_reset(addresses[target], data, reset_values[target], -16.0 + 0.5 * real'(step), outcome);
      line = $sformatf("%s%c", line, outcome);
      for (int kind = 0; kind < 5; kind++)
        if (letters[kind] == outcome) counts[kind]++;
    end
    $display("rst_n from -16.0 to 24.0 ns after the write in 0.5 ns steps, to %s, %s and %s in turn: %s",
             names[0], names[1], names[2], line);
    $display("W: 4'hA and the written value, C: 4'hA and the reset value, R: 4'hD and the reset value, X: 4'hD and the written value");
    foreach (labels[kind]) $display("FIGURE ring_write_reset_%s %0d", labels[kind], counts[kind]);

    foreach (addresses[target]) ring_write(addresses[target], reset_values[target]);
    configure_quick();
    feed(40, RANDOM);
    drain();
  endtask

  // Tracker across a ring reset and a core reset that never overlap
  // Six misses on new tiles of TEX_FLAT row "row" leave 48 beats at L2, which holds them.
  // With "together" both resets are low at once and L2 drops the beats, so the tracker must
  // be clear. Otherwise the resets come "gap" clk cycles apart, the tracker must keep its
  // 48, and L2 delivers the old beats only after the new misses are in. The old beats carry
  // a pattern that no tile holds, so a slice that took one for a new tile returns a wrong
  // result.
  task automatic reset_pair_case(bit together, bit core_first, int gap, int row);
    logic [31:0] entries [16];
    logic [15:0] addresses [31];
    logic [31:0] values [31];
    logic [35:0] old_tiles [$];
    logic [35:0] new_tiles [$];
    logic [31:0] value;
    string name;
    string unit;
    int errors_before;
    int early_before;
    int reuses_before;
    longint wrong_before;
    longint tiles_before;
    longint beats_before;
    longint start;
    int polls;
    int delay;
    unit = "cycles";
    if (gap == 1) unit = "cycle";
    if (together) name = "both resets low together";
    else if (core_first) name = $sformatf("rst_n then ring_rst_n, %0d clk %s apart", gap, unit);
    else name = $sformatf("ring_rst_n then rst_n, %0d clk %s apart", gap, unit);
    errors_before = errors;
    early_before = l2_early_requests;
    reuses_before = l2_tag_reuses;
    wrong_before = results_wrong;
    default_table(entries);

    // Six misses, beats held
    ring_write(16'h002A, entries[10]);
    ring_idle();
    for (int index = 0; index < 6; index++) begin
      old_tiles.push_back({TEX_FLAT, 4'd0, 8'(row), 8'(index)});
      l2_held.push_back(old_tiles[index]);
      send(one_mip(TEX_FLAT, 12, 12, in_block(4 * index + 2), in_block(4 * row + 1)));
    end
    wait_requested(old_tiles);
    tracker_case = name;

    // The resets
    // Each reset falls between clk edges, so that the bench counts E1 where the block does.
    if (together) begin
      @(posedge clk);
      #(period_ns * real'($urandom_range(85, 15)) / 100.0);
      rst_n = 1'b0;
      ring_rst_n = 1'b0;
      #(RING_RESET_CYCLES * 10.0);
      ring_rst_n = 1'b1;
      rst_n = 1'b1;
    end
    else if (core_first) begin
      @(posedge clk);
      #(period_ns * real'($urandom_range(85, 15)) / 100.0) rst_n = 1'b0;
      #(CORE_RESET_CYCLES * period_ns) rst_n = 1'b1;
      #(gap * period_ns) ring_rst_n = 1'b0;
      #(RING_RESET_CYCLES * 10.0) ring_rst_n = 1'b1;
    end
    else begin
      @(posedge ring_clk);
      #(10.0 * real'($urandom_range(85, 15)) / 100.0) ring_rst_n = 1'b0;
      #(RING_RESET_CYCLES * 10.0) ring_rst_n = 1'b1;
      #(gap * period_ns) rst_n = 1'b0;
      #(CORE_RESET_CYCLES * period_ns) rst_n = 1'b1;
    end
    wait_cycles(SETTLE_CYCLES);
    l2_held.delete();
    foreach (l2_pool[index]) l2_pool[index].marked = 1'b1;
    if (!together && l2_pool.size() != 48)
      fail($sformatf("%s: L2 holds %0d old beats, not 48", name, l2_pool.size()));

    // Descriptor and weights that carry the texels through to the result
    ring_write(16'h002A, entries[10]);
    weight_registers(random_weights(), addresses, values);
    foreach (addresses[index])
      if (index == 0 || index == 2 || index == 16 || index == 18 || index == 30) ring_write(addresses[index], values[index]);
    ring_idle();

    // New misses. Slice 0 takes them in its slots 0 to 3, the tags of four old tiles.
    tiles_before = tiles_requested;
    for (int index = 0; index < 8; index++) begin
      new_tiles.push_back({TEX_FLAT, 4'd0, 8'(row + 2), 8'(index)});
      if (!together) l2_held.push_back(new_tiles[index]);
      send(one_mip(TEX_FLAT, 12, 12, in_block(4 * index + 2), in_block(4 * (row + 2) + 1)));
    end
    while (request_queue.size() > 0 || req_valid) @(posedge clk);

    // Old beats late, then the new tiles
    if (!together) begin
      wait_cycles(100);
      beats_before = beats_taken;
      delay = 0;
      foreach (l2_pool[index])
        if (l2_pool[index].marked) begin
          l2_pool[index].ready = cycle + delay;
          delay += 2;
        end
      wait_beats(beats_before + 48);
      wait_requested(new_tiles);
      foreach (new_tiles[index])
        for (int beat = 0; beat < 8; beat++) l2_release(new_tiles[index], beat, cycle);
      l2_held.delete();
    end
    start = cycle;
    while (tiles_requested < tiles_before + 8 && cycle - start < 1000) @(posedge clk);
    if (tiles_requested < tiles_before + 8)
      fail($sformatf("%s: %0d of 8 new misses reached L2 within 1000 cycles. The tracker must count down to zero and let them out",
                     name, tiles_requested - tiles_before));
    else drain();

    // A drained tracker lets INVALIDATE finish
    if (tiles_requested >= tiles_before + 8) begin
      ring_write(16'h0005, 32'd1);
      ring_idle();
      polls = 0;
      do begin
        ring_read(16'h0001, value);
        polls++;
      end while (value[1] === 1'b1 && polls < 8);
      if (value[1] !== 1'b0)
        fail($sformatf("%s: INVALIDATE_BUSY still set after %0d STATUS reads, so the L2 tracker count is not back at zero", name, polls));
      invalidate_open = 1'b0;
    end

    // A core reset alone, then a miss
    core_reset(CORE_RESET_CYCLES);
    wait_cycles(SETTLE_CYCLES);
    ring_write(16'h002A, entries[10]);
    ring_idle();
    tiles_before = tiles_requested;
    send(one_mip(TEX_FLAT, 12, 12, in_block(2), in_block(4 * (row + 4) + 1)));
    start = cycle;
    while (tiles_requested == tiles_before && cycle - start < 1000) @(posedge clk);
    if (tiles_requested == tiles_before)
      fail($sformatf("%s: no L2 request for a miss after a later core reset alone, so the tracker count is not exact", name));
    else drain();

    tracker_case = "";
    if (results_wrong != wrong_before)
      fail($sformatf("%s: %0d wrong results after the resets", name, results_wrong - wrong_before));
    $display("reset pair, %s: %0d L2 requests before the tracker drained, %0d on tags still owed, %0d wrong results, %0d failed checks",
             name, l2_early_requests - early_before, l2_tag_reuses - reuses_before, results_wrong - wrong_before, errors - errors_before);

    // A failed case can leave the tracker wrong, so the next one starts from both resets
    // with L2 idle.
    if (errors != errors_before) begin
      request_queue.delete();
      l2_held.delete();
      both_reset(RING_RESET_CYCLES, 0);
      wait_cycles(SETTLE_CYCLES);
    end
  endtask

  task automatic test_reset_pair();
    int gaps [5] = '{0, 1, 2, 3, 6};
    int row;
    row = 128;
    for (int order = 0; order < 2; order++)
      foreach (gaps[index]) begin
        reset_pair_case(1'b0, order == 1, gaps[index], row);
        row += 8;
      end
    reset_pair_case(1'b1, 1'b0, 0, row);
    if (l2_stale != 0) fail($sformatf("%0d beats from before the resets were never taken", l2_stale));
  endtask

  // Programmed L2 shares with every slice backlogged
  task automatic test_shares();
    longint counts [8];
    longint first;
    longint total;
    real share;
    configure_quick();
    for (int slice = 0; slice < 8; slice++) ring_write(16'h0010 + 16'(slice), 32'd0);
    ring_idle();
    l2_latency_min = 30;
    l2_latency_max = 50;
    l2_spread = 8;
    l2_in_order = 1'b0;
    result_ready_pct = 100;
    fork
      feed(SHARE_PIXELS, CORNERS);
    join_none

    // With every share at 0 the saved tokens go first and then every grant is spare, so all
    // slices advance alike and their buckets are empty when the shares are written. Slice 0
    // comes last, and the window opens at its write response.
    while (tiles_requested < 72) @(posedge clk);
    for (int slice = 1; slice < 8; slice++) ring_write(16'h0010 + 16'(slice), 32'd18);
    ring_write(16'h0010, 32'd128);
    ring_idle();
    for (int slice = 0; slice < 8; slice++) counts[slice] = slice_requests[slice];
    first = tiles_requested;
    while (tiles_requested < first + SHARE_WINDOW) @(posedge clk);
    total = tiles_requested - first;
    for (int slice = 0; slice < 8; slice++) begin
      real expected_share;
      counts[slice] = slice_requests[slice] - counts[slice];
      share = real'(counts[slice]) / real'(total);
      expected_share = (slice == 0 ? 128.0 : 18.0) / 256.0 + (1.0 - 254.0 / 256.0) / 8.0;
      $display("slice %0d: %0d of %0d L2 requests, share %0.4f, expected %0.4f", slice, counts[slice], total, share, expected_share);
      if (share < expected_share - 0.01 || share > expected_share + 0.01)
        fail($sformatf("slice %0d took %0.4f of the L2 requests, expected %0.4f within 0.01", slice, share, expected_share));
    end
    $display("FIGURE l2_share_slice0 %0.4f", real'(counts[0]) / real'(total));

    // End the backlog with a reset instead of fetching it all
    disable fork;
    request_queue.delete();
    core_reset(CORE_RESET_CYCLES);
    quiet();

    // A slice with share 0 still gets the spare request slots
    configure_quick();
    ring_write(16'h0013, 32'd0);
    for (int slice = 0; slice < 8; slice++)
      if (slice != 3) ring_write(16'h0010 + 16'(slice), 32'd36);
    ring_idle();
    for (int slice = 0; slice < 8; slice++) counts[slice] = slice_requests[slice];
    feed(48, CORNERS);
    drain();
    if (slice_requests[3] == counts[3]) fail("slice 3 with share 0 made no L2 request");
  endtask

  // Adaptive shares: idle epochs, an idle slice that starts missing
  task automatic test_adaptive();
    logic [31:0] earlier [8];
    logic [31:0] later [8];
    int floor_share;
    int idle_slice;
    int total;
    longint counts [8];
    configure_quick();
    floor_share = 12;
    ring_write(16'h0003, 32'd512);
    ring_write(16'h0004, 32'(floor_share));
    for (int slice = 0; slice < 8; slice++) ring_write(16'h0010 + 16'(slice), 32'(20 + 4 * slice));
    ring_write(16'h0002, 32'd1);
    ring_idle();
    l2_latency_min = 20;
    l2_latency_max = 60;
    l2_spread = 10;
    l2_in_order = 1'b0;

    // Epochs with no request keep the programmed shares
    wait_cycles(2 * 512);
    for (int slice = 0; slice < 8; slice++) ring_read(16'h0018 + 16'(slice), earlier[slice]);
    for (int slice = 0; slice < 8; slice++)
      if (earlier[slice] != 32'(20 + 4 * slice))
        fail($sformatf("after idle epochs SHARE_NOW[%0d] is %0d, not the programmed %0d", slice, earlier[slice], 20 + 4 * slice));

    // Slow quads, so that quad n goes to slice (n + first) mod 8, and one position always hits
    for (int slice = 0; slice < 8; slice++) counts[slice] = slice_requests[slice];
    for (int quad = 0; quad < 40; quad++) begin
      for (int pixel = 0; pixel < 4; pixel++) begin
        if (quad % 8 == 5) send(request(TEX_SMALL, 16'h0000, 32'h4000_0000, 32'h4000_0000));
        else send(corner_request(quad, 1));
      end
      wait_cycles(64);
    end
    drain();
    idle_slice = -1;
    for (int slice = 0; slice < 8; slice++)
      if (slice_requests[slice] - counts[slice] <= 2) idle_slice = slice;
    if (idle_slice < 0) fail("no slice stayed idle");
    total = 0;
    for (int slice = 0; slice < 8; slice++) begin
      ring_read(16'h0018 + 16'(slice), later[slice]);
      total += int'(later[slice]);
      if (later[slice] < 32'(floor_share)) fail($sformatf("SHARE_NOW[%0d] is %0d, below the floor %0d", slice, later[slice], floor_share));
    end
    $display("adaptive shares %0d %0d %0d %0d %0d %0d %0d %0d, idle slice %0d", later[0], later[1], later[2], later[3],
             later[4], later[5], later[6], later[7], idle_slice);
    if (idle_slice >= 0 && later[idle_slice] != 32'(floor_share))
      fail($sformatf("idle slice %0d has SHARE_NOW %0d, not the floor %0d", idle_slice, later[idle_slice], floor_share));

    // The idle slice starts missing and must be served, then idle epochs keep the shares
    for (int quad = 0; quad < 16; quad++) begin
      for (int pixel = 0; pixel < 4; pixel++) send(corner_request(quad + 64, 1));
      wait_cycles(48);
    end
    drain();
    wait_cycles(2 * 512);
    for (int slice = 0; slice < 8; slice++) ring_read(16'h0018 + 16'(slice), earlier[slice]);
    wait_cycles(2 * 512);
    total = 0;
    for (int slice = 0; slice < 8; slice++) begin
      ring_read(16'h0018 + 16'(slice), later[slice]);
      total += int'(later[slice]);
      if (later[slice] != earlier[slice])
        fail($sformatf("SHARE_NOW[%0d] changed from %0d to %0d over epochs with no request", slice, earlier[slice], later[slice]));
    end
    if (total < 249 || total > 256) fail($sformatf("adaptive shares add up to %0d", total));

    // A floor of 32 or more leaves nothing to divide, so every share becomes the floor. Epochs
    // of 700 cycles are each evaluated, and the traffic spans at least one.
    floor_share = $urandom_range(255, 32);
    ring_write(16'h0003, 32'd700);
    ring_write(16'h0004, 32'(floor_share));
    ring_idle();
    for (int quad = 0; quad < 16; quad++) begin
      for (int pixel = 0; pixel < 4; pixel++) send(corner_request(quad + 96, 1));
      wait_cycles(48);
    end
    drain();
    wait_cycles(1400);
    for (int slice = 0; slice < 8; slice++) begin
      ring_read(16'h0018 + 16'(slice), later[slice]);
      if (later[slice] != 32'(floor_share))
        fail($sformatf("SHARE_NOW[%0d] is %0d with FLOOR %0d, not the floor", slice, later[slice], floor_share));
    end
    ring_write(16'h0002, 32'd0);
    ring_idle();
  endtask

  // Every latent line and tile slot of every slice in use at once. First each slice gets 16
  // positions of one odd and one even block, each read by two pixels, so that each of its 32
  // lines and 32 slots is allocated, hit and released, and then pixels of five blocks. Last,
  // each slice gets 8 pixels of four blocks on 32 new tiles while L2 holds every beat. A line
  // or slot whose count did not return to zero can't be taken again, so that slice raises
  // fewer than 32 requests. Rounds of one quad per slice are spaced so that every slice has
  // credit at its turn.
  task automatic every_line_in_use(int row);
    longint counted [8];
    longint first;
    longint start;
    int raised;
    for (int half = 0; half < 2; half++) begin
      for (int round = 0; round < 4; round++) begin
        for (int quad = 0; quad < 8; quad++) begin
          int column;
          column = 16 * round + 2 * quad;
          repeat (2) send(level_one(column, row + half, 1'b0));
          repeat (2) send(level_one(column + 1, row + half, 1'b0));
        end
        while (request_queue.size() > 0 || req_valid) @(posedge clk);
        wait_cycles(40);
      end
      drain();
    end

    // Pixels of five blocks (A), each followed in its slice by one that hits the blocks of the
    // A before it (B). B keeps the mip-2 line of the latest A in its unused fifth entry, and
    // its release must not lower that line. The A of a slice take all 16 even lines in turn.
    for (int round = 0; round < 8; round++) begin
      for (int quad = 0; quad < 8; quad++)
        for (int element = 4 * round; element < 4 * round + 4; element++) begin
          bit five;
          int index;
          five = element % 2 == 1 || element == 0;
          index = 17 * quad + (element + 1) / 2 - (five ? 0 : 1);
          send(level_one_block(4 * (index % 64) + 1, 4 * (row + 4 + index / 64) + 1, five));
        end
      drain();
    end

    // Held tiles, mip 2 and mip 1 of each pixel
    for (int index = 0; index < 64; index++) begin
      int column;
      int tile_row;
      column = 2 * (index % 32);
      tile_row = row + 2 + index / 32;
      l2_held.push_back({TEX_BIG, 4'd2, 8'(tile_row), 8'(column)});
      l2_held.push_back({TEX_BIG, 4'd2, 8'(tile_row), 8'(column + 1)});
      l2_held.push_back({TEX_BIG, 4'd1, 8'(2 * tile_row), 8'(2 * column + 1)});
      l2_held.push_back({TEX_BIG, 4'd1, 8'(2 * tile_row), 8'(2 * column + 2)});
    end
    for (int slice = 0; slice < 8; slice++) counted[slice] = slice_requests[slice];
    first = tiles_requested;
    for (int round = 0; round < 2; round++) begin
      for (int index = 32 * round; index < 32 * round + 32; index++)
        send(level_one(2 * (index % 32), row + 2 + round, 1'b1));
      while (request_queue.size() > 0 || req_valid) @(posedge clk);
      wait_cycles(40);
    end

    // The pacer grants one tile every 8 cycles.
    start = cycle;
    while (tiles_requested < first + 256 && cycle - start < 4000) @(posedge clk);
    for (int slice = 0; slice < 8; slice++) begin
      raised = int'(slice_requests[slice] - counted[slice]);
      if (raised != 32)
        fail($sformatf("slice %0d raised %0d L2 requests for 8 pixels on 32 new tiles, not 32, so a latent line or tile slot stayed taken",
                       slice, raised));
    end
    $display("%0d L2 requests with every latent line and tile slot in use", tiles_requested - first);

    l2_held.delete();
    foreach (l2_pool[index])
      if (l2_pool[index].ready == NEVER) l2_pool[index].ready = cycle + $urandom_range(300, 0);
    drain();
  endtask

  // Cases from the design review that the ports can provoke
  task automatic test_review_cases();
    logic [35:0] tile;
    configure_quick();
    l2_latency_min = 30;
    l2_latency_max = 60;
    l2_spread = 8;
    l2_in_order = 1'b0;
    every_line_in_use(40);

    // R1: pixel p0 spans blocks A and B, p1 spans B and C, so the tag stage looks up the missing
    // block B in two consecutive cycles. A quad of one block repeats it four times.
    for (int round = 0; round < 16; round++) begin
      int column;
      column = 3 * round;
      send(one_mip(TEX_FLAT, 12, 12, across_blocks(column), in_block(2 * round + 100)));
      send(one_mip(TEX_FLAT, 12, 12, across_blocks(column + 1), in_block(2 * round + 100)));
      send(one_mip(TEX_FLAT, 12, 12, in_block(column + 5), in_block(2 * round + 101)));
      send(one_mip(TEX_FLAT, 12, 12, in_block(column + 5), in_block(2 * round + 101)));
    end
    drain();

    // R1: a hit on the only free even line, then a miss in the next lookup. Every slice gets
    // the same quads. Pixel a reads block X alone, and its tile is held at L2 until 15 more even
    // blocks have lines: four slow ones of s, which waits at the head of the pixel queue behind
    // a, and eleven fast ones of the pixels queued behind s. Once a has issued, the line of X is
    // the only free even line. Pixel p then looks up X (a hit) and Y (a miss), and the miss may
    // not take the line of X.
    l2_slow_texture = TEX_SLOW;
    l2_slow_latency = 1500;
    for (int round = 0; round < 2; round++) begin
      longint column;
      longint row;
      column = 64 * round + 8;
      row = 300 + 16 * round;
      tile = {TEX_FLAT, 4'd0, 8'(row >> 2), 8'(column >> 2)};
      l2_held.push_back(tile);
      repeat (8) begin
        send(one_mip(TEX_FLAT, 12, 12, in_block(column), in_block(row)));
        send(one_mip(TEX_SLOW, 6, 6, across_blocks(4 * round + 4), across_blocks(4)));
        send(one_mip(TEX_FLAT, 12, 12, across_blocks(column + 12), across_blocks(row + 4)));
        send(one_mip(TEX_FLAT, 12, 12, across_blocks(column + 16), across_blocks(row + 4)));
      end
      repeat (8) begin
        send(one_mip(TEX_FLAT, 12, 12, across_blocks(column + 17), across_blocks(row + 4)));
        repeat (3) send(one_mip(TEX_FLAT, 12, 12, in_block(column + 32), in_block(row + 4)));
      end
      while (request_queue.size() > 0 || req_valid) @(posedge clk);
      wait_cycles(200);
      for (int beat = 0; beat < 8; beat++) l2_release(tile, beat, cycle);
      void'(l2_held.pop_front());
      wait_cycles(300);
      repeat (32) send(one_mip(TEX_FLAT, 12, 12, across_blocks(column), in_block(row)));
      drain();
    end
    l2_slow_texture = 16'hFFFF;

    // R3: a line miss on a tile that is still filling, with the beat that holds the block
    // arriving a swept number of cycles after the request, so that in some round it lands in
    // the cycle of the tile lookup and in another in the cycle before.
    for (int round = 0; round < 36; round++) begin
      longint x;
      longint y;
      x = 16 * (round % 16);
      y = 16 * (round / 16 + 40);
      tile = {TEX_FLAT, 4'd0, 8'(y >> 4), 8'(x >> 4)};
      l2_held.push_back(tile);
      for (int pixel = 0; pixel < 4; pixel++) send(one_mip(TEX_FLAT, 12, 12, (x + 1) * 256 + 128, (y + 1) * 256 + 128));
      for (int quad = 1; quad < 8; quad++)
        for (int pixel = 0; pixel < 4; pixel++) send(request(TEX_DOT, 16'h0000, 32'd0, 32'd0));
      while (!l2_requested(tile)) @(posedge clk);
      l2_release(tile, 0, cycle);
      l2_release(tile, 1, cycle);
      wait_cycles(30);
      for (int pixel = 0; pixel < 4; pixel++) send(one_mip(TEX_FLAT, 12, 12, in_block(x / 4 + 1), in_block(y / 4 + 1)));
      l2_release(tile, 2, cycle + round);
      for (int beat = 3; beat < 8; beat++) l2_release(tile, beat, cycle + round + 4 * beat);
      void'(l2_held.pop_front());
      drain();
    end

    // R3: tile slots evicted while reads wait behind fill writes. L2 returns the beats of one
    // slice at a time back to back, so that slice writes its block store every cycle and its
    // queued reads wait, while later misses look for victims among slots that are all valid.
    l2_latency_min = 20;
    l2_latency_max = 300;
    l2_spread = 100;
    l2_request_ready_pct = 80;
    result_ready_pct = 90;
    l2_by_slice = 1'b1;
    fork
      l2_serve_by_slice();
    join_none
    for (int index = 0; index < 240; index++) begin
      while (request_queue.size() >= 8) @(posedge clk);
      if ($urandom_range(99, 0) < 40) send(corner_request($urandom_range(index, 0), 2));
      else send(corner_request(index, 2));
    end
    drain();
    l2_by_slice = 1'b0;
    $display("%0d bursts of fill beats, one slice at a time, the longest %0d beats", l2_bursts, l2_burst_longest);
  endtask

  // Beats wait until no burst is running, then every beat owed to the slice with the most
  // goes at once.
  int l2_bursts = 0;
  int l2_burst_longest = 0;

  task automatic l2_serve_by_slice();
    while (l2_by_slice) begin
      int counts [8];
      int busiest;
      bit running;
      @(posedge clk);
      running = 1'b0;
      foreach (l2_pool[index])
        if (l2_pool[index].ready != NEVER) running = 1'b1;
      if (running || l2_pool.size() == 0) continue;
      wait_cycles(16);
      counts = '{default: 0};
      foreach (l2_pool[index]) counts[l2_pool[index].tag[7:5]]++;
      busiest = 0;
      for (int slice = 1; slice < 8; slice++)
        if (counts[slice] > counts[busiest]) busiest = slice;
      foreach (l2_pool[index])
        if (l2_pool[index].tag[7:5] == busiest[2:0]) l2_pool[index].ready = cycle;
      l2_bursts++;
      if (counts[busiest] > l2_burst_longest) l2_burst_longest = counts[busiest];
    end
    foreach (l2_pool[index])
      if (l2_pool[index].ready == NEVER) l2_pool[index].ready = cycle;
  endtask

  // Run

  task automatic finish_run();
    string names [6] = '{"req", "res", "l2_req", "l2_fill", "ring_in", "ring_out"};
    for (int edge_index = 1; edge_index <= 2; edge_index++) begin
      string text;
      text = "";
      for (int port = 0; port < 4; port++) text = {text, $sformatf(" %s %0d", names[port], reset_transfers[edge_index][port])};
      for (int port = 0; port < 2; port++) text = {text, $sformatf(" %s %0d", names[port + 4], ring_transfers[edge_index][port])};
      $display("transfers at reset edge E%0d:%s", edge_index, text);
    end
    $display("%s: %0d requests, %0d results checked, %0d unknown IDs, %0d L2 tiles, %0d ring responses (%0d errors), %0d cycles, %0d failed checks",
             test_name, requests_accepted, results_checked, unknown_requests, tiles_requested, ring_responses,
             ring_errors_seen, cycle, errors);
    if (errors == 0 && results_checked == 0) fail("no result was checked");
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  // Watchdog
  always @(posedge clk) begin
    if (cycle > max_cycles) begin
      fail($sformatf("watchdog: still running after %0d cycles", max_cycles));
      finish_run();
    end
    if (!rst_n || (expected.size() == 0 && request_queue.size() == 0)) last_progress = cycle;
    if (cycle - last_progress > stall_limit) begin
      fail($sformatf("no progress for %0d cycles: %0d requests queued, %0d results outstanding, %0d L2 beats outstanding",
                     stall_limit, request_queue.size(), expected.size(), l2_outstanding));
      finish_run();
    end
  end

  initial begin
    // Power-up reset. Both resets fall at time 0 rather than start low, because the reset
    // synchronizers clear on the falling edge and a variable that starts low gives none.
    rst_n = 1'b0;
    ring_rst_n = 1'b0;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_cycles=%d", max_cycles));
    trace_pixels = $test$plusargs("trace_pixels");
    void'($urandom(seed));
    scan_state = scan_state ^ {32'(seed), 32'd0};
    reset_configuration();
    for (int tag = 0; tag < 256; tag++) begin
      l2_left[tag] = 8'd0;
      l2_epoch[tag] = 0;
      l2_address[tag] = '0;
    end
    for (int slice = 0; slice < 8; slice++) slice_requests[slice] = 0;
    for (int entry = 0; entry < 16; entry++) begin
      anchor_x[entry] = longint'($urandom());
      anchor_y[entry] = longint'($urandom());
    end
    begin
      logic [31:0] entries [16];
      default_table(entries);
      foreach (entries[entry])
        if (entries[entry][28]) known_textures.push_back(entries[entry]);
    end

    // End of the power-up reset
    repeat (RING_RESET_CYCLES + 2) @(posedge ring_clk);
    #1.3 ring_rst_n = 1'b1;
    rst_n = 1'b1;
    wait_cycles(SETTLE_CYCLES);
    last_progress = cycle;

    case (test_name)
      "workload": test_workload();
      "random_l2": test_random_l2();
      "edges": test_edges();
      "resets_core": test_resets_core();
      "resets_ring": test_resets_ring();
      "resets_both": test_resets_both();
      "reset_sweep": test_reset_sweep();
      "port_reset_edges": test_port_reset_edges();
      "ring_write_reset": test_ring_write_reset();
      "reset_pair": test_reset_pair();
      "reset_crossings": begin
        test_ring_write_reset();
        test_reset_pair();
      end
      "shares": test_shares();
      "adaptive": test_adaptive();
      "review_cases": test_review_cases();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    drain();
    ring_idle();
    finish_run();
  end

endmodule
