// ============================================================================
// cps_fp_sum3.v : Two scaled products plus a constant, rounded once
// ============================================================================

module cps_fp_sum3 #(
    parameter  N       = 7,
    parameter  S       = 4,
    localparam LATENCY = 4
) (
    input  wire [LATENCY-1:0] stage_clk,
    input  wire [31:0]        a1,
    input  wire [N-1:0]       k1,
    input  wire [31:0]        a2,
    input  wire [N-1:0]       k2,
    input  wire [31:0]        c,
    output reg  [31:0]        result
);

    localparam [31:0] CANONICAL_NAN = 32'h7FC0_0000;

    // Window sizes
    localparam G          = 8;
    localparam TERM_WIDTH = 24 + N;
    localparam WIDTH      = TERM_WIDTH + G;
    localparam ABS_WIDTH  = WIDTH + 2;
    localparam SUM_WIDTH  = WIDTH + 3;
    localparam SHIFT_BITS = $clog2(WIDTH + 1);
    localparam LZ_BITS    = $clog2(ABS_WIDTH + 1);

    // Operand decode
    wire [7:0] e1 = a1[30:23];
    wire [7:0] e2 = a2[30:23];
    wire [7:0] e3 = c[30:23];

    wire special = (e1 == 8'hFF) | (e2 == 8'hFF) | (e3 == 8'hFF);

    wire live1 = (e1 != 8'h00) & (k1 != {N{1'b0}});
    wire live2 = (e2 != 8'h00) & (k2 != {N{1'b0}});
    wire live3 = (e3 != 8'h00);

    // Products are formed whatever the exponent; a zero term is shifted out below.
    wire [TERM_WIDTH-1:0] p1 = {1'b1, a1[22:0]} * k1;
    wire [TERM_WIDTH-1:0] p2 = {1'b1, a2[22:0]} * k2;

    // Top exponents, biased, with 0 for a zero term
    wire [8:0] x1 = live1 ? e1 + (N - S) : 9'd0;
    wire [8:0] x2 = live2 ? e2 + (N - S) : 9'd0;
    wire [8:0] x3 = live3 ? {1'b0, e3}   : 9'd0;

    wire       first_12 = x1 >= x2;
    wire       first_13 = x1 >= x3;
    wire       first_23 = x2 >= x3;
    wire [8:0] x_max    = (first_12 & first_13) ? x1 :
                          (~first_12 & first_23) ? x2 : x3;

    wire [8:0] gap1 = x_max - x1;
    wire [8:0] gap2 = x_max - x2;
    wire [8:0] gap3 = x_max - x3;

    // A shift of the full window clears a term.
    localparam [SHIFT_BITS-1:0] CLEAR = WIDTH;

    wire [SHIFT_BITS-1:0] shift1 = (~live1 | (gap1 >= WIDTH)) ? CLEAR : gap1[SHIFT_BITS-1:0];
    wire [SHIFT_BITS-1:0] shift2 = (~live2 | (gap2 >= WIDTH)) ? CLEAR : gap2[SHIFT_BITS-1:0];
    wire [SHIFT_BITS-1:0] shift3 = (~live3 | (gap3 >= WIDTH)) ? CLEAR : gap3[SHIFT_BITS-1:0];

    // Stage 1
    reg [TERM_WIDTH-1:0] s1_p1;
    reg [TERM_WIDTH-1:0] s1_p2;
    reg [22:0]           s1_f3;
    reg [SHIFT_BITS-1:0] s1_shift1;
    reg [SHIFT_BITS-1:0] s1_shift2;
    reg [SHIFT_BITS-1:0] s1_shift3;
    reg [2:0]            s1_negative;
    reg [8:0]            s1_exp;
    reg                  s1_special;

    always @(posedge stage_clk[0]) begin
        s1_p1       <= p1;
        s1_p2       <= p2;
        s1_f3       <= c[22:0];
        s1_shift1   <= shift1;
        s1_shift2   <= shift2;
        s1_shift3   <= shift3;
        s1_negative <= {c[31], a2[31], a1[31]};
        s1_exp      <= x_max;
        s1_special  <= special;
    end

    // Align, truncating below the window
    wire [WIDTH-1:0] q1 = {s1_p1, {G{1'b0}}} >> s1_shift1;
    wire [WIDTH-1:0] q2 = {s1_p2, {G{1'b0}}} >> s1_shift2;
    wire [WIDTH-1:0] q3 = {1'b1, s1_f3, {(N + G){1'b0}}} >> s1_shift3;

    // Signed sum, each negation as complement plus one
    wire [SUM_WIDTH-1:0] t1 = {3'b000, q1} ^ {SUM_WIDTH{s1_negative[0]}};
    wire [SUM_WIDTH-1:0] t2 = {3'b000, q2} ^ {SUM_WIDTH{s1_negative[1]}};
    wire [SUM_WIDTH-1:0] t3 = {3'b000, q3} ^ {SUM_WIDTH{s1_negative[2]}};
    wire [1:0]           negative_count = s1_negative[0] + s1_negative[1] + s1_negative[2];
    wire [SUM_WIDTH-1:0] sum = t1 + t2 + t3 + {{(SUM_WIDTH - 2){1'b0}}, negative_count};

    // Stage 2
    reg [SUM_WIDTH-1:0] s2_sum;
    reg [8:0]           s2_exp;
    reg                 s2_special;

    always @(posedge stage_clk[1]) begin
        s2_sum     <= sum;
        s2_exp     <= s1_exp;
        s2_special <= s1_special;
    end

    // Magnitude and leading zeros
    wire                 sum_sign  = s2_sum[SUM_WIDTH-1];
    wire [ABS_WIDTH-1:0] magnitude = sum_sign ? 0 - s2_sum[ABS_WIDTH-1:0] : s2_sum[ABS_WIDTH-1:0];

    reg [LZ_BITS-1:0] leading_zeros;
    integer b;
    always @(*) begin
        leading_zeros = ABS_WIDTH[LZ_BITS-1:0];
        for (b = 0; b < ABS_WIDTH; b = b + 1)
            if (magnitude[b])
                leading_zeros = ABS_WIDTH[LZ_BITS-1:0] - 1'b1 - b[LZ_BITS-1:0];
    end

    // Stage 3
    reg [ABS_WIDTH-1:0] s3_magnitude;
    reg [LZ_BITS-1:0]   s3_leading_zeros;
    reg                 s3_sign;
    reg [8:0]           s3_exp;
    reg                 s3_special;

    always @(posedge stage_clk[2]) begin
        s3_magnitude     <= magnitude;
        s3_leading_zeros <= leading_zeros;
        s3_sign          <= sum_sign;
        s3_exp           <= s2_exp;
        s3_special       <= s2_special;
    end

    // Normalize so the leading one sits at the top bit
    wire [ABS_WIDTH-1:0] normal = s3_magnitude << s3_leading_zeros;
    wire [23:0]          sig    = normal[ABS_WIDTH-1 -: 24];
    wire                 guard  = normal[ABS_WIDTH-25];
    wire                 sticky = |normal[ABS_WIDTH-26:0];
    wire                 empty  = ~normal[ABS_WIDTH-1];

    // Round to nearest even
    wire        round_up = guard & (sticky | sig[0]);
    wire [24:0] rounded  = sig + round_up;

    // Exponent is the top term's plus two, less the leading zeros.
    wire signed [10:0] exp_result = $signed({2'b00, s3_exp}) + 11'sd2
                                  - $signed({{(11 - LZ_BITS){1'b0}}, s3_leading_zeros})
                                  + $signed({10'd0, rounded[24]});
    wire               underflow  = exp_result < 11'sd1;
    wire               overflow   = exp_result > 11'sd254;

    // Stage 4
    always @(posedge stage_clk[3]) begin
        if (s3_special)
            result <= CANONICAL_NAN;
        else if (empty)
            result <= 32'd0;
        else if (underflow)
            result <= {s3_sign, 31'd0};
        else if (overflow)
            result <= {s3_sign, 8'hFF, 23'd0};
        else
            result <= {s3_sign, exp_result[7:0], rounded[22:0]};
    end

endmodule
