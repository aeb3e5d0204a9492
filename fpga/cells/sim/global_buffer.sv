// ============================================================================
// global_buffer.sv
// Simulation model of the primary clock network driver
// ============================================================================

module global_buffer (
    input  logic in,
    output logic out
);

    assign out = in;

endmodule
