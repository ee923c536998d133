// Reset synchronizer: asynchronous assertion, release after three clk edges
module reset_sync (
    input clk,
    input rst_n,
    input test_mode,
    output rst_sync_n
);

    reg [2:0] stages;

    // The kit has no scan flop with an asynchronous clear, so these three stay out of the scan chains.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            stages <= 3'b000;
        else
            stages <= {stages[1:0], 1'b1};
    end

    assign rst_sync_n = test_mode ? 1'b1 : stages[2];

endmodule
