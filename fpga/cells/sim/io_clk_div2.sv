// ============================================================================
// io_clk_div2.sv
// Simulation model of CLKDIVF with selectable start phase
// ============================================================================

`timescale 1ns / 1ps

module io_clk_div2 (
    input  logic eclk,
    input  logic rst,
    output logic sclk
);

    // Start phase after reset, chosen again at every reset release
    //   0   sclk rises on the first eclk rising edge after release
    //   1   sclk rises one eclk period later
    //   2   either, drawn at random
    // Set by +clkdiv_phase=N or by a hierarchical write from the testbench.
    int   start_phase = 0;
    logic hold;

    initial begin
        if ($value$plusargs("clkdiv_phase=%d", start_phase))
            $display("io_clk_div2 %m: start phase %0d", start_phase);
    end

    always @(posedge eclk or posedge rst) begin
        if (rst) begin
            sclk <= 1'b0;
            hold <= (start_phase == 2) ? 1'($urandom) : (start_phase == 1);
        end else if (hold) begin
            hold <= 1'b0;
        end else begin
            sclk <= ~sclk;
        end
    end

endmodule
