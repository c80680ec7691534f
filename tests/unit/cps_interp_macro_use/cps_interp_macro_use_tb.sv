// ============================================================================
// cps_interp_macro_use_tb.sv : macro clock edges against the ports' requests
// ============================================================================

module cps_interp_macro_use_tb;

    localparam int PINS        = 31;
    localparam int SLOTS       = 24;
    localparam int QUEUE       = 4096;
    localparam int QUIET       = 40;
    localparam int DRAIN_LIMIT = 6000;
    localparam int BIST_LIMIT  = 12000;
    localparam int CYCLE_LIMIT = 40000;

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
    // Macro clock pins and the requests that use them
    // ========================================================================

    // pin order: rate map 0-3, coefficients 4-8, tile-queue reads 9-13 and
    // writes 14-18, staging reads 19-24 and writes 25-30
    wire [PINS-1:0] pin_clock = {
        dut.u_staging5.u_macro.wclk, dut.u_staging4.u_macro.wclk, dut.u_staging3.u_macro.wclk,
        dut.u_staging2.u_macro.wclk, dut.u_staging1.u_macro.wclk, dut.u_staging0.u_macro.wclk,
        dut.u_staging5.u_macro.rclk, dut.u_staging4.u_macro.rclk, dut.u_staging3.u_macro.rclk,
        dut.u_staging2.u_macro.rclk, dut.u_staging1.u_macro.rclk, dut.u_staging0.u_macro.rclk,
        dut.u_tileq4.u_macro.wclk,   dut.u_tileq3.u_macro.wclk,   dut.u_tileq2.u_macro.wclk,
        dut.u_tileq1.u_macro.wclk,   dut.u_tileq0.u_macro.wclk,
        dut.u_tileq4.u_macro.rclk,   dut.u_tileq3.u_macro.rclk,   dut.u_tileq2.u_macro.rclk,
        dut.u_tileq1.u_macro.rclk,   dut.u_tileq0.u_macro.rclk,
        dut.u_coeff4.u_macro.clk,    dut.u_coeff3.u_macro.clk,    dut.u_coeff2.u_macro.clk,
        dut.u_coeff1.u_macro.clk,    dut.u_coeff0.u_macro.clk,
        dut.u_ratemap3.u_macro.clk,  dut.u_ratemap2.u_macro.clk,  dut.u_ratemap1.u_macro.clk,
        dut.u_ratemap0.u_macro.clk
    };

    // functional requests as the units give them to the wrappers
    wire [PINS-1:0] pin_request = {
        dut.u_staging5.write_en, dut.u_staging4.write_en, dut.u_staging3.write_en,
        dut.u_staging2.write_en, dut.u_staging1.write_en, dut.u_staging0.write_en,
        dut.u_staging5.read_en,  dut.u_staging4.read_en,  dut.u_staging3.read_en,
        dut.u_staging2.read_en,  dut.u_staging1.read_en,  dut.u_staging0.read_en,
        dut.u_tileq4.write_en,   dut.u_tileq3.write_en,   dut.u_tileq2.write_en,
        dut.u_tileq1.write_en,   dut.u_tileq0.write_en,
        dut.u_tileq4.read_en,    dut.u_tileq3.read_en,    dut.u_tileq2.read_en,
        dut.u_tileq1.read_en,    dut.u_tileq0.read_en,
        dut.u_coeff4.ce,         dut.u_coeff3.ce,         dut.u_coeff2.ce,
        dut.u_coeff1.ce,         dut.u_coeff0.ce,
        dut.u_ratemap3.ce,       dut.u_ratemap2.ce,       dut.u_ratemap1.ce,
        dut.u_ratemap0.ce
    };

    // reset of the unit that owns each wrapper
    wire [PINS-1:0] pin_reset = {
        dut.u_staging5.reset, dut.u_staging4.reset, dut.u_staging3.reset,
        dut.u_staging2.reset, dut.u_staging1.reset, dut.u_staging0.reset,
        dut.u_staging5.reset, dut.u_staging4.reset, dut.u_staging3.reset,
        dut.u_staging2.reset, dut.u_staging1.reset, dut.u_staging0.reset,
        dut.u_tileq4.reset,   dut.u_tileq3.reset,   dut.u_tileq2.reset,
        dut.u_tileq1.reset,   dut.u_tileq0.reset,
        dut.u_tileq4.reset,   dut.u_tileq3.reset,   dut.u_tileq2.reset,
        dut.u_tileq1.reset,   dut.u_tileq0.reset,
        dut.u_coeff4.reset,   dut.u_coeff3.reset,   dut.u_coeff2.reset,
        dut.u_coeff1.reset,   dut.u_coeff0.reset,
        dut.u_ratemap3.reset, dut.u_ratemap2.reset, dut.u_ratemap1.reset,
        dut.u_ratemap0.reset
    };

    // March accesses of each controller. A memory shallower than its
    // controller's range has no use for the addresses beyond it.
    wire west_read   = dut.west_ce & ~dut.west_we;
    wire west_write  = dut.west_ce & dut.west_we;
    wire west_tileq  = (dut.west_addr < 8'd64);
    wire east_read   = dut.east_ce & ~dut.east_we;
    wire east_write  = dut.east_ce & dut.east_we;

    wire [PINS-1:0] pin_march = {
        {6{east_write}},
        {6{east_read}},
        {5{west_write & west_tileq}},
        {5{west_read & west_tileq}},
        {5{dut.north_ce}},
        {4{dut.west_ce}}
    };

    localparam int FIRST_RATEMAP       = 0;
    localparam int FIRST_COEFF         = 4;
    localparam int FIRST_TILEQ_READ    = 9;
    localparam int FIRST_TILEQ_WRITE   = 14;
    localparam int FIRST_STAGING_READ  = 19;
    localparam int FIRST_STAGING_WRITE = 25;

    string pin_name [0:PINS-1];

    initial begin
        for (int m = 0; m < 4; m++) pin_name[FIRST_RATEMAP + m]       = $sformatf("u_ratemap%0d clk", m);
        for (int m = 0; m < 5; m++) pin_name[FIRST_COEFF + m]         = $sformatf("u_coeff%0d clk", m);
        for (int m = 0; m < 5; m++) pin_name[FIRST_TILEQ_READ + m]    = $sformatf("u_tileq%0d rclk", m);
        for (int m = 0; m < 5; m++) pin_name[FIRST_TILEQ_WRITE + m]   = $sformatf("u_tileq%0d wclk", m);
        for (int m = 0; m < 6; m++) pin_name[FIRST_STAGING_READ + m]  = $sformatf("u_staging%0d rclk", m);
        for (int m = 0; m < 6; m++) pin_name[FIRST_STAGING_WRITE + m] = $sformatf("u_staging%0d wclk", m);
    end

    // ========================================================================
    // Edge counters
    // ========================================================================

    int edges   [0:PINS-1];
    int unknown [0:PINS-1];

    genvar k;
    generate
        for (k = 0; k < PINS; k = k + 1) begin : g_pin
            initial begin
                edges[k]   = 0;
                unknown[k] = 0;
            end

            always @(posedge pin_clock[k]) begin
                if (pin_clock[k] === 1'b1)
                    edges[k]++;
                else
                    unknown[k]++;
            end
        end
    endgenerate

    // ========================================================================
    // Per-cycle check
    // ========================================================================

    localparam int BIN_FUNCTION_USED = 0;
    localparam int BIN_FUNCTION_IDLE = 1;
    localparam int BIN_BIST_USED     = 2;
    localparam int BIN_BIST_IDLE     = 3;
    localparam int BIN_TEST          = 4;
    localparam int BIN_RESET         = 5;
    localparam int BINS              = 6;

    int  errors;
    int  cycle;
    bit  armed;
    int  edges_seen   [0:PINS-1];
    int  unknown_seen [0:PINS-1];
    bit  expect_edge  [0:PINS-1];
    int  cycle_bin    [0:PINS-1];
    int  coverage     [0:PINS-1][0:BINS-1];

    task automatic error(string message);
        if (errors < 20)
            $display("cycle %0d: %s", cycle, message);
        errors++;
    endtask

    // The falling edge judges the rising edge just past and decides what
    // the next one must do. Inputs change only after a rising edge.
    always @(negedge clk) begin
        int  seen;
        bit  test;
        bit  use_now;

        if (armed) begin
            for (int pin = 0; pin < PINS; pin++) begin
                seen = edges[pin] - edges_seen[pin];
                if (unknown[pin] != unknown_seen[pin])
                    error($sformatf("%s went unknown", pin_name[pin]));
                if (seen != int'(expect_edge[pin]))
                    error($sformatf("%s had %0d edges, expected %0d (%s)", pin_name[pin], seen,
                                    expect_edge[pin], bin_name(cycle_bin[pin])));
                coverage[pin][cycle_bin[pin]]++;
            end
        end
        for (int pin = 0; pin < PINS; pin++) begin
            edges_seen[pin]   = edges[pin];
            unknown_seen[pin] = unknown[pin];
        end

        armed = (^pin_reset !== 1'bx) && (^{bist_en, scan_en, test_mode} !== 1'bx);
        if (armed) begin
            test = scan_en | test_mode;
            for (int pin = 0; pin < PINS; pin++) begin
                use_now = bist_en ? pin_march[pin] : pin_request[pin];
                if (!test && !pin_reset[pin] && use_now !== 1'b0 && use_now !== 1'b1)
                    error($sformatf("%s request unknown", pin_name[pin]));
                expect_edge[pin] = test | (~pin_reset[pin] & (use_now === 1'b1));
                cycle_bin[pin]   = test           ? BIN_TEST :
                                   pin_reset[pin] ? BIN_RESET :
                                   bist_en        ? (use_now ? BIN_BIST_USED : BIN_BIST_IDLE) :
                                                    (use_now ? BIN_FUNCTION_USED : BIN_FUNCTION_IDLE);
            end
        end
        cycle++;
    end

    function automatic string bin_name(int bin);
        case (bin)
            BIN_FUNCTION_USED: return "functional, used";
            BIN_FUNCTION_IDLE: return "functional, unused";
            BIN_BIST_USED:     return "bist, used";
            BIN_BIST_IDLE:     return "bist, unused";
            BIN_TEST:          return "test enable";
            default:           return "reset";
        endcase
    endfunction

    // ========================================================================
    // Traffic
    // ========================================================================

    logic [127:0] setup_queue [0:QUEUE-1];
    logic [287:0] tile_queue  [0:QUEUE-1];
    int  setup_count;
    int  setup_next;
    int  tile_count;
    int  tile_next;
    bit  links_on;
    int  ready_percent;
    int  beats;

    function automatic logic [31:0] plane_value();
        logic [31:0] value;
        value        = $urandom;
        value[30:23] = 8'($urandom_range(118, 130));
        return value;
    endfunction

    task automatic add_beat(logic [127:0] beat);
        setup_queue[setup_count] = beat;
        setup_count++;
    endtask

    task automatic add_rate_word(bit half, logic [8:0] address);
        add_beat({1'b1, 3'd2, 82'd0, half, address, 32'($urandom)});
    endtask

    task automatic add_draw_state(bit half);
        add_beat({1'b1, 3'd1, 113'd0, half, 3'($urandom_range(0, 4)), 3'($urandom_range(0, 4)), 4'($urandom)});
    endtask

    task automatic add_planes(logic [7:0] slot);
        add_beat({1'b1, 3'd0, 4'd0, slot, 4'($urandom), 12'd0, plane_value(), plane_value(), plane_value()});
        add_beat({1'b0, 31'd0, plane_value(), plane_value(), plane_value()});
        add_beat({1'b0, 31'd0, plane_value(), plane_value(), plane_value()});
    endtask

    function automatic logic [255:0] coverage_bits();
        logic [255:0] bits;
        bits = '0;
        case ($urandom_range(0, 3))
            0: ;
            1: bits[$urandom_range(0, 255)] = 1'b1;
            2: for (int w = 0; w < 8; w++) bits[32*w +: 32] = $urandom & $urandom;
            default: for (int w = 0; w < 8; w++) bits[32*w +: 32] = $urandom;
        endcase
        return bits;
    endfunction

    // Tiles in rows 0-3 read words 0-3 of a half and tiles in rows 136-139,
    // columns 64-319, read words 256-259, which lie in the half's other macro.
    task automatic add_tiles(logic [7:0] slot);
        int         count;
        logic [8:0] tile_x;
        logic [8:0] tile_y;

        count = $urandom_range(1, 3);
        for (int t = 0; t < count; t++) begin
            if ($urandom_range(0, 1)) begin
                tile_x = 9'($urandom_range(0, 255));
                tile_y = 9'($urandom_range(0, 3));
            end else begin
                tile_x = 9'($urandom_range(64, 319));
                tile_y = 9'($urandom_range(136, 139));
            end
            tile_queue[tile_count] = {5'd0, t == count - 1, slot, tile_y, tile_x, coverage_bits()};
            tile_count++;
        end
    endtask

    // Every stream loads the rate-map words its tiles read, since the map
    // is lost in BIST. Most later rate-map writes go to the half not in use.
    task automatic make_stream(int primitives);
        bit half;

        setup_count = 0;
        setup_next  = 0;
        tile_count  = 0;
        tile_next   = 0;
        for (int h = 0; h < 2; h++)
            for (int word = 0; word < 4; word++) begin
                add_rate_word(1'(h), 9'(word));
                add_rate_word(1'(h), 9'(256 + word));
            end

        half = 1'b0;
        for (int p = 0; p < primitives; p++) begin
            if ($urandom_range(0, 99) < 8) begin
                half = ~half;
                add_draw_state(half);
            end
            if ($urandom_range(0, 99) < 40)
                add_rate_word(~half, 9'({$urandom_range(0, 1), 6'd0, 2'($urandom_range(0, 3))}));
            add_planes(8'(p % SLOTS));
            add_tiles(8'(p % SLOTS));
        end
    endtask

    always @(posedge clk) begin
        bit setup_fired;
        bit tile_fired;

        setup_fired = (setup_valid === 1'b1 && setup_ready === 1'b1);
        tile_fired  = (tile_valid === 1'b1 && tile_ready === 1'b1);
        if (quad_valid === 1'b1 && quad_ready === 1'b1)
            beats++;
        #1;
        if (setup_fired)
            setup_next++;
        if (tile_fired)
            tile_next++;
        setup_valid = links_on && setup_next < setup_count;
        setup_data  = setup_valid ? setup_queue[setup_next] : 128'd0;
        tile_valid  = links_on && tile_next < tile_count;
        tile_data   = tile_valid ? tile_queue[tile_next] : 288'd0;
        quad_ready  = ($urandom_range(1, 100) <= ready_percent);
    end

    // ========================================================================
    // Sequence steps
    // ========================================================================

    task automatic wait_cycles(int count);
        repeat (count) @(posedge clk);
        #2;
    endtask

    task automatic traffic(string name, int primitives);
        int waited;
        int quiet;

        links_on = 1'b0;
        make_stream(primitives);
        rst_n = 1'b0;
        wait_cycles(8);
        rst_n    = 1'b1;
        links_on = 1'b1;

        waited = 0;
        quiet  = 0;
        while ((setup_next < setup_count || tile_next < tile_count || quiet < QUIET) && waited < DRAIN_LIMIT) begin
            wait_cycles(1);
            waited++;
            quiet = (quad_valid === 1'b1) ? 0 : quiet + 1;
        end
        links_on = 1'b0;
        if (waited >= DRAIN_LIMIT)
            error($sformatf("%s traffic did not drain: %0d of %0d beats, %0d of %0d tiles", name,
                            setup_next, setup_count, tile_next, tile_count));
        else
            $display("cycle %0d: %s traffic drained, %0d beats so far", cycle, name, beats);
    endtask

    task automatic bist(string name, int stop_after);
        int waited;

        rst_n   = 1'b0;
        bist_en = 1'b1;
        wait_cycles(8);
        rst_n = 1'b1;
        waited = 0;
        while (bist_done !== 1'b1 && waited < stop_after) begin
            wait_cycles(1);
            waited++;
        end
        if (stop_after >= BIST_LIMIT) begin
            if (bist_done !== 1'b1 || bist_fail !== 3'b000)
                error($sformatf("%s BIST: done %b fail %b after %0d cycles", name, bist_done, bist_fail, waited));
            else
                $display("cycle %0d: %s BIST done after %0d cycles", cycle, name, waited);
            wait_cycles(20);
        end
        rst_n = 1'b0;
        wait_cycles(6);
        bist_en = 1'b0;
        wait_cycles(2);
    endtask

    task automatic test_window(bit shift, bit mode, int count);
        scan_en   = shift;
        test_mode = mode;
        wait_cycles(count);
        scan_en   = 1'b0;
        test_mode = 1'b0;
        wait_cycles(4);
    endtask

    // ========================================================================
    // Sequence
    // ========================================================================

    initial begin
        errors        = 0;
        cycle         = 0;
        armed         = 1'b0;
        beats         = 0;
        links_on      = 1'b0;
        setup_count   = 0;
        setup_next    = 0;
        tile_count    = 0;
        tile_next     = 0;
        ready_percent = 100;
        rst_n         = 1'b0;
        bist_en       = 1'b0;
        scan_en       = 1'b0;
        test_mode     = 1'b0;
        setup_valid   = 1'b0;
        setup_data    = '0;
        tile_valid    = 1'b0;
        tile_data     = '0;
        quad_ready    = 1'b1;
        for (int pin = 0; pin < PINS; pin++)
            for (int bin = 0; bin < BINS; bin++)
                coverage[pin][bin] = 0;

        wait_cycles(4);
        traffic("first", 60);
        ready_percent = 60;
        traffic("stalled", 60);

        test_window(1'b1, 1'b0, 5);
        test_window(1'b0, 1'b1, 5);
        test_window(1'b1, 1'b1, 5);

        // a whole march, then two cut short by a reset
        bist("whole", BIST_LIMIT);
        bist("short", 333);
        bist("short", 334);

        ready_percent = 80;
        traffic("after BIST", 40);

        armed = 1'b0;
        report();
    end

    task automatic report;
        for (int pin = 0; pin < PINS; pin++) begin
            $display("%s: functional used %0d unused %0d, bist used %0d unused %0d, test %0d, reset %0d",
                     pin_name[pin], coverage[pin][BIN_FUNCTION_USED], coverage[pin][BIN_FUNCTION_IDLE],
                     coverage[pin][BIN_BIST_USED], coverage[pin][BIN_BIST_IDLE], coverage[pin][BIN_TEST],
                     coverage[pin][BIN_RESET]);
            for (int bin = 0; bin < BINS; bin++)
                if (coverage[pin][bin] == 0)
                    error($sformatf("%s never met a cycle of %s", pin_name[pin], bin_name(bin)));
        end
        $display("%0d quad beats", beats);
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
