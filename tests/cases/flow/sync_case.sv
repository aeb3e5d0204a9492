// ============================================================================
// sync_case.sv
// Two-flop synchronizer case for the stage check
// ============================================================================

module sync_case (
    input  logic       clk,
    input  logic       rst_n,
    input  logic [3:0] d,
    output logic [3:0] q
);

    logic [3:0] meta;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            meta <= '0;
            q    <= '0;
        end else begin
            meta  <= d;
            q     <= meta;
        end
    end

endmodule
