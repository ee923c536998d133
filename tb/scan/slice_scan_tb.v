// Scan shift through the four chains of a falconet_slice netlist
`timescale 1ns/1ps
module slice_scan_tb;

    reg clk = 1'b0;
    wire [3:0] scan_in;
    wire [3:0] scan_out;

    // 10 ns shift clock
    always #5 clk = ~clk;

    falconet_slice dut (
        .clk            (clk),
        .rst_n          (1'b1),
        .scan_en        (1'b1),
        .scan_in        (scan_in),
        .scan_out       (scan_out),
        .req_valid      (1'b0),
        .req_data       (108'd0),
        .req_credit     (),
        .res_avail      (),
        .res_grant      (1'b0),
        .res_data       (),
        .l2_req_pending (),
        .l2_req_grant   (1'b0),
        .l2_req_addr    (),
        .l2_req_slot    (),
        .l2_fill_valid  (1'b0),
        .l2_fill_slot   (5'd0),
        .l2_fill_beat   (3'd0),
        .l2_fill_data   (256'd0),
        .cfg_valid      (1'b0),
        .cfg_addr       (8'd0),
        .cfg_data       (32'd0)
    );

    scan_shift_check #(
        .CHAINS (4)
    ) check (
        .clk      (clk),
        .scan_in  (scan_in),
        .scan_out (scan_out)
    );

endmodule
