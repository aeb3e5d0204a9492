// ============================================================================
// io_clk_div2.sv
// CLKDIVF edge clock divider by two
// ============================================================================

module io_clk_div2 (
    input  logic eclk,
    input  logic rst,
    output logic sclk
);

    CLKDIVF #(
        .DIV ("2.0"),
        .GSR ("DISABLED")
    ) divider (
        .CLKI    (eclk),
        .RST     (rst),
        .ALIGNWD (1'b0),
        .CDIVX   (sclk)
    );

endmodule
