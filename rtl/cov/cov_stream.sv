// ============================================================================
// cov_stream.sv
// Lag product stream with sliding and forward-backward sums
// ============================================================================

module cov_stream #(
    parameter int FIRST_LAG  = 0,
    parameter int SECOND_LAG = 15,
    parameter int START      = 0
) (
    input  logic                clk_core,
    input  logic                rst_core_n,

    // Pass timing and rotating pixel vector, {im, re} per position
    input  logic [6:0]          pass_cycle,
    input  logic [1:0]          pass_slot,
    input  logic [31:0][31:0]   x_turn,

    // Forward-backward sums, one distinct entry per cycle at most
    output logic                f_valid,
    output logic                f_second,
    output logic [2:0]          f_fold,
    output logic [1:0]          f_slot,
    output logic signed [37:0]  f_re,
    output logic signed [37:0]  f_im
);

    // ========================================================================
    // Issue
    // ========================================================================

    // Position p of the rotating vector holds x[(t + p) mod 32] at pass cycle
    // t, so a lag pass starting at t0 finds x[j] at position -t0 mod 32.
    localparam int SECOND_START = START + 32 - FIRST_LAG;
    localparam int END          = SECOND_START + 32 - SECOND_LAG;
    localparam int FIRST_LEAD   = (32 - START % 32) % 32;
    localparam int FIRST_TRAIL  = (FIRST_LEAD + FIRST_LAG) % 32;
    localparam int SECOND_LEAD  = (32 - SECOND_START % 32) % 32;
    localparam int SECOND_TRAIL = (SECOND_LEAD + SECOND_LAG) % 32;

    int          cycle;
    logic        issue;
    logic        issue_second;
    logic [4:0]  issue_index;
    logic [31:0] lead;
    logic [31:0] trail;

    assign cycle = int'(pass_cycle);

    always_comb begin
        issue        = 1'b0;
        issue_second = 1'b0;
        issue_index  = '0;
        if (cycle >= START && cycle < SECOND_START) begin
            issue       = 1'b1;
            issue_index = 5'(cycle - START);
        end else if (cycle >= SECOND_START && cycle < END) begin
            issue        = 1'b1;
            issue_second = 1'b1;
            issue_index  = 5'(cycle - SECOND_START);
        end
    end

    assign lead  = issue_second ? x_turn[SECOND_LEAD]  : x_turn[FIRST_LEAD];
    assign trail = issue_second ? x_turn[SECOND_TRAIL] : x_turn[FIRST_TRAIL];

    // ========================================================================
    // Product x[j] conj(x[j + m])
    // ========================================================================

    // Gauss form on (a + jb)(c + jd) with c + jd the conjugated trailing value
    logic signed [15:0] s0_a, s0_b, s0_c;
    logic signed [16:0] s0_d;
    logic signed [16:0] s1_ab;
    logic signed [17:0] s1_dc, s1_cd;
    logic signed [15:0] s1_a, s1_b, s1_c;
    logic signed [32:0] s2_k1;
    logic signed [33:0] s2_k2, s2_k3;
    logic signed [32:0] s3_re, s3_im;

    always_ff @(posedge clk_core) begin
        s0_a  <= lead[15:0];
        s0_b  <= lead[31:16];
        s0_c  <= trail[15:0];
        s0_d  <= -17'(signed'(trail[31:16]));

        s1_ab <= 17'(s0_a) + 17'(s0_b);
        s1_dc <= 18'(s0_d) - 18'(s0_c);
        s1_cd <= 18'(s0_c) + 18'(s0_d);
        s1_a  <= s0_a;
        s1_b  <= s0_b;
        s1_c  <= s0_c;

        s2_k1 <= s1_c * s1_ab;
        s2_k2 <= s1_a * s1_dc;
        s2_k3 <= s1_b * s1_cd;

        s3_re <= 33'(35'(s2_k1) - 35'(s2_k3));
        s3_im <= 33'(35'(s2_k1) + 35'(s2_k2));
    end

    // Tags. Streams of equal start carry equal tags, and Yosys would merge
    // them across engines that sit far apart. keep holds one copy per stream.
    (* keep *) logic [5:0]       tag_valid;
    (* keep *) logic [5:0]       tag_second;
    (* keep *) logic [5:0][4:0]  tag_index;
    (* keep *) logic [5:0][1:0]  tag_slot;

    (* keep *)
    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n)
            tag_valid <= '0;
        else
            tag_valid <= {tag_valid[4:0], issue};
    end

    (* keep *)
    always_ff @(posedge clk_core) begin
        tag_second <= {tag_second[4:0], issue_second};
        tag_index  <= {tag_index[4:0], issue_index};
        tag_slot   <= {tag_slot[4:0], pass_slot};
    end

    // ========================================================================
    // Sliding sum over 17 positions
    // ========================================================================

    // Products 0..15 of a lag are kept, and product j - 17 leaves the sum
    // when product j enters it.
    logic [65:0]         product_delay [16];
    logic [65:0]         leaving;
    logic signed [33:0]  s4_re, s4_im;
    logic signed [36:0]  s5_re, s5_im;
    (* keep *) logic     s4_first;

    wire [4:0] s3_index = tag_index[3];
    wire [3:0] s4_row   = tag_index[4][3:0];
    wire [4:0] s5_index = tag_index[5];

    always_ff @(posedge clk_core) begin
        if (tag_valid[3] && !s3_index[4])
            product_delay[s3_index[3:0]] <= {s3_im, s3_re};
    end

    assign leaving = s3_index >= 5'd17 ? product_delay[4'(s3_index - 5'd17)] : '0;

    always_ff @(posedge clk_core) begin
        s4_re <= 34'(s3_re) - 34'(signed'(leaving[32:0]));
        s4_im <= 34'(s3_im) - 34'(signed'(leaving[65:33]));
    end

    // Restart of the running sum, decoded one stage early
    (* keep *)
    always_ff @(posedge clk_core)
        s4_first <= s3_index == 5'd0;

    always_ff @(posedge clk_core) begin
        if (tag_valid[4]) begin
            s5_re <= (s4_first ? 37'sd0 : s5_re) + 37'(s4_re);
            s5_im <= (s4_first ? 37'sd0 : s5_im) + 37'(s4_im);
        end
    end

    // ========================================================================
    // Forward-backward pairing
    // ========================================================================

    // S(i) and S(15 - m - i) share one tile entry. The later of the pair
    // completes it, with the earlier one taken from the sum buffer. The
    // partner index is formed a stage early, so that the buffer read starts
    // from a register.
    logic [73:0]         sum_buffer [16];
    logic [3:0]          row;
    logic [4:0]          lag;
    logic [4:0]          next_partner;
    logic [4:0]          partner;
    logic [73:0]         paired;
    logic                complete;
    logic                self_paired;

    assign lag          = tag_second[4] ? 5'(SECOND_LAG) : 5'(FIRST_LAG);
    assign next_partner = 5'd15 - lag - {1'b0, s4_row};

    always_ff @(posedge clk_core) begin
        partner     <= next_partner;
        self_paired <= {1'b0, s4_row} == next_partner;
    end

    assign row      = s5_index[3:0];
    assign complete = tag_valid[5] && s5_index[4] && {1'b0, row} >= partner;
    assign paired   = self_paired ? {s5_im, s5_re} : sum_buffer[partner[3:0]];

    always_ff @(posedge clk_core) begin
        if (tag_valid[5] && s5_index[4])
            sum_buffer[row] <= {s5_im, s5_re};
    end

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n)
            f_valid <= 1'b0;
        else
            f_valid <= complete;
    end

    always_ff @(posedge clk_core) begin
        f_second <= tag_second[5];
        f_fold   <= partner[2:0];
        f_slot   <= tag_slot[5];
        f_re     <= 38'(s5_re) + 38'(signed'(paired[36:0]));
        f_im     <= 38'(s5_im) + 38'(signed'(paired[73:37]));
    end

endmodule
