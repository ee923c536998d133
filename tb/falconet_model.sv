// Behavioural model of falconet-tex for the testbench, equal to model/falconet_ref.py
package falconet_model;

  typedef struct packed {
    logic [511:0] w1;      // W1[j][i] at [64j+8i +: 8]
    logic [255:0] w2;      // W2[k][i] at [64k+8i +: 8]
    logic [127:0] b1;      // b1[j] at [16j +: 16]
    logic [63:0]  b2;
    logic [3:0]   shift_f;
    logic [3:0]   shift_1;
    logic [3:0]   shift_2;
  } weights_t;

  typedef struct packed {
    logic        present;
    logic [3:0]  mip;
    logic [11:0] x;
    logic [11:0] y;
    logic [7:0]  weight;
  } tap_t;

  // Descriptor register fields
  function automatic logic desc_valid(logic [31:0] desc);
    return desc[28];
  endfunction

  function automatic int desc_mips(logic [31:0] desc);
    return int'(desc[27:24]);
  endfunction

  function automatic int desc_log2_h(logic [31:0] desc);
    return int'(desc[23:20]);
  endfunction

  function automatic int desc_log2_w(logic [31:0] desc);
    return int'(desc[19:16]);
  endfunction

  function automatic weights_t reset_weights();
    weights_t weights;
    weights = '0;
    weights.shift_f = 4'd8;
    return weights;
  endfunction

  // L2 tile content
  function automatic logic [63:0] mix64(logic [63:0] value);
    logic [63:0] z;
    z = value + 64'h9E3779B97F4A7C15;
    z = (z ^ (z >> 30)) * 64'hBF58476D1CE4E5B9;
    z = (z ^ (z >> 27)) * 64'h94D049BB133111EB;
    return z ^ (z >> 31);
  endfunction

  // The generation stands for new texture data written behind the same ID.
  function automatic logic [255:0] tile_beat(logic [35:0] address, logic [2:0] beat, int generation = 0);
    logic [255:0] data;
    for (int word = 0; word < 4; word++) begin
      logic [1:0] index;
      index = word[1:0];
      data[64 * word +: 64] = mix64({generation[22:0], address, beat, index});
    end
    return data;
  endfunction

  function automatic logic [35:0] tile_address(logic [15:0] tex_id, int mip, int x, int y);
    logic [31:0] column;
    logic [31:0] row;
    column = x;
    row = y;
    return {tex_id, mip[3:0], row[11:4], column[11:4]};
  endfunction

  // Block decompression of one texel
  function automatic logic [63:0] decode_texel(logic [127:0] block, int texel);
    logic [63:0] word;
    int weight;
    weight = int'(block[64 + 4 * texel +: 4]);
    for (int channel = 0; channel < 8; channel++) begin
      int e0;
      int e1;
      int value;
      e0 = int'(block[4 * channel +: 4]) * 17;
      e1 = int'(block[32 + 4 * channel +: 4]) * 17;
      value = ((e0 <<< 4) + (e1 - e0) * weight + 8) >>> 4;
      value = value - 128;
      word[8 * channel +: 8] = value[7:0];
    end
    return word;
  endfunction

  function automatic logic [63:0] texel_word(logic [15:0] tex_id, int mip, int x, int y, int generation);
    logic [255:0] beat;
    int index;
    index = (((y >> 2) & 3) << 2) | ((x >> 2) & 3);
    beat = tile_beat(tile_address(tex_id, mip, x, y), index[3:1], generation);
    return decode_texel(index[0] ? beat[255:128] : beat[127:0], ((y & 3) << 2) | (x & 3));
  endfunction

  // Footprint
  function automatic void axis(logic [31:0] coordinate, int size_log2, output int first, output int second, output int fraction);
    longint scaled;
    longint shifted;
    longint mask;
    scaled = longint'({32'd0, coordinate} >> (24 - size_log2));
    shifted = scaled - 128;
    mask = (longint'(1) <<< size_log2) - 1;
    first = int'((shifted >>> 8) & mask);
    second = int'((longint'(first) + 1) & mask);
    fraction = int'(shifted & 255);
  endfunction

  function automatic void footprint(logic [15:0] tex_id, int mips, int log2_h, int log2_w, logic [15:0] lod,
                                    logic [31:0] v, logic [31:0] u, output tap_t taps [8]);
    int count;
    int level;
    int m0;
    int frac;
    count = mips < 1 ? 1 : mips;
    level = int'(lod[15:8]);
    if (count == 1) begin
      m0 = 0;
      frac = 0;
    end else if (level >= count - 1) begin
      m0 = count - 2;
      frac = 256;
    end else begin
      m0 = level;
      frac = int'(lod[7:0]);
    end
    for (int tap = 0; tap < 8; tap++) begin
      int side;
      int dy;
      int dx;
      int mip;
      int x0, x1, fx;
      int y0, y1, fy;
      int ax, ay, az;
      int product;
      side = tap >> 2;
      dy = (tap >> 1) & 1;
      dx = tap & 1;
      mip = m0 + side;
      taps[tap] = '0;
      taps[tap].mip = mip[3:0];
      if (side == 1 && count == 1) continue;
      axis(u, log2_w > mip ? log2_w - mip : 0, x0, x1, fx);
      axis(v, log2_h > mip ? log2_h - mip : 0, y0, y1, fy);
      ax = dx ? fx : 256 - fx;
      ay = dy ? fy : 256 - fy;
      az = side ? frac : 256 - frac;
      product = (ax * ay * az) >>> 16;
      taps[tap].present = 1'b1;
      taps[tap].x = dx ? x1[11:0] : x0[11:0];
      taps[tap].y = dy ? y1[11:0] : y0[11:0];
      taps[tap].weight = product > 255 ? 8'd255 : product[7:0];
    end
  endfunction

  // Arithmetic
  function automatic int sat8(int value);
    return value > 127 ? 127 : value < -128 ? -128 : value;
  endfunction

  function automatic logic [15:0] fp16(int value);
    logic [15:0] bits;
    int magnitude;
    int power;
    int mantissa;
    if (value == 0) return 16'h0000;
    magnitude = value < 0 ? -value : value;
    power = 0;
    while ((2 << power) <= magnitude) power++;
    mantissa = (magnitude << (10 - power)) & 'h3FF;
    bits = {value < 0, 5'(power + 8), mantissa[9:0]};
    return bits;
  endfunction

  function automatic int w1_of(weights_t weights, int j, int i);
    return int'($signed(weights.w1[64 * j + 8 * i +: 8]));
  endfunction

  function automatic int w2_of(weights_t weights, int k, int i);
    return int'($signed(weights.w2[64 * k + 8 * i +: 8]));
  endfunction

  // Filter and perceptron on the eight tap texels
  function automatic logic [63:0] shade(tap_t taps [8], logic [63:0] texels [8], weights_t weights);
    int filtered [8];
    int hidden [8];
    logic [63:0] result;

    // Trilinear filter
    for (int channel = 0; channel < 8; channel++) begin
      int total;
      total = 0;
      for (int tap = 0; tap < 8; tap++)
        if (taps[tap].present)
          total += int'(taps[tap].weight) * int'($signed(texels[tap][8 * channel +: 8]));
      filtered[channel] = sat8(total >>> weights.shift_f);
    end

    // Layer 1
    for (int j = 0; j < 8; j++) begin
      int total;
      total = int'($signed(weights.b1[16 * j +: 16]));
      for (int i = 0; i < 8; i++)
        total += w1_of(weights, j, i) * filtered[i];
      total = sat8(total >>> weights.shift_1);
      hidden[j] = total < 0 ? 0 : total;
    end

    // Layer 2 and FP16
    for (int k = 0; k < 4; k++) begin
      int total;
      total = int'($signed(weights.b2[16 * k +: 16]));
      for (int i = 0; i < 8; i++)
        total += w2_of(weights, k, i) * hidden[i];
      result[16 * k +: 16] = fp16(sat8(total >>> weights.shift_2));
    end
    return result;
  endfunction

  // Result of one sample of a known texture
  function automatic logic [63:0] pixel(logic [15:0] tex_id, int mips, int log2_h, int log2_w, logic [15:0] lod,
                                        logic [31:0] v, logic [31:0] u, weights_t weights, int generation);
    tap_t taps [8];
    logic [63:0] texels [8];
    footprint(tex_id, mips, log2_h, log2_w, lod, v, u, taps);
    for (int tap = 0; tap < 8; tap++)
      texels[tap] = taps[tap].present ? texel_word(tex_id, int'(taps[tap].mip), int'(taps[tap].x), int'(taps[tap].y), generation) : 64'd0;
    return shade(taps, texels, weights);
  endfunction

  // Whole function: lowest valid entry with the ID, else zero
  function automatic logic [63:0] sample(logic [95:0] request, logic [31:0] entries [16], weights_t weights, int generation = 0);
    logic [15:0] tex_id;
    tex_id = request[95:80];
    for (int entry = 0; entry < 16; entry++)
      if (desc_valid(entries[entry]) && entries[entry][15:0] == tex_id)
        return pixel(tex_id, desc_mips(entries[entry]), desc_log2_h(entries[entry]), desc_log2_w(entries[entry]),
                     request[79:64], request[63:32], request[31:0], weights, generation);
    return 64'd0;
  endfunction

  function automatic bit known(logic [95:0] request, logic [31:0] entries [16]);
    for (int entry = 0; entry < 16; entry++)
      if (desc_valid(entries[entry]) && entries[entry][15:0] == request[95:80])
        return 1'b1;
    return 1'b0;
  endfunction

  // Weight registers
  function automatic void weight_registers(weights_t weights, output logic [15:0] address [31], output logic [31:0] data [31]);
    int n;
    n = 0;
    for (int j = 0; j < 8; j++)
      for (int half = 0; half < 2; half++) begin
        address[n] = 16'h0100 + 16'(2 * j + half);
        data[n] = weights.w1[64 * j + 32 * half +: 32];
        n++;
      end
    for (int k = 0; k < 4; k++)
      for (int half = 0; half < 2; half++) begin
        address[n] = 16'h0110 + 16'(2 * k + half);
        data[n] = weights.w2[64 * k + 32 * half +: 32];
        n++;
      end
    for (int pair = 0; pair < 4; pair++) begin
      address[n] = 16'h0118 + 16'(pair);
      data[n] = weights.b1[32 * pair +: 32];
      n++;
    end
    for (int pair = 0; pair < 2; pair++) begin
      address[n] = 16'h011C + 16'(pair);
      data[n] = weights.b2[32 * pair +: 32];
      n++;
    end
    address[n] = 16'h011E;
    data[n] = {20'd0, weights.shift_2, weights.shift_1, weights.shift_f};
  endfunction

  function automatic weights_t write_weight(weights_t weights, logic [15:0] address, logic [31:0] data);
    int offset;
    offset = int'(address) - 'h100;
    if (offset >= 'h00 && offset < 'h10) weights.w1[32 * offset +: 32] = data;
    else if (offset >= 'h10 && offset < 'h18) weights.w2[32 * (offset - 'h10) +: 32] = data;
    else if (offset >= 'h18 && offset < 'h1C) weights.b1[32 * (offset - 'h18) +: 32] = data;
    else if (offset >= 'h1C && offset < 'h1E) weights.b2[32 * (offset - 'h1C) +: 32] = data;
    else if (offset == 'h1E) {weights.shift_2, weights.shift_1, weights.shift_f} = data[11:0];
    return weights;
  endfunction

  // Printed form of the weights, as read by falconet_ref.Weights.unpacked
  function automatic string weights_text(weights_t weights);
    string text;
    text = "";
    for (int j = 0; j < 8; j++)
      for (int i = 0; i < 8; i++)
        text = {text, $sformatf("%02x", weights.w1[64 * j + 8 * i +: 8])};
    for (int k = 0; k < 4; k++)
      for (int i = 0; i < 8; i++)
        text = {text, $sformatf("%02x", weights.w2[64 * k + 8 * i +: 8])};
    for (int j = 0; j < 8; j++)
      text = {text, $sformatf("%04x", weights.b1[16 * j +: 16])};
    for (int k = 0; k < 4; k++)
      text = {text, $sformatf("%04x", weights.b2[16 * k +: 16])};
    return {text, $sformatf("%x%x%x", weights.shift_f, weights.shift_1, weights.shift_2)};
  endfunction

  // Adaptive shares after an epoch; returns 0 for an epoch with no requests
  function automatic bit adaptive_shares(int counts [8], int floor_share, output int shares [8]);
    int powers [8];
    int total;
    total = 0;
    for (int slice = 0; slice < 8; slice++) begin
      int count;
      int root;
      count = counts[slice] > 255 ? 255 : counts[slice];
      root = 0;
      while ((root + 1) * (root + 1) * (root + 1) <= count * count) root++;
      powers[slice] = root;
      total += root;
    end
    if (total == 0) return 1'b0;
    for (int slice = 0; slice < 8; slice++)
      shares[slice] = floor_share + ((256 - 8 * floor_share) * powers[slice]) / total;
    return 1'b1;
  endfunction

endpackage
