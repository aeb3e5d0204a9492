// ============================================================================
// pll_core.sv
// Simulation model of the core PLL
// ============================================================================

`timescale 1ns / 1ps

module pll_core (
    input  logic clk_ref,
    input  logic rst,
    output logic clk_core,
    output logic clk_sdram,
    output logic clk_sample,
    output logic locked
);

    localparam int LOCK_CYCLES = 64;

    int unsigned ref_count;

    // Lock after LOCK_CYCLES reference cycles out of reset
    always @(posedge clk_ref or posedge rst) begin
        if (rst) begin
            ref_count <= 0;
            locked    <= 1'b0;
        end else if (ref_count < LOCK_CYCLES) begin
            ref_count <= ref_count + 1;
        end else begin
            locked    <= 1'b1;
        end
    end

    // Outputs start together at lock, as they share one VCO
    initial begin
        clk_core   = 1'b0;
        clk_sdram  = 1'b0;
        clk_sample = 1'b0;
    end

    always begin
        wait (locked);
        #10.0 clk_core = ~clk_core;
    end

    always begin
        wait (locked);
        #3.75 clk_sdram = ~clk_sdram;
    end

    always begin
        wait (locked);
        #12.5 clk_sample = ~clk_sample;
    end

endmodule
