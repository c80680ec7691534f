// ============================================================================
// cps_rate_combiner.v : rate-map port, code select, combiners and clamp
// ============================================================================

module cps_rate_combiner (
    input  wire         clk,
    input  wire         reset,

    input  wire         rm_write_en,
    input  wire         rm_write_half,
    input  wire [8:0]   rm_write_addr,
    input  wire [31:0]  rm_write_data,

    input  wire         rm_read_en,
    input  wire         rm_read_half,
    input  wire [8:0]   rm_read_addr,

    input  wire         in_valid,
    input  wire [287:0] in_tile,
    input  wire [2:0]   in_code_sel,

    output wire [3:0]   rm_ce,
    output wire [3:0]   rm_we,
    output wire [31:0]  rm_addr,
    output wire [31:0]  rm_wdata,
    input  wire [127:0] rm_rdata,

    input  wire [31:0]  coef_state,

    output reg          out_valid,
    output reg  [287:0] out_tile,
    output reg  [3:0]   out_rate
);

    // ------------------------------------------------------------------------
    // Rate-map port
    // ------------------------------------------------------------------------

    // half h lives in macros 2h and 2h+1, index bit 11 picks one of the pair
    wire [1:0] write_macro = {rm_write_half, rm_write_addr[8]};
    wire [1:0] read_macro  = {rm_read_half, rm_read_addr[8]};

    genvar m;
    generate
        for (m = 0; m < 4; m = m + 1) begin : g_macro
            wire write_here = rm_write_en & (write_macro == m);
            wire read_here  = rm_read_en & (read_macro == m);

            assign rm_we[m]          = write_here;
            assign rm_ce[m]          = write_here | read_here;
            assign rm_addr[8*m +: 8] = write_here ? rm_write_addr[7:0] : rm_read_addr[7:0];
        end
    endgenerate

    assign rm_wdata = rm_write_data;

    // ------------------------------------------------------------------------
    // Cycle 2: code select
    // ------------------------------------------------------------------------

    reg         lookup_valid;
    reg [287:0] lookup_tile;
    reg [1:0]   lookup_macro;
    reg [2:0]   lookup_code_sel;

    always @(posedge clk) begin
        if (reset)
            lookup_valid <= 1'b0;
        else
            lookup_valid <= in_valid;
    end

    always @(posedge clk) begin
        lookup_tile     <= in_tile;
        lookup_macro    <= read_macro;
        lookup_code_sel <= in_code_sel;
    end

    wire [31:0] lookup_word = rm_rdata[32*lookup_macro +: 32];
    wire [3:0]  lookup_code = lookup_word[4*lookup_code_sel +: 4];

    reg         combine_valid;
    reg [287:0] combine_tile;
    reg [3:0]   screen_rate;
    reg [3:0]   primitive_rate;
    reg [3:0]   draw_rate;
    reg [2:0]   first_op;
    reg [2:0]   second_op;

    always @(posedge clk) begin
        if (reset)
            combine_valid <= 1'b0;
        else
            combine_valid <= lookup_valid;
    end

    // coefficient word bits 301:288 arrive as coef_state bits 13:0
    always @(posedge clk) begin
        combine_tile   <= lookup_tile;
        screen_rate    <= lookup_code;
        primitive_rate <= coef_state[3:0];
        draw_rate      <= coef_state[7:4];
        first_op       <= coef_state[10:8];
        second_op      <= coef_state[13:11];
    end

    // ------------------------------------------------------------------------
    // Cycle 3: combiners and clamp
    // ------------------------------------------------------------------------

    // a field value of 3 counts as 2 before any operation
    function [1:0] axis_value;
        input [1:0] field;
        begin
            axis_value = (field == 2'd3) ? 2'd2 : field;
        end
    endfunction

    function [1:0] axis_combine;
        input [2:0] op;
        input [1:0] first;
        input [1:0] second;
        reg   [2:0] total;
        begin
            total = first + second;
            case (op)
                3'd1:    axis_combine = second;
                3'd2:    axis_combine = (first < second) ? first : second;
                3'd3:    axis_combine = (first < second) ? second : first;
                3'd4:    axis_combine = (total > 3'd2) ? 2'd2 : total[1:0];
                default: axis_combine = first;
            endcase
        end
    endfunction

    wire [1:0] draw_width       = axis_value(draw_rate[3:2]);
    wire [1:0] draw_height      = axis_value(draw_rate[1:0]);
    wire [1:0] primitive_width  = axis_value(primitive_rate[3:2]);
    wire [1:0] primitive_height = axis_value(primitive_rate[1:0]);
    wire [1:0] screen_width     = axis_value(screen_rate[3:2]);
    wire [1:0] screen_height    = axis_value(screen_rate[1:0]);

    wire [1:0] first_width   = axis_combine(first_op, draw_width, primitive_width);
    wire [1:0] first_height  = axis_combine(first_op, draw_height, primitive_height);
    wire [1:0] second_width  = axis_combine(second_op, first_width, screen_width);
    wire [1:0] second_height = axis_combine(second_op, first_height, screen_height);

    // 1x4 becomes 1x2 and 4x1 becomes 2x1
    wire [1:0] clamped_width  = (second_width == 2'd2 && second_height == 2'd0) ? 2'd1 : second_width;
    wire [1:0] clamped_height = (second_height == 2'd2 && second_width == 2'd0) ? 2'd1 : second_height;

    always @(posedge clk) begin
        if (reset)
            out_valid <= 1'b0;
        else
            out_valid <= combine_valid;
    end

    always @(posedge clk) begin
        out_tile <= combine_tile;
        out_rate <= {clamped_width, clamped_height};
    end

    // ------------------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------------------

    port_clash: assert property (@(posedge clk) disable iff (reset !== 1'b0)
        !(rm_write_en && rm_read_en && write_macro == read_macro))
        else $error("rate-map read and write on one macro");

    lookup_with_tile: assert property (@(posedge clk) disable iff (reset !== 1'b0)
        rm_read_en == in_valid)
        else $error("rate-map read without its tile");

endmodule
