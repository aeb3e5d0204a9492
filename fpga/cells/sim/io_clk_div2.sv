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

    // Start phase, drawn again at every release of rst
    //   0   sclk rises on the first eclk rising edge after release
    //   1   sclk rises one eclk period later
    //   2   either, drawn at random
    // Set by +clkdiv_phase=N or by a hierarchical write from the testbench.
    int   start_phase = 0;
    logic skip;
    logic restart;

    initial begin
        if ($value$plusargs("clkdiv_phase=%d", start_phase))
            $display("io_clk_div2 %m: start phase %0d", start_phase);
    end

    function automatic logic draw_skip();
        return (start_phase == 2) ? 1'($urandom) : (start_phase == 1);
    endfunction

    // Known from time zero, because rst may be high before eclk first runs
    // and then gives no edge to the process below.
    initial begin
        sclk    = 1'b0;
        skip    = 1'b0;
        restart = 1'b1;
    end

    // The falling edge of rst draws the phase for the edges that follow
    always @(posedge eclk or posedge rst or negedge rst) begin
        if (rst) begin
            sclk    <= 1'b0;
            restart <= 1'b1;
        end else if (restart) begin
            restart <= 1'b0;
            skip    <= draw_skip();
        end else if (skip) begin
            skip <= 1'b0;
        end else begin
            sclk <= ~sclk;
        end
    end

endmodule
