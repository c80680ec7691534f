// ============================================================================
// cps_derivative_tb.sv : Derivative unit with one and two lanes
// ============================================================================

module cps_derivative_harness #(
    parameter LANES = 2,
    parameter SEED  = 1
) (
    input  wire clk,
    output reg  done,
    output reg  [31:0] errors,
    output reg  [31:0] beats_checked,
    output reg  [31:0] beats_dropped
);

    localparam LANE_LATENCY = 13;
    localparam LATENCY      = 11;
    localparam BODY_LEAD    = 10;
    localparam MAX_QUADS    = 4096;
    localparam MAX_CYCLES   = MAX_QUADS * 8;
    localparam RESET_QUAD   = 700;

    reg                 reset;
    reg                 scan_en;
    reg                 test_mode;
    reg                 bist_en;
    reg [LANES-1:0]     lane_valid;
    reg [32*LANES-1:0]  lane_w;
    reg [32*LANES-1:0]  lane_i;
    reg [32*LANES-1:0]  lane_j;
    reg [106*LANES-1:0] lane_side;
    reg                 grad_valid;
    reg [191:0]         grad_data;
    wire                body_valid;
    wire [319:0]        body_data;
    wire                derivative_valid;
    wire [63:0]         derivative_data;

    cps_derivative #(
        .LANES (LANES)
    ) u_dut (
        .clk        (clk),
        .reset      (reset),
        .scan_en    (scan_en),
        .test_mode  (test_mode),
        .bist_en    (bist_en),
        .lane_valid (lane_valid),
        .lane_w     (lane_w),
        .lane_i     (lane_i),
        .lane_j     (lane_j),
        .lane_side  (lane_side),
        .grad_valid (grad_valid),
        .grad_data        (grad_data),
        .body_valid       (body_valid),
        .body_data        (body_data),
        .derivative_valid (derivative_valid),
        .derivative_data  (derivative_data)
    );

    // A record is the gradients, four lane results (sideband, w, i, j) and
    // the two expected beats.
    reg [1791:0] records [0:MAX_QUADS-1];
    reg [31:0]   count [0:0];

    // Events by cycle: record of the gradients, quad * 4 + pixel in each lane,
    // quad * 2 + beat expected at the derivative output. The beat's body comes
    // BODY_LEAD cycles ahead of its derivatives.
    integer grad_at  [0:MAX_CYCLES-1];
    integer lane0_at [0:MAX_CYCLES-1];
    integer lane1_at [0:MAX_CYCLES-1];
    integer beat_at  [0:MAX_CYCLES-1];
    integer body_at  [0:MAX_CYCLES-1];

    integer total;
    integer cycle;
    integer last_cycle;
    integer reset_cycle;
    integer start;
    integer gap;
    integer quad;
    integer pixel;
    integer c;
    integer draw;
    reg [1023:0] path;
    reg [383:0]  expected;

    function [207:0] lane_record(input integer index);
        lane_record = records[index / 4][768 + 208 * (index % 4) +: 208];
    endfunction

    task drive_lane(input integer lane, input integer index);
        reg [207:0] result;
        begin
            if (index >= 0) begin
                result = lane_record(index);
                lane_valid[lane] = 1'b1;
            end else begin
                result = {7{$random(draw)}};
                lane_valid[lane] = 1'b0;
            end
            lane_j[32*lane +: 32]     = result[31:0];
            lane_i[32*lane +: 32]     = result[63:32];
            lane_w[32*lane +: 32]     = result[95:64];
            lane_side[106*lane +: 106] = result[96 +: 106];
        end
    endtask

    task schedule;
        begin
            for (c = 0; c < MAX_CYCLES; c = c + 1) begin
                grad_at[c]  = -1;
                lane0_at[c] = -1;
                lane1_at[c] = -1;
                beat_at[c]  = -1;
                body_at[c]  = -1;
            end
            start = 8;
            reset_cycle = -1;
            for (quad = 0; quad < total; quad = quad + 1) begin
                if (quad == RESET_QUAD) begin
                    // Everything still in flight in the lanes and the unit is lost.
                    reset_cycle = start;
                    for (c = reset_cycle; c < MAX_CYCLES; c = c + 1) begin
                        lane0_at[c] = -1;
                        lane1_at[c] = -1;
                        if (c > reset_cycle && beat_at[c] >= 0) begin
                            beat_at[c] = -1;
                            beats_dropped = beats_dropped + 1;
                        end
                        if (c > reset_cycle)
                            body_at[c] = -1;
                    end
                    start = start + 3;
                end
                draw = $random(draw);
                gap = (draw % 10 < 7) ? 0 : (draw % 10 < 9) ? 1 : 2 + (draw >> 8) % 5;
                if (gap < 0)
                    gap = -gap;
                start = start + gap;
                grad_at[start] = quad;
                if (LANES == 2) begin
                    lane0_at[start + LANE_LATENCY]     = quad * 4;
                    lane1_at[start + LANE_LATENCY]     = quad * 4 + 1;
                    lane0_at[start + LANE_LATENCY + 1] = quad * 4 + 2;
                    lane1_at[start + LANE_LATENCY + 1] = quad * 4 + 3;
                    beat_at[start + LANE_LATENCY + LATENCY]     = quad * 2;
                    beat_at[start + LANE_LATENCY + 1 + LATENCY] = quad * 2 + 1;
                    body_at[start + LANE_LATENCY + LATENCY - BODY_LEAD]     = quad * 2;
                    body_at[start + LANE_LATENCY + 1 + LATENCY - BODY_LEAD] = quad * 2 + 1;
                    start = start + 2;
                end else begin
                    for (pixel = 0; pixel < 4; pixel = pixel + 1)
                        lane0_at[start + LANE_LATENCY + pixel] = quad * 4 + pixel;
                    beat_at[start + LANE_LATENCY + 1 + LATENCY] = quad * 2;
                    beat_at[start + LANE_LATENCY + 3 + LATENCY] = quad * 2 + 1;
                    body_at[start + LANE_LATENCY + 1 + LATENCY - BODY_LEAD] = quad * 2;
                    body_at[start + LANE_LATENCY + 3 + LATENCY - BODY_LEAD] = quad * 2 + 1;
                    start = start + 4;
                end
            end
            last_cycle = start + LANE_LATENCY + LATENCY + 8;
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
        done          = 1'b0;
        errors        = 0;
        beats_checked = 0;
        beats_dropped = 0;
        draw          = SEED;
        if (!$value$plusargs("vectors=%s", path))
            path = "tests/unit/cps_derivative/vectors.hex";
        // Lines that are missing stay all ones, which no vector can be.
        for (c = 0; c < MAX_QUADS; c = c + 1)
            records[c] = {1792{1'b1}};
        count[0] = 32'd0;
        $readmemh(path, records);
        $readmemh("tests/unit/cps_derivative/count.hex", count);
        total = count[0];

        if (!readable(path) || !readable("tests/unit/cps_derivative/count.hex")
            || ^count[0] === 1'bx || total <= RESET_QUAD || total > MAX_QUADS
            || ^records[total-1] === 1'bx || &records[total-1]) begin
            $display("vector files missing or short");
            errors = 1;
            done   = 1'b1;
        end else begin
            schedule;
            if (last_cycle >= MAX_CYCLES) begin
                $display("schedule too long");
                errors = 1;
            end
        end

        reset      = 1'b1;
        scan_en    = 1'b0;
        test_mode  = 1'b0;
        bist_en    = 1'b0;
        grad_valid = 1'b0;
        grad_data  = 192'd0;
        lane_valid = {LANES{1'b0}};
        cycle      = 0;

        while (!done && cycle < last_cycle) begin
            @(negedge clk);
            cycle = cycle + 1;

            // Check the body
            if (body_valid === 1'bx) begin
                errors = errors + 1;
                $display("LANES=%0d cycle %0d: body_valid unknown", LANES, cycle);
            end else if (body_valid != (body_at[cycle] >= 0)) begin
                errors = errors + 1;
                if (errors <= 10)
                    $display("LANES=%0d cycle %0d: body_valid %0d, expected beat %0d",
                             LANES, cycle, body_valid, body_at[cycle]);
            end else if (body_valid) begin
                expected = records[body_at[cycle] / 2][384 * (body_at[cycle] % 2) +: 384];
                if (body_data !== {expected[383:320], expected[255:0]}) begin
                    errors = errors + 1;
                    if (errors <= 10)
                        $display("LANES=%0d body of beat %0d: got %080x\n    expected %080x",
                                 LANES, body_at[cycle], body_data, {expected[383:320], expected[255:0]});
                end
            end

            // Check the derivatives
            if (derivative_valid === 1'bx) begin
                errors = errors + 1;
                $display("LANES=%0d cycle %0d: derivative_valid unknown", LANES, cycle);
            end else if (derivative_valid != (beat_at[cycle] >= 0)) begin
                errors = errors + 1;
                if (errors <= 10)
                    $display("LANES=%0d cycle %0d: derivative_valid %0d, expected beat %0d",
                             LANES, cycle, derivative_valid, beat_at[cycle]);
            end else if (derivative_valid) begin
                expected = records[beat_at[cycle] / 2][384 * (beat_at[cycle] % 2) +: 384];
                if (derivative_data !== expected[319:256]) begin
                    errors = errors + 1;
                    if (errors <= 10)
                        $display("LANES=%0d derivatives of beat %0d: got %016x, expected %016x",
                                 LANES, beat_at[cycle], derivative_data, expected[319:256]);
                end
                beats_checked = beats_checked + 1;
            end

            // Drive
            reset = (cycle < 4) || (cycle == reset_cycle);
            grad_valid = grad_at[cycle] >= 0;
            grad_data  = grad_valid ? records[grad_at[cycle]][1791:1600] : {6{$random(draw)}};
            drive_lane(0, lane0_at[cycle]);
            if (LANES == 2)
                drive_lane(1, lane1_at[cycle]);
        end

        if (beats_checked + beats_dropped != 2 * total || beats_dropped == 0) begin
            errors = errors + 1;
            $display("LANES=%0d: %0d beats checked and %0d dropped of %0d",
                     LANES, beats_checked, beats_dropped, 2 * total);
        end
        done = 1'b1;
    end

endmodule

module cps_derivative_tb;

    reg clk;
    initial clk = 1'b0;
    always #5 clk = ~clk;

    wire        two_done;
    wire        one_done;
    wire [31:0] two_errors;
    wire [31:0] one_errors;
    wire [31:0] two_checked;
    wire [31:0] one_checked;
    wire [31:0] two_dropped;
    wire [31:0] one_dropped;

    cps_derivative_harness #(
        .LANES (2),
        .SEED  (17)
    ) u_two_lanes (
        .clk           (clk),
        .done          (two_done),
        .errors        (two_errors),
        .beats_checked (two_checked),
        .beats_dropped (two_dropped)
    );

    cps_derivative_harness #(
        .LANES (1),
        .SEED  (29)
    ) u_one_lane (
        .clk           (clk),
        .done          (one_done),
        .errors        (one_errors),
        .beats_checked (one_checked),
        .beats_dropped (one_dropped)
    );

    initial begin
        wait (two_done === 1'b1 && one_done === 1'b1);
        $display("two lanes: %0d beats checked, %0d dropped by the reset, %0d errors",
                 two_checked, two_dropped, two_errors);
        $display("one lane: %0d beats checked, %0d dropped by the reset, %0d errors",
                 one_checked, one_dropped, one_errors);
        if (two_errors == 0 && one_errors == 0) begin
            $display("BENCH PASS");
            $finish;
        end else begin
            $display("BENCH FAIL");
            $fatal(1);
        end
    end

    // Watchdog
    initial begin
        #(4096 * 8 * 10 + 1000);
        $display("watchdog expired");
        $display("BENCH FAIL");
        $fatal(1);
    end

endmodule
