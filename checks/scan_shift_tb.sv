// ============================================================================
// scan_shift_tb.sv : shift test of every scan chain in a netlist
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

    localparam int    CHAINS       = 16;
    localparam int    DEPTH        = 8192;
    localparam int    COMPARED     = 256;
    localparam real   SHIFT_PERIOD = 4.0;

    logic         clk = 1'b0;
    logic         rst_n;
    logic         tile_valid;
    logic         tile_ready;
    logic [287:0] tile_data;
    logic         setup_valid;
    logic         setup_ready;
    logic [127:0] setup_data;
    logic         quad_valid;
    logic         quad_ready;
    logic [383:0] quad_data;
    logic         test_mode;
    logic         scan_en;
    logic [15:0]  scan_in;
    logic [15:0]  scan_out;
    logic         bist_en;
    logic         bist_done;
    logic [2:0]   bist_fail;

    cps_interp dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .tile_valid  (tile_valid),
        .tile_ready  (tile_ready),
        .tile_data   (tile_data),
        .setup_valid (setup_valid),
        .setup_ready (setup_ready),
        .setup_data  (setup_data),
        .quad_valid  (quad_valid),
        .quad_ready  (quad_ready),
        .quad_data   (quad_data),
        .test_mode   (test_mode),
        .scan_en     (scan_en),
        .scan_in     (scan_in),
        .scan_out    (scan_out),
        .bist_en     (bist_en),
        .bist_done   (bist_done),
        .bist_fail   (bist_fail)
    );

    // ========================================================================
    // Chains as traced
    // ========================================================================

    // One word a chain: the length times two, plus 1 where the chain
    // inverts. A length of 0 marks a chain that could not be traced.
    logic [31:0] traced [0:CHAINS-1];
    int          length   [0:CHAINS-1];
    bit          inverts  [0:CHAINS-1];
    int          longest;
    string       chains_file;

    // ========================================================================
    // Patterns and what came out
    // ========================================================================

    logic [31:0] pattern_state [0:CHAINS-1];
    bit          driven   [0:CHAINS-1][0:DEPTH];
    logic        observed [0:CHAINS-1][0:DEPTH];

    function automatic bit next_bit(int chain);
        logic [31:0] state;
        state = pattern_state[chain];
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        pattern_state[chain] = state;
        return state[0];
    endfunction

    task automatic drive(int shift);
        for (int chain = 0; chain < CHAINS; chain++) begin
            driven[chain][shift] = next_bit(chain);
            scan_in[chain]       = driven[chain][shift];
        end
    endtask

    // ========================================================================
    // Verdict of one chain
    // ========================================================================

    function automatic string padded(string text);
        string result;
        result = text;
        while (result.len() < 18)
            result = {result, " "};
        return result;
    endfunction

    function automatic bit judge(int chain, int shifts);
        int  first_known;
        int  differ;
        int  first_differ;
        bit  expected;
        string label;

        label = $sformatf("scan_shift[%0d]", chain);
        if (length[chain] == 0) begin
            $display("FAIL %s no traced chain to compare with", padded(label));
            return 1'b0;
        end

        first_known = -1;
        for (int shift = 1; shift <= shifts && first_known < 0; shift++) begin
            if (!$isunknown(observed[chain][shift]))
                first_known = shift;
        end

        differ       = 0;
        first_differ = -1;
        for (int shift = length[chain]; shift < length[chain] + COMPARED; shift++) begin
            expected = driven[chain][shift - length[chain] + 1] ^ inverts[chain];
            if (observed[chain][shift] !== expected) begin
                differ = differ + 1;
                if (first_differ < 0)
                    first_differ = shift;
            end
        end

        if (first_known == length[chain] && differ == 0) begin
            $display("PASS %s scan_out[%0d] known from shift %0d as traced, next %0d bits match, %s",
                     padded(label), chain, first_known, COMPARED, inverts[chain] ? "inverted" : "true");
            return 1'b1;
        end
        $display("FAIL %s scan_out[%0d] known from shift %0d against %0d traced, %0d of %0d bits differ (first at shift %0d)",
                 padded(label), chain, first_known, length[chain], differ, COMPARED, first_differ);
        return 1'b0;
    endfunction

    // ========================================================================
    // Shift
    // ========================================================================

    // Inputs change and outputs are sampled on the falling edge, half a
    // period away from the flops' edge. Sample n follows rising edge n.
    initial begin
        int shifts;
        int misses;

        rst_n       = 1'b1;
        tile_valid  = 1'b0;
        tile_data   = '0;
        setup_valid = 1'b0;
        setup_data  = '0;
        quad_ready  = 1'b0;
        bist_en     = 1'b0;
        test_mode   = 1'b1;
        scan_en     = 1'b1;
        scan_in     = '0;

        if (!$value$plusargs("chains=%s", chains_file)) begin
            $display("scan_shift: no +chains= file given");
            $finish;
        end
        for (int chain = 0; chain < CHAINS; chain++)
            traced[chain] = 'x;
        $readmemh(chains_file, traced);

        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if ($isunknown(traced[chain])) begin
                $display("scan_shift: %s holds no word for chain %0d", chains_file, chain);
                $finish;
            end
            length[chain]  = int'(traced[chain] >> 1);
            inverts[chain] = traced[chain][0];
            if (length[chain] > longest)
                longest = length[chain];
            pattern_state[chain] = 32'h9E37_79B9 ^ (32'(chain + 1) * 32'h85EB_CA6B);
        end
        shifts = longest + COMPARED;
        if (shifts > DEPTH) begin
            $display("scan_shift: chains of %0d flops exceed the bench's %0d shifts", longest, DEPTH);
            $finish;
        end

        drive(1);
        for (int shift = 1; shift <= shifts; shift++) begin
            #(SHIFT_PERIOD / 2.0) clk = 1'b1;
            #(SHIFT_PERIOD / 2.0) clk = 1'b0;
            for (int chain = 0; chain < CHAINS; chain++)
                observed[chain][shift] = scan_out[chain];
            drive(shift + 1);
        end

        misses = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (!judge(chain, shifts))
                misses = misses + 1;
        end
        $display("scan_shift done: %0d chains, %0d shifts of %0.1f ns, %0d misses", CHAINS, shifts, SHIFT_PERIOD, misses);
        $finish;
    end

endmodule
