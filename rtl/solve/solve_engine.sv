// ============================================================================
// solve_engine.sv
// Eight-context microprogrammed LDL^H solver datapath
// ============================================================================

module solve_engine
    import solve_pkg::*;
#(
    // Names the engine in the testbench trace only
    // verilator lint_off UNUSEDPARAM
    parameter int ENGINE = 0
    // verilator lint_on UNUSEDPARAM
) (
    input  logic              clk_core,
    input  logic              rst_core_n,

    // Pixel start
    input  logic              start,
    output logic              start_ready,
    input  logic              a2_write,
    input  logic [3:0]        a2_index,
    input  logic [95:0]       a2_data,
    input  logic [3:0][23:0]  ab_re,
    input  logic [3:0][23:0]  ab_im,

    // Beamspace weights, by start order
    output logic [7:0]        wb_done,
    output logic [7:0]        wb_set,
    input  logic [2:0]        wb_tag,
    input  logic [1:0]        wb_index,
    output logic [35:0]       wb_data,
    input  logic              wb_release,

    output logic              zero_pivot
);

    localparam int SLOTS    = 8;
    localparam int STAGES   = 9;
    localparam int ACC_TAP  = 3;
    localparam int LAST_PC  = PROGRAM_LENGTH - 1;

    // ========================================================================
    // Helpers
    // ========================================================================

    // Highest set byte first, then the bit inside it
    function automatic logic [5:0] bitlen48(input logic [47:0] v);
        logic [5:0] nonzero;
        logic [2:0] group;
        logic [7:0] bits;
        logic [2:0] position;
        for (int g = 0; g < 6; g++)
            nonzero[g] = |v[8*g +: 8];
        group = '0;
        for (int g = 1; g < 6; g++)
            if (nonzero[g])
                group = 3'(g);
        bits = v[8*group +: 8];
        position = '0;
        for (int b = 1; b < 8; b++)
            if (bits[b])
                position = 3'(b);
        return (nonzero == '0) ? 6'd0 : {group, position} + 6'd1;
    endfunction

    function automatic logic [5:0] msb48(input logic [47:0] v);
        return bitlen48(v[47] ? ~v : v);
    endfunction

    function automatic logic [47:0] reverse48(input logic [47:0] v);
        logic [47:0] r;
        for (int b = 0; b < 48; b++)
            r[b] = v[47 - b];
        return r;
    endfunction

    function automatic logic [47:0] shift_right48(input logic [47:0] v, input logic fill, input logic [5:0] n);
        return 48'({{48{fill}}, v} >> n);
    endfunction

    function automatic logic signed [17:0] sat18(input logic signed [47:0] v);
        if (v > 48'sd131071)
            return 18'sd131071;
        if (v < -48'sd131072)
            return -18'sd131072;
        return v[17:0];
    endfunction

    function automatic logic signed [47:0] sat48(input logic signed [48:0] v);
        if (v[48] != v[47])
            return v[48] ? {1'b1, 47'd0} : {1'b0, {47{1'b1}}};
        return v[47:0];
    endfunction

    function automatic logic signed [9:0] term(input logic signed [7:0] e, input logic [1:0] mode);
        case (mode)
            TERM_E:      return 10'(e);
            TERM_FLOOR2: return 10'(e >>> 1);
            TERM_CEIL2:  return 10'((9'(e) + 9'sd1) >>> 1);
            default:     return '0;
        endcase
    endfunction

    // ========================================================================
    // Contexts
    // ========================================================================

    logic [2:0]             slot_count;
    logic [SLOTS-1:0]       running;
    logic [6:0]             pc [SLOTS];
    logic [2:0]             slot_tag [SLOTS];
    logic [2:0]             start_tag;
    logic [3:0]             in_flight;
    logic                   a2_busy;
    logic [2:0]             a2_slot;
    logic [2:0]             free_slot;
    logic                   free_found;

    always_comb begin
        free_slot  = '0;
        free_found = 1'b0;
        for (int s = SLOTS - 1; s >= 0; s--)
            if (!running[s]) begin
                free_slot  = 3'(s);
                free_found = 1'b1;
            end
    end

    assign start_ready = !a2_busy && free_found && (in_flight < 4'(SLOTS));

    // The word of the next slot is read one cycle ahead, so the register
    // file addresses leave a register. A slot started in that cycle issues
    // one round later.
    logic       fetch_valid;
    instr_t     fetch_instr;
    logic [6:0] fetch_pc;

    // The program counter of the slot after next is taken a cycle earlier
    // still, so the program decode starts from a register. A start into
    // that slot is forwarded, which keeps the issue order of the single
    // stage fetch.
    logic       ahead_valid;
    logic [6:0] ahead_pc;
    logic [2:0] ahead_slot;
    logic       ahead_start;

    assign ahead_slot  = slot_count + 3'd2;
    assign ahead_start = start && start_ready && free_slot == ahead_slot;

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            ahead_valid <= 1'b0;
            ahead_pc    <= '0;
            fetch_valid <= 1'b0;
        end else begin
            ahead_valid <= ahead_start || running[ahead_slot];
            ahead_pc    <= ahead_start ? 7'd0 : pc[ahead_slot];
            fetch_valid <= ahead_valid;
        end
    end

    always_ff @(posedge clk_core) begin
        fetch_pc    <= ahead_pc;
        fetch_instr <= program_word(ahead_pc);
    end

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            slot_count <= '0;
            running    <= '0;
            start_tag  <= '0;
            in_flight  <= '0;
            a2_busy    <= 1'b0;
            a2_slot    <= '0;
            for (int s = 0; s < SLOTS; s++) begin
                pc[s]       <= '0;
                slot_tag[s] <= '0;
            end
        end else begin
            slot_count <= slot_count + 3'd1;

            if (fetch_valid) begin
                pc[slot_count] <= fetch_pc + 7'd1;
                if (fetch_pc == 7'(LAST_PC))
                    running[slot_count] <= 1'b0;
                if (slot_count == a2_slot && fetch_pc == 7'(A2_RELEASE))
                    a2_busy <= 1'b0;
            end

            if (start && start_ready) begin
                running[free_slot]  <= 1'b1;
                pc[free_slot]       <= '0;
                slot_tag[free_slot] <= start_tag;
                start_tag           <= start_tag + 3'd1;
                a2_busy             <= 1'b1;
                a2_slot             <= free_slot;
            end

            in_flight <= in_flight + 4'(start && start_ready) - 4'(wb_release);
        end
    end

    // A2 entries of the pixel being started, written one per cycle before
    // the start while the previous owner has released them
    (* ram_style = "distributed" *)
    logic [95:0] a2_file [16];

    always_ff @(posedge clk_core) begin
        if (a2_write)
            a2_file[a2_index] <= a2_data;
    end

    // ========================================================================
    // Pipeline control
    // ========================================================================

    // Stage 0 fetches, 1 reads operands, 2 multiplies, 3 forms P, 4 and 5
    // shift, 6 rounds, 7 accumulates, 8 writes N and W, and 9 writes E.
    logic         stage_valid [1:STAGES];
    logic [2:0]   stage_slot  [1:STAGES];
    logic [2:0]   stage_tag   [1:STAGES];
    instr_t       stage_instr [1:STAGES];

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            for (int n = 1; n <= STAGES; n++)
                stage_valid[n] <= 1'b0;
        end else begin
            stage_valid[1] <= fetch_valid;
            for (int n = 2; n <= STAGES; n++)
                stage_valid[n] <= stage_valid[n-1];
        end
    end

    always_ff @(posedge clk_core) begin
        stage_slot[1]  <= slot_count;
        stage_tag[1]   <= slot_tag[slot_count];
        stage_instr[1] <= fetch_instr;
        for (int n = 2; n <= STAGES; n++) begin
            stage_slot[n]  <= stage_slot[n-1];
            stage_tag[n]   <= stage_tag[n-1];
            stage_instr[n] <= stage_instr[n-1];
        end
    end

    // ========================================================================
    // Register files
    // ========================================================================

    // verilator lint_off UNUSEDSIGNAL
    instr_t i1;
    // verilator lint_on UNUSEDSIGNAL

    assign i1 = stage_instr[1];

    // The previous instruction of a slot writes back in the same cycle as
    // the next one reads (N written in stage 8 and read in stage 0, E written
    // in stage 9 and read in stage 1). Those reads are not issued, to avoid
    // an SRAM collision, and take the written value from a bypass register.
    logic        n_write;
    logic [8:0]  n_write_addr;
    logic [35:0] n_write_data;
    logic        e_write;
    logic [8:0]  e_write_addr;
    logic [7:0]  e_write_data;

    logic [8:0]  n_a_addr, n_b_addr, e_x_addr, e_y_addr;
    logic        n_a_hit, n_b_hit, e_x_hit, e_y_hit;
    logic [35:0] n_a_rdata, n_b_rdata;
    // verilator lint_off UNUSEDSIGNAL
    logic [35:0] e_x_rdata, e_y_rdata;
    // verilator lint_on UNUSEDSIGNAL
    logic [35:0] n_bypass;
    logic [7:0]  e_bypass;
    logic        n_a_hit_q, n_b_hit_q, e_x_hit_q, e_y_hit_q;

    assign n_a_addr = {slot_count, fetch_instr.ra};
    assign n_b_addr = {slot_count, fetch_instr.rb};
    assign e_x_addr = {stage_slot[1], i1.ex};
    assign e_y_addr = {stage_slot[1], i1.ey};
    assign n_a_hit  = n_write && n_write_addr == n_a_addr;
    assign n_b_hit  = n_write && n_write_addr == n_b_addr;
    assign e_x_hit  = e_write && e_write_addr == e_x_addr;
    assign e_y_hit  = e_write && e_write_addr == e_y_addr;

    always_ff @(posedge clk_core) begin
        n_a_hit_q <= n_a_hit;
        n_b_hit_q <= n_b_hit;
        e_x_hit_q <= e_x_hit;
        e_y_hit_q <= e_y_hit;
        n_bypass  <= n_write_data;
        e_bypass  <= e_write_data;
    end

    sram_2p_512x36 n_file_a (
        .w_clk(clk_core), .w_en(n_write), .w_addr(n_write_addr), .w_data(n_write_data),
        .r_clk(clk_core), .r_en(!n_a_hit), .r_addr(n_a_addr), .r_data(n_a_rdata)
    );

    sram_2p_512x36 n_file_b (
        .w_clk(clk_core), .w_en(n_write), .w_addr(n_write_addr), .w_data(n_write_data),
        .r_clk(clk_core), .r_en(!n_b_hit), .r_addr(n_b_addr), .r_data(n_b_rdata)
    );

    sram_2p_512x36 e_file_x (
        .w_clk(clk_core), .w_en(e_write), .w_addr(e_write_addr), .w_data({28'd0, e_write_data}),
        .r_clk(clk_core), .r_en(!e_x_hit), .r_addr(e_x_addr), .r_data(e_x_rdata)
    );

    sram_2p_512x36 e_file_y (
        .w_clk(clk_core), .w_en(e_write), .w_addr(e_write_addr), .w_data({28'd0, e_write_data}),
        .r_clk(clk_core), .r_en(!e_y_hit), .r_addr(e_y_addr), .r_data(e_y_rdata)
    );

    // ========================================================================
    // Stage 1, operands
    // ========================================================================

    logic [35:0]        n_a, n_b;
    logic signed [17:0] table_value;
    logic signed [17:0] op_a_re, op_a_im, op_b_re, op_b_im;

    assign n_a = n_a_hit_q ? n_bypass : n_a_rdata;
    assign n_b = n_b_hit_q ? n_bypass : n_b_rdata;

    assign table_value = n_a[35:18];

    always_comb begin
        op_a_re = i1.a_t0 ? table_value : n_a[17:0];
        op_a_im = i1.a_t0 ? 18'sd0 : n_a[35:18];
        if (i1.a_im1)
            op_a_im = 18'sd1;
        case (i1.b_sel)
            BSEL_ONE: begin op_b_re = 18'sd1;              op_b_im = 18'sd0; end
            BSEL_T0:  begin op_b_re = table_value;         op_b_im = 18'sd1; end
            default:  begin op_b_re = n_b[17:0];           op_b_im = n_b[35:18]; end
        endcase
    end

    logic signed [17:0] mul_a_re, mul_a_im, mul_b_re, mul_b_im;

    always_ff @(posedge clk_core) begin
        mul_a_re <= op_a_re;
        mul_a_im <= op_a_im;
        mul_b_re <= op_b_re;
        mul_b_im <= op_b_im;
    end

    // ========================================================================
    // Stage 2, products, direct sources and shift amount
    // ========================================================================

    // verilator lint_off UNUSEDSIGNAL
    instr_t             i2;
    // verilator lint_on UNUSEDSIGNAL
    logic signed [35:0] prod_rr, prod_ii, prod_ri, prod_ir;
    logic signed [47:0] direct_re, direct_im;
    logic [95:0]        w_rdata;

    (* ram_style = "distributed" *)
    logic [95:0]        w_file [32];

    assign i2 = stage_instr[2];

    logic signed [7:0]  e_x, e_y;
    logic signed [9:0]  term_x, term_y, combined;
    logic signed [9:0]  shift_spec [3:STAGES];

    assign e_x = e_x_hit_q ? e_bypass : e_x_rdata[7:0];
    assign e_y = e_y_hit_q ? e_bypass : e_y_rdata[7:0];

    always_comb begin
        term_x = term(e_x, i2.mx);
        term_y = term(e_y, i2.my);
        if (i2.ysub)
            term_y = -term_y;
        case (i2.comb)
            COMB_MAX: combined = (term_x > term_y) ? term_x : term_y;
            COMB_MIN: combined = (term_x < term_y) ? term_x : term_y;
            default:  combined = term_x + term_y;
        endcase
    end

    always_ff @(posedge clk_core) begin
        shift_spec[3] <= combined + 10'(i2.k);
        for (int n = 4; n <= STAGES; n++)
            shift_spec[n] <= shift_spec[n-1];
    end

    always_ff @(posedge clk_core) begin
        prod_rr <= mul_a_re * mul_b_re;
        prod_ii <= mul_a_im * mul_b_im;
        prod_ri <= mul_a_re * mul_b_im;
        prod_ir <= mul_a_im * mul_b_re;

        if (i2.src == SRC_LDA2) begin
            direct_re <= a2_file[i2.ra[3:0]][47:0];
            direct_im <= a2_file[i2.ra[3:0]][95:48];
        end else begin
            direct_re <= 48'(signed'(ab_re[i2.ra[1:0]]));
            direct_im <= 48'(signed'(ab_im[i2.ra[1:0]]));
        end

        w_rdata <= w_file[{stage_slot[2], i2.ra[1:0]}];
    end

    // ========================================================================
    // Stage 3, P
    // ========================================================================

    // verilator lint_off UNUSEDSIGNAL
    instr_t             i3;
    // verilator lint_on UNUSEDSIGNAL
    logic signed [47:0] acc_re [SLOTS];
    logic signed [47:0] acc_im [SLOTS];
    logic signed [47:0] sum_re, sum_im, p_re_next, p_im_next;
    logic               clamp_hit;

    assign i3 = stage_instr[3];

    always_comb begin
        case (i3.cmode)
            CMODE_ACB:  begin sum_re = 48'(prod_rr) + 48'(prod_ii); sum_im = 48'(prod_ir) - 48'(prod_ri); end
            CMODE_CAB:  begin sum_re = 48'(prod_rr) + 48'(prod_ii); sum_im = 48'(prod_ri) - 48'(prod_ir); end
            CMODE_CACB: begin sum_re = 48'(prod_rr) - 48'(prod_ii); sum_im = -48'(prod_ri) - 48'(prod_ir); end
            default:    begin sum_re = 48'(prod_rr) - 48'(prod_ii); sum_im = 48'(prod_ri) + 48'(prod_ir); end
        endcase

        clamp_hit = 1'b0;
        case (i3.src)
            SRC_MUL:   begin p_re_next = sum_re;            p_im_next = sum_im; end
            SRC_LDW:   begin p_re_next = w_rdata[47:0];     p_im_next = w_rdata[95:48]; end
            SRC_LDA2,
            SRC_LDAB:  begin p_re_next = direct_re;         p_im_next = direct_im; end
            SRC_LDACC: begin p_re_next = acc_re[ACC_TAP];   p_im_next = acc_im[ACC_TAP]; end
            default:   begin p_re_next = '0;                p_im_next = '0; end
        endcase
        if (i3.clamp && p_re_next <= 48'sd0) begin
            clamp_hit = 1'b1;
            p_re_next = 48'sd1;
            p_im_next = '0;
        end
        if (i3.real_only)
            p_im_next = '0;
    end

    logic signed [47:0] p_re, p_im;

    always_ff @(posedge clk_core) begin
        p_re <= p_re_next;
        p_im <= p_im_next;
    end

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n)
            zero_pivot <= 1'b0;
        else
            zero_pivot <= stage_valid[3] && clamp_hit;
    end

    // ========================================================================
    // Stages 4 and 5, shift
    // ========================================================================

    // A shift s <= 0 is a left shift by -s that saturates to 48 bits. A shift
    // s > 0 rounds, as (P >>> (s - 1) + 1) >>> 1. Left shifts run through the
    // same right shifter on the bit-reversed value.
    // verilator lint_off UNUSEDSIGNAL
    instr_t             i4;
    // verilator lint_on UNUSEDSIGNAL
    logic               shift_left;
    logic [5:0]         amount;
    logic [47:0]        mask;
    logic [47:0]        z_re, z_im, coarse_re_next, coarse_im_next;

    assign i4         = stage_instr[4];
    assign shift_left = shift_spec[4] <= 10'sd0;

    always_comb begin
        if (shift_left)
            amount = (shift_spec[4] < -10'sd32) ? 6'd32 : 6'(-shift_spec[4]);
        else
            amount = (shift_spec[4] > 10'sd49) ? 6'd48 : 6'(shift_spec[4] - 10'sd1);
        for (int b = 0; b < 48; b++)
            mask[b] = amount >= 6'(47 - b);
        z_re = shift_left ? reverse48(p_re) : p_re;
        z_im = shift_left ? reverse48(p_im) : p_im;
        coarse_re_next = shift_right48(z_re, !shift_left && p_re[47], {amount[5:3], 3'd0});
        coarse_im_next = shift_right48(z_im, !shift_left && p_im[47], {amount[5:3], 3'd0});
    end

    logic [47:0]        coarse_re, coarse_im;
    logic               coarse_left;
    logic [2:0]         fine;
    logic               fill_re, fill_im;
    logic               over_re, over_im;
    logic               sign_re, sign_im;

    always_ff @(posedge clk_core) begin
        coarse_re   <= coarse_re_next;
        coarse_im   <= coarse_im_next;
        coarse_left <= shift_left;
        fine        <= amount[2:0];
        fill_re     <= !shift_left && p_re[47];
        fill_im     <= !shift_left && p_im[47];
        over_re     <= shift_left && |((p_re ^ {48{p_re[47]}}) & mask);
        over_im     <= shift_left && |((p_im ^ {48{p_im[47]}}) & mask);
        sign_re     <= p_re[47];
        sign_im     <= p_im[47];
    end

    logic [47:0] fine_re, fine_im;
    logic [47:0] u_re, u_im;
    logic        u_left, u_over_re, u_over_im, u_sign_re, u_sign_im;

    assign fine_re = shift_right48(coarse_re, fill_re, 6'(fine));
    assign fine_im = shift_right48(coarse_im, fill_im, 6'(fine));

    always_ff @(posedge clk_core) begin
        u_re      <= coarse_left ? reverse48(fine_re) : fine_re;
        u_im      <= coarse_left ? reverse48(fine_im) : fine_im;
        u_left    <= coarse_left;
        u_over_re <= over_re;
        u_over_im <= over_im;
        u_sign_re <= sign_re;
        u_sign_im <= sign_im;
    end

    // ========================================================================
    // Stage 6, rounding
    // ========================================================================

    // verilator lint_off UNUSEDSIGNAL
    instr_t             i6;
    // verilator lint_on UNUSEDSIGNAL
    logic signed [48:0] round_add;
    // verilator lint_off UNUSEDSIGNAL
    logic signed [48:0] rounded_re, rounded_im;
    // verilator lint_on UNUSEDSIGNAL
    logic signed [47:0] t_re, t_im;

    assign i6         = stage_instr[6];
    assign round_add  = {48'd0, !i6.trunc};
    assign rounded_re = 49'(signed'(u_re)) + round_add;
    assign rounded_im = 49'(signed'(u_im)) + round_add;

    always_ff @(posedge clk_core) begin
        if (!u_left)
            t_re <= rounded_re[48:1];
        else if (u_over_re)
            t_re <= u_sign_re ? {1'b1, 47'd0} : {1'b0, {47{1'b1}}};
        else
            t_re <= u_re;
        if (!u_left)
            t_im <= rounded_im[48:1];
        else if (u_over_im)
            t_im <= u_sign_im ? {1'b1, 47'd0} : {1'b0, {47{1'b1}}};
        else
            t_im <= u_im;
    end

    // ========================================================================
    // Stage 7, accumulators
    // ========================================================================

    // One accumulator per slot circulates in a ring that turns once per
    // issue round, so the slot at stage 7 always finds its own at the end.
    // verilator lint_off UNUSEDSIGNAL
    instr_t             i7;
    // verilator lint_on UNUSEDSIGNAL
    logic signed [47:0] r_re_next, r_im_next, r_re, r_im;

    assign i7 = stage_instr[7];

    always_comb begin
        case (i7.accop)
            ACC_SUB:    begin r_re_next = sat48(49'(acc_re[SLOTS-1]) - 49'(t_re));
                              r_im_next = sat48(49'(acc_im[SLOTS-1]) - 49'(t_im)); end
            ACC_ADD:    begin r_re_next = sat48(49'(acc_re[SLOTS-1]) + 49'(t_re));
                              r_im_next = sat48(49'(acc_im[SLOTS-1]) + 49'(t_im)); end
            ACC_K17SUB: begin r_re_next = 48'sd131072 - t_re;
                              r_im_next = -t_im; end
            default:    begin r_re_next = t_re;
                              r_im_next = t_im; end
        endcase
    end

    always_ff @(posedge clk_core) begin
        r_re <= r_re_next;
        r_im <= r_im_next;
        for (int s = 1; s < SLOTS; s++) begin
            acc_re[s] <= acc_re[s-1];
            acc_im[s] <= acc_im[s-1];
        end
        if (stage_valid[7] && i7.wacc) begin
            acc_re[0] <= r_re_next;
            acc_im[0] <= r_im_next;
        end else begin
            acc_re[0] <= acc_re[SLOTS-1];
            acc_im[0] <= acc_im[SLOTS-1];
        end
    end

    // ========================================================================
    // Stage 8, write back
    // ========================================================================

    // verilator lint_off UNUSEDSIGNAL
    instr_t      i8;
    // verilator lint_on UNUSEDSIGNAL
    logic [2:0]  slot8;
    logic [5:0]  msb_re, msb_im, msb_both;
    logic        re_positive;
    logic signed [8:0] scale_exp;

    assign i8          = stage_instr[8];
    assign slot8       = stage_slot[8];
    assign msb_re      = msb48(r_re);
    assign msb_im      = msb48(r_im);
    assign msb_both    = (msb_im > msb_re) ? msb_im : msb_re;
    assign re_positive = !r_re[47] && r_re != '0;
    assign scale_exp   = $signed({3'b000, msb_re}) - 9'sd15;

    assign n_write      = stage_valid[8] && i8.wn;
    assign n_write_addr = {slot8, i8.rd};
    // The reciprocal's normalized mantissa m is real, so its table entry T0
    // is stored in the imaginary half, keeping the lookup off the operand path
    assign n_write_data = i8.clamp ? {1'b0, recip_table(r_re[15:8]), sat18(r_re)}
                                   : {sat18(r_im), sat18(r_re)};
    logic [7:0] e_data_next;

    always_comb begin
        case (i8.efn)
            EFN_MSB16:  e_data_next = (msb_both > 6'd16) ? 8'(msb_both - 6'd16) : 8'd0;
            EFN_BITLEN: e_data_next = re_positive ? 8'(msb_re) : 8'd1;
            EFN_SEXP:   e_data_next = re_positive ? 8'(scale_exp >>> 1) : -8'sd8;
            default:    e_data_next = 8'(shift_spec[8]);
        endcase
    end

    // verilator lint_off UNUSEDSIGNAL
    instr_t i9;
    // verilator lint_on UNUSEDSIGNAL

    assign i9           = stage_instr[9];
    assign e_write      = stage_valid[9] && i9.efn != EFN_NONE;
    assign e_write_addr = {stage_slot[9], i9.ed};

    always_ff @(posedge clk_core)
        e_write_data <= e_data_next;

    always_ff @(posedge clk_core) begin
        if (stage_valid[8] && i8.ww)
            w_file[{slot8, i8.wd}] <= {r_im, r_re};
    end

    // Weights leave through a small buffer indexed by start order
    (* ram_style = "distributed" *)
    logic [35:0] wb_file [32];

    always_ff @(posedge clk_core) begin
        if (stage_valid[8] && i8.export_wb)
            wb_file[{stage_tag[8], i8.rd[1:0]}] <= n_write_data;
        wb_data <= wb_file[{wb_tag, wb_index}];
    end

    // The last weight is decoded in stage 7, so the set is a register that
    // the back-mapping can combine with the done flags a cycle early
    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            wb_set  <= '0;
            wb_done <= '0;
        end else begin
            for (int t = 0; t < SLOTS; t++) begin
                wb_set[t] <= stage_valid[7] && i7.export_wb && i7.rd[1:0] == 2'd3 && stage_tag[7] == 3'(t);
                if (wb_release && wb_tag == 3'(t))
                    wb_done[t] <= 1'b0;
                if (wb_set[t])
                    wb_done[t] <= 1'b1;
            end
        end
    end

    // ========================================================================
    // Testbench trace
    // ========================================================================

`ifdef SOLVE_TRACE
    import "DPI-C" function void solve_trace_start(input int engine, input int tag);
    import "DPI-C" function void solve_trace_write(input int engine, input int tag, input int file,
                                                   input int index, input longint re, input longint im);

    always @(posedge clk_core) begin
        if (start && start_ready)
            solve_trace_start(ENGINE, 32'(start_tag));
        if (n_write)
            solve_trace_write(ENGINE, 32'(stage_tag[8]), 0, 32'(i8.rd), 64'(signed'(n_write_data[17:0])),
                              64'(signed'(n_write_data[35:18])));
        if (e_write)
            solve_trace_write(ENGINE, 32'(stage_tag[9]), 1, 32'(i9.ed), 64'(signed'(e_write_data)), 64'd0);
        if (stage_valid[8] && i8.ww)
            solve_trace_write(ENGINE, 32'(stage_tag[8]), 2, 32'(i8.wd), 64'(r_re), 64'(r_im));
        if (stage_valid[3] && clamp_hit)
            solve_trace_write(ENGINE, 32'(stage_tag[3]), 3, 0, 64'd0, 64'd0);
    end
`endif

`ifndef SYNTHESIS
    // The shifter covers left shifts of up to 32, which bounds every
    // exponent combination the program forms
    always @(posedge clk_core) begin
        if (stage_valid[4] && i4.src != SRC_NONE)
            assert (shift_spec[4] >= -10'sd32)
            else $error("solve_engine: left shift %0d out of range", -shift_spec[4]);
    end
`endif

endmodule
