// ============================================================================
// cps_tile_setup_tb.sv : Tile setup rebase against model vectors
// ============================================================================

module cps_tile_setup_tb;

    localparam LATENCY     = 6;
    localparam MAX_VECTORS = 8192;
    localparam RESET_AT    = 1000;

    reg clk;
    initial clk = 1'b0;
    always #5 clk = ~clk;

    reg          reset;
    reg          in_valid;
    reg  [8:0]   in_tile_x;
    reg  [8:0]   in_tile_y;
    reg  [287:0] coef_planes;
    wire         out_valid;
    wire [287:0] out_planes;

    cps_tile_setup u_dut (
        .clk         (clk),
        .reset       (reset),
        .in_valid    (in_valid),
        .in_tile_x   (in_tile_x),
        .in_tile_y   (in_tile_y),
        .coef_planes (coef_planes),
        .out_valid   (out_valid),
        .out_planes  (out_planes)
    );

    // Vectors are tile_x, tile_y (16 bits each), the planes and the rebased planes.
    reg [607:0] vectors [0:MAX_VECTORS-1];
    reg [31:0]  count [0:0];
    integer     issue_cycle [0:MAX_VECTORS-1];

    integer total;
    integer issued;
    integer checked;
    integer dropped;
    integer errors;
    integer cycle;
    integer idle;
    integer pending;
    reg [607:0] vector;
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
                    if (cycle - issue_cycle[checked] != LATENCY || out_planes !== vector[287:0]) begin
                        errors = errors + 1;
                        if (errors <= 10)
                            $display("vector %0d after %0d cycles: c' %08x %08x %08x, expected %08x %08x %08x",
                                     checked, cycle - issue_cycle[checked], out_planes[95:64],
                                     out_planes[191:160], out_planes[287:256], vector[95:64],
                                     vector[191:160], vector[287:256]);
                    end
                    checked = checked + 1;
                end
            end
        end
    endtask

    // Cycle 1 takes the tile, cycle 2 the coefficients of the tile before.
    task drive(input busy);
        begin
            if (pending >= 0)
                coef_planes = vectors[pending][575:288];
            else
                coef_planes = {9{$random}};
            pending  = -1;
            in_valid = busy;
            if (busy) begin
                vector    = vectors[issued];
                in_tile_x = vector[600:592];
                in_tile_y = vector[584:576];
                pending   = issued;
                issue_cycle[issued] = cycle;
                issued    = issued + 1;
            end else begin
                in_tile_x = $random;
                in_tile_y = $random;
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
        pending = -1;
        if (!$value$plusargs("vectors=%s", path))
            path = "tests/unit/cps_tile_setup/vectors.hex";
        // Lines that are missing stay all ones, which no vector can be.
        for (idle = 0; idle < MAX_VECTORS; idle = idle + 1)
            vectors[idle] = {608{1'b1}};
        count[0] = 32'd0;
        $readmemh(path, vectors);
        $readmemh("tests/unit/cps_tile_setup/count.hex", count);
        total = count[0];

        if (!readable(path) || !readable("tests/unit/cps_tile_setup/count.hex")
            || ^count[0] === 1'bx || total <= RESET_AT || total > MAX_VECTORS
            || ^vectors[total-1] === 1'bx || &vectors[total-1]) begin
            $display("vector files missing or short");
            $display("BENCH FAIL");
            $fatal(1);
        end

        reset = 1'b1;
        drive(1'b0);
        cycle = 0;
        repeat (3) begin
            @(negedge clk);
            cycle = cycle + 1;
        end
        reset = 1'b0;

        // Back-to-back bursts and gaps, with a reset in mid-stream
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
                drive((issued / 200) % 2 == 0 ? 1'b1 : ($random % 3) == 0);
            end
        end

        // Drain
        for (idle = 0; idle < LATENCY + 4; idle = idle + 1) begin
            @(negedge clk);
            cycle = cycle + 1;
            check_output;
            drive(1'b0);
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
        #((MAX_VECTORS * 3 + 100) * 10);
        $display("watchdog expired");
        $display("BENCH FAIL");
        $fatal(1);
    end

endmodule
