// ============================================================================
// sram_dp_1024x18.sv
// True dual-port 1024 x 18 SRAM macro model
// ============================================================================

module sram_dp_1024x18 (
    input  logic        a_clk,
    input  logic        a_en,
    input  logic        a_we,
    input  logic [9:0]  a_addr,
    input  logic [17:0] a_wdata,
    output logic [17:0] a_rdata,

    input  logic        b_clk,
    input  logic        b_en,
    input  logic        b_we,
    input  logic [9:0]  b_addr,
    input  logic [17:0] b_wdata,
    output logic [17:0] b_rdata
);

    // Both ports write the one array from their own clocks, as the macro does.
    /* verilator lint_off MULTIDRIVEN */
    logic [17:0] mem [0:1023];
    /* verilator lint_on MULTIDRIVEN */

    // Port A
    always_ff @(posedge a_clk) begin
        if (a_en) begin
            if (a_we)
                mem[a_addr] <= a_wdata;
            else
                a_rdata <= mem[a_addr];
        end
    end

    // Port B
    always_ff @(posedge b_clk) begin
        if (b_en) begin
            if (b_we)
                mem[b_addr] <= b_wdata;
            else
                b_rdata <= mem[b_addr];
        end
    end

endmodule
