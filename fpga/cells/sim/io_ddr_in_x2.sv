// ============================================================================
// io_ddr_in_x2.sv
// Simulation model of the IDDRX2F 1:4 input
// ============================================================================

`timescale 1ns / 1ps

module io_ddr_in_x2 (
    input  logic       d,
    input  logic       eclk,
    input  logic       sclk,
    input  logic       rst,
    output logic [3:0] q
);

    logic       rise_bit;
    logic [1:0] pair_new;
    logic [1:0] pair_old;

    // Edge clock capture, rising-edge bit first
    always @(posedge eclk)
        rise_bit <= d;

    // Bit pairs are complete half an edge clock before sclk rises, so the
    // transfer below never races the divided clock.
    always @(negedge eclk) begin
        pair_old <= pair_new;
        pair_new <= {d, rise_bit};
    end

    // Transfer to the divided clock
    always @(posedge sclk or posedge rst) begin
        if (rst)
            q <= 4'b0000;
        else
            q <= {pair_new, pair_old};
    end

endmodule
