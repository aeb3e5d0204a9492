// ============================================================================
// case_faults.svh
// Front-end clock faults: DCO gaps, DCO losses, readiness time-out
// ============================================================================

// ----------------------------------------------------------------------------
// One line with a fault on one side
// ----------------------------------------------------------------------------
// A fault before the capture is clean must drop the firing and re-fire the
// same line. A fault after it must leave the line alone.
// position is the stored sample at which the fault starts, -1 after the capture
task automatic line_with_fault(input int side, input bit loss, input longint amount, input bit after_capture,
                               input int position = 1500);
    logic [31:0] drops_before;
    logic [31:0] drops_after;
    logic [31:0] value;
    int fired_before;
    int first;
    int capture_delay;
    longint wait_ps;
    bit ok;
    string label;
    string where;

    if (after_capture)
        where = "after a clean capture";
    else
        where = $sformatf("at stored sample %0d", position);
    if (loss)
        label = $sformatf("DCO loss of %0d ns", amount);
    else
        label = $sformatf("DCO gap of %0d periods", amount);
    label = {label, (side != 0) ? " on the right side " : " on the left side ", where};
    note(label);
    wait_aligned(1500.0);
    read_reg(REG_DROP_COUNT, drops_before);
    clear_errors();
    plan_clear();
    plan_firing(0);
    if (!after_capture)
        plan_firing(0);

    first = usb.lines_received;
    fired_before = adc_l.fire_count;
    write_reg(REG_LINE_SELECT, 0);
    write_reg(REG_CONTROL, CONTROL_FIRE_LINE);

    wait_ps = $time + 400_000_000;
    while (adc_l.fire_count == fired_before && $time < wait_ps)
        wait_us(0.1);
    if (adc_l.fire_count == fired_before) begin
        fail({label, ": no transmit trigger"});
        return;
    end

    // Middle of the capture, or just after the last sample has arrived
    capture_delay = adc_l.capture_delay;
    if (after_capture)
        #(longint'(capture_delay + 3072 + adc_latency_max + 60) * SAMPLE_PS);
    else
        #(longint'(capture_delay + position + adc_l.latency) * SAMPLE_PS);

    if (loss) begin
        if (side == 0)
            adc_l.dco_loss(amount * 1000);
        else
            adc_r.dco_loss(amount * 1000);
    end else begin
        if (side == 0)
            adc_l.dco_gap(int'(amount));
        else
            adc_r.dco_gap(int'(amount));
    end

    usb.wait_lines(first + 1, longint'(loss ? amount * 1000 : 0) + 64'd2_500_000_000, ok);
    if (!ok) begin
        fail({label, ": no line packet"});
        return;
    end
    check_line(first, 0, usb.expected_npix);
    wait_idle(200.0);

    read_reg(REG_DROP_COUNT, drops_after);
    if (drops_after != drops_before + (after_capture ? 0 : 1))
        fail($sformatf("%s: DROP_COUNT went from %0d to %0d", label, drops_before, drops_after));
    if (adc_l.fire_count - fired_before != (after_capture ? 1 : 2) || adc_r.fire_count != adc_l.fire_count)
        fail($sformatf("%s: %0d left and %0d right firings seen", label, adc_l.fire_count - fired_before,
                       adc_r.fire_count - fired_before));
    read_reg(REG_ERROR, value);
    if (value[ERROR_LINE_DROPPED] || value[ERROR_READY_TIMEOUT] || value[ERROR_GUARD_L] || value[ERROR_GUARD_R])
        fail($sformatf("%s: ERROR reads %08h", label, value));
endtask

task automatic prepare_fault_case(input string name, output bit ok);
    read_timing_plusargs();
    adc_l.jitter_ps = 40;
    adc_r.jitter_ps = 40;
    prepare(name, -1, ok);
endtask

// ----------------------------------------------------------------------------
// DCO gaps
// ----------------------------------------------------------------------------
task automatic case_dco_gap();
    bit ok;
    int gaps [4];

    prepare_fault_case("dco_gap", ok);
    if (!ok)
        return;
    gaps[0] = 1;
    gaps[1] = 3;
    gaps[2] = 6;
    gaps[3] = 12;

    for (int side = 0; side < 2; side++)
        for (int i = 0; i < 4; i++)
            line_with_fault(side, 1'b0, gaps[i], 1'b0);
    line_with_fault(0, 1'b0, 6, 1'b1);
    line_with_fault(1, 1'b0, 12, 1'b1);
endtask

// ----------------------------------------------------------------------------
// DCO losses
// ----------------------------------------------------------------------------
task automatic case_dco_loss();
    bit ok;

    prepare_fault_case("dco_loss", ok);
    if (!ok)
        return;

    for (int side = 0; side < 2; side++) begin
        line_with_fault(side, 1'b1, 1000, 1'b0);
        line_with_fault(side, 1'b1, 1_000_000, 1'b0);
    end
    line_with_fault(0, 1'b1, 1000, 1'b1);
    line_with_fault(1, 1'b1, 1_000_000, 1'b1);
endtask

// ----------------------------------------------------------------------------
// Fault late in a capture
// ----------------------------------------------------------------------------
// The host must never see pixels of the dropped firing, only the re-fired line.
task automatic case_fault_mid_capture();
    bit ok;

    prepare_fault_case("fault_mid_capture", ok);
    if (!ok)
        return;
    line_with_fault(0, 1'b1, 1000, 1'b0, 3000);
    line_with_fault(1, 1'b0, 6, 1'b0, 3060);
    line_with_fault(0, 1'b0, 1, 1'b0, 20);
endtask

// ----------------------------------------------------------------------------
// Readiness time-out
// ----------------------------------------------------------------------------
// The left ADC is stopped, so the fire waits for an alignment that never comes.
task automatic case_ready_timeout();
    bit ok;
    int first;
    int fired_before;
    logic [31:0] status;
    logic [31:0] value;
    logic [31:0] lines_before;

    prepare_fault_case("ready_timeout", ok);
    if (!ok)
        return;

    adc_l.powered = 1'b0;
    wait_status(32'h2, 32'h0, 500.0, status, ok);
    if (!ok)
        fail($sformatf("left side still aligned with its ADC stopped, STATUS %08h", status));
    read_reg(REG_LINE_COUNT, lines_before);
    clear_errors();

    first = usb.lines_received;
    fired_before = adc_r.fire_count;
    write_reg(REG_LINE_SELECT, 0);
    write_reg(REG_CONTROL, CONTROL_FIRE_LINE);
    wait_us(1800.0);
    expect_reg(REG_STATUS, 32'h1, 32'h1, "still waiting before 2 ms");
    wait_us(400.0);
    wait_idle(300.0);

    read_reg(REG_ERROR, value);
    if (!value[ERROR_READY_TIMEOUT] || !value[ERROR_LINE_DROPPED])
        fail($sformatf("ERROR reads %08h after the time-out, READY_TIMEOUT and LINE_DROPPED expected", value));
    if (usb.lines_received != first)
        fail("a line packet was sent for the abandoned line");
    if (adc_r.fire_count != fired_before)
        fail("the transmit trigger was launched with the left side unaligned");
    expect_reg(REG_LINE_COUNT, 32'hFFFF_FFFF, lines_before, "abandoned line not counted");

    // The next line runs once the left ADC is back, and no trigger leaves
    // before it is asked for
    adc_l.powered = 1'b1;
    clear_errors();
    wait_aligned(1500.0);
    wait_us(200.0);
    if (adc_r.fire_count != fired_before)
        fail($sformatf("%0d transmit triggers after the abandoned line with no fire requested",
                       adc_r.fire_count - fired_before));
    fired_before = adc_r.fire_count;
    plan_clear();
    plan_firing(0);
    write_reg(REG_CONTROL, CONTROL_FIRE_LINE);
    usb.wait_lines(first + 1, 64'd2_500_000_000, ok);
    if (!ok)
        fail("no line packet after the left ADC returned");
    else
        check_line(first, 0, usb.expected_npix);
    wait_idle(200.0);
    expect_no_errors("after the recovered line");

    // A fire while a side realigns waits for it and then runs normally
    first = usb.lines_received;
    fired_before = adc_r.fire_count;
    read_reg(REG_DROP_COUNT, value);
    adc_l.powered = 1'b0;
    wait_status(32'h2, 32'h0, 500.0, status, ok);
    plan_clear();
    plan_firing(0);
    write_reg(REG_CONTROL, CONTROL_FIRE_LINE);
    wait_us(300.0);
    if (adc_r.fire_count != fired_before)
        fail("the transmit trigger was launched while the left side was down");
    adc_l.powered = 1'b1;
    usb.wait_lines(first + 1, 64'd1_800_000_000, ok);
    if (!ok)
        fail("no line packet for a fire made while the left side realigned");
    else
        check_line(first, 0, usb.expected_npix);
    wait_idle(200.0);
    expect_reg(REG_DROP_COUNT, 32'hFFFF, value, "no drop for a fire that waited for realignment");
    expect_no_errors("after a fire that waited for realignment");
endtask
