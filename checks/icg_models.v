// ============================================================================
// icg_models.v : clock gate models for gate-level simulation
// ============================================================================

// The latch is written with blocking assignments, so the gated clock rises
// in the same step as clk and the flops behind it race none of their
// neighbours in a zero-delay run.
module cps_icg_latch (
    input  wire clk,
    input  wire enable,
    input  wire test_enable,
    output wire gated_clk
);

    reg open;

    always @(clk or enable or test_enable) begin
        if (!clk) begin
            open = enable | test_enable;
        end
    end

    assign gated_clk = clk & open;

endmodule

module ICGx1_ASAP7_75t_L (output GCLK, input ENA, input SE, input CLK);
    cps_icg_latch u_latch (.clk(CLK), .enable(ENA), .test_enable(SE), .gated_clk(GCLK));
endmodule

module ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
    cps_icg_latch u_latch (.clk(CLK), .enable(ENA), .test_enable(SE), .gated_clk(GCLK));
endmodule

module ICGx1_ASAP7_75t_SL (output GCLK, input ENA, input SE, input CLK);
    cps_icg_latch u_latch (.clk(CLK), .enable(ENA), .test_enable(SE), .gated_clk(GCLK));
endmodule
