// ============================================================================
// cov_engine.sv
// Forward-backward covariance engine with tile SRAM
// ============================================================================

module cov_engine #(
    parameter int ENGINE = 0
) (
    input  logic                clk_core,
    input  logic                rst_core_n,

    // Pass timing and rotating pixel vector
    input  logic [6:0]          pass_cycle,
    input  logic [1:0]          pass_slot,
    input  logic [31:0][31:0]   x_turn,

    // Axial averaging, per pass: add the held sums, write the tile
    input  logic                held_read,
    input  logic                tile_write,

    // Diagonal loading and normalization exponent, used by engine 0 only
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [15:0]         dload,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [5:0]          exponent_in,
    output logic [5:0]          exponent_out,

    // Tile read ports, block order lag e, 7 - e, 8 + e, 15 - e
    input  logic [3:0]          rd_en,
    input  logic [3:0][8:0]     rd_addr,
    output logic [3:0][35:0]    rd_data
);

    // ========================================================================
    // Streams
    // ========================================================================

    // Stream A of engine 0 runs early, because lag 0 sets the trace, the
    // loading and Dmax that every other entry is normalized by. The offsets
    // keep the F outputs of the two streams of an engine on different cycles,
    // so one averaging stage and one normalizer serve both.
    localparam int A_START = ENGINE == 0 ? 0 : 28;
    localparam int B_START = ENGINE == 0 ? 24 : 26;

    logic               a_valid, a_second;
    logic [2:0]         a_fold;
    logic [1:0]         a_slot;
    logic signed [37:0] a_re, a_im;

    logic               b_valid, b_second;
    logic [2:0]         b_fold;
    logic [1:0]         b_slot;
    logic signed [37:0] b_re, b_im;

    cov_stream #(
        .FIRST_LAG  (ENGINE),
        .SECOND_LAG (15 - ENGINE),
        .START      (A_START)
    ) stream_a (
        .clk_core, .rst_core_n, .pass_cycle, .pass_slot, .x_turn,
        .f_valid  (a_valid),
        .f_second (a_second),
        .f_fold   (a_fold),
        .f_slot   (a_slot),
        .f_re     (a_re),
        .f_im     (a_im)
    );

    cov_stream #(
        .FIRST_LAG  (8 + ENGINE),
        .SECOND_LAG (7 - ENGINE),
        .START      (B_START)
    ) stream_b (
        .clk_core, .rst_core_n, .pass_cycle, .pass_slot, .x_turn,
        .f_valid  (b_valid),
        .f_second (b_second),
        .f_fold   (b_fold),
        .f_slot   (b_slot),
        .f_re     (b_re),
        .f_im     (b_im)
    );

    // ========================================================================
    // Axial averaging
    // ========================================================================

    // P holds F of the previous pass and Q the sum of F over the two previous
    // passes, for every entry {block, fold}. Each entry of a pass leaves as
    // FA = Q + F and writes back Q = P + F and P = F in the same cycle. The
    // read words are gated by held_read, so the first pass of a line and
    // every pass with the averaging off leave FA = F, and words from before a
    // reset are never used.
    logic               merge_valid;
    logic [4:0]         merge_address;
    logic [1:0]         merge_slot;
    logic signed [37:0] merge_re, merge_im;

    always_comb begin
        merge_valid   = a_valid || b_valid;
        merge_address = {a_second ? 2'd3 : 2'd0, a_fold};
        merge_slot    = a_slot;
        merge_re      = a_re;
        merge_im      = a_im;
        if (!a_valid) begin
            merge_address = {b_second ? 2'd1 : 2'd2, b_fold};
            merge_slot    = b_slot;
            merge_re      = b_re;
            merge_im      = b_im;
        end
    end

    logic [153:0]       held [32];
    logic [153:0]       held_word;
    logic signed [37:0] p_re, p_im;
    logic signed [38:0] q_re, q_im;
    logic signed [38:0] sum_re, sum_im;

    assign held_word = held[merge_address];

    always_comb begin
        {q_im, q_re, p_im, p_re} = held_read ? held_word : 154'd0;
        sum_re = 39'(p_re) + 39'(merge_re);
        sum_im = 39'(p_im) + 39'(merge_im);
    end

    always_ff @(posedge clk_core) begin
        if (merge_valid)
            held[merge_address] <= {sum_im, sum_re, merge_im, merge_re};
    end

    logic               fa_valid;
    logic [1:0]         fa_block;
    logic [2:0]         fa_fold;
    logic [1:0]         fa_slot;
    logic signed [38:0] fa_re, fa_im;

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n)
            fa_valid <= 1'b0;
        else
            fa_valid <= merge_valid;
    end

    always_ff @(posedge clk_core) begin
        fa_block <= merge_address[4:3];
        fa_fold  <= merge_address[2:0];
        fa_slot  <= merge_slot;
        fa_re    <= q_re + 39'(merge_re);
        fa_im    <= q_im + 39'(merge_im);
    end

    // ========================================================================
    // Lag 0, trace, loading and Dmax
    // ========================================================================

    logic               lag0_entry;
    logic               inject_valid;
    logic [2:0]         inject_fold;
    logic [1:0]         inject_slot;
    logic signed [39:0] inject_re;
    logic [5:0]         exponent;

    assign lag0_entry = ENGINE == 0 && fa_valid && fa_block == 2'd0;

`ifndef SYNTHESIS
    // Checks start at the first reset, because flops hold random values before it
    logic checks_armed;
    initial checks_armed = 1'b0;
    always @(posedge clk_core or negedge rst_core_n)
        if (!rst_core_n) checks_armed <= 1'b1;
`endif

    generate
        if (ENGINE == 0) begin : g_trace

            // Lag-0 entries FA(i, 0) for i = 8..15 arrive with fold 7 down to 0
            logic signed [38:0] lag0_store [8];
            logic [40:0]        partial;
            logic [41:0]        trace;
            logic signed [38:0] largest;
            logic signed [38:0] peak;
            logic [57:0]        product;
            logic [43:0]        multiple;
            logic [37:0]        lambda;
            logic [38:0]        dmax;
            logic [15:0]        dload_pass;

            // The trace is complete at pass cycle 40, the loading at 48 and
            // Dmax at 49. The exponent is valid from 50, and its decode in the
            // normalizers from 51, two cycles before the first FA of the other
            // streams reaches the shift. Lag-0 entries enter the normalizer at
            // 57..64, clear of the lag-15 entry at 56.
            localparam int TRACE_CYCLE  = 40;
            localparam int LOAD_CYCLE   = 48;
            localparam int INJECT_CYCLE = 56;

            assign largest = fa_fold == 3'd7 || fa_re > peak ? fa_re : peak;

            always_ff @(posedge clk_core) begin
                if (lag0_entry) begin
                    lag0_store[fa_fold] <= fa_re;
                    partial             <= (fa_fold == 3'd7 ? 41'd0 : partial) + 41'(fa_re);
                    peak                <= largest;
                    if (fa_fold == 3'd0)
                        trace <= 42'(partial + 41'(fa_re)) << 1;
                end
            end

            // Lambda = (T dload) >> 20, two dload bits per cycle, MSB first.
            // A DLOAD write is refused while a line runs, and the copy taken
            // at the start of every pass holds the value for the whole pass.
            always_ff @(posedge clk_core)
                if (pass_cycle == 7'd0)
                    dload_pass <= dload;

            always_comb
                case (dload_pass[4'(2 * (TRACE_CYCLE + 7 - 32'(pass_cycle))) +: 2])
                    2'd0:    multiple = '0;
                    2'd1:    multiple = 44'(trace);
                    2'd2:    multiple = 44'(trace) << 1;
                    default: multiple = 44'(trace) + (44'(trace) << 1);
                endcase

            always_ff @(posedge clk_core) begin
                if (pass_cycle >= 7'(TRACE_CYCLE) && pass_cycle < 7'(LOAD_CYCLE))
                    product <= (pass_cycle == 7'(TRACE_CYCLE) ? 58'd0 : product << 2) + 58'(multiple);
            end

            assign lambda = product[57:20];

            always_ff @(posedge clk_core) begin
                if (pass_cycle == 7'(LOAD_CYCLE))
                    dmax <= 39'(peak) + 39'(lambda);
            end

            // Bit length through the smeared leading one, without a priority chain
            function automatic logic [5:0] bit_length(input logic [38:0] value);
                logic [38:0] smear;
                logic [38:0] lead;
                smear = value;
                for (int step = 1; step < 39; step = step * 2)
                    smear = smear | (smear >> step);
                lead = smear & ~(smear >> 1);
                bit_length = '0;
                for (int b = 0; b < 39; b++)
                    bit_length = bit_length | (lead[b] ? 6'(b + 1) : 6'd0);
            endfunction

            always_ff @(posedge clk_core or negedge rst_core_n) begin
                if (!rst_core_n)
                    exponent <= '0;
                else if (pass_cycle == 7'(LOAD_CYCLE + 1))
                    exponent <= bit_length(dmax);
            end

            always_ff @(posedge clk_core or negedge rst_core_n) begin
                if (!rst_core_n)
                    inject_valid <= 1'b0;
                else
                    inject_valid <= pass_cycle >= 7'(INJECT_CYCLE) && pass_cycle < 7'(INJECT_CYCLE + 8);
            end

            always_ff @(posedge clk_core) begin
                inject_fold <= 3'(pass_cycle - 7'(INJECT_CYCLE));
                inject_slot <= pass_slot;
                inject_re   <= 40'(lag0_store[3'(pass_cycle - 7'(INJECT_CYCLE))]) + 40'(lambda);
            end

`ifndef SYNTHESIS
            always @(posedge clk_core) begin
                if (checks_armed && lag0_entry && fa_im != '0)
                    $error("cov_engine: lag-0 entry with nonzero imaginary part");
            end
`endif

        end else begin : g_no_trace
            assign inject_valid = 1'b0;
            assign inject_fold  = '0;
            assign inject_slot  = '0;
            assign inject_re    = '0;
            assign exponent     = '0;
        end
    endgenerate

    assign exponent_out = exponent;

    // ========================================================================
    // Normalization
    // ========================================================================

    logic               norm_valid;
    logic [1:0]         norm_block;
    logic [2:0]         norm_fold;
    logic [1:0]         norm_slot;
    logic signed [39:0] norm_re, norm_im;

    always_comb begin
        norm_valid = 1'b0;
        norm_block = '0;
        norm_fold  = '0;
        norm_slot  = '0;
        norm_re    = '0;
        norm_im    = '0;
        if (fa_valid && !lag0_entry) begin
            norm_valid = 1'b1;
            norm_block = fa_block;
            norm_fold  = fa_fold;
            norm_slot  = fa_slot;
            norm_re    = 40'(fa_re);
            norm_im    = 40'(fa_im);
        end else if (inject_valid) begin
            norm_valid = 1'b1;
            norm_block = 2'd0;
            norm_fold  = inject_fold;
            norm_slot  = inject_slot;
            norm_re    = inject_re;
        end
    end

    logic               write_valid;
    logic [1:0]         write_block;
    logic [2:0]         write_fold;
    logic [1:0]         write_slot;
    logic signed [17:0] write_re, write_im;

    cov_normalize normalize (
        .clk_core, .rst_core_n,
        .in_valid  (norm_valid),
        .in_block  (norm_block),
        .in_fold   (norm_fold),
        .in_slot   (norm_slot),
        .in_re     (norm_re),
        .in_im     (norm_im),
        .exponent  (ENGINE == 0 ? exponent : exponent_in),
        .out_valid (write_valid),
        .out_block (write_block),
        .out_fold  (write_fold),
        .out_slot  (write_slot),
        .out_re    (write_re),
        .out_im    (write_im)
    );

`ifndef SYNTHESIS
    always @(posedge clk_core) begin
        if (checks_armed && a_valid && b_valid)
            $error("cov_engine %0d: both streams output in one cycle", ENGINE);
        if (checks_armed && fa_valid && !lag0_entry && inject_valid)
            $error("cov_engine %0d: two entries for the normalizer in one cycle", ENGINE);

        // held_read and tile_write change at pass cycle 20, between the
        // accesses of the pass before (up to its cycles 83 and 87, at most 9
        // here) and those of this pass (from cycles 31 and 55)
        if (checks_armed && merge_valid && pass_cycle > 7'd9 && pass_cycle < 7'd31)
            $error("cov_engine %0d: held access at pass cycle %0d", ENGINE, pass_cycle);
        if (checks_armed && write_valid && pass_cycle > 7'd9 && pass_cycle < 7'd55)
            $error("cov_engine %0d: tile write at pass cycle %0d", ENGINE, pass_cycle);
    end
`endif

    // ========================================================================
    // Tile SRAM
    // ========================================================================

    // Four lag blocks, 4 slots of 8 entries each. Entry {slot, fold} of a
    // block holds the tile entry Rn(fold, m) as {im, re}.
    logic [3:0][35:0] read_word;

    for (genvar block = 0; block < 4; block++) begin : g_block
        sram_2p_512x36 tile (
            .w_clk  (clk_core),
            .w_en   (write_valid && tile_write && write_block == 2'(block)),
            .w_addr ({4'b0, write_slot, write_fold}),
            .w_data ({write_im, write_re}),
            .r_clk  (clk_core),
            .r_en   (rd_en[block]),
            .r_addr (rd_addr[block]),
            .r_data (read_word[block])
        );
    end

    // Read register, ahead of the long route to the crossbar
    always_ff @(posedge clk_core)
        rd_data <= read_word;

endmodule
