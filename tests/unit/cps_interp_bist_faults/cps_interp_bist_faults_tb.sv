// ============================================================================
// cps_interp_bist_faults_tb.sv : march length and fault detection per controller
// ============================================================================

module cps_interp_bist_faults_tb;

    localparam int BIST_LIMIT  = 12000;
    localparam int END_LIMIT   = 5200;
    localparam int RUNS        = 7;
    localparam int CYCLE_LIMIT = RUNS * (BIST_LIMIT + 100);

    logic clk = 1'b0;

    always #5 clk = ~clk;

    // ========================================================================
    // Device under test
    // ========================================================================

    logic         rst_n;
    logic         tile_ready;
    logic         setup_ready;
    logic         quad_valid;
    logic [383:0] quad_data;
    logic [15:0]  scan_out;
    logic         bist_en;
    logic         bist_done;
    logic [2:0]   bist_fail;

    cps_interp #(
        .LANES (2)
    ) dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .tile_valid  (1'b0),
        .tile_ready  (tile_ready),
        .tile_data   (288'd0),
        .setup_valid (1'b0),
        .setup_ready (setup_ready),
        .setup_data  (128'd0),
        .quad_valid  (quad_valid),
        .quad_ready  (1'b1),
        .quad_data   (quad_data),
        .test_mode   (1'b0),
        .scan_en     (1'b0),
        .scan_in     (16'd0),
        .scan_out    (scan_out),
        .bist_en     (bist_en),
        .bist_done   (bist_done),
        .bist_fail   (bist_fail)
    );

    // ========================================================================
    // Requests of each controller
    // ========================================================================

    // ten operations an address, five of them reads, over two backgrounds
    localparam int WEST_RANGE  = 256;
    localparam int NORTH_RANGE = 256;
    localparam int EAST_RANGE  = 128;

    int reads  [0:2];
    int writes [0:2];
    int ended  [0:2];
    int cycle;

    wire [2:0] request = {dut.east_ce, dut.north_ce, dut.west_ce};
    wire [2:0] writing = {dut.east_we, dut.north_we, dut.west_we};
    wire [2:0] done    = {dut.u_mbist_east.done, dut.u_mbist_north.done, dut.u_mbist_west.done};

    always @(posedge clk) begin
        for (int c = 0; c < 3; c++) begin
            if (request[c] === 1'b1 && writing[c] === 1'b0)
                reads[c]++;
            if (request[c] === 1'b1 && writing[c] === 1'b1)
                writes[c]++;
            if (done[c] === 1'b1 && ended[c] < 0)
                ended[c] = cycle;
        end
        cycle++;
    end

    // ========================================================================
    // Runs
    // ========================================================================

    int  errors;
    string controller_name [0:2] = '{"west", "north", "east"};

    task automatic error(string message);
        if (errors < 20)
            $display("%s", message);
        errors++;
    endtask

    // The controllers start in the first cycle after reset with bist_en at 1.
    task automatic run(string name, logic [2:0] expect_fail);
        int range [0:2];

        range = '{WEST_RANGE, NORTH_RANGE, EAST_RANGE};
        rst_n   = 1'b0;
        bist_en = 1'b1;
        repeat (8) @(posedge clk);
        #1;
        for (int c = 0; c < 3; c++) begin
            reads[c]  = 0;
            writes[c] = 0;
            ended[c]  = -1;
        end
        cycle = 0;
        rst_n = 1'b1;

        while (bist_done !== 1'b1 && cycle < BIST_LIMIT)
            @(posedge clk);
        repeat (10) @(posedge clk);
        #1;

        $display("%s: fail %b, expected %b; reads %0d %0d %0d, writes %0d %0d %0d, done at %0d %0d %0d", name,
                 bist_fail, expect_fail, reads[0], reads[1], reads[2], writes[0], writes[1], writes[2],
                 ended[0], ended[1], ended[2]);
        if (bist_done !== 1'b1)
            error($sformatf("%s: bist_done not set within %0d cycles", name, BIST_LIMIT));
        if (bist_fail !== expect_fail)
            error($sformatf("%s: bist_fail %b, expected %b", name, bist_fail, expect_fail));
        for (int c = 0; c < 3; c++) begin
            if (reads[c] != 2 * 5 * range[c] || writes[c] != 2 * 5 * range[c])
                error($sformatf("%s: %s controller made %0d reads and %0d writes, expected %0d of each",
                                name, controller_name[c], reads[c], writes[c], 2 * 5 * range[c]));
            if (ended[c] < 0 || ended[c] > END_LIMIT)
                error($sformatf("%s: %s controller done at cycle %0d", name, controller_name[c], ended[c]));
        end

        rst_n = 1'b0;
        repeat (6) @(posedge clk);
        #1;
        bist_en = 1'b0;
        @(posedge clk);
        #1;
    endtask

    // A stuck bit on a memory's read data stands for a faulty macro. March C-
    // finds a bit stuck at 1 on a read of 0 and one stuck at 0 on a read of 1.
    initial begin
        errors  = 0;
        rst_n   = 1'b0;
        bist_en = 1'b0;
        cycle   = 0;
        repeat (4) @(posedge clk);
        #1;

        run("fault free", 3'b000);

        force dut.u_ratemap2.rdata[21] = 1'b1;
        run("rate map 2 bit 21 stuck at 1", 3'b001);
        release dut.u_ratemap2.rdata[21];

        force dut.u_tileq3.rdata[40] = 1'b0;
        run("tile queue 3 bit 40 stuck at 0", 3'b001);
        release dut.u_tileq3.rdata[40];

        force dut.u_coeff1.rdata[63] = 1'b1;
        run("coefficients 1 bit 63 stuck at 1", 3'b010);
        release dut.u_coeff1.rdata[63];

        force dut.u_staging4.rdata[5] = 1'b1;
        run("staging 4 bit 5 stuck at 1", 3'b100);
        release dut.u_staging4.rdata[5];

        force dut.u_staging0.rdata[62] = 1'b0;
        run("staging 0 bit 62 stuck at 0", 3'b100);
        release dut.u_staging0.rdata[62];

        run("fault free again", 3'b000);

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
        #(CYCLE_LIMIT * 10);
        $display("watchdog expired");
        $display("BENCH FAIL");
        $fatal(1);
    end

endmodule
