// ============================================================================
// cps_tile_queue_tb.sv : tile order, admission rules and throughput checks
// ============================================================================

module cps_tile_queue_tb;

    reg clk   = 1'b0;
    reg reset = 1'b1;

    always #5 clk = ~clk;

    // ------------------------------------------------------------------------
    // Unit and tile-queue macros
    // ------------------------------------------------------------------------

    reg          bist_en            = 1'b0;
    reg          tile_valid         = 1'b0;
    reg  [287:0] tile_data          = 288'd0;
    reg  [255:0] slot_live          = 256'd0;
    reg  [255:0] slot_half          = 256'd0;
    reg          coef_write_busy    = 1'b0;
    reg          tile_credit_return = 1'b0;

    wire         tile_ready;
    wire         tq_read_en;
    wire [5:0]   tq_read_addr;
    wire         tq_write_en;
    wire [5:0]   tq_write_addr;
    wire [319:0] tq_wdata;
    wire [319:0] tq_rdata;
    wire         admit_valid;
    wire [7:0]   admit_slot;
    wire         admit_last;
    wire         rm_read_en;
    wire         rm_read_half;
    wire [8:0]   rm_read_addr;
    wire         out_valid;
    wire [287:0] out_tile;
    wire [2:0]   out_code_sel;

    cps_tile_queue dut (
        .clk                (clk),
        .reset              (reset),
        .reset_pending      (1'b0),
        .scan_en            (1'b0),
        .test_mode          (1'b0),
        .bist_en            (bist_en),
        .tile_valid         (tile_valid),
        .tile_ready         (tile_ready),
        .tile_data          (tile_data),
        .tq_read_en         (tq_read_en),
        .tq_read_addr       (tq_read_addr),
        .tq_write_en        (tq_write_en),
        .tq_write_addr      (tq_write_addr),
        .tq_wdata           (tq_wdata),
        .tq_rdata           (tq_rdata),
        .slot_live          (slot_live),
        .slot_half          (slot_half),
        .coef_write_busy    (coef_write_busy),
        .admit_valid        (admit_valid),
        .admit_slot         (admit_slot),
        .admit_last         (admit_last),
        .rm_read_en         (rm_read_en),
        .rm_read_half       (rm_read_half),
        .rm_read_addr       (rm_read_addr),
        .out_valid          (out_valid),
        .out_tile           (out_tile),
        .out_code_sel       (out_code_sel),
        .tile_credit_return (tile_credit_return)
    );

    genvar m;
    generate
        for (m = 0; m < 5; m = m + 1) begin : g_macro
            fakeregfile_64x64 u_macro (
                .rclk      (clk),
                .wclk      (clk),
                .ren_in    (tq_read_en),
                .raddr_in  (tq_read_addr),
                .wen_in    (tq_write_en),
                .waddr_in  (tq_write_addr),
                .wdata_in  (tq_wdata[64*m +: 64]),
                .wmask_in  ({64{1'b1}}),
                .rdata_out (tq_rdata[64*m +: 64])
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Bench state
    // ------------------------------------------------------------------------

    integer errors       = 0;
    integer cycle        = 0;
    integer sent_count   = 0;
    integer admit_count  = 0;
    integer credit_model = 4;

    // test knobs
    integer valid_percent  = 100;
    integer busy_percent   = 0;
    integer return_delay   = 1;
    integer flip_percent   = 0;
    integer slot_span      = 16;
    reg     returns_held   = 1'b0;

    reg [287:0] sent_tiles [$];
    integer     return_due [$];
    integer     first_admit_cycle;
    integer     last_admit_cycle;
    integer     taken_cycle;
    integer     idle_admitted;
    reg         source_taken;
    reg         source_enabled = 1'b0;
    reg         reset_seen     = 1'b0;
    reg         bist_seen      = 1'b0;

    function [11:0] reference_index;
        input [287:0] tile;
        integer region_x;
        integer region_y;
        begin
            region_x = tile[264:256] >> 1;
            region_y = tile[273:265] >> 1;
            reference_index = ((region_y >> 1) * 60 + (region_x >> 2)) % 4096;
        end
    endfunction

    function [287:0] random_tile;
        input integer span;
        reg [287:0] tile;
        begin
            tile = {$urandom, $urandom, $urandom, $urandom, $urandom,
                    $urandom, $urandom, $urandom, $urandom};
            tile[281:274] = $urandom_range(0, span - 1);
            random_tile = tile;
        end
    endfunction

    // ------------------------------------------------------------------------
    // Monitor, sampled at the rising edge
    // ------------------------------------------------------------------------

    reg [287:0] expected_tile;
    reg [11:0]  expected_index;

    always @(posedge clk) begin
        cycle = cycle + 1;
        source_taken = 1'b0;

        if (reset) begin
            if (reset_seen && tile_ready !== 1'b0) begin
                $display("%0t: tile_ready high in reset", $time);
                errors = errors + 1;
            end
        end else begin
            if (bist_en && bist_seen && tile_ready) begin
                $display("%0t: tile_ready high in bist mode", $time);
                errors = errors + 1;
            end

            if (tile_valid && tile_ready) begin
                // a corrupt record must show up as a wrong admission
                if ($test$plusargs("inject") && sent_count == 500)
                    sent_tiles.push_back(tile_data ^ 288'd1);
                else
                    sent_tiles.push_back(tile_data);
                sent_count   = sent_count + 1;
                source_taken = 1'b1;
                taken_cycle  = cycle;
            end

            if (out_valid !== admit_valid || rm_read_en !== admit_valid) begin
                $display("%0t: out_valid, rm_read_en and admit_valid differ", $time);
                errors = errors + 1;
            end

            if (admit_valid === 1'b1) begin
                if (sent_tiles.size() == 0) begin
                    $display("%0t: admission with no tile sent", $time);
                    errors = errors + 1;
                end else begin
                    expected_tile  = sent_tiles.pop_front();
                    expected_index = reference_index(expected_tile);
                    if (out_tile !== expected_tile) begin
                        if (errors < 10)
                            $display("%0t: admitted tile %h, expected %h", $time,
                                     out_tile[287:256], expected_tile[287:256]);
                        errors = errors + 1;
                    end
                    if (admit_slot !== expected_tile[281:274] || admit_last !== expected_tile[282]) begin
                        $display("%0t: admit_slot or admit_last wrong", $time);
                        errors = errors + 1;
                    end
                    if ({rm_read_addr, out_code_sel} !== expected_index) begin
                        $display("%0t: rate-map index %h, expected %h", $time,
                                 {rm_read_addr, out_code_sel}, expected_index);
                        errors = errors + 1;
                    end
                    if (rm_read_half !== slot_half[expected_tile[281:274]]) begin
                        $display("%0t: rm_read_half is not the slot's half", $time);
                        errors = errors + 1;
                    end
                end
                if (!slot_live[admit_slot] || coef_write_busy || credit_model == 0) begin
                    $display("%0t: admission against the rules (live %b busy %b credit %0d)",
                             $time, slot_live[admit_slot], coef_write_busy, credit_model);
                    errors = errors + 1;
                end
                admit_count      = admit_count + 1;
                last_admit_cycle = cycle;
                if (first_admit_cycle < 0)
                    first_admit_cycle = cycle;
                if (cycle == taken_cycle + 1)
                    idle_admitted = 1;
                credit_model = credit_model - 1;
                return_due.push_back(cycle + return_delay);
            end

            if (tile_credit_return)
                credit_model = credit_model + 1;
        end
    end

    // readies are flops, so they follow reset and bist_en one edge later
    always @(posedge clk) begin
        reset_seen <= reset;
        bist_seen  <= bist_en;
    end

    // ------------------------------------------------------------------------
    // Drivers, changed at the falling edge
    // ------------------------------------------------------------------------

    integer flip_slot;

    always @(negedge clk) begin
        // source holds a tile until it is taken
        if (reset) begin
            tile_valid = 1'b0;
        end else if (!tile_valid || source_taken) begin
            tile_valid = 1'b0;
            if (source_enabled && $urandom_range(1, 100) <= valid_percent) begin
                tile_valid = 1'b1;
                tile_data  = random_tile(slot_span);
            end
        end

        coef_write_busy = ($urandom_range(1, 100) <= busy_percent);

        // a slot picked at random revives, or dies one time in four
        if ($urandom_range(1, 100) <= flip_percent) begin
            flip_slot = $urandom_range(0, slot_span - 1);
            if (!slot_live[flip_slot] || $urandom_range(1, 4) == 1)
                slot_live[flip_slot] = ~slot_live[flip_slot];
        end

        tile_credit_return = 1'b0;
        if (!returns_held && return_due.size() != 0 && return_due[0] <= cycle) begin
            tile_credit_return = 1'b1;
            void'(return_due.pop_front());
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

    task automatic drain(input integer limit);
        integer waited;
        begin
            waited = 0;
            while ((sent_tiles.size() != 0 || tile_valid) && waited < limit) begin
                @(negedge clk);
                waited = waited + 1;
            end
            if (sent_tiles.size() != 0 || tile_valid) begin
                $display("%0t: %0d tiles still queued after %0d cycles", $time,
                         sent_tiles.size(), limit);
                errors = errors + 1;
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

    task automatic apply_reset;
        begin
            reset = 1'b1;
            source_enabled = 1'b0;
            wait_cycles(3);
            sent_tiles.delete();
            return_due.delete();
            credit_model = 4;
            reset = 1'b0;
            wait_cycles(2);
        end
    endtask

    // ------------------------------------------------------------------------
    // Tests
    // ------------------------------------------------------------------------

    integer i;
    integer accepted;

    initial begin
        first_admit_cycle = -1;
        slot_half = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};

        wait_cycles(4);
        reset = 1'b0;
        wait_cycles(3);

        // one tile into an idle queue is admitted in the next cycle
        slot_live = {256{1'b1}};
        idle_admitted = 0;
        source_enabled = 1'b1;
        valid_percent  = 100;
        @(negedge clk);
        source_enabled = 1'b0;
        drain(20);
        check(idle_admitted == 1, "idle tile not admitted in the cycle after it was taken");

        // stream with every slot live, one admission a cycle
        wait_cycles(5);
        first_admit_cycle = -1;
        admit_count = 0;
        source_enabled = 1'b1;
        wait_cycles(200);
        source_enabled = 1'b0;
        drain(50);
        check(admit_count == last_admit_cycle - first_admit_cycle + 1, "gap in a streamed run");
        check(admit_count >= 199, "stream lost tiles");

        // blocked head fills the queue, ready must fall
        wait_cycles(5);
        slot_live = 256'd0;
        slot_span = 1;
        source_enabled = 1'b1;
        wait_cycles(120);
        accepted = sent_count;
        check(tile_ready == 1'b0, "tile_ready high with the queue full");
        check(sent_tiles.size() >= 64, "queue took fewer than 64 tiles");
        $display("queue holds %0d tiles while blocked", sent_tiles.size());
        wait_cycles(20);
        check(sent_count == accepted, "tile taken while full");

        // release, the backlog drains one tile a cycle
        first_admit_cycle = -1;
        admit_count = 0;
        source_enabled = 1'b0;
        @(negedge clk);
        slot_live[0] = 1'b1;
        drain(300);
        check(admit_count == last_admit_cycle - first_admit_cycle + 1, "gap while draining the macros");

        // release while the source keeps sending
        slot_live = 256'd0;
        source_enabled = 1'b1;
        wait_cycles(100);
        first_admit_cycle = -1;
        admit_count = 0;
        slot_live[0] = 1'b1;
        wait_cycles(300);
        check(admit_count == last_admit_cycle - first_admit_cycle + 1, "gap with the source sending");
        source_enabled = 1'b0;
        drain(200);

        // credits: four admissions, then one per returned credit
        slot_span = 16;
        slot_live = {256{1'b1}};
        wait_cycles(5);
        returns_held = 1'b1;
        admit_count = 0;
        source_enabled = 1'b1;
        wait_cycles(30);
        check(admit_count == 4 && credit_model == 0, "admissions without credit");
        returns_held = 1'b0;
        wait_cycles(30);
        check(admit_count > 4, "returned credit not used");
        source_enabled = 1'b0;
        drain(100);

        // coefficient writes hold admission
        busy_percent = 50;
        source_enabled = 1'b1;
        wait_cycles(300);
        source_enabled = 1'b0;
        drain(200);
        busy_percent = 0;

        // bist mode holds tile_ready low
        wait_cycles(5);
        bist_en = 1'b1;
        wait_cycles(2);
        source_enabled = 1'b1;
        wait_cycles(20);
        check(sent_tiles.size() == 0, "tile taken in bist mode");
        source_enabled = 1'b0;
        bist_en = 1'b0;
        wait_cycles(2);
        apply_reset();

        // random traffic
        valid_percent = 70;
        busy_percent  = 15;
        flip_percent  = 20;
        slot_live     = 256'd0;
        for (i = 0; i < 8; i = i + 1) begin
            return_delay = $urandom_range(1, 12);
            source_enabled = 1'b1;
            wait_cycles(2500);
        end
        source_enabled = 1'b0;
        flip_percent = 0;
        slot_live = {256{1'b1}};
        drain(400);

        // reset with tiles queued drops them all
        slot_live = 256'd0;
        source_enabled = 1'b1;
        wait_cycles(50);
        source_enabled = 1'b0;
        apply_reset();
        slot_live = {256{1'b1}};
        wait_cycles(30);
        valid_percent = 100;
        source_enabled = 1'b1;
        wait_cycles(40);
        source_enabled = 1'b0;
        drain(100);

        $display("%0d tiles sent, %0d errors", sent_count, errors);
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
        #1000000;
        $display("watchdog expired");
        $display("BENCH FAIL");
        $fatal(1);
    end

endmodule
