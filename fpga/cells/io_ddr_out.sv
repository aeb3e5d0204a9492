// ============================================================================
// io_ddr_out.sv
// ODDRX1F 2:1 DDR output, d0 on the rising edge
// ============================================================================

module io_ddr_out (
    input  logic sclk,
    input  logic rst,
    input  logic d0,
    input  logic d1,
    output logic q
);

    ODDRX1F ddr (
        .SCLK (sclk),
        .RST  (rst),
        .D0   (d0),
        .D1   (d1),
        .Q    (q)
    );

endmodule
