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
    // Write register
    // ========================================================================

    // The table port comes from the register file across the die, so the
    // write is registered here before any decode or store access.
    logic        write_we;
    logic [15:0] write_addr;
    logic [31:0] write_word;

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n)
            write_we <= 1'b0;
        else
            write_we <= tbl_we;
    end

    always_ff @(posedge clk_core) begin
        write_addr <= tbl_addr;
        write_word <= tbl_wdata;
    end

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

    assign hit      = write_we && write_addr[15:6] == 10'h040;
    assign index    = write_addr[5:0];
    assign old_word = written[index] ? store[index] : 32'd0;

    always_ff @(posedge clk_core) begin
        if (hit)
            store[index] <= write_word;
    end

    for (genvar n = 0; n < 64; n++) begin : g_entry
        always_ff @(posedge clk_core or negedge rst_core_n) begin
            if (!rst_core_n) begin
                written[n]         <= 1'b0;
                rows[n / 4][n % 4] <= '0;
            end else if (hit && index == 6'(n)) begin
                written[n]         <= 1'b1;
                rows[n / 4][n % 4] <= write_word;
            end
        end
    end

    always_ff @(posedge clk_core)
        read_word <= written[read_index] ? store[read_index] : 32'd0;

    // ========================================================================
    // Steering projection
    // ========================================================================

    // Each write moves ab(q) by the change of B[k][q], so ab is exact after
    // every write without a pass over the table. The change is registered
    // before the accumulator, and a write to the same entry in the next cycle
    // still reads the new word, because the store is written in the cycle
    // that reads it.
    logic               change_valid;
    logic [1:0]         change_q;
    logic signed [16:0] change_re, change_im;

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n)
            change_valid <= 1'b0;
        else
            change_valid <= hit;
    end

    always_ff @(posedge clk_core) begin
        change_q  <= index[1:0];
        change_re <= 17'(signed'(write_word[15:0])) - 17'(signed'(old_word[15:0]));
        change_im <= 17'(signed'(write_word[31:16])) - 17'(signed'(old_word[31:16]));
    end

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            ab_re <= '0;
            ab_im <= '0;
        end else if (change_valid) begin
            ab_re[change_q] <= ab_re[change_q] + 24'(change_re);
            ab_im[change_q] <= ab_im[change_q] - 24'(change_im);
        end
    end

endmodule
