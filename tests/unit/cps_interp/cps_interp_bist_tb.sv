// ============================================================================
// cps_interp_bist_tb.sv : top-level BIST run and a one-tile smoke test
// ============================================================================

module cps_interp_bist_tb;

    localparam BIST_LIMIT = 12000;

    reg clk;

    initial clk = 1'b0;
    always #5 clk = ~clk;

    reg          rst_n;
    reg          tile_valid;
    wire         tile_ready;
    reg  [287:0] tile_data;
    reg          setup_valid;
    wire         setup_ready;
    reg  [127:0] setup_data;
    wire         quad_valid;
    reg          quad_ready;
    wire [383:0] quad_data;
    reg          bist_en;
    wire [15:0]  scan_out;
    wire         bist_done;
    wire [2:0]   bist_fail;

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
        .test_mode   (1'b0),
        .scan_en     (1'b0),
        .scan_in     (16'd0),
        .scan_out    (scan_out),
        .bist_en     (bist_en),
        .bist_done   (bist_done),
        .bist_fail   (bist_fail)
    );

    integer errors;
    integer cycles;
    integer beats;
    integer edges;
    reg     bist_phase;

    // ------------------------------------------------------------------------
    // Port rules
    // ------------------------------------------------------------------------

    // the reset reaches the link registers on the fourth edge
    always @(posedge clk) begin
        edges = edges + 1;
        if (bist_phase && edges > 4 && (tile_ready !== 1'b0 || setup_ready !== 1'b0 || quad_valid !== 1'b0)) begin
            if (errors < 10) $display("a link is open during BIST");
            errors = errors + 1;
        end
        if (scan_out !== 16'd0) begin
            if (errors < 10) $display("scan_out not tied off");
            errors = errors + 1;
        end
        if (!bist_phase && quad_valid === 1'b1 && quad_ready) begin
            $display("beat %0d: beat %0d last_quad %0d last_prim %0d no_pixels %0d quad (%0d, %0d)",
                     beats, quad_data[356], quad_data[359], quad_data[360], quad_data[361],
                     quad_data[331:320], quad_data[343:332]);
            if (quad_data[356] !== beats[0] || quad_data[359] !== 1'b1 || quad_data[360] !== 1'b1 ||
                quad_data[361] !== 1'b0 || quad_data[343:320] !== 24'd0) begin
                if (errors < 10) $display("unexpected beat header");
                errors = errors + 1;
            end
            beats = beats + 1;
        end
    end

    // ------------------------------------------------------------------------
    // Drivers
    // ------------------------------------------------------------------------

    task automatic send_setup(input [127:0] beat);
        begin
            setup_data  = beat;
            setup_valid = 1'b1;
            @(posedge clk);
            while (!setup_ready) @(posedge clk);
            #1;
            setup_valid = 1'b0;
        end
    endtask

    task automatic send_tile(input [287:0] word);
        begin
            tile_data  = word;
            tile_valid = 1'b1;
            @(posedge clk);
            while (!tile_ready) @(posedge clk);
            #1;
            tile_valid = 1'b0;
        end
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    initial begin
        errors      = 0;
        beats       = 0;
        edges       = 0;
        bist_phase  = 1'b1;
        rst_n       = 1'b0;
        bist_en     = 1'b1;
        tile_valid  = 1'b0;
        tile_data   = 288'd0;
        setup_valid = 1'b0;
        setup_data  = 128'd0;
        quad_ready  = 1'b1;

        // BIST, counted from the first edge after rst_n rises
        repeat (8) @(posedge clk);
        #1 rst_n = 1'b1;
        cycles = 0;
        while (bist_done !== 1'b1 && cycles < BIST_LIMIT) begin
            @(posedge clk);
            #1 cycles = cycles + 1;
        end
        $display("BIST done after %0d cycles, fail flags %b", cycles, bist_fail);
        if (bist_done !== 1'b1 || bist_fail !== 3'b000) begin
            $display("BIST did not pass");
            errors = errors + 1;
        end

        // leave BIST through a reset
        rst_n = 1'b0;
        repeat (3) @(posedge clk);
        #1 bist_en = 1'b0;
        repeat (6) @(posedge clk);
        #1 rst_n = 1'b1;
        bist_phase = 1'b0;
        repeat (6) @(posedge clk);
        #1;

        // rate-map word 0 of half 0, all codes 1x1
        send_setup({1'b1, 3'd2, 82'd0, 1'b0, 9'd0, 32'd0});

        // planes of slot 5: 1/w = 1, i/w = 0.25, j/w = 0.5
        send_setup({1'b1, 3'd0, 4'd0, 8'd5, 4'd0, 12'd0, 32'h3F800000, 32'd0, 32'd0});
        send_setup({1'b0, 31'd0, 32'h3E800000, 32'd0, 32'd0});
        send_setup({1'b0, 31'd0, 32'h3F000000, 32'd0, 32'd0});
        repeat (20) @(posedge clk);
        #1;

        // one last tile at the origin, sample 0 of pixel (0, 0)
        send_tile({5'd0, 1'b1, 8'd5, 9'd0, 9'd0, 255'd0, 1'b1});
        repeat (200) @(posedge clk);
        #1;
        if (beats != 2) begin
            $display("%0d beats sent, expected 2", beats);
            errors = errors + 1;
        end

        if (errors == 0) begin
            $display("BENCH PASS");
            $finish;
        end else begin
            $display("BENCH FAIL");
            $fatal(1);
        end
    end

    // watchdog
    initial begin
        #((BIST_LIMIT + 2000) * 10);
        $display("watchdog expired");
        $display("BENCH FAIL");
        $fatal(1);
    end

endmodule
