// ============================================================================
// cps_fp_recip.v : FP32 reciprocal, table seed and two Newton steps
// ============================================================================

module cps_fp_recip #(
    localparam LATENCY = 5
) (
    input  wire [LATENCY-1:0] stage_clk,
    input  wire [31:0]        x,
    output reg  [31:0]        result
);

    localparam [31:0] CANONICAL_NAN = 32'h7FC0_0000;

    // Seed table, round(131072 / (257 + 2k))
    wire [8:0] seed_table [0:127];

    genvar k;
    generate
        for (k = 0; k < 128; k = k + 1) begin : seed_entry
            localparam integer VALUE = (262144 + 257 + 2 * k) / (2 * (257 + 2 * k));
            assign seed_table[k] = VALUE[8:0];
        end
    endgenerate

    // Operand decode
    wire [7:0] x_exp   = x[30:23];
    wire       special = (x_exp == 8'hFF);
    wire       zero    = (x_exp == 8'h00);

    // Seed error, d1 = 2^24 - m1 T, kept to its 18 significant bits
    wire [8:0]  seed        = seed_table[x[22:16]];
    wire [15:0] m1          = {1'b1, x[22:8]};
    wire [17:0] seed_error  = 18'd0 - m1 * seed;

    // Stage 1
    reg [8:0]  s1_seed;
    reg [17:0] s1_error;
    reg [22:0] s1_fraction;
    reg [7:0]  s1_exp;
    reg        s1_sign;
    reg        s1_special;
    reg        s1_zero;

    always @(posedge stage_clk[0]) begin
        s1_seed     <= seed;
        s1_error    <= seed_error;
        s1_fraction <= x[22:0];
        s1_exp      <= x_exp;
        s1_sign     <= x[31];
        s1_special  <= special;
        s1_zero     <= zero;
    end

    // First step, y1 = (T << 9) + ((T d1) >> 15)
    wire signed [27:0] step1_product = $signed({1'b0, s1_seed}) * $signed(s1_error);
    wire signed [12:0] step1_delta   = step1_product[27:15];
    wire        [17:0] y1            = {s1_seed, 9'd0} + {{5{step1_delta[12]}}, step1_delta};

    // Stage 2
    reg [17:0] s2_y1;
    reg [22:0] s2_fraction;
    reg [7:0]  s2_exp;
    reg        s2_sign;
    reg        s2_special;
    reg        s2_zero;

    always @(posedge stage_clk[1]) begin
        s2_y1       <= y1;
        s2_fraction <= s1_fraction;
        s2_exp      <= s1_exp;
        s2_sign     <= s1_sign;
        s2_special  <= s1_special;
        s2_zero     <= s1_zero;
    end

    // Second error, d2 = 2^41 - M y1, kept to its 27 significant bits
    wire [26:0] step2_error = 27'd0 - {1'b1, s2_fraction} * s2_y1;

    // Stage 3
    reg [17:0] s3_y1;
    reg [26:0] s3_error;
    reg [7:0]  s3_exp;
    reg        s3_sign;
    reg        s3_special;
    reg        s3_zero;

    always @(posedge stage_clk[2]) begin
        s3_y1      <= s2_y1;
        s3_error   <= step2_error;
        s3_exp     <= s2_exp;
        s3_sign    <= s2_sign;
        s3_special <= s2_special;
        s3_zero    <= s2_zero;
    end

    // Second step, y2 = (y1 << 12) + ((y1 d2) >> 29)
    wire signed [45:0] step2_product = $signed({1'b0, s3_y1}) * $signed(s3_error);
    wire signed [16:0] step2_delta   = step2_product[45:29];
    wire        [29:0] y2            = {s3_y1, 12'd0} + {{13{step2_delta[16]}}, step2_delta};

    // Stage 4
    reg [29:0] s4_y2;
    reg [7:0]  s4_exp;
    reg        s4_sign;
    reg        s4_special;
    reg        s4_zero;

    always @(posedge stage_clk[3]) begin
        s4_y2      <= y2;
        s4_exp     <= s3_exp;
        s4_sign    <= s3_sign;
        s4_special <= s3_special;
        s4_zero    <= s3_zero;
    end

    // Every significand gives 2^29 <= y2 < 2^30, so only the lower window is built.
    wire [23:0] sig      = s4_y2[29:6];
    wire        guard    = s4_y2[5];
    wire        sticky   = |s4_y2[4:0];
    wire        round_up = guard & (sticky | sig[0]);
    wire [24:0] rounded  = sig + round_up;

    // 253 - e cannot overflow, and reaches zero only for the largest exponents.
    wire [8:0] exp_result = 9'd253 - s4_exp + rounded[24];
    wire       underflow  = exp_result[8] | (exp_result == 9'd0);

    // Stage 5
    always @(posedge stage_clk[4]) begin
        if (s4_special)
            result <= CANONICAL_NAN;
        else if (s4_zero)
            result <= {s4_sign, 8'hFF, 23'd0};
        else if (underflow)
            result <= {s4_sign, 31'd0};
        else
            result <= {s4_sign, exp_result[7:0], rounded[22:0]};
    end

endmodule
