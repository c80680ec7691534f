// ============================================================================
// cps_output_stage_tb.sv : order, credit and throughput of the output stage
// ============================================================================

module cps_output_stage_tb;

    localparam CAPACITY       = 130;
    localparam STAGING        = 128;
    localparam DERIVATIVE_LAG = 10;

    reg clk;
    reg reset;
    reg bist_en;

    initial clk = 1'b0;
    always #5 clk = ~clk;

    // ------------------------------------------------------------------------
    // Device and staging memory
    // ------------------------------------------------------------------------

    reg          body_valid;
    reg  [319:0] body_data;
    reg          derivative_valid;
    reg  [63:0]  derivative_data;
    wire         quad_credit_ok;
    wire         quad_issued;
    wire         st_read_en;
    wire [6:0]   st_read_addr;
    wire         st_body_write_en;
    wire [6:0]   st_body_write_addr;
    wire         st_derivative_write_en;
    wire [6:0]   st_derivative_write_addr;
    wire [383:0] st_wdata;
    wire [383:0] st_rdata;
    wire         quad_valid;
    reg          quad_ready;
    wire [383:0] quad_data;

    cps_output_stage dut (
        .clk            (clk),
        .reset          (reset),
        .scan_en        (1'b0),
        .test_mode      (1'b0),
        .bist_en                  (bist_en),
        .body_valid               (body_valid),
        .body_data                (body_data),
        .derivative_valid         (derivative_valid),
        .derivative_data          (derivative_data),
        .quad_credit_ok           (quad_credit_ok),
        .quad_issued              (quad_issued),
        .st_read_en               (st_read_en),
        .st_read_addr             (st_read_addr),
        .st_body_write_en         (st_body_write_en),
        .st_body_write_addr       (st_body_write_addr),
        .st_derivative_write_en   (st_derivative_write_en),
        .st_derivative_write_addr (st_derivative_write_addr),
        .st_wdata                 (st_wdata),
        .st_rdata                 (st_rdata),
        .quad_valid               (quad_valid),
        .quad_ready               (quad_ready),
        .quad_data                (quad_data)
    );

    genvar k;
    generate
        for (k = 0; k < 6; k = k + 1) begin : staging
            cps_sram_staging u_staging (
                .clk        (clk),
                .bist_en    (bist_en),
                .read_en    (st_read_en),
                .read_addr  (st_read_addr),
                .write_en   (k == 4 ? st_derivative_write_en : st_body_write_en),
                .write_addr (k == 4 ? st_derivative_write_addr : st_body_write_addr),
                .wdata      (st_wdata[64*k +: 64]),
                .rdata      (st_rdata[64*k +: 64]),
                .bist_ce    (1'b0),
                .bist_we    (1'b0),
                .bist_addr  (8'd0),
                .bist_wdata (64'd0)
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Merge and lane pipeline model
    // ------------------------------------------------------------------------

    // The merge issues at most one quad every two cycles, and the bodies of
    // its two beats reach the output stage after a fixed latency. Their
    // derivatives follow DERIVATIVE_LAG cycles later.
    integer      latency;
    integer      issue_percent;
    integer      ready_percent;
    reg          issued_last;
    reg          want_issue;
    reg  [255:0] slot_valid;
    reg  [383:0] slot_data [0:255];
    reg  [DERIVATIVE_LAG-1:0] lag_valid;
    reg  [63:0]  lag_data [0:DERIVATIVE_LAG-1];
    integer      cycle;
    integer      sequence_number;
    integer      lag;

    assign quad_issued = want_issue & quad_credit_ok & ~issued_last & ~reset & ~bist_en;

    logic [383:0] expected [$];

    integer errors;
    integer outstanding;
    integer staging_count;
    integer transfers;
    integer max_outstanding;
    integer max_staging;

    task automatic fail(input [8*80-1:0] message);
        begin
            if (errors < 10) $display("cycle %0d: %0s", cycle, message);
            errors = errors + 1;
        end
    endtask

    function automatic [383:0] make_beat(input integer number);
        reg [383:0] value;
        integer w;
        begin
            for (w = 0; w < 12; w = w + 1) value[32*w +: 32] = $urandom;
            value[31:0] = number;
            make_beat = value;
        end
    endfunction

    function automatic coin(input integer percent);
        coin = ($urandom_range(0, 99) < percent);
    endfunction

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    reg          held_valid;
    reg  [383:0] held_data;
    reg          reset_seen;
    reg          bist_seen;
    logic [383:0] head;

    always @(posedge clk) begin
        cycle = cycle + 1;

        // handshake rules
        if ((reset_seen || bist_seen) && quad_valid !== 1'b0) fail("quad_valid high in reset or BIST");
        if (held_valid && !reset && !bist_en && (quad_valid !== 1'b1 || quad_data !== held_data))
            fail("beat dropped or changed while stalled");
        held_valid <= quad_valid & ~quad_ready;
        held_data  <= quad_data;
        reset_seen <= reset;
        bist_seen  <= bist_en;

        // order and data
        if (quad_valid === 1'b1 && quad_ready && !reset && !bist_en) begin
            transfers = transfers + 1;
            if (expected.size() == 0) begin
                fail("beat sent with none expected");
            end else begin
                head = expected.pop_front();
                if (quad_data !== head) fail("beat out of order or corrupted");
            end
            outstanding = outstanding - 1;
        end

        // staging memory use
        if (st_read_en && st_body_write_en && st_read_addr == st_body_write_addr)
            fail("read and body write of one staging entry");
        if (st_read_en && st_derivative_write_en && st_read_addr == st_derivative_write_addr)
            fail("read and derivative write of one staging entry");
        if (st_body_write_en) staging_count = staging_count + 1;
        if (st_read_en) staging_count = staging_count - 1;
        if (staging_count > STAGING) fail("staging FIFO overflow");
        if (staging_count < 0) fail("staging FIFO underflow");
        if (staging_count > max_staging) max_staging = staging_count;

        // credit
        if (quad_issued) begin
            outstanding = outstanding + 2;
            slot_valid[(cycle + latency) % 256]     = 1'b1;
            slot_valid[(cycle + latency + 1) % 256] = 1'b1;
            slot_data[(cycle + latency) % 256]      = make_beat(sequence_number);
            slot_data[(cycle + latency + 1) % 256]  = make_beat(sequence_number + 1);
            sequence_number = sequence_number + 2;
        end
        if (outstanding > CAPACITY) fail("credit exceeded");
        if (outstanding > max_outstanding) max_outstanding = outstanding;
        issued_last <= quad_issued;

        // beat delivery, body first
        body_valid       <= slot_valid[(cycle + 1) % 256];
        body_data        <= {slot_data[(cycle + 1) % 256][383:320], slot_data[(cycle + 1) % 256][255:0]};
        derivative_valid <= lag_valid[DERIVATIVE_LAG-1];
        derivative_data  <= lag_data[DERIVATIVE_LAG-1];
        for (lag = DERIVATIVE_LAG - 1; lag > 0; lag = lag - 1) begin
            lag_valid[lag] = lag_valid[lag-1];
            lag_data[lag]  = lag_data[lag-1];
        end
        lag_valid[0] = slot_valid[(cycle + 1) % 256];
        lag_data[0]  = slot_data[(cycle + 1) % 256][319:256];
        if (slot_valid[(cycle + 1) % 256]) begin
            expected.push_back(slot_data[(cycle + 1) % 256]);
            slot_valid[(cycle + 1) % 256] = 1'b0;
        end

        // next requests
        want_issue <= coin(issue_percent);
        quad_ready <= coin(ready_percent);

        // reset and BIST lose everything in flight
        if (reset || bist_en) begin
            expected.delete();
            slot_valid       = 256'd0;
            lag_valid        = {DERIVATIVE_LAG{1'b0}};
            body_valid       <= 1'b0;
            derivative_valid <= 1'b0;
            outstanding      = 0;
        end
        if (reset) staging_count = 0;
    end

    // ------------------------------------------------------------------------
    // Phases
    // ------------------------------------------------------------------------

    task automatic run(input integer cycles);
        repeat (cycles) @(posedge clk);
    endtask

    task automatic drain;
        begin
            issue_percent = 0;
            ready_percent = 100;
            run(latency + 200);
            if (expected.size() != 0 || outstanding != 0) begin
                $display("%0d beats expected, %0d outstanding, %0d in staging", expected.size(), outstanding, staging_count);
                fail("beats left after drain");
            end
        end
    endtask

    task automatic apply_reset(input integer cycles);
        begin
            @(posedge clk);
            #1 reset = 1'b1;
            run(cycles);
            #1 reset = 1'b0;
            run(2);
        end
    endtask

    integer start;
    integer phase_transfers;
    integer seed;

    initial begin
        errors          = 0;
        cycle           = 0;
        outstanding     = 0;
        staging_count   = 0;
        transfers       = 0;
        max_outstanding = 0;
        max_staging     = 0;
        sequence_number = 0;
        latency         = 6;
        issue_percent   = 0;
        ready_percent   = 100;
        reset           = 1'b1;
        bist_en         = 1'b0;
        body_valid       = 1'b0;
        body_data        = 320'd0;
        derivative_valid = 1'b0;
        derivative_data  = 64'd0;
        lag_valid        = {DERIVATIVE_LAG{1'b0}};
        quad_ready      = 1'b0;
        want_issue      = 1'b0;
        issued_last     = 1'b0;
        slot_valid      = 256'd0;
        held_valid      = 1'b0;
        reset_seen      = 1'b0;
        bist_seen       = 1'b0;
        run(4);
        #1 reset = 1'b0;
        run(2);

        // full rate with quad_ready held at 1
        issue_percent = 100;
        ready_percent = 100;
        run(100);
        start = transfers;
        run(2000);
        phase_transfers = transfers - start;
        $display("full rate: %0d beats in 2000 cycles", phase_transfers);
        if (phase_transfers != 2000) fail("below one beat per cycle");
        drain;

        // random quad_ready
        issue_percent = 90;
        ready_percent = 50;
        run(5000);
        drain;

        // fill the whole credit, then release at full rate
        issue_percent = 100;
        ready_percent = 0;
        run(400);
        $display("stalled: %0d beats outstanding, %0d in staging", outstanding, staging_count);
        if (outstanding != CAPACITY) fail("credit does not fill the buffers");
        ready_percent = 100;
        run(2);
        start = transfers;
        run(CAPACITY - 4);
        phase_transfers = transfers - start;
        if (phase_transfers != CAPACITY - 4) fail("gap while the backlog drains");
        drain;

        // shortest and a long pipeline under random stalls
        latency = 1;
        issue_percent = 100;
        ready_percent = 70;
        run(5000);
        ready_percent = 97;
        run(3000);
        drain;
        latency = 40;
        issue_percent = 80;
        ready_percent = 40;
        run(5000);
        drain;

        // reset and BIST with beats in flight
        latency = 9;
        issue_percent = 100;
        ready_percent = 30;
        run(700);
        apply_reset(3);
        run(700);
        @(posedge clk);
        #1 bist_en = 1'b1;
        run(20);
        #1 bist_en = 1'b0;
        apply_reset(3);
        ready_percent = 60;
        run(3000);
        drain;

        $display("%0d beats sent, at most %0d outstanding and %0d in staging", transfers, max_outstanding, max_staging);
        if (transfers < 10000) fail("too few beats sent");
        if (errors == 0) begin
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
        #400000;
        $display("watchdog expired");
        $display("BENCH FAIL");
        $fatal(1);
    end

endmodule
