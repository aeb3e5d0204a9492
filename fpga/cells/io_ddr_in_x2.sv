// ============================================================================
// io_ddr_in_x2.sv
// IDDRX2F 1:4 DDR input, q[0] earliest bit
// ============================================================================

module io_ddr_in_x2 (
    input  logic       d,
    input  logic       eclk,
    input  logic       sclk,
    input  logic       rst,
    output logic [3:0] q
);

    // Word alignment is done in the fabric, so ALIGNWD is unused.
    IDDRX2F ddr (
        .D       (d),
        .ECLK    (eclk),
        .SCLK    (sclk),
        .RST     (rst),
        .ALIGNWD (1'b0),
        .Q0      (q[0]),
        .Q1      (q[1]),
        .Q2      (q[2]),
        .Q3      (q[3])
    );

endmodule
