// ============================================================================
// cps_sram_tileq.v : tile-queue register file with its test collar
// ============================================================================

module cps_sram_tileq (
    input  wire        clk,
    input  wire        bist_en,

    // functional port
    input  wire        read_en,
    input  wire [5:0]  read_addr,
    input  wire        write_en,
    input  wire [5:0]  write_addr,
    input  wire [63:0] wdata,
    output wire [63:0] rdata,

    // BIST port
    input  wire        bist_ce,
    input  wire        bist_we,
    input  wire [7:0]  bist_addr,
    input  wire [63:0] bist_wdata
);

    // BIST addresses beyond the 64 entries are dropped
    wire bist_hit   = bist_ce & (bist_addr[7:6] == 2'b00);
    wire bist_read  = bist_hit & ~bist_we;
    wire bist_write = bist_hit & bist_we;

    // collar
    wire        macro_ren   = bist_en ? bist_read       : read_en;
    wire [5:0]  macro_raddr = bist_en ? bist_addr[5:0]  : read_addr;
    wire        macro_wen   = bist_en ? bist_write      : write_en;
    wire [5:0]  macro_waddr = bist_en ? bist_addr[5:0]  : write_addr;
    wire [63:0] macro_wdata = bist_en ? bist_wdata      : wdata;

    fakeregfile_64x64 u_macro (
        .rclk      (clk),
        .wclk      (clk),
        .ren_in    (macro_ren),
        .raddr_in  (macro_raddr),
        .wen_in    (macro_wen),
        .waddr_in  (macro_waddr),
        .wdata_in  (macro_wdata),
        .wmask_in  ({64{1'b1}}),
        .rdata_out (rdata)
    );

endmodule
