// ============================================================================
// io_eclk_sync.sv
// ECLKSYNCB edge clock buffer with stop
// ============================================================================

module io_eclk_sync (
    input  logic eclk_in,
    input  logic stop,
    output logic eclk_out
);

    ECLKSYNCB sync (
        .ECLKI (eclk_in),
        .STOP  (stop),
        .ECLKO (eclk_out)
    );

endmodule
