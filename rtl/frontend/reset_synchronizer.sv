// ============================================================================
// reset_synchronizer.sv
// Asynchronous assert, synchronous release reset
// ============================================================================

module reset_synchronizer #(
    parameter int STAGES = 2
) (
    input  logic clk,
    input  logic arst_n,
    output logic rst_n
);

    // The chain starts in reset from configuration, since the asynchronous
    // input may already be low then and give no edge.
    /* verilator lint_off PROCASSINIT */
    logic [STAGES-1:0] chain = '0;
    /* verilator lint_on PROCASSINIT */

    always_ff @(posedge clk or negedge arst_n) begin
        if (!arst_n)
            chain <= '0;
        else
            chain <= {chain[STAGES-2:0], 1'b1};
    end

    assign rst_n = chain[STAGES-1];

endmodule
