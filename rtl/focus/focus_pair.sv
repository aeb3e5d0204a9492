// ============================================================================
// focus_pair.sv
// Mirrored lane pair with profile and coefficient blocks
// ============================================================================

module focus_pair (
    input  logic                clk_core,
    /* verilator lint_off SYNCASYNCNET */
    input  logic                rst_core_n,
    /* verilator lint_on SYNCASYNCNET */

    // Table writes
    input  logic                profile_we,
    input  logic [1:0]          profile_block,
    input  logic [9:0]          profile_pixel,
    input  logic [17:0]         profile_word,
    input  logic                coef_we,
    input  logic [6:0]          coef_index,
    input  logic [35:0]         coef_word,

    // Profile read for the next pixel
    input  logic                profile_read,
    input  logic [9:0]          read_pixel,

    // Step issue
    input  logic                s0_valid,
    input  logic [4:0]          s0_step,

    // Sample SRAM port B
    output logic [3:0]          lane_en,
    output logic [3:0]          mirror_en,
    output logic [9:0]          sample_addr,
    input  logic [3:0][35:0]    lane_rdata,
    input  logic [3:0][35:0]    mirror_rdata,

    // Results
    output logic [3:0][15:0]    lane_re,
    output logic [3:0][15:0]    lane_im,
    output logic [3:0][15:0]    mirror_re,
    output logic [3:0][15:0]    mirror_im
);

    // ------------------------------------------------------------------------
    // Profile blocks
    // ------------------------------------------------------------------------

    // Block b holds the profile index served on step channel b. Port A reads
    // for both lanes, since mirrored channels share their delay, and port B
    // takes table writes. A write and a read of one address in the same cycle
    // are undefined, so tables are never written while a line runs.
    logic [17:0] delay_word [0:3];

    for (genvar b = 0; b < 4; b++) begin : g_profile
        logic [17:0] unused_rdata;

        sram_dp_1024x18 profile (
            .a_clk   (clk_core),
            .a_en    (profile_read),
            .a_we    (1'b0),
            .a_addr  (read_pixel),
            .a_wdata (18'd0),
            .a_rdata (delay_word[b]),

            .b_clk   (clk_core),
            .b_en    (profile_we && profile_block == 2'(b)),
            .b_we    (1'b1),
            .b_addr  (profile_pixel),
            .b_wdata (profile_word),
            .b_rdata (unused_rdata)
        );
    end

    // ------------------------------------------------------------------------
    // Tap address
    // ------------------------------------------------------------------------

    logic [1:0] s0_channel;
    logic [2:0] s0_tap;
    logic [15:0] s0_delay;
    logic [3:0] s0_offset;
    logic [1:0] s0_word;
    logic [1:0] s0_slot;
    logic       s0_read;

    assign s0_channel = s0_step[4:3];
    assign s0_tap     = s0_step[2:0];
    assign s0_delay   = 16'(delay_word[s0_channel]);
    assign s0_offset  = 4'(s0_delay[15:14]) + 4'(s0_tap);

    always_comb begin
        if (s0_offset >= 4'd9)
            s0_word = 2'd3;
        else if (s0_offset >= 4'd6)
            s0_word = 2'd2;
        else if (s0_offset >= 4'd3)
            s0_word = 2'd1;
        else
            s0_word = 2'd0;
    end

    assign s0_slot = 2'(s0_offset - {s0_word, 1'b0} - 4'(s0_word));
    assign s0_read = s0_tap == 3'd0 || s0_slot == 2'd0;

    // ------------------------------------------------------------------------
    // Stage 1: SRAM requests
    // ------------------------------------------------------------------------

    logic       s1_valid;
    logic [1:0] s1_channel;
    logic [1:0] s1_slot;
    logic       s1_read;
    logic       s1_first;
    logic       s1_last;
    logic [6:0] s1_coef_index;

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            s1_valid    <= 1'b0;
            lane_en     <= '0;
            mirror_en   <= '0;
            sample_addr <= '0;
        end else begin
            s1_valid <= s0_valid;
            for (int i = 0; i < 4; i++) begin
                lane_en[i]   <= s0_valid && s0_read && s0_channel == 2'(i);
                mirror_en[i] <= s0_valid && s0_read && s0_channel == 2'(3 - i);
            end
            if (s0_valid && s0_read)
                sample_addr <= s0_delay[13:4] + 10'(s0_word);
        end
    end

    always_ff @(posedge clk_core) begin
        s1_channel    <= s0_channel;
        s1_slot       <= s0_slot;
        s1_read       <= s0_read;
        s1_first      <= s0_tap == 3'd0;
        s1_last       <= s0_tap == 3'd7;
        s1_coef_index <= {s0_delay[3:0], s0_tap};
    end

    // ------------------------------------------------------------------------
    // Coefficient block
    // ------------------------------------------------------------------------

    // Bits 17:16 and 35:34 repeat the sign of each part and are not read
    /* verilator lint_off UNUSEDSIGNAL */
    logic [35:0] coef_rdata;
    /* verilator lint_on UNUSEDSIGNAL */

    sram_2p_512x36 coefficients (
        .w_clk  (clk_core),
        .w_en   (coef_we),
        .w_addr ({2'b00, coef_index}),
        .w_data (coef_word),

        .r_clk  (clk_core),
        .r_en   (s1_valid),
        .r_addr ({2'b00, s1_coef_index}),
        .r_data (coef_rdata)
    );

    // ------------------------------------------------------------------------
    // Stages 2 to 6: control delay line
    // ------------------------------------------------------------------------

    logic       s2_valid, s3_valid, s4_valid, s5_valid, s6_valid;
    logic [1:0] s2_channel, s3_channel, s4_channel, s5_channel, s6_channel;
    logic       s2_first, s3_first, s4_first, s5_first;
    logic       s2_last, s3_last, s4_last, s5_last, s6_last;
    logic [1:0] s2_slot, s3_slot;
    logic       s2_read;
    logic [15:0] s3_coef_re;
    logic [15:0] s3_coef_im;

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            s2_valid <= 1'b0;
            s3_valid <= 1'b0;
            s4_valid <= 1'b0;
            s5_valid <= 1'b0;
            s6_valid <= 1'b0;
        end else begin
            s2_valid <= s1_valid;
            s3_valid <= s2_valid;
            s4_valid <= s3_valid;
            s5_valid <= s4_valid;
            s6_valid <= s5_valid;
        end
    end

    always_ff @(posedge clk_core) begin
        s2_channel <= s1_channel;
        s2_slot    <= s1_slot;
        s2_read    <= s1_read;
        s2_first   <= s1_first;
        s2_last    <= s1_last;

        s3_channel <= s2_channel;
        s3_slot    <= s2_slot;
        s3_first   <= s2_first;
        s3_last    <= s2_last;
        if (s2_valid) begin
            s3_coef_re <= coef_rdata[15:0];
            s3_coef_im <= coef_rdata[33:18];
        end

        s4_channel <= s3_channel;
        s4_first   <= s3_first;
        s4_last    <= s3_last;

        s5_channel <= s4_channel;
        s5_first   <= s4_first;
        s5_last    <= s4_last;

        s6_channel <= s5_channel;
        s6_last    <= s5_last;
    end

    // ------------------------------------------------------------------------
    // Lanes
    // ------------------------------------------------------------------------

    focus_lane #(.MIRROR(1'b0)) lane (
        .clk_core        (clk_core),
        .s2_read         (s2_valid && s2_read),
        .s2_step_channel (s2_channel),
        .sram_rdata      (lane_rdata),
        .s3_slot         (s3_slot),
        .s3_coef_re      (s3_coef_re),
        .s3_coef_im      (s3_coef_im),
        .s5_valid        (s5_valid),
        .s5_first        (s5_first),
        .s6_store        (s6_valid && s6_last),
        .s6_step_channel (s6_channel),
        .result_re       (lane_re),
        .result_im       (lane_im)
    );

    focus_lane #(.MIRROR(1'b1)) mirror (
        .clk_core        (clk_core),
        .s2_read         (s2_valid && s2_read),
        .s2_step_channel (s2_channel),
        .sram_rdata      (mirror_rdata),
        .s3_slot         (s3_slot),
        .s3_coef_re      (s3_coef_re),
        .s3_coef_im      (s3_coef_im),
        .s5_valid        (s5_valid),
        .s5_first        (s5_first),
        .s6_store        (s6_valid && s6_last),
        .s6_step_channel (s6_channel),
        .result_re       (mirror_re),
        .result_im       (mirror_im)
    );

endmodule
