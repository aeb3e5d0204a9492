// ============================================================================
// cov_normalize.sv
// Trace normalization, rounding and saturation of tile entries
// ============================================================================

module cov_normalize (
    input  logic                clk_core,
    input  logic                rst_core_n,

    input  logic                in_valid,
    input  logic [1:0]          in_block,
    input  logic [2:0]          in_fold,
    input  logic [1:0]          in_slot,
    input  logic signed [39:0]  in_re,
    input  logic signed [39:0]  in_im,
    input  logic [5:0]          exponent,

    output logic                out_valid,
    output logic [1:0]          out_block,
    output logic [2:0]          out_fold,
    output logic [1:0]          out_slot,
    output logic signed [17:0]  out_re,
    output logic signed [17:0]  out_im
);

    // ========================================================================
    // Input register and exponent decode
    // ========================================================================

    logic               s0_valid;
    logic [1:0]         s0_block;
    logic [2:0]         s0_fold;
    logic [1:0]         s0_slot;
    logic signed [39:0] s0_re, s0_im;
    logic [5:0]         shift;
    logic [38:0]        high;

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n)
            s0_valid <= 1'b0;
        else
            s0_valid <= in_valid;
    end

    always_ff @(posedge clk_core) begin
        s0_block <= in_block;
        s0_fold  <= in_fold;
        s0_slot  <= in_slot;
        s0_re    <= in_re;
        s0_im    <= in_im;
    end

    // The exponent holds for a whole pass, so its decode is registered. It
    // must settle one cycle before the first entry reaches the shift.
    always_ff @(posedge clk_core) begin
        shift <= exponent == 6'd0 ? 6'd0 : exponent - 6'd1;
        for (int b = 0; b < 39; b++)
            high[b] <= 7'(b) > 7'(exponent);
    end

    // ========================================================================
    // Shift
    // ========================================================================

    // With e = bitlen(Dmax), the entry is rnd(F << 17, e), which equals
    // rnd(F, e - 17) for e >= 17 and F << (17 - e) below. Only a 20-bit
    // window of the shifted value is kept. F is too large for it exactly when
    // |F| >= 2^(e + 1), a bit at or above e + 1 in F folded to its magnitude.
    // An exponent of zero means a zero diagonal, so every F is zero.
    function automatic logic signed [19:0] window(input logic signed [39:0] value,
                                                  input logic [5:0] amount);
        logic signed [56:0] scaled;
        scaled = {value, 17'b0};
        window = 20'(scaled >>> amount);
    endfunction

    function automatic logic too_big(input logic signed [39:0] value, input logic [38:0] above);
        too_big = |((value[38:0] ^ {39{value[39]}}) & above);
    endfunction

    logic                s1_valid;
    logic [1:0]          s1_block;
    logic [2:0]          s1_fold;
    logic [1:0]          s1_slot;
    logic signed [19:0]  s1_re;
    logic signed [19:0]  s1_im;
    logic                s1_re_big;
    logic                s1_im_big;
    logic                s1_re_neg;
    logic                s1_im_neg;

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n)
            s1_valid <= 1'b0;
        else
            s1_valid <= s0_valid;
    end

    always_ff @(posedge clk_core) begin
        s1_block  <= s0_block;
        s1_fold   <= s0_fold;
        s1_slot   <= s0_slot;
        s1_re     <= window(s0_re, shift);
        s1_im     <= window(s0_im, shift);
        s1_re_big <= too_big(s0_re, high);
        s1_im_big <= too_big(s0_im, high);
        s1_re_neg <= s0_re[39];
        s1_im_neg <= s0_im[39];
    end

    // ========================================================================
    // Round and saturate
    // ========================================================================

    // rnd(t, 1) = floor(t / 2) + t[0]
    function automatic logic signed [17:0] round_sat(input logic signed [19:0] value,
                                                     input logic big,
                                                     input logic negative);
        logic signed [19:0] rounded;
        rounded = 20'(value >>> 1) + 20'(value[0]);
        if (big)
            round_sat = negative ? -18'sd131072 : 18'sd131071;
        else if (rounded[19:17] == {3{rounded[17]}})
            round_sat = rounded[17:0];
        else
            round_sat = rounded[19] ? -18'sd131072 : 18'sd131071;
    endfunction

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n)
            out_valid <= 1'b0;
        else
            out_valid <= s1_valid;
    end

    always_ff @(posedge clk_core) begin
        out_block <= s1_block;
        out_fold  <= s1_fold;
        out_slot  <= s1_slot;
        out_re    <= round_sat(s1_re, s1_re_big, s1_re_neg);
        out_im    <= round_sat(s1_im, s1_im_big, s1_im_neg);
    end

`ifndef SYNTHESIS
    // Checks start at the first reset, because flops hold random values before it
    logic checks_armed;
    initial checks_armed = 1'b0;
    always @(posedge clk_core or negedge rst_core_n)
        if (!rst_core_n) checks_armed <= 1'b1;
`endif

`ifndef SYNTHESIS
    always @(posedge clk_core) begin
        if (checks_armed && s0_valid && exponent == 6'd0 && (s0_re != '0 || s0_im != '0))
            $error("cov_normalize: nonzero entry with a zero diagonal");
    end
`endif

endmodule
