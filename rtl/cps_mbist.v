// ============================================================================
// cps_mbist.v : March C- controller for one memory group
// ============================================================================

module cps_mbist #(
    parameter                    ADDR_WIDTH = 8,
    parameter                    MEMORIES   = 1,
    parameter [16*MEMORIES-1:0]  DEPTHS     = {MEMORIES{16'd256}},
    parameter [8*MEMORIES-1:0]   WIDTHS     = {MEMORIES{8'd64}}
) (
    input  wire                   clk,
    input  wire                   reset,
    input  wire                   bist_en,

    // shared request to every memory of the group
    output reg                    mem_ce,
    output reg                    mem_we,
    output reg  [ADDR_WIDTH-1:0]  mem_addr,
    output reg  [63:0]            mem_wdata,
    input  wire [64*MEMORIES-1:0] mem_rdata,

    output reg                    done,
    output reg                    fail
);

    localparam [63:0] CHECKERBOARD = {32{2'b01}};

    // elements: up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; up r0
    localparam [2:0] LAST_ELEMENT = 3'd5;

    // ------------------------------------------------------------------------
    // Sequencer
    // ------------------------------------------------------------------------

    // The count always runs up and wraps at the end of an element. A
    // descending element sends its inverse as the address, which keeps the
    // adder and the end test out of the request path.
    reg                  running;
    reg                  finished;
    reg                  background;
    reg [2:0]            element;
    reg                  second;
    reg [ADDR_WIDTH-1:0] count;

    wire last_op      = (element == 3'd0) | (element == LAST_ELEMENT) | second;
    wire last_address = &count;
    wire last_element = (element == LAST_ELEMENT);
    wire element_end  = running & last_op & last_address;

    always @(posedge clk) begin
        if (reset | ~bist_en) begin
            running    <= 1'b0;
            finished   <= 1'b0;
            background <= 1'b0;
            element    <= 3'd0;
            second     <= 1'b0;
            count      <= {ADDR_WIDTH{1'b0}};
        end else begin
            if (!running && !finished) begin
                running <= 1'b1;
            end
            if (running) begin
                second <= ~last_op;
            end
            if (running && last_op) begin
                count <= count + 1'b1;
            end
            if (element_end && !last_element) begin
                element <= element + 3'd1;
            end
            if (element_end && last_element && !background) begin
                background <= 1'b1;
                element    <= 3'd0;
            end
            if (element_end && last_element && background) begin
                running  <= 1'b0;
                finished <= 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Requests
    // ------------------------------------------------------------------------

    // The first element writes throughout, the others on their second op.
    wire op_write   = (element == 3'd0) | second;
    wire descending = (element == 3'd3) | (element == 3'd4);

    // elements 1 and 3 read the background and write its inverse, 2 and 4
    // the other way round
    wire inverse = ((element == 3'd1) | (element == 3'd3)) ? second :
                   ((element == 3'd2) | (element == 3'd4)) ? ~second :
                   1'b0;

    always @(posedge clk) begin
        if (reset | ~bist_en) begin
            mem_ce <= 1'b0;
            mem_we <= 1'b0;
        end else begin
            mem_ce <= running;
            mem_we <= running & op_write;
        end
    end

    always @(posedge clk) begin
        mem_addr  <= count ^ {ADDR_WIDTH{descending}};
        mem_wdata <= (background ? CHECKERBOARD : 64'd0) ^ {64{inverse}};
    end

    // ------------------------------------------------------------------------
    // Compare
    // ------------------------------------------------------------------------

    // Read data arrives the cycle after the request and is registered before
    // the compare. Each memory's result is registered again before the fail
    // flag, which therefore trails the request by three cycles.
    reg                   check_issued;
    reg                   check_loaded;
    reg                   check_compared;
    reg [MEMORIES-1:0]    mismatch_compared;
    reg [63:0]            expect_issued;
    reg [63:0]            expect_loaded;
    reg [MEMORIES-1:0]    present_issued;
    reg [MEMORIES-1:0]    present_loaded;
    reg [64*MEMORIES-1:0] read_data;

    wire [MEMORIES-1:0] present;
    wire [MEMORIES-1:0] mismatch;

    // each memory is checked only within its own depth and width
    genvar m;
    generate
        for (m = 0; m < MEMORIES; m = m + 1) begin : compare
            localparam [15:0] DEPTH = DEPTHS[16*m +: 16];
            localparam [7:0]  WIDTH = WIDTHS[8*m +: 8];

            assign present[m]  = ({{(16-ADDR_WIDTH){1'b0}}, mem_addr} < DEPTH);
            assign mismatch[m] = present_loaded[m] &
                                 (read_data[64*m +: WIDTH] != expect_loaded[WIDTH-1:0]);
        end
    endgenerate

    always @(posedge clk) begin
        present_issued    <= present;
        present_loaded    <= present_issued;
        expect_issued     <= mem_wdata;
        expect_loaded     <= expect_issued;
        read_data         <= mem_rdata;
        mismatch_compared <= mismatch;
    end

    always @(posedge clk) begin
        if (reset | ~bist_en) begin
            check_issued   <= 1'b0;
            check_loaded   <= 1'b0;
            check_compared <= 1'b0;
            done           <= 1'b0;
            fail           <= 1'b0;
        end else begin
            check_issued   <= mem_ce & ~mem_we;
            check_loaded   <= check_issued;
            check_compared <= check_loaded;
            done           <= finished & ~mem_ce & ~check_issued & ~check_loaded & ~check_compared;
            fail           <= fail | (check_compared & (|mismatch_compared));
        end
    end

endmodule
