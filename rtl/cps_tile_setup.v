// ============================================================================
// cps_tile_setup.v : Rebase of the three planes to the tile origin
// ============================================================================

module cps_tile_setup (
    input  wire         clk,
    input  wire         reset,
    input  wire         in_valid,
    input  wire [8:0]   in_tile_x,
    input  wire [8:0]   in_tile_y,
    input  wire [287:0] coef_planes,
    output wire         out_valid,
    output wire [287:0] out_planes
);

    // Cycle 1 admission, cycle 2 coefficients, then the sums
    localparam SUM3_LATENCY = 4;
    localparam LATENCY      = 2 + SUM3_LATENCY;    // 6, in_valid to out_valid

    genvar s;
    genvar p;

    // ------------------------------------------------------------------------
    // Valids
    // ------------------------------------------------------------------------

    reg [LATENCY-1:0] valid;

    always @(posedge clk) begin
        if (reset)
            valid <= {LATENCY{1'b0}};
        else
            valid <= {valid[LATENCY-2:0], in_valid};
    end

    assign out_valid = valid[LATENCY-1];

    // ------------------------------------------------------------------------
    // Origin and coefficient registers
    // ------------------------------------------------------------------------

    reg [8:0]   admit_tile_x;
    reg [8:0]   admit_tile_y;
    reg [287:0] planes;

    always @(posedge clk) begin
        admit_tile_x <= in_tile_x;
        admit_tile_y <= in_tile_y;
        planes       <= coef_planes;
    end

    // ------------------------------------------------------------------------
    // Rebase, c' = a X0 + b Y0 + c
    // ------------------------------------------------------------------------

    generate
        for (p = 0; p < 3; p = p + 1) begin : plane
            // Each plane has its own copy of the origin to keep the
            // multipliers' fan-out down.
            reg [8:0] tile_x;
            reg [8:0] tile_y;

            always @(posedge clk) begin
                tile_x <= admit_tile_x;
                tile_y <= admit_tile_y;
            end

            wire [31:0] a = planes[96*p +: 32];
            wire [31:0] b = planes[96*p + 32 +: 32];
            wire [31:0] c = planes[96*p + 64 +: 32];
            wire [31:0] c_rebased;

            cps_fp_sum3 #(
                .N (12),
                .S (0)
            ) u_rebase (
                .stage_clk ({SUM3_LATENCY{clk}}),
                .a1        (a),
                .k1        ({tile_x, 3'b000}),
                .a2        (b),
                .k2        ({tile_y, 3'b000}),
                .c         (c),
                .result    (c_rebased)
            );

            // a and b wait for the sum
            wire [63:0] gradient_chain [0:SUM3_LATENCY];

            assign gradient_chain[0] = {b, a};

            for (s = 0; s < SUM3_LATENCY; s = s + 1) begin : gradient_delay
                reg [63:0] held;

                always @(posedge clk)
                    held <= gradient_chain[s];

                assign gradient_chain[s + 1] = held;
            end

            assign out_planes[96*p +: 96] = {c_rebased, gradient_chain[SUM3_LATENCY]};
        end
    endgenerate

endmodule
