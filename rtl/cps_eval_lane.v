// ============================================================================
// cps_eval_lane.v : Plane evaluation and divide, one coarse pixel a cycle
// ============================================================================

module cps_eval_lane #(
    parameter SIDE_WIDTH = 106
) (
    input  wire                  clk,
    input  wire                  reset,
    input  wire                  scan_en,
    input  wire                  test_mode,
    input  wire                  bist_en,
    input  wire                  in_valid,
    input  wire [287:0]          in_planes,
    input  wire [6:0]            in_ox,
    input  wire [6:0]            in_oy,
    input  wire [SIDE_WIDTH-1:0] in_side,
    output wire                  out_valid,
    output wire [31:0]           out_w,
    output wire [31:0]           out_i,
    output wire [31:0]           out_j,
    output wire [SIDE_WIDTH-1:0] out_side
);

    // Stage map: input register, sums, reciprocal, products. The latencies
    // repeat the units' own, and a mismatch shows as a width error on stage_clk.
    localparam SUM3_LATENCY  = 4;
    localparam RECIP_LATENCY = 5;
    localparam MUL_LATENCY   = 3;
    localparam SUM3_FIRST    = 1;
    localparam RECIP_FIRST   = SUM3_FIRST + SUM3_LATENCY;
    localparam MUL_FIRST     = RECIP_FIRST + RECIP_LATENCY;
    localparam LATENCY       = MUL_FIRST + MUL_LATENCY;    // 13, in_valid to out_valid

    genvar s;
    genvar p;

    // ------------------------------------------------------------------------
    // Valids and stage clocks
    // ------------------------------------------------------------------------

    reg  [LATENCY-1:0] valid;
    wire [LATENCY-1:0] load = {valid[LATENCY-2:0], in_valid};
    wire [LATENCY-1:0] stage_clk;
    wire               test_enable = scan_en | test_mode;

    always @(posedge clk) begin
        if (reset)
            valid <= {LATENCY{1'b0}};
        else
            valid <= load;
    end

    generate
        for (s = 0; s < LATENCY; s = s + 1) begin : stage_gate
            cps_clock_gate u_gate (
                .clk         (clk),
                .enable      (load[s] | reset | bist_en),
                .test_enable (test_enable),
                .gated_clk   (stage_clk[s])
            );
        end
    endgenerate

    assign out_valid = valid[LATENCY-1];

    // ------------------------------------------------------------------------
    // Plane sums
    // ------------------------------------------------------------------------

    // The planes come from the merge's output multiplexer across the floorplan,
    // so they are registered before any arithmetic. Each plane has its own copy
    // of the offsets to keep the multipliers' fan-out down.
    wire [95:0] plane_value;

    generate
        for (p = 0; p < 3; p = p + 1) begin : plane
            reg [95:0] coefficients;
            reg [6:0]  ox;
            reg [6:0]  oy;

            always @(posedge stage_clk[0]) begin
                coefficients <= in_planes[96*p +: 96];
                ox           <= in_ox;
                oy           <= in_oy;
            end

            cps_fp_sum3 #(
                .N (7),
                .S (4)
            ) u_sum (
                .stage_clk (stage_clk[SUM3_FIRST +: SUM3_LATENCY]),
                .a1        (coefficients[31:0]),
                .k1        (ox),
                .a2        (coefficients[63:32]),
                .k2        (oy),
                .c         (coefficients[95:64]),
                .result    (plane_value[32*p +: 32])
            );
        end
    endgenerate

    wire [31:0] inverse_w = plane_value[31:0];
    wire [31:0] i_over_w  = plane_value[63:32];
    wire [31:0] j_over_w  = plane_value[95:64];

    // ------------------------------------------------------------------------
    // Divide
    // ------------------------------------------------------------------------

    wire [31:0] w;

    cps_fp_recip u_recip (
        .stage_clk (stage_clk[RECIP_FIRST +: RECIP_LATENCY]),
        .x         (inverse_w),
        .result    (w)
    );

    // i/w and j/w wait for the reciprocal
    wire [63:0] numerator_chain [0:RECIP_LATENCY];

    assign numerator_chain[0] = {j_over_w, i_over_w};

    generate
        for (s = 0; s < RECIP_LATENCY; s = s + 1) begin : numerator_delay
            reg [63:0] held;

            always @(posedge stage_clk[RECIP_FIRST + s])
                held <= numerator_chain[s];

            assign numerator_chain[s + 1] = held;
        end
    endgenerate

    cps_fp_mul u_mul_i (
        .stage_clk (stage_clk[MUL_FIRST +: MUL_LATENCY]),
        .x         (numerator_chain[RECIP_LATENCY][31:0]),
        .y         (w),
        .result    (out_i)
    );

    cps_fp_mul u_mul_j (
        .stage_clk (stage_clk[MUL_FIRST +: MUL_LATENCY]),
        .x         (numerator_chain[RECIP_LATENCY][63:32]),
        .y         (w),
        .result    (out_j)
    );

    // w waits for the products
    wire [31:0] w_chain [0:MUL_LATENCY];

    assign w_chain[0] = w;

    generate
        for (s = 0; s < MUL_LATENCY; s = s + 1) begin : w_delay
            reg [31:0] held;

            always @(posedge stage_clk[MUL_FIRST + s])
                held <= w_chain[s];

            assign w_chain[s + 1] = held;
        end
    endgenerate

    assign out_w = w_chain[MUL_LATENCY];

    // ------------------------------------------------------------------------
    // Sideband
    // ------------------------------------------------------------------------

    wire [SIDE_WIDTH-1:0] side_chain [0:LATENCY];

    assign side_chain[0] = in_side;

    generate
        for (s = 0; s < LATENCY; s = s + 1) begin : side_delay
            reg [SIDE_WIDTH-1:0] held;

            always @(posedge stage_clk[s])
                held <= side_chain[s];

            assign side_chain[s + 1] = held;
        end
    endgenerate

    assign out_side = side_chain[LATENCY];

endmodule
