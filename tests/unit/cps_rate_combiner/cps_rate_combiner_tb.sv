// ============================================================================
// cps_rate_combiner_tb.sv : rate-map lookup, combiner and clamp checks
// ============================================================================

module cps_rate_combiner_tb;

    reg clk   = 1'b0;
    reg reset = 1'b1;

    always #5 clk = ~clk;

    // ------------------------------------------------------------------------
    // Unit and rate-map macros
    // ------------------------------------------------------------------------

    reg         rm_write_en   = 1'b0;
    reg         rm_write_half = 1'b0;
    reg [8:0]   rm_write_addr = 9'd0;
    reg [31:0]  rm_write_data = 32'd0;
    reg         rm_read_en    = 1'b0;
    reg         rm_read_half  = 1'b0;
    reg [8:0]   rm_read_addr  = 9'd0;
    reg         in_valid      = 1'b0;
    reg [287:0] in_tile       = 288'd0;
    reg [2:0]   in_code_sel   = 3'd0;
    reg [13:0]  in_state      = 14'd0;
    reg [31:0]  coef_state    = 32'd0;

    wire [3:0]   rm_ce;
    wire [3:0]   rm_we;
    wire [31:0]  rm_addr;
    wire [31:0]  rm_wdata;
    wire [127:0] rm_rdata;
    wire         out_valid;
    wire [287:0] out_tile;
    wire [3:0]   out_rate;

    cps_rate_combiner dut (
        .clk           (clk),
        .reset         (reset),
        .rm_write_en   (rm_write_en),
        .rm_write_half (rm_write_half),
        .rm_write_addr (rm_write_addr),
        .rm_write_data (rm_write_data),
        .rm_read_en    (rm_read_en),
        .rm_read_half  (rm_read_half),
        .rm_read_addr  (rm_read_addr),
        .in_valid      (in_valid),
        .in_tile       (in_tile),
        .in_code_sel   (in_code_sel),
        .rm_ce         (rm_ce),
        .rm_we         (rm_we),
        .rm_addr       (rm_addr),
        .rm_wdata      (rm_wdata),
        .rm_rdata      (rm_rdata),
        .coef_state    (coef_state),
        .out_valid     (out_valid),
        .out_tile      (out_tile),
        .out_rate      (out_rate)
    );

    genvar m;
    generate
        for (m = 0; m < 4; m = m + 1) begin : g_macro
            fakeram7_256x32 u_macro (
                .clk     (clk),
                .ce_in   (rm_ce[m]),
                .we_in   (rm_we[m]),
                .addr_in (rm_addr[8*m +: 8]),
                .wd_in   (rm_wdata),
                .rd_out  (rm_rdata[32*m +: 32])
            );
        end
    endgenerate

    // coefficient memory stand-in, word ready in the cycle after the read
    always @(posedge clk) begin
        coef_state <= in_valid ? {18'd0, in_state} : 32'hxxxxxxxx;
    end

    // ------------------------------------------------------------------------
    // Reference
    // ------------------------------------------------------------------------

    reg [31:0] map_model [0:1023];

    // axis sizes in pixels, a field of 3 counts as 4
    function integer axis_size;
        input [1:0] field;
        begin
            axis_size = (field == 2'd0) ? 1 : (field == 2'd1) ? 2 : 4;
        end
    endfunction

    function integer combine_size;
        input integer op;
        input integer first;
        input integer second;
        begin
            case (op)
                1:       combine_size = second;
                2:       combine_size = (first < second) ? first : second;
                3:       combine_size = (first > second) ? first : second;
                4:       combine_size = (first * second > 4) ? 4 : first * second;
                default: combine_size = first;
            endcase
        end
    endfunction

    function [1:0] size_field;
        input integer size;
        begin
            size_field = (size == 1) ? 2'd0 : (size == 2) ? 2'd1 : 2'd2;
        end
    endfunction

    function [3:0] reference_rate;
        input [3:0] draw_code;
        input [3:0] primitive_code;
        input [2:0] op1;
        input [2:0] op2;
        input [3:0] screen_code;
        integer width;
        integer height;
        reg [3:0] code;
        begin
            width  = combine_size(op1, axis_size(draw_code[3:2]), axis_size(primitive_code[3:2]));
            height = combine_size(op1, axis_size(draw_code[1:0]), axis_size(primitive_code[1:0]));
            width  = combine_size(op2, width, axis_size(screen_code[3:2]));
            height = combine_size(op2, height, axis_size(screen_code[1:0]));
            code   = {size_field(width), size_field(height)};
            case (code)
                4'h2:    reference_rate = 4'h1;
                4'h8:    reference_rate = 4'h4;
                default: reference_rate = code;
            endcase
        end
    endfunction

    // ------------------------------------------------------------------------
    // Checker
    // ------------------------------------------------------------------------

    integer errors   = 0;
    integer checked  = 0;

    reg [291:0] expect_queue [$];
    reg [2:0]   valid_history = 3'd0;
    reg [291:0] expect_head;

    always @(posedge clk) begin
        if (reset) begin
            valid_history <= 3'd0;
        end else begin
            valid_history <= {valid_history[1:0], in_valid};
        end
    end

    always @(negedge clk) begin
        if (!reset) begin
            if (out_valid !== valid_history[2]) begin
                $display("%0t: out_valid %b, expected %b", $time, out_valid, valid_history[2]);
                errors = errors + 1;
            end
            if (out_valid === 1'b1) begin
                if (expect_queue.size() == 0) begin
                    $display("%0t: output with nothing expected", $time);
                    errors = errors + 1;
                end else begin
                    expect_head = expect_queue.pop_front();
                    checked = checked + 1;
                    if (out_tile !== expect_head[287:0] || out_rate !== expect_head[291:288]) begin
                        if (errors < 10)
                            $display("%0t: tile %h rate %h, expected rate %h", $time,
                                     out_tile[281:256], out_rate, expect_head[291:288]);
                        errors = errors + 1;
                    end
                end
            end
        end
    end

    // read and write never meet on one macro
    always @(negedge clk) begin
        if (!reset && (rm_ce & rm_we) != rm_we) begin
            $display("%0t: write without enable", $time);
            errors = errors + 1;
        end
        if (!reset && rm_read_en && rm_write_en &&
            {rm_read_half, rm_read_addr[8]} == {rm_write_half, rm_write_addr[8]}) begin
            $display("%0t: bench made a read and write on one macro", $time);
            errors = errors + 1;
        end
    end

    // ------------------------------------------------------------------------
    // Stimulus
    // ------------------------------------------------------------------------

    task automatic idle;
        begin
            rm_write_en = 1'b0;
            rm_read_en  = 1'b0;
            in_valid    = 1'b0;
        end
    endtask

    task automatic map_write(input half, input [8:0] addr, input [31:0] data);
        begin
            rm_write_en   = 1'b1;
            rm_write_half = half;
            rm_write_addr = addr;
            rm_write_data = data;
            map_model[{half, addr}] = data;
        end
    endtask

    // one lookup of index bits 11:0 of a half
    task automatic lookup(input half, input [11:0] index, input [13:0] state);
        reg [31:0]  word;
        reg [287:0] tile;
        begin
            tile          = {$urandom, $urandom, $urandom, $urandom, $urandom,
                             $urandom, $urandom, $urandom, $urandom};
            word          = map_model[{half, index[11:3]}];
            rm_read_en    = 1'b1;
            rm_read_half  = half;
            rm_read_addr  = index[11:3];
            in_valid      = 1'b1;
            in_tile       = tile;
            in_code_sel   = index[2:0];
            in_state      = state;
            expect_queue.push_back({reference_rate(state[7:4], state[3:0], state[10:8],
                                                   state[13:11], word[4*index[2:0] +: 4]),
                                    tile});
        end
    endtask

    integer i;
    integer op1;
    integer op2;
    integer draw_code;
    integer primitive_code;
    integer screen_code;
    reg     half;

    initial begin
        for (i = 0; i < 1024; i = i + 1)
            map_model[i] = 32'd0;

        repeat (4) @(negedge clk);
        reset = 1'b0;

        // load both halves
        for (i = 0; i < 1024; i = i + 1) begin
            @(negedge clk);
            idle();
            map_write(i[9], i[8:0], $urandom);
        end

        // every code of both halves, back to back
        for (i = 0; i < 8192; i = i + 1) begin
            @(negedge clk);
            idle();
            lookup(i[12], i[11:0], $urandom);
        end

        // known words in half 1 give every screen code
        @(negedge clk);
        idle();
        map_write(1'b1, 9'd510, 32'h76543210);
        @(negedge clk);
        idle();
        map_write(1'b1, 9'd511, 32'hFEDCBA98);
        if ($test$plusargs("inject")) begin
            // the macro gets a word the reference never sees
            @(negedge clk);
            idle();
            map_write(1'b1, 9'd511, 32'hFEDCBA98);
            rm_write_data = 32'hFEDCBA99;
        end

        // every combiner pair over every rate code
        for (op1 = 0; op1 < 8; op1 = op1 + 1)
            for (op2 = 0; op2 < 8; op2 = op2 + 1)
                for (draw_code = 0; draw_code < 16; draw_code = draw_code + 1)
                    for (primitive_code = 0; primitive_code < 16; primitive_code = primitive_code + 1)
                        for (screen_code = 0; screen_code < 16; screen_code = screen_code + 1) begin
                            @(negedge clk);
                            idle();
                            lookup(1'b1, 12'hFF0 + screen_code,
                                   {op2[2:0], op1[2:0], draw_code[3:0], primitive_code[3:0]});
                        end

        // writes to one half while the other is read
        for (i = 0; i < 4000; i = i + 1) begin
            @(negedge clk);
            idle();
            half = $urandom_range(0, 1);
            if ($urandom_range(0, 2) != 0)
                lookup(half, $urandom, $urandom);
            if ($urandom_range(0, 1) != 0)
                map_write(~half, $urandom, $urandom);
        end

        // reset with tiles in flight drops them
        @(negedge clk);
        idle();
        lookup(1'b0, $urandom, $urandom);
        @(negedge clk);
        idle();
        lookup(1'b1, $urandom, $urandom);
        @(negedge clk);
        idle();
        reset = 1'b1;
        expect_queue.delete();
        repeat (3) @(negedge clk);
        if (out_valid !== 1'b0) begin
            $display("out_valid high in reset");
            errors = errors + 1;
        end
        reset = 1'b0;
        repeat (4) @(negedge clk);

        // rate map keeps its contents through reset
        for (i = 0; i < 64; i = i + 1) begin
            @(negedge clk);
            idle();
            lookup(i[0], $urandom, $urandom);
        end
        @(negedge clk);
        idle();
        repeat (6) @(negedge clk);

        if (expect_queue.size() != 0) begin
            $display("%0d tiles never came out", expect_queue.size());
            errors = errors + 1;
        end
        $display("%0d tiles checked", checked);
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
        #4000000;
        $display("watchdog expired");
        $display("BENCH FAIL");
        $fatal(1);
    end

endmodule
