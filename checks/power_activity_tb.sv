// ============================================================================
// power_activity_tb.sv : workload bench as the root of the activity scope
// ============================================================================

`timescale 1ns/1ps

// The simulator writes the activity of bench.dut, so the scope is the same
// whichever netlist the bench drives.
module power_activity_tb;

    cps_interp_tb bench ();

endmodule
