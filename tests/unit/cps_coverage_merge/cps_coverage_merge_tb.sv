// ============================================================================
// cps_coverage_merge_tb.sv : merge bench against model-generated lane records
// ============================================================================

module cps_coverage_merge_tb;

    parameter LANES = 2;
    parameter VECTORS = "tests/unit/cps_coverage_merge";

    localparam MAX_CASES   = 64;
    localparam MAX_TILES   = 4096;
    localparam MAX_RECORDS = 65536;
    localparam NO_RECORD   = 16'hFFFF;

    // the admission-to-input and input-to-planes latencies of the block
    localparam TILE_DELAY   = 3;
    localparam PLANES_DELAY = 5;

    reg clk = 1'b0;
    reg reset = 1'b1;

    always #5 clk = ~clk;

    // ------------------------------------------------------------------------
    // Vectors
    // ------------------------------------------------------------------------

    reg [207:0] cases   [0:MAX_CASES-1];
    reg [603:0] tiles   [0:MAX_TILES-1];
    reg [135:0] records [0:MAX_RECORDS-1];
    reg [31:0]  counts  [0:2];

    initial begin
        $readmemh({VECTORS, "/counts.hex"}, counts);
        $readmemh({VECTORS, "/cases.hex"}, cases);
        $readmemh({VECTORS, "/tiles.hex"}, tiles);
        $readmemh({VECTORS, "/expect.hex"}, records);
    end

    // ------------------------------------------------------------------------
    // Unit
    // ------------------------------------------------------------------------

    reg                  tile_valid;
    reg  [287:0]         tile_data;
    reg  [3:0]           tile_rate;
    reg                  planes_valid;
    reg  [287:0]         planes;
    reg                  quad_credit_ok;

    wire                 tile_credit_return;
    wire                 quad_issued;
    wire [LANES-1:0]     lane_valid;
    wire [287:0]         lane_planes;
    wire [7*LANES-1:0]   lane_ox;
    wire [7*LANES-1:0]   lane_oy;
    wire [106*LANES-1:0] lane_side;
    wire                 grad_valid;
    wire [191:0]         grad_data;

    cps_coverage_merge #(.LANES(LANES)) dut (
        .clk                (clk),
        .reset              (reset),
        .scan_en            (1'b0),
        .test_mode          (1'b0),
        .bist_en            (1'b0),
        .tile_valid         (tile_valid),
        .tile_data          (tile_data),
        .tile_rate          (tile_rate),
        .planes_valid       (planes_valid),
        .planes             (planes),
        .tile_credit_return (tile_credit_return),
        .quad_credit_ok     (quad_credit_ok),
        .quad_issued        (quad_issued),
        .lane_valid         (lane_valid),
        .lane_planes        (lane_planes),
        .lane_ox            (lane_ox),
        .lane_oy            (lane_oy),
        .lane_side          (lane_side),
        .grad_valid         (grad_valid),
        .grad_data          (grad_data)
    );

    // ------------------------------------------------------------------------
    // Tile source with the tile queue's credit
    // ------------------------------------------------------------------------

    integer cycle = 0;
    integer errors = 0;

    integer case_number;
    integer case_first_tile;
    integer case_tiles;
    integer case_first_record;
    integer case_records;
    reg [7:0] credit_mode;
    reg       case_start = 1'b0;
    reg       case_running = 1'b0;

    integer next_tile;
    integer gap_left;
    integer credits;
    reg     admit;

    // admitted tile numbers travelling to the unit's inputs
    integer tile_pipe   [0:TILE_DELAY-1];
    integer planes_pipe [0:PLANES_DELAY-1];
    integer tile_arrival [0:MAX_TILES-1];
    reg     tile_idle    [0:MAX_TILES-1];

    integer next_record;
    integer stage;
    integer lane;

    always @(*) begin
        admit = case_running && next_tile < case_first_tile + case_tiles && gap_left == 0 && credits > 0;
    end

    always @(posedge clk) begin
        cycle <= cycle + 1;

        if (reset) begin
            credits <= 4;
            gap_left <= 0;
            next_tile <= 0;
        end else begin
            credits <= credits - (admit ? 1 : 0) + (tile_credit_return ? 1 : 0);
            if (case_start) begin
                next_tile <= case_first_tile;
                gap_left <= {24'd0, tiles[case_first_tile][299:292]};
            end else if (admit) begin
                next_tile <= next_tile + 1;
                if (next_tile + 1 < case_first_tile + case_tiles)
                    gap_left <= {24'd0, tiles[next_tile + 1][299:292]};
            end else if (gap_left > 0) begin
                gap_left <= gap_left - 1;
            end
        end

        // fixed pipeline from admission to the unit
        tile_pipe[0] <= (!reset && admit) ? next_tile : -1;
        for (stage = 1; stage < TILE_DELAY; stage = stage + 1)
            tile_pipe[stage] <= reset ? -1 : tile_pipe[stage-1];

        planes_pipe[0] <= reset ? -1 : tile_pipe[TILE_DELAY-1];
        for (stage = 1; stage < PLANES_DELAY; stage = stage + 1)
            planes_pipe[stage] <= reset ? -1 : planes_pipe[stage-1];
    end

    always @(*) begin
        tile_valid   = !reset && tile_pipe[TILE_DELAY-1] >= 0;
        tile_data    = tile_valid ? tiles[tile_pipe[TILE_DELAY-1]][287:0] : 288'bx;
        tile_rate    = tile_valid ? tiles[tile_pipe[TILE_DELAY-1]][291:288] : 4'bx;
        planes_valid = !reset && planes_pipe[PLANES_DELAY-1] >= 0;
        planes       = planes_valid ? tiles[planes_pipe[PLANES_DELAY-1]][603:316] : 288'bx;
    end

    // idle when this tile is the only one out and every earlier record is out
    always @(posedge clk) begin
        if (tile_valid) begin
            tile_arrival[tile_pipe[TILE_DELAY-1]] <= cycle;
            tile_idle[tile_pipe[TILE_DELAY-1]] <= credits == 3 &&
                (tiles[tile_pipe[TILE_DELAY-1]][315:300] == NO_RECORD ||
                 tiles[tile_pipe[TILE_DELAY-1]][315:300] == next_record[15:0]);
        end
    end

    // ------------------------------------------------------------------------
    // Quad credit patterns
    // ------------------------------------------------------------------------

    reg [15:0] lfsr = 16'hACE1;
    integer case_cycle = 0;

    always @(posedge clk) begin
        lfsr <= {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
        case (credit_mode)
            8'd1:    quad_credit_ok <= lfsr[0];
            8'd2:    quad_credit_ok <= (case_cycle % 19) < 3;
            8'd3:    quad_credit_ok <= case_cycle >= 90;
            8'd4:    quad_credit_ok <= lfsr[2:0] != 3'd0;
            default: quad_credit_ok <= 1'b1;
        endcase
    end

    // ------------------------------------------------------------------------
    // Lane checks
    // ------------------------------------------------------------------------

    integer latency_low = 1000;
    integer latency_high = 0;
    integer latency_count = 0;
    integer quads_seen = 0;
    integer first_quad_cycle = 0;
    integer last_quad_cycle = 0;
    integer tile_number;
    integer latency;
    reg [135:0] expected;
    reg [105:0] side;
    reg         pixel_zero;

    task fail(input [8*64-1:0] what);
        begin
            errors = errors + 1;
            if (errors <= 20)
                $display("cycle %0d case %0d record %0d: %0s", cycle, case_number, next_record, what);
        end
    endtask

    always @(posedge clk) begin
        if (reset) begin
            next_record <= 0;
        end else if (case_start) begin
            quads_seen <= 0;
            case_cycle <= 0;
        end else begin
            if (quad_issued && !quad_credit_ok)
                fail("quad issued without quad credit");
            if (quad_issued !== grad_valid)
                fail("quad_issued and grad_valid differ");
            if (lane_valid !== {LANES{1'b0}} && lane_valid !== {LANES{1'b1}})
                fail("lanes not issued together");
            if (credits > 4)
                fail("more tile credits returned than taken");

            pixel_zero = 1'b0;
            if (lane_valid[0]) begin
                for (lane = 0; lane < LANES; lane = lane + 1) begin
                    if (next_record + lane >= case_first_record + case_records) begin
                        fail("lane record beyond the expected ones");
                    end else begin
                        expected = records[next_record + lane];
                        side = lane_side[106*lane +: 106];
                        tile_number = {17'd0, expected[135:121]};
                        if (side !== expected[105:0]) begin
                            fail("sideband differs");
                            if (errors <= 20)
                                $display("    lane %0d got %027x expected %027x", lane, side, expected[105:0]);
                        end
                        if (expected[120] && (lane_ox[7*lane +: 7] !== expected[119:113] ||
                                              lane_oy[7*lane +: 7] !== expected[112:106])) begin
                            fail("centre differs");
                            if (errors <= 20)
                                $display("    lane %0d got (%0d, %0d) expected (%0d, %0d)", lane,
                                         lane_ox[7*lane +: 7], lane_oy[7*lane +: 7],
                                         expected[119:113], expected[112:106]);
                        end
                        if (!expected[105] && lane_planes !== tiles[tile_number][603:316])
                            fail("lane planes are not the tile's");
                        if (expected[66:65] == 2'd0) begin
                            pixel_zero = 1'b1;
                            if (!expected[105] &&
                                grad_data !== {tiles[tile_number][571:508], tiles[tile_number][475:412],
                                               tiles[tile_number][379:316]})
                                fail("gradients are not the tile's a and b");
                            if (tiles[tile_number][315:300] == next_record[15:0] + lane[15:0]) begin
                                latency = cycle - tile_arrival[tile_number];
                                if (tile_idle[tile_number] && credit_mode == 8'd0) begin
                                    latency_count = latency_count + 1;
                                    if (latency < latency_low)
                                        latency_low = latency;
                                    if (latency > latency_high)
                                        latency_high = latency;
                                    if (latency > 5)
                                        fail("first quad from idle later than five cycles");
                                end
                            end
                        end
                    end
                end
                next_record <= next_record + LANES;
            end
            if (grad_valid !== pixel_zero)
                fail("grad_valid not with pixel 0");

            if (quad_issued) begin
                if (quads_seen == 0)
                    first_quad_cycle <= cycle;
                last_quad_cycle <= cycle;
                quads_seen <= quads_seen + 1;
            end
            case_cycle <= case_cycle + 1;
        end
    end

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    integer waited;
    integer rate_hundredths;

    // Case state changes at the falling edge, away from the sampling edge.
    initial begin
        credit_mode = 8'd0;
        case_first_tile = 0;
        case_tiles = 0;
        case_first_record = 0;
        case_records = 0;

        repeat (4) @(negedge clk);
        reset = 1'b0;
        @(negedge clk);

        if (counts[0] === 32'bx || counts[0] == 0)
            fail("no vectors");

        for (case_number = 0; case_number < counts[0] && errors == 0; case_number = case_number + 1) begin
            case_first_tile   = {16'd0, cases[case_number][15:0]};
            case_tiles        = {16'd0, cases[case_number][31:16]};
            case_first_record = {16'd0, cases[case_number][47:32]};
            case_records      = {16'd0, cases[case_number][63:48]};
            credit_mode       = cases[case_number][71:64];
            case_start        = 1'b1;
            @(negedge clk);
            case_start        = 1'b0;
            case_running      = 1'b1;

            // drained when every tile is in, every record out and every credit back
            waited = 0;
            while (!(next_tile == case_first_tile + case_tiles &&
                     next_record == case_first_record + case_records && credits == 4 &&
                     tile_pipe[TILE_DELAY-1] < 0) && waited < 20000) begin
                @(negedge clk);
                waited = waited + 1;
            end
            case_running = 1'b0;
            if (waited >= 20000)
                fail("case did not drain");

            // nothing more may come out
            repeat (12) @(negedge clk);
            if (next_record != case_first_record + case_records)
                fail("extra lane records after the case");

            if (quads_seen > 1)
                rate_hundredths = (100 * (last_quad_cycle - first_quad_cycle)) / (quads_seen - 1);
            else
                rate_hundredths = 0;
            $display("case %0s tiles %4d quads %5d cycles a quad %0d.%02d", cases[case_number][207:80],
                     case_tiles, quads_seen, rate_hundredths / 100, rate_hundredths % 100);
        end

        if (latency_count > 0)
            $display("first quad from idle: %0d to %0d cycles after tile_valid, %0d tiles",
                     latency_low, latency_high, latency_count);
        else
            fail("no latency from idle measured");

        if (errors == 0 && case_number == counts[0]) begin
            $display("BENCH PASS");
            $finish;
        end else begin
            $display("%0d errors", errors);
            $display("BENCH FAIL");
            $fatal(1);
        end
    end

    // watchdog
    initial begin
        #2000000;
        $display("watchdog expired");
        $display("BENCH FAIL");
        $fatal(1);
    end

endmodule
