// ============================================================================
// cps_fp_sum3_tb.sv : Three-term sum in all three settings
// ============================================================================

module cps_fp_sum3_tb;

    localparam LATENCY     = 4;
    localparam MAX_VECTORS = 8192;
    localparam SETTINGS    = 3;

    reg clk;
    initial clk = 1'b0;
    always #5 clk = ~clk;

    // Vectors are a1, k1, a2, k2, c and the expected sum, with k in 16 bits.
    reg [159:0] rebase_vectors     [0:MAX_VECTORS-1];
    reg [159:0] plane_vectors      [0:MAX_VECTORS-1];
    reg [159:0] derivative_vectors [0:MAX_VECTORS-1];
    reg [31:0]  count [0:SETTINGS-1];

    reg  [31:0] a1     [0:SETTINGS-1];
    reg  [15:0] k1     [0:SETTINGS-1];
    reg  [31:0] a2     [0:SETTINGS-1];
    reg  [15:0] k2     [0:SETTINGS-1];
    reg  [31:0] c      [0:SETTINGS-1];
    wire [31:0] result [0:SETTINGS-1];

    cps_fp_sum3 #(.N(12), .S(0)) u_rebase (
        .stage_clk ({LATENCY{clk}}),
        .a1        (a1[0]),
        .k1        (k1[0][11:0]),
        .a2        (a2[0]),
        .k2        (k2[0][11:0]),
        .c         (c[0]),
        .result    (result[0])
    );

    cps_fp_sum3 #(.N(7), .S(4)) u_plane (
        .stage_clk ({LATENCY{clk}}),
        .a1        (a1[1]),
        .k1        (k1[1][6:0]),
        .a2        (a2[1]),
        .k2        (k2[1][6:0]),
        .c         (c[1]),
        .result    (result[1])
    );

    cps_fp_sum3 #(.N(3), .S(0)) u_derivative (
        .stage_clk ({LATENCY{clk}}),
        .a1        (a1[2]),
        .k1        (k1[2][2:0]),
        .a2        (a2[2]),
        .k2        (k2[2][2:0]),
        .c         (c[2]),
        .result    (result[2])
    );

    integer total [0:SETTINGS-1];
    integer longest;
    integer errors;
    integer n;
    integer m;
    reg [159:0] vector;
    reg [1023:0] path;

    function [159:0] pick(input integer setting, input integer index);
        case (setting)
            0:       pick = rebase_vectors[index];
            1:       pick = plane_vectors[index];
            default: pick = derivative_vectors[index];
        endcase
    endfunction

    function readable(input [1023:0] name);
        integer fd;
        begin
            fd = $fopen(name, "r");
            readable = fd != 0;
            if (fd != 0)
                $fclose(fd);
        end
    endfunction

    initial begin
        errors = 0;
        if (!$value$plusargs("vectors=%s", path))
            path = "tests/unit/cps_fp_sum3/vectors_rebase.hex";
        // Lines that are missing stay all ones, which no vector can be.
        for (n = 0; n < MAX_VECTORS; n = n + 1) begin
            rebase_vectors[n]     = {160{1'b1}};
            plane_vectors[n]      = {160{1'b1}};
            derivative_vectors[n] = {160{1'b1}};
        end
        for (m = 0; m < SETTINGS; m = m + 1)
            count[m] = 32'd0;
        $readmemh(path, rebase_vectors);
        $readmemh("tests/unit/cps_fp_sum3/vectors_plane.hex", plane_vectors);
        $readmemh("tests/unit/cps_fp_sum3/vectors_derivative.hex", derivative_vectors);
        $readmemh("tests/unit/cps_fp_sum3/count.hex", count);

        longest = 0;
        for (m = 0; m < SETTINGS; m = m + 1) begin
            total[m] = count[m];
            if (!readable(path) || !readable("tests/unit/cps_fp_sum3/vectors_plane.hex")
                || !readable("tests/unit/cps_fp_sum3/vectors_derivative.hex")
                || !readable("tests/unit/cps_fp_sum3/count.hex")
                || ^count[m] === 1'bx || total[m] < 1 || total[m] > MAX_VECTORS
                || ^pick(m, total[m] - 1) === 1'bx || &pick(m, total[m] - 1)) begin
                $display("vector files missing or short");
                $display("BENCH FAIL");
                $fatal(1);
            end
            if (total[m] > longest)
                longest = total[m];
            a1[m] = 32'd0;
            k1[m] = 16'd0;
            a2[m] = 32'd0;
            k2[m] = 16'd0;
            c[m]  = 32'd0;
        end

        for (n = 0; n < longest + LATENCY; n = n + 1) begin
            @(negedge clk);
            for (m = 0; m < SETTINGS; m = m + 1) begin
                if (n >= LATENCY && n - LATENCY < total[m]) begin
                    vector = pick(m, n - LATENCY);
                    if (result[m] !== vector[31:0]) begin
                        errors = errors + 1;
                        if (errors <= 10)
                            $display("setting %0d vector %0d: %08x %04x %08x %04x %08x gave %08x, expected %08x",
                                     m, n - LATENCY, vector[159:128], vector[127:112], vector[111:80],
                                     vector[79:64], vector[63:32], result[m], vector[31:0]);
                    end
                end
                if (n < total[m]) begin
                    vector = pick(m, n);
                    a1[m] = vector[159:128];
                    k1[m] = vector[127:112];
                    a2[m] = vector[111:80];
                    k2[m] = vector[79:64];
                    c[m]  = vector[63:32];
                end
            end
        end

        $display("%0d, %0d and %0d vectors, %0d mismatches", total[0], total[1], total[2], errors);
        if (errors == 0) begin
            $display("BENCH PASS");
            $finish;
        end else begin
            $display("BENCH FAIL");
            $fatal(1);
        end
    end

    // Watchdog
    initial begin
        #((MAX_VECTORS + 100) * 10);
        $display("watchdog expired");
        $display("BENCH FAIL");
        $fatal(1);
    end

endmodule
