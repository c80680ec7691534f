// ============================================================================
// cps_reset_sync_tb.sv : reset latency through synchronizer and distribution
// ============================================================================

module cps_reset_sync_tb;

    localparam OUTPUTS = 3;

    reg clk = 1'b0;
    reg rst_n = 1'b0;
    wire [OUTPUTS-1:0] reset;

    integer errors = 0;
    integer trial;
    integer edges;

    cps_reset_sync #(.OUTPUTS(OUTPUTS)) dut (
        .clk   (clk),
        .rst_n (rst_n),
        .reset (reset)
    );

    always #5 clk = ~clk;

    // count rising edges until every output reaches the level
    task automatic measure(input level, output integer count);
        begin
            count = 0;
            while (reset !== {OUTPUTS{level}} && count < 10) begin
                @(posedge clk);
                #0.1;
                count = count + 1;
            end
        end
    endtask

    initial begin
        repeat (4) @(posedge clk);

        for (trial = 0; trial < 6; trial = trial + 1) begin
            // release at a random point within the cycle
            repeat ($urandom_range(1, 9)) #1;
            rst_n = 1'b1;
            measure(1'b0, edges);
            if (edges != 3) begin
                $display("release took %0d edges, expected 3", edges);
                errors = errors + 1;
            end

            repeat (5) @(posedge clk);
            if (reset !== {OUTPUTS{1'b0}}) begin
                $display("reset glitched while rst_n high");
                errors = errors + 1;
            end

            // assertion is synchronous too
            repeat ($urandom_range(1, 9)) #1;
            rst_n = 1'b0;
            if (reset !== {OUTPUTS{1'b0}}) begin
                $display("reset asserted without a clock edge");
                errors = errors + 1;
            end
            measure(1'b1, edges);
            if (edges != 3) begin
                $display("assertion took %0d edges, expected 3", edges);
                errors = errors + 1;
            end
            repeat (3) @(posedge clk);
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
        #10000;
        $display("watchdog expired");
        $display("BENCH FAIL");
        $fatal(1);
    end

endmodule
