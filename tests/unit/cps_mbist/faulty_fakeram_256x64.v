// ============================================================================
// faulty_fakeram_256x64.v : single-port SRAM model with one stuck bit
// ============================================================================

module fakeram_256x64 (
    input  wire        clk,
    input  wire        ce_in,
    input  wire        we_in,
    input  wire [7:0]  addr_in,
    input  wire [63:0] wd_in,
    output reg  [63:0] rd_out
);

    reg [63:0] memory [0:255];

    // word 200, bit 62 stuck at 0
    always @(posedge clk) begin
        if (ce_in) begin
            rd_out <= memory[addr_in] & ((addr_in == 8'd200) ? ~(64'd1 << 62) : ~64'd0);
            if (we_in) begin
                memory[addr_in] <= wd_in;
            end
        end
    end

endmodule
