// ============================================================================
// io_eclk_sync.sv
// Simulation model of ECLKSYNCB
// ============================================================================

`timescale 1ns / 1ps

module io_eclk_sync (
    input  logic eclk_in,
    input  logic stop,
    output logic eclk_out
);

    logic stopped;

    initial stopped = 1'b0;

    // Stop takes effect while the clock is low, so no runt pulse leaves
    always @(negedge eclk_in)
        stopped <= stop;

    assign eclk_out = eclk_in & ~stopped;

endmodule
