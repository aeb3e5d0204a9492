// ============================================================================
// clock_gate.sv
// Latch-based integrated clock gate model
// ============================================================================

module clock_gate (
    input  logic clk,
    input  logic enable,
    input  logic test_enable,
    output logic gated_clk,
    output logic clk_enable
);

    logic enable_latched;

    // Enable latch, transparent while clk is low
    always_latch begin
        if (!clk)
            enable_latched = enable | test_enable;
    end

    assign gated_clk  = clk & enable_latched;
    assign clk_enable = 1'b1;

endmodule
