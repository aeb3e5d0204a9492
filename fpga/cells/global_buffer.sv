// ============================================================================
// global_buffer.sv
// Primary clock network driver for a high-fanout net
// ============================================================================

module global_buffer (
    input  logic in,
    output logic out
);

    // keep stops Yosys from removing the buffer, which has no logic function
    (* keep *)
    DCCA buffer (
        .CLKI (in),
        .CE   (1'b1),
        .CLKO (out)
    );

endmodule
