// ============================================================================
// cps_clock_gate_tb.sv : clock gate pulses, enable and test enable
// ============================================================================

module cps_clock_gate_tb;

    reg clk = 1'b0;
    reg enable = 1'b0;
    reg test_enable = 1'b0;
    wire gated_clk;

    integer errors = 0;
    integer count = 0;

    cps_clock_gate dut (
        .clk         (clk),
        .enable      (enable),
        .test_enable (test_enable),
        .gated_clk   (gated_clk)
    );

    always #5 clk = ~clk;

    always @(posedge gated_clk) count = count + 1;

    // stimulus changes just after each rising edge, as a flop would
    task automatic run_phase(input en, input te, input integer cycles, input integer pulses);
        begin
            @(posedge clk);
            #1;
            enable = en;
            test_enable = te;
            count = 0;
            repeat (cycles) @(posedge clk);
            #1;
            if (count !== pulses) begin
                $display("phase en=%0d te=%0d: %0d pulses, expected %0d", en, te, count, pulses);
                errors = errors + 1;
            end
        end
    endtask

    // glitch check: the gated clock is never high while clk is low
    always @(gated_clk) begin
        if (gated_clk === 1'b1 && clk !== 1'b1) begin
            $display("gated clock high while clk low at %0t", $time);
            errors = errors + 1;
        end
        if (gated_clk === 1'bx && $time > 20) begin
            $display("gated clock unknown at %0t", $time);
            errors = errors + 1;
        end
    end

    initial begin
        repeat (2) @(posedge clk);
        run_phase(1'b0, 1'b0, 8, 0);
        run_phase(1'b1, 1'b0, 8, 8);
        run_phase(1'b0, 1'b1, 8, 8);
        run_phase(1'b1, 1'b1, 8, 8);
        run_phase(1'b0, 1'b0, 5, 0);

        // enable lowered while clk is high must not cut the pulse short
        @(posedge clk);
        #1 enable = 1'b1;
        @(posedge clk);
        #2 enable = 1'b0;
        count = 0;
        #1;
        if (gated_clk !== 1'b1) begin
            $display("pulse cut short by a late enable change");
            errors = errors + 1;
        end
        #10;
        if (count !== 0 || gated_clk !== 1'b0) begin
            $display("late enable change: %0d pulses after it, expected 0", count);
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
        #5000;
        $display("watchdog expired");
        $display("BENCH FAIL");
        $fatal(1);
    end

endmodule
