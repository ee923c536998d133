// Top configuration registers and the slice configuration broadcast
module config_regs (
  input         clk,
  input         rst_ahead_n,

  input         bus_valid,
  input         bus_write,
  input  [15:0] bus_addr,
  input  [31:0] bus_wdata,
  output [31:0] bus_rdata,

  input         unknown_id,
  output        invalidate_start,
  input         invalidate_busy,
  input         clear_request,
  output        clear_sent,
  output        adaptive,
  output [15:0] epoch_length,
  output [7:0]  share_floor,
  output [71:0] share_cfg,
  input  [71:0] share_now,

  output        desc_write,
  output [3:0]  desc_index,
  output [28:0] desc_wdata,
  input  [28:0] desc_rdata,

  output        cfg_valid,
  output [7:0]  cfg_addr,
  output [31:0] cfg_data
);

  // Late reset, registered here from the copy one cycle ahead. The keep stops
  // synthesis from merging it with the equal copies of the other units.
  reg rst_n;

  (* keep *)
  always @(posedge clk) begin
    rst_n <= rst_ahead_n;
  end

  localparam [31:0] ID_VALUE = 32'h46540001;

  // Decode
  wire write = bus_valid && bus_write;
  wire page_top = bus_addr[15:6] == 10'd0;
  wire select_id = page_top && bus_addr[5:0] == 6'h00;
  wire select_status = page_top && bus_addr[5:0] == 6'h01;
  wire select_control = page_top && bus_addr[5:0] == 6'h02;
  wire select_epoch = page_top && bus_addr[5:0] == 6'h03;
  wire select_floor = page_top && bus_addr[5:0] == 6'h04;
  wire select_invalidate = page_top && bus_addr[5:0] == 6'h05;
  wire select_share = page_top && bus_addr[5:3] == 3'b010;
  wire select_share_now = page_top && bus_addr[5:3] == 3'b011;
  wire select_desc = page_top && bus_addr[5:4] == 2'b10;
  // Slice offset 0xFF is the cache clear, which only the INVALIDATE sequence sends
  wire select_slice = bus_addr[15:8] == 8'h01 && bus_addr[7:0] != 8'hFF;

  // Registers
  reg        status_unknown;
  reg        control_adaptive;
  reg [15:0] epoch;
  reg [7:0]  floor_value;
  reg [8:0]  share [0:7];

  always @(posedge clk) begin
    if (!rst_n) begin
      status_unknown <= 1'b0;
      control_adaptive <= 1'b0;
      epoch <= 16'd1024;
      floor_value <= 8'd8;
    end else begin
      if (unknown_id)
        status_unknown <= 1'b1;
      else if (write && select_status && bus_wdata[0])
        status_unknown <= 1'b0;

      if (write && select_control)
        control_adaptive <= bus_wdata[0];

      if (write && select_epoch)
        epoch <= bus_wdata[15:0];

      if (write && select_floor)
        floor_value <= bus_wdata[7:0];
    end
  end

  always @(posedge clk) begin : share_registers
    integer slice;

    for (slice = 0; slice < 8; slice = slice + 1) begin
      if (!rst_n)
        share[slice] <= 9'd32;
      else if (write && select_share && bus_addr[2:0] == slice[2:0])
        share[slice] <= bus_wdata[8:0];
    end
  end

  assign adaptive = control_adaptive;
  assign epoch_length = epoch;
  assign share_floor = floor_value;

  genvar output_slice;
  generate
    for (output_slice = 0; output_slice < 8; output_slice = output_slice + 1) begin : g_share
      assign share_cfg[9*output_slice +: 9] = share[output_slice];
    end
  endgenerate

  // Descriptor table access
  assign desc_write = write && select_desc;
  assign desc_index = bus_addr[3:0];
  assign desc_wdata = bus_wdata[28:0];

  // Read data
  reg [31:0] read_value;
  reg [31:0] rdata;

  always @(*) begin
    read_value = 32'd0;
    if (select_id)
      read_value = ID_VALUE;
    if (select_status)
      read_value = {30'd0, invalidate_busy, status_unknown};
    if (select_control)
      read_value = {31'd0, control_adaptive};
    if (select_epoch)
      read_value = {16'd0, epoch};
    if (select_floor)
      read_value = {24'd0, floor_value};
    if (select_share)
      read_value = {23'd0, share[bus_addr[2:0]]};
    if (select_share_now)
      read_value = {23'd0, share_now[9*bus_addr[2:0] +: 9]};
    if (select_desc)
      read_value = {3'd0, desc_rdata};
  end

  always @(posedge clk) begin
    if (bus_valid)
      rdata <= read_value;
  end

  assign bus_rdata = rdata;

  // Invalidation
  assign invalidate_start = write && select_invalidate && bus_wdata[0];

  // Slice broadcast
  // The cache clear goes out at slice offset 0xFF in a cycle without a ring write
  // to the slices, so neither is lost.
  localparam [7:0] CLEAR_OFFSET = 8'hFF;

  wire slice_write = write && select_slice;
  assign clear_sent = clear_request && !slice_write;

  reg        broadcast_valid;
  reg [7:0]  broadcast_addr;
  reg [31:0] broadcast_data;

  always @(posedge clk) begin
    if (!rst_n)
      broadcast_valid <= 1'b0;
    else
      broadcast_valid <= slice_write || clear_sent;
  end

  always @(posedge clk) begin
    if (slice_write) begin
      broadcast_addr <= bus_addr[7:0];
      broadcast_data <= bus_wdata;
    end else if (clear_sent) begin
      broadcast_addr <= CLEAR_OFFSET;
      broadcast_data <= 32'd1;
    end
  end

  assign cfg_valid = broadcast_valid;
  assign cfg_addr = broadcast_addr;
  assign cfg_data = broadcast_data;

endmodule
