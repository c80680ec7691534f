// ============================================================================
// cps_packet_decoder.v : setup packets, slot scoreboard, coefficient port
// ============================================================================

module cps_packet_decoder (
    input  wire         clk,
    input  wire         reset,
    input  wire         reset_pending,
    input  wire         scan_en,
    input  wire         test_mode,
    input  wire         bist_en,

    input  wire         setup_valid,
    output reg          setup_ready,
    input  wire [127:0] setup_data,

    output reg  [255:0] slot_live,
    output reg  [255:0] slot_half,

    input  wire         admit_valid,
    input  wire [7:0]   admit_slot,
    input  wire         admit_last,

    output reg          coef_write_busy,
    output wire         coef_ce,
    output wire         coef_we,
    output wire [7:0]   coef_addr,
    output wire [319:0] coef_wdata,

    output reg          rm_write_en,
    output reg          rm_write_half,
    output reg  [8:0]   rm_write_addr,
    output reg  [31:0]  rm_write_data
);

    // ------------------------------------------------------------------------
    // Input buffer
    // ------------------------------------------------------------------------

    // Two entries with pointers, so that a stall reaches only the pointers
    // and the count. The free entry loads every cycle, taken or not, which
    // keeps setup_valid off the entries' clock gates.
    wire [127:0] beat_entry [0:1];
    reg          beat_write;
    reg          beat_read;
    reg  [1:0]   beat_count;

    wire stall;

    wire         taken      = setup_valid & setup_ready;
    wire         beat_valid = (beat_count != 2'd0);
    wire [127:0] beat       = beat_entry[beat_read];
    wire         advance    = beat_valid & ~stall;
    wire [1:0]   count_next = beat_count + {1'b0, taken} - {1'b0, advance};

    always @(posedge clk) begin
        if (reset) begin
            beat_write <= 1'b0;
            beat_read  <= 1'b0;
            beat_count <= 2'd0;
        end else begin
            if (taken)
                beat_write <= ~beat_write;
            if (advance)
                beat_read <= ~beat_read;
            beat_count <= count_next;
        end
    end

    // The ready clears a cycle ahead of the buffer (see cps_reset_sync).
    always @(posedge clk) begin
        if (reset | reset_pending)
            setup_ready <= 1'b0;
        else
            setup_ready <= ~bist_en & (count_next != 2'd2);
    end

    wire test_enable = scan_en | test_mode;

    genvar e;

    generate
        for (e = 0; e < 2; e = e + 1) begin : input_entry
            wire        entry_clk;
            reg [127:0] stored;

            cps_clock_gate u_gate (
                .clk         (clk),
                .enable      (((beat_count != 2'd2) & (beat_write == e)) | reset | bist_en),
                .test_enable (test_enable),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk)
                stored <= setup_data;

            assign beat_entry[e] = stored;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Beat decode
    // ------------------------------------------------------------------------

    localparam PLANE_NONE  = 2'd0;
    localparam PLANE_BEAT1 = 2'd1;
    localparam PLANE_BEAT2 = 2'd2;

    reg [1:0] plane_expect;

    wire       beat_start = beat[127];
    wire [2:0] beat_kind  = beat[126:124];

    wire plane_start = beat_valid & beat_start & (beat_kind == 3'd0);
    wire draw_state  = beat_valid & beat_start & (beat_kind == 3'd1);
    wire rate_write  = beat_valid & beat_start & (beat_kind == 3'd2);
    wire plane_beat1 = beat_valid & ~beat_start & (plane_expect == PLANE_BEAT1);
    wire plane_beat2 = beat_valid & ~beat_start & (plane_expect == PLANE_BEAT2);

    // ------------------------------------------------------------------------
    // Draw state
    // ------------------------------------------------------------------------

    reg [3:0] draw_rate;
    reg [2:0] draw_first_op;
    reg [2:0] draw_second_op;
    reg       draw_half;

    always @(posedge clk) begin
        if (reset) begin
            draw_rate      <= 4'd0;
            draw_first_op  <= 3'd0;
            draw_second_op <= 3'd0;
            draw_half      <= 1'b0;
        end else if (draw_state) begin
            draw_rate      <= beat[3:0];
            draw_first_op  <= beat[6:4];
            draw_second_op <= beat[9:7];
            draw_half      <= beat[10];
        end
    end

    // ------------------------------------------------------------------------
    // Plane word and write
    // ------------------------------------------------------------------------

    // A complete word waits in plane_word until its slot is free. Beat 0 of
    // the next packet may load in the write cycle itself.
    wire [302:0] plane_word;
    reg  [95:0]  plane_inverse_w;
    reg  [95:0]  plane_i;
    reg  [95:0]  plane_j;
    reg  [3:0]   plane_rate;
    reg  [10:0]  plane_state;
    reg  [7:0]   plane_slot;
    reg          plane_full;

    wire write_waiting = plane_full & ~coef_write_busy;
    wire write_start   = (plane_beat2 | write_waiting) & ~slot_live[plane_slot];

    // one clock gate for each beat of the packet
    wire [2:0] plane_load = {plane_beat2, plane_beat1, plane_start & advance};
    wire [2:0] plane_clk;

    generate
        for (e = 0; e < 3; e = e + 1) begin : plane_gate
            cps_clock_gate u_gate (
                .clk         (clk),
                .enable      (plane_load[e] | reset | bist_en),
                .test_enable (test_enable),
                .gated_clk   (plane_clk[e])
            );
        end
    endgenerate

    always @(posedge plane_clk[0]) begin
        plane_inverse_w <= beat[95:0];
        plane_rate      <= beat[111:108];
        plane_slot      <= beat[119:112];
    end

    always @(posedge plane_clk[1]) begin
        plane_i <= beat[95:0];
    end

    always @(posedge plane_clk[2]) begin
        plane_j     <= beat[95:0];
        plane_state <= {draw_half, draw_second_op, draw_first_op, draw_rate};
    end

    assign plane_word = {plane_state, plane_rate, plane_j, plane_i, plane_inverse_w};

    always @(posedge clk) begin
        if (reset) begin
            plane_expect    <= PLANE_NONE;
            plane_full      <= 1'b0;
            coef_write_busy <= 1'b0;
        end else begin
            if (advance) begin
                if (beat_start)
                    plane_expect <= (beat_kind == 3'd0) ? PLANE_BEAT1 : PLANE_NONE;
                else
                    plane_expect <= (plane_expect == PLANE_BEAT1) ? PLANE_BEAT2 : PLANE_NONE;
            end
            if (plane_beat2)
                plane_full <= 1'b1;
            else if (coef_write_busy)
                plane_full <= 1'b0;
            coef_write_busy <= write_start;
        end
    end

    assign coef_we    = coef_write_busy;
    assign coef_ce    = coef_write_busy | admit_valid;
    assign coef_addr  = coef_write_busy ? plane_slot : admit_slot;
    assign coef_wdata = {17'd0, plane_word};

    // ------------------------------------------------------------------------
    // Slot scoreboard
    // ------------------------------------------------------------------------

    // A slot turns live at the end of its write cycle. The next packet for
    // the same slot cannot reach its beat 2 before then.
    reg [8:0] live_count [0:1];
    reg [1:0] live_any;
    reg       released;
    reg [7:0] released_slot;

    wire written_half = plane_word[302];
    wire release_slot = admit_valid & admit_last;

    // The live count drops one cycle after the release, because admit_valid
    // comes late in the cycle. A rate-map write then waits one cycle longer.
    // The half of a released slot cannot change before the lookup, since the
    // next write to that slot ends a cycle later still.
    always @(posedge clk) begin
        if (reset)
            released <= 1'b0;
        else
            released <= release_slot;
    end

    always @(posedge clk) begin
        released_slot <= admit_slot;
    end

    wire released_half = slot_half[released_slot];

    integer s;
    integer h;

    always @(posedge clk) begin
        if (reset) begin
            slot_live <= 256'd0;
        end else begin
            for (s = 0; s < 256; s = s + 1) begin
                if (coef_write_busy && plane_slot == s[7:0])
                    slot_live[s] <= 1'b1;
                else if (release_slot && admit_slot == s[7:0])
                    slot_live[s] <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (coef_write_busy)
            slot_half[plane_slot] <= written_half;
    end

    reg [8:0] live_next [0:1];

    always @(*) begin
        for (h = 0; h < 2; h = h + 1) begin
            live_next[h] = live_count[h]
                            + {8'd0, coef_write_busy & (written_half == h[0])}
                            - {8'd0, released & (released_half == h[0])};
        end
    end

    always @(posedge clk) begin
        for (h = 0; h < 2; h = h + 1) begin
            if (reset) begin
                live_count[h] <= 9'd0;
                live_any[h]   <= 1'b0;
            end else begin
                live_count[h] <= live_next[h];
                live_any[h]   <= (live_next[h] != 9'd0);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Rate-map write
    // ------------------------------------------------------------------------

    // A rate-map write also waits for an earlier plane write, whose slot may
    // refer to the same half once it is live.
    wire rate_half_busy = live_any[beat[41]] | plane_full;

    always @(posedge clk) begin
        if (reset)
            rm_write_en <= 1'b0;
        else
            rm_write_en <= rate_write & ~rate_half_busy;
    end

    wire rate_clk;

    cps_clock_gate u_rate_gate (
        .clk         (clk),
        .enable      (rate_write | reset | bist_en),
        .test_enable (test_enable),
        .gated_clk   (rate_clk)
    );

    always @(posedge rate_clk) begin
        rm_write_half <= beat[41];
        rm_write_addr <= beat[40:32];
        rm_write_data <= beat[31:0];
    end

    assign stall = (plane_start & write_waiting) | (rate_write & rate_half_busy);

    // ------------------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------------------

    admit_while_write: assert property (@(posedge clk) disable iff (reset !== 1'b0)
        !(admit_valid && coef_write_busy))
        else $error("tile admitted during a plane write");

    admit_free_slot: assert property (@(posedge clk) disable iff (reset !== 1'b0)
        !(admit_valid && !slot_live[admit_slot]))
        else $error("tile admitted for a free slot");

    live_count_underflow: assert property (@(posedge clk) disable iff (reset !== 1'b0)
        !(released && live_count[released_half] == 9'd0))
        else $error("live count of a rate-map half underflows");

    beat2_over_full_word: assert property (@(posedge clk) disable iff (reset !== 1'b0)
        !(plane_beat2 && plane_full))
        else $error("plane beat 2 over a waiting word");

endmodule
