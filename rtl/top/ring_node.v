// Register ring node and its crossing into the core clock
//
// A request with hop count zero is executed and answered, and a request with
// a higher count is passed on with the count lowered by one. Responses and
// unknown commands pass unchanged, so the next top never executes a response.
// A core access crosses to clk by a four-phase request and acknowledge, with
// the address and data held still in ring_clk flops while the request is
// high. After a core reset the clk side serves nothing until it has seen the
// request low, and only then does it report itself up to the ring side. An
// access to a core in reset, or one caught by a core reset, is therefore
// answered with an error response and never takes effect afterwards.
module ring_node (
  input         ring_clk,
  input         ring_rst_late_n,
  input         ring_rst_port_n,
  input         clk,
  input         core_rst_ahead_n,

  input         ring_in_valid,
  output        ring_in_ready,
  input  [55:0] ring_in_data,
  output        ring_out_valid,
  input         ring_out_ready,
  output [55:0] ring_out_data,

  output        bus_valid,
  output        bus_write,
  output [15:0] bus_addr,
  output [31:0] bus_wdata,
  input  [31:0] bus_rdata
);

  localparam [3:0] READ_REQUEST = 4'h1;
  localparam [3:0] WRITE_REQUEST = 4'h2;
  localparam [3:0] READ_RESPONSE = 4'h9;
  localparam [3:0] WRITE_RESPONSE = 4'hA;
  localparam [3:0] ERROR_RESPONSE = 4'hD;

  // Crossing signals
  reg        access_request;
  reg        access_write;
  reg [15:0] access_addr;
  reg [31:0] access_wdata;
  reg        access_ack;
  reg [31:0] access_rdata;
  reg        armed;
  wire       ack_seen;
  wire       core_up_seen;
  wire       request_seen;

  //--------------------------------------------------------------------
  // ring_clk side
  //--------------------------------------------------------------------

  // The crossing's synchronizers have no reset. A reset value would stand for
  // the other side's state for two edges after a reset of this side, and a
  // request still high would then look new to the clk side.
  synchronizer u_ack_sync (
    .clk   (ring_clk),
    .rst_n (1'b1),
    .d     (access_ack),
    .q     (ack_seen)
  );

  synchronizer u_core_up_sync (
    .clk   (ring_clk),
    .rst_n (1'b1),
    .d     (armed),
    .q     (core_up_seen)
  );

  // Input port
  reg        in_ready;
  reg        in_valid;
  reg [55:0] in_packet;
  wire       accept = ring_in_valid && in_ready;
  wire       consume;

  always @(posedge ring_clk) begin
    if (!ring_rst_late_n)
      in_valid <= 1'b0;
    else if (accept)
      in_valid <= 1'b1;
    else if (consume)
      in_valid <= 1'b0;
  end

  always @(posedge ring_clk) begin
    if (accept)
      in_packet <= ring_in_data;
  end

  always @(posedge ring_clk) begin
    if (!ring_rst_port_n)
      in_ready <= 1'b0;
    else
      in_ready <= !accept && !(in_valid && !consume);
  end

  assign ring_in_ready = in_ready;

  // Packet decode
  wire [3:0]  command = in_packet[55:52];
  wire [3:0]  hop = in_packet[51:48];
  wire [15:0] address = in_packet[47:32];
  wire [31:0] payload = in_packet[31:0];
  wire        is_request = command == READ_REQUEST || command == WRITE_REQUEST;
  wire        execute = is_request && hop == 4'd0;
  wire [3:0]  next_hop = is_request ? hop - 4'd1 : hop;

  // Core down for four samples
  // A raised request is answered with an error only once the core has looked
  // down for four ring_clk samples. A shorter dip can come from a core reset
  // that the clk side left before it saw the request, and it still executes it.
  reg [3:1] core_up_history;

  always @(posedge ring_clk) begin
    core_up_history <= {core_up_history[2:1], core_up_seen};
  end

  wire core_down_held = !core_up_seen && !(|core_up_history);

  // Execution
  reg        out_valid;
  reg [55:0] out_packet;
  wire       out_free = in_valid && !out_valid;
  wire       answer_error = out_free && execute && !core_up_seen && (!access_request || core_down_held);
  wire       start_access = out_free && execute && core_up_seen && !access_request && !ack_seen;
  wire       answer_access = out_free && execute && core_up_seen && access_request && ack_seen;
  wire       forward = out_free && !execute;

  assign consume = answer_error || answer_access || forward;

  always @(posedge ring_clk) begin
    if (!ring_rst_late_n)
      access_request <= 1'b0;
    else if (start_access)
      access_request <= 1'b1;
    else if (answer_error || answer_access)
      access_request <= 1'b0;
  end

  always @(posedge ring_clk) begin
    if (start_access) begin
      access_write <= command == WRITE_REQUEST;
      access_addr <= address;
      access_wdata <= payload;
    end
  end

  // Output port
  always @(posedge ring_clk) begin
    if (!ring_rst_port_n)
      out_valid <= 1'b0;
    else if (consume)
      out_valid <= 1'b1;
    else if (ring_out_ready)
      out_valid <= 1'b0;
  end

  always @(posedge ring_clk) begin
    if (forward)
      out_packet <= {command, next_hop, address, payload};
    else if (answer_error)
      out_packet <= {ERROR_RESPONSE, 4'd0, address, 32'd0};
    else if (answer_access && access_write)
      out_packet <= {WRITE_RESPONSE, 4'd0, address, 32'd0};
    else if (answer_access)
      out_packet <= {READ_RESPONSE, 4'd0, address, access_rdata};
  end

  assign ring_out_valid = out_valid;
  assign ring_out_data = out_packet;

  //--------------------------------------------------------------------
  // clk side
  //--------------------------------------------------------------------

  // Late reset, registered here from the copy one cycle ahead. The keep stops
  // synthesis from merging it with the equal copies of the other units.
  reg core_rst_late_n;

  (* keep *)
  always @(posedge clk) begin
    core_rst_late_n <= core_rst_ahead_n;
  end

  localparam IDLE = 2'd0;
  localparam EXECUTE = 2'd1;
  localparam RESPOND = 2'd2;
  localparam RELEASE = 2'd3;

  synchronizer u_request_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (access_request),
    .q     (request_seen)
  );

  // A request still high from before a core reset is left for the ring side
  // to withdraw, which it does when it sees the core down.
  always @(posedge clk) begin
    if (!core_rst_late_n)
      armed <= 1'b0;
    else if (!request_seen)
      armed <= 1'b1;
  end

  reg [1:0]  bus_state;
  reg        bus_write_reg;
  reg [15:0] bus_addr_reg;
  reg [31:0] bus_wdata_reg;

  always @(posedge clk) begin
    if (!core_rst_late_n) begin
      bus_state <= IDLE;
      access_ack <= 1'b0;
    end else begin
      case (bus_state)
        IDLE: begin
          if (request_seen && armed)
            bus_state <= EXECUTE;
        end

        EXECUTE: begin
          bus_state <= RESPOND;
        end

        RESPOND: begin
          access_ack <= 1'b1;
          bus_state <= RELEASE;
        end

        RELEASE: begin
          if (!request_seen) begin
            access_ack <= 1'b0;
            bus_state <= IDLE;
          end
        end
      endcase
    end
  end

  // The access fields have been still for the whole synchronizer delay
  // when the request is seen, so they are taken here without a synchronizer.
  always @(posedge clk) begin
    if (bus_state == IDLE && request_seen && armed) begin
      bus_write_reg <= access_write;
      bus_addr_reg <= access_addr;
      bus_wdata_reg <= access_wdata;
    end
  end

  // The read data has no reset, so a core reset after the acknowledge
  // cannot change it while the ring side takes it.
  always @(posedge clk) begin
    if (bus_state == RESPOND)
      access_rdata <= bus_rdata;
  end

  assign bus_valid = bus_state == EXECUTE;
  assign bus_write = bus_write_reg;
  assign bus_addr = bus_addr_reg;
  assign bus_wdata = bus_wdata_reg;

endmodule
