// ============================================================================
// mvbf_subsystem.sv
// Beamformer subsystem, every unit and its wiring
// ============================================================================

module mvbf_subsystem (
    // Core and control
    input  logic              clk_core,
    // Read as data by ctrl_regs (core_up)
    /* verilator lint_off SYNCASYNCNET */
    input  logic              rst_core_n,
    /* verilator lint_on SYNCASYNCNET */
    input  logic              rst_ctrl_n,

    // Sample clock
    input  logic              clk_sample,
    input  logic              rst_sample_n,

    // Left lanes from the I/O cells, q[0] earliest
    input  logic              clk_lane_l,
    input  logic              rst_lane_l_n,
    input  logic [15:0][3:0]  lane_q_l,
    input  logic [3:0]        fco_q_l,
    input  logic [3:0]        sclk_ret_q_l,
    output logic              lane_restart_l,

    // Right lanes
    input  logic              clk_lane_r,
    input  logic              rst_lane_r_n,
    input  logic [15:0][3:0]  lane_q_r,
    input  logic [3:0]        fco_q_r,
    input  logic [3:0]        sclk_ret_q_r,
    output logic              lane_restart_r,

    // Register bus
    output logic              reg_clk,
    output logic              reg_clk_enable,
    input  logic              reg_valid,
    input  logic              reg_write,
    input  logic [15:0]       reg_addr,
    input  logic [31:0]       reg_wdata,
    output logic              reg_ready,
    output logic              reg_resp_valid,
    output logic [1:0]        reg_resp_status,
    output logic [31:0]       reg_resp_rdata,

    // Pixel stream
    output logic              pix_valid,
    input  logic              pix_ready,
    output logic [31:0]       pix_data,
    output logic              pix_first,
    output logic              pix_last,
    output logic [6:0]        pix_line,
    output logic [9:0]        pix_npix,
    output logic [15:0]       pix_frame,

    // Sample clock and transmit sync output data for the DDR output cells
    output logic              sclk_d0,
    output logic              sclk_d1,
    output logic              tx_sync_d0,
    output logic              tx_sync_d1,

    // Front-end control pins
    output logic              fe_l_spi_sclk,
    output logic              fe_l_spi_mosi,
    output logic              fe_l_spi_cs_n,
    input  logic              fe_l_spi_miso,
    output logic              fe_l_reset_n,
    output logic              fe_r_spi_sclk,
    output logic              fe_r_spi_mosi,
    output logic              fe_r_spi_cs_n,
    input  logic              fe_r_spi_miso,
    output logic              fe_r_reset_n,

    // Scan mode, to every clock gate
    input  logic              test_enable,

    // SDRAM domain state, synchronized here
    input  logic              sdram_ready,
    input  logic              sdram_down,

    // Trace staging FIFO and handshake
    output logic              trace_valid,
    output logic [31:0]       trace_data,
    input  logic              trace_full,
    output logic              trace_arm,
    output logic [31:0]       trace_push_count,
    input  logic              trace_arm_seen,
    input  logic              trace_drained,
    output logic              upload_req_toggle,
    output logic [22:0]       upload_start,
    output logic [23:0]       upload_length,
    input  logic              upload_done_toggle,
    output logic [6:0]        replay_firings,

    // SDRAM clock trim, control domain, and the steps applied by the FPGA PLL
    output logic [7:0]        sdram_phase,
    input  logic [7:0]        sdram_phase_applied,

    // Replay FIFO, read side
    output logic              replay_req_toggle,
    output logic [6:0]        replay_slot,
    input  logic              replay_valid,
    output logic              replay_ready,
    input  logic [31:0]       replay_data,
    output logic              replay_active,

    // Raw FIFO, write side
    output logic              raw_valid,
    input  logic              raw_ready,
    output logic [32:0]       raw_data,

    // SDRAM commands from the host are answered BUSY while this is high
    output logic              sdram_host_block
);

    // ========================================================================
    // Control clock
    // ========================================================================

    clock_divider #(
        .RATIO (2)
    ) ctrl_divider (
        .clk        (clk_core),
        .rst_n      (rst_ctrl_n),
        .div_clk    (reg_clk),
        .div_enable (reg_clk_enable)
    );

    // ========================================================================
    // Signals between units
    // ========================================================================

    // Table port and settings
    logic              tbl_we;
    logic [15:0]       tbl_addr;
    logic [31:0]       tbl_wdata;
    logic [9:0]        npix;
    logic [6:0]        nline;
    logic [6:0]        line_select;
    logic [15:0]       dload;
    logic              axial;
    logic [11:0]       capture_delay;
    logic [7:0]        window_start;
    logic [7:0]        window_width;
    logic [7:0]        window_guard;

    // Sequencing
    logic              fire_line;
    logic              run_frame;
    logic              stop;
    logic              ctrl_down;
    logic              busy;
    logic              frame_active;
    logic              sram_owned;
    logic [6:0]        current_line;
    logic [15:0]       frame_count;
    logic [15:0]       drop_count;
    logic [31:0]       line_count;
    logic [31:0]       cycles_per_pixel;
    logic [31:0]       line_cycles;
    logic              ready_timeout;
    logic              line_dropped;
    logic              fire_req;
    logic              capture_clean;
    logic              capture_dropped;
    logic              line_start;
    logic [6:0]        line_index;
    logic              focus_sram_done;
    logic              raw_enable;
    logic              replay_line;
    logic              replay_frame;
    logic              replay_mode;
    logic              replay_req;
    logic              replay_clean;
    logic              replay_abort;
    logic              raw_start;
    logic              raw_done;

    // SDRAM domain inputs after their synchronizers
    logic              sdram_ready_sync;
    logic              sdram_down_sync;
    logic              trace_arm_seen_sync;
    logic              trace_drained_sync;
    logic              upload_done_sync;

    // Trace settings and state
    logic [2:0]        trace_group;
    logic              trace_on_transmit;
    logic              trace_on_fault;
    logic              trace_on_compare;
    logic [31:0]       trace_mask;
    logic [31:0]       trace_value;
    logic [22:0]       trace_pre;
    logic [22:0]       trace_post;
    logic [23:0]       ring_words;
    logic              trace_arm_cmd;
    logic              trace_stop_cmd;
    logic              trace_upload_cmd;
    logic              trace_record_clear;
    logic              trace_arm_taken;
    logic              trace_arm_failed;
    logic              trace_active;
    logic              trace_armed;
    logic              trace_triggered;
    logic              trace_done;
    logic              trace_uploading;
    logic              trace_overflow;
    logic [23:0]       trace_length;
    logic [22:0]       trace_trigger;
    logic [7:1][31:0]  probe;
    logic              tx_event;
    logic              fault_event;
    logic              trace_clk;
    logic              trace_clk_enable;
    logic              fire_toggle_last;
    logic              failed_l_last;
    logic              failed_r_last;

    // Replay writer and raw dump
    logic              replay_clk;
    logic              replay_clk_enable;
    logic              replay_writer_active;
    logic              write_pending;
    logic [3:0]        write_pair;
    logic [9:0]        write_addr;
    logic [1:0][35:0]  write_data;
    logic              write_grant;
    logic              raw_clk;
    logic              raw_clk_enable;
    logic              raw_active;
    logic [31:0]       raw_read_request;
    logic [9:0]        raw_read_addr;
    logic [31:0]       raw_read_grant;

    // Front-end status
    logic              aligned_l;
    logic              aligned_r;
    logic              failed_l;
    logic              failed_r;
    logic              guard_l;
    logic              guard_r;
    logic [31:0]       arrival_l;
    logic [31:0]       arrival_r;

    // Capture control to the sides and the transmit sequencer
    logic              fire_toggle;
    logic [11:0]       fire_capture_delay;
    logic              capture_req;
    logic              window_busy;
    logic [7:0]        side_window_start;
    logic [7:0]        side_window_width;
    logic [7:0]        side_window_guard;
    logic [15:0]       sample_count_gray;
    logic [15:0]       start_tag;
    logic              start_toggle;

    logic              alive_toggle_l;
    logic              side_aligned_l;
    logic              side_failed_l;
    logic              capture_ack_l;
    logic [10:0]       fill_gray_l;
    logic              measure_toggle_l;
    logic [7:0]        arrival_bits_l;
    logic [15:0]       sample_offset_l;
    logic              side_hold_l;
    logic              alive_toggle_r;
    logic              side_aligned_r;
    logic              side_failed_r;
    logic              capture_ack_r;
    logic [10:0]       fill_gray_r;
    logic              measure_toggle_r;
    logic [7:0]        arrival_bits_r;
    logic [15:0]       sample_offset_r;
    logic              side_hold_r;

    // Sample SRAM
    logic              sram_a_en_l;
    logic [9:0]        sram_a_addr_l;
    logic [15:0][35:0] sram_a_wdata_l;
    logic              sram_a_en_r;
    logic [9:0]        sram_a_addr_r;
    logic [15:0][35:0] sram_a_wdata_r;
    logic [31:0]       sram_b_en;
    logic [31:0]       sram_b_we;
    logic [31:0][9:0]  sram_b_addr;
    logic [31:0][35:0] sram_b_wdata;
    logic [31:0][35:0] sram_b_rdata;
    logic [31:0]       focus_b_en;
    logic [31:0][9:0]  focus_b_addr;

    // The focus lanes only read, so their write fields stay unused
    /* verilator lint_off UNUSEDSIGNAL */
    logic [31:0]       focus_b_we;
    logic [31:0][35:0] focus_b_wdata;
    /* verilator lint_on UNUSEDSIGNAL */

    // Pixel vector, broadcast to projection and solve
    logic              x_valid;
    logic              x_ready;
    logic              x_ready_cov;
    logic              x_ready_solve;
    logic [31:0][15:0] x_re;
    logic [31:0][15:0] x_im;
    logic [9:0]        x_pixel;
    logic              x_last;
    logic [6:0]        x_line;

    // Projection result
    logic              rb_valid;
    logic              rb_ready;
    logic [9:0][47:0]  rb_re;
    logic [9:0][47:0]  rb_im;
    logic [3:0][23:0]  ab_re;
    logic [3:0][23:0]  ab_im;
    logic [9:0]        rb_pixel;
    logic              rb_last;
    logic              solve_zero_pivot;

    // ========================================================================
    // Register file and sequencer
    // ========================================================================

    ctrl_regs registers (
        .clk_core         (clk_core),
        .rst_core_n       (rst_core_n),
        .ctrl_clk         (reg_clk),
        .ctrl_enable      (reg_clk_enable),
        .rst_ctrl_n       (rst_ctrl_n),
        .rst_sample_n     (rst_sample_n),
        .rst_lane_l_n     (rst_lane_l_n),
        .rst_lane_r_n     (rst_lane_r_n),
        .reg_valid        (reg_valid),
        .reg_write        (reg_write),
        .reg_addr         (reg_addr),
        .reg_wdata        (reg_wdata),
        .reg_ready        (reg_ready),
        .reg_resp_valid   (reg_resp_valid),
        .reg_resp_status  (reg_resp_status),
        .reg_resp_rdata   (reg_resp_rdata),
        .tbl_we           (tbl_we),
        .tbl_addr         (tbl_addr),
        .tbl_wdata        (tbl_wdata),
        .npix             (npix),
        .nline            (nline),
        .line_select      (line_select),
        .dload            (dload),
        .axial            (axial),
        .capture_delay    (capture_delay),
        .window_start     (window_start),
        .window_width     (window_width),
        .window_guard     (window_guard),
        .raw_enable       (raw_enable),
        .fire_line        (fire_line),
        .run_frame        (run_frame),
        .replay_line      (replay_line),
        .replay_frame     (replay_frame),
        .stop             (stop),
        .ctrl_down        (ctrl_down),
        .busy             (busy),
        .frame_active     (frame_active),
        .sram_owned       (sram_owned),
        .current_line     (current_line),
        .drop_count       (drop_count),
        .line_count       (line_count),
        .cycles_per_pixel (cycles_per_pixel),
        .line_cycles      (line_cycles),
        .aligned_l        (aligned_l),
        .aligned_r        (aligned_r),
        .failed_l         (failed_l),
        .failed_r         (failed_r),
        .guard_l          (guard_l),
        .guard_r          (guard_r),
        .arrival_l        (arrival_l),
        .arrival_r        (arrival_r),
        .sdram_ready      (sdram_ready_sync),
        .sdram_down       (sdram_down_sync),
        .replay_active    (replay_active),
        .replay_firings   (replay_firings),
        .sdram_phase      (sdram_phase),
        .sdram_phase_applied (sdram_phase_applied),
        .trace_group      (trace_group),
        .trace_on_transmit(trace_on_transmit),
        .trace_on_fault   (trace_on_fault),
        .trace_on_compare (trace_on_compare),
        .trace_mask       (trace_mask),
        .trace_value      (trace_value),
        .trace_pre        (trace_pre),
        .trace_post       (trace_post),
        .ring_words       (ring_words),
        .trace_arm_cmd    (trace_arm_cmd),
        .trace_stop_cmd   (trace_stop_cmd),
        .trace_upload_cmd (trace_upload_cmd),
        .trace_record_clear (trace_record_clear),
        .trace_arm_taken    (trace_arm_taken),
        .trace_arm_failed (trace_arm_failed),
        .trace_armed      (trace_armed),
        .trace_triggered  (trace_triggered),
        .trace_done       (trace_done),
        .trace_uploading  (trace_uploading),
        .trace_overflow   (trace_overflow),
        .trace_length     (trace_length),
        .trace_trigger    (trace_trigger),
        .ready_timeout    (ready_timeout),
        .line_dropped     (line_dropped),
        .replay_abort     (replay_abort),
        .solve_zero_pivot (solve_zero_pivot),
        .fe_l_spi_sclk    (fe_l_spi_sclk),
        .fe_l_spi_mosi    (fe_l_spi_mosi),
        .fe_l_spi_cs_n    (fe_l_spi_cs_n),
        .fe_l_spi_miso    (fe_l_spi_miso),
        .fe_r_spi_sclk    (fe_r_spi_sclk),
        .fe_r_spi_mosi    (fe_r_spi_mosi),
        .fe_r_spi_cs_n    (fe_r_spi_cs_n),
        .fe_r_spi_miso    (fe_r_spi_miso),
        .fe_l_reset_n     (fe_l_reset_n),
        .fe_r_reset_n     (fe_r_reset_n)
    );

    line_sequencer sequencer (
        .clk_core         (clk_core),
        .rst_core_n       (rst_core_n),
        .fire_line        (fire_line),
        .run_frame        (run_frame),
        .replay_line      (replay_line),
        .replay_frame     (replay_frame),
        .stop             (stop),
        .ctrl_down        (ctrl_down),
        .line_select      (line_select),
        .nline            (nline),
        .raw_enable       (raw_enable),
        .fire_req         (fire_req),
        .capture_clean    (capture_clean),
        .capture_dropped  (capture_dropped),
        .sdram_ready      (sdram_ready_sync),
        .sdram_down       (sdram_down_sync),
        .replay_mode      (replay_mode),
        .replay_req       (replay_req),
        .replay_clean     (replay_clean),
        .raw_start        (raw_start),
        .raw_done         (raw_done),
        .line_start       (line_start),
        .line_index       (line_index),
        .focus_sram_done  (focus_sram_done),
        .pix_valid        (pix_valid),
        .pix_ready        (pix_ready),
        .pix_last         (pix_last),
        .busy             (busy),
        .frame_active     (frame_active),
        .sram_owned       (sram_owned),
        .current_line     (current_line),
        .frame_count      (frame_count),
        .drop_count       (drop_count),
        .line_count       (line_count),
        .cycles_per_pixel (cycles_per_pixel),
        .line_cycles      (line_cycles),
        .ready_timeout    (ready_timeout),
        .line_dropped     (line_dropped),
        .replay_abort     (replay_abort)
    );

    assign pix_npix  = npix;
    assign pix_frame = frame_count;

    assign replay_active    = busy && replay_mode;

    // Registered, because it crosses to the SDRAM domain, where a glitch of
    // the OR of three state registers could be taken as a level
    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n)
            sdram_host_block <= 1'b0;
        else
            sdram_host_block <= trace_armed || trace_uploading || replay_active;
    end

    // ========================================================================
    // Front end
    // ========================================================================

    // The port A pipeline and the fill index delay of each side must match
    localparam int SRAM_WRITE_STAGES = 3;

    capture_ctrl capture (
        .clk_core           (clk_core),
        .rst_core_n         (rst_core_n),
        .rst_lane_l_n       (rst_lane_l_n),
        .rst_lane_r_n       (rst_lane_r_n),
        .fire_req           (fire_req),
        .fire_abort         (line_dropped),
        .capture_clean      (capture_clean),
        .capture_dropped    (capture_dropped),
        .capture_delay      (capture_delay),
        .window_start       (window_start),
        .window_width       (window_width),
        .window_guard       (window_guard),
        .aligned_l          (aligned_l),
        .aligned_r          (aligned_r),
        .failed_l           (failed_l),
        .failed_r           (failed_r),
        .guard_l            (guard_l),
        .guard_r            (guard_r),
        .arrival_l          (arrival_l),
        .arrival_r          (arrival_r),
        .fire_toggle        (fire_toggle),
        .fire_capture_delay (fire_capture_delay),
        .capture_req        (capture_req),
        .window_busy        (window_busy),
        .side_window_start  (side_window_start),
        .side_window_width  (side_window_width),
        .side_window_guard  (side_window_guard),
        .alive_toggle_l     (alive_toggle_l),
        .side_aligned_l     (side_aligned_l),
        .side_failed_l      (side_failed_l),
        .capture_ack_l      (capture_ack_l),
        .fill_gray_l        (fill_gray_l),
        .measure_toggle_l   (measure_toggle_l),
        .arrival_bits_l     (arrival_bits_l),
        .sample_offset_l    (sample_offset_l),
        .side_hold_l        (side_hold_l),
        .alive_toggle_r     (alive_toggle_r),
        .side_aligned_r     (side_aligned_r),
        .side_failed_r      (side_failed_r),
        .capture_ack_r      (capture_ack_r),
        .fill_gray_r        (fill_gray_r),
        .measure_toggle_r   (measure_toggle_r),
        .arrival_bits_r     (arrival_bits_r),
        .sample_offset_r    (sample_offset_r),
        .side_hold_r        (side_hold_r)
    );

    tx_sequencer transmit (
        .clk_sample         (clk_sample),
        .rst_sample_n       (rst_sample_n),
        .rst_core_n         (rst_core_n),
        .fire_toggle        (fire_toggle),
        .fire_capture_delay (fire_capture_delay),
        .sample_count_gray  (sample_count_gray),
        .start_tag          (start_tag),
        .start_toggle       (start_toggle),
        .tx_sync_d0         (tx_sync_d0),
        .tx_sync_d1         (tx_sync_d1),
        .sclk_d0            (sclk_d0),
        .sclk_d1            (sclk_d1)
    );

    fe_side #(
        .WRITE_STAGES      (SRAM_WRITE_STAGES)
    ) side_l (
        .clk_lane          (clk_lane_l),
        .rst_lane_n        (rst_lane_l_n),
        .lane_q            (lane_q_l),
        .fco_q             (fco_q_l),
        .sclk_ret_q        (sclk_ret_q_l),
        .sample_count_gray (sample_count_gray),
        .start_tag         (start_tag),
        .start_toggle      (start_toggle),
        .side_hold         (side_hold_l),
        .capture_req       (capture_req),
        .window_busy       (window_busy),
        .window_start      (side_window_start),
        .window_width      (side_window_width),
        .window_guard      (side_window_guard),
        .alive_toggle      (alive_toggle_l),
        .side_aligned      (side_aligned_l),
        .side_failed       (side_failed_l),
        .capture_ack       (capture_ack_l),
        .fill_gray         (fill_gray_l),
        .measure_toggle    (measure_toggle_l),
        .arrival_bits      (arrival_bits_l),
        .sample_offset     (sample_offset_l),
        .clock_restart     (lane_restart_l),
        .sram_a_en         (sram_a_en_l),
        .sram_a_addr       (sram_a_addr_l),
        .sram_a_wdata      (sram_a_wdata_l)
    );

    fe_side #(
        .WRITE_STAGES      (SRAM_WRITE_STAGES)
    ) side_r (
        .clk_lane          (clk_lane_r),
        .rst_lane_n        (rst_lane_r_n),
        .lane_q            (lane_q_r),
        .fco_q             (fco_q_r),
        .sclk_ret_q        (sclk_ret_q_r),
        .sample_count_gray (sample_count_gray),
        .start_tag         (start_tag),
        .start_toggle      (start_toggle),
        .side_hold         (side_hold_r),
        .capture_req       (capture_req),
        .window_busy       (window_busy),
        .window_start      (side_window_start),
        .window_width      (side_window_width),
        .window_guard      (side_window_guard),
        .alive_toggle      (alive_toggle_r),
        .side_aligned      (side_aligned_r),
        .side_failed       (side_failed_r),
        .capture_ack       (capture_ack_r),
        .fill_gray         (fill_gray_r),
        .measure_toggle    (measure_toggle_r),
        .arrival_bits      (arrival_bits_r),
        .sample_offset     (sample_offset_r),
        .clock_restart     (lane_restart_r),
        .sram_a_en         (sram_a_en_r),
        .sram_a_addr       (sram_a_addr_r),
        .sram_a_wdata      (sram_a_wdata_r)
    );

    sample_sram #(
        .WRITE_STAGES   (SRAM_WRITE_STAGES)
    ) samples (
        .clk_lane_l     (clk_lane_l),
        .rst_lane_l_n   (rst_lane_l_n),
        .sram_a_en_l    (sram_a_en_l),
        .sram_a_addr_l  (sram_a_addr_l),
        .sram_a_wdata_l (sram_a_wdata_l),
        .clk_lane_r     (clk_lane_r),
        .rst_lane_r_n   (rst_lane_r_n),
        .sram_a_en_r    (sram_a_en_r),
        .sram_a_addr_r  (sram_a_addr_r),
        .sram_a_wdata_r (sram_a_wdata_r),
        .clk_core       (clk_core),
        .sram_b_en      (sram_b_en),
        .sram_b_we      (sram_b_we),
        .sram_b_addr    (sram_b_addr),
        .sram_b_wdata   (sram_b_wdata),
        .sram_b_rdata   (sram_b_rdata)
    );

    // ========================================================================
    // Focus, projection and solve
    // ========================================================================

    focus_array focus (
        .clk_core        (clk_core),
        .rst_core_n      (rst_core_n),
        .tbl_we          (tbl_we),
        .tbl_addr        (tbl_addr),
        .tbl_wdata       (tbl_wdata),
        .npix            (npix),
        .line_start      (line_start),
        .line_index      (line_index),
        .focus_sram_done (focus_sram_done),
        .sram_b_en       (focus_b_en),
        .sram_b_we       (focus_b_we),
        .sram_b_addr     (focus_b_addr),
        .sram_b_wdata    (focus_b_wdata),
        .sram_b_rdata    (sram_b_rdata),
        .x_valid         (x_valid),
        .x_ready         (x_ready),
        .x_re            (x_re),
        .x_im            (x_im),
        .x_pixel         (x_pixel),
        .x_last          (x_last),
        .x_line          (x_line)
    );

    // A vector moves only when both receivers are ready, so each sees valid
    // gated by the other's ready and neither takes it alone.
    assign x_ready = x_ready_cov && x_ready_solve;

    cov_proj projection (
        .clk_core   (clk_core),
        .rst_core_n (rst_core_n),
        .tbl_we     (tbl_we),
        .tbl_addr   (tbl_addr),
        .tbl_wdata  (tbl_wdata),
        .dload      (dload),
        .axial      (axial),
        .x_valid    (x_valid && x_ready_solve),
        .x_ready    (x_ready_cov),
        .x_re       (x_re),
        .x_im       (x_im),
        .x_pixel    (x_pixel),
        .x_last     (x_last),
        .x_line     (x_line),
        .rb_valid   (rb_valid),
        .rb_ready   (rb_ready),
        .rb_re      (rb_re),
        .rb_im      (rb_im),
        .ab_re      (ab_re),
        .ab_im      (ab_im),
        .rb_pixel   (rb_pixel),
        .rb_last    (rb_last)
    );

    solve_unit solver (
        .clk_core         (clk_core),
        .rst_core_n       (rst_core_n),
        .npix             (npix),
        .tbl_we           (tbl_we),
        .tbl_addr         (tbl_addr),
        .tbl_wdata        (tbl_wdata),
        .x_valid          (x_valid && x_ready_cov),
        .x_ready          (x_ready_solve),
        .x_re             (x_re),
        .x_im             (x_im),
        .x_pixel          (x_pixel),
        .x_last           (x_last),
        .x_line           (x_line),
        .rb_valid         (rb_valid),
        .rb_ready         (rb_ready),
        .rb_re            (rb_re),
        .rb_im            (rb_im),
        .ab_re            (ab_re),
        .ab_im            (ab_im),
        .rb_pixel         (rb_pixel),
        .rb_last          (rb_last),
        .pix_valid        (pix_valid),
        .pix_ready        (pix_ready),
        .pix_data         (pix_data),
        .pix_first        (pix_first),
        .pix_last         (pix_last),
        .pix_line         (pix_line),
        .solve_zero_pivot (solve_zero_pivot)
    );

    // ========================================================================
    // SDRAM domain inputs
    // ========================================================================

    // The SDRAM domain reads as down until its first synchronized level
    // The SDRAM reset reaches the core at once and is released through two
    // flops, so nothing that the reset itself caused on another synchronizer
    // (a falling trace_arm_seen) can be seen before it.
    logic sdram_side_up;
    logic sdram_released;

    assign sdram_side_up = !sdram_down && rst_core_n;

    reset_synchronizer sdram_down_release (
        .clk    (clk_core),
        .arst_n (sdram_side_up),
        .rst_n  (sdram_released)
    );

    assign sdram_down_sync = !sdram_released;

    fe_sync #(
        .WIDTH (4)
    ) sdram_synchronizer (
        .clk   (clk_core),
        .rst_n (rst_core_n),
        .d     ({sdram_ready, trace_arm_seen, trace_drained, upload_done_toggle}),
        .q     ({sdram_ready_sync, trace_arm_seen_sync, trace_drained_sync, upload_done_sync})
    );

    // ========================================================================
    // Trace
    // ========================================================================

    // Commands that arrive while the unit is idle need its clock too
    clock_gate trace_gate (
        .clk         (clk_core),
        .enable      (trace_arm_cmd || trace_stop_cmd || trace_upload_cmd || trace_record_clear
                      || trace_active),
        .test_enable (test_enable),
        .gated_clk   (trace_clk),
        .clk_enable  (trace_clk_enable)
    );

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            fire_toggle_last <= 1'b0;
            failed_l_last    <= 1'b0;
            failed_r_last    <= 1'b0;
        end else begin
            fire_toggle_last <= fire_toggle;
            failed_l_last    <= failed_l;
            failed_r_last    <= failed_r;
        end
    end

    assign tx_event    = fire_toggle != fire_toggle_last;
    assign fault_event = capture_dropped || line_dropped
                      || (failed_l && !failed_l_last) || (failed_r && !failed_r_last);

    // Probe groups
    assign probe[1] = {busy, frame_active, sram_owned, fire_req, capture_clean, capture_dropped,
                       line_start, focus_sram_done, pix_valid, pix_ready, pix_first, pix_last,
                       x_valid, x_ready, rb_valid, rb_ready, 2'b0, line_index, 7'b0};
    assign probe[2] = pix_data;
    assign probe[3] = {x_im[0], x_re[0]};
    assign probe[4] = {aligned_l, aligned_r, failed_l, failed_r, guard_l, guard_r,
                       capture_req, window_busy, fire_toggle, capture_clean, capture_dropped,
                       side_hold_l, side_hold_r, sdram_ready_sync, sdram_down_sync, trace_drained_sync,
                       arrival_r[7:0], arrival_l[7:0]};
    assign probe[5] = {replay_mode, replay_req, replay_valid, replay_ready, replay_clean, replay_abort,
                       raw_start, raw_valid, raw_ready, raw_done, write_pending, write_grant,
                       write_addr, raw_read_addr};
    assign probe[6] = '0;
    assign probe[7] = '0;

    trace_capture trace (
        .clk                (trace_clk),
        .clk_enable         (trace_clk_enable),
        .rst_core_n         (rst_core_n),
        .group              (trace_group),
        .on_transmit        (trace_on_transmit),
        .on_fault           (trace_on_fault),
        .on_compare         (trace_on_compare),
        .compare_mask       (trace_mask),
        .compare_value      (trace_value),
        .pre_depth          (trace_pre),
        .post_depth         (trace_post),
        .ring_words         (ring_words),
        .arm_cmd            (trace_arm_cmd),
        .stop_cmd           (trace_stop_cmd),
        .upload_cmd         (trace_upload_cmd),
        .record_clear       (trace_record_clear),
        .arm_taken          (trace_arm_taken),
        .arm_failed         (trace_arm_failed),
        .active             (trace_active),
        .armed              (trace_armed),
        .triggered          (trace_triggered),
        .done               (trace_done),
        .uploading          (trace_uploading),
        .overflow           (trace_overflow),
        .record_length      (trace_length),
        .trigger_index      (trace_trigger),
        .probe              (probe),
        .tx_event           (tx_event),
        .fault_event        (fault_event),
        .trace_valid        (trace_valid),
        .trace_data         (trace_data),
        .trace_full         (trace_full),
        .trace_arm          (trace_arm),
        .trace_push_count   (trace_push_count),
        .trace_arm_seen     (trace_arm_seen_sync),
        .upload_req_toggle  (upload_req_toggle),
        .upload_start       (upload_start),
        .upload_length      (upload_length),
        .upload_done_toggle (upload_done_sync),
        .sdram_down         (sdram_down_sync)
    );

    // ========================================================================
    // Replay
    // ========================================================================

    // The slot is the line index, which settles a cycle before the toggle
    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n)
            replay_req_toggle <= 1'b0;
        else if (replay_req)
            replay_req_toggle <= !replay_req_toggle;
    end

    assign replay_slot = line_index;

    // The writer takes the request and abort a cycle late, so its gate
    // opens from a register. The line's first word arrives long after the
    // request, because the request crosses to the host and back.
    logic replay_start;
    logic replay_cancel;
    logic replay_open;

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            replay_start  <= 1'b0;
            replay_cancel <= 1'b0;
            replay_open   <= 1'b0;
        end else begin
            replay_start  <= replay_req;
            replay_cancel <= replay_abort;
            replay_open   <= replay_req || replay_abort || replay_start || replay_writer_active;
        end
    end

    clock_gate replay_gate (
        .clk         (clk_core),
        .enable      (replay_open),
        .test_enable (test_enable),
        .gated_clk   (replay_clk),
        .clk_enable  (replay_clk_enable)
    );

    replay_writer writer (
        .clk           (replay_clk),
        .clk_enable    (replay_clk_enable),
        .rst_core_n    (rst_core_n),
        .start         (replay_start),
        .cancel        (replay_cancel),
        .active        (replay_writer_active),
        .replay_clean  (replay_clean),
        .replay_valid  (replay_valid),
        .replay_ready  (replay_ready),
        .replay_data   (replay_data),
        .write_pending (write_pending),
        .write_pair    (write_pair),
        .write_addr    (write_addr),
        .write_data    (write_data),
        .write_grant   (write_grant)
    );

    // ========================================================================
    // Raw dump
    // ========================================================================

    // The dump starts a cycle after the request, with the line and frame
    // taken alongside, so its gate also opens from a register
    logic        raw_start_q;
    logic [6:0]  raw_line;
    logic [15:0] raw_frame;
    logic        raw_open;

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            raw_start_q <= 1'b0;
            raw_open    <= 1'b0;
        end else begin
            raw_start_q <= raw_start;
            raw_open    <= raw_start || raw_start_q || raw_active;
        end
    end

    always_ff @(posedge clk_core) begin
        if (raw_start) begin
            raw_line  <= line_index;
            raw_frame <= frame_count;
        end
    end

    clock_gate raw_gate (
        .clk         (clk_core),
        .enable      (raw_open),
        .test_enable (test_enable),
        .gated_clk   (raw_clk),
        .clk_enable  (raw_clk_enable)
    );

    raw_dump raw (
        .clk          (raw_clk),
        .clk_enable   (raw_clk_enable),
        .rst_core_n   (rst_core_n),
        .start        (raw_start_q),
        .line         (raw_line),
        .frame        (raw_frame),
        .active       (raw_active),
        .raw_done     (raw_done),
        .read_request (raw_read_request),
        .read_addr    (raw_read_addr),
        .read_grant   (raw_read_grant),
        .sram_rdata   (sram_b_rdata),
        .raw_valid    (raw_valid),
        .raw_ready    (raw_ready),
        .raw_data     (raw_data)
    );

    // ========================================================================
    // Sample SRAM port B
    // ========================================================================

    sram_port_b_mux port_b (
        .focus_en      (focus_b_en),
        .focus_addr    (focus_b_addr),
        .raw_request   (raw_read_request),
        .raw_addr      (raw_read_addr),
        .raw_grant     (raw_read_grant),
        .write_pending (write_pending),
        .write_pair    (write_pair),
        .write_addr    (write_addr),
        .write_data    (write_data),
        .write_grant   (write_grant),
        .sram_b_en     (sram_b_en),
        .sram_b_we     (sram_b_we),
        .sram_b_addr   (sram_b_addr),
        .sram_b_wdata  (sram_b_wdata)
    );

endmodule
