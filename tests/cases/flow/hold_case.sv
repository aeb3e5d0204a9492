// ============================================================================
// hold_case.sv
// Register pair with a late launch clock
// ============================================================================

// LUT4 is declared here because the blackbox library lacks it. Instantiated
// cells keep the buffer chain in series, where inferred logic was rebalanced
// into a shallow tree by ABC.
(* blackbox *)
module LUT4 #(
    parameter logic [15:0] INIT = 16'h0000
) (
    input  logic A,
    input  logic B,
    input  logic C,
    input  logic D,
    output logic Z
);
endmodule

module hold_case #(
    parameter int STAGES = 24
) (
    input  logic clk,
    input  logic data,
    output logic q
);

    // Launch clock delayed through fabric
    logic [STAGES:0] chain;

    assign chain[0] = clk;

    for (genvar i = 0; i < STAGES; i++) begin : g_buffer
        LUT4 #(.INIT(16'hAAAA)) buffer (
            .A(chain[i]), .B(1'b0), .C(1'b0), .D(1'b0), .Z(chain[i+1])
        );
    end

    // Launch register
    logic launch;

    always_ff @(posedge chain[STAGES])
        launch <= launch ^ data;

    // Capture register on the early clock
    logic capture;

    always_ff @(posedge clk) begin
        capture <= launch;
        q       <= q ^ capture;
    end

endmodule
