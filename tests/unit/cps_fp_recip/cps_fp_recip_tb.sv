// ============================================================================
// cps_fp_recip_tb.sv : FP32 reciprocal against model vectors
// ============================================================================

module cps_fp_recip_tb;

    localparam LATENCY     = 5;
    localparam MAX_VECTORS = 16384;

    reg clk;
    initial clk = 1'b0;
    always #5 clk = ~clk;

    reg [63:0] vectors [0:MAX_VECTORS-1];
    reg [31:0] count [0:0];

    reg  [31:0] x;
    wire [31:0] result;

    cps_fp_recip u_dut (
        .stage_clk ({LATENCY{clk}}),
        .x         (x),
        .result    (result)
    );

    integer total;
    integer errors;
    integer n;
    reg [63:0] vector;
    reg [1023:0] path;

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
            path = "tests/unit/cps_fp_recip/vectors.hex";
        // Lines that are missing stay all ones, which no vector can be.
        for (n = 0; n < MAX_VECTORS; n = n + 1)
            vectors[n] = {64{1'b1}};
        count[0] = 32'd0;
        $readmemh(path, vectors);
        $readmemh("tests/unit/cps_fp_recip/count.hex", count);
        total = count[0];

        if (!readable(path) || !readable("tests/unit/cps_fp_recip/count.hex")
            || ^count[0] === 1'bx || total < 1 || total > MAX_VECTORS
            || ^vectors[total-1] === 1'bx || &vectors[total-1]) begin
            $display("vector files missing or short");
            $display("BENCH FAIL");
            $fatal(1);
        end

        x = 32'd0;
        for (n = 0; n < total + LATENCY; n = n + 1) begin
            @(negedge clk);
            if (n >= LATENCY) begin
                vector = vectors[n - LATENCY];
                if (result !== vector[31:0]) begin
                    errors = errors + 1;
                    if (errors <= 10)
                        $display("vector %0d: 1 / %08x gave %08x, expected %08x",
                                 n - LATENCY, vector[63:32], result, vector[31:0]);
                end
            end
            if (n < total) begin
                x = vectors[n][63:32];
            end
        end

        $display("%0d vectors, %0d mismatches", total, errors);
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
