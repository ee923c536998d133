// FIFO with a clock gate on every storage entry
module gated_fifo #(
  parameter WIDTH = 8,
  parameter DEPTH = 4,
  parameter POINTER_WIDTH = 2
) (
  input              clk,
  input              rst_n,
  input              scan_en,
  input              push,
  input  [WIDTH-1:0] push_data,
  input              pop,
  output             head_valid,
  output [WIDTH-1:0] head_data,
  output [POINTER_WIDTH:0] count
);

  reg [POINTER_WIDTH-1:0] write_pointer;
  reg [POINTER_WIDTH-1:0] read_pointer;
  reg [POINTER_WIDTH:0]   occupancy;
  wire [WIDTH-1:0]        entry [0:DEPTH-1];

  localparam integer LAST_INDEX = DEPTH - 1;
  localparam [POINTER_WIDTH-1:0] LAST = LAST_INDEX[POINTER_WIDTH-1:0];

  // Pointers and count
  always @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= {POINTER_WIDTH{1'b0}};
      read_pointer <= {POINTER_WIDTH{1'b0}};
      occupancy <= {(POINTER_WIDTH + 1){1'b0}};
    end else begin
      if (push) begin
        if (write_pointer == LAST)
          write_pointer <= {POINTER_WIDTH{1'b0}};
        else
          write_pointer <= write_pointer + 1'b1;
      end

      if (pop) begin
        if (read_pointer == LAST)
          read_pointer <= {POINTER_WIDTH{1'b0}};
        else
          read_pointer <= read_pointer + 1'b1;
      end

      if (push && !pop)
        occupancy <= occupancy + 1'b1;
      else if (pop && !push)
        occupancy <= occupancy - 1'b1;
    end
  end

  // Storage
  genvar index;
  generate
    for (index = 0; index < DEPTH; index = index + 1) begin : g_entry
      localparam [POINTER_WIDTH-1:0] SLOT = index;

      wire            entry_clk;
      reg [WIDTH-1:0] value;

      clock_gate u_gate (
        .CLK  (clk),
        .ENA  (push && write_pointer == SLOT),
        .SE   (scan_en),
        .GCLK (entry_clk)
      );

      always @(posedge entry_clk) begin
        value <= push_data;
      end

      assign entry[index] = value;
    end
  endgenerate

  assign head_valid = occupancy != {(POINTER_WIDTH + 1){1'b0}};
  assign head_data = entry[read_pointer];
  assign count = occupancy;

endmodule
