// ============================================================================
// fe_side.sv
// Front-end side: aligner, tags, arrival and capture
// ============================================================================

module fe_side #(
    // Count change at the capture flops to the SCLK_RET edge in the
    // deserialized stream, in bit periods, from the interface timing budget
    parameter int CLOCK_RETURN_BITS = 3,
    // Lane clocks of clock presence before a realignment, 100 us
    parameter int PRESENT_CYCLES    = 12000,
    // Lane clocks of clock presence before the I/O clocks restart
    parameter int RESTART_CYCLES    = 64,
    parameter int ALIGN_WORDS       = 8,
    parameter int EDGE_WORDS        = 8,
    parameter int ACK_DELAY         = 4,
    // Register stages of the port A path in sample_sram
    parameter int WRITE_STAGES      = 3
) (
    input  logic              clk_lane,
    input  logic              rst_lane_n,

    // Deserialized lanes, q[0] earliest
    input  logic [15:0][3:0]  lane_q,
    input  logic [3:0]        fco_q,
    input  logic [3:0]        sclk_ret_q,

    // From the clk_sample domain
    input  logic [15:0]       sample_count_gray,
    input  logic [15:0]       start_tag,
    input  logic              start_toggle,

    // From the clk_core domain
    input  logic              side_hold,
    input  logic              capture_req,
    input  logic              window_busy,
    input  logic [7:0]        window_start,
    input  logic [7:0]        window_width,
    input  logic [7:0]        window_guard,

    // To the reset block, restarts the edge clock and divider
    output logic              clock_restart,

    // To the clk_core domain
    output logic              alive_toggle,
    output logic              side_aligned,
    output logic              side_failed,
    output logic              capture_ack,
    output logic [10:0]       fill_gray,
    output logic              measure_toggle,
    output logic [7:0]        arrival_bits,
    output logic [15:0]       sample_offset,

    // Sample SRAM port A
    output logic              sram_a_en,
    output logic [9:0]        sram_a_addr,
    output logic [15:0][35:0] sram_a_wdata
);

    localparam logic [11:0] FCO_SERIAL     = 12'b000000111111;
    localparam int          PRESENT_WIDTH  = $clog2(PRESENT_CYCLES + 1);
    localparam logic [3:0]  RETURN_MOD     = 4'(CLOCK_RETURN_BITS % 12);
    localparam logic [10:0] CAPTURE_WORDS  = 11'd1024;

    // ========================================================================
    // Recovery and status, outside the side reset
    // ========================================================================
    logic                     hold_sync;
    logic                     hold_rst_n;
    logic [PRESENT_WIDTH-1:0] present_count;
    logic                     side_rst_n;
    logic                     status_rst_n;
    logic                     fault;
    logic [2:0]               alive_count;

    fe_sync #(.RESET_VALUE(1'b1)) hold_synchronizer (
        .clk(clk_lane), .rst_n(rst_lane_n), .d(side_hold), .q(hold_sync)
    );

    // Alive toggle, one level every 8 lane clocks
    always_ff @(posedge clk_lane or negedge rst_lane_n) begin
        if (!rst_lane_n) begin
            alive_count  <= '0;
            alive_toggle <= 1'b0;
        end else begin
            alive_count <= alive_count + 1'b1;
            if (alive_count == 3'd7)
                alive_toggle <= ~alive_toggle;
        end
    end

    // Clock-present counter
    always_ff @(posedge clk_lane or negedge rst_lane_n) begin
        if (!rst_lane_n)
            present_count <= '0;
        else if (hold_sync || fault)
            present_count <= '0;
        else if (present_count != PRESENT_WIDTH'(PRESENT_CYCLES))
            present_count <= present_count + 1'b1;
    end

    // Every side reset restarts the I/O clock structure once the clock has
    // been back for RESTART_CYCLES. The request is held for 16 lane clocks
    // so that the core sees it, and the count stops while the clock does.
    always_ff @(posedge clk_lane or negedge rst_lane_n) begin
        if (!rst_lane_n)
            clock_restart <= 1'b0;
        else
            clock_restart <= (present_count >= PRESENT_WIDTH'(RESTART_CYCLES)) &&
                             (present_count <  PRESENT_WIDTH'(RESTART_CYCLES + 16));
    end

    // Side reset, asserted on the lane edge that sees the hold or a fault,
    // so the flops outside it never load from aligner or capture flops that
    // are being reset between edges.
    always_ff @(posedge clk_lane or negedge rst_lane_n) begin
        if (!rst_lane_n)
            side_rst_n <= 1'b0;
        else
            side_rst_n <= !hold_sync && !fault &&
                          (present_count == PRESENT_WIDTH'(PRESENT_CYCLES));
    end

    // Status reset of the flops that the core reads. The hold clears them at
    // once, even with no lane clock, and they feed no lane flop.
    reset_synchronizer hold_reset (
        .clk(clk_lane), .arst_n(rst_lane_n & ~side_hold), .rst_n(hold_rst_n)
    );

    assign status_rst_n = side_rst_n & hold_rst_n;

    // Window fields, taken only while the core is not changing them
    logic       window_busy_sync;
    logic       window_busy_last;
    logic [7:0] start_bits, width_bits, guard_bits;

    fe_sync #(.RESET_VALUE(1'b1)) window_synchronizer (
        .clk(clk_lane), .rst_n(rst_lane_n), .d(window_busy), .q(window_busy_sync)
    );

    always_ff @(posedge clk_lane or negedge rst_lane_n) begin
        if (!rst_lane_n) begin
            window_busy_last <= 1'b1;
            start_bits       <= '0;
            width_bits       <= '0;
            guard_bits       <= '0;
        end else begin
            window_busy_last <= window_busy_sync;
            if (!window_busy_sync && !window_busy_last) begin
                start_bits <= window_start;
                width_bits <= window_width;
                guard_bits <= window_guard;
            end
        end
    end

    // Measurement results and failure flag
    logic        measure_done;
    logic        measure_ok;
    logic [9:0]  candidate;
    logic [15:0] offset_value;
    logic [5:0]  quotient;

    always_ff @(posedge clk_lane or negedge rst_lane_n) begin
        if (!rst_lane_n) begin
            side_failed    <= 1'b0;
            measure_toggle <= 1'b0;
            arrival_bits   <= '0;
            sample_offset  <= '0;
        end else if (measure_done) begin
            side_failed    <= !measure_ok;
            measure_toggle <= ~measure_toggle;
            arrival_bits   <= candidate[7:0];
            sample_offset  <= measure_ok ? 16'(quotient) : 16'd0;
        end
    end

    // ========================================================================
    // Lane input and history
    // ========================================================================
    logic [17:0][3:0] chunk;
    logic [17:0][3:0] history1, history2;
    logic [15:0][3:0] history3;
    logic [15:0][15:0] window;

    always_ff @(posedge clk_lane) begin
        chunk    <= {sclk_ret_q, fco_q, lane_q};
        history1 <= chunk;
        history2 <= history1;
        history3 <= history2[15:0];
    end

    // Serial window per data lane, bit 0 oldest
    for (genvar lane = 0; lane < 16; lane++) begin : g_window
        assign window[lane] = {chunk[lane], history1[lane], history2[lane], history3[lane]};
    end

    localparam int FCO  = 16;
    localparam int SCLK = 17;

    // FCO frame match at each bit offset. The compare is split at the chunk
    // boundary and both parts are registered from the stage before, so the
    // match is the same as on the window itself but leaves a flop. It feeds
    // the alignment state machine, which limited the lane clock in the full
    // design.
    logic [11:0] fco_next_low;
    logic [3:0]  fco_low_match;
    logic [3:0]  fco_high_match;
    logic [3:0]  fco_match;

    assign fco_next_low = {chunk[FCO], history1[FCO], history2[FCO]};

    always_ff @(posedge clk_lane) begin
        for (int offset = 0; offset < 4; offset++) begin
            fco_low_match[offset]  <= 1'b1;
            fco_high_match[offset] <= 1'b1;
            for (int bit_index = offset; bit_index < 12; bit_index++)
                if (fco_next_low[bit_index] != FCO_SERIAL[bit_index - offset])
                    fco_low_match[offset] <= 1'b0;
            for (int bit_index = 12; bit_index < offset + 12; bit_index++)
                if (fco_q[bit_index - 12] != FCO_SERIAL[bit_index - offset])
                    fco_high_match[offset] <= 1'b0;
        end
    end

    assign fco_match = fco_low_match & fco_high_match;

    // SCLK_RET rising edge in the newest chunk
    logic [4:0] sclk_serial;
    logic [3:0] sclk_rise;

    assign sclk_serial = {chunk[SCLK], history1[SCLK][3]};
    assign sclk_rise   = sclk_serial[4:1] & ~sclk_serial[3:0];

    // ========================================================================
    // Sample count observation
    // ========================================================================
    // A read near a count change may go metastable, so the change is located
    // from the second stage. The tag takes the first stage only on the edge
    // farthest from the change.
    logic [15:0] count_sample;
    logic [15:0] count_settled;
    logic [15:0] count_previous;
    logic        count_step;

    always_ff @(posedge clk_lane) begin
        count_sample   <= sample_count_gray;
        count_settled  <= count_sample;
        count_previous <= count_settled;
    end

    assign count_step = (count_settled != count_previous);

    // ========================================================================
    // Alignment and measurement
    // ========================================================================
    typedef enum logic [3:0] {
        SEARCH,
        CONFIRM,
        EDGE,
        UNWRAP,
        CHECK,
        OFFSET,
        DIVIDE,
        RUN
    } align_state_t;

    align_state_t align_state;
    logic [1:0]   phase;
    logic [1:0]   word_offset;
    logic [3:0]   confirm_count;
    logic [3:0]   edge_count;
    logic [2:0]   edge_silence;
    logic [3:0]   edge_position;
    logic [1:0]   change_phase;
    logic         change_found;
    logic [1:0]   hold_phase;
    logic [9:0]   numerator;
    logic [1:0]   settle;
    logic         fco_fault;
    logic         edge_fault;

    logic       edge_seen;
    logic       edge_double;
    logic [1:0] edge_bit;
    logic [3:0] edge_now;
    logic [3:0] edge_after;
    logic [3:0] edge_before;
    logic       edge_near;

    always_comb begin
        edge_bit = 2'd0;
        for (int bit_index = 3; bit_index >= 0; bit_index--)
            if (sclk_rise[bit_index]) edge_bit = 2'(bit_index);
    end

    // Edge position one stage after the chunk, checked against its
    // neighbours within one bit
    always_ff @(posedge clk_lane) begin
        edge_seen   <= |sclk_rise;
        edge_double <= ($countones(sclk_rise) > 1);
        edge_now    <= {phase, 2'b00} + {2'b00, edge_bit};
        edge_after  <= (edge_position == 4'd11) ? 4'd0  : edge_position + 1'b1;
        edge_before <= (edge_position == 4'd0)  ? 4'd11 : edge_position - 1'b1;
    end

    assign edge_near = (edge_now == edge_position) || (edge_now == edge_after) ||
                       (edge_now == edge_before);

    // Window arithmetic
    logic [9:0] window_low;
    logic [9:0] window_high;
    logic [9:0] guard_high;
    logic [4:0] arrival_phase;
    logic [3:0] change_position;
    logic [3:0] cell_base;
    logic [3:0] cell_spread;
    logic [9:0] cell_copy;
    logic       cell_valid;
    logic [9:0] second_limit;

    // Window limits are registered, the fields being static for microseconds
    // before any measurement uses them.
    always_ff @(posedge clk_lane) begin
        window_low   <= (start_bits > guard_bits) ? 10'(start_bits - guard_bits) : 10'd0;
        window_high  <= 10'(start_bits) + 10'(width_bits);
        guard_high   <= 10'(start_bits) + 10'(width_bits) + 10'(guard_bits);
        second_limit <= (guard_high > 10'd12) ? guard_high - 10'd12 : 10'd0;
    end

    // Registered, because the edge position is fixed for several sample
    // periods before the arrival is taken
    always_ff @(posedge clk_lane) begin
        change_position <= (edge_position >= RETURN_MOD) ? edge_position - RETURN_MOD
                                                         : edge_position + 4'd12 - RETURN_MOD;
        arrival_phase   <= ({3'b000, word_offset} >= {1'b0, change_position})
                         ? {3'b000, word_offset} - {1'b0, change_position}
                         : {3'b000, word_offset} + 5'd12 - {1'b0, change_position};
    end

    function automatic logic [3:0] modulo_twelve(input logic [4:0] value);
        return (value >= 5'd12) ? 4'(value - 5'd12) : 4'(value);
    endfunction

    // Round trip cell of the located count change. A board inside the loop
    // budget reads DELAY from one below cell_base to seven above it, so that
    // copy of the cell is taken and any other spread fails the side.
    always_ff @(posedge clk_lane) begin
        cell_base   <= modulo_twelve({3'b000, word_offset} + 5'd12 - {1'b0, change_phase, 2'b00});
        cell_spread <= modulo_twelve(arrival_phase + 5'd12 - {1'b0, cell_base});
    end

    assign cell_valid = (cell_spread <= 4'd7) || (cell_spread == 4'd11);
    assign cell_copy  = (cell_spread == 4'd11) ? candidate + 10'd1 : candidate - 10'(cell_spread);

    always_ff @(posedge clk_lane or negedge side_rst_n) begin
        if (!side_rst_n) begin
            align_state   <= SEARCH;
            phase         <= '0;
            word_offset   <= '0;
            confirm_count <= '0;
            edge_count    <= '0;
            edge_silence  <= '0;
            edge_position <= '0;
            change_phase  <= '0;
            change_found  <= 1'b0;
            hold_phase    <= '0;
            candidate     <= '0;
            numerator     <= '0;
            quotient      <= '0;
            offset_value  <= '0;
            settle        <= '0;
            fco_fault     <= 1'b0;
            edge_fault    <= 1'b0;
            measure_done  <= 1'b0;
            measure_ok    <= 1'b0;
        end else begin
            measure_done <= 1'b0;
            phase        <= (phase == 2'd2) ? 2'd0 : phase + 1'b1;

            // FCO check on every word once the frame is found
            if (align_state > CONFIRM && phase == 2'd0 && !fco_match[word_offset])
                fco_fault <= 1'b1;

            // SCLK_RET edge must stay within one bit of its measured place
            if (align_state > EDGE) begin
                if (edge_seen) begin
                    edge_silence <= '0;
                    if (!edge_near || edge_double)
                        edge_fault <= 1'b1;
                end else begin
                    edge_silence <= edge_silence + 1'b1;
                    if (edge_silence == 3'd4)
                        edge_fault <= 1'b1;
                end
            end

            case (align_state)
                SEARCH: begin
                    if (|fco_match) begin
                        word_offset   <= fco_match[0] ? 2'd0 : fco_match[1] ? 2'd1 :
                                         fco_match[2] ? 2'd2 : 2'd3;
                        phase         <= 2'd1;
                        confirm_count <= '0;
                        align_state   <= CONFIRM;
                    end
                end

                CONFIRM: begin
                    if (phase == 2'd0) begin
                        if (!fco_match[word_offset])
                            align_state <= SEARCH;
                        else if (confirm_count == 4'(ALIGN_WORDS - 1)) begin
                            edge_count   <= '0;
                            edge_silence <= '0;
                            align_state  <= EDGE;
                        end else
                            confirm_count <= confirm_count + 1'b1;
                    end
                end

                // Locate the sample clock edge over several periods
                EDGE: begin
                    if (edge_seen) begin
                        edge_silence <= '0;
                        if (edge_count == 4'd0)
                            edge_position <= edge_now;
                        else if (!edge_near || edge_double)
                            edge_fault <= 1'b1;
                        if (edge_count == 4'(EDGE_WORDS)) begin
                            candidate   <= {5'b00000, arrival_phase};
                            align_state <= UNWRAP;
                        end
                        edge_count <= edge_count + 1'b1;
                    end else begin
                        edge_silence <= edge_silence + 1'b1;
                        if (edge_silence == 3'd4)
                            edge_fault <= 1'b1;
                    end

                    // A step seen now was first read two edges ago. The last
                    // period is left out so that the cell settles before CHECK.
                    if (count_step && edge_count != 4'(EDGE_WORDS)) begin
                        change_phase <= (phase == 2'd2) ? 2'd0 : phase + 1'b1;
                        change_found <= 1'b1;
                    end
                end

                // Smallest delay at or above the lower guard with this phase
                UNWRAP: begin
                    if (candidate < window_low)
                        candidate <= candidate + 10'd12;
                    else
                        align_state <= CHECK;
                end

                // A second candidate, an arrival outside the window or a
                // count change that no board inside the loop budget gives
                // with this arrival fails the side rather than guessing. An
                // arrival under one sample would underflow the offset.
                CHECK: begin
                    if (candidate >= guard_high || candidate < second_limit ||
                        candidate < 10'(start_bits) || candidate >= window_high ||
                        candidate < 10'd12 || !change_found || !cell_valid) begin
                        measure_done <= 1'b1;
                        measure_ok   <= 1'b0;
                    end else begin
                        quotient    <= '0;
                        numerator   <= cell_copy;
                        hold_phase  <= (change_phase == 2'd0) ? 2'd2 : change_phase - 1'b1;
                        align_state <= OFFSET;
                    end
                end

                // The count is read one edge after change_phase, four to
                // eight bits after the change, and held on the next edge.
                OFFSET: begin
                    numerator   <= numerator + {6'd0, change_phase, 2'b00} - 10'(word_offset);
                    align_state <= DIVIDE;
                end

                // Samples between the ADC edge and the count read that
                // tags the word. The numerator is a multiple of twelve.
                DIVIDE: begin
                    if (numerator >= 10'd12) begin
                        numerator <= numerator - 10'd12;
                        quotient  <= quotient + 1'b1;
                    end else begin
                        offset_value <= -16'(quotient);
                        measure_done <= 1'b1;
                        measure_ok   <= 1'b1;
                        settle       <= '0;
                        align_state  <= RUN;
                    end
                end

                RUN: begin
                    if (phase == 2'd0 && settle != 2'd3)
                        settle <= settle + 1'b1;
                end

                default: align_state <= SEARCH;
            endcase
        end
    end

`ifndef SYNTHESIS
    always @(posedge clk_lane)
        if (align_state == DIVIDE && numerator < 10'd12 && numerator != 10'd0)
            $error("fe_side: offset numerator %0d is not a multiple of twelve", numerator);
`endif

    // ========================================================================
    // Sample count read and word tags
    // ========================================================================
    // The hold register keeps each bit's parity within its own nibble, one
    // LUT after count_sample, and the decode adds the parities of the higher
    // nibbles, one more LUT. Synthesis chained a decode written from the Gray
    // bits into twelve LUT levels, which the lane clock did not carry on
    // every placement. The value and the latency are those of a plain decode.
    logic [15:0] count_suffix_held;
    logic [15:0] count_binary;
    logic [15:0] count_decoded;

    always_ff @(posedge clk_lane) begin
        if (phase == hold_phase)
            for (int bit_index = 0; bit_index < 16; bit_index++)
                count_suffix_held[bit_index] <= ^(count_sample[4*(bit_index/4) +: 4] >> (bit_index % 4));
        count_binary <= count_decoded;
    end

    always_comb begin
        for (int bit_index = 0; bit_index < 16; bit_index++) begin
            count_decoded[bit_index] = count_suffix_held[bit_index];
            for (int nibble = bit_index/4 + 1; nibble < 4; nibble++)
                count_decoded[bit_index] ^= count_suffix_held[4*nibble];
        end
    end

    // Word extraction
    logic              word_valid;
    logic [15:0]       word_tag;
    logic [15:0][11:0] word_sample;

    always_ff @(posedge clk_lane or negedge side_rst_n) begin
        if (!side_rst_n)
            word_valid <= 1'b0;
        else
            word_valid <= (align_state == RUN) && (phase == 2'd0) && (settle == 2'd3);
    end

    function automatic logic [11:0] extract_word(input logic [15:0] serial, input logic [1:0] offset);
        logic [11:0] word;
        for (int bit_index = 0; bit_index < 12; bit_index++)
            word[11 - bit_index] = serial[32'(offset) + bit_index];
        return word;
    endfunction

    logic [15:0] first_tag;
    logic [15:0] first_count;
    logic [15:0] count_lead;
    logic        start_hit;
    logic        start_passed;

    // Start compare on the count itself, one stage ahead of the packing
    assign count_lead = count_binary - first_count;

    always_ff @(posedge clk_lane) begin
        word_tag     <= count_binary + offset_value;
        first_count  <= first_tag - offset_value;
        start_hit    <= (count_lead == 16'd0);
        start_passed <= (count_lead != 16'd0) && !count_lead[15];
    end

    for (genvar lane = 0; lane < 16; lane++) begin : g_extract
        always_ff @(posedge clk_lane)
            word_sample[lane] <= extract_word(window[lane], word_offset);
    end

    // ========================================================================
    // Capture
    // ========================================================================
    typedef enum logic [2:0] {
        CAP_IDLE,
        CAP_CLEAR,
        CAP_ARMED,
        CAP_WAIT_START,
        CAP_STORE,
        CAP_DONE
    } capture_state_t;

    capture_state_t    capture_state;
    logic              request_sync;
    logic              start_sync;
    logic              start_seen;
    logic [15:0]       previous_tag;
    logic              previous_valid;
    logic [2:0]        wait_count;
    logic [1:0]        slot;
    logic [10:0]       fill_index;
    logic [10:0]       fill_next;
    logic [10:0]       issued_gray;
    logic              index_clear;
    logic [15:0][11:0] pack0, pack1;
    logic              tag_fault;
    logic              start_fault;
    logic              aligned_seen;

    fe_sync request_synchronizer (
        .clk(clk_lane), .rst_n(side_rst_n), .d(capture_req), .q(request_sync)
    );

    fe_sync start_synchronizer (
        .clk(clk_lane), .rst_n(side_rst_n), .d(start_toggle), .q(start_sync)
    );

    logic take_first, take_middle, take_last;

    assign fill_next   = fill_index + 1'b1;
    assign take_first  = word_valid && ((capture_state == CAP_WAIT_START && start_hit) ||
                                        (capture_state == CAP_STORE && slot == 2'd0));
    assign take_middle = word_valid && capture_state == CAP_STORE && slot == 2'd1;
    assign take_last   = word_valid && capture_state == CAP_STORE && slot == 2'd2;

    // Packing of three samples per word
    for (genvar lane = 0; lane < 16; lane++) begin : g_pack
        always_ff @(posedge clk_lane) begin
            if (take_first)
                pack0[lane] <= word_sample[lane];
            if (take_middle)
                pack1[lane] <= word_sample[lane];
            if (take_last)
                sram_a_wdata[lane] <= {word_sample[lane], pack1[lane], pack0[lane]};
        end
    end

    always_ff @(posedge clk_lane or negedge side_rst_n) begin
        if (!side_rst_n) begin
            capture_state  <= CAP_IDLE;
            start_seen     <= 1'b0;
            first_tag      <= '0;
            previous_tag   <= '0;
            previous_valid <= 1'b0;
            wait_count     <= '0;
            slot           <= '0;
            fill_index     <= '0;
            issued_gray    <= '0;
            sram_a_en      <= 1'b0;
            sram_a_addr    <= '0;
            tag_fault      <= 1'b0;
            start_fault    <= 1'b0;
            aligned_seen   <= 1'b0;
        end else begin
            start_seen   <= start_sync;
            sram_a_en    <= 1'b0;
            aligned_seen <= word_valid || aligned_seen;

            // Consecutive tags
            if (word_valid) begin
                previous_tag   <= word_tag;
                previous_valid <= 1'b1;
                if (previous_valid && word_tag != previous_tag + 1'b1)
                    tag_fault <= 1'b1;
            end

            case (capture_state)
                CAP_IDLE: begin
                    if (request_sync && aligned_seen) begin
                        fill_index    <= '0;
                        issued_gray   <= '0;
                        wait_count    <= '0;
                        capture_state <= CAP_CLEAR;
                    end
                end

                // The acknowledgement leaves a few cycles after the index
                // clears, so the core never samples the old index with it.
                CAP_CLEAR: begin
                    wait_count <= wait_count + 1'b1;
                    if (wait_count == 3'(ACK_DELAY - 1)) begin
                        wait_count    <= 3'd7;
                        capture_state <= CAP_ARMED;
                    end
                end

                // The start compare is two registers behind first_tag
                CAP_ARMED: begin
                    if (start_sync != start_seen) begin
                        first_tag  <= start_tag;
                        wait_count <= '0;
                    end else if (wait_count != 3'd7) begin
                        wait_count <= wait_count + 1'b1;
                    end
                    if (wait_count == 3'd3)
                        capture_state <= CAP_WAIT_START;
                end

                // A first tag already passed means the start was missed
                CAP_WAIT_START: begin
                    if (take_first) begin
                        slot          <= 2'd1;
                        capture_state <= CAP_STORE;
                    end else if (word_valid && start_passed) begin
                        start_fault <= 1'b1;
                    end
                end

                CAP_STORE: begin
                    if (word_valid) begin
                        slot <= (slot == 2'd2) ? 2'd0 : slot + 1'b1;
                        if (take_last) begin
                            sram_a_en   <= 1'b1;
                            sram_a_addr <= fill_index[9:0];
                            fill_index  <= fill_next;
                            issued_gray <= fill_next ^ (fill_next >> 1);
                            if (fill_next == CAPTURE_WORDS)
                                capture_state <= CAP_DONE;
                        end
                    end
                end

                default: ;
            endcase

            if (!request_sync)
                capture_state <= CAP_IDLE;
        end
    end

    // Status toward the core, under the status reset
    always_ff @(posedge clk_lane or negedge status_rst_n) begin
        if (!status_rst_n) begin
            side_aligned <= 1'b0;
            capture_ack  <= 1'b0;
        end else begin
            side_aligned <= word_valid || side_aligned;
            if (!request_sync)
                capture_ack <= 1'b0;
            else if (capture_state == CAP_CLEAR && wait_count == 3'(ACK_DELAY - 1))
                capture_ack <= 1'b1;
        end
    end

    // The index follows the word through the port A pipeline and moves on
    // the edge after its write, so the core never reads a word ahead of it.
    // A clear reaches the output at once, before the acknowledgement.
    logic [10:0] index_delay [WRITE_STAGES];

    assign index_clear = capture_state == CAP_IDLE && request_sync && aligned_seen;

    always_ff @(posedge clk_lane or negedge side_rst_n) begin
        if (!side_rst_n) begin
            for (int stage = 0; stage < WRITE_STAGES; stage++)
                index_delay[stage] <= '0;
        end else if (index_clear) begin
            for (int stage = 0; stage < WRITE_STAGES; stage++)
                index_delay[stage] <= '0;
        end else begin
            index_delay[0] <= issued_gray;
            for (int stage = 1; stage < WRITE_STAGES; stage++)
                index_delay[stage] <= index_delay[stage - 1];
        end
    end

    always_ff @(posedge clk_lane or negedge status_rst_n) begin
        if (!status_rst_n)
            fill_gray <= '0;
        else if (index_clear)
            fill_gray <= '0;
        else
            fill_gray <= index_delay[WRITE_STAGES - 1];
    end

    assign fault = fco_fault || edge_fault || tag_fault || start_fault ||
                   (measure_done && !measure_ok);

endmodule
