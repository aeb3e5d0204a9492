// ============================================================================
// depth_case.sv
// Shallow and deep register paths for the depth check
// ============================================================================

// Each stage takes the previous result and three new flops, so synthesis
// cannot flatten the chain below about one LUT per stage.
module depth_chain #(
    parameter int STAGES = 3
) (
    input  logic                clk,
    input  logic [3*STAGES-1:0] d,
    output logic                q
);

    logic [3*STAGES-1:0] inputs;
    logic [STAGES:0]     chain;

    always_ff @(posedge clk)
        inputs <= d;

    assign chain[0] = 1'b0;
    for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
        logic [2:0] taps;

        assign taps = inputs[3*stage +: 3];
        assign chain[stage + 1] = (chain[stage] & taps[0]) | (taps[1] & taps[2])
                                | (chain[stage] ^ taps[2] ^ taps[0] & taps[1]);
    end

    always_ff @(posedge clk)
        q <= chain[STAGES];

endmodule

// The chain of other_clk is deep in both cases and must not be counted
module depth_case_shallow (
    input  logic        usb_clk,
    input  logic        other_clk,
    input  logic [35:0] d,
    output logic        q,
    output logic        other_q
);

    depth_chain #(.STAGES (3)) usb_chain (
        .clk (usb_clk),
        .d   (d[8:0]),
        .q   (q)
    );

    depth_chain #(.STAGES (12)) other_chain (
        .clk (other_clk),
        .d   (d),
        .q   (other_q)
    );

endmodule

module depth_case_deep (
    input  logic        usb_clk,
    input  logic        other_clk,
    input  logic [35:0] d,
    output logic        q,
    output logic        other_q
);

    depth_chain #(.STAGES (12)) usb_chain (
        .clk (usb_clk),
        .d   (d),
        .q   (q)
    );

    depth_chain #(.STAGES (3)) other_chain (
        .clk (other_clk),
        .d   (d[8:0]),
        .q   (other_q)
    );

endmodule
