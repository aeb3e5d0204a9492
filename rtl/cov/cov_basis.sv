// ============================================================================
// cov_basis.sv
// Beamspace basis store and steering projection ab
// ============================================================================

module cov_basis (
    input  logic                clk_core,
    input  logic                rst_core_n,

    // Table write port
    input  logic                tbl_we,
    input  logic [15:0]         tbl_addr,
    input  logic [31:0]         tbl_wdata,

    // B[k][q] at index 4k + q, one cycle after the index
    input  logic [5:0]          read_index,
    output logic [31:0]         read_word,

    // Rows B[i][p] for the cells
    output logic [15:0][3:0][31:0] rows,

    // ab(p) = sum over k of conj(B[k][p])
    output logic [3:0][23:0]    ab_re,
    output logic [3:0][23:0]    ab_im
);

    // ========================================================================
    // Store
    // ========================================================================

    // The word store serves the A1 broadcast and the old value of a
    // rewritten entry. It has no reset, so a written flag stands in for the
    // zero basis after reset.
    logic        hit;
    logic [5:0]  index;
    logic [31:0] store [64];
    logic [63:0] written;
    logic [31:0] old_word;

    assign hit      = tbl_we && tbl_addr[15:6] == 10'h040;
    assign index    = tbl_addr[5:0];
    assign old_word = written[index] ? store[index] : 32'd0;

    always_ff @(posedge clk_core) begin
        if (hit)
            store[index] <= tbl_wdata;
    end

    for (genvar n = 0; n < 64; n++) begin : g_entry
        always_ff @(posedge clk_core or negedge rst_core_n) begin
            if (!rst_core_n) begin
                written[n]         <= 1'b0;
                rows[n / 4][n % 4] <= '0;
            end else if (hit && index == 6'(n)) begin
                written[n]         <= 1'b1;
                rows[n / 4][n % 4] <= tbl_wdata;
            end
        end
    end

    always_ff @(posedge clk_core)
        read_word <= written[read_index] ? store[read_index] : 32'd0;

    // ========================================================================
    // Steering projection
    // ========================================================================

    // Each write moves ab(q) by the change of B[k][q], so ab is exact after
    // every write without a pass over the table.
    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            ab_re <= '0;
            ab_im <= '0;
        end else if (hit) begin
            ab_re[index[1:0]] <= ab_re[index[1:0]]
                               + 24'(signed'(tbl_wdata[15:0])) - 24'(signed'(old_word[15:0]));
            ab_im[index[1:0]] <= ab_im[index[1:0]]
                               - 24'(signed'(tbl_wdata[31:16])) + 24'(signed'(old_word[31:16]));
        end
    end

endmodule
