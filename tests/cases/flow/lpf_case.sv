// ============================================================================
// lpf_case.sv
// Small top level for the constraint check
// ============================================================================

module lpf_case (
    input  logic       clk_ref,
    input  logic       link_in,
    input  logic [1:0] data,
    output logic       link_out,
    output logic       ready
);

    always_ff @(posedge clk_ref) begin
        link_out <= link_in ^ data[0];
        ready    <= data[1];
    end

endmodule

