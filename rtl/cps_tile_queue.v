// ============================================================================
// cps_tile_queue.v : tile input register, 64-tile FIFO and admission
// ============================================================================

module cps_tile_queue (
    input  wire         clk,
    input  wire         reset,
    input  wire         reset_pending,
    input  wire         scan_en,
    input  wire         test_mode,
    input  wire         bist_en,

    input  wire         tile_valid,
    output reg          tile_ready,
    input  wire [287:0] tile_data,

    output wire         tq_read_en,
    output wire [5:0]   tq_read_addr,
    output wire         tq_write_en,
    output wire [5:0]   tq_write_addr,
    output wire [319:0] tq_wdata,
    input  wire [319:0] tq_rdata,

    input  wire [255:0] slot_live,
    input  wire [255:0] slot_half,
    input  wire         coef_write_busy,

    output wire         admit_valid,
    output wire [7:0]   admit_slot,
    output wire         admit_last,

    output wire         rm_read_en,
    output wire         rm_read_half,
    output wire [8:0]   rm_read_addr,

    output wire         out_valid,
    output wire [287:0] out_tile,
    output wire [2:0]   out_code_sel,

    input  wire         tile_credit_return
);

    // an entry is the tile word with its rate-map index in bits 299:288
    localparam ENTRY = 300;

    // ------------------------------------------------------------------------
    // Input register
    // ------------------------------------------------------------------------

    reg         input_valid;
    reg [287:0] input_tile;

    wire taken = tile_valid & tile_ready;

    always @(posedge clk) begin
        if (reset)
            input_valid <= 1'b0;
        else
            input_valid <= taken;
    end

    // The input register leaves in the cycle after it is loaded, every time,
    // so it loads without an enable.
    always @(posedge clk) begin
        input_tile <= tile_data;
    end

    // rate-map index
    wire [6:0]  region_row  = input_tile[273:267];
    wire [5:0]  region_col  = input_tile[264:259];
    wire [11:0] input_index = {region_row[5:0], 6'd0} - {3'd0, region_row, 2'd0} + {6'd0, region_col};

    wire [ENTRY-1:0] input_entry = {input_index, input_tile};

    // ------------------------------------------------------------------------
    // Macro FIFO
    // ------------------------------------------------------------------------

    reg [5:0] write_pointer;
    reg [5:0] read_pointer;
    reg [6:0] stored;
    reg       stored_empty;
    reg       read_pending;

    // buffer after the macros, entry 0 is the head
    wire [ENTRY-1:0] buffer_entry [0:2];
    reg  [2:0]       buffer_valid;

    // The input goes straight to the buffer only while every older tile is
    // already there, which keeps the order.
    wire direct_path = stored_empty & ~read_pending & ~buffer_valid[2];

    assign tq_write_en   = input_valid & ~direct_path;
    assign tq_write_addr = write_pointer;
    assign tq_wdata      = {{(320-ENTRY){1'b0}}, input_entry};

    // read decided from registered occupancy only, data in the buffer next cycle
    assign tq_read_en   = ~stored_empty & ~buffer_valid[2] & ~(buffer_valid[1] & read_pending);
    assign tq_read_addr = read_pointer;

    wire [6:0] stored_next = stored + {6'd0, tq_write_en} - {6'd0, tq_read_en};

    always @(posedge clk) begin
        if (reset) begin
            write_pointer <= 6'd0;
            read_pointer  <= 6'd0;
            stored        <= 7'd0;
            stored_empty  <= 1'b1;
            read_pending  <= 1'b0;
        end else begin
            if (tq_write_en)
                write_pointer <= write_pointer + 6'd1;
            if (tq_read_en)
                read_pointer <= read_pointer + 6'd1;
            stored       <= stored_next;
            stored_empty <= (stored_next == 7'd0);
            read_pending <= tq_read_en;
        end
    end

    // A tile taken now may still be written next cycle, so room is kept for
    // it as well as for the one the ready lets in. The ready clears a cycle
    // ahead of the queue (see cps_reset_sync).
    always @(posedge clk) begin
        if (reset | reset_pending)
            tile_ready <= 1'b0;
        else
            tile_ready <= ~bist_en & (taken ? (stored_next < 7'd63) : (stored_next < 7'd64));
    end

    // ------------------------------------------------------------------------
    // Head and admission
    // ------------------------------------------------------------------------

    reg [2:0] credit;
    reg       credit_available;

    // with nothing queued the input register is the head
    reg bypass;

    wire [ENTRY-1:0] head       = bypass ? input_entry : buffer_entry[0];
    wire [7:0]       head_slot  = head[281:274];

    // Both candidates look up their slot before the head is chosen, which
    // takes the head multiplexer out of the path to the macro enables.
    wire [7:0] input_slot  = input_tile[281:274];
    wire [7:0] buffer_slot = buffer_entry[0][281:274];
    wire       input_live  = input_valid & slot_live[input_slot];
    wire       buffer_live = buffer_valid[0] & slot_live[buffer_slot];
    wire       head_half   = bypass ? slot_half[input_slot] : slot_half[buffer_slot];

    wire admit_allowed = ~coef_write_busy & credit_available;
    wire admit         = (bypass ? input_live : buffer_live) & admit_allowed;

    assign admit_valid  = admit;
    assign admit_slot   = head_slot;
    assign admit_last   = head[282];
    assign rm_read_en   = admit;
    assign rm_read_half = head_half;
    assign rm_read_addr = head[299:291];
    assign out_valid    = admit;
    assign out_tile     = head[287:0];
    assign out_code_sel = head[290:288];

    wire [2:0] credit_next = credit - {2'd0, admit} + {2'd0, tile_credit_return};

    always @(posedge clk) begin
        if (reset) begin
            credit           <= 3'd4;
            credit_available <= 1'b1;
        end else begin
            credit           <= credit_next;
            credit_available <= (credit_next != 3'd0);
        end
    end

    // ------------------------------------------------------------------------
    // Buffer update
    // ------------------------------------------------------------------------

    // the buffer pops without the input register's lookup in its path
    wire pop  = ~bypass & buffer_live & admit_allowed;
    wire push = read_pending | (input_valid & direct_path & ~(bypass & admit));

    wire [ENTRY-1:0] push_entry = read_pending ? tq_rdata[ENTRY-1:0] : input_entry;

    // entries move up by one on a pop, a push fills the first free entry
    wire [2:0] shift_valid = pop ? {1'b0, buffer_valid[2:1]} : buffer_valid;

    wire [2:0] fill = {shift_valid[1] & ~shift_valid[2],
                       shift_valid[0] & ~shift_valid[1],
                       ~shift_valid[0]} & {3{push}};

    wire test_enable = scan_en | test_mode;

    genvar k;

    always @(posedge clk) begin
        if (reset) begin
            buffer_valid <= 3'd0;
            bypass       <= 1'b1;
        end else begin
            buffer_valid <= shift_valid | fill;
            bypass       <= ~(shift_valid[0] | push) & (stored_next == 7'd0) & ~tq_read_en;
        end
    end

    // The valid bits fill from entry 0 up, so an entry whose successor is
    // valid loads only on a pop. Its choice of data therefore needs the
    // successor's valid bit and not the pop, which stays on the gate.
    generate
        for (k = 0; k < 3; k = k + 1) begin : entry
            wire             entry_clk;
            wire             shift_in;
            wire [ENTRY-1:0] next_entry;
            reg  [ENTRY-1:0] stored;

            if (k < 2) begin : inner
                assign shift_in   = buffer_valid[k+1];
                assign next_entry = buffer_entry[k+1];
            end else begin : last
                assign shift_in   = 1'b0;
                assign next_entry = {ENTRY{1'b0}};
            end

            cps_clock_gate u_gate (
                .clk         (clk),
                .enable      ((pop & shift_in) | fill[k] | reset | bist_en),
                .test_enable (test_enable),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk)
                stored <= shift_in ? next_entry : push_entry;

            assign buffer_entry[k] = stored;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------------------

    admit_while_write: assert property (@(posedge clk) disable iff (reset !== 1'b0)
        !(admit_valid && coef_write_busy))
        else $error("tile admitted while the coefficients are written");

    bypass_state: assert property (@(posedge clk) disable iff (reset !== 1'b0)
        bypass == (~buffer_valid[0] & stored_empty & ~read_pending))
        else $error("bypass flop out of step with the queue");

    buffer_overrun: assert property (@(posedge clk) disable iff (reset !== 1'b0)
        !(push && shift_valid[2]))
        else $error("tile buffer overrun");

    buffer_fill_order: assert property (@(posedge clk) disable iff (reset !== 1'b0)
        buffer_valid == 3'b000 || buffer_valid == 3'b001 || buffer_valid == 3'b011 || buffer_valid == 3'b111)
        else $error("tile buffer entries valid out of order");

    fifo_overrun: assert property (@(posedge clk) disable iff (reset !== 1'b0)
        !(tq_write_en && stored == 7'd64))
        else $error("tile FIFO overrun");

    credit_overrun: assert property (@(posedge clk) disable iff (reset !== 1'b0)
        credit <= 3'd4)
        else $error("more tile credits returned than taken");

endmodule
