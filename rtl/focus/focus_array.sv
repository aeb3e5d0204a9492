// ============================================================================
// focus_array.sv
// Eight focus and IQ lanes with line control
// ============================================================================

module focus_array (
    input  logic                clk_core,
    input  logic                rst_core_n,

    // Table write port
    input  logic                tbl_we,
    input  logic [15:0]         tbl_addr,
    input  logic [31:0]         tbl_wdata,

    // Line control
    input  logic [9:0]          npix,
    input  logic                line_start,
    input  logic [6:0]          line_index,
    output logic                focus_sram_done,

    // Sample SRAM port B
    output logic [31:0]         sram_b_en,
    output logic [31:0]         sram_b_we,
    output logic [31:0][9:0]    sram_b_addr,
    output logic [31:0][35:0]   sram_b_wdata,
    input  logic [31:0][35:0]   sram_b_rdata,

    // Pixel vector
    output logic                x_valid,
    input  logic                x_ready,
    output logic [31:0][15:0]   x_re,
    output logic [31:0][15:0]   x_im,
    output logic [9:0]          x_pixel,
    output logic                x_last,
    output logic [6:0]          x_line
);

    // ========================================================================
    // Table writes
    // ========================================================================

    // Each pair takes its own copy of a write to its profile blocks or to
    // the coefficients, because the blocks of the four pairs are placed far
    // apart. The copies load on different writes, so synthesis keeps them.
    logic [3:0]       profile_hit;
    logic             coef_hit;
    logic [3:0]       write_profile_q;
    logic             write_coef_q;
    logic [3:0][11:0] write_addr_q;
    logic [3:0][31:0] write_data_q;

    assign coef_hit = tbl_we && tbl_addr[15:7] == 9'h022;

    always_comb begin
        for (int p = 0; p < 4; p++)
            profile_hit[p] = tbl_we && tbl_addr[15:14] == 2'b01 && tbl_addr[13:12] == 2'(3 - p);
    end

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            write_profile_q <= '0;
            write_coef_q    <= 1'b0;
        end else begin
            write_profile_q <= profile_hit;
            write_coef_q    <= coef_hit;
        end
    end

    always_ff @(posedge clk_core) begin
        for (int p = 0; p < 4; p++) begin
            if (profile_hit[p] || coef_hit) begin
                write_addr_q[p] <= tbl_addr[11:0];
                write_data_q[p] <= tbl_wdata;
            end
        end
    end

    // Profile word
    // The delay is stored as first word, slot and phase, so the lanes need
    // no divider. The range check upstream keeps n_int - 3 within 0..3064.
    function automatic logic [9:0] third(input logic [11:0] value);
        logic [24:0] scaled;
        scaled = 25'({value, 11'b0}) + 25'({value, 9'b0}) + 25'({value, 7'b0})
               + 25'({value, 5'b0}) + 25'({value, 3'b0}) + 25'({value, 1'b0})
               + 25'(value);
        return 10'(scaled >> 13);
    endfunction

    function automatic logic [17:0] profile_entry(input logic [15:0] delay);
        logic [11:0] first_sample;
        logic [9:0]  first_word;
        logic [11:0] first_word_times3;
        logic [1:0]  first_slot;
        first_sample      = delay[15:4] - 12'd3;
        first_word        = third(first_sample);
        first_word_times3 = {1'b0, first_word, 1'b0} + {2'b00, first_word};
        first_slot        = 2'(first_sample - first_word_times3);
        return {2'b00, first_slot, first_word, delay[3:0]};
    endfunction

    // Coefficient word, each part sign-extended to 18 bits
    function automatic logic [35:0] coef_entry(input logic [31:0] value);
        return {{2{value[31]}}, value[31:16], {2{value[15]}}, value[15:0]};
    endfunction

    // ========================================================================
    // Step issue
    // ========================================================================

    logic       issuing;
    logic       first_read;
    logic [4:0] step;
    logic [9:0] issue_pixel;
    logic [9:0] final_pixel;
    logic [6:0] line_q;
    logic [1:0] pending;
    logic       transfer;

    logic       accept_line;
    logic       permit;
    logic       s0_valid;
    logic       pixel_end;
    logic       line_end;
    logic       profile_read;
    logic [9:0] read_pixel;

    // A pixel may start when the result buffer will be free before its first
    // channel lands there, eight steps on. That holds with nothing pending,
    // or with one pixel pending and the output register empty.
    assign accept_line  = line_start && !issuing;
    assign permit       = pending == 2'd0 || (pending == 2'd1 && !x_valid);
    assign s0_valid     = issuing && !first_read && (step != 5'd0 || permit);
    assign pixel_end    = s0_valid && step == 5'd31;
    assign line_end     = pixel_end && issue_pixel == final_pixel;

    // Pixel 0 is read one cycle after line_start, so a table write accepted
    // in the cycle before line_start has landed when the line reads it.
    assign profile_read = first_read || (pixel_end && !line_end);
    assign read_pixel   = first_read ? 10'd0 : issue_pixel + 10'd1;

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            issuing     <= 1'b0;
            first_read  <= 1'b0;
            step        <= '0;
            issue_pixel <= '0;
            final_pixel <= '0;
            line_q      <= '0;
            pending     <= '0;
        end else begin
            first_read <= accept_line;
            if (accept_line) begin
                issuing     <= 1'b1;
                step        <= '0;
                issue_pixel <= '0;
                final_pixel <= npix - 10'd1;
                line_q      <= line_index;
            end else if (s0_valid) begin
                step <= step + 5'd1;
                if (line_end)
                    issuing <= 1'b0;
                else if (pixel_end)
                    issue_pixel <= issue_pixel + 10'd1;
            end

            case ({s0_valid && step == 5'd0, transfer})
                2'b10:   pending <= pending + 2'd1;
                2'b01:   pending <= pending - 2'd1;
                default: pending <= pending;
            endcase
        end
    end

    // ========================================================================
    // Pixel tags
    // ========================================================================

    logic [6:1] tag_valid;
    logic [6:1] tag_pixel_end;
    logic [6:1] tag_line_end;
    logic [9:0] tag_pixel [1:6];
    logic [6:0] tag_line  [1:6];

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            tag_valid <= '0;
        end else begin
            tag_valid <= {tag_valid[5:1], s0_valid};
        end
    end

    always_ff @(posedge clk_core) begin
        tag_pixel_end <= {tag_pixel_end[5:1], pixel_end};
        tag_line_end  <= {tag_line_end[5:1], line_end};
        tag_pixel[1]  <= issue_pixel;
        tag_line[1]   <= line_q;
        for (int i = 2; i <= 6; i++) begin
            tag_pixel[i] <= tag_pixel[i-1];
            tag_line[i]  <= tag_line[i-1];
        end
    end

    // The last read of the line returns in stage 2
    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n)
            focus_sram_done <= 1'b0;
        else
            focus_sram_done <= tag_valid[2] && tag_line_end[2];
    end

    // ========================================================================
    // Lane pairs
    // ========================================================================

    logic [3:0][3:0]        pair_lane_en;
    logic [3:0][3:0]        pair_mirror_en;
    logic [3:0][9:0]        pair_addr;
    logic [7:0][3:0][15:0]  lane_re;
    logic [7:0][3:0][15:0]  lane_im;

    for (genvar p = 0; p < 4; p++) begin : g_pair
        focus_pair pair (
            .clk_core      (clk_core),
            .rst_core_n    (rst_core_n),
            .profile_we    (write_profile_q[p]),
            .profile_block (~write_addr_q[p][11:10]),
            .profile_pixel (write_addr_q[p][9:0]),
            .profile_word  (profile_entry(write_data_q[p][15:0])),
            .coef_we       (write_coef_q),
            .coef_index    (write_addr_q[p][6:0]),
            .coef_word     (coef_entry(write_data_q[p])),
            .profile_read  (profile_read),
            .read_pixel    (read_pixel),
            .s0_valid      (s0_valid),
            .s0_step       (step),
            .lane_en       (pair_lane_en[p]),
            .mirror_en     (pair_mirror_en[p]),
            .sample_addr   (pair_addr[p]),
            .lane_rdata    (sram_b_rdata[4*p +: 4]),
            .mirror_rdata  (sram_b_rdata[28-4*p +: 4]),
            .lane_re       (lane_re[p]),
            .lane_im       (lane_im[p]),
            .mirror_re     (lane_re[7-p]),
            .mirror_im     (lane_im[7-p])
        );

        assign sram_b_en[4*p +: 4]    = pair_lane_en[p];
        assign sram_b_en[28-4*p +: 4] = pair_mirror_en[p];
        for (genvar i = 0; i < 4; i++) begin : g_channel
            assign sram_b_addr[4*p + i]    = pair_addr[p];
            assign sram_b_addr[28-4*p + i] = pair_addr[p];
        end
    end

    assign sram_b_we    = '0;
    assign sram_b_wdata = '0;

    // ========================================================================
    // Result and output registers
    // ========================================================================

    logic       result_full;
    logic [9:0] result_pixel;
    logic       result_last;
    logic [6:0] result_line;

    assign transfer = result_full && !x_valid;

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            result_full  <= 1'b0;
            result_pixel <= '0;
            result_last  <= 1'b0;
            result_line  <= '0;
            x_valid      <= 1'b0;
            x_pixel      <= '0;
            x_last       <= 1'b0;
            x_line       <= '0;
        end else begin
            if (tag_valid[6] && tag_pixel_end[6]) begin
                result_full  <= 1'b1;
                result_pixel <= tag_pixel[6];
                result_last  <= tag_line_end[6];
                result_line  <= tag_line[6];
            end else if (transfer) begin
                result_full <= 1'b0;
            end

            if (transfer) begin
                x_valid <= 1'b1;
                x_pixel <= result_pixel;
                x_last  <= result_last;
                x_line  <= result_line;
            end else if (x_ready) begin
                x_valid <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk_core) begin
        if (transfer) begin
            x_re <= lane_re;
            x_im <= lane_im;
        end
    end

    // ========================================================================
    // Simulation checks
    // ========================================================================

`ifndef SYNTHESIS
    /* verilator lint_off SYNCASYNCNET */
    always @(posedge clk_core) begin
        if (rst_core_n) begin
            if (line_start && issuing)
                $error("focus_array: line_start while pixels of line %0d are issuing", line_q);
            if (line_start && (npix == 10'd0 || npix > 10'd1000))
                $error("focus_array: npix %0d out of range", npix);
            if (|write_profile_q && issuing)
                $error("focus_array: profile write while a line reads the profile");
            if (write_coef_q && (issuing || tag_valid[1]))
                $error("focus_array: coefficient write while a line reads coefficients");
            if (tag_valid[6] && tag_pixel_end[6] && result_full)
                $error("focus_array: result buffer overrun");
        end
    end
    /* verilator lint_on SYNCASYNCNET */
`endif

endmodule
