// ============================================================================
// reset_known_tb.sv : control outputs known after reset from an unknown start
// ============================================================================

`timescale 1ns/1ps

module reset_known_tb;

    localparam int DEPTH          = 4096;
    localparam int RESET_CYCLES   = 6;
    localparam int KNOWN_FROM     = 4;
    localparam int IDLE_CYCLES    = 300;
    localparam int TRAFFIC_LIMIT  = 3000;
    localparam int DRAIN_CYCLES   = 100;
    localparam int ITEMS          = 5;

    logic         clk = 1'b0;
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
    logic [15:0]  scan_in;
    logic [15:0]  scan_out;
    logic         bist_en;
    logic         bist_done;
    logic [2:0]   bist_fail;

    cps_interp dut (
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
        .scan_in     (scan_in),
        .scan_out    (scan_out),
        .bist_en     (bist_en),
        .bist_done   (bist_done),
        .bist_fail   (bist_fail)
    );

    real period_ns = 0.943;

    initial begin
        void'($value$plusargs("period_ns=%f", period_ns));
        forever begin
            #(period_ns / 2.0) clk = 1'b1;
            #(period_ns / 2.0) clk = 1'b0;
        end
    end

    // ========================================================================
    // Case vectors
    // ========================================================================

    logic [127:0] setup_beats [0:DEPTH-1];
    logic [287:0] tile_words  [0:DEPTH-1];
    logic [31:0]  case_counts [0:2];
    string        case_name;
    int           setup_count;
    int           tile_count;
    int           beat_count;

    task automatic load_case();
        string directory;

        case_name = "malformed";
        void'($value$plusargs("case=%s", case_name));
        directory = {"tests/cases/", case_name, "/"};

        for (int i = 0; i < 3; i++)
            case_counts[i] = 'x;
        $readmemh({directory, "counts.hex"}, case_counts);
        if ($isunknown({case_counts[0], case_counts[1], case_counts[2]}) ||
            case_counts[0] > DEPTH || case_counts[1] > DEPTH) begin
            $display("reset_known: %scounts.hex is missing or too large", directory);
            $finish;
        end
        setup_count = int'(case_counts[0]);
        tile_count  = int'(case_counts[1]);
        beat_count  = int'(case_counts[2]);

        setup_beats[setup_count - 1] = 'x;
        tile_words[tile_count - 1]   = 'x;
        $readmemh({directory, "setup.hex"}, setup_beats, 0, setup_count - 1);
        $readmemh({directory, "tiles.hex"}, tile_words, 0, tile_count - 1);
        if ($isunknown(setup_beats[setup_count - 1]) || $isunknown(tile_words[tile_count - 1])) begin
            $display("reset_known: %s holds fewer vectors than its counts.hex", directory);
            $finish;
        end
    endtask

    // ========================================================================
    // Known-value record
    // ========================================================================

    string names   [0:ITEMS-1] = '{"tile_ready", "setup_ready", "quad_valid", "bist_done", "bist_fail"};
    int    unknown [0:ITEMS-1];
    int    first   [0:ITEMS-1];
    int    judged;
    bit    judging;
    bit    unknown_start;
    logic [2:0] start_outputs;
    int    edges_after_rise;

    // Sampled on the falling edge, after the rising edge that set them.
    task automatic sample();
        logic [3:0] outputs [0:ITEMS-1];

        outputs[0] = {3'b000, tile_ready};
        outputs[1] = {3'b000, setup_ready};
        outputs[2] = {3'b000, quad_valid};
        outputs[3] = {3'b000, bist_done};
        outputs[4] = {1'b0, bist_fail};
        if (!judging)
            return;
        for (int i = 0; i < ITEMS; i++) begin
            if ($isunknown(outputs[i])) begin
                if (unknown[i] == 0)
                    first[i] = judged;
                unknown[i] = unknown[i] + 1;
            end
        end
        judged = judged + 1;
    endtask

    always @(posedge clk) begin
        if (rst_n === 1'b1)
            edges_after_rise = edges_after_rise + 1;
    end

    // ========================================================================
    // Links
    // ========================================================================

    int  setup_next;
    int  tile_next;
    int  beats_taken;
    int  cycle;
    bit  traffic;

    // Every input changes on the falling edge, after the outputs of the last
    // rising edge have been sampled, and a transfer is counted for the next
    // rising edge. quad_ready is low one cycle in five.
    task automatic step();
        @(negedge clk);
        cycle = cycle + 1;
        judging = edges_after_rise >= KNOWN_FROM;
        sample();

        setup_valid = traffic && setup_next < setup_count;
        setup_data  = setup_valid ? setup_beats[setup_next] : '0;
        tile_valid  = traffic && tile_next < tile_count;
        tile_data   = tile_valid ? tile_words[tile_next] : '0;
        quad_ready  = (cycle % 5) != 0;

        if (setup_valid && setup_ready === 1'b1)
            setup_next = setup_next + 1;
        if (tile_valid && tile_ready === 1'b1)
            tile_next = tile_next + 1;
        if (quad_valid === 1'b1 && quad_ready)
            beats_taken = beats_taken + 1;
    endtask

    function automatic string padded(string text);
        string result;
        result = text;
        while (result.len() < 18)
            result = {result, " "};
        return result;
    endfunction

    // ========================================================================
    // Main
    // ========================================================================

    initial begin
        int misses;
        int traffic_cycles;

        rst_n       = 1'b0;
        tile_valid  = 1'b0;
        tile_data   = '0;
        setup_valid = 1'b0;
        setup_data  = '0;
        quad_ready  = 1'b0;
        test_mode   = 1'b0;
        scan_en     = 1'b0;
        scan_in     = '0;
        bist_en     = 1'b0;

        cycle            = 0;
        judged           = 0;
        judging          = 1'b0;
        edges_after_rise = 0;
        setup_next       = 0;
        tile_next        = 0;
        beats_taken      = 0;
        traffic          = 1'b0;
        for (int i = 0; i < ITEMS; i++) begin
            unknown[i] = 0;
            first[i]   = -1;
        end
        load_case();

        // minimum reset from time 0, outputs still unknown after its first edge
        @(negedge clk);
        start_outputs = {tile_ready, setup_ready, quad_valid};
        unknown_start = &{$isunknown(tile_ready), $isunknown(setup_ready), $isunknown(quad_valid)};
        repeat (RESET_CYCLES - 1)
            @(negedge clk);
        rst_n = 1'b1;

        repeat (IDLE_CYCLES)
            step();

        traffic        = 1'b1;
        traffic_cycles = 0;
        while (beats_taken < beat_count && traffic_cycles < TRAFFIC_LIMIT) begin
            step();
            traffic_cycles = traffic_cycles + 1;
        end
        traffic = 1'b0;

        repeat (DRAIN_CYCLES)
            step();

        // verdict
        misses = 0;
        if (unknown_start) begin
            $display("PASS %s tile_ready, setup_ready and quad_valid unknown at the first falling edge",
                     padded("unknown_start"));
        end else begin
            $display("FAIL %s tile_ready %b, setup_ready %b, quad_valid %b at the first falling edge, not unknown",
                     padded("unknown_start"), start_outputs[2], start_outputs[1], start_outputs[0]);
            misses = misses + 1;
        end
        for (int i = 0; i < ITEMS; i++) begin
            if (judged > 0 && unknown[i] == 0) begin
                $display("PASS %s known in all %0d cycles from edge %0d after the rise of rst_n",
                         padded(names[i]), judged, KNOWN_FROM);
            end else begin
                $display("FAIL %s unknown in %0d of %0d cycles, first in cycle %0d from edge %0d after the rise",
                         padded(names[i]), unknown[i], judged, first[i], KNOWN_FROM);
                misses = misses + 1;
            end
        end
        if (beats_taken == beat_count && setup_next == setup_count && tile_next == tile_count) begin
            $display("PASS %s case %s, %0d setup beats, %0d tiles and %0d quad beats in %0d cycles",
                     padded("traffic"), case_name, setup_next, tile_next, beats_taken, traffic_cycles);
        end else begin
            $display("FAIL %s case %s, %0d of %0d setup beats, %0d of %0d tiles and %0d of %0d quad beats in %0d cycles",
                     padded("traffic"), case_name, setup_next, setup_count, tile_next, tile_count,
                     beats_taken, beat_count, traffic_cycles);
            misses = misses + 1;
        end
        $display("reset_known done: %0d cycles judged, %0d misses", judged, misses);
        $finish;
    end

endmodule
