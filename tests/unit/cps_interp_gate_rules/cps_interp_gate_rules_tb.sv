// ============================================================================
// cps_interp_gate_rules_tb.sv : forced-open rules of every logic clock gate
// ============================================================================

module cps_interp_gate_rules_tb;

    // lanes 2 x 13, derivative 20, merge 9, decoder 6, output stage 3,
    // tile queue 3
    localparam int GATES       = 67;
    localparam int CYCLE_LIMIT = 2000;

    // kinds of cycle, judged from the DUT's own inputs and unit resets
    localparam int KIND_IDLE  = 0;
    localparam int KIND_RESET = 1;
    localparam int KIND_BIST  = 2;
    localparam int KIND_SCAN  = 3;
    localparam int KIND_TEST  = 4;
    localparam int KIND_SHIFT = 5;
    localparam int KIND_OTHER = 6;
    localparam int KINDS      = 7;

    logic clk = 1'b0;

    always #5 clk = ~clk;

    // ========================================================================
    // Device under test
    // ========================================================================

    logic         rst_n;
    logic         tile_valid;
    logic         tile_ready;
    logic [287:0] tile_data;
    logic         setup_valid;
    logic         setup_ready;
    logic [127:0] setup_data;
    logic         quad_valid;
    logic         quad_ready;
    logic [383:0] quad_data;
    logic         test_mode;
    logic         scan_en;
    logic [15:0]  scan_out;
    logic         bist_en;
    logic         bist_done;
    logic [2:0]   bist_fail;

    cps_interp #(
        .LANES (2)
    ) dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .tile_valid  (tile_valid),
        .tile_ready  (tile_ready),
        .tile_data   (tile_data),
        .setup_valid (setup_valid),
        .setup_ready (setup_ready),
        .setup_data  (setup_data),
        .quad_valid  (quad_valid),
        .quad_ready  (quad_ready),
        .quad_data   (quad_data),
        .test_mode   (test_mode),
        .scan_en     (scan_en),
        .scan_in     (16'd0),
        .scan_out    (scan_out),
        .bist_en     (bist_en),
        .bist_done   (bist_done),
        .bist_fail   (bist_fail)
    );

    // ========================================================================
    // Cycle kind
    // ========================================================================

    // Every unit has its own distribution flop, all fed from one
    // synchronizer, so a cycle counts as reset only when all of them are set.
    wire all_reset  = (&dut.u_reset_sync.reset === 1'b1);
    wire none_reset = (|dut.u_reset_sync.reset === 1'b0);

    int kind;

    always_comb begin
        if (none_reset && bist_en === 1'b0 && scan_en === 1'b0 && test_mode === 1'b0)
            kind = KIND_IDLE;
        else if (all_reset && bist_en === 1'b0 && scan_en === 1'b0 && test_mode === 1'b0)
            kind = KIND_RESET;
        else if (none_reset && bist_en === 1'b1 && scan_en === 1'b0 && test_mode === 1'b0)
            kind = KIND_BIST;
        else if (none_reset && bist_en === 1'b0 && scan_en === 1'b1 && test_mode === 1'b0)
            kind = KIND_SCAN;
        else if (none_reset && bist_en === 1'b0 && scan_en === 1'b0 && test_mode === 1'b1)
            kind = KIND_TEST;
        else if (none_reset && bist_en === 1'b0 && scan_en === 1'b1 && test_mode === 1'b1)
            kind = KIND_SHIFT;
        else
            kind = KIND_OTHER;
    end

    string kind_name [0:KINDS-1] = '{"idle", "reset", "bist_en", "scan_en", "test_mode", "shift", "other"};

    // ========================================================================
    // Tallies written by the gate checkers
    // ========================================================================

    int   gates;
    int   errors;
    int   checked   [0:KINDS-1];
    int   uncovered [0:KINDS-1];
    event report_now;

    // ========================================================================
    // Stimulus
    // ========================================================================

    task automatic wait_cycles(int count);
        repeat (count) @(posedge clk);
        #1;
    endtask

    task automatic window(bit mode_scan, bit mode_test, bit mode_bist, int count);
        scan_en   = mode_scan;
        test_mode = mode_test;
        bist_en   = mode_bist;
        wait_cycles(count);
        scan_en   = 1'b0;
        test_mode = 1'b0;
        bist_en   = 1'b0;
        wait_cycles(6);
    endtask

    // the reset takes three edges to reach the units and three to leave
    task automatic reset_window(int count);
        rst_n = 1'b0;
        wait_cycles(count);
        rst_n = 1'b1;
        wait_cycles(8);
    endtask

    task automatic every_window;
        window(1'b1, 1'b0, 1'b0, 5);
        window(1'b0, 1'b1, 1'b0, 5);
        window(1'b1, 1'b1, 1'b0, 5);
        window(1'b0, 1'b0, 1'b1, 5);
    endtask

    // one draw-state packet, which moves the decoder to its other input entry
    task automatic one_beat;
        setup_valid = 1'b1;
        setup_data  = {1'b1, 3'd1, 124'd0};
        do
            @(posedge clk);
        while (setup_ready !== 1'b1);
        #1;
        setup_valid = 1'b0;
        setup_data  = 128'd0;
        wait_cycles(10);
    endtask

    initial begin
        gates  = 0;
        errors = 0;
        for (int k = 0; k < KINDS; k++) begin
            checked[k]   = 0;
            uncovered[k] = 0;
        end
        rst_n       = 1'b0;
        tile_valid  = 1'b0;
        tile_data   = '0;
        setup_valid = 1'b0;
        setup_data  = '0;
        quad_ready  = 1'b1;
        test_mode   = 1'b0;
        scan_en     = 1'b0;
        bist_en     = 1'b0;

        // power-up reset, then an idle block
        wait_cycles(8);
        rst_n = 1'b1;
        wait_cycles(10);

        // each mode alone, with the decoder on input entry 0, then 1
        every_window();
        reset_window(6);
        one_beat();
        every_window();
        reset_window(6);

        -> report_now;
        #1;
        report();
    end

    task automatic report;
        $display("%0d logic clock gates, %0d expected", gates, GATES);
        if (gates != GATES) begin
            $display("wrong number of gates");
            errors++;
        end
        for (int k = KIND_RESET; k <= KIND_SHIFT; k++) begin
            $display("%s: %0d gate cycles checked, %0d gates never shown closed just before",
                     kind_name[k], checked[k], uncovered[k]);
            if (checked[k] < 5 * GATES) begin
                $display("too few %s cycles", kind_name[k]);
                errors++;
            end
            if (uncovered[k] != 0)
                errors++;
        end
        if (errors == 0) begin
            $display("BENCH PASS");
            $finish;
        end else begin
            $display("%0d errors", errors);
            $display("BENCH FAIL");
            $fatal(1);
        end
    endtask

    // watchdog
    initial begin
        #(CYCLE_LIMIT * 10);
        $display("watchdog expired");
        $display("BENCH FAIL");
        $fatal(1);
    end

endmodule

// ============================================================================
// One checker in every cps_clock_gate
// ============================================================================

// A gate must pass every edge while its unit's reset is asserted and while
// bist_en, scan_en or test_mode is 1, each alone. So that the mode and not
// the unit's own load is seen to open it, every gate must also have been
// closed in the idle cycle before one window of each kind.
module cps_gate_rule_check (
    input wire clk,
    input wire gated_clk
);

    localparam int KIND_IDLE  = 0;
    localparam int KIND_RESET = 1;
    localparam int KIND_SHIFT = 5;
    localparam int KIND_OTHER = 6;

    int edges   = 0;
    int unknown = 0;
    int edges_seen;
    int unknown_seen;
    int cycle_kind;
    int last_kind;
    bit last_closed;
    bit armed = 1'b0;
    bit covered [KIND_RESET:KIND_SHIFT];
    string where;

    initial begin
        where = $sformatf("%m");
        cps_interp_gate_rules_tb.gates++;
        for (int k = KIND_RESET; k <= KIND_SHIFT; k++) covered[k] = 1'b0;
    end

    always @(posedge gated_clk) begin
        if (gated_clk === 1'b1)
            edges++;
        else
            unknown++;
    end

    // The falling edge judges the rising edge just past against the kind of
    // the cycle before it. Inputs change only after a rising edge.
    always @(negedge clk) begin
        int seen;

        seen = edges - edges_seen;
        if (armed) begin
            if (cycle_kind != KIND_OTHER && unknown != unknown_seen)
                fail($sformatf("gated clock went unknown in a %s cycle", cps_interp_gate_rules_tb.kind_name[cycle_kind]));
            if (cycle_kind >= KIND_RESET && cycle_kind <= KIND_SHIFT) begin
                cps_interp_gate_rules_tb.checked[cycle_kind]++;
                if (seen != 1)
                    fail($sformatf("closed in a %s cycle", cps_interp_gate_rules_tb.kind_name[cycle_kind]));
                else if (last_kind == KIND_IDLE && last_closed)
                    covered[cycle_kind] = 1'b1;
            end
            last_kind   = cycle_kind;
            last_closed = (seen == 0);
        end
        edges_seen   = edges;
        unknown_seen = unknown;
        cycle_kind   = cps_interp_gate_rules_tb.kind;
        armed        = 1'b1;
    end

    always @(cps_interp_gate_rules_tb.report_now) begin
        for (int k = KIND_RESET; k <= KIND_SHIFT; k++) begin
            if (!covered[k]) begin
                $display("%s: never closed just before a %s window", where, cps_interp_gate_rules_tb.kind_name[k]);
                cps_interp_gate_rules_tb.uncovered[k]++;
            end
        end
    end

    task automatic fail(string message);
        if (cps_interp_gate_rules_tb.errors < 20)
            $error("%s at %0t: %s", where, $time, message);
        cps_interp_gate_rules_tb.errors++;
    endtask

endmodule

bind cps_clock_gate cps_gate_rule_check u_rule_check (
    .clk       (clk),
    .gated_clk (gated_clk)
);
