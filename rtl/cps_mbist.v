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

    localparam [ADDR_WIDTH-1:0] LAST_ADDRESS = {ADDR_WIDTH{1'b1}};
    localparam [63:0]           CHECKERBOARD = {32{2'b01}};

    // elements: up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; up r0
    localparam [2:0] LAST_ELEMENT = 3'd5;

    // ------------------------------------------------------------------------
    // Sequencer
    // ------------------------------------------------------------------------

    // The state names the operation on the request registers this cycle.
    reg                  running;
    reg                  finished;
    reg                  background;
    reg [2:0]            element;
    reg                  second;
    reg [ADDR_WIDTH-1:0] address;

    wire single_op     = (element == 3'd0) | (element == LAST_ELEMENT);
    wire last_op       = single_op | second;
    wire descending    = (element == 3'd3) | (element == 3'd4);
    wire last_address  = descending ? (address == {ADDR_WIDTH{1'b0}}) : (address == LAST_ADDRESS);
    wire last_element  = (element == LAST_ELEMENT);
    wire next_descends = (element == 3'd2) | (element == 3'd3);

    // next operation
    reg                  next_running;
    reg                  next_background;
    reg [2:0]            next_element;
    reg                  next_second;
    reg [ADDR_WIDTH-1:0] next_address;

    always @(*) begin
        next_running    = running;
        next_background = background;
        next_element    = element;
        next_second     = 1'b0;
        next_address    = address;

        if (!running) begin
            next_running = ~finished;
        end else if (!last_op) begin
            next_second = 1'b1;
        end else if (!last_address) begin
            next_address = descending ? address - 1'b1 : address + 1'b1;
        end else if (!last_element) begin
            next_element = element + 3'd1;
            next_address = next_descends ? LAST_ADDRESS : {ADDR_WIDTH{1'b0}};
        end else if (!background) begin
            next_background = 1'b1;
            next_element    = 3'd0;
            next_address    = {ADDR_WIDTH{1'b0}};
        end else begin
            next_running = 1'b0;
        end
    end

    // write on the second op of an element and throughout the first
    wire next_write = (next_element == 3'd0) | next_second;

    // elements 1 and 3 read the background and write its inverse, 2 and 4
    // the other way round
    wire next_inverse = ((next_element == 3'd1) | (next_element == 3'd3)) ? next_second :
                        ((next_element == 3'd2) | (next_element == 3'd4)) ? ~next_second :
                        1'b0;

    wire [63:0] next_word = (next_background ? CHECKERBOARD : 64'd0) ^ {64{next_inverse}};

    // state and request registers
    always @(posedge clk) begin
        if (reset | ~bist_en) begin
            running    <= 1'b0;
            finished   <= 1'b0;
            background <= 1'b0;
            element    <= 3'd0;
            second     <= 1'b0;
            address    <= {ADDR_WIDTH{1'b0}};
            mem_ce     <= 1'b0;
            mem_we     <= 1'b0;
        end else begin
            running    <= next_running;
            finished   <= finished | (running & ~next_running);
            background <= next_background;
            element    <= next_element;
            second     <= next_second;
            address    <= next_address;
            mem_ce     <= next_running;
            mem_we     <= next_running & next_write;
        end
    end

    always @(posedge clk) begin
        mem_addr  <= next_address;
        mem_wdata <= next_word;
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
            done           <= finished & ~check_issued & ~check_loaded & ~check_compared;
            fail           <= fail | (check_compared & (|mismatch_compared));
        end
    end

endmodule
