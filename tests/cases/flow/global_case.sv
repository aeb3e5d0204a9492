// ============================================================================
// global_case.sv
// Reset nets on primary networks for the routed check
// ============================================================================

// ----------------------------------------------------------------------------
// Shift registers on their own clocks, reset from one buffer
// ----------------------------------------------------------------------------

module global_case_core #(
    parameter int CLOCKS = 7
) (
    input  logic [CLOCKS-1:0] clk,
    input  logic              clk_ref,
    input  logic              rst_n,
    input  logic [CLOCKS:0]   d,
    output logic [CLOCKS:0]   q
);

    // The reference clock takes its own buffer, as in the design
    logic ref_global;

    (* keep *)
    DCCA ref_clock_buffer (.CLKI(clk_ref), .CE(1'b1), .CLKO(ref_global));

    logic [1:0] chain;
    logic       down;
    logic       down_global;

    always_ff @(posedge ref_global or negedge rst_n)
        if (!rst_n) chain <= '0;
        else        chain <= {chain[0], 1'b1};

    assign down = !chain[1];

    (* keep *)
    DCCA reset_buffer (.CLKI(down), .CE(1'b1), .CLKO(down_global));

    for (genvar n = 0; n <= CLOCKS; n++) begin : g_line
        logic        line_clk;
        logic [15:0] line;

        assign line_clk = n == CLOCKS ? ref_global : clk[n];

        always_ff @(posedge line_clk or posedge down_global)
            if (down_global) line <= '0;
            else             line <= {line[14:0], d[n]};

        assign q[n] = line[15];
    end

endmodule

// ----------------------------------------------------------------------------
// Seven other clocks leave a logic network for the reset
// ----------------------------------------------------------------------------

module global_case_seven (
    input  logic [6:0] clk,
    input  logic       clk_ref,
    input  logic       rst_n,
    input  logic [7:0] d,
    output logic [7:0] q
);

    global_case_core #(.CLOCKS(7)) core (.*);

endmodule

// ----------------------------------------------------------------------------
// Eight other clocks take every logic network
// ----------------------------------------------------------------------------

module global_case_eight (
    input  logic [7:0] clk,
    input  logic       clk_ref,
    input  logic       rst_n,
    input  logic [8:0] d,
    output logic [8:0] q
);

    global_case_core #(.CLOCKS(8)) core (.*);

endmodule
