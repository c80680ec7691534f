// ============================================================================
// icg_macro_models.v : macro clock gate model for simulation
// ============================================================================

// The kit's Verilog holds only RVT clock gates. The latch is written with
// blocking assignments, as in the other gate models, so the gated clock
// rises in the same step as CLK.
module ICGx5_ASAP7_75t_SL (
    output wire GCLK,
    input  wire ENA,
    input  wire SE,
    input  wire CLK
);

    reg open;

    always @(CLK or ENA or SE) begin
        if (!CLK) begin
            open = ENA | SE;
        end
    end

    assign GCLK = CLK & open;

endmodule
