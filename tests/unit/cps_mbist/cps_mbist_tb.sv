// ============================================================================
// cps_mbist_tb.sv : three BIST groups on their wrappers, pass and fail
// ============================================================================

module cps_mbist_tb #(
    parameter integer EXPECT_FAIL = 0
);

    localparam LIMIT = 12000;

    reg clk;
    reg reset;
    reg bist_en;

    initial clk = 1'b0;
    always #5 clk = ~clk;

    // ------------------------------------------------------------------------
    // West group: rate map 0-3, tile queue 4-8
    // ------------------------------------------------------------------------

    wire         west_ce, west_we;
    wire [7:0]   west_addr;
    wire [63:0]  west_wdata;
    wire [575:0] west_rdata;
    wire         west_done, west_fail;

    cps_mbist #(
        .ADDR_WIDTH (8),
        .MEMORIES   (9),
        .DEPTHS     ({{5{16'd64}}, {4{16'd256}}}),
        .WIDTHS     ({{5{8'd64}}, {4{8'd32}}})
    ) u_mbist_west (
        .clk       (clk),
        .reset     (reset),
        .bist_en   (bist_en),
        .mem_ce    (west_ce),
        .mem_we    (west_we),
        .mem_addr  (west_addr),
        .mem_wdata (west_wdata),
        .mem_rdata (west_rdata),
        .done      (west_done),
        .fail      (west_fail)
    );

    genvar k;
    generate
        for (k = 0; k < 4; k = k + 1) begin : ratemap
            cps_sram_ratemap u_ratemap (
                .clk        (clk),
                .bist_en    (bist_en),
                .ce         (1'b0),
                .we         (1'b0),
                .addr       (8'd0),
                .wdata      (32'd0),
                .rdata      (west_rdata[64*k +: 32]),
                .bist_ce    (west_ce),
                .bist_we    (west_we),
                .bist_addr  (west_addr),
                .bist_wdata (west_wdata)
            );
            assign west_rdata[64*k+32 +: 32] = 32'd0;
        end

        for (k = 0; k < 5; k = k + 1) begin : tileq
            cps_sram_tileq u_tileq (
                .clk        (clk),
                .bist_en    (bist_en),
                .read_en    (1'b0),
                .read_addr  (6'd0),
                .write_en   (1'b0),
                .write_addr (6'd0),
                .wdata      (64'd0),
                .rdata      (west_rdata[64*(k+4) +: 64]),
                .bist_ce    (west_ce),
                .bist_we    (west_we),
                .bist_addr  (west_addr),
                .bist_wdata (west_wdata)
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // North group: coefficients 0-4
    // ------------------------------------------------------------------------

    wire         north_ce, north_we;
    wire [7:0]   north_addr;
    wire [63:0]  north_wdata;
    wire [319:0] north_rdata;
    wire         north_done, north_fail;

    cps_mbist #(
        .ADDR_WIDTH (8),
        .MEMORIES   (5),
        .DEPTHS     ({5{16'd256}}),
        .WIDTHS     ({5{8'd64}})
    ) u_mbist_north (
        .clk       (clk),
        .reset     (reset),
        .bist_en   (bist_en),
        .mem_ce    (north_ce),
        .mem_we    (north_we),
        .mem_addr  (north_addr),
        .mem_wdata (north_wdata),
        .mem_rdata (north_rdata),
        .done      (north_done),
        .fail      (north_fail)
    );

    generate
        for (k = 0; k < 5; k = k + 1) begin : coeff
            cps_sram_coeff u_coeff (
                .clk        (clk),
                .bist_en    (bist_en),
                .ce         (1'b0),
                .we         (1'b0),
                .addr       (8'd0),
                .wdata      (64'd0),
                .rdata      (north_rdata[64*k +: 64]),
                .bist_ce    (north_ce),
                .bist_we    (north_we),
                .bist_addr  (north_addr),
                .bist_wdata (north_wdata)
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // East group: staging 0-5
    // ------------------------------------------------------------------------

    wire         east_ce, east_we;
    wire [6:0]   east_addr;
    wire [63:0]  east_wdata;
    wire [383:0] east_rdata;
    wire         east_done, east_fail;

    cps_mbist #(
        .ADDR_WIDTH (7),
        .MEMORIES   (6),
        .DEPTHS     ({6{16'd128}}),
        .WIDTHS     ({6{8'd64}})
    ) u_mbist_east (
        .clk       (clk),
        .reset     (reset),
        .bist_en   (bist_en),
        .mem_ce    (east_ce),
        .mem_we    (east_we),
        .mem_addr  (east_addr),
        .mem_wdata (east_wdata),
        .mem_rdata (east_rdata),
        .done      (east_done),
        .fail      (east_fail)
    );

    generate
        for (k = 0; k < 6; k = k + 1) begin : staging
            cps_sram_staging u_staging (
                .clk        (clk),
                .bist_en    (bist_en),
                .read_en    (1'b0),
                .read_addr  (7'd0),
                .write_en   (1'b0),
                .write_addr (7'd0),
                .wdata      (64'd0),
                .rdata      (east_rdata[64*k +: 64]),
                .bist_ce    (east_ce),
                .bist_we    (east_we),
                .bist_addr  ({1'b0, east_addr}),
                .bist_wdata (east_wdata)
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    wire [2:0] done = {east_done, north_done, west_done};
    wire [2:0] fail = {east_fail, north_fail, west_fail};

    integer errors;
    integer cycles;
    integer finish_cycle [0:2];
    reg [2:0] expect_fail;
    integer operations [0:2];
    integer i;

    // count requests per group to see ten per address and background
    always @(posedge clk) begin
        if (reset) begin
            operations[0] = 0;
            operations[1] = 0;
            operations[2] = 0;
        end else begin
            if (west_ce) operations[0] = operations[0] + 1;
            if (north_ce) operations[1] = operations[1] + 1;
            if (east_ce) operations[2] = operations[2] + 1;
        end
    end

    initial begin
        errors = 0;
        expect_fail = EXPECT_FAIL[2:0];
        for (i = 0; i < 3; i = i + 1) finish_cycle[i] = -1;
        reset   = 1'b1;
        bist_en = 1'b1;
        repeat (4) @(posedge clk);
        #1 reset = 1'b0;

        // cycles counted from the first one out of reset
        cycles = 0;
        while (done != 3'b111 && cycles < LIMIT) begin
            @(posedge clk);
            #1;
            cycles = cycles + 1;
            for (i = 0; i < 3; i = i + 1) begin
                if (done[i] && finish_cycle[i] < 0) finish_cycle[i] = cycles;
            end
        end
        $display("BIST cycles: west %0d, north %0d, east %0d, all %0d",
                 finish_cycle[0], finish_cycle[1], finish_cycle[2], cycles);
        $display("operations: west %0d, north %0d, east %0d", operations[0], operations[1], operations[2]);
        $display("fail flags %b, expected %b", fail, expect_fail);

        if (done != 3'b111) begin
            $display("not done within %0d cycles", LIMIT);
            errors = errors + 1;
        end
        if (operations[0] != 5120 || operations[1] != 5120 || operations[2] != 2560) begin
            $display("wrong number of operations");
            errors = errors + 1;
        end
        if (fail !== expect_fail) begin
            $display("fail flags differ");
            errors = errors + 1;
        end

        // done and fail hold while bist_en stays high
        repeat (50) @(posedge clk);
        #1;
        if (done !== 3'b111 || fail !== expect_fail) begin
            $display("flags did not hold");
            errors = errors + 1;
        end

        // a reset stops the controllers and clears the flags
        reset = 1'b1;
        @(posedge clk);
        #1;
        if (done !== 3'b000 || fail !== 3'b000 || west_ce || north_ce || east_ce) begin
            $display("reset did not stop the controllers");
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
        #((LIMIT + 1000) * 10);
        $display("watchdog expired");
        $display("BENCH FAIL");
        $fatal(1);
    end

endmodule
