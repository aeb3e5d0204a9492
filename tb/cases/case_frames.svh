// ============================================================================
// case_frames.svh
// Frame cases: short frames, line rate, back-to-back lines
// ============================================================================

// Runs lines 0 to nline-1 as a frame and checks every line packet
task automatic run_frame_and_check(input int nline, input int npix, input real timeout_us, input bit poll);
    int first;
    longint deadline;
    logic [31:0] status;
    bit ok;

    if (!axial_uniform(nline)) begin
        run_lines_and_check(nline, npix, timeout_us);
        return;
    end
    axial_for_line(0);
    first = usb.lines_received;
    write_reg(REG_NLINE, nline);
    plan_clear();
    for (int line = 0; line < nline; line++)
        plan_firing(line);
    write_reg(REG_CONTROL, CONTROL_RUN_FRAME);

    // Register reads during the frame meet LINE packets on the link
    deadline = $time + longint'(timeout_us * 1_000_000.0);
    while (usb.lines_received < first + nline && $time < deadline) begin
        if (poll) begin
            read_reg(REG_STATUS, status);
            if (status[STATUS_BUSY] === 1'b1 && status[STATUS_FRAME_ACTIVE] !== 1'b1)
                fail($sformatf("STATUS %08h busy in a frame without FRAME_ACTIVE", status));
        end
        wait_us(poll ? 15.0 : 50.0);
    end
    usb.wait_lines(first + nline, 1_000_000, ok);
    if (!ok) begin
        fail($sformatf("frame gave %0d of %0d lines in %0.0f us", usb.lines_received - first, nline, timeout_us));
        return;
    end

    for (int line = 0; line < nline; line++)
        check_line(first + line, line, npix);
    wait_idle(200.0);
    frame_expected++;
endtask

// Lines of different AXIAL modes cannot share a frame, so each is fired
// alone with its mode, and the frame count stays as it was
task automatic run_lines_and_check(input int nline, input int npix, input real timeout_us);
    int first;
    bit ok;

    note($sformatf("lines take AXIAL %s, fired one at a time", data.axial_text));
    for (int line = 0; line < nline; line++) begin
        first = usb.lines_received;
        axial_for_line(line);
        plan_clear();
        plan_firing(line);
        write_reg(REG_LINE_SELECT, line);
        write_reg(REG_CONTROL, CONTROL_FIRE_LINE);
        usb.wait_lines(first + 1, longint'(timeout_us * 1_000_000.0), ok);
        if (!ok) begin
            fail($sformatf("FIRE_LINE of line %0d gave no line packet in %0.0f us", line, timeout_us));
            return;
        end
        check_line(first, line, npix);
        wait_idle(200.0);
    end
endtask

// ----------------------------------------------------------------------------
// Short frame with USB stalls
// ----------------------------------------------------------------------------
task automatic case_short_frame_stalls();
    bit ok;
    logic [31:0] value;
    int first;

    prepare("short_frame_stalls", -1, ok);
    if (!ok)
        return;
    usb.rx_stall_percent = 20;
    usb.tx_stall_percent = 30;

    // Both ADC outputs drift apart by 300 ps each during the frame
    adc_l.jitter_ps = 40;
    adc_r.jitter_ps = 40;
    adc_l.drift_ps_per_ms = 400;
    adc_r.drift_ps_per_ms = -400;
    adc_l.drift_limit_ps = 300;
    adc_r.drift_limit_ps = 300;

    run_frame_and_check(data.nline, data.npix, 2000.0 * data.nline, 1'b1);
    expect_no_errors("after the frame");
    expect_reg(REG_DROP_COUNT, 32'hFFFF, 0, "no firing dropped");
    expect_reg(REG_LINE_COUNT, 32'hFFFF_FFFF, data.nline, "lines completed");
    expect_reg(REG_STATUS, 32'h61, 32'h0, "idle after the frame");

    // A single line after the frame carries frame count 1
    first = usb.lines_received;
    axial_for_line(data.nline - 1);
    write_reg(REG_LINE_SELECT, data.nline - 1);
    plan_clear();
    plan_firing(data.nline - 1);
    write_reg(REG_CONTROL, CONTROL_FIRE_LINE);
    usb.wait_lines(first + 1, 64'd2_000_000_000, ok);
    if (!ok)
        fail("FIRE_LINE gave no line packet");
    else
        check_line(first, data.nline - 1, data.npix);
    wait_idle(200.0);
    read_reg(REG_LINE_COUNT, value);
    if (value != data.nline + 1)
        fail($sformatf("LINE_COUNT %0d after %0d lines", value, data.nline + 1));
    expect_no_errors("after FIRE_LINE");
    note($sformatf("%0d words down, %0d words up, %0d cycles with the upstream stalled",
                   usb.words_down, usb.words_up, usb.cycles_tx_stalled));
endtask

// ----------------------------------------------------------------------------
// Full-length lines at the line rate
// ----------------------------------------------------------------------------
task automatic case_line_rate_full();
    bit ok;
    logic [31:0] cycles_per_pixel;
    logic [31:0] line_cycles;
    real period_us;
    real rate;
    int first;

    prepare("line_rate_full", -1, ok);
    if (!ok)
        return;
    if (data.npix != 1000)
        fail($sformatf("line_rate_full needs NPIX 1000, case has %0d", data.npix));

    first = usb.lines_received;
    run_frame_and_check(data.nline, data.npix, 3000.0 * data.nline, 1'b0);
    read_reg(REG_CYCLES_PER_PIXEL, cycles_per_pixel);
    read_reg(REG_LINE_CYCLES, line_cycles);
    expect_no_errors("after the frame");

    if (data.nline < 2) begin
        fail("line_rate_full needs two lines or more to time the line period");
        return;
    end
    period_us = real'(usb.line_time[first + data.nline - 1] - usb.line_time[first]) / (data.nline - 1) / 1.0e6;
    rate = data.npix / period_us;
    $display("tb: cycles per pixel %0d, line cycles %0d (%0.1f us), line period at the host %0.1f us, %0.3f Mpixel/s",
             cycles_per_pixel, line_cycles, line_cycles * 0.02, period_us, rate);
    if (rate < 0.55)
        fail($sformatf("line rate %0.3f Mpixel/s is below 0.55 Mpixel/s", rate));
    if (cycles_per_pixel != 80)
        fail($sformatf("CYCLES_PER_PIXEL reads %0d, the design forms a pixel every 80 cycles", cycles_per_pixel));
endtask

// ----------------------------------------------------------------------------
// Back-to-back lines at the largest ADC latency
// ----------------------------------------------------------------------------
// The latest arrival of the budget gives the longest time between a fire and
// its first sample, which is where a stale fill index would release pixel 0.
// Eight lines run back to back, each carrying the samples of a case line in
// turn, so every line starts on samples that differ from the previous line's.
task automatic case_back_to_back_max_latency();
    bit ok;
    int first;
    int nline;

    configure_latest_arrival();
    prepare("back_to_back_max_latency", -1, ok);
    if (!ok)
        return;
    set_capture_delay(0);
    nline = 8;

    first = usb.lines_received;
    axial_for_frame(nline, "back-to-back lines");
    write_reg(REG_NLINE, nline);
    plan_clear();
    for (int line = 0; line < nline; line++)
        plan_firing(line % data.nline);
    write_reg(REG_CONTROL, CONTROL_RUN_FRAME);
    usb.wait_lines(first + nline, 64'd2_000_000_000 * nline, ok);
    if (!ok) begin
        fail($sformatf("%0d of %0d back-to-back lines", usb.lines_received - first, nline));
        return;
    end

    for (int line = 0; line < nline; line++) begin
        if (usb.line_words[first + line][1] !== data.pixel(line % data.nline, 0))
            fail($sformatf("pixel 0 of line %0d is %08h, model %08h", line,
                           usb.line_words[first + line][1], data.pixel(line % data.nline, 0)));
        check_line(first + line, line, data.npix, -1, line % data.nline);
    end
    wait_idle(200.0);
    note($sformatf("largest reading %0.2f and %0.2f bit periods", expected_reading(0), expected_reading(1)));
    expect_no_errors("after back-to-back lines");
    expect_reg(REG_DROP_COUNT, 32'hFFFF, 0, "no firing dropped");
endtask

// ----------------------------------------------------------------------------
// STOP in the middle of a frame
// ----------------------------------------------------------------------------
// The line in progress completes and the frame ends after it. STOP while idle
// has no effect. With +stop_at_pixel=N the STOP is written once N pixels of
// line 0 have been handed over, and BUSY must still be set after it.
task automatic case_frame_stop();
    bit ok;
    int first;
    int fired_before;
    int stop_pixels;
    logic [31:0] lines_before;

    prepare("frame_stop", -1, ok);
    if (!ok)
        return;
    if (data.nline < 2) begin
        fail("frame_stop needs a case of two lines or more");
        return;
    end

    read_reg(REG_LINE_COUNT, lines_before);
    first = usb.lines_received;
    fired_before = adc_l.fire_count;
    axial_for_frame(data.nline, "frame before STOP");
    write_reg(REG_NLINE, data.nline);
    plan_clear();
    for (int line = 0; line < data.nline; line++)
        plan_firing(line);
    write_reg(REG_CONTROL, CONTROL_RUN_FRAME);
    wait (adc_l.fire_count > fired_before);
    if ($value$plusargs("stop_at_pixel=%d", stop_pixels)) begin
        wait_pixels_handed(stop_pixels, "STOP in mid-line");
        write_reg(REG_CONTROL, CONTROL_STOP);
        expect_write_taken(REG_CONTROL, CONTROL_STOP, stop_pixels, data.npix - 1, "STOP in mid-line");
    end else
        write_reg(REG_CONTROL, CONTROL_STOP);

    wait_idle(2000.0);
    wait_us(300.0);
    expect_reg(REG_STATUS, 32'h41, 32'h0, "idle after STOP");
    if (usb.lines_received != first + 1)
        fail($sformatf("%0d lines after STOP in line 0, one expected", usb.lines_received - first));
    else
        check_line(first, 0, data.npix);
    if (adc_l.fire_count != fired_before + 1)
        fail($sformatf("%0d firings after STOP in line 0", adc_l.fire_count - fired_before));
    expect_reg(REG_LINE_COUNT, 32'hFFFF_FFFF, lines_before + 1, "one line completed");
    frame_expected++;

    // STOP while idle, then a line that carries the new frame count
    write_reg(REG_CONTROL, CONTROL_STOP);
    first = usb.lines_received;
    axial_for_line(1);
    plan_clear();
    plan_firing(1);
    write_reg(REG_LINE_SELECT, 1);
    write_reg(REG_CONTROL, CONTROL_FIRE_LINE);
    usb.wait_lines(first + 1, 64'd2_000_000_000, ok);
    if (!ok)
        fail("no line after STOP while idle");
    else
        check_line(first, 1, data.npix);
    wait_idle(200.0);
    expect_no_errors("after STOP");
endtask

// ----------------------------------------------------------------------------
// Short lines against upstream back-pressure
// ----------------------------------------------------------------------------
// The bridge takes no word for a millisecond while lines of 4 pixels keep
// finishing, so the core stalls with several lines in flight, and then takes
// words with heavy stalls.
task automatic case_stalled_short_lines();
    bit ok;
    int first;
    int nline;

    prepare("stalled_short_lines", 4, ok);
    if (!ok)
        return;
    nline = 12;

    first = usb.lines_received;
    axial_for_frame(nline, "short lines");
    write_reg(REG_NLINE, nline);
    plan_clear();
    for (int line = 0; line < nline; line++)
        plan_firing(line % data.nline);
    write_reg(REG_CONTROL, CONTROL_RUN_FRAME);
    usb.tx_hold = 1'b1;
    wait_us(1000.0);
    usb.tx_hold = 1'b0;
    usb.tx_stall_percent = 90;
    usb.stall_max_cycles = 40;

    usb.wait_lines(first + nline, 64'd2_000_000_000 * nline, ok);
    if (!ok) begin
        fail($sformatf("%0d of %0d short lines under back-pressure", usb.lines_received - first, nline));
        return;
    end
    // With AXIAL 1 pixel 3 ends the short line and sums two pixels where the
    // case line sums three, so only pixels 0 to 2 match the case pixels
    for (int line = 0; line < nline; line++)
        check_line(first + line, line, 4, (data.axial_mode(line) != 0) ? 3 : -1, line % data.nline);
    usb.tx_stall_percent = 0;
    wait_idle(500.0);
    expect_reg(REG_LINE_COUNT, 32'hFFFF_FFFF, nline, "every short line completed");
    expect_no_errors("after short lines under back-pressure");
endtask
