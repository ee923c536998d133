// Scan shift through the 36 chains of a falconet_tex netlist and its slices
`timescale 1ns/1ps
module tex_scan_tb;

    reg clk = 1'b0;
    wire [35:0] scan_in;
    wire [35:0] scan_out;

    // Both clocks run at the 10 ns shift period and in phase, and no chain mixes them.
    always #5 clk = ~clk;

    falconet_tex dut (
        .clk            (clk),
        .rst_n          (1'b1),
        .ring_clk       (clk),
        .ring_rst_n     (1'b1),
        .req_valid      (1'b0),
        .req_ready      (),
        .req_data       (96'd0),
        .res_valid      (),
        .res_ready      (1'b0),
        .res_data       (),
        .l2_req_valid   (),
        .l2_req_ready   (1'b0),
        .l2_req_addr    (),
        .l2_req_tag     (),
        .l2_fill_valid  (1'b0),
        .l2_fill_ready  (),
        .l2_fill_tag    (11'd0),
        .l2_fill_data   (256'd0),
        .ring_in_valid  (1'b0),
        .ring_in_ready  (),
        .ring_in_data   (56'd0),
        .ring_out_valid (),
        .ring_out_ready (1'b0),
        .ring_out_data  (),
        .scan_en        (1'b1),
        .test_mode      (1'b1),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    scan_shift_check #(
        .CHAINS (36)
    ) check (
        .clk      (clk),
        .scan_in  (scan_in),
        .scan_out (scan_out)
    );

endmodule
