// ============================================================================
// port_case.sv
// Driven and Z-released outputs for the port check
// ============================================================================

// ----------------------------------------------------------------------------
// Every output driven
// ----------------------------------------------------------------------------

module port_case_driven (
    input  logic       clk,
    input  logic [1:0] data,
    input  logic       drive,
    output logic       flag,
    inout  wire        bus
);

    always_ff @(posedge clk)
        flag <= ^data;

    assign bus = drive ? data[0] : 1'bz;

endmodule

// ----------------------------------------------------------------------------
// Bus released with a constant Z
// ----------------------------------------------------------------------------

module port_case_released (
    input  logic       clk,
    input  logic [1:0] data,
    output logic       flag,
    inout  wire        bus
);

    always_ff @(posedge clk)
        flag <= ^data;

    assign bus = 1'bz;

endmodule
