// ============================================================================
// case_axial.svh
// Axial averaging cases: modes, line edges, busy writes
// ============================================================================

// ----------------------------------------------------------------------------
// First pixel of a line
// ----------------------------------------------------------------------------
// The first vector handshake of a line, the projection result of its pixel 0,
// the first cycle in which its first pixel is offered and the handover of that
// pixel, in core cycles. The nets are those of the pixel vector, projection
// result and pixel output ports, which a netlist does not keep, so the probe
// is built with the RTL.
longint axial_vector_at = -1;
longint axial_result_at = -1;
longint axial_offer_at = -1;
longint axial_pixel_at = -1;
bit     axial_vector_armed = 1'b0;
bit     axial_result_armed = 1'b0;
bit     axial_offer_armed = 1'b0;

`ifdef TB_FORCE_RESETS
always @(posedge dut.clk_core) begin
    if (axial_vector_armed && dut.subsystem.x_valid === 1'b1 && dut.subsystem.x_ready === 1'b1) begin
        axial_vector_at = $time;
        axial_vector_armed = 1'b0;
    end
    if (axial_result_armed && dut.subsystem.rb_valid === 1'b1 && dut.subsystem.rb_ready === 1'b1
        && dut.subsystem.rb_pixel === 10'd0) begin
        axial_result_at = $time;
        axial_result_armed = 1'b0;
    end
    if (axial_offer_armed && dut.pix_valid === 1'b1 && dut.pix_first === 1'b1) begin
        axial_offer_at = $time;
        axial_offer_armed = 1'b0;
    end
    if (dut.pix_valid === 1'b1 && dut.pix_ready === 1'b1 && dut.pix_first === 1'b1)
        axial_pixel_at = $time;
end
`endif

// Fires case line data_line as scanline line with its mode, checks every
// pixel and returns the packet index and the cycles from the first vector to
// the projection result of pixel 0, to the offer of the first pixel and to its
// handover
task automatic axial_line(input int line, input int data_line, output int index, output int result_cycles,
                          output int offer_cycles, output int first_cycles);
    bit ok;

    axial_for_line(data_line);
    index = usb.lines_received;
    result_cycles = -1;
    offer_cycles = -1;
    first_cycles = -1;
    plan_clear();
    plan_firing(data_line);
    write_reg(REG_LINE_SELECT, line);
    axial_vector_at = -1;
    axial_result_at = -1;
    axial_offer_at = -1;
    axial_pixel_at = -1;
    axial_vector_armed = 1'b1;
    axial_result_armed = 1'b1;
    axial_offer_armed = 1'b1;
    write_reg(REG_CONTROL, CONTROL_FIRE_LINE);
    usb.wait_lines(index + 1, 64'd3_000_000_000, ok);
    wait_idle(500.0);
    if (!ok) begin
        fail($sformatf("no line packet for case line %0d with AXIAL %0d", data_line, data.axial_mode(data_line)));
        return;
    end
    check_line(index, line, data.npix, -1, data_line);
    if (axial_vector_at >= 0 && axial_result_at > axial_vector_at && axial_offer_at > axial_result_at
        && axial_pixel_at >= axial_offer_at) begin
        result_cycles = int'((axial_result_at - axial_vector_at) / 20000);
        offer_cycles = int'((axial_offer_at - axial_vector_at) / 20000);
        first_cycles = int'((axial_pixel_at - axial_vector_at) / 20000);
    end
    note($sformatf("line %0d from case line %0d, AXIAL %0d: projection result, offer and handover of the %s",
                   line, data_line, data.axial_mode(data_line), "first pixel",
                   $sformatf(" %0d, %0d and %0d cycles after the first vector", result_cycles, offer_cycles,
                             first_cycles)));
endtask

// Runs a frame of nline lines, all from case line data_line
task automatic axial_frame(input int nline, input int data_line, input string what);
    bit ok;
    int first;

    axial_for_line(data_line);
    first = usb.lines_received;
    write_reg(REG_NLINE, nline);
    plan_clear();
    for (int line = 0; line < nline; line++)
        plan_firing(data_line);
    write_reg(REG_CONTROL, CONTROL_RUN_FRAME);
    usb.wait_lines(first + nline, 64'd2_000_000_000 * nline, ok);
    wait_idle(500.0);
    if (!ok) begin
        fail($sformatf("%s: %0d of %0d lines", what, usb.lines_received - first, nline));
        return;
    end
    for (int line = 0; line < nline; line++)
        check_line(first + line, line, data.npix, -1, data_line);
    frame_expected++;
endtask

// ----------------------------------------------------------------------------
// Mode changes between lines
// ----------------------------------------------------------------------------
// Case line 0 is formed with AXIAL 0 and case line 1, the same firing, with
// AXIAL 1. The lines alternate, so most lines follow one of the other mode,
// and AXIAL is read back after each change.
//
// The first pixel is timed in two parts. The projection result of pixel 0
// with AXIAL 1 must come one pass, 78 to 80 cycles, after that of AXIAL 0,
// on the means over four lines of each mode. Until the first pixel is offered
// the solve unit then waits 0 to 7 cycles for the turn of its context, which
// depends on the phase of the line against the 8-cycle issue round and not on
// the mode, so that part must lie in one window of 8 cycles over all lines.
// The whole delay is not compared on its own, because the two waits alone
// move it by up to 7 cycles either way. The handover follows the offer after
// the two header words of the LINE packet and any host stall.
task automatic case_axial_modes();
    bit ok;
    int index;
    int result;
    int offer;
    int cycles;
    int count [2];
    int total [2];
    int result_total [2];
    int solve_low;
    int solve_high;
    string seen [2];
    real difference;
    real result_difference;
    int order [8] = '{0, 1, 0, 1, 1, 0, 0, 1};

    prepare("axial_modes", -1, ok);
    if (!ok)
        return;
    if (data.nline != 2 || data.axial_mode(0) != 0 || data.axial_mode(1) != 1) begin
        fail($sformatf("axial_modes needs case lines with AXIAL 0 and 1, case has %0d lines, axial %s", data.nline,
                       data.axial_text));
        return;
    end

    // A frame in each mode, then back to the first
    axial_frame(2, 0, "frame with AXIAL 0");
    axial_frame(2, 1, "frame with AXIAL 1");
    expect_reg(REG_AXIAL, 32'hFFFF_FFFF, 32'h1, "AXIAL after the frame with AXIAL 1");
    axial_frame(2, 0, "frame with AXIAL 0 after AXIAL 1");

    // Single lines in turn
    count = '{0, 0};
    total = '{0, 0};
    result_total = '{0, 0};
    solve_low = 1 << 30;
    solve_high = -1;
    seen = '{"", ""};
    for (int step = 0; step < 8; step++) begin
        axial_line(step % 2, order[step], index, result, offer, cycles);
        expect_reg(REG_AXIAL, 32'hFFFF_FFFF, data.axial_mode(order[step]), "AXIAL after the line");
        if (cycles >= 0) begin
            count[order[step]]++;
            total[order[step]] += cycles;
            result_total[order[step]] += result;
            solve_low = offer - result < solve_low ? offer - result : solve_low;
            solve_high = offer - result > solve_high ? offer - result : solve_high;
            seen[order[step]] = {seen[order[step]], $sformatf(" %0d/%0d/%0d", result, offer, cycles)};
        end
    end

`ifdef TB_FORCE_RESETS
    note($sformatf("projection result/offer/handover after the first vector, AXIAL 0:%s, AXIAL 1:%s cycles",
                   seen[0], seen[1]));
    if (count[0] < 4 || count[1] < 4)
        fail($sformatf("first pixel timed on %0d lines with AXIAL 0 and %0d with AXIAL 1, of 4 each", count[0],
                       count[1]));
    else begin
        result_difference = real'(result_total[1]) / count[1] - real'(result_total[0]) / count[0];
        difference = real'(total[1]) / count[1] - real'(total[0]) / count[0];
        note($sformatf("with AXIAL 1 the projection result %0.2f and the first pixel %0.2f cycles later, on the means",
                       result_difference, difference));
        note($sformatf("projection result to first pixel offered %0d to %0d cycles", solve_low, solve_high));
        if (result_difference < 78.0 || result_difference > 80.0)
            fail($sformatf("projection result of pixel 0 with AXIAL 1 %0.2f cycles after AXIAL 0, %s",
                           result_difference, "one pass of 78 to 80 expected"));
        if (solve_high - solve_low > 7)
            fail($sformatf("projection result to first pixel offered %0d to %0d cycles, one round of 8 expected",
                           solve_low, solve_high));
    end
`else
    fail("the first-pixel probe is built only with TB_FORCE_RESETS");
`endif
    expect_no_errors("after the mode changes");
endtask

// ----------------------------------------------------------------------------
// Line edges
// ----------------------------------------------------------------------------
// One firing and one profile at NPIX 64, 2 and 1. With AXIAL 1 pixel 0 sums
// F0 and F1, the last pixel the last two F, and a line of one pixel takes F0
// alone, so besides the model the pixels must keep these relations:
//   NPIX 1, pixel 0 equals pixel 0 of NPIX 64 with AXIAL 0
//   NPIX 2, pixel 0 equals pixel 0 of NPIX 64 with AXIAL 1
//   NPIX 2, pixel 1 differs from pixel 1 of NPIX 64 in either mode
// The short lines follow lines with AXIAL 1, whose held state must not leak
// into them.
task automatic axial_npix(input string folder, input int nline, output int index);
    bit ok;
    int first;

    load_folder(folder, ok);
    if (!ok)
        return;
    write_reg(REG_NPIX, data.npix);
    usb.expected_npix = data.npix;
    axial_for_line(0);
    first = usb.lines_received;
    index = first;
    write_reg(REG_NLINE, nline);
    plan_clear();
    for (int line = 0; line < nline; line++)
        plan_firing(0);
    write_reg(REG_CONTROL, CONTROL_RUN_FRAME);
    usb.wait_lines(first + nline, 64'd2_000_000_000 * nline, ok);
    wait_idle(500.0);
    if (!ok) begin
        fail($sformatf("%s: %0d of %0d lines of %0d pixels", folder, usb.lines_received - first, nline, data.npix));
        return;
    end
    for (int line = 0; line < nline; line++)
        check_line(first + line, line, data.npix, -1, 0);
    frame_expected++;
endtask

function automatic logic [31:0] packet_pixel(input int index, input int pixel);
    return usb.line_words[index][pixel + 1];
endfunction

task automatic case_axial_edges();
    bit ok;
    int off;
    int on;
    int two;
    int one;
    int result;
    int offer;
    int cycles;

    prepare("axial_modes", -1, ok);
    if (!ok)
        return;
    axial_line(0, 0, off, result, offer, cycles);
    axial_line(1, 1, on, result, offer, cycles);
    axial_npix("tests/cases/axial_npix2", 2, two);
    axial_npix("tests/cases/axial_npix1", 3, one);
    axial_npix("tests/cases/axial_npix2", 1, two);
    if (usb.lines_received < 2 + 2 + 3 + 1)
        return;

    note($sformatf("pixel 0: %08h with AXIAL 0, %08h with AXIAL 1, %08h at NPIX 2, %08h at NPIX 1",
                   packet_pixel(off, 0), packet_pixel(on, 0), packet_pixel(two, 0), packet_pixel(one, 0)));
    note($sformatf("pixel 1: %08h with AXIAL 0, %08h with AXIAL 1, %08h at NPIX 2", packet_pixel(off, 1),
                   packet_pixel(on, 1), packet_pixel(two, 1)));
    for (int line = 0; line < 3; line++)
        if (packet_pixel(one + line, 0) !== packet_pixel(off, 0))
            fail($sformatf("NPIX 1 line %0d pixel 0 is %08h, pixel 0 with AXIAL 0 is %08h", line,
                           packet_pixel(one + line, 0), packet_pixel(off, 0)));
    if (packet_pixel(two, 0) !== packet_pixel(on, 0))
        fail($sformatf("NPIX 2 pixel 0 is %08h, pixel 0 of NPIX 64 with AXIAL 1 is %08h", packet_pixel(two, 0),
                       packet_pixel(on, 0)));
    if (packet_pixel(two, 1) === packet_pixel(on, 1) || packet_pixel(two, 1) === packet_pixel(off, 1))
        fail($sformatf("NPIX 2 pixel 1 is %08h, as pixel 1 of NPIX 64 (%08h with AXIAL 1, %08h with AXIAL 0)",
                       packet_pixel(two, 1), packet_pixel(on, 1), packet_pixel(off, 1)));
    expect_no_errors("after the edge lines");
endtask

// ----------------------------------------------------------------------------
// AXIAL written while busy
// ----------------------------------------------------------------------------
// Every AXIAL write while STATUS.BUSY is set is REFUSED, sets no error bit and
// leaves the register unchanged, so the running line and the next line keep
// the mode they were fired with. The pixels handed over when the bus took the
// write place it in the line.
task automatic axial_refused(input logic [31:0] value, input int first, input int last, input string what);
    write_reg(REG_AXIAL, value, RESP_REFUSED);
    expect_write_taken(REG_AXIAL, value, first, last, what);
    expect_reg(REG_AXIAL, 32'hFFFF_FFFF, axial_register, {what, ": AXIAL unchanged"});
endtask

// The response to a write taken in mid-line leaves after the LINE packet,
// and the host shell takes the next command only then, so one write is made
// in each line, with a read of AXIAL queued behind it
task automatic axial_refused_in_line(input logic [31:0] value, input string what);
    logic [7:0]  tags [2];
    logic [31:0] status;
    logic [31:0] read_value;

    wait (!access_busy);
    access_busy = 1'b1;
    usb.queue_access(1'b1, REG_AXIAL, value, tags[0]);
    usb.queue_access(1'b0, REG_AXIAL, 32'h0, tags[1]);
    usb.take_access(tags[0], status, read_value);
    if (status === 32'hFFFF_FFFF || int'(status[1:0]) != RESP_REFUSED)
        fail($sformatf("%s: AXIAL write of %08h in mid-line returned status %08h", what, value, status));
    usb.take_access(tags[1], status, read_value);
    if (status === 32'hFFFF_FFFF || int'(status[1:0]) != RESP_OK || read_value !== 32'(axial_register))
        fail($sformatf("%s: AXIAL read after the write returned status %08h, %08h", what, status, read_value));
    access_busy = 1'b0;
    expect_write_taken(REG_AXIAL, value, data.npix / 2, data.npix - 1, what);
endtask

// One line of data_line in its mode with an AXIAL write during the capture
// and one in mid-line
task automatic axial_busy_line(input int data_line, input logic [31:0] value, input string what);
    bit ok;
    int first;

    first = usb.lines_received;
    plan_clear();
    plan_firing(data_line);
    write_reg(REG_LINE_SELECT, data_line);
    pixels_handed = 0;
    write_reg(REG_CONTROL, CONTROL_FIRE_LINE);
    axial_refused(1 - axial_register, 0, 0, {what, ", during the capture"});
    wait_pixels_handed(data.npix / 2, what);
    axial_refused_in_line(value, {what, ", in mid-line"});
    usb.wait_lines(first + 1, 64'd3_000_000_000, ok);
    wait_idle(500.0);
    if (!ok)
        fail({what, ": no line packet"});
    else
        check_line(first, data_line, data.npix, -1, data_line);
    expect_reg(REG_AXIAL, 32'hFFFF_FFFF, axial_register, {what, ": AXIAL after the line"});
endtask

task automatic case_axial_busy();
    bit ok;
    int first;
    int index;
    int result;
    int offer;
    int cycles;

    prepare("axial_modes", -1, ok);
    if (!ok)
        return;

    // Writes of the other mode, the same mode and 2 while lines with AXIAL 1
    // run, each line exact and followed by the next in the same mode
    axial_for_line(1);
    axial_busy_line(1, 32'h0, "line with AXIAL 1, write of 0");
    axial_busy_line(1, 32'h1, "line with AXIAL 1, write of 1");
    axial_busy_line(1, 32'h2, "line with AXIAL 1, write of 2");
    axial_line(1, 1, index, result, offer, cycles);
    expect_no_errors("after the lines with AXIAL 1");

    // The same with AXIAL 0
    axial_for_line(0);
    axial_busy_line(0, 32'h1, "line with AXIAL 0, write of 1");
    axial_busy_line(0, 32'h0, "line with AXIAL 0, write of 0");
    axial_line(0, 0, index, result, offer, cycles);
    expect_no_errors("after the lines with AXIAL 0");

    // Between the lines of a frame BUSY stays set
    set_axial(1);
    first = usb.lines_received;
    write_reg(REG_NLINE, 2);
    plan_clear();
    plan_firing(1);
    plan_firing(1);
    write_reg(REG_CONTROL, CONTROL_RUN_FRAME);
    usb.wait_lines(first + 1, 64'd3_000_000_000, ok);
    axial_refused(32'h0, 0, data.npix, "between the lines of a frame");
    usb.wait_lines(first + 2, 64'd3_000_000_000, ok);
    wait_idle(500.0);
    if (!ok)
        fail($sformatf("frame with AXIAL 1 gave %0d of 2 lines", usb.lines_received - first));
    else
        for (int line = 0; line < 2; line++)
            check_line(first + line, line, data.npix, -1, 1);
    frame_expected++;
    expect_no_errors("after the refused writes");
endtask
