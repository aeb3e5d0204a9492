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

    // Slot control, A2 operands on every cycle without an A1 slot
    input  logic                a1_slot,
    input  logic [3:0]          a1_k,
    input  logic [1:0]          a1_q,
    input  logic [1:0]          a2_p,
    input  logic [1:0]          a2_q,

    // Basis: B[k][q] of the current A1 slot, and row B[ROW][p]
    input  logic [31:0]         basis_word,
    input  logic [3:0][31:0]    basis_row,

    // Product to the adder tree, valid five cycles after an A2 slot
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

    // A1 uses R(i, k) and B[k][q]. Below the diagonal R is conj(Rn), and
    // conj(Rn) B is formed as conj(Rn conj(B)), so the tile entry is never
    // negated and stays inside 18 bits. A2 uses RB(i, q) and conj(B[i][p]).
    logic signed [17:0] rb_re [4];
    logic signed [17:0] rb_im [4];

    logic signed [17:0] op_a, op_b;
    logic signed [16:0] op_c, op_d;

    // The slot flags are equal in every cell, and Yosys would merge them into
    // one flop whose fanout spans the whole array. keep gives each cell its
    // own copy, so the accumulator select is a local net.
    (* keep *) logic       op_conj, op_first, op_last;
    (* keep *) logic [1:0] op_q;

    wire [35:0] tile_entry = entry[a1_k[0]];
    wire [31:0] row_word   = basis_row[a2_p];
    wire        below      = int'(a1_k) < ROW;

    always_ff @(posedge clk_core) begin
        if (a1_slot) begin
            op_a <= signed'(tile_entry[17:0]);
            op_b <= signed'(tile_entry[35:18]);
            op_c <= 17'(signed'(basis_word[15:0]));
            op_d <= below ? -17'(signed'(basis_word[31:16])) : 17'(signed'(basis_word[31:16]));
        end else begin
            op_a <= rb_re[a2_q];
            op_b <= rb_im[a2_q];
            op_c <= 17'(signed'(row_word[15:0]));
            op_d <= -17'(signed'(row_word[31:16]));
        end
    end

    (* keep *)
    always_ff @(posedge clk_core) begin
        op_conj  <= a1_slot && below;
        op_first <= a1_k == 4'd0;
        op_last  <= a1_k == 4'd15;
        op_q     <= a1_q;
    end

    // ========================================================================
    // Complex product, three multipliers
    // ========================================================================

    // Gauss form k1 = c(a + b), k2 = a(d - c), k3 = b(c + d). The sum a + b
    // takes 19 bits, so k1 is built as 2 c ((a + b) >> 1) plus c times the
    // dropped bit, which keeps the multiplier at 18 x 17.
    logic signed [18:0] sum_ab;
    logic signed [17:0] m_half, m_dc, m_cd, m_a, m_b;
    logic signed [16:0] m_c;
    logic               m_odd;
    logic signed [34:0] k_half;
    logic signed [35:0] k2, k3;
    logic signed [16:0] k_odd;
    logic signed [36:0] j1;
    logic signed [35:0] j2, j3;
    (* keep *) logic       m_a1, k_a1, j_a1, p_a1;
    (* keep *) logic       m_conj, k_conj, j_conj, p_conj;
    (* keep *) logic       m_first, k_first, j_first, p_first;
    (* keep *) logic       m_last, k_last, j_last, p_last;
    (* keep *) logic [1:0] m_q, k_q, j_q, p_q;
    (* keep *) logic       op_a1;

    assign sum_ab = 19'(op_a) + 19'(op_b);

    always_ff @(posedge clk_core) begin
        m_half  <= sum_ab[18:1];
        m_odd   <= sum_ab[0];
        m_dc    <= 18'(op_d) - 18'(op_c);
        m_cd    <= 18'(op_c) + 18'(op_d);
        m_a     <= op_a;
        m_b     <= op_b;
        m_c     <= op_c;

        k_half  <= m_c * m_half;
        k2      <= m_a * m_dc;
        k3      <= m_b * m_cd;
        k_odd   <= m_odd ? m_c : 17'sd0;

        j1      <= (37'(k_half) <<< 1) + 37'(k_odd);
        j2      <= k2;
        j3      <= k3;

        prod_re <= j1 - 37'(j3);
        prod_im <= j1 + 37'(j2);
    end

    (* keep *)
    always_ff @(posedge clk_core) begin
        {m_conj, m_first, m_last, m_q} <= {op_conj, op_first, op_last, op_q};
        {k_conj, k_first, k_last, k_q} <= {m_conj, m_first, m_last, m_q};
        {j_conj, j_first, j_last, j_q} <= {k_conj, k_first, k_last, k_q};
        {p_conj, p_first, p_last, p_q} <= {j_conj, j_first, j_last, j_q};
    end

    (* keep *)
    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            op_a1 <= 1'b0;
            m_a1  <= 1'b0;
            k_a1  <= 1'b0;
            j_a1  <= 1'b0;
            p_a1  <= 1'b0;
        end else begin
            op_a1 <= a1_slot;
            m_a1  <= op_a1;
            k_a1  <= m_a1;
            j_a1  <= k_a1;
            p_a1  <= j_a1;
        end
    end

    // ========================================================================
    // Row accumulation and RB
    // ========================================================================

    // A1 slots run q = 0..3 for every k without a gap, so the four sums
    // rotate through a four-deep register line with one adder each. The
    // imaginary part of a conjugated product is subtracted.
    logic signed [39:0] sum_re [4];
    logic signed [39:0] sum_im [4];
    logic signed [39:0] base_re, base_im;
    (* keep *) logic       rb_load;
    (* keep *) logic [1:0] rb_q;

    assign base_re = p_first ? 40'sd0 : sum_re[3];
    assign base_im = p_first ? 40'sd0 : sum_im[3];

    always_ff @(posedge clk_core) begin
        if (p_a1) begin
            sum_re[0] <= base_re + 40'(prod_re);
            sum_im[0] <= p_conj ? base_im - 40'(prod_im) : base_im + 40'(prod_im);
            for (int n = 1; n < 4; n++) begin
                sum_re[n] <= sum_re[n - 1];
                sum_im[n] <= sum_im[n - 1];
            end
        end
    end

    (* keep *)
    always_ff @(posedge clk_core) begin
        rb_load <= p_a1 && p_last;
        rb_q    <= p_q;
    end

    // rnd(A1, 17) = floor(t / 2) + t[0] for t = floor(A1 / 2^16), then sat18
    function automatic logic signed [17:0] round_sat(input logic signed [23:0] upper);
        logic signed [22:0] rounded;
        rounded = 23'(upper >>> 1) + 23'(upper[0]);
        if (rounded[22:17] == {6{rounded[17]}})
            round_sat = rounded[17:0];
        else
            round_sat = rounded[22] ? -18'sd131072 : 18'sd131071;
    endfunction

    always_ff @(posedge clk_core) begin
        if (rb_load) begin
            rb_re[rb_q] <= round_sat(sum_re[0][39:16]);
            rb_im[rb_q] <= round_sat(sum_im[0][39:16]);
        end
    end

endmodule
