// ============================================================================
// cps_reset_sync.v : reset synchronizer and distribution flops
// ============================================================================

module cps_reset_sync #(
    parameter OUTPUTS = 1
) (
    input  wire               clk,
    input  wire               rst_n,
    output reg  [OUTPUTS-1:0] reset,
    output wire               reset_pending
);

    // Assertion also passes both stages, because no ASAP7 scan flop has an
    // asynchronous reset. The first stage may go metastable.
    reg sync_stage1;
    reg sync_stage2;

    always @(posedge clk) begin
        sync_stage1 <= ~rst_n;
        sync_stage2 <= sync_stage1;
    end

    // distribution, one flop per unit
    always @(posedge clk) begin
        reset <= {OUTPUTS{sync_stage2}};
    end

    // The second stage runs one cycle ahead of the distribution flops. The
    // port readies clear on it, so that none is 1 at the first edge that
    // clears the registers behind it.
    assign reset_pending = sync_stage2;

endmodule
