// ============================================================================
// sync_case.sv
// Two-flop synchronizer case for the stage check
// ============================================================================

module sync_case (
    input  logic       clk,
    input  logic       rst_n,
    input  logic [3:0] d,
    output logic [3:0] q,

    // Level that sets a capture flop without a clock
    input  logic       lost_n,
    output logic       lost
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

    // Capture flop and its synchronizer
    /* verilator lint_off PROCASSINIT */
    logic lost_capture = 1'b1;
    /* verilator lint_on PROCASSINIT */
    logic lost_meta;

    always_ff @(posedge clk or negedge lost_n) begin
        if (!lost_n)
            lost_capture <= 1'b1;
        else if (lost)
            lost_capture <= 1'b0;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lost_meta <= 1'b1;
            lost      <= 1'b1;
        end else begin
            lost_meta <= lost_capture;
            lost      <= lost_meta;
        end
    end

endmodule
