// ============================================================================
// faulty_fakeregfile_64x64.v : register file model with one stuck bit
// ============================================================================

module fakeregfile_64x64 (
    input  wire        rclk,
    input  wire        wclk,
    input  wire        ren_in,
    input  wire [5:0]  raddr_in,
    input  wire        wen_in,
    input  wire [5:0]  waddr_in,
    input  wire [63:0] wdata_in,
    input  wire [63:0] wmask_in,
    output reg  [63:0] rdata_out
);

    reg [63:0] memory [0:63];

    // entry 37, bit 17 stuck at 1
    always @(posedge rclk) begin
        if (ren_in) begin
            rdata_out <= memory[raddr_in] | ((raddr_in == 6'd37) ? 64'h20000 : 64'd0);
        end
    end

    always @(posedge wclk) begin
        if (wen_in) begin
            memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
        end
    end

endmodule
