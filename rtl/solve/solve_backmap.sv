// ============================================================================
// solve_backmap.sv
// Back-mapping w = B w_b and weighted sum per pixel
// ============================================================================

module solve_backmap (
    input  logic                     clk_core,
    input  logic                     rst_core_n,

    // Basis copy
    input  logic                     tbl_we,
    input  logic [15:0]              tbl_addr,
    input  logic [31:0]              tbl_wdata,

    // Beamspace weights from the two engines
    input  logic [1:0][7:0]          wb_done,
    input  logic [1:0][7:0]          wb_set,
    input  logic [1:0][35:0]         wb_data,
    output logic [2:0]               wb_tag,
    output logic [1:0]               wb_index,
    output logic [1:0]               wb_release,

    // Subarray sums
    input  logic [5:0]               xsum_count,
    output logic [8:0]               xsum_addr,
    input  logic signed [20:0]       xsum_re,
    input  logic signed [20:0]       xsum_im,

    // Pixels
    output logic                     pixel_valid,
    output logic [31:0]              pixel_data,
    output logic [4:0]               pixel_slot,
    input  logic                     pixel_taken
);

    localparam int OUT_CREDITS = 4;

    // ========================================================================
    // Basis table
    // ========================================================================

    // The SRAM has no reset, so a written flag stands in for the zero basis
    // after reset, as in the projection's own copy
    logic        basis_write;
    logic [5:0]  basis_addr;
    logic [63:0] basis_written;
    logic        basis_valid;
    // verilator lint_off UNUSEDSIGNAL
    logic [35:0] basis_rdata;
    // verilator lint_on UNUSEDSIGNAL

    assign basis_write = tbl_we && tbl_addr[15:6] == 10'h040;

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n)
            basis_written <= '0;
        else if (basis_write)
            basis_written[tbl_addr[5:0]] <= 1'b1;
    end

    always_ff @(posedge clk_core)
        basis_valid <= basis_written[basis_addr];

    sram_2p_512x36 basis (
        .w_clk(clk_core), .w_en(basis_write), .w_addr({3'd0, tbl_addr[5:0]}), .w_data({4'd0, tbl_wdata}),
        .r_clk(clk_core), .r_en(1'b1), .r_addr({3'd0, basis_addr}), .r_data(basis_rdata)
    );

    // ========================================================================
    // Sequencer
    // ========================================================================

    typedef enum logic [1:0] {IDLE, LOAD, RUN} phase_t;

    phase_t      phase;
    logic [5:0]  seq;
    logic [6:0]  count;
    logic [2:0]  credits;
    logic [5:0]  xsum_waiting;
    logic        engine;
    logic        pixel_go;
    logic [3:0]  seq_next;
    logic [7:0]  done_next;
    logic        done_ready;
    logic [35:0] data_sel;

    logic signed [17:0] wb_re [4];
    logic signed [17:0] wb_im [4];

    assign engine       = seq[0];
    assign wb_tag       = seq[3:1];
    assign xsum_waiting = xsum_count - seq;
    assign data_sel     = engine ? wb_data[1] : wb_data[0];
    assign pixel_go     = phase == IDLE && done_ready && xsum_waiting != 6'd0 && credits != 3'd0;

    // Done flag of the pixel in turn, formed a cycle early from the
    // engines' next flag state, so the start decode does not reach across
    // to the engines
    assign seq_next  = (phase == RUN && count == 7'd63) ? seq[3:0] + 4'd1 : seq[3:0];
    assign done_next = seq_next[0] ? (wb_done[1] & ~({7'd0, wb_release[1]} << wb_tag)) | wb_set[1]
                                   : (wb_done[0] & ~({7'd0, wb_release[0]} << wb_tag)) | wb_set[0];

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n)
            done_ready <= 1'b0;
        else
            done_ready <= done_next[seq_next[3:1]];
    end

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            phase      <= IDLE;
            seq        <= '0;
            count      <= '0;
            wb_index   <= '0;
            wb_release <= '0;
        end else begin
            wb_release <= '0;
            case (phase)
                IDLE: if (pixel_go) begin
                    phase    <= LOAD;
                    count    <= '0;
                    wb_index <= '0;
                end
                LOAD: begin
                    count    <= count + 7'd1;
                    wb_index <= wb_index + 2'd1;
                    if (count == 7'd4) begin
                        phase              <= RUN;
                        count              <= '0;
                        wb_release[engine] <= 1'b1;
                    end
                end
                RUN: begin
                    count <= count + 7'd1;
                    if (count == 7'd63) begin
                        phase <= IDLE;
                        seq   <= seq + 6'd1;
                    end
                end
                default: phase <= IDLE;
            endcase
        end
    end

    // Weight data follows its index by one cycle
    always_ff @(posedge clk_core) begin
        if (phase == LOAD && count != 7'd0) begin
            wb_re[count[1:0] - 2'd1] <= data_sel[17:0];
            wb_im[count[1:0] - 2'd1] <= data_sel[35:18];
        end
    end

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n)
            credits <= 3'(OUT_CREDITS);
        else
            credits <= credits - 3'(pixel_go) + 3'(pixel_taken);
    end

    // ========================================================================
    // Back-mapping, one complex product per cycle
    // ========================================================================

    logic       run;
    logic [3:0] k;
    logic [1:0] p;

    assign run        = phase == RUN;
    assign k          = count[5:2];
    assign p          = count[1:0];
    assign basis_addr = {k, p};
    assign xsum_addr  = {seq[4:0], k};

    // Flags of the element issued in cycle c are at index n in cycle c + n
    logic [5:1]  valid_pipe;
    logic [4:1]  group_start;
    logic [5:1]  group_end;
    logic [5:1]  first_pipe;
    logic [5:1]  last_pipe;
    logic [4:0]  slot_pipe [1:5];
    logic [1:0]  p1;

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n)
            valid_pipe <= '0;
        else
            valid_pipe <= {valid_pipe[4:1], run};
    end

    always_ff @(posedge clk_core) begin
        group_start  <= {group_start[3:1], p == 2'd0};
        group_end    <= {group_end[4:1], p == 2'd3};
        first_pipe   <= {first_pipe[4:1], k == 4'd0};
        last_pipe    <= {last_pipe[4:1], k == 4'd15};
        slot_pipe[1] <= seq[4:0];
        for (int n = 2; n <= 5; n++)
            slot_pipe[n] <= slot_pipe[n-1];
        p1 <= p;
    end

    logic signed [17:0] b_re, b_im, w_re, w_im;
    logic signed [35:0] prod_rr, prod_ii, prod_ri, prod_ir;
    logic signed [36:0] sum_re, sum_im;
    logic signed [38:0] acc_re, acc_im;

    always_ff @(posedge clk_core) begin
        b_re <= basis_valid ? 18'(signed'(basis_rdata[15:0])) : 18'sd0;
        b_im <= basis_valid ? 18'(signed'(basis_rdata[31:16])) : 18'sd0;
        w_re <= wb_re[p1];
        w_im <= wb_im[p1];

        prod_rr <= b_re * w_re;
        prod_ii <= b_im * w_im;
        prod_ri <= b_re * w_im;
        prod_ir <= b_im * w_re;

        sum_re <= 37'(prod_rr) - 37'(prod_ii);
        sum_im <= 37'(prod_ri) + 37'(prod_ir);

        if (group_start[4]) begin
            acc_re <= 39'(sum_re);
            acc_im <= 39'(sum_im);
        end else begin
            acc_re <= acc_re + 39'(sum_re);
            acc_im <= acc_im + 39'(sum_im);
        end
    end

    // ========================================================================
    // Weight and its subarray sum
    // ========================================================================

    function automatic logic signed [17:0] round_weight(input logic signed [38:0] v);
        logic signed [39:0] r;
        r = (40'(v) + 40'sd8192) >>> 14;
        if (r > 40'sd131071)
            return 18'sd131071;
        if (r < -40'sd131072)
            return -18'sd131072;
        return r[17:0];
    endfunction

    logic signed [20:0] x_re [2:5];
    logic signed [20:0] x_im [2:5];

    always_ff @(posedge clk_core) begin
        x_re[2] <= xsum_re;
        x_im[2] <= xsum_im;
        for (int n = 3; n <= 5; n++) begin
            x_re[n] <= x_re[n-1];
            x_im[n] <= x_im[n-1];
        end
    end

    logic               weight_valid;
    logic               weight_first;
    logic               weight_last;
    logic [4:0]         weight_slot;
    logic signed [17:0] weight_re, weight_im;
    logic signed [20:0] weight_x_re, weight_x_im;
    logic               weight_take;

    assign weight_take = valid_pipe[5] && group_end[5];

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n)
            weight_valid <= 1'b0;
        else
            weight_valid <= weight_take;
    end

    always_ff @(posedge clk_core) begin
        if (weight_take) begin
            weight_re    <= round_weight(acc_re);
            weight_im    <= round_weight(acc_im);
            weight_first <= first_pipe[5];
            weight_last  <= last_pipe[5];
            weight_slot  <= slot_pipe[5];
            weight_x_re  <= x_re[5];
            weight_x_im  <= x_im[5];
        end
    end

    // ========================================================================
    // Weighted sum, one real product per cycle
    // ========================================================================

    // x_sum = 8 xh + xl keeps the multiplier operand at 18 bits, and the
    // 3-bit xl product is formed in fabric.
    logic [1:0] j_count;
    logic       j_active;
    logic [1:0] j;
    logic       j_on;

    assign j    = weight_valid ? 2'd0 : j_count;
    assign j_on = weight_valid || j_active;

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            j_count  <= '0;
            j_active <= 1'b0;
        end else if (j_on) begin
            j_count  <= j + 2'd1;
            j_active <= j != 2'd3;
        end
    end

    logic signed [17:0] sel_x, sel_w;
    logic [2:0]         sel_l;
    logic signed [20:0] x_sel;

    always_comb begin
        case (j)
            2'd0:    begin x_sel = weight_x_re; sel_w = weight_re; end
            2'd1:    begin x_sel = weight_x_im; sel_w = weight_im; end
            2'd2:    begin x_sel = weight_x_im; sel_w = weight_re; end
            default: begin x_sel = weight_x_re; sel_w = weight_im; end
        endcase
        sel_x = 18'(x_sel >>> 3);
        sel_l = x_sel[2:0];
    end

    logic               m_valid, m_imag, m_negate, m_first, m_last;
    logic [4:0]         m_slot;
    logic signed [17:0] m_x, m_w;
    logic [2:0]         m_l;
    logic               q_valid, q_imag, q_negate, q_first, q_last;
    logic [4:0]         q_slot;
    logic signed [35:0] q_prod;
    logic signed [20:0] q_low;

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            m_valid <= 1'b0;
            q_valid <= 1'b0;
        end else begin
            m_valid <= j_on;
            q_valid <= m_valid;
        end
    end

    always_ff @(posedge clk_core) begin
        m_x      <= sel_x;
        m_w      <= sel_w;
        m_l      <= sel_l;
        m_imag   <= j[1];
        m_negate <= j == 2'd3;
        m_first  <= weight_first && j == 2'd0;
        m_last   <= weight_last && j == 2'd3;
        m_slot   <= weight_slot;

        q_prod   <= m_x * m_w;
        q_low    <= (m_l[0] ? 21'(m_w) : 21'sd0) + (m_l[1] ? 21'(m_w) <<< 1 : 21'sd0)
                    + (m_l[2] ? 21'(m_w) <<< 2 : 21'sd0);
        q_imag   <= m_imag;
        q_negate <= m_negate;
        q_first  <= m_first;
        q_last   <= m_last;
        q_slot   <= m_slot;
    end

    logic signed [47:0] term, z_re, z_im;
    logic               z_done;
    logic [4:0]         z_slot;

    assign term = (48'(q_prod) <<< 3) + 48'(q_low);

    always_ff @(posedge clk_core) begin
        if (q_valid) begin
            if (q_first) begin
                z_re <= term;
                z_im <= '0;
            end else if (!q_imag) begin
                z_re <= z_re + term;
            end else if (q_negate) begin
                z_im <= z_im - term;
            end else begin
                z_im <= z_im + term;
            end
        end
        z_slot <= q_slot;
    end

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n)
            z_done <= 1'b0;
        else
            z_done <= q_valid && q_last;
    end

    // ========================================================================
    // Pixel
    // ========================================================================

    function automatic logic [15:0] round_pixel(input logic signed [47:0] v);
        logic signed [28:0] r;
        r = 29'((49'(v) + 49'sd524288) >>> 20);
        if (r > 29'sd32767)
            return 16'h7FFF;
        if (r < -29'sd32768)
            return 16'h8000;
        return r[15:0];
    endfunction

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n)
            pixel_valid <= 1'b0;
        else
            pixel_valid <= z_done;
    end

    always_ff @(posedge clk_core) begin
        pixel_data <= {round_pixel(z_im), round_pixel(z_re)};
        pixel_slot <= z_slot;
    end

endmodule
