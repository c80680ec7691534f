// ============================================================================
// cps_reset_sync_tb.sv : reset latency through synchronizer and distribution
// ============================================================================

module cps_reset_sync_tb;

    localparam OUTPUTS = 3;

    reg clk = 1'b0;
    reg rst_n = 1'b0;
    wire [OUTPUTS-1:0] reset;
    wire reset_pending;

    integer errors = 0;
    integer trial;
    integer edges;
    integer pending_edges;

    cps_reset_sync #(.OUTPUTS(OUTPUTS)) dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .reset         (reset),
        .reset_pending (reset_pending)
    );

    always #5 clk = ~clk;

    // count rising edges until reset_pending and every output reach the level
    task automatic measure(input level, output integer pending_count, output integer count);
        integer edge_count;
        begin
            edge_count    = 0;
            pending_count = (reset_pending === level) ? 0 : -1;
            count         = (reset === {OUTPUTS{level}}) ? 0 : -1;
            while ((pending_count < 0 || count < 0) && edge_count < 10) begin
                @(posedge clk);
                #0.1;
                edge_count = edge_count + 1;
                if (pending_count < 0 && reset_pending === level)
                    pending_count = edge_count;
                if (count < 0 && reset === {OUTPUTS{level}})
                    count = edge_count;
            end
            if (pending_count < 0)
                pending_count = edge_count;
            if (count < 0)
                count = edge_count;
        end
    endtask

    initial begin
        repeat (4) @(posedge clk);

        for (trial = 0; trial < 6; trial = trial + 1) begin
            // release at a random point within the cycle
            repeat ($urandom_range(1, 9)) #1;
            rst_n = 1'b1;
            measure(1'b0, pending_edges, edges);
            if (pending_edges != 2) begin
                $display("reset_pending release took %0d edges, expected 2", pending_edges);
                errors = errors + 1;
            end
            if (edges != 3) begin
                $display("release took %0d edges, expected 3", edges);
                errors = errors + 1;
            end

            repeat (5) @(posedge clk);
            if (reset !== {OUTPUTS{1'b0}} || reset_pending !== 1'b0) begin
                $display("reset glitched while rst_n high");
                errors = errors + 1;
            end

            // assertion is synchronous too
            repeat ($urandom_range(1, 9)) #1;
            rst_n = 1'b0;
            if (reset !== {OUTPUTS{1'b0}} || reset_pending !== 1'b0) begin
                $display("reset asserted without a clock edge");
                errors = errors + 1;
            end
            measure(1'b1, pending_edges, edges);
            if (pending_edges != 2) begin
                $display("reset_pending assertion took %0d edges, expected 2", pending_edges);
                errors = errors + 1;
            end
            if (edges != 3) begin
                $display("assertion took %0d edges, expected 3", edges);
                errors = errors + 1;
            end

            repeat (3) @(posedge clk);
            if (reset !== {OUTPUTS{1'b1}} || reset_pending !== 1'b1) begin
                $display("reset dropped while rst_n low");
                errors = errors + 1;
            end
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
