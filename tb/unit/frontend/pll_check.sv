// ============================================================================
// pll_check.sv
// Test top that gives each PLL output a load
// ============================================================================

module pll_check (
    input  logic       clk_ref,
    output logic [2:0] led
);

    logic       clk_core, clk_sdram, clk_sample, locked;
    logic [7:0] core_count, sdram_count, sample_count;

    pll_core pll (
        .clk_ref    (clk_ref),
        .rst        (1'b0),
        .clk_core   (clk_core),
        .clk_sdram  (clk_sdram),
        .clk_sample (clk_sample),
        .locked     (locked)
    );

    always_ff @(posedge clk_core)   core_count   <= core_count + 1'b1;
    always_ff @(posedge clk_sdram)  sdram_count  <= sdram_count + 1'b1;
    always_ff @(posedge clk_sample) sample_count <= sample_count + 1'b1;

    assign led = {core_count[7] & locked, sdram_count[7], sample_count[7]};

endmodule
