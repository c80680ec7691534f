// ============================================================================
// cps_sram_tb.sv : memory wrappers and macro models against references
// ============================================================================

module cps_sram_tb;

    localparam CYCLES = 6000;

    reg clk;
    reg bist_en;
    integer errors;
    integer cycle;
    reg     narrow;

    initial clk = 1'b0;
    always #5 clk = ~clk;

    // ------------------------------------------------------------------------
    // Stimulus
    // ------------------------------------------------------------------------

    reg        ce, we;
    reg [7:0]  addr;
    reg [63:0] wdata;
    reg        read_en, write_en;
    reg [7:0]  read_addr, write_addr;
    reg        bist_ce, bist_we;
    reg [7:0]  bist_addr;
    reg [63:0] bist_wdata;

    wire [31:0] ratemap_rdata;
    wire [63:0] coeff_rdata;
    wire [63:0] tileq_rdata;
    wire [63:0] staging_rdata;

    cps_sram_ratemap u_ratemap (
        .clk        (clk),
        .bist_en    (bist_en),
        .ce         (ce),
        .we         (we),
        .addr       (addr),
        .wdata      (wdata[31:0]),
        .rdata      (ratemap_rdata),
        .bist_ce    (bist_ce),
        .bist_we    (bist_we),
        .bist_addr  (bist_addr),
        .bist_wdata (bist_wdata)
    );

    cps_sram_coeff u_coeff (
        .clk        (clk),
        .bist_en    (bist_en),
        .ce         (ce),
        .we         (we),
        .addr       (addr),
        .wdata      (wdata),
        .rdata      (coeff_rdata),
        .bist_ce    (bist_ce),
        .bist_we    (bist_we),
        .bist_addr  (bist_addr),
        .bist_wdata (bist_wdata)
    );

    cps_sram_tileq u_tileq (
        .clk        (clk),
        .bist_en    (bist_en),
        .read_en    (read_en),
        .read_addr  (read_addr[5:0]),
        .write_en   (write_en),
        .write_addr (write_addr[5:0]),
        .wdata      (wdata),
        .rdata      (tileq_rdata),
        .bist_ce    (bist_ce),
        .bist_we    (bist_we),
        .bist_addr  (bist_addr),
        .bist_wdata (bist_wdata)
    );

    cps_sram_staging u_staging (
        .clk        (clk),
        .bist_en    (bist_en),
        .read_en    (read_en),
        .read_addr  (read_addr[6:0]),
        .write_en   (write_en),
        .write_addr (write_addr[6:0]),
        .wdata      (wdata),
        .rdata      (staging_rdata),
        .bist_ce    (bist_ce),
        .bist_we    (bist_we),
        .bist_addr  (bist_addr),
        .bist_wdata (bist_wdata)
    );

    // ------------------------------------------------------------------------
    // Reference contents
    // ------------------------------------------------------------------------

    reg [31:0] ratemap_ref [0:255];
    reg [63:0] coeff_ref   [0:255];
    reg [63:0] tileq_ref   [0:63];
    reg [63:0] staging_ref [0:127];

    reg [31:0] ratemap_expect;
    reg [63:0] coeff_expect;
    reg [63:0] tileq_expect;
    reg [63:0] staging_expect;

    function automatic [63:0] random64;
        input integer unused;
        begin
            random64 = {$urandom, $urandom};
        end
    endfunction

    function automatic coin;
        input integer percent;
        begin
            coin = ($urandom_range(0, 99) < percent);
        end
    endfunction

    function automatic [7:0] pick_address;
        input integer unused;
        reg [31:0] value;
        begin
            value = narrow ? $urandom_range(0, 3) : $urandom_range(0, 255);
            pick_address = value[7:0];
        end
    endfunction

    // draw one cycle of requests; narrow address ranges make collisions
    task automatic draw;
        begin
            ce         = coin(75);
            we         = coin(50);
            addr       = pick_address(0);
            wdata      = random64(0);
            read_en    = coin(50);
            write_en   = coin(50);
            read_addr  = pick_address(0);
            write_addr = pick_address(0);
            bist_ce    = coin(75);
            bist_we    = coin(50);
            bist_addr  = pick_address(0);
            bist_addr  = narrow ? {bist_addr[1:0], 5'd0, coin(50)} : bist_addr;
            bist_wdata = random64(0);
        end
    endtask

    // the references see the port the collar selects
    task automatic model;
        reg        op_ce, op_we, rf_read, rf_write;
        reg [7:0]  op_addr, rf_raddr, rf_waddr;
        reg [63:0] op_wdata;
        begin
            if (bist_en) begin
                op_ce    = bist_ce;
                op_we    = bist_we;
                op_addr  = bist_addr;
                op_wdata = bist_wdata;
                rf_read  = bist_ce & ~bist_we;
                rf_write = bist_ce & bist_we;
                rf_raddr = bist_addr;
                rf_waddr = bist_addr;
            end else begin
                op_ce    = ce;
                op_we    = we;
                op_addr  = addr;
                op_wdata = wdata;
                rf_read  = read_en;
                rf_write = write_en;
                rf_raddr = read_addr;
                rf_waddr = write_addr;
            end

            if (op_ce) begin
                ratemap_expect = ratemap_ref[op_addr];
                coeff_expect   = coeff_ref[op_addr];
                if (op_we) begin
                    ratemap_ref[op_addr] = op_wdata[31:0];
                    coeff_ref[op_addr]   = op_wdata;
                end
            end

            // functional addresses are as wide as the port, BIST ones are not
            if (rf_read && (!bist_en || rf_raddr < 64)) tileq_expect = tileq_ref[rf_raddr[5:0]];
            if (rf_read && (!bist_en || rf_raddr < 128)) staging_expect = staging_ref[rf_raddr[6:0]];
            if (rf_write && (!bist_en || rf_waddr < 64)) tileq_ref[rf_waddr[5:0]] = op_wdata;
            if (rf_write && (!bist_en || rf_waddr < 128)) staging_ref[rf_waddr[6:0]] = op_wdata;
        end
    endtask

    task automatic check;
        begin
            if (ratemap_rdata !== ratemap_expect) begin
                if (errors < 10) $display("cycle %0d: rate map read %h, expected %h", cycle, ratemap_rdata, ratemap_expect);
                errors = errors + 1;
            end
            if (coeff_rdata !== coeff_expect) begin
                if (errors < 10) $display("cycle %0d: coefficient read %h, expected %h", cycle, coeff_rdata, coeff_expect);
                errors = errors + 1;
            end
            if (tileq_rdata !== tileq_expect) begin
                if (errors < 10) $display("cycle %0d: tile queue read %h, expected %h", cycle, tileq_rdata, tileq_expect);
                errors = errors + 1;
            end
            if (staging_rdata !== staging_expect) begin
                if (errors < 10) $display("cycle %0d: staging read %h, expected %h", cycle, staging_rdata, staging_expect);
                errors = errors + 1;
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    integer i;

    initial begin
        errors  = 0;
        narrow  = 0;
        bist_en = 1'b0;
        draw;

        // fill every word through the functional port
        for (i = 0; i < 256; i = i + 1) begin
            @(negedge clk);
            draw;
            ce = 1'b1;
            we = 1'b1;
            addr = i[7:0];
            read_en = 1'b0;
            write_en = (i < 128);
            write_addr = i[7:0];
            model;
        end

        // read back one word so every expected value is defined
        @(negedge clk);
        draw;
        ce = 1'b1;
        we = 1'b0;
        addr = 0;
        read_en = 1'b1;
        write_en = 1'b0;
        read_addr = 0;
        model;

        // random traffic, collar switching every few hundred cycles
        for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
            @(negedge clk);
            check;
            if (cycle % 300 == 0) begin
                bist_en = coin(50);
                narrow  = coin(50);
            end
            draw;
            model;
        end
        @(negedge clk);
        check;

        if (errors == 0) begin
            $display("BENCH PASS");
            $finish;
        end else begin
            $display("%0d mismatches", errors);
            $display("BENCH FAIL");
            $fatal(1);
        end
    end

    // watchdog
    initial begin
        #((CYCLES + 1000) * 10);
        $display("watchdog expired");
        $display("BENCH FAIL");
        $fatal(1);
    end

endmodule
