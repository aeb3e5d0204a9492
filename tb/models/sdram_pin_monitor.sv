// ============================================================================
// sdram_pin_monitor.sv
// SDRAM pin monitor, idle levels in this release
// ============================================================================

`timescale 1ps / 1ps

module sdram_pin_monitor (
    input  logic        sdram_clk,
    input  logic        sdram_cke,
    input  logic        sdram_cs_n,
    input  logic        sdram_ras_n,
    input  logic        sdram_cas_n,
    input  logic        sdram_we_n,
    input  logic        sdram_dqm,
    input  logic [1:0]  sdram_ba,
    input  logic [11:0] sdram_a,
    input  wire  [31:0] sdram_dq
);

    bit armed = 1'b0;
    int error_count = 0;
    int reported = 0;

    logic [20:0] pins;

    assign pins = {sdram_clk, sdram_cke, ~sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n,
                   sdram_dqm, sdram_ba, sdram_a};

    // Every output must sit at its idle level, which reads as all zero here
    always @(pins or armed) begin
        if (armed && pins !== 21'h0) begin
            error_count++;
            if (reported < 10)
                $display("%0t sdram: ERROR pins not idle, clk %b cke %b cs_n %b ras_n %b cas_n %b we_n %b dqm %b ba %b a %b",
                         $time, sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n,
                         sdram_dqm, sdram_ba, sdram_a);
            reported++;
        end
    end

`ifndef VERILATOR
    // Only a four-state simulator tells an undriven bus from a driven one
    always @(sdram_dq or armed) begin
        if (armed && sdram_dq !== 32'bz) begin
            error_count++;
            if (reported < 10)
                $display("%0t sdram: ERROR sdram_dq driven, %b", $time, sdram_dq);
            reported++;
        end
    end
`endif

endmodule
