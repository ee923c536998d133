// Scan shift pattern source and checker for a set of independent chains
module scan_shift_check #(
    parameter CHAINS = 4,
    parameter PATTERN = 512,
    parameter MARGIN = 64,
    parameter MAX_CYCLES = 32768
) (
    input clk,
    output reg [CHAINS-1:0] scan_in,
    input [CHAINS-1:0] scan_out
);

    reg [CHAINS-1:0] sent [0:MAX_CYCLES-1];
    reg [CHAINS-1:0] settled;
    integer expected_length [0:CHAINS-1];
    integer expected_inverted [0:CHAINS-1];
    integer measured_length [0:CHAINS-1];
    integer compared [0:CHAINS-1];
    integer mismatches [0:CHAINS-1];

    reg [1023:0] chain_file;
    integer file;
    integer fields;
    integer chain;
    integer length;
    integer inverted;
    integer longest;
    integer flush;
    integer cycles;
    integer cycle;
    integer failed;
    integer seed;

    initial begin
        scan_in = {CHAINS{1'b0}};
        settled = {CHAINS{1'b0}};
        failed = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            expected_length[chain] = -1;
            expected_inverted[chain] = -1;
            measured_length[chain] = -1;
            compared[chain] = 0;
            mismatches[chain] = 0;
        end

        // Expected chains
        if (!$value$plusargs("chains=%s", chain_file)) begin
            $display("SCAN SHIFT FAIL: no +chains=FILE");
            $fatal(1);
        end
        file = $fopen(chain_file, "r");
        if (file == 0) begin
            $display("SCAN SHIFT FAIL: cannot open %0s", chain_file);
            $fatal(1);
        end
        fields = $fscanf(file, "%d %d %d\n", chain, length, inverted);
        while (fields == 3) begin
            if (chain >= 0 && chain < CHAINS) begin
                expected_length[chain] = length;
                expected_inverted[chain] = inverted;
            end
            fields = $fscanf(file, "%d %d %d\n", chain, length, inverted);
        end
        $fclose(file);

        longest = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            if (expected_length[chain] < 1) begin
                $display("SCAN SHIFT FAIL: chain %0d missing from %0s", chain, chain_file);
                $fatal(1);
            end
            if (expected_length[chain] > longest)
                longest = expected_length[chain];
        end
        flush = longest + MARGIN;
        cycles = 2 * flush + PATTERN;
        if (cycles > MAX_CYCLES) begin
            $display("SCAN SHIFT FAIL: %0d cycles needed, MAX_CYCLES is %0d", cycles, MAX_CYCLES);
            $fatal(1);
        end
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        $display("scan: %0d chains, longest expected %0d, %0d shift cycles, seed %0d",
                 CHAINS, longest, cycles, seed);

        // Shift
        // The chains are flushed with zeros first, so each scan_out settles at its
        // chain's inversion. The pattern then starts with a one on every chain, and the
        // number of cycles until scan_out leaves its settled value is the chain's length.
        for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                if (cycle == flush)
                    settled[chain] = scan_out[chain];
                else if (cycle > flush && measured_length[chain] < 0 && scan_out[chain] != settled[chain])
                    measured_length[chain] = cycle - flush;

                if (measured_length[chain] > 0) begin
                    compared[chain] = compared[chain] + 1;
                    if (scan_out[chain] != (sent[cycle - measured_length[chain]][chain] ^ settled[chain]))
                        mismatches[chain] = mismatches[chain] + 1;
                end
            end

            if (cycle < flush)
                sent[cycle] = {CHAINS{1'b0}};
            else if (cycle == flush)
                sent[cycle] = {CHAINS{1'b1}};
            else
                sent[cycle] = $random(seed);
            scan_in = sent[cycle];
            @(negedge clk);
        end

        // Verdict by chain
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            if (measured_length[chain] < 0) begin
                $display("chain %0d  expected length %0d  pattern never reached scan_out  FAIL",
                         chain, expected_length[chain]);
                failed = failed + 1;
            end else if (measured_length[chain] != expected_length[chain]
                         || settled[chain] != expected_inverted[chain]
                         || compared[chain] < PATTERN
                         || mismatches[chain] != 0) begin
                $display("chain %0d  length %0d (expected %0d)  inverted %0d (expected %0d)  %0d of %0d bits wrong  FAIL",
                         chain, measured_length[chain], expected_length[chain], settled[chain],
                         expected_inverted[chain], mismatches[chain], compared[chain]);
                failed = failed + 1;
            end else begin
                $display("chain %0d  length %0d  inverted %0d  %0d bits compared  PASS",
                         chain, measured_length[chain], settled[chain], compared[chain]);
            end
        end
        if (failed != 0) begin
            $display("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
            $fatal(1);
        end
        $display("SCAN SHIFT PASS: %0d chains", CHAINS);
        $finish;
    end

endmodule
