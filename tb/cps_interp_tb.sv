// ============================================================================
// cps_interp_tb.sv : self-checking top-level testbench of cps_interp
// ============================================================================

`timescale 1ns/1ps

module cps_interp_tb;

    localparam int DEPTH          = 16384;
    localparam int RESET_CYCLES   = 6;
    localparam int STALL_LIMIT    = 4000;
    localparam int DRAIN_CYCLES   = 200;
    localparam int BIST_LIMIT     = 12000;
    localparam int BIST_MARCH     = 5120;
    localparam int BIST_HOLD      = 64;
    localparam int AFTER_BIST     = 400;
    localparam int WORKLOAD_FLOOR = 950;
    localparam int SMALL_FLOOR    = 600;
    localparam int IDLE_POINTS    = 4;
    localparam int IDLE_QUIET     = 30;
    localparam int IDLE_LIMIT     = 3000;

    // reset window in edges after the fall and after the rise
    localparam int RESET_ACTS     = 4;
    localparam int RESET_RELEASES = 3;

    localparam int SETUP_LINK = 0;
    localparam int TILE_LINK  = 1;
    localparam int QUAD_LINK  = 2;

    localparam int QUAD_RANDOM = 0;
    localparam int QUAD_LOW    = 1;
    localparam int QUAD_HIGH   = 2;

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

    initial begin
        real period_ns;
        int  period_ps;
        int  high_ps;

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

    int  cycle;
    int  cycle_limit;
    int  progress_cycle;
    bit  watchdog_armed;
    int  low_edges;
    int  high_edges;
    bit  reset_acted;
    bit  bist_idle_check;

    bit  setup_enable;
    bit  setup_taken;
    bit  setup_force;
    int  setup_next;
    int  setup_took;
    bit  tile_enable;
    bit  tile_taken;
    bit  tile_force;
    int  tile_next;
    int  quad_mode;
    int  beat_index;
    int  first_beat_cycle;
    int  last_beat_cycle;

    bit  pace_random;
    int  pace_percent [0:2];
    int  pace_hold    [0:2];

    bit  tile_hold;
    bit  idle_enable;
    int  idle_count;
    int  idle_next;
    int  idle_points     [0:IDLE_POINTS-1];
    int  idle_plane_end  [0:IDLE_POINTS-1];
    int  idle_first_beat [0:IDLE_POINTS-1];
    int  idle_waited;
    int  idle_quiet;
    bit  idle_released;
    int  idle_accept;
    int  idle_worst;
    int  idle_quad_mode;

    logic [63:0] random_state;

    // ========================================================================
    // Random numbers
    // ========================================================================

    // The bench keeps its own generator, so a seed gives the same stimulus in
    // every simulator, and a reseeded $urandom in gate runs does not move it.
    function automatic logic [31:0] random_word();
        random_state = random_state ^ (random_state << 13);
        random_state = random_state ^ (random_state >> 7);
        random_state = random_state ^ (random_state << 17);
        return random_state[63:32];
    endfunction

    function automatic int random_below(int limit);
        return int'(random_word() % limit);
    endfunction

    function automatic int pick_percent(int link);
        int choice;
        choice = random_below(5);
        if (link == QUAD_LINK) begin
            case (choice)
                0:       return 100;
                1:       return 90;
                2:       return 55;
                3:       return 25;
                default: return 0;
            endcase
        end
        case (choice)
            0:       return 100;
            1:       return 90;
            2:       return 60;
            3:       return 30;
            default: return 5;
        endcase
    endfunction

    // duty held for a random stretch
    function automatic bit pace(int link);
        if (!pace_random)
            return 1'b1;
        if (pace_hold[link] == 0) begin
            pace_percent[link] = pick_percent(link);
            pace_hold[link]    = 4 + random_below(300);
        end
        pace_hold[link] = pace_hold[link] - 1;
        return random_below(100) < pace_percent[link];
    endfunction

    // ========================================================================
    // Reporting
    // ========================================================================

    task automatic fail(string reason);
        $display("cycle %0d: %s", cycle, reason);
        $display("BENCH FAIL");
        $finish;
        forever @(posedge clk);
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

    task automatic load_case(string name);
        string directory;

        directory = {"tests/cases/", name, "/"};
        need_file({directory, "counts.hex"});
        need_file({directory, "setup.hex"});
        need_file({directory, "tiles.hex"});
        need_file({directory, "expect.hex"});

        // counts first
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

        case_name = name;
        $display("case %s: %0d setup beats, %0d tiles, %0d quad beats", name, setup_count, tile_count, beat_count);
    endtask

    // ========================================================================
    // One clock cycle
    // ========================================================================

    // reset edge counts
    task automatic track_reset();
        if (!rst_n) begin
            if (high_edges != 0)
                low_edges = 0;
            high_edges = 0;
            low_edges  = low_edges + 1;
            if (low_edges >= RESET_ACTS && !reset_acted) begin
                reset_acted = 1'b1;
                $asserton;
            end
        end else begin
            high_edges = high_edges + 1;
        end
    endtask

    task automatic check_ports();
        bit held;

        if (!reset_acted)
            return;

        if ($isunknown({tile_ready, setup_ready, quad_valid}))
            fail($sformatf("unknown handshake output: tile_ready %b setup_ready %b quad_valid %b",
                           tile_ready, setup_ready, quad_valid));

        held = (!rst_n && low_edges >= RESET_ACTS) ||
               (rst_n && low_edges >= RESET_ACTS && high_edges <= RESET_RELEASES);
        if (held && {tile_ready, setup_ready, quad_valid} !== 3'b000)
            fail($sformatf("in reset, edge %0d after rst_n %s: tile_ready %b setup_ready %b quad_valid %b",
                           rst_n ? high_edges : low_edges, rst_n ? "rose" : "fell",
                           tile_ready, setup_ready, quad_valid));
        if (bist_en && {tile_ready, setup_ready, quad_valid} !== 3'b000)
            fail($sformatf("bist_en is 1 but tile_ready %b setup_ready %b quad_valid %b",
                           tile_ready, setup_ready, quad_valid));

        if (bist_idle_check && bist_done !== 1'b0)
            fail($sformatf("bist_done is %b in functional operation", bist_done));
    endtask

    task automatic drive_setup();
        if (setup_taken) begin
            setup_valid = 1'b0;
            setup_taken = 1'b0;
        end

        if (!setup_valid && setup_enable && setup_next < setup_count && (setup_force || pace(SETUP_LINK))) begin
            setup_valid = 1'b1;
            setup_data  = setup_beats[setup_next];
            setup_force = 1'b0;
        end else if (!setup_valid) begin
            for (int i = 0; i < 4; i++)
                setup_data[32*i +: 32] = random_word();
        end

        setup_took = -1;
        if (setup_valid && setup_ready === 1'b1) begin
            setup_taken    = 1'b1;
            setup_took     = setup_next;
            setup_next     = setup_next + 1;
            progress_cycle = cycle;
        end
    endtask

    task automatic drive_tiles();
        if (tile_taken) begin
            tile_valid = 1'b0;
            tile_taken = 1'b0;
        end

        if (!tile_valid && tile_enable && !tile_hold && tile_next < tile_count && (tile_force || pace(TILE_LINK))) begin
            tile_valid = 1'b1;
            tile_data  = tile_words[tile_next];
            tile_force = 1'b0;
        end else if (!tile_valid) begin
            for (int i = 0; i < 9; i++)
                tile_data[32*i +: 32] = random_word();
        end

        if (tile_valid && tile_ready === 1'b1) begin
            if (idle_released && tile_next == idle_points[idle_next])
                idle_accept = cycle;
            tile_taken     = 1'b1;
            tile_next      = tile_next + 1;
            progress_cycle = cycle;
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

        if (idle_accept >= 0 && beat_index == idle_first_beat[idle_next]) begin
            $display("idle point %0d: tile %0d to its first beat in %0d cycles",
                     idle_next, idle_points[idle_next], cycle - idle_accept);
            if (cycle - idle_accept > idle_worst)
                idle_worst = cycle - idle_accept;
            quad_mode     = idle_quad_mode;
            idle_accept   = -1;
            idle_released = 1'b0;
            idle_next     = idle_next + 1;
        end

        if (beat_index == 0)
            first_beat_cycle = cycle;
        last_beat_cycle = cycle;
        beat_index      = beat_index + 1;
        progress_cycle  = cycle;
    endtask

    task automatic drive_quads();
        case (quad_mode)
            QUAD_LOW:  quad_ready = 1'b0;
            QUAD_HIGH: quad_ready = 1'b1;
            default:   quad_ready = pace(QUAD_LINK);
        endcase

        if (reset_acted && quad_valid === 1'b1 && quad_ready)
            take_beat();
    endtask

    // At an idle point the tile link holds the point's tile until every
    // earlier beat has left, its plane packet has been taken, and the block
    // has then been quiet for IDLE_QUIET cycles.
    task automatic idle_step();
        if (!idle_enable || idle_next >= idle_count || idle_released || tile_next != idle_points[idle_next])
            return;

        if (!tile_hold) begin
            tile_hold      = 1'b1;
            idle_waited    = 0;
            idle_quiet     = 0;
            idle_quad_mode = quad_mode;
            quad_mode      = QUAD_HIGH;
        end

        idle_waited = idle_waited + 1;
        if (idle_waited > IDLE_LIMIT)
            fail($sformatf("idle point %0d: tile %0d still held after %0d cycles, %0d of %0d beats, setup beat %0d of %0d",
                           idle_next, tile_next, IDLE_LIMIT, beat_index, idle_first_beat[idle_next],
                           setup_next, idle_plane_end[idle_next] + 1));

        if (beat_index >= idle_first_beat[idle_next] && setup_next > idle_plane_end[idle_next])
            idle_quiet = idle_quiet + 1;
        else
            idle_quiet = 0;

        if (idle_quiet >= IDLE_QUIET) begin
            tile_hold     = 1'b0;
            tile_force    = 1'b1;
            idle_released = 1'b1;
        end
    endtask

    // Everything is driven and sampled on the falling edge. The outputs then
    // hold what the last rising edge left, and the inputs settle half a
    // period before the next one, which keeps zero-delay gate runs free of
    // races with the clock tree.
    event cycle_done;

    always @(negedge clk) begin
        cycle = cycle + 1;

        track_reset();
        check_ports();
        drive_setup();
        idle_step();
        drive_tiles();
        drive_quads();

        if (watchdog_armed && cycle - progress_cycle > STALL_LIMIT)
            fail($sformatf("%s: no transfer for %0d cycles, %s took %0d of %0d setup beats and %0d of %0d tiles, sent %0d of %0d beats",
                           inputs_done() ? "missing beats" : "stalled", STALL_LIMIT, case_name,
                           setup_next, setup_count, tile_next, tile_count, beat_index, beat_count));
        if (cycle > cycle_limit)
            fail($sformatf("watchdog: %0d cycles", cycle_limit));

        -> cycle_done;
    end

    task automatic tick();
        @(cycle_done);
    endtask

    // ========================================================================
    // Sequences
    // ========================================================================

    // both input links from their first entry
    task automatic restart_links();
        setup_valid    = 1'b0;
        setup_taken    = 1'b0;
        setup_next     = 0;
        setup_force    = 1'b1;
        setup_enable   = 1'b1;
        tile_valid     = 1'b0;
        tile_taken     = 1'b0;
        tile_next      = 0;
        tile_force     = 1'b1;
        tile_enable    = 1'b1;
        beat_index     = 0;
        progress_cycle = cycle;
        cycle_limit    = cycle + 20000 + 64 * (setup_count + tile_count + beat_count);
    endtask

    task automatic hold_reset(int cycles);
        rst_n = 1'b0;
        repeat (cycles)
            tick();
        rst_n = 1'b1;
    endtask

    function automatic bit inputs_done();
        return setup_next == setup_count && !setup_valid && tile_next == tile_count && !tile_valid;
    endfunction

    task automatic run_to_end();
        watchdog_armed = 1'b1;
        while (!(inputs_done() && beat_index == beat_count))
            tick();

        // drain
        quad_mode = QUAD_HIGH;
        repeat (DRAIN_CYCLES)
            tick();
        $display("%s: all %0d beats matched by cycle %0d, no extra beat in %0d cycles of drain",
                 case_name, beat_count, last_beat_cycle, DRAIN_CYCLES);
    endtask

    function automatic int beats_per_kcycle();
        if (beat_count == 0)
            return 0;
        return (beat_count * 1000) / (last_beat_cycle - first_beat_cycle + 1);
    endfunction

    // ========================================================================
    // Idle points
    // ========================================================================

    // The n-th primitive of a slot in the tile stream reads the n-th complete
    // plane packet of that slot.
    function automatic int plane_packet_end(int tile);
        int slot;
        int ordinal;
        int seen;

        slot    = int'(tile_words[tile][281:274]);
        ordinal = 0;
        for (int k = 0; k < tile; k++) begin
            if (int'(tile_words[k][281:274]) == slot && tile_words[k][282])
                ordinal = ordinal + 1;
        end

        seen = 0;
        for (int i = 0; i + 2 < setup_count; i++) begin
            if (setup_beats[i][127:124] == 4'b1000 && int'(setup_beats[i][119:112]) == slot &&
                !setup_beats[i + 1][127] && !setup_beats[i + 2][127]) begin
                if (seen == ordinal)
                    return i + 2;
                seen = seen + 1;
            end
        end
        return -1;
    endfunction

    // A tile sends beats when it has coverage or is a last tile, and its
    // final beat is beat 1 with last_quad set.
    function automatic bit sends_beats(int tile);
        return (tile_words[tile][255:0] != '0) || tile_words[tile][282];
    endfunction

    function automatic int first_beat_of(int tile);
        int sending;
        int beat;

        sending = 0;
        for (int k = 0; k < tile; k++) begin
            if (sends_beats(k))
                sending = sending + 1;
        end

        beat = 0;
        while (sending > 0 && beat < beat_count) begin
            if (expected_beats[beat][359] && expected_beats[beat][356])
                sending = sending - 1;
            beat = beat + 1;
        end
        return (sending == 0) ? beat : -1;
    endfunction

    // first tile of a primitive, with beats, from each fifth of the stream
    task automatic plan_idle_points();
        int tile;

        idle_count = 0;
        for (int p = 1; p <= IDLE_POINTS; p++) begin
            tile = tile_count * p / (IDLE_POINTS + 1);
            if (idle_count > 0 && tile <= idle_points[idle_count - 1])
                tile = idle_points[idle_count - 1] + 1;
            while (tile < tile_count && !((tile == 0 || tile_words[tile - 1][282]) && sends_beats(tile)))
                tile = tile + 1;
            if (tile >= tile_count)
                break;

            idle_points[idle_count]     = tile;
            idle_plane_end[idle_count]  = plane_packet_end(tile);
            idle_first_beat[idle_count] = first_beat_of(tile);
            if (idle_plane_end[idle_count] < 0 || idle_first_beat[idle_count] < 0)
                fail($sformatf("%s: no plane packet or no beats found for tile %0d", case_name, tile));
            idle_count = idle_count + 1;
        end

        if (idle_count == 0)
            fail($sformatf("%s: no tile qualifies as an idle point", case_name));
        idle_enable = 1'b1;
    endtask

    task automatic functional_test(string name, bit random_pace, bit idle_points_on);
        int reset_end;

        pace_random     = random_pace;
        bist_idle_check = 1'b1;
        load_case(name);
        if (idle_points_on)
            plan_idle_points();

        // reset from time 0
        hold_reset(RESET_CYCLES + 2 + random_below(8));
        reset_end = cycle;
        quad_mode = random_pace ? QUAD_RANDOM : QUAD_HIGH;
        restart_links();
        run_to_end();

        // figures
        if (name == "workload") begin
            $display("FIGURE beats_per_kcycle %0d", beats_per_kcycle());
            $display("FIGURE cycles %0d", last_beat_cycle - reset_end);
            if (beats_per_kcycle() < WORKLOAD_FLOOR)
                fail($sformatf("workload: %0d beats per 1,000 cycles, below %0d", beats_per_kcycle(), WORKLOAD_FLOOR));
        end
        if (name == "small") begin
            $display("FIGURE small_beats_per_kcycle %0d", beats_per_kcycle());
            if (beats_per_kcycle() < SMALL_FLOOR)
                fail($sformatf("small: %0d beats per 1,000 cycles, below %0d", beats_per_kcycle(), SMALL_FLOOR));
        end
        if (idle_points_on) begin
            if (idle_next < idle_count)
                fail($sformatf("%s: %0d of %0d idle points timed", name, idle_next, idle_count));
            $display("FIGURE idle_tile_to_beat_cycles %0d", idle_worst);
        end
    endtask

    // First plane packet from a quarter of the way into the setup stream
    function automatic int find_plane_packet();
        for (int pass = 0; pass < 2; pass++) begin
            for (int i = (pass == 0) ? setup_count / 4 : 0; i + 2 < setup_count; i++) begin
                if (setup_beats[i][127:124] == 4'b1000 && !setup_beats[i + 1][127] && !setup_beats[i + 2][127])
                    return i;
            end
        end
        return -1;
    endfunction

    task automatic reset_test();
        int target;
        int plane_start;
        int plane_beat;
        int longer;

        pace_random     = 1'b1;
        bist_idle_check = 1'b1;
        load_case("reset_a");
        if (beat_count < 8)
            fail("reset_a is too short to be cut in mid-traffic");

        hold_reset(RESET_CYCLES + 2 + random_below(8));
        quad_mode = QUAD_RANDOM;
        restart_links();
        watchdog_armed = 1'b1;

        // exactly the minimum length, at a random beat
        target = beat_count / 4 + random_below(beat_count / 2);
        while (beat_index < target)
            tick();
        repeat (random_below(4))
            tick();
        $display("reset 1 (%0d cycles) after beat %0d of %0d", RESET_CYCLES, beat_index, beat_count);
        hold_reset(RESET_CYCLES);
        $display("reset_a: %0d beats before the reset matched", beat_index);
        restart_links();

        // inside a plane packet, longer, quad_ready low
        plane_start = find_plane_packet();
        if (plane_start < 0)
            fail("reset_a holds no plane packet");
        plane_beat = random_below(2);
        while (setup_took != plane_start + plane_beat)
            tick();
        setup_enable = 1'b0;
        quad_mode    = QUAD_LOW;
        longer       = RESET_CYCLES + 4 + random_below(28);
        $display("reset 2 (%0d cycles) after beat %0d of the plane packet at setup beat %0d, after quad beat %0d of %0d",
                 longer, plane_beat, plane_start, beat_index, beat_count);
        rst_n = 1'b0;
        repeat (RESET_ACTS + 1)
            tick();
        load_case("reset_b");
        repeat (longer - RESET_ACTS - 1)
            tick();
        rst_n = 1'b1;
        $display("reset_a: %0d beats before the reset matched", beat_index);

        // access in the first cycle after reset
        quad_mode = QUAD_RANDOM;
        restart_links();
        run_to_end();
    endtask

    // cycles to bist_done, with no failure
    task automatic bist_pass(string label, output int cycles);
        cycles = 0;
        while (bist_done !== 1'b1) begin
            tick();
            cycles = cycles + 1;
            if (cycles > BIST_LIMIT)
                fail($sformatf("%s: bist_done still 0 after %0d cycles", label, BIST_LIMIT));
        end
        if (bist_fail !== 3'b000)
            fail($sformatf("%s: bist_fail is %b", label, bist_fail));
    endtask

    task automatic drop_bist(int cycles);
        bist_en = 1'b0;
        repeat (2)
            tick();
        if (bist_done !== 1'b0)
            fail($sformatf("bist_done is %b two cycles after bist_en fell", bist_done));
        bist_idle_check = 1'b1;
        repeat (cycles)
            tick();
        bist_idle_check = 1'b0;
    endtask

    task automatic bist_test();
        int bist_cycles;
        int again_cycles;
        int cut;
        int goal;

        pace_random     = 1'b0;
        bist_idle_check = 1'b0;
        load_case("workload");
        cycle_limit = 3 * BIST_LIMIT + 4000;

        bist_en = 1'b1;
        quad_mode = QUAD_HIGH;
        hold_reset(RESET_CYCLES + 2 + random_below(8));

        // The first pass is cut while the east controller is still in its
        // first background. A controller that went on instead of starting over
        // would skip writes and then read words that it never wrote.
        cut = 150 + random_below(550);
        repeat (cut) begin
            tick();
            if (bist_done !== 1'b0)
                fail("bist_done rose early in a pass that is cut");
        end
        drop_bist(16 + random_below(280));
        $display("first pass cut after %0d cycles", cut);

        // whole pass after the rise
        bist_en = 1'b1;
        bist_pass("pass after the cut", bist_cycles);
        $display("FIGURE bist_cycles %0d", bist_cycles);
        if (bist_cycles < BIST_MARCH)
            fail($sformatf("bist_done after %0d cycles, shorter than the %0d of a March C- pass of the west controller",
                           bist_cycles, BIST_MARCH));

        repeat (BIST_HOLD) begin
            tick();
            if (bist_done !== 1'b1 || bist_fail !== 3'b000)
                fail($sformatf("after done, bist_done %b bist_fail %b", bist_done, bist_fail));
        end

        // bist_en low without reset, then the same pass again
        drop_bist(4 + random_below(40));
        bist_en = 1'b1;
        bist_pass("second pass", again_cycles);
        $display("second pass after bist_en fell and rose: %0d cycles", again_cycles);
        if (again_cycles != bist_cycles)
            fail($sformatf("second pass took %0d cycles against %0d", again_cycles, bist_cycles));

        bist_en = 1'b0;
        repeat (2)
            tick();
        hold_reset(RESET_CYCLES + random_below(4));

        // part of the workload after BIST
        goal = (beat_count < AFTER_BIST) ? beat_count : AFTER_BIST;
        bist_idle_check = 1'b1;
        restart_links();
        watchdog_armed = 1'b1;
        while (beat_index < goal)
            tick();
        $display("workload after BIST: first %0d beats matched", goal);
    endtask

    // ========================================================================
    // Main
    // ========================================================================

    // The design's assertions wait for the first reset, because from a
    // random start state they would judge registers that reset has not yet
    // cleared.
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

        cycle            = 0;
        cycle_limit      = 100000;
        progress_cycle   = 0;
        watchdog_armed   = 1'b0;
        low_edges        = 0;
        high_edges       = 0;
        reset_acted      = 1'b0;
        bist_idle_check  = 1'b0;
        setup_enable     = 1'b0;
        setup_taken      = 1'b0;
        setup_force      = 1'b0;
        setup_next       = 0;
        setup_took       = -1;
        tile_enable      = 1'b0;
        tile_taken       = 1'b0;
        tile_force       = 1'b0;
        tile_next        = 0;
        quad_mode        = QUAD_LOW;
        beat_index       = 0;
        first_beat_cycle = 0;
        last_beat_cycle  = 0;
        setup_count      = 0;
        tile_count       = 0;
        beat_count       = 0;
        case_name        = "none";
        pace_random      = 1'b0;
        tile_hold        = 1'b0;
        idle_enable      = 1'b0;
        idle_count       = 0;
        idle_next        = 0;
        idle_released    = 1'b0;
        idle_accept      = -1;
        idle_worst       = 0;
        for (int i = 0; i < 3; i++) begin
            pace_percent[i] = 100;
            pace_hold[i]    = 0;
        end

        // plusargs
        test_name = "workload";
        seed      = 1;
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("seed=%d", seed));
        random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hD1B5_4A32_D192_ED03);
        repeat (8)
            void'(random_word());
        $display("test %s, seed %0d", test_name, seed);

        case (test_name)
            "workload":  functional_test("workload", 1'b0, 1'b0);
            "small":     functional_test("small", 1'b0, 1'b0);
            "stalls":    functional_test("stalls", 1'b1, 1'b0);
            "ordering":  functional_test("ordering", 1'b1, 1'b1);
            "corners":   functional_test("corners", 1'b1, 1'b0);
            "malformed": functional_test("malformed", 1'b1, 1'b0);
            "reset":     reset_test();
            "bist":      bist_test();
            default:     fail($sformatf("unknown test %s", test_name));
        endcase

        $display("BENCH PASS");
        $finish;
    end

endmodule
