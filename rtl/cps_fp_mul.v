// ============================================================================
// cps_fp_mul.v : FP32 multiplier, flush to zero
// ============================================================================

module cps_fp_mul #(
    localparam LATENCY = 3
) (
    input  wire [LATENCY-1:0] stage_clk,
    input  wire [31:0]        x,
    input  wire [31:0]        y,
    output reg  [31:0]        result
);

    localparam [31:0] CANONICAL_NAN = 32'h7FC0_0000;

    // Operand decode
    wire [7:0] x_exp = x[30:23];
    wire [7:0] y_exp = y[30:23];

    wire special = (x_exp == 8'hFF) | (y_exp == 8'hFF);
    wire zero    = (x_exp == 8'h00) | (y_exp == 8'h00);

    wire [23:0] x_sig = {1'b1, x[22:0]};
    wire [35:0] product_high = x_sig * {1'b1, y[22:12]};
    wire [35:0] product_low  = x_sig * y[11:0];
    wire [8:0]  exp_sum      = x_exp + y_exp;

    // Stage 1
    reg [35:0] s1_product_high;
    reg [35:0] s1_product_low;
    reg [8:0]  s1_exp_sum;
    reg        s1_sign;
    reg        s1_special;
    reg        s1_zero;

    always @(posedge stage_clk[0]) begin
        s1_product_high <= product_high;
        s1_product_low  <= product_low;
        s1_exp_sum      <= exp_sum;
        s1_sign         <= x[31] ^ y[31];
        s1_special      <= special;
        s1_zero         <= zero;
    end

    // Full product
    wire [47:0] product = {s1_product_high + {12'd0, s1_product_low[35:12]}, s1_product_low[11:0]};

    // Normalize
    wire        top    = product[47];
    wire [23:0] sig    = top ? product[47:24] : product[46:23];
    wire        guard  = top ? product[23]    : product[22];
    wire        sticky = top ? |product[22:0] : |product[21:0];

    // Stage 2
    reg [23:0] s2_sig;
    reg        s2_guard;
    reg        s2_sticky;
    reg [9:0]  s2_exp_sum;
    reg        s2_sign;
    reg        s2_special;
    reg        s2_zero;

    always @(posedge stage_clk[1]) begin
        s2_sig     <= sig;
        s2_guard   <= guard;
        s2_sticky  <= sticky;
        s2_exp_sum <= s1_exp_sum + top;
        s2_sign    <= s1_sign;
        s2_special <= s1_special;
        s2_zero    <= s1_zero;
    end

    // Round to nearest even
    wire        round_up = s2_guard & (s2_sticky | s2_sig[0]);
    wire [24:0] rounded  = s2_sig + round_up;

    // A carry leaves 0x1000000, whose low 23 bits are already the fraction.
    wire [9:0] exp_biased = s2_exp_sum + rounded[24];
    wire       underflow  = exp_biased < 10'd128;
    wire       overflow   = exp_biased > 10'd381;
    wire [7:0] exp_out    = exp_biased[7:0] + 8'd129;

    // Stage 3
    always @(posedge stage_clk[2]) begin
        if (s2_special)
            result <= CANONICAL_NAN;
        else if (s2_zero | underflow)
            result <= {s2_sign, 31'd0};
        else if (overflow)
            result <= {s2_sign, 8'hFF, 23'd0};
        else
            result <= {s2_sign, exp_out, rounded[22:0]};
    end

endmodule
