// Request pin registers and the 8-entry request FIFO, with a credit back per entry freed
module ingress (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         req_valid,
    input  wire [107:0] req_data,
    output reg          req_credit,

    output wire         pix_valid,
    input  wire         pix_ready,
    output wire [107:0] pix_req
);

    genvar g;

    // Pin registers
    // The request bus is shared by all slices, so the data register loads only on our valid.
    reg          input_valid;
    reg  [107:0] input_data;
    wire         input_clk;

    clock_gate u_input_gate (
        .CLK  (clk),
        .ENA  (req_valid),
        .SE   (scan_en),
        .GCLK (input_clk)
    );

    always @(posedge input_clk) begin
        input_data <= req_data;
    end

    // FIFO
    reg  [2:0] write_index;
    reg  [2:0] read_index;
    reg  [3:0] count;
    wire [863:0] entries;

    wire pop = pix_valid & pix_ready;

    generate
        for (g = 0; g < 8; g = g + 1) begin : entry
            localparam [2:0] INDEX = g;
            wire          entry_clk;
            reg  [107:0]  data;

            assign entries[g * 108 +: 108] = data;

            clock_gate u_gate (
                .CLK  (clk),
                .ENA  (input_valid & (write_index == INDEX)),
                .SE   (scan_en),
                .GCLK (entry_clk)
            );

            always @(posedge entry_clk) begin
                data <= input_data;
            end
        end
    endgenerate

    assign pix_valid = count != 4'd0;
    assign pix_req = entries[read_index * 108 +: 108];

    // The top holds at most eight credits, so a push always finds a free entry.
    always @(posedge clk) begin
        if (!rst_n) begin
            input_valid <= 1'b0;
            write_index <= 3'd0;
            read_index <= 3'd0;
            count <= 4'd0;
            req_credit <= 1'b0;
        end else begin
            input_valid <= req_valid;
            req_credit <= pop;
            if (input_valid) begin
                write_index <= write_index + 3'd1;
            end
            if (pop) begin
                read_index <= read_index + 3'd1;
            end
            if (input_valid & ~pop) begin
                count <= count + 4'd1;
            end
            if (pop & ~input_valid) begin
                count <= count - 4'd1;
            end
        end
    end

endmodule
