// Four-state run of the RTL top and of a 20-lane slice beside it: no control signal
// unknown once the resets end, and every chain output 0 (tied in the RTL)
`timescale 1ns/1ps
module xprop_tb;

    reg clk;
    reg ring_clk;
    reg rst_n;
    reg ring_rst_n;

    reg          req_valid;
    reg  [95:0]  req_data;
    wire         req_ready;
    wire         res_valid;
    reg          res_ready;
    wire [63:0]  res_data;
    wire         l2_req_valid;
    reg          l2_req_ready;
    wire [35:0]  l2_req_addr;
    wire [7:0]   l2_req_tag;
    reg          l2_fill_valid;
    wire         l2_fill_ready;
    reg  [10:0]  l2_fill_tag;
    reg  [255:0] l2_fill_data;
    reg          ring_in_valid;
    wire         ring_in_ready;
    reg  [55:0]  ring_in_data;
    wire         ring_out_valid;
    reg          ring_out_ready;
    wire [55:0]  ring_out_data;
    wire [35:0]  scan_out;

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
        .scan_en        (1'b0),
        .test_mode      (1'b0),
        .scan_in        (36'd0),
        .scan_out       (scan_out)
    );

    // A slice of 20 lanes, the other end of the lane count's range, beside the top
    // and held idle on the same clock and reset
    wire         wide_req_credit;
    wire         wide_res_avail;
    wire [63:0]  wide_res_data;
    wire         wide_l2_req_pending;
    wire [35:0]  wide_l2_req_addr;
    wire [4:0]   wide_l2_req_slot;
    wire [3:0]   wide_scan_out;

    falconet_slice #(
        .LANES          (20)
    ) wide_slice (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (1'b0),
        .scan_in        (4'd0),
        .scan_out       (wide_scan_out),
        .req_valid      (1'b0),
        .req_data       (108'd0),
        .req_credit     (wide_req_credit),
        .res_avail      (wide_res_avail),
        .res_grant      (1'b0),
        .res_data       (wide_res_data),
        .l2_req_pending (wide_l2_req_pending),
        .l2_req_grant   (1'b0),
        .l2_req_addr    (wide_l2_req_addr),
        .l2_req_slot    (wide_l2_req_slot),
        .l2_fill_valid  (1'b0),
        .l2_fill_slot   (5'd0),
        .l2_fill_beat   (3'd0),
        .l2_fill_data   (256'd0),
        .cfg_valid      (1'b0),
        .cfg_addr       (8'd0),
        .cfg_data       (32'd0)
    );

    // Clocks
    // The 0.943 ns clk period is drawn as halves of 472 and 471 ps.
    initial begin
        clk = 1'b0;
        forever begin
            #0.472 clk = 1'b1;
            #0.471 clk = 1'b0;
        end
    end

    initial begin
        ring_clk = 1'b0;
        #2.3;
        forever begin
            #5 ring_clk = 1'b1;
            #5 ring_clk = 1'b0;
        end
    end

    // Control signals
    wire [7:0] slice_req_valid = {dut.u_slice7.req_valid, dut.u_slice6.req_valid, dut.u_slice5.req_valid,
        dut.u_slice4.req_valid, dut.u_slice3.req_valid, dut.u_slice2.req_valid, dut.u_slice1.req_valid,
        dut.u_slice0.req_valid};
    wire [7:0] slice_req_credit = {dut.u_slice7.req_credit, dut.u_slice6.req_credit, dut.u_slice5.req_credit,
        dut.u_slice4.req_credit, dut.u_slice3.req_credit, dut.u_slice2.req_credit, dut.u_slice1.req_credit,
        dut.u_slice0.req_credit};
    wire [7:0] slice_res_avail = {dut.u_slice7.res_avail, dut.u_slice6.res_avail, dut.u_slice5.res_avail,
        dut.u_slice4.res_avail, dut.u_slice3.res_avail, dut.u_slice2.res_avail, dut.u_slice1.res_avail,
        dut.u_slice0.res_avail};
    wire [7:0] slice_res_grant = {dut.u_slice7.res_grant, dut.u_slice6.res_grant, dut.u_slice5.res_grant,
        dut.u_slice4.res_grant, dut.u_slice3.res_grant, dut.u_slice2.res_grant, dut.u_slice1.res_grant,
        dut.u_slice0.res_grant};
    wire [7:0] slice_l2_pending = {dut.u_slice7.l2_req_pending, dut.u_slice6.l2_req_pending,
        dut.u_slice5.l2_req_pending, dut.u_slice4.l2_req_pending, dut.u_slice3.l2_req_pending,
        dut.u_slice2.l2_req_pending, dut.u_slice1.l2_req_pending, dut.u_slice0.l2_req_pending};
    wire [7:0] slice_l2_grant = {dut.u_slice7.l2_req_grant, dut.u_slice6.l2_req_grant, dut.u_slice5.l2_req_grant,
        dut.u_slice4.l2_req_grant, dut.u_slice3.l2_req_grant, dut.u_slice2.l2_req_grant,
        dut.u_slice1.l2_req_grant, dut.u_slice0.l2_req_grant};
    wire [7:0] slice_fill_valid = {dut.u_slice7.l2_fill_valid, dut.u_slice6.l2_fill_valid,
        dut.u_slice5.l2_fill_valid, dut.u_slice4.l2_fill_valid, dut.u_slice3.l2_fill_valid,
        dut.u_slice2.l2_fill_valid, dut.u_slice1.l2_fill_valid, dut.u_slice0.l2_fill_valid};
    wire [7:0] slice_cfg_valid = {dut.u_slice7.cfg_valid, dut.u_slice6.cfg_valid, dut.u_slice5.cfg_valid,
        dut.u_slice4.cfg_valid, dut.u_slice3.cfg_valid, dut.u_slice2.cfg_valid, dut.u_slice1.cfg_valid,
        dut.u_slice0.cfg_valid};
    wire [7:0] slice_rst_n = {dut.u_slice7.rst_n, dut.u_slice6.rst_n, dut.u_slice5.rst_n, dut.u_slice4.rst_n,
        dut.u_slice3.rst_n, dut.u_slice2.rst_n, dut.u_slice1.rst_n, dut.u_slice0.rst_n};

    // Checks
    // The clk side is sampled at every clk edge and the ring side at every ring_clk
    // edge, from the first edge after the power-up reset ends to the end of the run.
    reg core_checking = 1'b0;
    reg ring_checking = 1'b0;
    integer unknown_count = 0;
    integer core_samples = 0;
    integer ring_samples = 0;

    task check_known;
        input [8*24-1:0] name;
        input [7:0] value;
        input integer width;
        begin
            if (^value === 1'bx) begin
                if (unknown_count < 20 && width == 1)
                    $display("%t: %0s is %b", $realtime, name, value[0]);
                else if (unknown_count < 20)
                    $display("%t: %0s is %b (slices 7 to 0)", $realtime, name, value);
                unknown_count = unknown_count + 1;
            end
        end
    endtask

    // Chain outputs are tied to 0 in the RTL (chains are stitched after synthesis), at
    // the top's ports and at every slice's, in every cycle from time 0.
    integer scan_out_faults = 0;

    task check_scan_out;
        input [8*24-1:0] name;
        input [35:0] value;
        begin
            if (value !== 36'd0) begin
                if (scan_out_faults < 20)
                    $display("%t: %0s is %b, not 0", $realtime, name, value);
                scan_out_faults = scan_out_faults + 1;
            end
        end
    endtask

    always @(posedge clk) begin
        check_scan_out("scan_out", scan_out);
        check_scan_out("20-lane slice scan_out", {32'd0, wide_scan_out});
    end

    always @(posedge clk) begin
        if (core_checking) begin
            core_samples = core_samples + 1;
            check_known("req_ready", req_ready, 1);
            check_known("res_valid", res_valid, 1);
            check_known("l2_req_valid", l2_req_valid, 1);
            check_known("l2_fill_ready", l2_fill_ready, 1);
            check_known("invalidate_busy", dut.invalidate_busy, 1);
            check_known("slice rst_n", slice_rst_n, 8);
            check_known("slice req_valid", slice_req_valid, 8);
            check_known("slice req_credit", slice_req_credit, 8);
            check_known("slice res_avail", slice_res_avail, 8);
            check_known("slice res_grant", slice_res_grant, 8);
            check_known("slice l2_req_pending", slice_l2_pending, 8);
            check_known("slice l2_req_grant", slice_l2_grant, 8);
            check_known("slice l2_fill_valid", slice_fill_valid, 8);
            check_known("slice cfg_valid", slice_cfg_valid, 8);
            check_known("20-lane req_credit", wide_req_credit, 1);
            check_known("20-lane res_avail", wide_res_avail, 1);
            check_known("20-lane l2_req_pending", wide_l2_req_pending, 1);
        end
    end

    always @(posedge ring_clk) begin
        if (ring_checking) begin
            ring_samples = ring_samples + 1;
            check_known("ring_in_ready", ring_in_ready, 1);
            check_known("ring_out_valid", ring_out_valid, 1);
        end
    end

    // L2 model
    // Tags are taken in order and each tile comes back as eight beats, one a cycle,
    // with beat numbers in reverse order.
    reg [7:0] tile_tags [0:255];
    integer tiles_asked = 0;
    integer tiles_sent = 0;
    integer beat;
    integer seed = 7;

    always @(posedge clk) begin
        if (l2_req_valid === 1'b1 && l2_req_ready === 1'b1) begin
            tile_tags[tiles_asked % 256] <= l2_req_tag;
            tiles_asked <= tiles_asked + 1;
        end
    end

    initial begin
        l2_fill_valid = 1'b0;
        l2_fill_tag = 11'd0;
        l2_fill_data = 256'd0;
        forever begin
            @(negedge clk);
            if (tiles_sent < tiles_asked) begin
                for (beat = 7; beat >= 0; beat = beat - 1) begin
                    l2_fill_valid = 1'b1;
                    l2_fill_tag = {tile_tags[tiles_sent % 256], beat[2:0]};
                    l2_fill_data = {$random(seed), $random(seed), $random(seed), $random(seed),
                                    $random(seed), $random(seed), $random(seed), $random(seed)};
                    @(posedge clk);
                    while (l2_fill_ready !== 1'b1)
                        @(posedge clk);
                    @(negedge clk);
                end
                l2_fill_valid = 1'b0;
                tiles_sent = tiles_sent + 1;
            end
        end
    end

    // Results
    integer results = 0;

    always @(posedge clk) begin
        if (res_valid === 1'b1 && res_ready === 1'b1)
            results <= results + 1;
    end

    // Ports
    task send_request;
        input [15:0] texture;
        input [31:0] u;
        input [31:0] v;
        integer cycles;
        begin
            @(negedge clk);
            req_valid = 1'b1;
            req_data = {texture, 16'd0, v, u};
            @(posedge clk);
            cycles = 0;
            while (req_ready !== 1'b1 && cycles < 5000) begin
                @(posedge clk);
                cycles = cycles + 1;
            end
            if (req_ready !== 1'b1) begin
                $display("XPROP FAIL: request not taken in 5000 cycles, %0d unknown control samples",
                         unknown_count);
                $fatal(1);
            end
            @(negedge clk);
            req_valid = 1'b0;
        end
    endtask

    task wait_results;
        input integer count;
        integer cycles;
        begin
            cycles = 0;
            while (results < count && cycles < 5000) begin
                @(posedge clk);
                cycles = cycles + 1;
            end
            if (results < count) begin
                $display("XPROP FAIL: %0d of %0d results after 5000 cycles", results, count);
                $fatal(1);
            end
        end
    endtask

    reg [55:0] response;

    task ring_access;
        input [3:0] command;
        input [15:0] address;
        input [31:0] data;
        integer cycles;
        begin
            @(negedge ring_clk);
            ring_in_valid = 1'b1;
            ring_in_data = {command, 4'd0, address, data};
            @(posedge ring_clk);
            cycles = 0;
            while (ring_in_ready !== 1'b1 && cycles < 200) begin
                @(posedge ring_clk);
                cycles = cycles + 1;
            end
            if (ring_in_ready !== 1'b1) begin
                $display("XPROP FAIL: ring packet %h not taken, %0d unknown control samples",
                         {command, 4'd0, address, data}, unknown_count);
                $fatal(1);
            end
            @(negedge ring_clk);
            ring_in_valid = 1'b0;
            cycles = 0;
            while (ring_out_valid !== 1'b1 && cycles < 200) begin
                @(posedge ring_clk);
                cycles = cycles + 1;
            end
            if (ring_out_valid !== 1'b1) begin
                $display("XPROP FAIL: no ring response to %h", {command, 4'd0, address, data});
                $fatal(1);
            end
            response = ring_out_data;
            @(posedge ring_clk);
            $display("%t: ring %h answered %h", $realtime, {command, 4'd0, address, data}, response);
        end
    endtask

    task wait_clk;
        input integer count;
        begin
            repeat (count)
                @(posedge clk);
        end
    endtask

    // Sequence
    initial begin
        $timeformat(-9, 3, " ns", 0);
        req_valid = 1'b0;
        req_data = 96'd0;
        res_ready = 1'b1;
        l2_req_ready = 1'b1;
        ring_in_valid = 1'b0;
        ring_in_data = 56'd0;
        ring_out_ready = 1'b1;

        // Power-up reset, both domains together for their minimum of 8 ring_clk periods
        #1;
        rst_n = 1'b0;
        ring_rst_n = 1'b0;
        #80;
        ring_rst_n = 1'b1;
        rst_n = 1'b1;
        @(posedge clk);
        core_checking = 1'b1;
        @(posedge ring_clk);
        ring_checking = 1'b1;

        // Idle, then a descriptor and three requests
        wait_clk(300);
        ring_access(4'h1, 16'h0000, 32'd0);
        ring_access(4'h2, 16'h0020, {3'd0, 1'b1, 4'd1, 4'd2, 4'd2, 16'd5});
        send_request(16'd5, 32'h4000_0000, 32'h4000_0000);
        send_request(16'd7, 32'h4000_0000, 32'h4000_0000);
        send_request(16'd5, 32'h2000_0000, 32'h6000_0000);
        wait_results(3);
        $display("%t: 3 results, %0d tiles from L2", $realtime, tiles_sent);

        // Core reset alone for its minimum of 16 clk periods
        #0.3;
        rst_n = 1'b0;
        #15.088;
        rst_n = 1'b1;
        wait_clk(200);
        send_request(16'd5, 32'h4000_0000, 32'h4000_0000);
        wait_results(4);

        // Ring reset alone for its minimum of 8 ring_clk periods
        #3.1;
        ring_rst_n = 1'b0;
        #80;
        ring_rst_n = 1'b1;
        repeat (20)
            @(posedge ring_clk);
        ring_access(4'h1, 16'h0000, 32'd0);
        wait_clk(300);

        if (scan_out_faults != 0) begin
            $display("XPROP FAIL: %0d clk edges with a chain output not 0", scan_out_faults);
            $fatal(1);
        end
        if (unknown_count != 0) begin
            $display("XPROP FAIL: %0d unknown control samples", unknown_count);
            $fatal(1);
        end
        $display("XPROP PASS: %0d clk and %0d ring_clk edges sampled, %0d results, %0d tiles",
                 core_samples, ring_samples, results, tiles_sent);
        $finish;
    end

endmodule
