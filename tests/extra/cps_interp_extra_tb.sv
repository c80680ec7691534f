// ============================================================================
// cps_interp_extra_tb.sv : queue, cancellation and reset runs of cps_interp
// ============================================================================

`timescale 1ns/1ps

module cps_interp_extra_tb;

    localparam int DEPTH         = 4096;
    localparam int PRIMITIVES    = 256;
    localparam int RESET_CYCLES  = 6;
    localparam int STALL_LIMIT   = 2000;
    localparam int DRAIN_CYCLES  = 200;
    localparam int CYCLE_LIMIT   = 20000;
    localparam int RESET_ROUNDS  = 90;

    // ========================================================================
    // Device under test
    // ========================================================================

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

    // ========================================================================
    // Clock
    // ========================================================================

    real period_ns;
    int  period_ps;
    int  high_ps;

    initial begin
        period_ns = 0.943;
        void'($value$plusargs("period_ns=%f", period_ns));
        period_ps = $rtoi(period_ns * 1000.0 + 0.5);
        high_ps   = period_ps / 2;

        forever begin
            #((period_ps - high_ps) / 1000.0);
            clk = 1'b1;
            #(high_ps / 1000.0);
            clk = 1'b0;
        end
    end

    // ========================================================================
    // Run state
    // ========================================================================

    string test_name;
    int    seed;

    logic [127:0] setup_beats    [0:DEPTH-1];
    logic [287:0] tile_words     [0:DEPTH-1];
    logic [383:0] expected_beats [0:DEPTH-1];
    logic [31:0]  case_counts    [0:2];
    string        case_name;
    int           setup_count;
    int           tile_count;
    int           beat_count;

    // primitives in tile order, with the last beat of each plane packet
    int primitive_count;
    int primitive_first [0:PRIMITIVES-1];
    int primitive_last  [0:PRIMITIVES-1];
    int primitive_plane [0:PRIMITIVES-1];

    int  cycle;
    int  progress_cycle;
    bit  reset_done;

    int  setup_next;
    int  setup_limit;
    bit  setup_taken;
    int  tile_next;
    bit  tile_taken;
    bit  tile_offer;
    bit  quad_offer;
    bit  stream_wrap;
    bit  quad_check;
    int  beat_index;
    int  beats_seen;

    int  quad_pattern;
    int  quad_hold;
    int  quad_step;

    logic [63:0] random_state;

    // ========================================================================
    // Random numbers
    // ========================================================================

    function automatic logic [31:0] random_word();
        random_state = random_state ^ (random_state << 13);
        random_state = random_state ^ (random_state >> 7);
        random_state = random_state ^ (random_state << 17);
        return random_state[63:32];
    endfunction

    function automatic int random_below(int limit);
        return int'(random_word() % limit);
    endfunction

    // quad_ready follows a pattern held for a random stretch
    function automatic bit quad_pace();
        if (quad_hold == 0) begin
            quad_pattern = random_below(6);
            quad_hold    = 4 + random_below(60);
            quad_step    = 0;
        end
        quad_hold = quad_hold - 1;
        quad_step = quad_step + 1;
        case (quad_pattern)
            0:       return 1'b1;
            1:       return 1'b0;
            2:       return quad_step % 2 == 0;
            3:       return quad_step % 3 != 0;
            4:       return random_below(2) == 0;
            default: return random_below(5) == 0;
        endcase
    endfunction

    // ========================================================================
    // Reporting
    // ========================================================================

    task automatic fail(string reason);
        $display("cycle %0d: %s", cycle, reason);
        $display("BENCH FAIL");
        $fatal(1, "%s", reason);
    endtask

    task automatic show_field(string name, int lsb, int width, logic [383:0] got, logic [383:0] want);
        logic [63:0] mask;
        logic [63:0] got_field;
        logic [63:0] want_field;

        mask       = (width == 64) ? '1 : ((64'd1 << width) - 64'd1);
        got_field  = 64'(got >> lsb) & mask;
        want_field = 64'(want >> lsb) & mask;
        if (got_field !== want_field)
            $display("  %s: got %0h, expected %0h", name, got_field, want_field);
    endtask

    task automatic show_beat(logic [383:0] got, logic [383:0] want);
        show_field("i_a",         0, 32, got, want);
        show_field("j_a",        32, 32, got, want);
        show_field("coverage_a", 64, 64, got, want);
        show_field("i_b",       128, 32, got, want);
        show_field("j_b",       160, 32, got, want);
        show_field("coverage_b",192, 64, got, want);
        show_field("di",        256, 32, got, want);
        show_field("dj",        288, 32, got, want);
        show_field("quad_x",    320, 12, got, want);
        show_field("quad_y",    332, 12, got, want);
        show_field("slot",      344,  8, got, want);
        show_field("rate",      352,  4, got, want);
        show_field("beat",      356,  1, got, want);
        show_field("helper_a",  357,  1, got, want);
        show_field("helper_b",  358,  1, got, want);
        show_field("last_quad", 359,  1, got, want);
        show_field("last_prim", 360,  1, got, want);
        show_field("no_pixels", 361,  1, got, want);
        show_field("reserved",  362, 22, got, want);
    endtask

    // ========================================================================
    // Case loading
    // ========================================================================

    task automatic need_file(string path);
        int fd;

        fd = $fopen(path, "r");
        if (fd == 0)
            fail($sformatf("cannot read %s", path));
        $fclose(fd);
    endtask

    // The last entry is preset to a sentinel, and to a second one if the
    // file really holds the first, so a file shorter than counts.hex fails.
    task automatic load_setup(string path);
        if (setup_count == 0)
            return;
        setup_beats[setup_count - 1] = '1;
        $readmemh(path, setup_beats, 0, setup_count - 1);
        if (setup_beats[setup_count - 1] === '1) begin
            setup_beats[setup_count - 1] = '0;
            $readmemh(path, setup_beats, 0, setup_count - 1);
            if (setup_beats[setup_count - 1] === '0)
                fail($sformatf("%s holds fewer than %0d beats", path, setup_count));
        end
    endtask

    task automatic load_tiles(string path);
        if (tile_count == 0)
            return;
        tile_words[tile_count - 1] = '1;
        $readmemh(path, tile_words, 0, tile_count - 1);
        if (tile_words[tile_count - 1] === '1) begin
            tile_words[tile_count - 1] = '0;
            $readmemh(path, tile_words, 0, tile_count - 1);
            if (tile_words[tile_count - 1] === '0)
                fail($sformatf("%s holds fewer than %0d tiles", path, tile_count));
        end
    endtask

    task automatic load_expected(string path);
        if (beat_count == 0)
            return;
        expected_beats[beat_count - 1] = '1;
        $readmemh(path, expected_beats, 0, beat_count - 1);
        if (expected_beats[beat_count - 1] === '1) begin
            expected_beats[beat_count - 1] = '0;
            $readmemh(path, expected_beats, 0, beat_count - 1);
            if (expected_beats[beat_count - 1] === '0)
                fail($sformatf("%s holds fewer than %0d beats", path, beat_count));
        end
    endtask

    // Each primitive's plane packet is the next complete one on the setup
    // stream, which the generator keeps in tile order.
    task automatic map_primitives();
        int beat;
        int first;

        primitive_count = 0;
        first = 0;
        beat  = 0;
        for (int tile = 0; tile < tile_count; tile++) begin
            if (!tile_words[tile][282])
                continue;
            if (primitive_count == PRIMITIVES)
                fail($sformatf("%s has more than %0d primitives", case_name, PRIMITIVES));
            while (beat + 2 < setup_count &&
                   !(setup_beats[beat][127:124] == 4'b1000 && !setup_beats[beat + 1][127] && !setup_beats[beat + 2][127]))
                beat = beat + 1;
            if (beat + 2 >= setup_count || setup_beats[beat][119:112] !== tile_words[tile][281:274])
                fail($sformatf("%s: no plane packet in order for the primitive ending at tile %0d", case_name, tile));
            primitive_first[primitive_count] = first;
            primitive_last[primitive_count]  = tile;
            primitive_plane[primitive_count] = beat + 2;
            primitive_count = primitive_count + 1;
            first = tile + 1;
            beat  = beat + 3;
        end
    endtask

    task automatic load_case(string name);
        string directory;

        case_name = name;
        directory = {"tests/cases/", name, "/"};
        need_file({directory, "counts.hex"});
        need_file({directory, "setup.hex"});
        need_file({directory, "tiles.hex"});
        need_file({directory, "expect.hex"});

        for (int i = 0; i < 3; i++)
            case_counts[i] = '1;
        $readmemh({directory, "counts.hex"}, case_counts);
        for (int i = 0; i < 3; i++) begin
            if (case_counts[i] > DEPTH)
                fail($sformatf("%scounts.hex line %0d is missing or above %0d", directory, i + 1, DEPTH));
        end
        setup_count = int'(case_counts[0]);
        tile_count  = int'(case_counts[1]);
        beat_count  = int'(case_counts[2]);

        load_setup({directory, "setup.hex"});
        load_tiles({directory, "tiles.hex"});
        load_expected({directory, "expect.hex"});
        map_primitives();
        $display("case %s: %0d setup beats, %0d tiles in %0d primitives, %0d quad beats",
                 name, setup_count, tile_count, primitive_count, beat_count);
    endtask

    // ========================================================================
    // Ports across a reset
    // ========================================================================

    // Rising edges are counted from each fall of rst_n. The units sample
    // their reset from the fourth edge after the fall up to the third after
    // the rise, and no tile or setup beat may be taken at those edges.
    int rising_edges;
    int fall_edge;
    int rise_edge;
    bit reset_low;
    bit reset_watch;
    int tile_transfers;
    int setup_transfers;
    int edge3_tiles;
    int edge3_setups;

    always @(posedge clk)
        rising_edges = rising_edges + 1;

    // Judged on the falling edge for the rising edge that follows, because
    // the readies come from flops and the valids are driven here.
    task automatic watch_ports();
        int    after_fall;
        bit    tile_transfer;
        bit    setup_transfer;
        string ports;

        after_fall      = rising_edges + 1 - fall_edge;
        tile_transfer   = tile_valid && tile_ready === 1'b1;
        setup_transfer  = setup_valid && setup_ready === 1'b1;
        tile_transfers  = tile_transfers + int'(tile_transfer);
        setup_transfers = setup_transfers + int'(setup_transfer);

        if (reset_watch && after_fall >= 4 && (reset_low || rising_edges + 1 - rise_edge <= 3)) begin
            ports = "";
            if (tile_transfer)
                ports = "tile";
            if (setup_transfer)
                ports = (ports == "") ? "setup" : {ports, " and setup"};
            if (ports != "")
                fail($sformatf("transfer at edge %0d after reset fall: %s", after_fall, ports));
        end

        // A ready that is late to clear shows at the edge after a transfer at
        // the third, so those resets are counted to judge the run.
        if (reset_watch && after_fall == 3) begin
            edge3_tiles  = edge3_tiles + int'(tile_transfer);
            edge3_setups = edge3_setups + int'(setup_transfer);
        end
    endtask

    // ========================================================================
    // One clock cycle
    // ========================================================================

    // Everything is driven and sampled on the falling edge, half a period
    // away from the rising edge that makes the transfers.
    task automatic drive_setup();
        if (setup_taken) begin
            setup_valid = 1'b0;
            setup_taken = 1'b0;
        end

        if (!setup_valid && setup_next < setup_limit) begin
            setup_valid = 1'b1;
            setup_data  = setup_beats[setup_next];
        end else if (!setup_valid) begin
            for (int i = 0; i < 4; i++)
                setup_data[32*i +: 32] = random_word();
        end

        if (setup_valid && setup_ready === 1'b1) begin
            setup_taken    = 1'b1;
            setup_next     = setup_next + 1;
            progress_cycle = cycle;
            if (stream_wrap && setup_next == setup_count)
                setup_next = 0;
        end
    endtask

    task automatic drive_tiles();
        if (tile_taken) begin
            tile_valid = 1'b0;
            tile_taken = 1'b0;
        end

        if (!tile_valid && tile_next < tile_count && tile_offer) begin
            tile_valid = 1'b1;
            tile_data  = tile_words[tile_next];
        end else if (!tile_valid) begin
            for (int i = 0; i < 9; i++)
                tile_data[32*i +: 32] = random_word();
        end

        if (tile_valid && tile_ready === 1'b1) begin
            tile_taken     = 1'b1;
            tile_next      = tile_next + 1;
            progress_cycle = cycle;
            if (stream_wrap && tile_next == tile_count)
                tile_next = 0;
        end
    endtask

    task automatic take_beat();
        if (beat_index >= beat_count)
            fail($sformatf("extra beat after all %0d beats of %s: %h", beat_count, case_name, quad_data));

        if (quad_data !== expected_beats[beat_index]) begin
            $display("cycle %0d: beat %0d of %s differs from expect.hex (line %0d after the comment)",
                     cycle, beat_index, case_name, beat_index + 1);
            show_beat(quad_data, expected_beats[beat_index]);
            fail($sformatf("first mismatch at beat %0d of %s", beat_index, case_name));
        end
        beat_index     = beat_index + 1;
        progress_cycle = cycle;
    endtask

    // Beats of primitives cut by a reset may be lost, so a run with resets
    // only counts them.
    task automatic drive_quads();
        quad_ready = quad_offer;
        if (reset_done && quad_valid === 1'b1 && quad_ready) begin
            if (quad_check) begin
                take_beat();
            end else begin
                beats_seen     = beats_seen + 1;
                progress_cycle = cycle;
            end
        end
    endtask

    event cycle_done;

    always @(negedge clk) begin
        cycle = cycle + 1;

        if (reset_done && $isunknown({tile_ready, setup_ready, quad_valid}))
            fail($sformatf("unknown handshake output: tile_ready %b setup_ready %b quad_valid %b",
                           tile_ready, setup_ready, quad_valid));
        drive_setup();
        drive_tiles();
        drive_quads();
        watch_ports();

        if (reset_done && cycle - progress_cycle > STALL_LIMIT)
            fail($sformatf("%s: no transfer for %0d cycles, took %0d of %0d setup beats and %0d of %0d tiles, sent %0d of %0d beats",
                           case_name, STALL_LIMIT, setup_next, setup_count, tile_next, tile_count, beat_index, beat_count));
        if (cycle > CYCLE_LIMIT)
            fail($sformatf("watchdog: %0d cycles", CYCLE_LIMIT));

        -> cycle_done;
    end

    task automatic tick();
        @(cycle_done);
    endtask

    // ========================================================================
    // Sequences
    // ========================================================================

    task automatic reset_block();
        rst_n = 1'b0;
        repeat (RESET_CYCLES + 2)
            tick();
        $asserton;
        rst_n = 1'b1;
        repeat (4)
            tick();
        reset_done     = 1'b1;
        progress_cycle = cycle;
    endtask

    task automatic run_to_end();
        setup_limit = setup_count;
        tile_offer  = 1'b1;
        quad_offer  = 1'b1;
        while (!(setup_next == setup_count && tile_next == tile_count && beat_index == beat_count))
            tick();
        repeat (DRAIN_CYCLES)
            tick();
        $display("%s: all %0d beats matched by cycle %0d, no extra beat in %0d cycles of drain",
                 case_name, beat_count, cycle - DRAIN_CYCLES, DRAIN_CYCLES);
    endtask

    // Each round holds one primitive's plane packet until a few of its tiles
    // fill the tile buffer behind a head that waits for its slot, lets the
    // packet go, and sends the other tiles one every two cycles. Each of
    // those then reaches the input register while the FIFO read of the one
    // before is in flight, so it goes through the FIFO too, and the last
    // stored tile is read in the same cycle in which the next one is taken.
    localparam int ROUND_BACKLOG = 3;
    localparam int ROUND_PERIOD  = 2;
    localparam int ROUND_KINDS   = 5;
    localparam int ROUND_HOLD    [0:ROUND_KINDS-1] = '{12, 6, 20, 9, 16};
    localparam int ROUND_PHASE   [0:ROUND_KINDS-1] = '{0, 1, 2, 3, 1};

    // The seeded variant draws each round's numbers, a period of 1 to 3
    // cycles, and the quad link's pattern.
    task automatic queue_rounds(bit random_rounds);
        int backlog;
        int hold;
        int phase;
        int period;
        int start;
        int step;

        setup_limit = primitive_plane[0] - 2;
        quad_offer  = 1'b1;
        for (int round = 0; round < primitive_count; round++) begin
            if (random_rounds) begin
                backlog = random_below(6);
                hold    = random_below(24);
                phase   = random_below(4);
                period  = (random_below(4) == 0) ? 1 + 2 * random_below(2) : ROUND_PERIOD;
            end else begin
                backlog = ROUND_BACKLOG;
                hold    = ROUND_HOLD[round % ROUND_KINDS];
                phase   = ROUND_PHASE[round % ROUND_KINDS];
                period  = ROUND_PERIOD;
            end

            tile_offer = 1'b1;
            while (tile_next < primitive_first[round] + backlog && tile_next <= primitive_last[round]) begin
                if (random_rounds)
                    quad_offer = quad_pace();
                tick();
            end
            tile_offer = 1'b0;
            repeat (hold) begin
                if (random_rounds)
                    quad_offer = quad_pace();
                tick();
            end

            setup_limit = primitive_plane[round] + 1;
            start = cycle;
            while (tile_next <= primitive_last[round]) begin
                step       = cycle - start;
                tile_offer = step >= phase && (step - phase) % period == 0;
                if (random_rounds)
                    quad_offer = quad_pace();
                tick();
            end
            tile_offer = 1'b0;
        end
    endtask

    // A delay into the cycle that keeps rst_n off both clock edges
    function automatic int reset_phase_ps();
        int delay;

        delay = 1 + random_below(period_ps - 1);
        if (delay == period_ps - high_ps)
            delay = delay + 1;
        return delay;
    endfunction

    // The tiles go back to the first tile of the primitive in flight, and the
    // setup stream to the first packet after the planes of the one before.
    task automatic restart_sources();
        int resume;

        resume = 0;
        while (resume < primitive_count - 1 && primitive_last[resume] < tile_next)
            resume = resume + 1;
        tile_next  = primitive_first[resume];
        setup_next = (resume == 0) ? 0 : primitive_plane[resume - 1] + 1;
        while (!setup_beats[setup_next][127])
            setup_next = setup_next + 1;
        tile_data  = tile_words[tile_next];
        setup_data = setup_beats[setup_next];
    endtask

    // Both sources keep valid at 1 in every cycle, in reset too, and start
    // again from the case's first beat and tile when they reach its end.
    task automatic reset_rounds();
        int gap;
        int low;
        int tiles_before;
        int setups_before;

        setup_limit = setup_count;
        stream_wrap = 1'b1;
        quad_check  = 1'b0;
        tile_offer  = 1'b1;
        quad_offer  = 1'b1;

        for (int round = 0; round < RESET_ROUNDS; round++) begin
            gap = 5 + random_below(60);
            repeat (gap)
                tick();
            #(reset_phase_ps() / 1000.0);
            fall_edge   = rising_edges;
            reset_low   = 1'b1;
            reset_watch = 1'b1;
            rst_n       = 1'b0;

            low = RESET_CYCLES + 1 + random_below(6);
            repeat (low)
                tick();
            #(reset_phase_ps() / 1000.0);
            rise_edge = rising_edges;
            reset_low = 1'b0;
            rst_n     = 1'b1;
            restart_sources();
        end

        tiles_before  = tile_transfers;
        setups_before = setup_transfers;
        repeat (DRAIN_CYCLES)
            tick();

        $display("%0d resets: a tile taken at the third edge after %0d of the falls, a setup beat after %0d, %0d quad beats",
                 RESET_ROUNDS, edge3_tiles, edge3_setups, beats_seen);
        if (edge3_tiles < RESET_ROUNDS / 4 || edge3_setups < RESET_ROUNDS / 4)
            fail("too few resets fell while the block was taking tiles and setup beats");
        if (tile_transfers == tiles_before || setup_transfers == setups_before || beats_seen == 0)
            fail($sformatf("no traffic after the last reset: %0d tiles, %0d setup beats in %0d cycles, %0d quad beats in the run",
                           tile_transfers - tiles_before, setup_transfers - setups_before, DRAIN_CYCLES, beats_seen));
    endtask

    // ========================================================================
    // Main
    // ========================================================================

    // The design's assertions wait for the reset, because from a random
    // start state they would judge registers that it has not yet cleared.
    initial begin
        $assertoff;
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

        cycle          = 0;
        progress_cycle = 0;
        reset_done     = 1'b0;
        setup_next     = 0;
        setup_limit    = 0;
        setup_taken    = 1'b0;
        tile_next      = 0;
        tile_taken     = 1'b0;
        tile_offer     = 1'b0;
        quad_offer     = 1'b0;
        stream_wrap    = 1'b0;
        quad_check     = 1'b1;
        beat_index     = 0;
        beats_seen     = 0;
        quad_hold      = 0;

        rising_edges    = 0;
        fall_edge       = 0;
        rise_edge       = 0;
        reset_low       = 1'b0;
        reset_watch     = 1'b0;
        tile_transfers  = 0;
        setup_transfers = 0;
        edge3_tiles     = 0;
        edge3_setups    = 0;

        test_name = "queue_bypass";
        seed      = 1;
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("seed=%d", seed));
        random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hD1B5_4A32_D192_ED03);
        repeat (8)
            void'(random_word());
        $display("test %s, seed %0d", test_name, seed);

        case (test_name)
            "queue_bypass":  load_case("queue_bypass");
            "queue_random":  load_case("queue_bypass");
            "cancel_rebase": load_case("cancel_rebase");
            "cancel_lane":   load_case("cancel_lane");
            "reset_ports":   load_case("small");
            default:         fail($sformatf("unknown test %s", test_name));
        endcase

        reset_block();
        case (test_name)
            "queue_bypass": queue_rounds(1'b0);
            "queue_random": queue_rounds(1'b1);
            "reset_ports":  reset_rounds();
            default:        ;
        endcase
        if (test_name != "reset_ports")
            run_to_end();

        $display("BENCH PASS");
        $finish;
    end

endmodule
