// ============================================================================
// cps_derivative.v : Quad derivatives and quad beat assembly
// ============================================================================

module cps_derivative #(
    parameter LANES = 2
) (
    input  wire                 clk,
    input  wire                 reset,
    input  wire                 scan_en,
    input  wire                 test_mode,
    input  wire                 bist_en,
    input  wire [LANES-1:0]     lane_valid,
    input  wire [32*LANES-1:0]  lane_w,
    input  wire [32*LANES-1:0]  lane_i,
    input  wire [32*LANES-1:0]  lane_j,
    input  wire [106*LANES-1:0] lane_side,
    input  wire                 grad_valid,
    input  wire [191:0]         grad_data,
    output reg                  body_valid,
    output wire [319:0]         body_data,
    output wire                 derivative_valid,
    output wire [63:0]          derivative_data
);

    localparam MUL_LATENCY  = 3;
    localparam SUM3_LATENCY = 4;
    localparam SUM3_FIRST   = MUL_LATENCY;
    localparam SCALE_FIRST  = SUM3_FIRST + SUM3_LATENCY;
    localparam LATENCY      = SCALE_FIRST + MUL_LATENCY;

    // Eight entries cover every quad in flight through a lane of up to 16
    // stages at full rate; an entry is written in the cycle it is read.
    localparam QUEUE_DEPTH = 8;

    genvar s;
    genvar e;

    wire test_enable = scan_en | test_mode;

    // ------------------------------------------------------------------------
    // Lane 0 fields
    // ------------------------------------------------------------------------

    wire [105:0] side           = lane_side[105:0];
    wire [1:0]   pixel          = side[66:65];
    wire         pixel_0_leaves = lane_valid[0] & (pixel == 2'd0);

    // ------------------------------------------------------------------------
    // Gradient queue
    // ------------------------------------------------------------------------

    // The queue, the quad register and the pair register hold their contents
    // only through their clock gates, so reset, BIST and scan overwrite them.
    // No quad is in flight in those modes.

    reg  [3:0]   write_pointer;
    reg  [3:0]   read_pointer;
    wire [191:0] queue_entry [0:QUEUE_DEPTH-1];

    always @(posedge clk) begin
        if (reset) begin
            write_pointer <= 4'd0;
            read_pointer  <= 4'd0;
        end else begin
            if (grad_valid)
                write_pointer <= write_pointer + 4'd1;
            if (pixel_0_leaves)
                read_pointer <= read_pointer + 4'd1;
        end
    end

    generate
        for (e = 0; e < QUEUE_DEPTH; e = e + 1) begin : queue
            wire        entry_clk;
            reg [191:0] gradients;

            cps_clock_gate u_gate (
                .clk         (clk),
                .enable      ((grad_valid & (write_pointer[2:0] == e)) | reset | bist_en),
                .test_enable (test_enable),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk)
                gradients <= grad_data;

            assign queue_entry[e] = gradients;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Quad register, loaded as pixel 0 leaves lane 0
    // ------------------------------------------------------------------------

    // End-only quads load zeros, so their derivatives come out as +0.
    wire         no_pixels = side[105];
    wire [191:0] head      = no_pixels ? 192'd0 : queue_entry[read_pointer[2:0]];
    wire [95:0]  head_a    = {head[159:128], head[95:64], head[31:0]};
    wire [95:0]  head_b    = {head[191:160], head[127:96], head[63:32]};

    wire        quad_clk;
    reg  [31:0] quad_w;
    reg  [31:0] quad_i;
    reg  [31:0] quad_j;
    reg  [95:0] quad_b;

    cps_clock_gate u_quad_gate (
        .clk         (clk),
        .enable      (pixel_0_leaves | reset | bist_en),
        .test_enable (test_enable),
        .gated_clk   (quad_clk)
    );

    always @(posedge quad_clk) begin
        quad_w <= no_pixels ? 32'd0 : lane_w[31:0];
        quad_i <= no_pixels ? 32'd0 : lane_i[31:0];
        quad_j <= no_pixels ? 32'd0 : lane_j[31:0];
        quad_b <= head_b;
    end

    // ------------------------------------------------------------------------
    // Pixel pairs
    // ------------------------------------------------------------------------

    // Pixel A is the first of the pair, pixel B the second; each is i, j,
    // coverage and helper.
    wire [128:0] pixel_a;
    wire [128:0] pixel_b;
    wire         pair_ready;
    wire [95:0]  slopes_a;

    generate
        if (LANES == 2) begin : two_lanes
            assign pixel_a    = {side[64], side[63:0], lane_j[31:0], lane_i[31:0]};
            assign pixel_b    = {lane_side[170], lane_side[169:106], lane_j[63:32], lane_i[63:32]};
            assign pair_ready = lane_valid[0];
            assign slopes_a   = head_a;
        end else begin : one_lane
            // Pixels 0 and 2 wait here for pixels 1 and 3.
            wire        first_clk;
            wire        first_of_pair = lane_valid[0] & ~pixel[0];
            reg [128:0] first;

            cps_clock_gate u_first_gate (
                .clk         (clk),
                .enable      (first_of_pair | reset | bist_en),
                .test_enable (test_enable),
                .gated_clk   (first_clk)
            );

            always @(posedge first_clk)
                first <= {side[64], side[63:0], lane_j[31:0], lane_i[31:0]};

            // Beat 0 forms a cycle after pixel 0 left, so its a coefficients
            // are kept as well.
            reg [95:0] quad_a;

            always @(posedge quad_clk)
                quad_a <= head_a;

            assign pixel_a    = first;
            assign pixel_b    = {side[64], side[63:0], lane_j[31:0], lane_i[31:0]};
            assign pair_ready = lane_valid[0] & pixel[0];
            assign slopes_a   = quad_a;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Body register
    // ------------------------------------------------------------------------

    // End-only quads keep only their header and flags.
    wire [128:0] kept_a = no_pixels ? 129'd0 : pixel_a;
    wire [128:0] kept_b = no_pixels ? 129'd0 : pixel_b;

    wire [41:0] header = {no_pixels, side[104], side[103], kept_b[128], kept_a[128],
                          pixel[1], side[102:99], side[98:91], side[90:79], side[78:67]};

    wire         body_clk;
    reg  [297:0] body;

    always @(posedge clk) begin
        if (reset)
            body_valid <= 1'b0;
        else
            body_valid <= pair_ready;
    end

    cps_clock_gate u_body_gate (
        .clk         (clk),
        .enable      (pair_ready | reset | bist_en),
        .test_enable (test_enable),
        .gated_clk   (body_clk)
    );

    // Beat 0 takes the a coefficients and the coarse width, beat 1 the b
    // coefficients and the height.
    wire [1:0] spacing_log  = pixel[1] ? side[100:99] : side[102:101];
    wire [2:0] spacing_next = (spacing_log == 2'd0) ? 3'd1 :
                              (spacing_log == 2'd1) ? 3'd2 : 3'd4;

    reg [2:0]  spacing;
    reg [31:0] slope_w;
    reg [31:0] slope_i;
    reg [31:0] slope_j;

    always @(posedge body_clk) begin
        body                        <= {header, kept_b[127:0], kept_a[127:0]};
        spacing                     <= spacing_next;
        {slope_j, slope_i, slope_w} <= pixel[1] ? quad_b : slopes_a;
    end

    // ------------------------------------------------------------------------
    // Pipeline valids and stage clocks
    // ------------------------------------------------------------------------

    reg  [LATENCY-1:0] valid;
    wire [LATENCY-1:0] load = {valid[LATENCY-2:0], body_valid};
    wire [LATENCY-1:0] stage_clk;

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

    assign derivative_valid = valid[LATENCY-1];

    // ------------------------------------------------------------------------
    // t = value0 times the 1/w slope
    // ------------------------------------------------------------------------

    wire [31:0] t_i;
    wire [31:0] t_j;

    cps_fp_mul u_t_i (
        .stage_clk (stage_clk[0 +: MUL_LATENCY]),
        .x         (quad_i),
        .y         (slope_w),
        .result    (t_i)
    );

    cps_fp_mul u_t_j (
        .stage_clk (stage_clk[0 +: MUL_LATENCY]),
        .x         (quad_j),
        .y         (slope_w),
        .result    (t_j)
    );

    wire [66:0] slope_chain [0:MUL_LATENCY];

    assign slope_chain[0] = {spacing, slope_j, slope_i};

    generate
        for (s = 0; s < MUL_LATENCY; s = s + 1) begin : slope_delay
            reg [66:0] held;

            always @(posedge stage_clk[s])
                held <= slope_chain[s];

            assign slope_chain[s + 1] = held;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Slope times spacing, less t times spacing
    // ------------------------------------------------------------------------

    wire [31:0] slope_i_late = slope_chain[MUL_LATENCY][31:0];
    wire [31:0] slope_j_late = slope_chain[MUL_LATENCY][63:32];
    wire [2:0]  spacing_late = slope_chain[MUL_LATENCY][66:64];
    wire [31:0] change_i;
    wire [31:0] change_j;

    cps_fp_sum3 #(
        .N (3),
        .S (0)
    ) u_change_i (
        .stage_clk (stage_clk[SUM3_FIRST +: SUM3_LATENCY]),
        .a1        (slope_i_late),
        .k1        (spacing_late),
        .a2        ({~t_i[31], t_i[30:0]}),
        .k2        (spacing_late),
        .c         (32'd0),
        .result    (change_i)
    );

    cps_fp_sum3 #(
        .N (3),
        .S (0)
    ) u_change_j (
        .stage_clk (stage_clk[SUM3_FIRST +: SUM3_LATENCY]),
        .a1        (slope_j_late),
        .k1        (spacing_late),
        .a2        ({~t_j[31], t_j[30:0]}),
        .k2        (spacing_late),
        .c         (32'd0),
        .result    (change_j)
    );

    // ------------------------------------------------------------------------
    // Scale by w0
    // ------------------------------------------------------------------------

    wire [31:0] w_chain [0:SCALE_FIRST];

    assign w_chain[0] = quad_w;

    generate
        for (s = 0; s < SCALE_FIRST; s = s + 1) begin : w_delay
            reg [31:0] held;

            always @(posedge stage_clk[s])
                held <= w_chain[s];

            assign w_chain[s + 1] = held;
        end
    endgenerate

    wire [31:0] di;
    wire [31:0] dj;

    cps_fp_mul u_scale_i (
        .stage_clk (stage_clk[SCALE_FIRST +: MUL_LATENCY]),
        .x         (w_chain[SCALE_FIRST]),
        .y         (change_i),
        .result    (di)
    );

    cps_fp_mul u_scale_j (
        .stage_clk (stage_clk[SCALE_FIRST +: MUL_LATENCY]),
        .x         (w_chain[SCALE_FIRST]),
        .y         (change_j),
        .result    (dj)
    );

    // ------------------------------------------------------------------------
    // Beat parts
    // ------------------------------------------------------------------------

    // The body leaves the cycle after the lanes give it, and the derivatives
    // follow it into the same staging entry LATENCY cycles later.
    assign body_data       = {22'd0, body};
    assign derivative_data = {dj, di};

    // ------------------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------------------

    wire [3:0] queue_count = write_pointer - read_pointer;

    queue_room: assert property (@(posedge clk) disable iff (reset !== 1'b0)
        grad_valid & ~pixel_0_leaves |-> queue_count < QUEUE_DEPTH)
        else $error("gradient queue overrun");

    queue_filled: assert property (@(posedge clk) disable iff (reset !== 1'b0)
        pixel_0_leaves |-> queue_count != 4'd0)
        else $error("pixel 0 left lane 0 with no gradients queued");

endmodule
