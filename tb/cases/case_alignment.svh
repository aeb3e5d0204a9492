// ============================================================================
// case_alignment.svh
// Round-trip window sweep and front-end timing settings
// ============================================================================

// ----------------------------------------------------------------------------
// Front-end timing
// ----------------------------------------------------------------------------
// Nominal figures sit inside the interface timing budget: sample clock out
// 2.9 ns to the ADC pin, 1.0 ns back on SCLK_RET, 8 samples of latency and
// 4.0 ns from the ADC clock pin to the first bit at the device. The latest
// arrival of the budget is 4.7 ns out, 0.8 ns back and 5.7 ns from the ADC.
int adc_latency_nominal = 8;
int adc_output_nominal  = 4000;
int adc_latency_max     = 8;
int adc_output_max      = 5700;
int clock_out_nominal   = 2900;
int clock_return_nominal = 1000;
int window_start        = 96;
int window_width        = 8;
int window_guard        = 2;

localparam logic [31:0] WINDOW_RESET = 32'h0002_0860;
localparam int          CLOCK_RETURN_BITS = 3;

task automatic set_side_timing(input int side, input int clock_out, input int clock_return, input int latency,
                               input int output_delay);
    if (side == 0) begin
        adc_l.clock_out_ps = clock_out;
        adc_l.clock_return_ps = clock_return;
        adc_l.latency = latency;
        adc_l.output_ps = output_delay;
    end else begin
        adc_r.clock_out_ps = clock_out;
        adc_r.clock_return_ps = clock_return;
        adc_r.latency = latency;
        adc_r.output_ps = output_delay;
    end
endtask

task automatic read_timing_plusargs();
    void'($value$plusargs("adc_latency=%d", adc_latency_nominal));
    void'($value$plusargs("adc_output_ps=%d", adc_output_nominal));
    for (int side = 0; side < 2; side++)
        set_side_timing(side, clock_out_nominal, clock_return_nominal, adc_latency_nominal, adc_output_nominal);
endtask

task automatic configure_latest_arrival();
    read_timing_plusargs();
    for (int side = 0; side < 2; side++)
        set_side_timing(side, 4700, 800, adc_latency_max, adc_output_max);
endtask

// ----------------------------------------------------------------------------
// Expected reading
// ----------------------------------------------------------------------------
// The side reads the data round trip less the clock loop plus the 3 bit
// periods it assumes for the loop, so the board delays of the clock out and
// of the receiver drop out.
function automatic real expected_reading(input int side);
    int loop_ps;
    longint data_ps;
    if (side == 0) begin
        loop_ps = adc_l.clock_out_ps + adc_l.clock_return_ps;
        data_ps = adc_l.clock_out_ps + longint'(adc_l.latency) * SAMPLE_PS + adc_l.output_ps;
    end else begin
        loop_ps = adc_r.clock_out_ps + adc_r.clock_return_ps;
        data_ps = adc_r.clock_out_ps + longint'(adc_r.latency) * SAMPLE_PS + adc_r.output_ps;
    end
    return real'(data_ps - loop_ps) / BIT_PS + CLOCK_RETURN_BITS;
endfunction

// Unwraps a reading into the range of the WINDOW register, a half bit period
// either way because the reading is rounded
function automatic real unwrap_bits(input real bits);
    real low;
    low = window_start - window_guard - 0.5;
    while (bits < low)
        bits += 12.0;
    while (bits >= low + 12.0)
        bits -= 12.0;
    return bits;
endfunction

// 1 inside the window, 0 in a guard band, -1 too close to a boundary to tell
function automatic int expected_inside(input real bits, input real margin);
    real delay;
    delay = unwrap_bits(bits);
    if (delay >= window_start - 0.5 + margin && delay <= window_start + window_width - 0.5 - margin)
        return 1;
    if (delay < window_start - 0.5 - margin || delay > window_start + window_width - 0.5 + margin)
        return 0;
    return -1;
endfunction

// True when a register reading and an expected reading agree modulo one
// sample, since a reading on a rounding boundary may unwrap either way
function automatic bit near_modulo(input int delay, input real reading, input real tolerance);
    real difference;
    difference = delay - reading;
    while (difference > 6.0)
        difference -= 12.0;
    while (difference <= -6.0)
        difference += 12.0;
    return difference <= tolerance && difference >= -tolerance;
endfunction

// ----------------------------------------------------------------------------
// Realignment
// ----------------------------------------------------------------------------
// Both ADCs are stopped while their delays change, so no runt clock edge
// reaches either side. A WINDOW write that changes the value holds both sides
// in reset, so the window is moved away and back to reset them for certain.
task automatic realign_with(input int left_output, input int right_output, input int left_clock_out,
                            input int right_clock_out);
    logic [31:0] window;
    window = {8'h0, 8'(window_guard), 8'(window_width), 8'(window_start)};
    adc_l.powered = 1'b0;
    adc_r.powered = 1'b0;
    wait_us(0.5);
    write_reg(REG_WINDOW, window ^ 32'h1);
    write_reg(REG_WINDOW, window);
    clear_errors();
    set_side_timing(0, left_clock_out, clock_return_nominal, 0, left_output);
    set_side_timing(1, right_clock_out, clock_return_nominal, 0, right_output);

    // DCO within the 200 ps data-to-DCO skew of the budget
    adc_l.dco_phase_ps = 842 + int'($urandom % 401);
    adc_r.dco_phase_ps = 842 + int'($urandom % 401);
    wait_us(0.5);
    adc_l.powered = 1'b1;
    adc_r.powered = 1'b1;
endtask

// Waits until each side is aligned or reports a guard error
task automatic wait_outcome(input real timeout_us, output logic [31:0] status, output logic [31:0] error,
                            output bit ok);
    longint deadline;
    bit left_done;
    bit right_done;

    deadline = $time + longint'(timeout_us * 1_000_000.0);
    ok = 1'b0;
    do begin
        wait_us(5.0);
        read_reg(REG_STATUS, status);
        read_reg(REG_ERROR, error);
        left_done = status[STATUS_ALIGNED_L] || error[ERROR_GUARD_L];
        right_done = status[STATUS_ALIGNED_R] || error[ERROR_GUARD_R];
        ok = left_done && right_done;
    end while (!ok && $time < deadline);
endtask

// ----------------------------------------------------------------------------
// Window sweep
// ----------------------------------------------------------------------------
// Each trial sets the data round trip of one side so that its reading steps
// through the window and both guard bands in 0.7 bit periods, with the other
// side at the window centre. The whole-sample part of the round trip is put in
// the ADC output delay, and the clock out delay is drawn inside the budget.
task automatic case_align_sweep();
    bit ok;
    int points;
    int trials;
    int fired;
    int flagged;
    real step;
    real center;
    int center_offset [2];
    logic [31:0] status;
    logic [31:0] error;
    logic [31:0] arrival;

    read_timing_plusargs();
    adc_l.jitter_ps = 60;
    adc_r.jitter_ps = 60;

    prepare("align_sweep", -1, ok);
    if (!ok)
        return;
    write_reg(REG_NPIX, (data.npix < 4) ? data.npix : 4);
    usb.expected_npix = (data.npix < 4) ? data.npix : 4;

    step = 0.7;
    points = 19;
    void'($value$plusargs("sweep_points=%d", points));
    center = window_start + (window_width - 1) / 2.0;
    center_offset[0] = -1;
    center_offset[1] = -1;
    trials = 0;
    fired = 0;
    flagged = 0;

    for (int pass = 0; pass < 2; pass++) begin
        for (int point = 0; point < points; point++) begin
            real target [2];
            int output_delay [2];
            int clock_out [2];
            bit aligned [2];
            int first;

            target[pass] = window_start - window_guard - 0.5 + point * step * (19.0 / points);
            target[1 - pass] = center;
            for (int side = 0; side < 2; side++) begin
                clock_out[side] = 2300 + int'($urandom % 2401);
                output_delay[side] = int'((target[side] - CLOCK_RETURN_BITS) * BIT_PS) + clock_return_nominal;
            end
            realign_with(output_delay[0], output_delay[1], clock_out[0], clock_out[1]);
            trials++;

            wait_outcome(600.0, status, error, ok);
            if (!ok) begin
                logic [31:0] left_arrival;
                logic [31:0] right_arrival;
                read_reg(REG_ARRIVAL_L, left_arrival);
                read_reg(REG_ARRIVAL_R, right_arrival);
                fail($sformatf("trial %0d: no alignment outcome, STATUS %08h ERROR %08h, readings %0.2f and %0.2f, ARRIVAL %08h and %08h",
                               trials, status, error, unwrap_bits(expected_reading(0)), unwrap_bits(expected_reading(1)),
                               left_arrival, right_arrival));
                continue;
            end

            for (int side = 0; side < 2; side++) begin
                real reading;
                int expect_side;
                int delay;
                int offset;

                reading = expected_reading(side);
                expect_side = expected_inside(reading, 1.0);
                aligned[side] = status[STATUS_ALIGNED_L + side];
                read_reg((side != 0) ? REG_ARRIVAL_R : REG_ARRIVAL_L, arrival);
                delay = int'(arrival[7:0]);
                offset = int'(arrival[23:8]);

                $display("tb: trial %0d side %s reading %6.2f (unwrapped %6.2f), %s, DELAY %0d, OFFSET %0d, valid %b, data round trip %0d ps",
                         trials, (side != 0) ? "R" : "L", reading, unwrap_bits(reading),
                         aligned[side] ? "aligned" : "failed", delay, offset, arrival[31],
                         (side != 0) ? adc_r.data_round_trip_ps : adc_l.data_round_trip_ps);

                if (aligned[side] && status[STATUS_FAILED_L + side])
                    fail($sformatf("trial %0d side %0d: ALIGNED and FAILED together", trials, side));
                if (expect_side == 1 && !aligned[side])
                    fail($sformatf("trial %0d side %0d: reading %0.2f inside the window, not aligned",
                                   trials, side, unwrap_bits(reading)));
                if (expect_side == 0 && aligned[side])
                    fail($sformatf("trial %0d side %0d: reading %0.2f in a guard band, aligned",
                                   trials, side, unwrap_bits(reading)));
                if (!near_modulo(delay, reading, 1.5))
                    fail($sformatf("trial %0d side %0d: DELAY %0d for a reading of %0.2f",
                                   trials, side, delay, unwrap_bits(reading)));

                if (!aligned[side]) begin
                    flagged++;
                    if (!status[STATUS_FAILED_L + side] || !error[ERROR_GUARD_L + side])
                        fail($sformatf("trial %0d side %0d: not aligned and not flagged, STATUS %08h ERROR %08h",
                                       trials, side, status, error));
                    if (arrival[31] || offset != 0)
                        fail($sformatf("trial %0d side %0d: failed with ARRIVAL %08h, VALID and OFFSET must read 0",
                                       trials, side, arrival));
                end else begin
                    if (!arrival[31])
                        fail($sformatf("trial %0d side %0d: aligned with ARRIVAL not valid", trials, side));
                    if (delay < window_start || delay > window_start + window_width - 1)
                        fail($sformatf("trial %0d side %0d: aligned with DELAY %0d outside the window",
                                       trials, side, delay));

                    // The word is tagged on a lane clock edge, so the CLKDIVF phase may
                    // move OFFSET by one at the same reading, but never further.
                    if (target[side] == center) begin
                        if (center_offset[side] < 0)
                            center_offset[side] = offset;
                        else if (offset > center_offset[side] + 1 || offset < center_offset[side] - 1)
                            fail($sformatf("trial %0d side %0d: OFFSET %0d at the centre reading, earlier %0d",
                                           trials, side, offset, center_offset[side]));
                    end
                end
            end

            // A firing proves the sample of the tag on all 32 channels
            if (aligned[0] && aligned[1]) begin
                first = usb.lines_received;
                plan_clear();
                plan_firing(0);
                write_reg(REG_LINE_SELECT, 0);
                write_reg(REG_CONTROL, CONTROL_FIRE_LINE);
                usb.wait_lines(first + 1, 600_000_000, ok);
                if (!ok)
                    fail($sformatf("trial %0d: no line packet", trials));
                else
                    check_line(first, 0, usb.expected_npix);
                fired++;
                wait_idle(100.0);
            end
        end
    end

    if (center_offset[0] >= 0 && center_offset[1] >= 0 &&
        (center_offset[0] > center_offset[1] + 1 || center_offset[1] > center_offset[0] + 1))
        fail($sformatf("OFFSET %0d left and %0d right at equal readings", center_offset[0], center_offset[1]));
    note($sformatf("%0d trials, %0d lines fired and checked, %0d side outcomes flagged as failed",
                   trials, fired, flagged));
    if (trials < 20 && points >= 10)
        fail("fewer than 20 resets in the sweep");
    report_clkdiv_phases();
endtask
