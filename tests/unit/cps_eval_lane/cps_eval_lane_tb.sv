// ============================================================================
// cps_eval_lane_tb.sv : Evaluation lane against model vectors
// ============================================================================

module cps_eval_lane_tb;

    localparam LATENCY     = 13;
    localparam SIDE_WIDTH  = 106;
    localparam MAX_VECTORS = 8192;
    localparam RESET_AT    = 1500;
    localparam TEST_FROM   = 3000;

    reg clk;
    initial clk = 1'b0;
    always #5 clk = ~clk;

    reg                   reset;
    reg                   scan_en;
    reg                   test_mode;
    reg                   bist_en;
    reg                   in_valid;
    reg  [287:0]          in_planes;
    reg  [6:0]            in_ox;
    reg  [6:0]            in_oy;
    reg  [SIDE_WIDTH-1:0] in_side;
    wire                  out_valid;
    wire [31:0]           out_w;
    wire [31:0]           out_i;
    wire [31:0]           out_j;
    wire [SIDE_WIDTH-1:0] out_side;

    cps_eval_lane #(
        .SIDE_WIDTH (SIDE_WIDTH)
    ) u_dut (
        .clk       (clk),
        .reset     (reset),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .bist_en   (bist_en),
        .in_valid  (in_valid),
        .in_planes (in_planes),
        .in_ox     (in_ox),
        .in_oy     (in_oy),
        .in_side   (in_side),
        .out_valid (out_valid),
        .out_w     (out_w),
        .out_i     (out_i),
        .out_j     (out_j),
        .out_side  (out_side)
    );

    // Vectors are planes, ox, oy, sideband and the expected w, i and j.
    reg [511:0] vectors [0:MAX_VECTORS-1];
    reg [31:0]  count [0:0];
    integer     issue_cycle [0:MAX_VECTORS-1];

    integer total;
    integer issued;
    integer checked;
    integer dropped;
    integer errors;
    integer cycle;
    integer idle;
    reg [511:0] vector;
    reg [1023:0] path;

    task check_output;
        begin
            if (out_valid === 1'bx) begin
                errors = errors + 1;
                $display("cycle %0d: out_valid unknown", cycle);
            end else if (out_valid) begin
                if (checked >= issued) begin
                    errors = errors + 1;
                    $display("cycle %0d: output with nothing in flight", cycle);
                end else begin
                    vector = vectors[checked];
                    if (cycle - issue_cycle[checked] != LATENCY
                        || out_side !== vector[96 +: SIDE_WIDTH]
                        || out_w !== vector[95:64]
                        || out_i !== vector[63:32]
                        || out_j !== vector[31:0]) begin
                        errors = errors + 1;
                        if (errors <= 10)
                            $display("vector %0d after %0d cycles: w %08x i %08x j %08x, expected %08x %08x %08x",
                                     checked, cycle - issue_cycle[checked], out_w, out_i, out_j,
                                     vector[95:64], vector[63:32], vector[31:0]);
                    end
                    checked = checked + 1;
                end
            end
        end
    endtask

    task drive(input busy);
        begin
            in_valid = busy;
            if (busy) begin
                vector      = vectors[issued];
                in_planes   = vector[511:224];
                in_ox       = vector[222:216];
                in_oy       = vector[214:208];
                in_side     = vector[96 +: SIDE_WIDTH];
                issue_cycle[issued] = cycle;
                issued      = issued + 1;
            end else begin
                in_planes   = {9{$random}};
                in_ox       = $random;
                in_oy       = $random;
                in_side     = {4{$random}};
            end
        end
    endtask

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
        errors  = 0;
        issued  = 0;
        checked = 0;
        dropped = 0;
        if (!$value$plusargs("vectors=%s", path))
            path = "tests/unit/cps_eval_lane/vectors.hex";
        // Lines that are missing stay all ones, which no vector can be.
        for (idle = 0; idle < MAX_VECTORS; idle = idle + 1)
            vectors[idle] = {512{1'b1}};
        count[0] = 32'd0;
        $readmemh(path, vectors);
        $readmemh("tests/unit/cps_eval_lane/count.hex", count);
        total = count[0];

        if (!readable(path) || !readable("tests/unit/cps_eval_lane/count.hex")
            || ^count[0] === 1'bx || total <= TEST_FROM || total > MAX_VECTORS
            || ^vectors[total-1] === 1'bx || &vectors[total-1]) begin
            $display("vector files missing or short");
            $display("BENCH FAIL");
            $fatal(1);
        end

        reset     = 1'b1;
        scan_en   = 1'b0;
        test_mode = 1'b0;
        bist_en   = 1'b0;
        drive(1'b0);
        cycle = 0;
        repeat (3) begin
            @(negedge clk);
            cycle = cycle + 1;
        end
        reset = 1'b0;

        // Random bubbles; a reset in mid-stream; test enables toggling late on
        while (issued < total) begin
            @(negedge clk);
            cycle = cycle + 1;
            check_output;
            if (issued == RESET_AT && reset == 1'b0 && dropped == 0) begin
                dropped = issued - checked;
                checked = issued;
                reset   = 1'b1;
                drive(1'b0);
            end else begin
                reset = 1'b0;
                if (issued >= TEST_FROM) begin
                    bist_en   = ($random % 4) == 0;
                    scan_en   = ($random % 8) == 0;
                    test_mode = ($random % 8) == 0;
                end
                drive(($random % 4) != 0);
            end
        end

        // Drain
        for (idle = 0; idle < LATENCY + 4; idle = idle + 1) begin
            @(negedge clk);
            cycle = cycle + 1;
            check_output;
            drive(1'b0);
            bist_en   = 1'b0;
            scan_en   = 1'b0;
            test_mode = 1'b0;
        end

        if (checked != issued || dropped == 0) begin
            errors = errors + 1;
            $display("%0d of %0d vectors came out, %0d dropped at the reset", checked, issued, dropped);
        end

        $display("%0d vectors, %0d dropped by the reset, %0d mismatches", total, dropped, errors);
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
        #((MAX_VECTORS * 2 + 100) * 10);
        $display("watchdog expired");
        $display("BENCH FAIL");
        $fatal(1);
    end

endmodule
