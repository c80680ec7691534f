// ============================================================================
// cps_tile_queue_entries_tb.sv : head and prefetch entry clocks of the queue
// ============================================================================

module cps_tile_queue_entries_tb;

    localparam int ENTRIES     = 3;
    localparam int PHASES      = 40;
    localparam int CYCLE_LIMIT = 40000;

    logic clk = 1'b0;

    always #5 clk = ~clk;

    // ========================================================================
    // Unit and tile-queue macros
    // ========================================================================

    logic         reset;
    logic         bist_en;
    logic         tile_valid;
    logic         tile_ready;
    logic [287:0] tile_data;
    logic [255:0] slot_live;
    logic [255:0] slot_half;
    logic         coef_write_busy;
    logic         tile_credit_return;

    logic         tq_read_en;
    logic [5:0]   tq_read_addr;
    logic         tq_write_en;
    logic [5:0]   tq_write_addr;
    logic [319:0] tq_wdata;
    logic [319:0] tq_rdata;
    logic         admit_valid;
    logic [7:0]   admit_slot;
    logic         admit_last;
    logic         rm_read_en;
    logic         rm_read_half;
    logic [8:0]   rm_read_addr;
    logic         out_valid;
    logic [287:0] out_tile;
    logic [2:0]   out_code_sel;

    cps_tile_queue dut (
        .clk                (clk),
        .reset              (reset),
        .reset_pending      (1'b0),
        .scan_en            (1'b0),
        .test_mode          (1'b0),
        .bist_en            (bist_en),
        .tile_valid         (tile_valid),
        .tile_ready         (tile_ready),
        .tile_data          (tile_data),
        .tq_read_en         (tq_read_en),
        .tq_read_addr       (tq_read_addr),
        .tq_write_en        (tq_write_en),
        .tq_write_addr      (tq_write_addr),
        .tq_wdata           (tq_wdata),
        .tq_rdata           (tq_rdata),
        .slot_live          (slot_live),
        .slot_half          (slot_half),
        .coef_write_busy    (coef_write_busy),
        .admit_valid        (admit_valid),
        .admit_slot         (admit_slot),
        .admit_last         (admit_last),
        .rm_read_en         (rm_read_en),
        .rm_read_half       (rm_read_half),
        .rm_read_addr       (rm_read_addr),
        .out_valid          (out_valid),
        .out_tile           (out_tile),
        .out_code_sel       (out_code_sel),
        .tile_credit_return (tile_credit_return)
    );

    genvar m;
    generate
        for (m = 0; m < 5; m = m + 1) begin : g_macro
            fakeregfile_64x64 u_macro (
                .rclk      (clk),
                .wclk      (clk),
                .ren_in    (tq_read_en),
                .raddr_in  (tq_read_addr),
                .wen_in    (tq_write_en),
                .waddr_in  (tq_write_addr),
                .wdata_in  (tq_wdata[64*m +: 64]),
                .wmask_in  ({64{1'b1}}),
                .rdata_out (tq_rdata[64*m +: 64])
            );
        end
    endgenerate

    // ========================================================================
    // Entry clocks
    // ========================================================================

    wire [ENTRIES-1:0] entry_clock = {dut.entry[2].entry_clk, dut.entry[1].entry_clk, dut.entry[0].entry_clk};

    int edges   [0:ENTRIES-1];
    int unknown [0:ENTRIES-1];

    genvar k;
    generate
        for (k = 0; k < ENTRIES; k = k + 1) begin : g_entry
            initial begin
                edges[k]   = 0;
                unknown[k] = 0;
            end

            always @(posedge entry_clock[k]) begin
                if (entry_clock[k] === 1'b1)
                    edges[k]++;
                else
                    unknown[k]++;
            end
        end
    endgenerate

    // ========================================================================
    // Per-cycle check
    // ========================================================================

    // An entry takes a new tile when it is valid after the edge and was
    // empty before it or the queue popped. The head pops whenever a tile is
    // admitted from entry 0, and the bypass admits only with entry 0 empty.
    localparam int LOAD_FILL   = 0;
    localparam int LOAD_SHIFT  = 1;
    localparam int EMPTIED     = 2;
    localparam int HELD        = 3;
    localparam int FORCED      = 4;
    localparam int CASES       = 5;

    int  errors;
    int  cycle;
    bit  armed;
    int  edges_seen   [0:ENTRIES-1];
    int  unknown_seen [0:ENTRIES-1];
    int  coverage     [0:ENTRIES-1][0:CASES-1];
    logic [ENTRIES-1:0] valid_before;
    bit  pop_before;
    bit  forced_before;

    task automatic error(string message);
        if (errors < 20)
            $display("cycle %0d: %s", cycle, message);
        errors++;
    endtask

    always @(negedge clk) begin
        logic [ENTRIES-1:0] valid_after;
        bit load;
        int seen;

        valid_after = dut.buffer_valid;
        if (armed) begin
            for (int e = 0; e < ENTRIES; e++) begin
                seen = edges[e] - edges_seen[e];
                if (unknown[e] != unknown_seen[e])
                    error($sformatf("entry %0d clock went unknown", e));
                if (forced_before) begin
                    coverage[e][FORCED]++;
                    if (seen != 1)
                        error($sformatf("entry %0d clock closed in reset or bist mode", e));
                end else begin
                    load = valid_after[e] & (~valid_before[e] | pop_before);
                    if (seen != int'(load))
                        error($sformatf("entry %0d had %0d edges, loads %0d (valid %b to %b, pop %b)",
                                        e, seen, load, valid_before, valid_after, pop_before));
                    if (load)
                        coverage[e][pop_before ? LOAD_SHIFT : LOAD_FILL]++;
                    else if (pop_before && valid_before[e])
                        coverage[e][EMPTIED]++;
                    else if (valid_before[e])
                        coverage[e][HELD]++;
                end
            end
        end

        for (int e = 0; e < ENTRIES; e++) begin
            edges_seen[e]   = edges[e];
            unknown_seen[e] = unknown[e];
        end
        armed         = (reset === 1'b0 || reset === 1'b1) && (bist_en === 1'b0 || bist_en === 1'b1);
        forced_before = (reset === 1'b1) || (bist_en === 1'b1);
        valid_before  = valid_after;
        pop_before    = (admit_valid === 1'b1) && valid_after[0];
        if (!forced_before && (^valid_after === 1'bx || admit_valid === 1'bx))
            error("queue state unknown out of reset");
        cycle++;
    end

    // ========================================================================
    // Tile order
    // ========================================================================

    logic [287:0] taken [$];

    always @(posedge clk) begin
        if (reset === 1'b1) begin
            taken.delete();
        end else if (bist_en === 1'b0) begin
            if (tile_valid && tile_ready)
                taken.push_back(tile_data);
            if (admit_valid === 1'b1) begin
                if (taken.size() == 0)
                    error("admission with no tile taken");
                else if (out_tile !== taken.pop_front())
                    error("admitted tile out of order");
            end
        end
    end

    // ========================================================================
    // Traffic, driven just after each rising edge
    // ========================================================================

    int  valid_percent;
    int  busy_percent;
    int  flip_percent;
    int  slot_span;
    int  return_low;
    int  return_high;
    bit  source_on;
    int  credit_due [$];

    function automatic logic [287:0] random_tile();
        logic [287:0] tile;
        for (int w = 0; w < 9; w++) tile[32*w +: 32] = $urandom;
        tile[281:274] = 8'($urandom_range(0, slot_span - 1));
        tile[287:283] = 5'd0;
        return tile;
    endfunction

    always @(posedge clk) begin
        bit fired;

        fired = (tile_valid === 1'b1 && tile_ready === 1'b1);
        if (admit_valid === 1'b1 && reset === 1'b0)
            credit_due.push_back(cycle + $urandom_range(return_low, return_high));
        #1;
        if (reset) begin
            tile_valid = 1'b0;
            credit_due.delete();
        end else if (!tile_valid || fired) begin
            tile_valid = source_on && ($urandom_range(1, 100) <= valid_percent);
            tile_data  = random_tile();
        end
        coef_write_busy = ($urandom_range(1, 100) <= busy_percent);
        if ($urandom_range(1, 100) <= flip_percent)
            slot_live[$urandom_range(0, slot_span - 1)] ^= 1'b1;
        tile_credit_return = 1'b0;
        if (credit_due.size() != 0 && credit_due[0] <= cycle) begin
            tile_credit_return = 1'b1;
            void'(credit_due.pop_front());
        end
    end

    // ========================================================================
    // Sequence
    // ========================================================================

    task automatic wait_cycles(int count);
        repeat (count) @(posedge clk);
        #2;
    endtask

    task automatic drain;
        int waited;

        source_on = 1'b0;
        slot_live = {256{1'b1}};
        busy_percent = 0;
        flip_percent = 0;
        waited = 0;
        while ((taken.size() != 0 || tile_valid) && waited < 400) begin
            wait_cycles(1);
            waited++;
        end
        if (waited >= 400)
            error($sformatf("%0d tiles still queued", taken.size()));
    endtask

    initial begin
        errors             = 0;
        cycle              = 0;
        armed              = 1'b0;
        reset              = 1'b1;
        bist_en            = 1'b0;
        tile_valid         = 1'b0;
        tile_data          = '0;
        slot_live          = '0;
        slot_half          = '0;
        coef_write_busy    = 1'b0;
        tile_credit_return = 1'b0;
        source_on          = 1'b0;
        valid_percent      = 100;
        busy_percent       = 0;
        flip_percent       = 0;
        slot_span          = 8;
        return_low         = 1;
        return_high        = 4;
        for (int e = 0; e < ENTRIES; e++)
            for (int c = 0; c < CASES; c++)
                coverage[e][c] = 0;
        for (int w = 0; w < 8; w++) slot_half[32*w +: 32] = $urandom;

        wait_cycles(4);
        reset = 1'b0;
        wait_cycles(2);

        // Bursts against slow credits and dead slots fill the macros, and
        // the quiet gaps drain the buffer down to its last entry.
        for (int phase = 0; phase < PHASES; phase++) begin
            valid_percent = $urandom_range(20, 100);
            busy_percent  = $urandom_range(0, 30);
            flip_percent  = $urandom_range(0, 25);
            slot_span     = $urandom_range(1, 16);
            return_low    = $urandom_range(1, 6);
            return_high   = return_low + $urandom_range(0, 20);
            source_on     = 1'b1;
            wait_cycles($urandom_range(20, 300));
            source_on     = ($urandom_range(0, 1) == 1);
            wait_cycles($urandom_range(5, 60));
            if (phase % 4 == 3)
                drain();
        end
        drain();

        // bist mode and a reset with tiles queued
        slot_live = '0;
        source_on = 1'b1;
        wait_cycles(30);
        source_on = 1'b0;
        bist_en   = 1'b1;
        wait_cycles(10);
        bist_en   = 1'b0;
        reset     = 1'b1;
        wait_cycles(4);
        reset     = 1'b0;
        wait_cycles(5);

        report();
    end

    // A read is issued only while the last entry is empty, so the last entry
    // never takes a tile on a pop.
    task automatic report;
        string names [0:CASES-1] = '{"filled", "loaded on a pop", "emptied by a pop", "held", "reset or bist"};

        for (int e = 0; e < ENTRIES; e++) begin
            $display("entry %0d: filled %0d, loaded on a pop %0d, emptied by a pop %0d, held %0d, reset or bist %0d",
                     e, coverage[e][LOAD_FILL], coverage[e][LOAD_SHIFT], coverage[e][EMPTIED],
                     coverage[e][HELD], coverage[e][FORCED]);
            for (int c = 0; c < CASES; c++)
                if (coverage[e][c] == 0 && !(e == ENTRIES - 1 && c == LOAD_SHIFT))
                    error($sformatf("entry %0d never %s", e, names[c]));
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
