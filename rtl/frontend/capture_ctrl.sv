// ============================================================================
// capture_ctrl.sv
// Core side of fire, capture verdict and clock watchdog
// ============================================================================

module capture_ctrl #(
    parameter int WATCHDOG_CYCLES = 32,
    parameter int RECOVER_EDGES   = 32,
    parameter int SETTLE_CYCLES   = 4
) (
    input  logic        clk_core,
    input  logic        rst_core_n,
    input  logic        rst_lane_l_n,
    input  logic        rst_lane_r_n,

    // Line sequencer
    input  logic        fire_req,
    input  logic        fire_abort,
    output logic        capture_clean,
    output logic        capture_dropped,

    // Static registers
    input  logic [11:0] capture_delay,
    input  logic [7:0]  window_start,
    input  logic [7:0]  window_width,
    input  logic [7:0]  window_guard,

    // Front-end status
    output logic        aligned_l,
    output logic        aligned_r,
    output logic        failed_l,
    output logic        failed_r,
    output logic        guard_l,
    output logic        guard_r,
    output logic [31:0] arrival_l,
    output logic [31:0] arrival_r,

    // Transmit sequencer
    output logic        fire_toggle,
    output logic [11:0] fire_capture_delay,

    // Both sides
    output logic        capture_req,
    output logic        window_busy,
    output logic [7:0]  side_window_start,
    output logic [7:0]  side_window_width,
    output logic [7:0]  side_window_guard,

    // Left side
    input  logic        alive_toggle_l,
    input  logic        side_aligned_l,
    input  logic        side_failed_l,
    input  logic        capture_ack_l,
    input  logic [10:0] fill_gray_l,
    input  logic        measure_toggle_l,
    input  logic [7:0]  arrival_bits_l,
    input  logic [15:0] sample_offset_l,
    output logic        side_hold_l,

    // Right side
    input  logic        alive_toggle_r,
    input  logic        side_aligned_r,
    input  logic        side_failed_r,
    input  logic        capture_ack_r,
    input  logic [10:0] fill_gray_r,
    input  logic        measure_toggle_r,
    input  logic [7:0]  arrival_bits_r,
    input  logic [15:0] sample_offset_r,
    output logic        side_hold_r
);

    localparam int          WATCHDOG_WIDTH = $clog2(WATCHDOG_CYCLES + 1);
    localparam int          RECOVER_WIDTH  = $clog2(RECOVER_EDGES + 1);
    localparam logic [10:0] CAPTURE_WORDS  = 11'd1024;

    // ========================================================================
    // Per-side watchdog, status and fill index
    // ========================================================================
    logic [1:0]        alive_in, aligned_in, failed_in, ack_in, measure_in;
    logic [1:0]        lane_rst_n;
    logic [1:0][10:0]  fill_in;
    logic [1:0][7:0]   arrival_in;
    logic [1:0][15:0]  offset_in;

    logic [1:0]        lost;
    logic [1:0]        hold;
    logic              window_hold;
    logic [1:0]        ready;
    logic [1:0]        acked;
    logic [1:0]        failed;
    logic [1:0]        guard;
    logic [1:0][10:0]  fill_copy;
    logic [1:0][10:0]  fill;
    logic [1:0][31:0]  arrival;

    logic              hold_fill;

    assign alive_in   = {alive_toggle_r,   alive_toggle_l};
    assign aligned_in = {side_aligned_r,   side_aligned_l};
    assign failed_in  = {side_failed_r,    side_failed_l};
    assign ack_in     = {capture_ack_r,    capture_ack_l};
    assign measure_in = {measure_toggle_r, measure_toggle_l};
    assign fill_in    = {fill_gray_r,      fill_gray_l};
    assign arrival_in = {arrival_bits_r,   arrival_bits_l};
    assign offset_in  = {sample_offset_r,  sample_offset_l};
    assign lane_rst_n = {rst_lane_r_n,     rst_lane_l_n};

    for (genvar side = 0; side < 2; side++) begin : g_side
        logic                      alive_sync, alive_last;
        logic                      aligned_sync, ack_sync;
        logic                      measure_sync, measure_last;
        logic                      lane_ready;
        logic [1:0]                measure_settle;
        logic [1:0]                measure_step;
        logic [10:0]               fill_sync;
        logic [10:0]               fill_binary;
        logic [WATCHDOG_WIDTH-1:0] silence;
        logic [RECOVER_WIDTH-1:0]  recovered;
        logic                      alive_edge;

        fe_sync #(.WIDTH(4)) status_synchronizer (
            .clk   (clk_core),
            .rst_n (rst_core_n),
            .d     ({alive_in[side], aligned_in[side], ack_in[side], measure_in[side]}),
            .q     ({alive_sync, aligned_sync, ack_sync, measure_sync})
        );

        // Gray index, one bit changes per word
        fe_sync #(.WIDTH(11)) fill_synchronizer (
            .clk(clk_core), .rst_n(rst_core_n), .d(fill_in[side]), .q(fill_sync)
        );

        always_comb begin
            for (int bit_index = 0; bit_index < 11; bit_index++)
                fill_binary[bit_index] = ^(fill_sync >> bit_index);
        end

        assign alive_edge = alive_sync ^ alive_last;

        // Lost-clock watchdog. The hold is released only after the toggle
        // has run for RECOVER_EDGES levels without another silence.
        always_ff @(posedge clk_core or negedge rst_core_n) begin
            if (!rst_core_n) begin
                alive_last <= 1'b0;
                silence    <= '0;
                recovered  <= '0;
                lost[side] <= 1'b0;
            end else begin
                alive_last <= alive_sync;

                if (alive_edge)
                    silence <= '0;
                else if (silence != WATCHDOG_WIDTH'(WATCHDOG_CYCLES))
                    silence <= silence + 1'b1;

                if (silence == WATCHDOG_WIDTH'(WATCHDOG_CYCLES)) begin
                    lost[side] <= 1'b1;
                    recovered  <= '0;
                end else if (lost[side] && alive_edge) begin
                    if (recovered == RECOVER_WIDTH'(RECOVER_EDGES))
                        lost[side] <= 1'b0;
                    else
                        recovered <= recovered + 1'b1;
                end
            end
        end

        // A lane reset clears the measurement toggle at its sender. The lane
        // reset is sampled as a level, so it never resets a flop here.
        fe_sync lane_synchronizer (
            .clk(clk_core), .rst_n(rst_core_n), .d(lane_rst_n[side]), .q(lane_ready)
        );

        // Measurement, taken when its toggle arrives because the lane side
        // holds the fields still until the next realignment. The failure
        // flag is taken with them, so it is never read from a lane domain
        // whose clock has not yet run, and every failed measurement gives
        // its own guard event even when the side was failed before.
        // The two ends of the toggle are reset apart, so after a reset of
        // either domain the level found is taken as idle. A step caused by
        // a lane reset then keeps the last measurement and FAILED_x. The
        // step and the lane reset cross through synchronizers of their own
        // and can arrive an edge apart, so a step is taken two edges late and
        // only if the lane reset has still not been seen then.
        always_ff @(posedge clk_core or negedge rst_core_n) begin
            if (!rst_core_n) begin
                measure_last    <= 1'b0;
                measure_settle  <= '0;
                measure_step    <= '0;
                arrival[side]   <= '0;
                failed[side]    <= 1'b0;
                guard[side]     <= 1'b0;
                fill_copy[side] <= '0;
            end else begin
                measure_last <= measure_sync;
                guard[side]  <= 1'b0;

                if (!lane_ready)
                    measure_settle <= '0;
                else if (measure_settle != 2'd3)
                    measure_settle <= measure_settle + 1'b1;

                measure_step <= {measure_step[0], measure_sync != measure_last && measure_settle == 2'd3};

                if (measure_step[1] && measure_settle == 2'd3) begin
                    arrival[side][23:0] <= {offset_in[side], arrival_in[side]};
                    failed[side]        <= failed_in[side];
                    guard[side]         <= failed_in[side];
                end
                arrival[side][31]    <= aligned_sync && !hold[side];
                arrival[side][30:24] <= '0;
                fill_copy[side]      <= fill_binary;
            end
        end

        // The core copy reads zero from the fire request on
        assign fill[side] = (hold_fill || fire_req) ? 11'd0 : fill_copy[side];

        // Registered, because it resets the side asynchronously. A core
        // reset holds the side at once, so it never measures against window
        // fields that are being announced again.
        always_ff @(posedge clk_core or negedge rst_core_n) begin
            if (!rst_core_n)
                hold[side] <= 1'b1;
            else
                hold[side] <= lost[side] || window_hold;
        end

        assign ready[side] = aligned_sync && !hold[side] && !lost[side] && !window_hold;
        assign acked[side] = ack_sync;
    end

    assign aligned_l   = ready[0];
    assign aligned_r   = ready[1];
    assign failed_l    = failed[0];
    assign failed_r    = failed[1];
    assign guard_l     = guard[0];
    assign guard_r     = guard[1];
    assign arrival_l   = arrival[0];
    assign arrival_r   = arrival[1];
    assign side_hold_l = hold[0];
    assign side_hold_r = hold[1];

    // ========================================================================
    // Window fields toward the lane domains
    // ========================================================================
    typedef enum logic [1:0] {
        WINDOW_IDLE,
        WINDOW_ANNOUNCE,
        WINDOW_SETTLE
    } window_state_t;

    window_state_t window_state;
    logic [3:0]    window_count;
    logic          window_changed;

    assign window_changed = {window_start, window_width, window_guard} !=
                            {side_window_start, side_window_width, side_window_guard};
    assign window_hold    = (window_state != WINDOW_IDLE);

    // The fields change only after busy has been up for 16 cycles and busy
    // drops 16 cycles later, so a lane side never loads a changing value.
    // Both sides are held in reset meanwhile and measure again afterwards.
    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            window_state <= WINDOW_ANNOUNCE;
            window_count <= '0;
            window_busy  <= 1'b1;
        end else begin
            window_count <= window_count + 1'b1;
            case (window_state)
                WINDOW_IDLE: begin
                    window_count <= '0;
                    if (window_changed) begin
                        window_busy  <= 1'b1;
                        window_state <= WINDOW_ANNOUNCE;
                    end
                end
                WINDOW_ANNOUNCE: begin
                    if (window_count == 4'd15)
                        window_state <= WINDOW_SETTLE;
                end
                default: begin
                    if (window_count == 4'd15) begin
                        window_busy  <= 1'b0;
                        window_state <= WINDOW_IDLE;
                    end
                end
            endcase
        end
    end

    // Kept out of the core reset, because a side still loads the fields for
    // a few lane clocks after a core reset starts. They are loaded from
    // WINDOW before busy first falls.
    always_ff @(posedge clk_core) begin
        if (window_state == WINDOW_ANNOUNCE && window_count == 4'd15) begin
            side_window_start <= window_start;
            side_window_width <= window_width;
            side_window_guard <= window_guard;
        end
    end

    // ========================================================================
    // Fire and capture verdict
    // ========================================================================
    typedef enum logic [2:0] {
        IDLE,
        WAIT_ACK,
        SETTLE,
        CAPTURE,
        RELEASE
    } fire_state_t;

    fire_state_t fire_state;
    logic        fire_pending;
    logic [2:0]  settle_count;
    logic        side_fault;
    logic        both_full;

    // A side is at fault if it loses alignment, its clock or its acknowledge
    assign side_fault = !(&ready) ||
                        ((fire_state == SETTLE || fire_state == CAPTURE) && !(&acked));
    assign both_full  = (fill[0] == CAPTURE_WORDS) && (fill[1] == CAPTURE_WORDS);

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            fire_state         <= IDLE;
            fire_pending       <= 1'b0;
            settle_count       <= '0;
            capture_req        <= 1'b0;
            hold_fill          <= 1'b1;
            fire_toggle        <= 1'b0;
            fire_capture_delay <= '0;
            capture_clean      <= 1'b0;
            capture_dropped    <= 1'b0;
        end else begin
            capture_clean   <= 1'b0;
            capture_dropped <= 1'b0;

            if (fire_req) begin
                fire_pending <= 1'b1;
                hold_fill    <= 1'b1;
            end

            case (fire_state)
                // A fire waits here until both sides are aligned
                IDLE: begin
                    if ((fire_pending || fire_req) && (&ready)) begin
                        fire_pending       <= 1'b0;
                        capture_req        <= 1'b1;
                        hold_fill          <= 1'b1;
                        fire_capture_delay <= capture_delay;
                        fire_state         <= WAIT_ACK;
                    end
                end

                WAIT_ACK: begin
                    if (side_fault) begin
                        capture_dropped <= 1'b1;
                        fire_state      <= RELEASE;
                    end else if (&acked) begin
                        settle_count <= '0;
                        fire_state   <= SETTLE;
                    end
                end

                // Both indices were cleared before the acknowledgements left,
                // so after two more synchronizer cycles the copy is released.
                SETTLE: begin
                    settle_count <= settle_count + 1'b1;
                    if (side_fault) begin
                        capture_dropped <= 1'b1;
                        fire_state      <= RELEASE;
                    end else if (settle_count == 3'(SETTLE_CYCLES - 1)) begin
                        hold_fill   <= 1'b0;
                        fire_toggle <= ~fire_toggle;
                        fire_state  <= CAPTURE;
                    end
                end

                // A full index on both sides wins over a fault seen in the
                // same cycle, because every stored word passed its checks.
                CAPTURE: begin
                    if (both_full) begin
                        capture_clean <= 1'b1;
                        fire_state    <= RELEASE;
                    end else if (side_fault) begin
                        capture_dropped <= 1'b1;
                        fire_state      <= RELEASE;
                    end
                end

                default: begin
                    capture_req <= 1'b0;
                    if (!(|acked))
                        fire_state <= IDLE;
                end
            endcase

            // A fire outside IDLE abandons the firing in progress
            if (fire_req && fire_state != IDLE && fire_state != RELEASE)
                fire_state <= RELEASE;

            // An abandoned line withdraws its fire, so a side that realigns
            // later launches nothing the host did not ask for
            if (fire_abort) begin
                fire_pending <= 1'b0;
                if (fire_state != IDLE && fire_state != RELEASE)
                    fire_state <= RELEASE;
            end
        end
    end

endmodule
