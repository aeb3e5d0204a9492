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
        .capture_delay    (capture_delay),
        .window_start     (window_start),
        .window_width     (window_width),
        .window_guard     (window_guard),
        .fire_line        (fire_line),
        .run_frame        (run_frame),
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
        .ready_timeout    (ready_timeout),
        .line_dropped     (1'b0),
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

    always @(posedge clk_core) begin
        if (tbl_we) begin
            table_writes++;
            last_tbl_addr  = tbl_addr;
            last_tbl_wdata = tbl_wdata;
        end
        if (fire_line)
            fire_pulses++;
    end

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
        read_check("VERSION",          16'h0001, OK, 32'h0001_0000);
        read_check("STATUS",           16'h0003, OK, 32'h0000_0000);
        read_check("ERROR",            16'h0004, OK, 32'h0000_0000);
        read_check("NPIX",             16'h0005, OK, 32'h0000_03E8);
        read_check("NLINE",            16'h0006, OK, 32'h0000_007F);
        read_check("LINE_SELECT",      16'h0007, OK, 32'h0000_0000);
        read_check("DLOAD",            16'h0008, OK, 32'h0000_0290);
        read_check("CAPTURE_DELAY",    16'h0009, OK, 32'h0000_0000);
        read_check("DROP_COUNT",       16'h000A, OK, 32'h0000_0000);
        read_check("LINE_COUNT",       16'h000B, OK, 32'h0000_0000);
        read_check("WINDOW",           16'h0010, OK, 32'h0002_0860);
        read_check("ARRIVAL_L",        16'h0011, OK, 32'h0000_0000);
        read_check("ARRIVAL_R",        16'h0012, OK, 32'h0000_0000);
        read_check("CYCLES_PER_PIXEL", 16'h0013, OK, 32'h0000_0000);
        read_check("LINE_CYCLES",      16'h0014, OK, 32'h0000_0000);
        read_check("SPI_CONTROL",      16'h0020, OK, 32'h0000_0000);
        read_check("SPI_DATA",         16'h0021, OK, 32'h0000_0000);
        read_check("FE_RESET",         16'h0022, OK, 32'h0000_0000);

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
        read_check("0x000C", 16'h000C, ADDRESS, 32'h0);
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
        if (npix !== 10'd500 || nline !== 7'd12 || dload !== 16'h1234 || capture_delay !== 12'hABC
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
        write_check("REPLAY_LINE",    16'h0002, 32'h8, REFUSED);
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
