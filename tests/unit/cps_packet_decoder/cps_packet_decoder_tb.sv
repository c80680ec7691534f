// ============================================================================
// cps_packet_decoder_tb.sv : setup packets, slot rules and write order checks
// ============================================================================

module cps_packet_decoder_tb;

    reg clk   = 1'b0;
    reg reset = 1'b1;

    always #5 clk = ~clk;

    // ------------------------------------------------------------------------
    // Unit and coefficient macros
    // ------------------------------------------------------------------------

    reg          bist_en     = 1'b0;
    reg          setup_valid = 1'b0;
    reg  [127:0] setup_data  = 128'd0;
    reg          admit_valid = 1'b0;
    reg  [7:0]   admit_slot  = 8'd0;
    reg          admit_last  = 1'b0;

    wire         setup_ready;
    wire [255:0] slot_live;
    wire [255:0] slot_half;
    wire         coef_write_busy;
    wire         coef_ce;
    wire         coef_we;
    wire [7:0]   coef_addr;
    wire [319:0] coef_wdata;
    wire [319:0] coef_rdata;
    wire         rm_write_en;
    wire         rm_write_half;
    wire [8:0]   rm_write_addr;
    wire [31:0]  rm_write_data;

    cps_packet_decoder dut (
        .clk             (clk),
        .reset           (reset),
        .reset_pending   (1'b0),
        .scan_en         (1'b0),
        .test_mode       (1'b0),
        .bist_en         (bist_en),
        .setup_valid     (setup_valid),
        .setup_ready     (setup_ready),
        .setup_data      (setup_data),
        .slot_live       (slot_live),
        .slot_half       (slot_half),
        .admit_valid     (admit_valid),
        .admit_slot      (admit_slot),
        .admit_last      (admit_last),
        .coef_write_busy (coef_write_busy),
        .coef_ce         (coef_ce),
        .coef_we         (coef_we),
        .coef_addr       (coef_addr),
        .coef_wdata      (coef_wdata),
        .rm_write_en     (rm_write_en),
        .rm_write_half   (rm_write_half),
        .rm_write_addr   (rm_write_addr),
        .rm_write_data   (rm_write_data)
    );

    genvar m;
    generate
        for (m = 0; m < 5; m = m + 1) begin : g_macro
            fakeram_256x64 u_macro (
                .clk     (clk),
                .ce_in   (coef_ce),
                .we_in   (coef_we),
                .addr_in (coef_addr),
                .wd_in   (coef_wdata[64*m +: 64]),
                .rd_out  (coef_rdata[64*m +: 64])
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Reference decoder, run as beats are generated
    // ------------------------------------------------------------------------

    reg [127:0] beat_list   [$];
    reg [327:0] plane_queue [$];   // slot and coefficient word
    reg [41:0]  rate_queue  [$];   // half, word address and word
    reg [7:0]   prim_slot   [$];
    reg [319:0] prim_word   [$];
    integer     prim_tiles  [$];

    integer     model_expect    = 0;
    reg [95:0]  model_plane0;
    reg [95:0]  model_plane1;
    reg [7:0]   model_slot;
    reg [3:0]   model_prim_rate;
    reg [10:0]  model_draw      = 11'd0;
    integer     generated_beats = 0;

    task automatic model_reset;
        begin
            model_expect = 0;
            model_draw   = 11'd0;
        end
    endtask

    task automatic emit(input [127:0] beat);
        reg [319:0] word;
        reg [127:0] seen;
        begin
            beat_list.push_back(beat);
            generated_beats = generated_beats + 1;

            // the reference takes a corrupt copy of one beat
            seen = beat;
            if ($test$plusargs("inject") && generated_beats == 200)
                seen[0] = ~seen[0];

            if (seen[127]) begin
                model_expect = 0;
                case (seen[126:124])
                    3'd0: begin
                        model_expect    = 1;
                        model_plane0    = seen[95:0];
                        model_slot      = seen[119:112];
                        model_prim_rate = seen[111:108];
                    end
                    3'd1: model_draw = seen[10:0];
                    3'd2: rate_queue.push_back(seen[41:0]);
                    default: ;
                endcase
            end else if (model_expect == 1) begin
                model_plane1 = seen[95:0];
                model_expect = 2;
            end else if (model_expect == 2) begin
                word = {17'd0, model_draw[10], model_draw[9:7], model_draw[6:4],
                        model_draw[3:0], model_prim_rate, seen[95:0], model_plane1, model_plane0};
                plane_queue.push_back({model_slot, word});
                prim_slot.push_back(model_slot);
                prim_word.push_back(word);
                prim_tiles.push_back($urandom_range(1, 3));
                model_expect = 0;
            end
        end
    endtask

    // unnamed bits are filled with noise, they must be ignored
    function [127:0] noise;
        input integer dummy;
        begin
            noise = {$urandom, $urandom, $urandom, $urandom};
        end
    endfunction

    task automatic plane_packet(input [7:0] slot);
        reg [127:0] beat;
        begin
            beat = noise(0);
            beat[127:124] = 4'b1000;
            beat[119:112] = slot;
            emit(beat);
            beat = noise(0);
            beat[127] = 1'b0;
            emit(beat);
            beat = noise(0);
            beat[127] = 1'b0;
            emit(beat);
        end
    endtask

    task automatic partial_plane(input [7:0] slot, input integer beats);
        reg [127:0] beat;
        integer b;
        begin
            for (b = 0; b < beats; b = b + 1) begin
                beat = noise(0);
                beat[127] = (b == 0);
                beat[126:124] = 3'd0;
                beat[119:112] = slot;
                emit(beat);
            end
        end
    endtask

    task automatic draw_packet;
        reg [127:0] beat;
        begin
            beat = noise(0);
            beat[127:124] = 4'b1001;
            emit(beat);
        end
    endtask

    task automatic rate_packet(input half);
        reg [127:0] beat;
        begin
            beat = noise(0);
            beat[127:124] = 4'b1010;
            beat[41] = half;
            emit(beat);
        end
    endtask

    task automatic reserved_packet(input integer beats);
        reg [127:0] beat;
        integer b;
        begin
            for (b = 0; b < beats; b = b + 1) begin
                beat = noise(0);
                beat[127] = (b == 0);
                if (b == 0)
                    beat[126:124] = $urandom_range(3, 7);
                emit(beat);
            end
        end
    endtask

    task automatic stray_beats(input integer beats);
        reg [127:0] beat;
        integer b;
        begin
            for (b = 0; b < beats; b = b + 1) begin
                beat = noise(0);
                beat[127] = 1'b0;
                emit(beat);
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Bench state and knobs
    // ------------------------------------------------------------------------

    integer errors        = 0;
    integer cycle         = 0;
    integer valid_percent = 100;
    integer admit_percent = 60;
    integer taken_count   = 0;
    integer phase_taken   = 0;
    integer write_waits   = 0;
    integer rate_waits    = 0;
    integer first_taken   = -1;
    integer last_taken    = -1;
    integer writes_seen   = 0;
    integer rates_seen    = 0;
    integer reads_checked = 0;
    reg     tiles_enabled = 1'b1;
    reg     source_taken  = 1'b0;
    reg     reset_seen    = 1'b0;
    reg     bist_seen     = 1'b0;

    reg [255:0] model_live = 256'd0;
    reg [255:0] model_half = 256'd0;
    reg         read_pending = 1'b0;
    reg [319:0] read_expected;

    // ------------------------------------------------------------------------
    // Monitor, sampled at the rising edge
    // ------------------------------------------------------------------------

    reg [327:0] plane_head;
    reg [41:0]  rate_head;
    integer     s;
    reg         half_live;

    always @(posedge clk) begin
        reset_seen <= reset;
        bist_seen  <= bist_en;
    end

    always @(posedge clk) begin
        cycle = cycle + 1;
        source_taken = 1'b0;

        if (reset_seen && setup_ready !== 1'b0) begin
            $display("%0t: setup_ready high in reset", $time);
            errors = errors + 1;
        end
        if (bist_en && bist_seen && setup_ready !== 1'b0) begin
            $display("%0t: setup_ready high in bist mode", $time);
            errors = errors + 1;
        end

        if (!reset) begin
            if (setup_valid && setup_ready) begin
                void'(beat_list.pop_front());
                source_taken = 1'b1;
                taken_count  = taken_count + 1;
                phase_taken  = phase_taken + 1;
                if (first_taken < 0)
                    first_taken = cycle;
                last_taken = cycle;
            end

            // coverage of the two waits
            if (dut.write_waiting)
                write_waits = write_waits + 1;
            if (dut.rate_write && dut.rate_half_busy)
                rate_waits = rate_waits + 1;

            if (coef_write_busy !== coef_we || (coef_we && !coef_ce)) begin
                $display("%0t: coef_write_busy, coef_we and coef_ce disagree", $time);
                errors = errors + 1;
            end

            // plane writes in stream order, each to a free slot
            if (coef_we === 1'b1) begin
                writes_seen = writes_seen + 1;
                if (plane_queue.size() == 0) begin
                    $display("%0t: unexpected plane write to slot %0d", $time, coef_addr);
                    errors = errors + 1;
                end else begin
                    plane_head = plane_queue.pop_front();
                    if (coef_addr !== plane_head[327:320] || coef_wdata !== plane_head[319:0]) begin
                        if (errors < 10)
                            $display("%0t: plane write slot %0d word %h, expected slot %0d word %h",
                                     $time, coef_addr, coef_wdata, plane_head[327:320], plane_head[319:0]);
                        errors = errors + 1;
                    end
                end
                if (model_live[coef_addr]) begin
                    $display("%0t: plane write to live slot %0d", $time, coef_addr);
                    errors = errors + 1;
                end
                model_live[coef_addr] = 1'b1;
                model_half[coef_addr] = coef_wdata[302];
            end

            // rate-map writes in stream order, never under a live slot of their half
            if (rm_write_en === 1'b1) begin
                rates_seen = rates_seen + 1;
                half_live = 1'b0;
                for (s = 0; s < 256; s = s + 1)
                    if (slot_live[s] && slot_half[s] == rm_write_half)
                        half_live = 1'b1;
                if (half_live) begin
                    $display("%0t: rate-map write while a slot of its half is live", $time);
                    errors = errors + 1;
                end
                if (rate_queue.size() == 0) begin
                    $display("%0t: unexpected rate-map write", $time);
                    errors = errors + 1;
                end else begin
                    rate_head = rate_queue.pop_front();
                    if ({rm_write_half, rm_write_addr, rm_write_data} !== rate_head) begin
                        $display("%0t: rate-map write %h, expected %h", $time,
                                 {rm_write_half, rm_write_addr, rm_write_data}, rate_head);
                        errors = errors + 1;
                    end
                end
            end

            // tile reads see their own primitive's word
            read_pending = 1'b0;
            if (admit_valid) begin
                if (coef_we || !coef_ce || coef_addr !== admit_slot) begin
                    $display("%0t: coefficient read not on the port", $time);
                    errors = errors + 1;
                end
                read_pending  = 1'b1;
                read_expected = prim_word[0];
                prim_tiles[0] = prim_tiles[0] - 1;
                if (admit_last) begin
                    model_live[admit_slot] = 1'b0;
                    void'(prim_slot.pop_front());
                    void'(prim_word.pop_front());
                    void'(prim_tiles.pop_front());
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Drivers and checks at the falling edge
    // ------------------------------------------------------------------------

    always @(negedge clk) begin
        if (read_pending) begin
            reads_checked = reads_checked + 1;
            if (coef_rdata !== read_expected) begin
                if (errors < 10)
                    $display("%0t: tile read %h, expected %h", $time, coef_rdata, read_expected);
                errors = errors + 1;
            end
        end

        // scoreboard follows the writes and releases
        if (!reset) begin
            if (slot_live !== model_live) begin
                if (errors < 10)
                    $display("%0t: slot_live %h, expected %h", $time, slot_live, model_live);
                errors = errors + 1;
            end
            if (((slot_half ^ model_half) & model_live) != 256'd0) begin
                $display("%0t: slot_half differs from the recorded half", $time);
                errors = errors + 1;
            end
        end

        // source holds a beat until it is taken
        if (reset) begin
            setup_valid = 1'b0;
        end else if (!setup_valid || source_taken) begin
            setup_valid = 1'b0;
            if (beat_list.size() != 0 && $urandom_range(1, 100) <= valid_percent) begin
                setup_valid = 1'b1;
                setup_data  = beat_list[0];
            end
        end

        // tile queue stand-in, tiles in primitive order
        admit_valid = 1'b0;
        if (!reset && tiles_enabled && prim_slot.size() != 0 && !coef_write_busy &&
            slot_live[prim_slot[0]] && $urandom_range(1, 100) <= admit_percent) begin
            admit_valid = 1'b1;
            admit_slot  = prim_slot[0];
            admit_last  = (prim_tiles[0] == 1);
        end
    end

    // ------------------------------------------------------------------------
    // Helpers
    // ------------------------------------------------------------------------

    task automatic wait_cycles(input integer count);
        begin
            repeat (count) @(negedge clk);
        end
    endtask

    task automatic settle(input integer limit);
        integer waited;
        begin
            waited = 0;
            while ((beat_list.size() != 0 || prim_slot.size() != 0 || setup_valid) &&
                   waited < limit) begin
                @(negedge clk);
                waited = waited + 1;
            end
            wait_cycles(4);
            if (beat_list.size() != 0 || prim_slot.size() != 0 ||
                plane_queue.size() != 0 || rate_queue.size() != 0) begin
                $display("%0t: stuck with %0d beats, %0d primitives, %0d writes, %0d rate writes left",
                         $time, beat_list.size(), prim_slot.size(), plane_queue.size(),
                         rate_queue.size());
                errors = errors + 1;
            end
        end
    endtask

    task automatic wait_taken(input integer limit);
        integer waited;
        begin
            waited = 0;
            while ((beat_list.size() != 0 || setup_valid) && waited < limit) begin
                @(negedge clk);
                waited = waited + 1;
            end
        end
    endtask

    task automatic check(input condition, input [8*64-1:0] message);
        begin
            if (!condition) begin
                $display("%0t: %0s", $time, message);
                errors = errors + 1;
            end
        end
    endtask

    // reset drops every packet, write and slot not yet done
    task automatic apply_reset;
        begin
            reset = 1'b1;
            wait_cycles(3);
            beat_list.delete();
            plane_queue.delete();
            rate_queue.delete();
            prim_slot.delete();
            prim_word.delete();
            prim_tiles.delete();
            model_live = 256'd0;
            model_reset();
            reset = 1'b0;
            wait_cycles(2);
        end
    endtask

    // ------------------------------------------------------------------------
    // Tests
    // ------------------------------------------------------------------------

    integer i;
    integer choice;

    initial begin
        wait_cycles(4);
        reset = 1'b0;
        wait_cycles(2);

        // beats before the first start of packet are dropped
        stray_beats(3);
        plane_packet(8'd1);
        settle(100);

        // one plane packet every three cycles
        tiles_enabled = 1'b0;
        phase_taken = 0;
        first_taken = -1;
        for (i = 0; i < 40; i = i + 1)
            plane_packet(8'd16 + i);
        wait_taken(200);
        check(phase_taken == 120 && last_taken - first_taken == 119,
              "plane packets not taken at one beat a cycle");
        tiles_enabled = 1'b1;
        settle(400);

        // draw state is taken into every later plane write
        for (i = 0; i < 20; i = i + 1) begin
            draw_packet();
            plane_packet($urandom_range(0, 255));
        end
        settle(400);

        // malformed packets
        partial_plane(8'd2, 1);
        plane_packet(8'd3);
        partial_plane(8'd4, 2);
        draw_packet();
        plane_packet(8'd5);
        stray_beats(2);
        reserved_packet(4);
        stray_beats(1);
        plane_packet(8'd6);
        partial_plane(8'd7, 2);
        rate_packet(1'b0);
        partial_plane(8'd8, 2);
        reserved_packet(1);
        rate_packet(1'b1);
        stray_beats(2);
        draw_packet();
        stray_beats(1);
        settle(400);

        // slot reuse: later packets wait for the last tile of the slot
        admit_percent = 20;
        for (i = 0; i < 30; i = i + 1)
            plane_packet($urandom_range(0, 2));
        settle(2000);

        // rate-map writes wait for their half
        admit_percent = 30;
        for (i = 0; i < 30; i = i + 1) begin
            draw_packet();
            plane_packet($urandom_range(0, 7));
            rate_packet($urandom_range(0, 1));
        end
        settle(3000);

        // random mix with gaps in the stream
        valid_percent = 70;
        admit_percent = 50;
        for (i = 0; i < 600; i = i + 1) begin
            choice = $urandom_range(0, 99);
            if (choice < 50)
                plane_packet($urandom_range(0, 15));
            else if (choice < 65)
                draw_packet();
            else if (choice < 75)
                rate_packet($urandom_range(0, 1));
            else if (choice < 85)
                partial_plane($urandom_range(0, 15), $urandom_range(1, 2));
            else if (choice < 92)
                reserved_packet($urandom_range(1, 4));
            else
                stray_beats($urandom_range(1, 3));
        end
        settle(20000);
        valid_percent = 100;

        // reset in mid-packet with a write waiting for its slot
        tiles_enabled = 1'b0;
        plane_packet(8'd9);
        plane_packet(8'd9);
        partial_plane(8'd10, 2);
        wait_cycles(20);
        check(beat_list.size() == 0 && plane_queue.size() == 1, "waiting write not set up");
        apply_reset();
        tiles_enabled = 1'b1;
        check(slot_live == 256'd0, "slots live after reset");
        stray_beats(2);
        draw_packet();
        plane_packet(8'd9);
        settle(200);

        // bist mode holds setup_ready low
        bist_en = 1'b1;
        wait_cycles(2);
        plane_packet(8'd11);
        wait_cycles(20);
        check(beat_list.size() == 3, "beat taken in bist mode");
        bist_en = 1'b0;
        apply_reset();
        plane_packet(8'd12);
        settle(200);

        $display("%0d beats taken, %0d plane writes, %0d rate-map writes, %0d reads checked",
                 taken_count, writes_seen, rates_seen, reads_checked);
        $display("%0d cycles of plane writes waiting, %0d of rate-map writes waiting",
                 write_waits, rate_waits);
        check(write_waits > 0 && rate_waits > 0, "a wait was never exercised");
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
        #2000000;
        $display("watchdog expired");
        $display("BENCH FAIL");
        $fatal(1);
    end

endmodule
