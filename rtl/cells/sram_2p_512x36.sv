// ============================================================================
// sram_2p_512x36.sv
// One-write one-read 512 x 36 SRAM macro model
// ============================================================================

module sram_2p_512x36 (
    input  logic        w_clk,
    input  logic        w_en,
    input  logic [8:0]  w_addr,
    input  logic [35:0] w_data,

    input  logic        r_clk,
    input  logic        r_en,
    input  logic [8:0]  r_addr,
    output logic [35:0] r_data
);

    logic [35:0] mem [0:511];

    // Write port
    always_ff @(posedge w_clk) begin
        if (w_en)
            mem[w_addr] <= w_data;
    end

    // Read port
    always_ff @(posedge r_clk) begin
        if (r_en)
            r_data <= mem[r_addr];
    end

endmodule
