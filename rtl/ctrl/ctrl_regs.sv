// ============================================================================
// ctrl_regs.sv
// Register file, table write port and SPI engine
// ============================================================================

module ctrl_regs #(
    parameter int SPI_HALF_CYCLES = 2
) (
    // Clocks and resets
    input  logic               clk_core,
    // rst_core_n is also read as data (core_up below)
    /* verilator lint_off SYNCASYNCNET */
    input  logic               rst_core_n,
    /* verilator lint_on SYNCASYNCNET */
    input  logic               ctrl_clk,
    input  logic               ctrl_enable,
    input  logic               rst_ctrl_n,
    input  logic               rst_sample_n,
    input  logic               rst_lane_l_n,
    input  logic               rst_lane_r_n,

    // Register bus
    input  logic               reg_valid,
    input  logic               reg_write,
    input  logic [15:0]        reg_addr,
    input  logic [31:0]        reg_wdata,
    output logic               reg_ready,
    output logic               reg_resp_valid,
    output logic [1:0]         reg_resp_status,
    output logic [31:0]        reg_resp_rdata,

    // Table write port
    output logic               tbl_we,
    output logic [15:0]        tbl_addr,
    output logic [31:0]        tbl_wdata,

    // Line settings, held while a line runs
    output logic [9:0]         npix,
    output logic [6:0]         nline,
    output logic [6:0]         line_select,
    output logic [15:0]        dload,
    output logic               axial,
    output logic [11:0]        capture_delay,
    output logic [7:0]         window_start,
    output logic [7:0]         window_width,
    output logic [7:0]         window_guard,
    output logic               raw_enable,

    // Commands to the line sequencer
    output logic               fire_line,
    output logic               run_frame,
    output logic               replay_line,
    output logic               replay_frame,
    output logic               stop,
    output logic               ctrl_down,

    // Sequencer and front-end state
    input  logic               busy,
    input  logic               frame_active,
    input  logic               sram_owned,
    input  logic [6:0]         current_line,
    input  logic [15:0]        drop_count,
    input  logic [31:0]        line_count,
    input  logic [31:0]        cycles_per_pixel,
    input  logic [31:0]        line_cycles,
    input  logic               aligned_l,
    input  logic               aligned_r,
    input  logic               failed_l,
    input  logic               failed_r,
    input  logic               guard_l,
    input  logic               guard_r,
    input  logic [31:0]        arrival_l,
    input  logic [31:0]        arrival_r,

    // SDRAM domain state, synchronized to the core
    input  logic               sdram_ready,
    input  logic               sdram_down,
    input  logic               replay_active,
    output logic [6:0]         replay_firings,

    // SDRAM clock trim, steps of the FPGA PLL
    output logic [7:0]         sdram_phase,
    input  logic [7:0]         sdram_phase_applied,

    // Trace settings, held while armed
    output logic [2:0]         trace_group,
    output logic               trace_on_transmit,
    output logic               trace_on_fault,
    output logic               trace_on_compare,
    output logic [31:0]        trace_mask,
    output logic [31:0]        trace_value,
    output logic [22:0]        trace_pre,
    output logic [22:0]        trace_post,
    output logic [23:0]        ring_words,

    // Trace commands and state, core domain
    output logic               trace_arm_cmd,
    output logic               trace_stop_cmd,
    output logic               trace_upload_cmd,
    output logic               trace_record_clear,
    input  logic               trace_arm_taken,
    input  logic               trace_arm_failed,
    input  logic               trace_armed,
    input  logic               trace_triggered,
    input  logic               trace_done,
    input  logic               trace_uploading,
    input  logic               trace_overflow,
    input  logic [23:0]        trace_length,
    input  logic [22:0]        trace_trigger,

    // Error events
    input  logic               ready_timeout,
    input  logic               line_dropped,
    input  logic               replay_abort,
    input  logic               solve_zero_pivot,

    // Front-end SPI and ADC resets
    output logic               fe_l_spi_sclk,
    output logic               fe_l_spi_mosi,
    output logic               fe_l_spi_cs_n,
    input  logic               fe_l_spi_miso,
    output logic               fe_r_spi_sclk,
    output logic               fe_r_spi_mosi,
    output logic               fe_r_spi_cs_n,
    input  logic               fe_r_spi_miso,
    output logic               fe_l_reset_n,
    output logic               fe_r_reset_n
);

    // ========================================================================
    // Codes and addresses
    // ========================================================================

    localparam logic [1:0] OK      = 2'd0;
    localparam logic [1:0] ADDRESS = 2'd1;
    localparam logic [1:0] REFUSED = 2'd2;
    localparam logic [1:0] BUSY    = 2'd3;

    localparam logic [15:0] A_ID               = 16'h0000;
    localparam logic [15:0] A_VERSION          = 16'h0001;
    localparam logic [15:0] A_CONTROL          = 16'h0002;
    localparam logic [15:0] A_STATUS           = 16'h0003;
    localparam logic [15:0] A_ERROR            = 16'h0004;
    localparam logic [15:0] A_NPIX             = 16'h0005;
    localparam logic [15:0] A_NLINE            = 16'h0006;
    localparam logic [15:0] A_LINE_SELECT      = 16'h0007;
    localparam logic [15:0] A_DLOAD            = 16'h0008;
    localparam logic [15:0] A_CAPTURE_DELAY    = 16'h0009;
    localparam logic [15:0] A_DROP_COUNT       = 16'h000A;
    localparam logic [15:0] A_LINE_COUNT       = 16'h000B;
    localparam logic [15:0] A_AXIAL            = 16'h000C;
    localparam logic [15:0] A_WINDOW           = 16'h0010;
    localparam logic [15:0] A_ARRIVAL_L        = 16'h0011;
    localparam logic [15:0] A_ARRIVAL_R        = 16'h0012;
    localparam logic [15:0] A_CYCLES_PER_PIXEL = 16'h0013;
    localparam logic [15:0] A_LINE_CYCLES      = 16'h0014;
    localparam logic [15:0] A_SPI_CONTROL      = 16'h0020;
    localparam logic [15:0] A_SPI_DATA         = 16'h0021;
    localparam logic [15:0] A_FE_RESET         = 16'h0022;
    localparam logic [15:0] A_TRACE_CONTROL    = 16'h0030;
    localparam logic [15:0] A_TRACE_STATUS     = 16'h0031;
    localparam logic [15:0] A_TRACE_SELECT     = 16'h0032;
    localparam logic [15:0] A_TRACE_MASK       = 16'h0033;
    localparam logic [15:0] A_TRACE_VALUE      = 16'h0034;
    localparam logic [15:0] A_TRACE_PRE        = 16'h0035;
    localparam logic [15:0] A_TRACE_POST       = 16'h0036;
    localparam logic [15:0] A_TRACE_LENGTH     = 16'h0037;
    localparam logic [15:0] A_TRACE_TRIGGER    = 16'h0038;
    localparam logic [15:0] A_SDRAM_SPLIT      = 16'h0039;
    localparam logic [15:0] A_RAW_CONTROL      = 16'h003A;
    localparam logic [15:0] A_SDRAM_STATUS     = 16'h003B;
    localparam logic [15:0] A_SDRAM_PHASE      = 16'h003C;

    localparam logic [31:0] ID_VALUE      = 32'h4D56_4246;
    localparam logic [31:0] VERSION_VALUE = 32'h0002_0000;

    // Profile delay limits, 3 <= d >> 4 <= 3067
    localparam logic [15:0] DELAY_MIN = 16'd48;
    localparam logic [15:0] DELAY_MAX = 16'd49087;

    // SDRAM map, 32-bit words
    localparam logic [23:0] SDRAM_WORDS = 24'd8_388_608;
    localparam logic [6:0]  SPLIT_RESET = 7'd18;

    // SDRAM clock trim in PLL steps, set by the read and command budgets
    localparam logic signed [7:0] PHASE_RESET = 8'sd3;
    localparam logic signed [7:0] PHASE_MIN   = -8'sd14;
    localparam logic signed [7:0] PHASE_MAX   = 8'sd9;

    // ========================================================================
    // Domain reset state
    // ========================================================================

    // The sample and lane resets are released on unrelated clocks, so each
    // is resynchronized before it steers a response. rst_core_n is released
    // on a clk_core edge, and the control clock is clk_core or divided from
    // it, so the decode takes it directly. A resynchronizer there answered
    // BUSY in the first enabled cycle after a core reset.
    logic [1:0] sample_sync;
    logic [1:0] lane_l_sync;
    logic [1:0] lane_r_sync;
    logic       core_up;
    logic       sample_up;
    logic       lane_l_up;
    logic       lane_r_up;

    always_ff @(posedge ctrl_clk or negedge rst_sample_n) begin
        if (!rst_sample_n) sample_sync <= '0;
        else               sample_sync <= {sample_sync[0], 1'b1};
    end

    always_ff @(posedge ctrl_clk or negedge rst_lane_l_n) begin
        if (!rst_lane_l_n) lane_l_sync <= '0;
        else               lane_l_sync <= {lane_l_sync[0], 1'b1};
    end

    always_ff @(posedge ctrl_clk or negedge rst_lane_r_n) begin
        if (!rst_lane_r_n) lane_r_sync <= '0;
        else               lane_r_sync <= {lane_r_sync[0], 1'b1};
    end

    // The core reset is released on a clk_core edge, which is also the control
    // clock, so it is read directly and the first enabled edge after the
    // release is served. Its assertion is asynchronous and can only turn the
    // answer of an access already in flight into BUSY.
    assign core_up   = rst_core_n;
    assign sample_up = sample_sync[1];
    assign lane_l_up = lane_l_sync[1];
    assign lane_r_up = lane_r_sync[1];

    // ========================================================================
    // Register storage
    // ========================================================================

    logic [9:0]  npix_reg;
    logic [6:0]  nline_reg;
    logic [6:0]  line_select_reg;
    logic [15:0] dload_reg;
    logic        axial_reg;
    logic [11:0] capture_delay_reg;
    logic [23:0] window_reg;
    logic [9:0]  error_reg;
    logic [1:0]  fe_reset_reg;
    logic        spi_side;
    logic [3:0]  spi_length;
    logic [31:0] spi_data;
    logic        spi_active;
    logic        raw_enable_reg;
    logic [6:0]  split_reg;
    logic [7:0]  phase_reg;
    logic [10:0] trace_select_reg;
    logic        arm_wait;
    logic        arm_answer_toggle;
    logic        arm_answer_ok;
    logic        arm_answer_seen;
    logic        arm_answer;

    // ========================================================================
    // Access decode
    // ========================================================================

    logic        take;
    logic [1:0]  status;
    logic [31:0] rdata;
    logic        is_basis;
    logic        is_coef;
    logic        is_profile;
    logic        is_table;
    logic        profile_in_range;
    logic        window_ok;
    logic [4:0]  command;
    logic        command_single;
    logic        command_fire;
    logic        command_replay;
    logic        replay_in_region;
    logic [2:0]  trace_command;
    logic        trace_single;
    logic [23:0] trace_span;

    logic        do_command;
    logic        do_table;
    logic        do_npix;
    logic        do_nline;
    logic        do_line_select;
    logic        do_dload;
    logic        do_axial;
    logic        do_capture_delay;
    logic        do_window;
    logic        do_spi_control;
    logic        do_spi_data;
    logic        do_fe_reset;
    logic        do_trace_control;
    logic        do_trace_select;
    logic        do_trace_mask;
    logic        do_trace_value;
    logic        do_trace_pre;
    logic        do_trace_post;
    logic        do_split;
    logic        do_raw_control;
    logic        do_phase;
    logic        hold_response;
    logic [9:0]  error_clear;
    logic        set_profile_range;
    logic        set_fire_while_busy;
    logic        set_basis_while_busy;

    assign take = ctrl_enable && reg_valid && reg_ready;

    assign is_basis   = reg_addr[15:6] == 10'h040;
    assign is_coef    = reg_addr[15:7] == 9'h022;
    assign is_profile = reg_addr[15:14] == 2'b01 && reg_addr[9:0] < 10'd1000;
    assign is_table   = is_basis || is_coef || is_profile;

    assign profile_in_range = reg_wdata[31:16] == '0
                           && reg_wdata[15:0] >= DELAY_MIN
                           && reg_wdata[15:0] <= DELAY_MAX;
    assign window_ok = reg_wdata[15:8] != '0
                    && 10'(reg_wdata[15:8]) + 10'({reg_wdata[23:16], 1'b0}) <= 10'd12;

    assign command        = reg_wdata[4:0];
    assign command_single = (command & (command - 5'd1)) == '0;
    assign command_fire   = command[0] || command[1];
    assign command_replay = command[3] || command[4];

    // A replayed line reads the slot of its own index
    assign replay_in_region = command[3] ? line_select_reg < split_reg : nline_reg <= split_reg;

    assign trace_command = reg_wdata[2:0];
    assign trace_single  = trace_command != '0 && (trace_command & (trace_command - 3'd1)) == '0;
    assign trace_span    = 24'(trace_pre) + 24'(trace_post);

    always_comb begin
        status               = OK;
        rdata                = '0;
        do_command           = 1'b0;
        do_table             = 1'b0;
        do_npix              = 1'b0;
        do_nline             = 1'b0;
        do_line_select       = 1'b0;
        do_dload             = 1'b0;
        do_axial             = 1'b0;
        do_capture_delay     = 1'b0;
        do_window            = 1'b0;
        do_spi_control       = 1'b0;
        do_spi_data          = 1'b0;
        do_fe_reset          = 1'b0;
        do_trace_control     = 1'b0;
        do_trace_select      = 1'b0;
        do_trace_mask        = 1'b0;
        do_trace_value       = 1'b0;
        do_trace_pre         = 1'b0;
        do_trace_post        = 1'b0;
        do_split             = 1'b0;
        do_raw_control       = 1'b0;
        do_phase             = 1'b0;
        hold_response        = 1'b0;
        error_clear          = '0;
        set_profile_range    = 1'b0;
        set_fire_while_busy  = 1'b0;
        set_basis_while_busy = 1'b0;

        if (is_table) begin
            if (!core_up)
                status = BUSY;
            else if (!reg_write)
                status = REFUSED;
            else if (busy) begin
                status               = REFUSED;
                set_basis_while_busy = 1'b1;
            end else if (is_profile && !profile_in_range) begin
                status            = REFUSED;
                set_profile_range = 1'b1;
            end else
                do_table = 1'b1;
        end else begin
            case (reg_addr)
                A_ID:      if (reg_write) status = REFUSED; else rdata = ID_VALUE;
                A_VERSION: if (reg_write) status = REFUSED; else rdata = VERSION_VALUE;

                A_CONTROL: begin
                    if (!core_up)
                        status = BUSY;
                    else if (!reg_write || !command_single)
                        status = REFUSED;
                    else if (command_fire && !sample_up)
                        status = BUSY;
                    else if (command_replay && (!sdram_ready || sdram_down))
                        status = BUSY;
                    else if ((command_fire || command_replay) && busy) begin
                        status              = REFUSED;
                        set_fire_while_busy = 1'b1;
                    end else if (command_replay && !replay_in_region)
                        status = REFUSED;
                    else
                        do_command = command != '0;
                end

                A_STATUS: begin
                    if (!core_up)
                        status = BUSY;
                    else if (reg_write)
                        status = REFUSED;
                    else
                        rdata = {16'b0, 1'b0, current_line, 1'b0, frame_active, sram_owned,
                                 failed_r, failed_l, aligned_r, aligned_l, busy};
                end

                A_ERROR: begin
                    if (reg_write)
                        error_clear = reg_wdata[9:0];
                    else
                        rdata = {22'b0, error_reg};
                end

                A_NPIX: begin
                    if (!reg_write)
                        rdata = {22'b0, npix_reg};
                    else if (busy || reg_wdata[9:0] == '0 || reg_wdata[9:0] > 10'd1000)
                        status = REFUSED;
                    else
                        do_npix = 1'b1;
                end

                A_NLINE: begin
                    if (!reg_write)
                        rdata = {25'b0, nline_reg};
                    else if (busy || reg_wdata[6:0] == '0)
                        status = REFUSED;
                    else
                        do_nline = 1'b1;
                end

                A_LINE_SELECT: begin
                    if (!reg_write)
                        rdata = {25'b0, line_select_reg};
                    else if (reg_wdata[6:0] == 7'd127)
                        status = REFUSED;
                    else
                        do_line_select = 1'b1;
                end

                A_DLOAD: begin
                    if (!reg_write)
                        rdata = {16'b0, dload_reg};
                    else if (busy)
                        status = REFUSED;
                    else
                        do_dload = 1'b1;
                end

                A_AXIAL: begin
                    if (!reg_write)
                        rdata = {31'b0, axial_reg};
                    else if (busy || reg_wdata > 32'd1)
                        status = REFUSED;
                    else
                        do_axial = 1'b1;
                end

                A_CAPTURE_DELAY: begin
                    if (!reg_write)
                        rdata = {20'b0, capture_delay_reg};
                    else if (busy)
                        status = REFUSED;
                    else
                        do_capture_delay = 1'b1;
                end

                A_DROP_COUNT, A_LINE_COUNT, A_CYCLES_PER_PIXEL, A_LINE_CYCLES: begin
                    if (!core_up)
                        status = BUSY;
                    else if (reg_write)
                        status = REFUSED;
                    else if (reg_addr == A_DROP_COUNT)
                        rdata = {16'b0, drop_count};
                    else if (reg_addr == A_LINE_COUNT)
                        rdata = line_count;
                    else if (reg_addr == A_CYCLES_PER_PIXEL)
                        rdata = cycles_per_pixel;
                    else
                        rdata = line_cycles;
                end

                A_WINDOW: begin
                    if (!reg_write)
                        rdata = {8'b0, window_reg};
                    else if (busy || !window_ok)
                        status = REFUSED;
                    else
                        do_window = 1'b1;
                end

                A_ARRIVAL_L: begin
                    if (!lane_l_up)
                        status = BUSY;
                    else if (reg_write)
                        status = REFUSED;
                    else
                        rdata = arrival_l;
                end

                A_ARRIVAL_R: begin
                    if (!lane_r_up)
                        status = BUSY;
                    else if (reg_write)
                        status = REFUSED;
                    else
                        rdata = arrival_r;
                end

                A_SPI_CONTROL: begin
                    if (!reg_write)
                        rdata = {24'b0, spi_length, 2'b0, spi_side, spi_active};
                    else if (spi_active)
                        status = BUSY;
                    else if (reg_wdata[0] && reg_wdata[7:4] > 4'd3)
                        status = REFUSED;
                    else
                        do_spi_control = 1'b1;
                end

                A_SPI_DATA: begin
                    if (!reg_write)
                        rdata = spi_data;
                    else if (spi_active)
                        status = BUSY;
                    else
                        do_spi_data = 1'b1;
                end

                A_FE_RESET: begin
                    if (!reg_write)
                        rdata = {30'b0, fe_reset_reg};
                    else
                        do_fe_reset = 1'b1;
                end

                // Trace
                A_TRACE_CONTROL: begin
                    if (!core_up)
                        status = BUSY;
                    else if (!reg_write || !trace_single)
                        status = REFUSED;
                    else if (trace_command[0] && (trace_armed || trace_uploading || !sdram_ready
                                                  || trace_post == '0 || trace_span > ring_words))
                        status = REFUSED;
                    else if (trace_command[2] && (!trace_done || trace_uploading || trace_armed
                                                  || trace_length == '0))
                        status = REFUSED;
                    else begin
                        do_trace_control = 1'b1;
                        hold_response    = trace_command[0];
                    end
                end

                A_TRACE_STATUS, A_TRACE_LENGTH, A_TRACE_TRIGGER, A_SDRAM_STATUS: begin
                    if (!core_up)
                        status = BUSY;
                    else if (reg_write)
                        status = REFUSED;
                    else if (reg_addr == A_TRACE_STATUS)
                        rdata = {26'b0, sdram_ready, trace_overflow, trace_uploading,
                                 trace_done, trace_triggered, trace_armed};
                    else if (reg_addr == A_TRACE_LENGTH)
                        rdata = {8'b0, trace_length};
                    else if (reg_addr == A_TRACE_TRIGGER)
                        rdata = {9'b0, trace_trigger};
                    else
                        rdata = {30'b0, replay_active, sdram_ready};
                end

                A_TRACE_SELECT, A_TRACE_MASK, A_TRACE_VALUE, A_TRACE_PRE, A_TRACE_POST: begin
                    if (!reg_write) begin
                        case (reg_addr[2:0])
                            3'h2:    rdata = {21'b0, trace_select_reg};
                            3'h3:    rdata = trace_mask;
                            3'h4:    rdata = trace_value;
                            3'h5:    rdata = {9'b0, trace_pre};
                            default: rdata = {9'b0, trace_post};
                        endcase
                    end else if (trace_armed)
                        status = REFUSED;
                    else if (reg_addr == A_TRACE_POST && reg_wdata[22:0] == '0)
                        status = REFUSED;
                    else begin
                        do_trace_select = reg_addr == A_TRACE_SELECT;
                        do_trace_mask   = reg_addr == A_TRACE_MASK;
                        do_trace_value  = reg_addr == A_TRACE_VALUE;
                        do_trace_pre    = reg_addr == A_TRACE_PRE;
                        do_trace_post   = reg_addr == A_TRACE_POST;
                    end
                end

                // SDRAM split and raw dump
                A_SDRAM_SPLIT: begin
                    if (!reg_write)
                        rdata = {25'b0, split_reg};
                    else if (trace_armed || trace_uploading || busy || replay_active
                             || reg_wdata[31:7] != '0 || reg_wdata[6:0] == '0)
                        status = REFUSED;
                    else
                        do_split = 1'b1;
                end

                A_RAW_CONTROL: begin
                    if (!reg_write)
                        rdata = {31'b0, raw_enable_reg};
                    else if (busy)
                        status = REFUSED;
                    else
                        do_raw_control = 1'b1;
                end

                // Taken at any time, the stepper moves one step at a time
                A_SDRAM_PHASE: begin
                    if (!reg_write)
                        rdata = {8'b0, sdram_phase_applied, 8'b0, phase_reg};
                    else if ($signed(reg_wdata[7:0]) < PHASE_MIN || $signed(reg_wdata[7:0]) > PHASE_MAX)
                        status = REFUSED;
                    else
                        do_phase = 1'b1;
                end

                default: status = ADDRESS;
            endcase
        end
    end

    // ========================================================================
    // Bus response
    // ========================================================================

    always_ff @(posedge ctrl_clk or negedge rst_ctrl_n) begin
        if (!rst_ctrl_n) begin
            reg_ready       <= 1'b0;
            reg_resp_valid  <= 1'b0;
            reg_resp_status <= OK;
            reg_resp_rdata  <= '0;
        end else if (ctrl_enable) begin
            reg_ready      <= !(take && hold_response) && !(arm_wait && !arm_answer);
            reg_resp_valid <= (take && !hold_response) || arm_answer;
            if (take) begin
                reg_resp_status <= status;
                reg_resp_rdata  <= status == OK ? rdata : '0;
            end
            if (arm_answer) begin
                reg_resp_status <= arm_answer_ok && core_up ? OK : BUSY;
                reg_resp_rdata  <= '0;
            end
        end
    end

    // ========================================================================
    // ARM handshake
    // ========================================================================

    // The answer is kept outside the core reset, so a core reset while an ARM
    // waits leaves no stale toggle behind. The wait ends with BUSY if the core
    // goes into reset, because trace_capture then never answers.
    always_ff @(posedge clk_core or negedge rst_ctrl_n) begin
        if (!rst_ctrl_n) begin
            arm_answer_toggle <= 1'b0;
            arm_answer_ok     <= 1'b0;
        end else if (trace_arm_taken || trace_arm_failed) begin
            arm_answer_toggle <= !arm_answer_toggle;
            arm_answer_ok     <= trace_arm_taken;
        end
    end

    assign arm_answer = arm_wait && (arm_answer_toggle != arm_answer_seen || !core_up);

    always_ff @(posedge ctrl_clk or negedge rst_ctrl_n) begin
        if (!rst_ctrl_n) begin
            arm_wait        <= 1'b0;
            arm_answer_seen <= 1'b0;
        end else if (ctrl_enable) begin
            if (take && hold_response)
                arm_wait <= 1'b1;
            else if (arm_answer)
                arm_wait <= 1'b0;
            if (arm_answer)
                arm_answer_seen <= arm_answer_toggle;
        end
    end

    // ========================================================================
    // Register writes
    // ========================================================================

    logic       command_toggle;
    logic       table_toggle;
    logic [4:0] command_bits;
    logic [9:0] error_set;
    logic       trace_toggle;
    logic [2:0] trace_bits;
    logic       clear_toggle;

    always_ff @(posedge ctrl_clk or negedge rst_ctrl_n) begin
        if (!rst_ctrl_n) begin
            npix_reg          <= 10'd1000;
            nline_reg         <= 7'd127;
            line_select_reg   <= '0;
            dload_reg         <= 16'h0290;
            axial_reg         <= 1'b0;
            capture_delay_reg <= '0;
            window_reg        <= 24'h02_08_60;
            fe_reset_reg      <= '0;
            error_reg         <= '0;
            command_toggle    <= 1'b0;
            table_toggle      <= 1'b0;
            command_bits      <= '0;
            tbl_addr          <= '0;
            tbl_wdata         <= '0;
            trace_toggle      <= 1'b0;
            trace_bits        <= '0;
            clear_toggle      <= 1'b0;
            trace_select_reg  <= '0;
            trace_mask        <= '0;
            trace_value       <= '0;
            trace_pre         <= '0;
            trace_post        <= 23'd1;
            split_reg         <= SPLIT_RESET;
            ring_words        <= SDRAM_WORDS - 24'({2'b0, SPLIT_RESET} * 9'd3) * 24'd16384;
            raw_enable_reg    <= 1'b0;
            phase_reg         <= PHASE_RESET;
        end else if (ctrl_enable) begin
            if (take && do_npix)          npix_reg          <= reg_wdata[9:0];
            if (take && do_nline)         nline_reg         <= reg_wdata[6:0];
            if (take && do_line_select)   line_select_reg   <= reg_wdata[6:0];
            if (take && do_dload)         dload_reg         <= reg_wdata[15:0];
            if (take && do_axial)         axial_reg         <= reg_wdata[0];
            if (take && do_capture_delay) capture_delay_reg <= reg_wdata[11:0];
            if (take && do_fe_reset)      fe_reset_reg      <= reg_wdata[1:0];

            if (take && do_window)
                window_reg <= reg_wdata[23:0];

            if (take && do_command) begin
                command_bits   <= command;
                command_toggle <= !command_toggle;
            end

            if (take && do_trace_control) begin
                trace_bits   <= trace_command;
                trace_toggle <= !trace_toggle;
            end

            if (take && do_trace_select) trace_select_reg <= {reg_wdata[10:8], 5'b0, reg_wdata[2:0]};
            if (take && do_trace_mask)   trace_mask       <= reg_wdata;
            if (take && do_trace_value)  trace_value      <= reg_wdata;
            if (take && do_trace_pre)    trace_pre        <= reg_wdata[22:0];
            if (take && do_trace_post)   trace_post       <= reg_wdata[22:0];
            if (take && do_raw_control)  raw_enable_reg   <= reg_wdata[0];
            if (take && do_phase)        phase_reg        <= reg_wdata[7:0];

            // 49,152 words per slot is 3 x 16,384
            // A new split moves the ring, which retires the last record
            if (take && do_split && reg_wdata[6:0] != split_reg)
                clear_toggle <= !clear_toggle;

            if (take && do_split) begin
                split_reg  <= reg_wdata[6:0];
                ring_words <= SDRAM_WORDS - 24'({2'b0, reg_wdata[6:0]} * 9'd3) * 24'd16384;
            end

            if (take && do_table) begin
                tbl_addr     <= reg_addr;
                tbl_wdata    <= reg_wdata;
                table_toggle <= !table_toggle;
            end

            // A set and a clear on the same edge leave the bit set
            error_reg <= (error_reg & ~(take ? error_clear : 10'b0)) | error_set;
        end
    end

    // ========================================================================
    // Error events
    // ========================================================================

    // Core events are stretched to two core cycles, so exactly one enabled
    // edge of the control clock sees each of them.
    logic       event_timeout;
    logic       event_dropped;
    logic       event_guard_l;
    logic       event_guard_r;
    logic       event_pivot;
    logic       event_abort;
    logic       event_overflow;
    logic [6:0] event_now;
    logic [6:0] event_last;
    logic       pivot_last;
    logic       overflow_last;

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            event_last    <= '0;
            pivot_last    <= 1'b0;
            overflow_last <= 1'b0;
        end else begin
            event_last    <= event_now;
            pivot_last    <= solve_zero_pivot;
            overflow_last <= trace_overflow;
        end
    end

    assign event_now = {trace_overflow && !overflow_last,
                        replay_abort,
                        solve_zero_pivot && !pivot_last,
                        guard_r,
                        guard_l,
                        line_dropped,
                        ready_timeout};

    assign {event_overflow, event_abort, event_pivot, event_guard_r, event_guard_l,
            event_dropped, event_timeout} = event_now | event_last;

    assign error_set = {event_overflow,
                        event_abort,
                        take && set_basis_while_busy,
                        take && set_fire_while_busy,
                        event_pivot,
                        event_guard_r,
                        event_guard_l,
                        event_dropped,
                        event_timeout,
                        take && set_profile_range};

    // ========================================================================
    // Core-side pulses and settings
    // ========================================================================

    logic command_seen;
    logic table_seen;
    logic trace_seen;
    logic clear_seen;
    logic command_pulse;
    logic trace_pulse;
    logic ctrl_meta;

    always_ff @(posedge clk_core or negedge rst_ctrl_n) begin
        if (!rst_ctrl_n) begin
            command_seen <= 1'b0;
            table_seen   <= 1'b0;
            trace_seen   <= 1'b0;
            clear_seen   <= 1'b0;
        end else begin
            command_seen <= command_toggle;
            table_seen   <= table_toggle;
            trace_seen   <= trace_toggle;
            clear_seen   <= clear_toggle;
        end
    end

    assign command_pulse = command_toggle != command_seen;
    assign fire_line     = command_pulse && command_bits[0];
    assign run_frame     = command_pulse && command_bits[1];
    assign stop          = command_pulse && command_bits[2];
    assign replay_line   = command_pulse && command_bits[3];
    assign replay_frame  = command_pulse && command_bits[4];
    assign tbl_we        = table_toggle != table_seen;

    assign trace_pulse      = trace_toggle != trace_seen;
    assign trace_arm_cmd    = trace_pulse && trace_bits[0];
    assign trace_stop_cmd   = trace_pulse && trace_bits[1];
    assign trace_upload_cmd = trace_pulse && trace_bits[2];
    assign trace_record_clear = clear_toggle != clear_seen;

    assign trace_group       = trace_select_reg[2:0];
    assign trace_on_transmit = trace_select_reg[8];
    assign trace_on_fault    = trace_select_reg[9];
    assign trace_on_compare  = trace_select_reg[10];
    assign replay_firings    = split_reg;
    assign sdram_phase       = phase_reg;

    always_ff @(posedge clk_core or negedge rst_ctrl_n) begin
        if (!rst_ctrl_n) begin
            ctrl_meta <= 1'b1;
            ctrl_down <= 1'b1;
        end else begin
            ctrl_meta <= 1'b0;
            ctrl_down <= ctrl_meta;
        end
    end

    // The settings follow the registers only while no line runs, so a control
    // reset in mid-line leaves that line on the values it was fired with.
    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            npix          <= 10'd1000;
            nline         <= 7'd127;
            line_select   <= '0;
            dload         <= 16'h0290;
            axial         <= 1'b0;
            capture_delay <= '0;
            window_start  <= 8'd96;
            window_width  <= 8'd8;
            window_guard  <= 8'd2;
            raw_enable    <= 1'b0;
        end else if (!busy) begin
            npix          <= npix_reg;
            nline         <= nline_reg;
            line_select   <= line_select_reg;
            dload         <= dload_reg;
            axial         <= axial_reg;
            capture_delay <= capture_delay_reg;
            window_start  <= window_reg[7:0];
            window_width  <= window_reg[15:8];
            window_guard  <= window_reg[23:16];
            raw_enable    <= raw_enable_reg;
        end
    end

    // ========================================================================
    // SPI engine
    // ========================================================================

    logic [$clog2(SPI_HALF_CYCLES+1)-1:0] spi_tick;
    logic [6:0]  spi_half;
    logic [6:0]  spi_last_half;
    logic        spi_sclk;
    logic        spi_cs_n;
    logic        spi_mosi;
    logic        spi_miso;
    logic        spi_miso_bit;
    logic [31:0] spi_mask;
    logic        spi_step;

    // Half periods run from 0 (select) to 16 x bytes (deselect). MISO is
    // taken on each rising edge and shifted in on the falling edge after it,
    // so MOSI never moves on a rising edge.
    assign spi_last_half = {3'(spi_length[1:0]) + 3'd1, 4'b0};
    assign spi_step      = spi_tick == '0;
    assign spi_miso      = spi_side ? fe_r_spi_miso : fe_l_spi_miso;

    always_comb begin
        case (spi_length[1:0])
            2'd0:    spi_mask = 32'h0000_00FF;
            2'd1:    spi_mask = 32'h0000_FFFF;
            2'd2:    spi_mask = 32'h00FF_FFFF;
            default: spi_mask = 32'hFFFF_FFFF;
        endcase
    end

    always_comb begin
        case (spi_length[1:0])
            2'd0:    spi_mosi = spi_data[7];
            2'd1:    spi_mosi = spi_data[15];
            2'd2:    spi_mosi = spi_data[23];
            default: spi_mosi = spi_data[31];
        endcase
    end

    always_ff @(posedge ctrl_clk or negedge rst_ctrl_n) begin
        if (!rst_ctrl_n) begin
            spi_side     <= 1'b0;
            spi_length   <= '0;
            spi_data     <= '0;
            spi_active   <= 1'b0;
            spi_tick     <= '0;
            spi_half     <= '0;
            spi_sclk     <= 1'b0;
            spi_cs_n     <= 1'b1;
            spi_miso_bit <= 1'b0;
        end else if (ctrl_enable) begin
            if (take && do_spi_data)
                spi_data <= reg_wdata;

            if (take && do_spi_control) begin
                spi_side   <= reg_wdata[1];
                spi_length <= reg_wdata[7:4];
                if (reg_wdata[0]) begin
                    spi_active <= 1'b1;
                    spi_tick   <= $bits(spi_tick)'(SPI_HALF_CYCLES - 1);
                    spi_half   <= '0;
                    spi_cs_n   <= 1'b0;
                end
            end else if (spi_active) begin
                if (spi_step) begin
                    spi_tick <= $bits(spi_tick)'(SPI_HALF_CYCLES - 1);
                    spi_half <= spi_half + 1'b1;
                    if (spi_half == spi_last_half) begin
                        spi_active <= 1'b0;
                        spi_cs_n   <= 1'b1;
                        spi_data   <= spi_data & spi_mask;
                    end else if (!spi_half[0]) begin
                        spi_sclk     <= 1'b1;
                        spi_miso_bit <= spi_miso;
                    end else begin
                        spi_sclk <= 1'b0;
                        spi_data <= {spi_data[30:0], spi_miso_bit};
                    end
                end else begin
                    spi_tick <= spi_tick - 1'b1;
                end
            end
        end
    end

    assign fe_l_spi_sclk = spi_sclk && !spi_side;
    assign fe_r_spi_sclk = spi_sclk && spi_side;
    assign fe_l_spi_cs_n = spi_cs_n || spi_side;
    assign fe_r_spi_cs_n = spi_cs_n || !spi_side;
    assign fe_l_spi_mosi = spi_mosi && !spi_cs_n && !spi_side;
    assign fe_r_spi_mosi = spi_mosi && !spi_cs_n && spi_side;
    assign fe_l_reset_n  = !fe_reset_reg[0];
    assign fe_r_reset_n  = !fe_reset_reg[1];

endmodule
