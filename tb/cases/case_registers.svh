// ============================================================================
// case_registers.svh
// Register rules, host commands, SPI and four-state cases
// ============================================================================

// ----------------------------------------------------------------------------
// Profile range and busy rules
// ----------------------------------------------------------------------------
task automatic expect_error_bit(input int index, input bit expected, input string what);
    logic [31:0] value;
    read_reg(REG_ERROR, value);
    if (value[index] !== expected)
        fail($sformatf("%s: ERROR reads %08h, bit %0d expected %b", what, value, index, expected));
    if (value != 32'h0)
        write_reg(REG_ERROR, value);
endtask

task automatic case_profile_range();
    bit ok;
    int first;
    logic [15:0] entry;
    logic [31:0] original;

    read_timing_plusargs();
    prepare("profile_range", -1, ok);
    if (!ok)
        return;

    // Edge channel 0 (h 15) at pixel 0
    entry = TABLE_PROFILE + 16'(1024 * 15);
    original = data.profile_word(15, 0);

    // Just inside the range, accepted
    write_reg(entry, 32'h0000_0030);
    expect_error_bit(ERROR_PROFILE_RANGE, 1'b0, "delay of 3 samples");
    write_reg(entry, 32'h0000_BFBF);
    expect_error_bit(ERROR_PROFILE_RANGE, 1'b0, "delay of 3,067 samples and 15/16");
    write_reg(entry, original);

    // Just outside, refused and not stored
    write_reg(entry, 32'h0000_002F, RESP_REFUSED);
    expect_error_bit(ERROR_PROFILE_RANGE, 1'b1, "delay below 3 samples");
    write_reg(entry, 32'h0000_BFC0, RESP_REFUSED);
    expect_error_bit(ERROR_PROFILE_RANGE, 1'b1, "delay of 3,068 samples");
    write_reg(entry, 32'h0001_0100, RESP_REFUSED);
    expect_error_bit(ERROR_PROFILE_RANGE, 1'b1, "upper half not zero");
    write_reg(TABLE_PROFILE + 16'd1000, 32'h0000_0100, RESP_ADDRESS);
    write_reg(TABLE_PROFILE + 16'(1024 * 15 + 1023), 32'h0000_0100, RESP_ADDRESS);

    // Busy rules while the line runs
    first = usb.lines_received;
    plan_clear();
    plan_firing(0);
    write_reg(REG_LINE_SELECT, 0);
    write_reg(REG_CONTROL, CONTROL_FIRE_LINE);
    write_reg(TABLE_BASIS, 32'h1234_5678, RESP_REFUSED);
    write_reg(entry, 32'h0000_0100, RESP_REFUSED);
    expect_error_bit(ERROR_BASIS_WHILE_BUSY, 1'b1, "table write while busy");
    write_reg(entry, 32'h0000_002F, RESP_REFUSED);
    expect_error_bit(ERROR_PROFILE_RANGE, 1'b0, "busy check ahead of the range check");
    write_reg(REG_CONTROL, CONTROL_FIRE_LINE, RESP_REFUSED);
    expect_error_bit(ERROR_FIRE_WHILE_BUSY, 1'b1, "fire while busy");
    write_reg(REG_NPIX, 7, RESP_REFUSED);
    expect_no_errors("line register write while busy");

    // Pixels match the model, so no refused word was stored
    usb.wait_lines(first + 1, 64'd2_500_000_000, ok);
    if (!ok)
        fail("no line packet");
    else
        check_line(first, 0, usb.expected_npix);
    wait_idle(200.0);
    expect_reg(REG_NPIX, 32'h3FF, usb.expected_npix, "NPIX unchanged by the refused write");

    // Access types and ranges
    write_reg(REG_ID, 32'h0, RESP_REFUSED);
    read_reg(REG_CONTROL, original, RESP_REFUSED);
    read_reg(16'h00FF, original, RESP_ADDRESS);
    write_reg(REG_CONTROL, 32'h3, RESP_REFUSED);
    // A replay of a slot outside the replay region (18 slots after reset)
    write_reg(REG_LINE_SELECT, 20);
    write_reg(REG_CONTROL, CONTROL_REPLAY_LINE, RESP_REFUSED);
    write_reg(REG_LINE_SELECT, 0);
    write_reg(REG_NPIX, 0, RESP_REFUSED);
    write_reg(REG_NPIX, 1001, RESP_REFUSED);
    write_reg(REG_NLINE, 0, RESP_REFUSED);
    write_reg(REG_NLINE, 128, RESP_REFUSED);
    write_reg(REG_LINE_SELECT, 127, RESP_REFUSED);
    write_reg(REG_CAPTURE_DELAY, 4095);
    expect_reg(REG_CAPTURE_DELAY, 32'hFFF, 4095, "largest capture delay");
    write_reg(REG_CAPTURE_DELAY, 0);
    write_reg(REG_WINDOW, 32'h0002_0060, RESP_REFUSED);
    write_reg(REG_WINDOW, 32'h0003_0860, RESP_REFUSED);
    write_reg(REG_SPI_CONTROL, 32'h41, RESP_REFUSED);
    expect_reg(REG_NPIX, 32'h3FF, usb.expected_npix, "NPIX unchanged by refused writes");
    expect_reg(REG_WINDOW, 32'hFF_FFFF, WINDOW_RESET, "WINDOW unchanged by refused writes");
endtask

// ----------------------------------------------------------------------------
// Host commands, SPI and ADC resets
// ----------------------------------------------------------------------------
task automatic spi_transfer(input int side, input int bytes, input logic [31:0] value);
    logic [31:0] control;
    logic [31:0] readback;
    logic [31:0] mask;
    int transfers_before;
    longint deadline;

    transfers_before = (side != 0) ? spi_r.transfers : spi_l.transfers;
    mask = (bytes == 4) ? 32'hFFFF_FFFF : ((32'h1 << (8 * bytes)) - 1);
    write_reg(REG_SPI_DATA, value);
    write_reg(REG_SPI_CONTROL, 32'h1 | (side << 1) | ((bytes - 1) << 4));
    write_reg(REG_SPI_DATA, 32'h0, RESP_BUSY);

    deadline = $time + 100_000_000;
    do begin
        read_reg(REG_SPI_CONTROL, control);
    end while (control[0] && $time < deadline);
    if (control[0])
        fail("SPI transfer did not finish");

    if (((side != 0) ? spi_r.transfers : spi_l.transfers) != transfers_before + 1)
        fail($sformatf("SPI side %0d: %0d transfers seen", side,
                       ((side != 0) ? spi_r.transfers : spi_l.transfers) - transfers_before));
    if (((side != 0) ? spi_r.last_bits : spi_l.last_bits) != 8 * bytes)
        fail($sformatf("SPI side %0d: %0d bits sent for %0d bytes", side,
                       (side != 0) ? spi_r.last_bits : spi_l.last_bits, bytes));
    if ((((side != 0) ? spi_r.last_mosi : spi_l.last_mosi) & mask) != (value & mask))
        fail($sformatf("SPI side %0d sent %08h, SPI_DATA held %08h", side,
                       (side != 0) ? spi_r.last_mosi : spi_l.last_mosi, value));

    read_reg(REG_SPI_DATA, readback);
    if (readback != (((side != 0) ? spi_r.reply : spi_l.reply) >> (32 - 8 * bytes)))
        fail($sformatf("SPI side %0d: SPI_DATA reads %08h after the transfer, device sent %08h", side, readback,
                       ((side != 0) ? spi_r.reply : spi_l.reply) >> (32 - 8 * bytes)));
endtask

task automatic case_host_commands();
    logic [31:0] header;
    logic [31:0] word;
    logic [31:0] status;
    bit answered;

    bring_up();

    // Unknown opcode: ERROR with the word, tag from its bits 23 to 16
    usb.push_header(32'h7E42_0000);
    usb.take_response(8'h42, header, answered);
    if (!answered)
        return;
    if (header[31:24] != 8'h8F || header[15:0] != 16'd1)
        fail($sformatf("unknown opcode answered by %08h", header));
    word = usb.response_word(8'h42, 0);
    if (word != 32'h7E42_0000)
        fail($sformatf("ERROR payload %08h", word));

    // Counts out of range
    usb.block_data[0] = 32'h0;
    usb.raw_command(8'h02, 16'd0, 1, header, status);
    if (header[31:24] != 8'h82 || header[15:0] != 16'd1 || status[1:0] != 2'(RESP_REFUSED) || status[15:8] != 8'd0)
        fail($sformatf("REG_READ of 0 words answered by %08h status %08h", header, status));
    usb.block_data[0] = 32'h5;
    for (int i = 1; i <= 256; i++)
        usb.block_data[i] = 32'd100;
    usb.raw_command(8'h01, 16'd256, 257, header, status);
    if (header[31:24] != 8'h81 || status[1:0] != 2'(RESP_REFUSED) || status[15:8] != 8'd0)
        fail($sformatf("REG_WRITE of 256 words answered by %08h status %08h", header, status));
    expect_reg(REG_NPIX, 32'h3FF, 1000, "NPIX untouched by a refused burst");

    // Burst read across a write-only register
    usb.reg_read_block(REG_ID, 3, status);
    if (status[1:0] != 2'(RESP_REFUSED) || status[15:8] != 8'd2)
        fail($sformatf("burst read status %08h", status));
    if (usb.block_data[0] != 32'h4D56_4246 || usb.block_data[1] != VERSION_RELEASE || usb.block_data[2] != 32'h0)
        fail($sformatf("burst read gave %08h %08h %08h", usb.block_data[0], usb.block_data[1], usb.block_data[2]));
    usb.nop(status);

    // SPI on both sides
    spi_transfer(0, 3, 32'h00A5_3C0F);
    spi_transfer(1, 1, 32'h0000_0096);
    spi_transfer(0, 4, 32'hDEAD_BEEF);

    // ADC reset pins follow FE_RESET
    if (fe_l_reset_n !== 1'b1 || fe_r_reset_n !== 1'b1)
        fail("ADC reset pins not high after configuration");
    write_reg(REG_FE_RESET, 32'h1);
    wait_us(1.0);
    if (fe_l_reset_n !== 1'b0 || fe_r_reset_n !== 1'b1)
        fail("FE_RESET 1 does not drive fe_l_reset_n alone low");
    write_reg(REG_FE_RESET, 32'h2);
    wait_us(1.0);
    if (fe_l_reset_n !== 1'b1 || fe_r_reset_n !== 1'b0)
        fail("FE_RESET 2 does not drive fe_r_reset_n alone low");
    write_reg(REG_FE_RESET, 32'h0);
    wait_us(1.0);
    if (fe_l_reset_n !== 1'b1 || fe_r_reset_n !== 1'b1)
        fail("FE_RESET 0 leaves an ADC reset pin low");
endtask

// ----------------------------------------------------------------------------
// SDRAM commands refused by count and address
// ----------------------------------------------------------------------------
// The parser refuses these whatever the state of the SDRAM domain, and the
// payload of a refused SDRAM_WRITE is discarded, so the commands behind it
// parse.
task automatic case_sdram_refused();
    logic [31:0] header;
    logic [31:0] status;
    logic [31:0] value;

    bring_up();
    usb.block_data[0] = 32'h0000_0000;
    usb.raw_command(8'h03, 16'd0, 1, header, status);
    if (header[31:24] != 8'h81 || status != 32'(RESP_REFUSED))
        fail($sformatf("SDRAM_WRITE of count 0 answered by %08h status %08h", header, status));

    usb.block_data[0] = 32'h007F_FFFE;
    for (int i = 1; i < 4; i++)
        usb.block_data[i] = 32'h0100_0000 + i;
    usb.raw_command(8'h03, 16'd3, 4, header, status);
    if (header[31:24] != 8'h81 || status != 32'(RESP_REFUSED))
        fail($sformatf("SDRAM_WRITE past the last word answered by %08h status %08h", header, status));

    usb.block_data[0] = 32'h0080_0000;
    usb.raw_command(8'h04, 16'd2, 1, header, status);
    if (header[31:24] != 8'h82 || header[15:0] != 16'd3 || status != 32'(RESP_REFUSED))
        fail($sformatf("SDRAM_READ with address bit 23 answered by %08h status %08h", header, status));

    // A long discarded payload that looks like commands
    for (int i = 0; i < 201; i++)
        usb.block_data[i] = (i == 0) ? 32'h007F_FF80 : {8'h02, 8'(i), 16'd1};
    usb.raw_command(8'h03, 16'd200, 201, header, status);
    if (header[31:24] != 8'h81 || status != 32'(RESP_REFUSED))
        fail($sformatf("SDRAM_WRITE of 200 words answered by %08h status %08h", header, status));
    read_reg(REG_ID, value);
    if (value !== 32'h4D56_4246)
        fail($sformatf("ID reads %08h after the discarded payload", value));
    if (usb.pending_responses() != 0)
        fail($sformatf("%0d responses left over", usb.pending_responses()));
endtask

// ----------------------------------------------------------------------------
// Four-state check of the outputs after reset
// ----------------------------------------------------------------------------
function automatic logic [21:0] control_outputs();
    return {fe_l_sclk, fe_l_spi_sclk, fe_l_spi_mosi, fe_l_spi_cs_n, fe_l_reset_n, fe_l_tx_sync,
            fe_r_sclk, fe_r_spi_sclk, fe_r_spi_mosi, fe_r_spi_cs_n, fe_r_reset_n, fe_r_tx_sync,
            sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_dqm,
            usb_rd_n, usb_wr_n, usb_oe_n};
endfunction

task automatic case_x_after_reset();
    int unknown_reports;
    int sclk_edges;
    bit checking;
    logic [31:0] status;

    unknown_reports = 0;
    sclk_edges = 0;
    checking = 1'b0;

    fork
        begin
            wait (usb_reset_n === 1'b1);
            wait_us(1.0);
            checking = 1'b1;
        end
        forever begin
            #(1000);
            if (checking && ((^control_outputs()) === 1'bx || (^{usb_reset_n, sdram_ba, sdram_a}) === 1'bx)) begin
                if (unknown_reports < 10)
                    fail($sformatf("unknown output after reset: %b, usb_reset_n %b, ba %b, a %b",
                                   control_outputs(), usb_reset_n, sdram_ba, sdram_a));
                unknown_reports++;
            end
        end
        forever begin
            @(posedge fe_l_sclk);
            if (checking)
                sclk_edges++;
        end
    join_none

    wait_us(3.0);
    if ((usb_reset_n !== 1'b0 && usb_reset_n !== 1'b1))
        fail("usb_reset_n unknown before the PLL locks");
    bring_up();
    read_reg(REG_STATUS, status);
    if ((^status) === 1'bx)
        fail($sformatf("STATUS reads %b", status));
    wait_us(20.0);
    if (sclk_edges < 100)
        fail($sformatf("%0d sample clock edges in 20 us", sclk_edges));
    if (unknown_reports > 10)
        fail($sformatf("%0d samples with unknown outputs", unknown_reports));
endtask
