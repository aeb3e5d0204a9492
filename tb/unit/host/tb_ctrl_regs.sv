// ============================================================================
// tb_ctrl_regs.sv
// Register map, access types and range checks
// ============================================================================

`timescale 1ps / 1ps

module tb_ctrl_regs;

    localparam logic [1:0] OK      = 2'd0;
    localparam logic [1:0] ADDRESS = 2'd1;
    localparam logic [1:0] REFUSED = 2'd2;
    localparam logic [1:0] BUSY    = 2'd3;

    logic clk_core     = 1'b0;
    logic rst_core_n   = 1'b0;
    logic rst_ctrl_n   = 1'b0;
    logic rst_sample_n = 1'b0;
    logic rst_lane_l_n = 1'b0;
    logic rst_lane_r_n = 1'b0;

    always #10000 clk_core = !clk_core;

    // ========================================================================
    // DUT
    // ========================================================================

    logic        ctrl_clk;
    logic        ctrl_enable;
    logic        reg_valid = 1'b0;
    logic        reg_write = 1'b0;
    logic [15:0] reg_addr  = '0;
    logic [31:0] reg_wdata = '0;
    logic        reg_ready;
    logic        reg_resp_valid;
    logic [1:0]  reg_resp_status;
    logic [31:0] reg_resp_rdata;
    logic        tbl_we;
    logic [15:0] tbl_addr;
    logic [31:0] tbl_wdata;
    logic [9:0]  npix;
    logic [6:0]  nline;
    logic [6:0]  line_select;
    logic [15:0] dload;
    logic        axial;
    logic [11:0] capture_delay;
    logic [7:0]  window_start;
    logic [7:0]  window_width;
    logic [7:0]  window_guard;
    logic        fire_line;
    logic        run_frame;
    logic        stop;
    logic        ctrl_down;
    logic        busy = 1'b0;
    logic        failed_l = 1'b0;
    logic        guard_l  = 1'b0;
    logic        ready_timeout = 1'b0;
    logic        spi_sclk_l;
    logic        spi_mosi_l;
    logic        spi_cs_n_l;
    logic        spi_miso_l;
    logic        spi_sclk_r;
    logic        spi_mosi_r;
    logic        spi_cs_n_r;
    logic        fe_l_reset_n;
    logic        fe_r_reset_n;
    logic        raw_enable;
    logic        replay_line;
    logic        replay_frame;
    logic        sdram_ready   = 1'b0;
    logic        sdram_down    = 1'b1;
    logic        replay_active = 1'b0;
    logic        replay_abort  = 1'b0;
    logic [6:0]  replay_firings;
    logic [7:0]  sdram_phase;
    logic [2:0]  trace_group;
    logic        trace_on_transmit;
    logic        trace_on_fault;
    logic        trace_on_compare;
    logic [31:0] trace_mask;
    logic [31:0] trace_value;
    logic [22:0] trace_pre;
    logic [22:0] trace_post;
    logic [23:0] ring_words;
    logic        trace_arm_cmd;
    logic        trace_stop_cmd;
    logic        trace_upload_cmd;
    logic        trace_record_clear;
    logic        trace_arm_taken  = 1'b0;
    logic        trace_arm_failed = 1'b0;
    logic        trace_armed      = 1'b0;
    logic        trace_triggered  = 1'b0;
    logic        trace_done       = 1'b0;
    logic        trace_uploading  = 1'b0;
    logic        trace_overflow   = 1'b0;
    logic [23:0] trace_length     = '0;
    logic [22:0] trace_trigger    = '0;

    clock_divider #(
        .RATIO (2)
    ) ctrl_divider (
        .clk        (clk_core),
        .rst_n      (rst_ctrl_n),
        .div_clk    (ctrl_clk),
        .div_enable (ctrl_enable)
    );

    ctrl_regs dut (
        .clk_core         (clk_core),
        .rst_core_n       (rst_core_n),
        .ctrl_clk         (ctrl_clk),
        .ctrl_enable      (ctrl_enable),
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
        .frame_active     (1'b0),
        .sram_owned       (1'b0),
        .current_line     (7'd0),
        .drop_count       (16'd0),
        .line_count       (32'd0),
        .cycles_per_pixel (32'd0),
        .line_cycles      (32'd0),
        .aligned_l        (1'b0),
        .aligned_r        (1'b0),
        .failed_l         (failed_l),
        .failed_r         (1'b0),
        .guard_l          (guard_l),
        .guard_r          (1'b0),
        .arrival_l        (32'd0),
        .arrival_r        (32'd0),
        .sdram_ready      (sdram_ready),
        .sdram_down       (sdram_down),
        .replay_active    (replay_active),
        .replay_firings   (replay_firings),
        .sdram_phase      (sdram_phase),
        .sdram_phase_applied (sdram_phase),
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
        .trace_arm_taken  (trace_arm_taken),
        .trace_arm_failed (trace_arm_failed),
        .trace_armed      (trace_armed),
        .trace_triggered  (trace_triggered),
        .trace_done       (trace_done),
        .trace_uploading  (trace_uploading),
        .trace_overflow   (trace_overflow),
        .trace_length     (trace_length),
        .trace_trigger    (trace_trigger),
        .ready_timeout    (ready_timeout),
        .line_dropped     (1'b0),
        .replay_abort     (replay_abort),
        .solve_zero_pivot (1'b0),
        .fe_l_spi_sclk    (spi_sclk_l),
        .fe_l_spi_mosi    (spi_mosi_l),
        .fe_l_spi_cs_n    (spi_cs_n_l),
        .fe_l_spi_miso    (spi_miso_l),
        .fe_r_spi_sclk    (spi_sclk_r),
        .fe_r_spi_mosi    (spi_mosi_r),
        .fe_r_spi_cs_n    (spi_cs_n_r),
        .fe_r_spi_miso    (1'b0),
        .fe_l_reset_n     (fe_l_reset_n),
        .fe_r_reset_n     (fe_r_reset_n)
    );

    // ========================================================================
    // Bus master and checks
    // ========================================================================

    int          errors = 0;
    int          plant  = 0;
    logic [1:0]  status;
    logic [31:0] rdata;

    // Every bus signal changes and is sampled only on an enabled edge
    task automatic enabled_edge();
        @(posedge clk_core);
        while (!ctrl_enable)
            @(posedge clk_core);
    endtask

    task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data);
        enabled_edge();
        reg_valid <= 1'b1;
        reg_write <= write;
        reg_addr  <= address;
        reg_wdata <= data;
        enabled_edge();
        while (!reg_ready)
            enabled_edge();
        reg_valid <= 1'b0;
        enabled_edge();
        while (!reg_resp_valid)
            enabled_edge();
        status = reg_resp_status;
        rdata  = reg_resp_rdata;
    endtask

    task automatic check(input string name, input logic [1:0] want_status, input logic [31:0] want_data);
        if (status !== want_status || rdata !== want_data) begin
            errors++;
            $display("regs: ERROR %s: status %0d data %08h, expected status %0d data %08h",
                     name, status, rdata, want_status, want_data);
        end
    endtask

    task automatic read_check(input string name, input logic [15:0] address,
                              input logic [1:0] want_status, input logic [31:0] want_data);
        access(1'b0, address, 32'h0);
        check(name, want_status, want_data);
    endtask

    task automatic write_check(input string name, input logic [15:0] address, input logic [31:0] data,
                               input logic [1:0] want_status);
        access(1'b1, address, data);
        check(name, want_status, 32'h0);
    endtask

    // Table writes seen on the port
    int          table_writes = 0;
    logic [15:0] last_tbl_addr;
    logic [31:0] last_tbl_wdata;
    int          fire_pulses = 0;
    int          replay_line_pulses  = 0;
    int          replay_frame_pulses = 0;
    int          arm_pulses    = 0;
    int          stop_pulses   = 0;
    int          upload_pulses = 0;
    int          clear_pulses  = 0;

    always @(posedge clk_core) begin
        if (tbl_we) begin
            table_writes++;
            last_tbl_addr  = tbl_addr;
            last_tbl_wdata = tbl_wdata;
        end
        if (fire_line)
            fire_pulses++;
        if (replay_line)
            replay_line_pulses++;
        if (replay_frame)
            replay_frame_pulses++;
        if (trace_arm_cmd)
            arm_pulses++;
        if (trace_stop_cmd)
            stop_pulses++;
        if (trace_upload_cmd)
            upload_pulses++;
        if (trace_record_clear)
            clear_pulses++;
    end

    // SDRAM side of the ARM handshake: answer after arm_delay core cycles with
    // taken or failed, or not at all
    int  arm_delay  = 40;
    int  arm_answer = 1;
    time arm_answer_time;

    always @(posedge clk_core) begin
        if (trace_arm_cmd && arm_answer != 0) begin
            repeat (arm_delay) @(posedge clk_core);
            arm_answer_time = $time;
            if (arm_answer == 1) begin
                trace_arm_taken <= 1'b1;
                trace_armed     <= 1'b1;
            end else begin
                trace_arm_failed <= 1'b1;
            end
            @(posedge clk_core);
            trace_arm_taken  <= 1'b0;
            trace_arm_failed <= 1'b0;
        end
    end

    task automatic check_count(input string name, input int count, input int want);
        if (count != want) begin
            errors++;
            $display("regs: ERROR %s: %0d, expected %0d", name, count, want);
        end
    endtask

    task automatic table_write(input string name, input logic [15:0] address, input logic [31:0] data,
                               input logic [1:0] want_status);
        int writes_before;
        writes_before = table_writes;
        write_check(name, address, data, want_status);
        repeat (4) @(posedge clk_core);
        if (want_status == OK && (table_writes != writes_before + 1 || last_tbl_addr !== address
                                  || last_tbl_wdata !== data)) begin
            errors++;
            $display("regs: ERROR %s: table port wrote %0d times, %04h %08h", name,
                     table_writes - writes_before, last_tbl_addr, last_tbl_wdata);
        end
        if (want_status != OK && table_writes != writes_before) begin
            errors++;
            $display("regs: ERROR %s: refused write reached the table port", name);
        end
    endtask

    // ========================================================================
    // SPI device
    // ========================================================================

    logic [31:0] spi_received = '0;
    logic [31:0] spi_reply    = 32'h00A5_C33C;
    int          spi_bits     = 0;

    assign spi_miso_l = spi_reply[31];

    always @(posedge spi_sclk_l) begin
        if (!spi_cs_n_l) begin
            spi_received <= {spi_received[30:0], spi_mosi_l};
            spi_bits     <= spi_bits + 1;
        end
    end

    always @(negedge spi_sclk_l) begin
        if (!spi_cs_n_l)
            spi_reply <= {spi_reply[30:0], 1'b0};
    end

    // ========================================================================
    // Cases
    // ========================================================================

    initial begin
        logic [15:0] address;
        logic [31:0] in_range;

        void'($value$plusargs("plant=%d", plant));
        #50_000;
        rst_ctrl_n   = 1'b1;
        rst_core_n   = 1'b1;
        rst_sample_n = 1'b1;
        rst_lane_l_n = 1'b1;
        rst_lane_r_n = 1'b1;

        // Reset values of every readable register
        read_check("ID",               16'h0000, OK, 32'h4D56_4246);
        read_check("VERSION",          16'h0001, OK, 32'h0002_0000);
        read_check("STATUS",           16'h0003, OK, 32'h0000_0000);
        read_check("ERROR",            16'h0004, OK, 32'h0000_0000);
        read_check("NPIX",             16'h0005, OK, 32'h0000_03E8);
        read_check("NLINE",            16'h0006, OK, 32'h0000_007F);
        read_check("LINE_SELECT",      16'h0007, OK, 32'h0000_0000);
        read_check("DLOAD",            16'h0008, OK, 32'h0000_0290);
        read_check("CAPTURE_DELAY",    16'h0009, OK, 32'h0000_0000);
        read_check("DROP_COUNT",       16'h000A, OK, 32'h0000_0000);
        read_check("LINE_COUNT",       16'h000B, OK, 32'h0000_0000);
        read_check("AXIAL",            16'h000C, OK, 32'h0000_0000);
        read_check("WINDOW",           16'h0010, OK, 32'h0002_0860);
        read_check("ARRIVAL_L",        16'h0011, OK, 32'h0000_0000);
        read_check("ARRIVAL_R",        16'h0012, OK, 32'h0000_0000);
        read_check("CYCLES_PER_PIXEL", 16'h0013, OK, 32'h0000_0000);
        read_check("LINE_CYCLES",      16'h0014, OK, 32'h0000_0000);
        read_check("SPI_CONTROL",      16'h0020, OK, 32'h0000_0000);
        read_check("SPI_DATA",         16'h0021, OK, 32'h0000_0000);
        read_check("FE_RESET",         16'h0022, OK, 32'h0000_0000);
        read_check("TRACE_STATUS",     16'h0031, OK, 32'h0000_0000);
        read_check("TRACE_SELECT",     16'h0032, OK, 32'h0000_0000);
        read_check("TRACE_MASK",       16'h0033, OK, 32'h0000_0000);
        read_check("TRACE_VALUE",      16'h0034, OK, 32'h0000_0000);
        read_check("TRACE_PRE",        16'h0035, OK, 32'h0000_0000);
        read_check("TRACE_POST",       16'h0036, OK, 32'h0000_0001);
        read_check("TRACE_LENGTH",     16'h0037, OK, 32'h0000_0000);
        read_check("TRACE_TRIGGER",    16'h0038, OK, 32'h0000_0000);
        read_check("SDRAM_SPLIT",      16'h0039, OK, 32'h0000_0012);
        read_check("RAW_CONTROL",      16'h003A, OK, 32'h0000_0000);
        read_check("SDRAM_PHASE",      16'h003C, OK, 32'h0003_0003);
        read_check("SDRAM_STATUS",     16'h003B, OK, 32'h0000_0000);
        if (ring_words !== 24'd7_503_872 || replay_firings !== 7'd18) begin
            errors++;
            $display("regs: ERROR reset ring_words %0d, replay_firings %0d", ring_words, replay_firings);
        end

        // Read-only registers refuse writes and keep their value
        write_check("ID write",      16'h0000, 32'h1, REFUSED);
        read_check("ID kept",        16'h0000, OK, 32'h4D56_4246);
        write_check("VERSION write", 16'h0001, 32'h1, REFUSED);
        write_check("STATUS write",  16'h0003, 32'h1, REFUSED);
        write_check("DROP write",    16'h000A, 32'h1, REFUSED);
        write_check("LINES write",   16'h000B, 32'h1, REFUSED);
        write_check("ARRIVAL_L write", 16'h0011, 32'h1, REFUSED);
        write_check("ARRIVAL_R write", 16'h0012, 32'h1, REFUSED);
        write_check("CPP write",     16'h0013, 32'h1, REFUSED);
        write_check("LINE_CYCLES write", 16'h0014, 32'h1, REFUSED);

        // Write-only registers refuse reads
        read_check("CONTROL read", 16'h0002, REFUSED, 32'h0);
        read_check("BASIS read",   16'h1000, REFUSED, 32'h0);
        read_check("COEF read",    16'h117F, REFUSED, 32'h0);
        read_check("PROFILE read", 16'h4000, REFUSED, 32'h0);

        // Addresses with no register
        read_check("0x000D", 16'h000D, ADDRESS, 32'h0);
        read_check("0x0015", 16'h0015, ADDRESS, 32'h0);
        read_check("0x0023", 16'h0023, ADDRESS, 32'h0);
        write_check("0x1040", 16'h1040, 32'h0, ADDRESS);
        write_check("0x1180", 16'h1180, 32'h0, ADDRESS);
        write_check("0x43E8", 16'h43E8, 32'h100, ADDRESS);
        write_check("0x7FFF", 16'h7FFF, 32'h100, ADDRESS);
        write_check("0x8000", 16'h8000, 32'h100, ADDRESS);

        // Read-write registers, reserved bits ignored
        write_check("NPIX",        16'h0005, 32'hFFFF_FC00 | 32'd500, OK);
        read_check("NPIX back",    16'h0005, OK, 32'd500);
        write_check("NPIX 0",      16'h0005, 32'd0, REFUSED);
        write_check("NPIX 1001",   16'h0005, 32'd1001, REFUSED);
        read_check("NPIX kept",    16'h0005, OK, 32'd500);
        write_check("NLINE",       16'h0006, 32'd12, OK);
        write_check("NLINE 0",     16'h0006, 32'd0, REFUSED);
        read_check("NLINE back",   16'h0006, OK, 32'd12);
        write_check("LINE_SELECT", 16'h0007, 32'd126, OK);
        write_check("LINE_SELECT 127", 16'h0007, 32'd127, REFUSED);
        read_check("LINE_SELECT back", 16'h0007, OK, 32'd126);
        write_check("DLOAD",       16'h0008, 32'hFFFF_1234, OK);
        read_check("DLOAD back",   16'h0008, OK, 32'h0000_1234);
        write_check("AXIAL",       16'h000C, 32'h0000_0001, OK);
        read_check("AXIAL back",   16'h000C, OK, 32'h0000_0001);
        write_check("AXIAL 2",     16'h000C, 32'h0000_0002, REFUSED);
        write_check("AXIAL high",  16'h000C, 32'h8000_0000, REFUSED);
        read_check("AXIAL kept",   16'h000C, OK, 32'h0000_0001);
        write_check("CAPTURE_DELAY", 16'h0009, 32'h0000_FABC, OK);
        read_check("CAPTURE_DELAY back", 16'h0009, OK, 32'h0000_0ABC);
        write_check("WINDOW",      16'h0010, 32'hFF02_0405, OK);
        read_check("WINDOW back",  16'h0010, OK, 32'h0002_0405);
        write_check("WINDOW width 0", 16'h0010, 32'h0001_0000, REFUSED);
        write_check("WINDOW 7+2x3", 16'h0010, 32'h0003_0700, REFUSED);
        write_check("WINDOW 6+2x3", 16'h0010, 32'h0003_0600, OK);
        write_check("FE_RESET",    16'h0022, 32'hFFFF_FFFE, OK);
        read_check("FE_RESET back", 16'h0022, OK, 32'h0000_0002);
        if (fe_l_reset_n !== 1'b1 || fe_r_reset_n !== 1'b0) begin
            errors++;
            $display("regs: ERROR FE_RESET pins %b %b", fe_l_reset_n, fe_r_reset_n);
        end
        repeat (4) @(posedge clk_core);
        if (npix !== 10'd500 || nline !== 7'd12 || dload !== 16'h1234 || axial !== 1'b1 || capture_delay !== 12'hABC
            || window_width !== 8'd6 || window_guard !== 8'd3) begin
            errors++;
            $display("regs: ERROR line settings not passed to the core");
        end

        // Profile range, bounds in and out
        in_range = plant == 1 ? 32'd47 : 32'd48;
        table_write("PROFILE 48",     16'h4000, in_range, OK);
        table_write("PROFILE 49087",  16'h7FE7, 32'd49087, OK);
        table_write("PROFILE 47",     16'h4001, 32'd47, REFUSED);
        table_write("PROFILE 49088",  16'h4002, 32'd49088, REFUSED);
        table_write("PROFILE high",   16'h4003, 32'h0001_0100, REFUSED);
        read_check("PROFILE_RANGE",   16'h0004, OK, 32'h0000_0001);
        write_check("ERROR clear",    16'h0004, 32'hFFFF_FFFF, OK);
        read_check("ERROR cleared",   16'h0004, OK, 32'h0);
        table_write("BASIS",          16'h103F, 32'h8000_7FFF, OK);
        table_write("COEF",           16'h1100, 32'h1234_5678, OK);

        // Busy: tables, line registers and fire refused
        busy = 1'b1;
        table_write("BASIS busy",     16'h1000, 32'h1, REFUSED);
        table_write("PROFILE busy",   16'h4000, 32'd5, REFUSED);
        read_check("BASIS_WHILE_BUSY", 16'h0004, OK, 32'h0000_0080);
        write_check("NPIX busy",      16'h0005, 32'd100, REFUSED);
        write_check("WINDOW busy",    16'h0010, 32'h0000_0100, REFUSED);
        write_check("AXIAL busy",     16'h000C, 32'h0000_0000, REFUSED);
        read_check("AXIAL busy kept", 16'h000C, OK, 32'h0000_0001);
        write_check("LINE_SELECT busy", 16'h0007, 32'd3, OK);
        write_check("FIRE busy",      16'h0002, 32'h1, REFUSED);
        read_check("FIRE_WHILE_BUSY", 16'h0004, OK, 32'h0000_00C0);
        write_check("STOP busy",      16'h0002, 32'h4, OK);
        busy = 1'b0;
        write_check("ERROR clear 7",  16'h0004, 32'h0000_0080, OK);
        read_check("ERROR bit 6 kept", 16'h0004, OK, 32'h0000_0040);

        // Commands
        write_check("CONTROL zero",   16'h0002, 32'h0, OK);
        write_check("CONTROL two",    16'h0002, 32'h3, REFUSED);
        write_check("REPLAY_LINE no SDRAM", 16'h0002, 32'h8, BUSY);
        write_check("FIRE_LINE",      16'h0002, 32'h1, OK);
        repeat (4) @(posedge clk_core);
        if (fire_pulses != 1) begin
            errors++;
            $display("regs: ERROR %0d fire pulses", fire_pulses);
        end

        // Events from the core set their bits
        @(posedge clk_core);
        ready_timeout <= 1'b1;
        @(posedge clk_core);
        ready_timeout <= 1'b0;
        failed_l      <= 1'b1;
        guard_l       <= 1'b1;
        @(posedge clk_core);
        guard_l       <= 1'b0;
        repeat (4) @(posedge clk_core);
        read_check("events", 16'h0004, OK, 32'h0000_004A);

        // SPI, two bytes on the left side
        write_check("SPI_DATA",       16'h0021, 32'hFFFF_5AC3, OK);
        write_check("SPI length 4",   16'h0020, 32'h0000_0041, REFUSED);
        spi_reply = 32'hE14B_0000;
        write_check("SPI start",      16'h0020, 32'h0000_0011, OK);
        read_check("SPI running",     16'h0020, OK, 32'h0000_0011);
        write_check("SPI_DATA busy",  16'h0021, 32'h0, BUSY);
        write_check("SPI_CONTROL busy", 16'h0020, 32'h0, BUSY);
        repeat (200) @(posedge clk_core);
        read_check("SPI done",        16'h0020, OK, 32'h0000_0010);
        read_check("SPI read data",   16'h0021, OK, 32'h0000_E14B);
        if (spi_bits != 16 || spi_received[15:0] !== 16'h5AC3) begin
            errors++;
            $display("regs: ERROR SPI device got %0d bits, %04h", spi_bits, spi_received[15:0]);
        end

        // ====================================================================
        // SDRAM split, raw dump and replay
        // ====================================================================

        write_check("SDRAM_SPLIT 128",   16'h0039, 32'd128, REFUSED);
        write_check("SDRAM_SPLIT 0",     16'h0039, 32'd0, REFUSED);
        repeat (2) @(posedge clk_core);
        check_count("ring words, split 0 refused", ring_words, 7_503_872);
        check_count("record clear, refused split", clear_pulses, 0);
        write_check("SDRAM_SPLIT 18",    16'h0039, 32'd18, OK);
        repeat (4) @(posedge clk_core);
        check_count("record clear, same split", clear_pulses, 0);
        write_check("SDRAM_SPLIT 127",   16'h0039, 32'd127, OK);
        repeat (4) @(posedge clk_core);
        check_count("ring words, split 127", ring_words, 2_146_304);
        check_count("record clear, new split", clear_pulses, 1);
        busy = 1'b1;
        write_check("SDRAM_SPLIT busy",  16'h0039, 32'd18, REFUSED);
        write_check("RAW_CONTROL busy",  16'h003A, 32'd1, REFUSED);
        busy = 1'b0;
        replay_active = 1'b1;
        write_check("SDRAM_SPLIT replay", 16'h0039, 32'd18, REFUSED);
        read_check("SDRAM_STATUS replay", 16'h003B, OK, 32'h0000_0002);
        replay_active = 1'b0;
        write_check("SDRAM_SPLIT 18",    16'h0039, 32'd18, OK);
        read_check("SDRAM_SPLIT back",   16'h0039, OK, 32'd18);
        write_check("RAW_CONTROL",       16'h003A, 32'hFFFF_FFFF, OK);
        read_check("RAW_CONTROL back",   16'h003A, OK, 32'd1);

        // SDRAM clock trim, -14 to 9 steps, taken while busy
        write_check("SDRAM_PHASE -15",   16'h003C, 32'hFFFF_FFF1, REFUSED);
        write_check("SDRAM_PHASE 10",    16'h003C, 32'h0000_000A, REFUSED);
        write_check("SDRAM_PHASE -128",  16'h003C, 32'h0000_0080, REFUSED);
        read_check("SDRAM_PHASE kept",   16'h003C, OK, 32'h0003_0003);
        write_check("SDRAM_PHASE -14",   16'h003C, 32'hFFFF_FFF2, OK);
        read_check("SDRAM_PHASE -14",    16'h003C, OK, 32'h00F2_00F2);
        busy = 1'b1;
        write_check("SDRAM_PHASE 9",     16'h003C, 32'h0000_0109, OK);
        busy = 1'b0;
        read_check("SDRAM_PHASE 9",      16'h003C, OK, 32'h0009_0009);
        write_check("SDRAM_PHASE 3",     16'h003C, 32'h0000_0003, OK);
        repeat (2) @(posedge clk_core);
        if (raw_enable !== 1'b1) begin
            errors++;
            $display("regs: ERROR raw_enable not passed to the core");
        end

        // Replay needs the SDRAM domain up and a slot inside the replay region
        write_check("ERROR clear all",   16'h0004, 32'h3FF, OK);
        sdram_ready = 1'b1;
        write_check("REPLAY_LINE SDRAM down", 16'h0002, 32'h8, BUSY);
        sdram_down = 1'b0;
        read_check("SDRAM_STATUS ready", 16'h003B, OK, 32'h0000_0001);
        write_check("LINE_SELECT 18",    16'h0007, 32'd18, OK);
        write_check("REPLAY_LINE slot 18", 16'h0002, 32'h8, REFUSED);
        write_check("LINE_SELECT 17",    16'h0007, 32'd17, OK);
        write_check("REPLAY_LINE slot 17", 16'h0002, 32'h8, OK);
        write_check("NLINE 19",          16'h0006, 32'd19, OK);
        write_check("REPLAY_FRAME 19",   16'h0002, 32'h10, REFUSED);
        write_check("NLINE 18",          16'h0006, 32'd18, OK);
        write_check("REPLAY_FRAME 18",   16'h0002, 32'h10, OK);
        write_check("REPLAY two bits",   16'h0002, 32'h18, REFUSED);
        read_check("no error from slot checks", 16'h0004, OK, 32'h0);
        busy = 1'b1;
        write_check("REPLAY_LINE busy",  16'h0002, 32'h8, REFUSED);
        read_check("replay FIRE_WHILE_BUSY", 16'h0004, OK, 32'h0000_0040);
        busy = 1'b0;
        repeat (4) @(posedge clk_core);
        check_count("REPLAY_LINE pulses", replay_line_pulses, 1);
        check_count("REPLAY_FRAME pulses", replay_frame_pulses, 1);

        // ERROR bits 8 and 9
        write_check("ERROR clear 6",     16'h0004, 32'h40, OK);
        @(posedge clk_core);
        replay_abort <= 1'b1;
        @(posedge clk_core);
        replay_abort <= 1'b0;
        repeat (4) @(posedge clk_core);
        read_check("REPLAY_ABORT",       16'h0004, OK, 32'h0000_0100);
        trace_overflow <= 1'b1;
        repeat (4) @(posedge clk_core);
        read_check("TRACE_OVERFLOW",     16'h0004, OK, 32'h0000_0300);
        write_check("ERROR clear 8",     16'h0004, 32'h100, OK);
        read_check("ERROR bit 9 kept",   16'h0004, OK, 32'h0000_0200);
        write_check("ERROR clear 9",     16'h0004, 32'h200, OK);
        read_check("overflow level sets no bit again", 16'h0004, OK, 32'h0);
        trace_overflow <= 1'b0;

        // ====================================================================
        // Trace
        // ====================================================================

        read_check("TRACE_CONTROL read", 16'h0030, REFUSED, 32'h0);
        write_check("TRACE_CONTROL 0",   16'h0030, 32'h0, REFUSED);
        write_check("TRACE_CONTROL 3",   16'h0030, 32'h3, REFUSED);
        write_check("TRACE_SELECT",      16'h0032, 32'hFFFF_FFFF, OK);
        read_check("TRACE_SELECT back",  16'h0032, OK, 32'h0000_0707);
        write_check("TRACE_MASK",        16'h0033, 32'hF0F0_1234, OK);
        write_check("TRACE_VALUE",       16'h0034, 32'h0F0F_4321, OK);
        write_check("TRACE_POST 0",      16'h0036, 32'h0080_0000, REFUSED);
        write_check("TRACE_PRE",         16'h0035, 32'hFF72_8000, OK);
        read_check("TRACE_PRE back",     16'h0035, OK, 32'h0072_8000);
        if (trace_group !== 3'd7 || !trace_on_transmit || !trace_on_fault || !trace_on_compare
            || trace_mask !== 32'hF0F0_1234 || trace_value !== 32'h0F0F_4321) begin
            errors++;
            $display("regs: ERROR trace settings not passed to the core");
        end

        // PRE + POST against the ring of 7,503,872 words
        sdram_ready = 1'b0;
        write_check("PRE ring-1",        16'h0035, 32'd7_503_871, OK);
        write_check("POST 1",            16'h0036, 32'd1, OK);
        write_check("ARM not ready",     16'h0030, 32'h1, REFUSED);
        sdram_ready = 1'b1;
        write_check("POST 2",            16'h0036, 32'd2, OK);
        write_check("ARM above ring",    16'h0030, 32'h1, REFUSED);
        write_check("UPLOAD not done",   16'h0030, 32'h4, REFUSED);
        write_check("PRE ring-2",        16'h0035, 32'd7_503_870, OK);
        check_count("ARM pulses before", arm_pulses, 0);

        // ARM answered only after the SDRAM side took it
        arm_answer      = 1;
        arm_answer_time = 0;
        access(1'b1, 16'h0030, 32'h1);
        check("ARM taken", OK, 32'h0);
        if (arm_answer_time == 0 || $time < arm_answer_time) begin
            errors++;
            $display("regs: ERROR ARM answered before the arm was taken");
        end
        check_count("ARM pulses", arm_pulses, 1);

        // Armed: settings, split, ARM and UPLOAD refused
        trace_triggered = 1'b1;
        trace_length    = 24'd1234;
        trace_trigger   = 23'd56;
        read_check("TRACE_STATUS armed", 16'h0031, OK, 32'h0000_0023);
        read_check("TRACE_LENGTH",     16'h0037, OK, 32'd1234);
        trace_length = 24'd8_388_608;
        read_check("TRACE_LENGTH whole SDRAM", 16'h0037, OK, 32'd8_388_608);
        read_check("TRACE_TRIGGER",    16'h0038, OK, 32'd56);
        write_check("SELECT armed",    16'h0032, 32'h1, REFUSED);
        write_check("MASK armed",      16'h0033, 32'h1, REFUSED);
        write_check("VALUE armed",     16'h0034, 32'h1, REFUSED);
        write_check("PRE armed",       16'h0035, 32'h1, REFUSED);
        write_check("POST armed",      16'h0036, 32'h1, REFUSED);
        write_check("SPLIT armed",     16'h0039, 32'd5, REFUSED);
        write_check("ARM armed",       16'h0030, 32'h1, REFUSED);
        write_check("UPLOAD armed",    16'h0030, 32'h4, REFUSED);
        write_check("STOP armed",      16'h0030, 32'h2, OK);
        trace_armed = 1'b0;
        trace_done  = 1'b1;
        write_check("UPLOAD done",     16'h0030, 32'h4, OK);
        trace_uploading = 1'b1;
        write_check("UPLOAD uploading", 16'h0030, 32'h4, REFUSED);
        write_check("ARM uploading",   16'h0030, 32'h1, REFUSED);
        write_check("SPLIT uploading", 16'h0039, 32'd5, REFUSED);
        trace_uploading = 1'b0;
        repeat (4) @(posedge clk_core);
        check_count("STOP pulses", stop_pulses, 1);
        check_count("UPLOAD pulses", upload_pulses, 1);

        // ARM failed on the SDRAM side, then no answer before a core reset
        arm_answer = 2;
        write_check("ARM failed",      16'h0030, 32'h1, BUSY);
        trace_armed = 1'b0;
        arm_answer  = 0;
        fork
            access(1'b1, 16'h0030, 32'h1);
            begin
                repeat (200) @(posedge clk_core);
                rst_core_n = 1'b0;
            end
        join
        check("ARM cut by a core reset", BUSY, 32'h0);
        rst_core_n = 1'b1;
        arm_answer = 1;
        repeat (8) @(posedge clk_core);
        access(1'b1, 16'h0030, 32'h1);
        check("ARM after the core reset", OK, 32'h0);
        trace_armed = 1'b0;
        trace_done  = 1'b0;

        // Core domain in reset
        rst_core_n = 1'b0;
        repeat (4) @(posedge clk_core);
        read_check("STATUS core reset",  16'h0003, BUSY, 32'h0);
        write_check("FIRE core reset",   16'h0002, 32'h1, BUSY);
        table_write("BASIS core reset",  16'h1000, 32'h1, BUSY);
        read_check("LINE_COUNT core reset", 16'h000B, BUSY, 32'h0);
        read_check("NPIX core reset",    16'h0005, OK, 32'd500);
        rst_core_n = 1'b1;
        access(1'b0, 16'h0003, 32'h0);
        check("STATUS after core reset", OK, 32'h0000_0008);

        // Sample and lane domains in reset
        rst_sample_n = 1'b0;
        repeat (4) @(posedge clk_core);
        write_check("FIRE sample reset", 16'h0002, 32'h2, BUSY);
        rst_sample_n = 1'b1;
        rst_lane_l_n = 1'b0;
        repeat (4) @(posedge clk_core);
        read_check("ARRIVAL_L lane reset", 16'h0011, BUSY, 32'h0);
        read_check("ARRIVAL_R lane reset", 16'h0012, OK, 32'h0);
        rst_lane_l_n = 1'b1;

        // Control reset returns the registers to their reset values
        rst_ctrl_n = 1'b0;
        repeat (4) @(posedge clk_core);
        if (reg_ready !== 1'b0 || ctrl_down !== 1'b1) begin
            errors++;
            $display("regs: ERROR bus ready in control reset");
        end
        rst_ctrl_n = 1'b1;
        read_check("NPIX after control reset", 16'h0005, OK, 32'h0000_03E8);

        if (errors == 0)
            $display("tb_ctrl_regs: PASS");
        else
            $display("tb_ctrl_regs: FAIL, %0d errors", errors);
        $finish;
    end

endmodule
