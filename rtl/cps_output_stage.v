// ============================================================================
// cps_output_stage.v : staging FIFO, prefetch buffer and quad link
// ============================================================================

module cps_output_stage (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,
    input  wire         test_mode,
    input  wire         bist_en,

    // beat parts from the derivative unit
    input  wire         body_valid,
    input  wire [319:0] body_data,
    input  wire         derivative_valid,
    input  wire [63:0]  derivative_data,

    // credit to the coverage merge
    output reg          quad_credit_ok,
    input  wire         quad_issued,

    // staging memory
    output wire         st_read_en,
    output wire [6:0]   st_read_addr,
    output wire         st_body_write_en,
    output wire [6:0]   st_body_write_addr,
    output wire         st_derivative_write_en,
    output wire [6:0]   st_derivative_write_addr,
    output wire [383:0] st_wdata,
    input  wire [383:0] st_rdata,

    // quad link
    output reg          quad_valid,
    input  wire         quad_ready,
    output reg  [383:0] quad_data
);

    // One staging entry is kept out of the credit, so the FIFO never fills
    // and a write never meets a read of the same entry. Bodies written ahead
    // of their derivatives keep this: a read with fewer than two beats beyond
    // the FIFO comes within two cycles of an empty FIFO, and otherwise the
    // credit leaves at most 127 entries written.
    localparam [7:0] CAPACITY = 8'd130;

    wire test_enable = scan_en | test_mode;

    // ------------------------------------------------------------------------
    // Staging FIFO
    // ------------------------------------------------------------------------

    // Macro 4 holds the derivatives and has its own write port. An entry
    // is complete, and may be read, once its derivatives are written.
    reg [7:0] body_pointer;
    reg [7:0] derivative_pointer;
    reg [7:0] read_pointer;

    wire staging_empty = (derivative_pointer == read_pointer);

    assign st_body_write_en         = body_valid;
    assign st_body_write_addr       = body_pointer[6:0];
    assign st_derivative_write_en   = derivative_valid;
    assign st_derivative_write_addr = derivative_pointer[6:0];
    assign st_wdata                 = {body_data[319:256], derivative_data, body_data[255:0]};

    // ------------------------------------------------------------------------
    // Prefetch buffer
    // ------------------------------------------------------------------------

    // A read lands in the buffer the cycle after it is issued, and every
    // landing takes the tail entry even when the output register takes the
    // beat straight from st_rdata. Reads are issued from registered state
    // only, counting the read in flight as an occupied entry.
    reg [1:0] prefetch_count;
    reg       read_pending;
    reg       prefetch_head;
    reg       prefetch_tail;

    wire prefetch_valid = (prefetch_count != 2'd0);
    wire prefetch_room  = (prefetch_count == 2'd0) | ((prefetch_count == 2'd1) & ~read_pending);

    assign st_read_en   = ~staging_empty & prefetch_room;
    assign st_read_addr = read_pointer[6:0];

    // output register load
    wire output_load = ~quad_valid | quad_ready;
    wire output_fill = output_load & (prefetch_valid | read_pending);

    // pointers and occupancy
    always @(posedge clk) begin
        if (reset) begin
            body_pointer       <= 8'd0;
            derivative_pointer <= 8'd0;
            read_pointer       <= 8'd0;
            read_pending       <= 1'b0;
            prefetch_count     <= 2'd0;
            prefetch_head      <= 1'b0;
            prefetch_tail      <= 1'b0;
        end else begin
            if (body_valid) begin
                body_pointer <= body_pointer + 8'd1;
            end
            if (derivative_valid) begin
                derivative_pointer <= derivative_pointer + 8'd1;
            end
            if (st_read_en) begin
                read_pointer <= read_pointer + 8'd1;
            end
            read_pending   <= st_read_en;
            prefetch_count <= prefetch_count + {1'b0, read_pending} - {1'b0, output_fill};
            if (read_pending) begin
                prefetch_tail <= ~prefetch_tail;
            end
            if (output_fill) begin
                prefetch_head <= ~prefetch_head;
            end
        end
    end

    // entry storage
    wire prefetch_clk0;
    wire prefetch_clk1;
    reg [383:0] prefetch_data0;
    reg [383:0] prefetch_data1;

    cps_clock_gate u_gate_prefetch0 (
        .clk         (clk),
        .enable      ((read_pending & ~prefetch_tail) | reset | bist_en),
        .test_enable (test_enable),
        .gated_clk   (prefetch_clk0)
    );

    cps_clock_gate u_gate_prefetch1 (
        .clk         (clk),
        .enable      ((read_pending & prefetch_tail) | reset | bist_en),
        .test_enable (test_enable),
        .gated_clk   (prefetch_clk1)
    );

    always @(posedge prefetch_clk0) begin
        prefetch_data0 <= st_rdata;
    end

    always @(posedge prefetch_clk1) begin
        prefetch_data1 <= st_rdata;
    end

    // ------------------------------------------------------------------------
    // Output register
    // ------------------------------------------------------------------------

    wire output_clk;

    wire [383:0] prefetch_out = prefetch_head ? prefetch_data1 : prefetch_data0;

    cps_clock_gate u_gate_output (
        .clk         (clk),
        .enable      (output_fill | reset | bist_en),
        .test_enable (test_enable),
        .gated_clk   (output_clk)
    );

    always @(posedge output_clk) begin
        quad_data <= prefetch_valid ? prefetch_out : st_rdata;
    end

    always @(posedge clk) begin
        if (reset | bist_en) begin
            quad_valid <= 1'b0;
        end else if (output_load) begin
            quad_valid <= prefetch_valid | read_pending;
        end
    end

    // ------------------------------------------------------------------------
    // Credit
    // ------------------------------------------------------------------------

    // Beats issued by the merge and not yet sent. The flag leaves out this
    // cycle's transfer, so quad_ready never reaches it.
    reg  [7:0] outstanding;

    wire [7:0] outstanding_issued = outstanding + {6'd0, quad_issued, 1'b0};
    wire       quad_transfer      = quad_valid & quad_ready;

    always @(posedge clk) begin
        if (reset) begin
            outstanding    <= 8'd0;
            quad_credit_ok <= 1'b0;
        end else begin
            outstanding    <= outstanding_issued - {7'd0, quad_transfer};
            quad_credit_ok <= (outstanding_issued <= CAPACITY - 8'd2);
        end
    end

    // ------------------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------------------

    derivative_behind_body: assert property (@(posedge clk) disable iff (reset !== 1'b0)
        derivative_valid |-> derivative_pointer != body_pointer)
        else $error("derivatives written ahead of their body");

    read_apart_from_write: assert property (@(posedge clk) disable iff (reset !== 1'b0)
        st_read_en |-> !(body_valid && st_body_write_addr == st_read_addr)
                       && !(derivative_valid && st_derivative_write_addr == st_read_addr))
        else $error("staging read and write of one entry");

endmodule
