// ============================================================================
// io_ddr_out.sv
// Simulation model of ODDRX1F
// ============================================================================

`timescale 1ns / 1ps

module io_ddr_out (
    input  logic sclk,
    input  logic rst,
    input  logic d0,
    input  logic d1,
    output logic q
);

    logic d1_held;

    always @(posedge sclk or negedge sclk or posedge rst) begin
        if (rst) begin
            q       <= 1'b0;
            d1_held <= 1'b0;
        end else if (sclk) begin
            q       <= d0;
            d1_held <= d1;
        end else begin
            q       <= d1_held;
        end
    end

endmodule
