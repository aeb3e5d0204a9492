// ============================================================================
// crossing_case.sv
// Two clocks with synchronized and unsynchronized crossings
// ============================================================================

module crossing_case (
    input  logic       clk_fast,
    input  logic       clk_slow,
    input  logic [7:0] data,
    output logic [7:0] sum,
    output logic       flag
);

    // Fast domain
    logic [7:0] count;
    logic [7:0] held;
    logic       toggle;

    always_ff @(posedge clk_fast) begin
        count  <= count + data;
        held   <= count;
        toggle <= ~toggle;
    end

    // Slow domain
    logic [1:0] toggle_sync;

    always_ff @(posedge clk_slow) begin
        toggle_sync <= {toggle_sync[0], toggle};
        flag        <= toggle_sync[1];
        sum         <= held + data;
    end

endmodule
