// ============================================================================
// icg_macro_model.v : macro clock gate cell for the low-power RTL
// ============================================================================

// The kit's Verilog holds only RVT clock gates. This is the model the other
// benches of the low-power build use, and the 1.0 RTL leaves it unused. The
// latch is written with blocking assignments, so the gated clock rises in
// the same step as CLK.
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
