// ============================================================================
// cps_sram_ratemap.v : rate-map macro with its test collar
// ============================================================================

module cps_sram_ratemap (
    input  wire        clk,
    input  wire        bist_en,

    // functional port
    input  wire        ce,
    input  wire        we,
    input  wire [7:0]  addr,
    input  wire [31:0] wdata,
    output wire [31:0] rdata,

    // BIST port
    input  wire        bist_ce,
    input  wire        bist_we,
    input  wire [7:0]  bist_addr,
    input  wire [63:0] bist_wdata
);

    // collar
    wire        macro_ce    = bist_en ? bist_ce           : ce;
    wire        macro_we    = bist_en ? bist_we           : we;
    wire [7:0]  macro_addr  = bist_en ? bist_addr         : addr;
    wire [31:0] macro_wdata = bist_en ? bist_wdata[31:0]  : wdata;

    fakeram7_256x32 u_macro (
        .clk     (clk),
        .ce_in   (macro_ce),
        .we_in   (macro_we),
        .addr_in (macro_addr),
        .wd_in   (macro_wdata),
        .rd_out  (rdata)
    );

endmodule
