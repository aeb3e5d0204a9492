// ============================================================================
// cov_proj_cell.sv
// Projection cell for one row of R B and B^H R B
// ============================================================================

module cov_proj_cell #(
    parameter int ROW = 0
) (
    input  logic                clk_core,
    input  logic                rst_core_n,

    // Tile bus of this cell's group
    input  logic                bus_valid,
    input  logic [1:0]          bus_member,
    input  logic                bus_parity,
    input  logic [35:0]         bus_data,

    // Slot control
    input  logic                a1_slot,
    input  logic [3:0]          a1_k,
    input  logic [1:0]          a1_q,
    input  logic                a2_slot,
    input  logic [1:0]          a2_p,
    input  logic [1:0]          a2_q,

    // Basis: B[k][q] of the current A1 slot, and row B[ROW][p]
    input  logic [31:0]         basis_word,
    input  logic [3:0][31:0]    basis_row,

    // Product to the adder tree, valid four cycles after an A2 slot
    output logic signed [36:0]  prod_re,
    output logic signed [36:0]  prod_im
);

    localparam logic [1:0] MEMBER = 2'(ROW / 4);

    // ========================================================================
    // Tile entries
    // ========================================================================

    // Entry k lands in buffer k mod 2 during window k and is used in window
    // k + 2 at the earliest, so two buffers are enough.
    logic [1:0][35:0] entry;

    always_ff @(posedge clk_core) begin
        if (bus_valid && bus_member == MEMBER)
            entry[bus_parity] <= bus_data;
    end

    // ========================================================================
    // Operands
    // ========================================================================

    // A1 uses R(i, k) and B[k][q], conjugating R below the diagonal. A2 uses
    // RB(i, q) and conj(B[i][p]).
    logic signed [17:0] rb_re [4];
    logic signed [17:0] rb_im [4];

    logic signed [17:0] op_a;
    logic signed [18:0] op_b;
    logic signed [16:0] op_c, op_d;
    logic               op_valid, op_a1, op_first, op_last;
    logic [1:0]         op_q;

    wire [35:0] tile_entry = entry[a1_k[0]];
    wire [31:0] row_word   = basis_row[a2_p];

    always_ff @(posedge clk_core) begin
        if (a1_slot) begin
            op_a <= signed'(tile_entry[17:0]);
            op_b <= int'(a1_k) < ROW ? -19'(signed'(tile_entry[35:18]))
                                    :  19'(signed'(tile_entry[35:18]));
            op_c <= 17'(signed'(basis_word[15:0]));
            op_d <= 17'(signed'(basis_word[31:16]));
        end else begin
            op_a <= rb_re[a2_q];
            op_b <= 19'(rb_im[a2_q]);
            op_c <= 17'(signed'(row_word[15:0]));
            op_d <= -17'(signed'(row_word[31:16]));
        end
        op_first <= a1_k == 4'd0;
        op_last  <= a1_k == 4'd15;
        op_q     <= a1_q;
    end

    // ========================================================================
    // Complex product, three multipliers
    // ========================================================================

    logic signed [18:0] sum_ab_wide;
    logic signed [17:0] m_ab, m_dc, m_cd, m_a, m_b;
    logic signed [16:0] m_c;
    logic signed [35:0] k1, k2, k3;
    logic               m_a1, m_first, m_last;
    logic               k_a1, k_first, k_last;
    logic               p_a1, p_first, p_last;
    logic [1:0]         m_q, k_q, p_q;

    assign sum_ab_wide = 19'(op_a) + op_b;

    always_ff @(posedge clk_core) begin
        m_ab    <= 18'(sum_ab_wide);
        m_dc    <= 18'(op_d) - 18'(op_c);
        m_cd    <= 18'(op_c) + 18'(op_d);
        m_a     <= op_a;
        m_b     <= 18'(op_b);
        m_c     <= op_c;
        m_first <= op_first;
        m_last  <= op_last;
        m_q     <= op_q;

        k1      <= m_c * m_ab;
        k2      <= m_a * m_dc;
        k3      <= m_b * m_cd;
        k_first <= m_first;
        k_last  <= m_last;
        k_q     <= m_q;

        prod_re <= 37'(k1) - 37'(k3);
        prod_im <= 37'(k1) + 37'(k2);
        p_first <= k_first;
        p_last  <= k_last;
        p_q     <= k_q;
    end

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            op_valid <= 1'b0;
            op_a1    <= 1'b0;
            m_a1     <= 1'b0;
            k_a1     <= 1'b0;
            p_a1     <= 1'b0;
        end else begin
            op_valid <= a1_slot || a2_slot;
            op_a1    <= a1_slot;
            m_a1     <= op_a1;
            k_a1     <= m_a1;
            p_a1     <= k_a1;
        end
    end

`ifndef SYNTHESIS
    // The trace normalization and a basis of unit columns keep a + b and a
    // conjugated imaginary part inside 18 bits.
    always @(posedge clk_core) begin
        if (op_valid && (sum_ab_wide > 19'sd131071 || sum_ab_wide < -19'sd131072))
            $error("cov_proj_cell %0d: a + b outside 18 bits", ROW);
        if (op_valid && (op_b > 19'sd131071 || op_b < -19'sd131072))
            $error("cov_proj_cell %0d: conjugated operand outside 18 bits", ROW);
    end
`endif

    // ========================================================================
    // Row accumulation and RB
    // ========================================================================

    // A1 slots run q = 0..3 for every k without a gap, so the four sums
    // rotate through a four-deep register line with one adder each.
    logic signed [39:0] sum_re [4];
    logic signed [39:0] sum_im [4];
    logic               rb_load;
    logic [1:0]         rb_q;

    always_ff @(posedge clk_core) begin
        if (p_a1) begin
            sum_re[0] <= (p_first ? 40'sd0 : sum_re[3]) + 40'(prod_re);
            sum_im[0] <= (p_first ? 40'sd0 : sum_im[3]) + 40'(prod_im);
            for (int n = 1; n < 4; n++) begin
                sum_re[n] <= sum_re[n - 1];
                sum_im[n] <= sum_im[n - 1];
            end
        end
        rb_load <= p_a1 && p_last;
        rb_q    <= p_q;
    end

    // rnd(A1, 15) = floor(t / 2) + t[0] for t = floor(A1 / 2^14), then sat18
    function automatic logic signed [17:0] round_sat(input logic signed [25:0] upper);
        logic signed [24:0] rounded;
        rounded = 25'(upper >>> 1) + 25'(upper[0]);
        if (rounded[24:17] == {8{rounded[17]}})
            round_sat = rounded[17:0];
        else
            round_sat = rounded[24] ? -18'sd131072 : 18'sd131071;
    endfunction

    always_ff @(posedge clk_core) begin
        if (rb_load) begin
            rb_re[rb_q] <= round_sat(sum_re[0][39:14]);
            rb_im[rb_q] <= round_sat(sum_im[0][39:14]);
        end
    end

endmodule
