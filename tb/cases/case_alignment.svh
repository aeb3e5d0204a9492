// ============================================================================
// case_alignment.svh
// Round-trip window sweep and front-end timing settings
// ============================================================================

// ----------------------------------------------------------------------------
// Front-end timing
// ----------------------------------------------------------------------------
// Board delays are split evenly between the sample clock trace and its return.
// The ADC output delay and latency stay at their nominal values unless a case
// asks for the latest arrival. The interface specification gives no ADC
// pipeline latency, and the design matches the model only with a latency of
// 0, so 0 is used until a figure is specified (+adc_latency sets another).
int adc_latency_nominal = 0;
int adc_output_nominal  = 4500;
int adc_latency_max     = 0;
int adc_output_max      = 6500;
int window_start        = 1;
int window_width        = 4;
int window_guard        = 4;

task automatic read_timing_plusargs();
    void'($value$plusargs("adc_latency=%d", adc_latency_nominal));
    void'($value$plusargs("adc_latency_max=%d", adc_latency_max));
    void'($value$plusargs("adc_output_ps=%d", adc_output_nominal));
    void'($value$plusargs("adc_output_max_ps=%d", adc_output_max));
    adc_l.latency = adc_latency_nominal;
    adc_r.latency = adc_latency_nominal;
    adc_l.output_ps = adc_output_nominal;
    adc_r.output_ps = adc_output_nominal;
endtask

task automatic configure_latest_arrival();
    read_timing_plusargs();
    adc_l.latency = adc_latency_max;
    adc_r.latency = adc_latency_max;
    adc_l.output_ps = adc_output_max;
    adc_r.output_ps = adc_output_max;
    set_round_trip(0, window_start + window_width - 1.2);
    set_round_trip(1, window_start + window_width - 1.2);
endtask

// Sets the round trip of the returned sample clock of one side, in bit periods
task automatic set_round_trip(input int side, input real bits);
    int total;
    total = int'(bits * BIT_PS);
    if (total < 0)
        total += 12 * int'(BIT_PS);
    if (side == 0) begin
        adc_l.clock_out_ps = total / 2;
        adc_l.clock_return_ps = total - total / 2;
    end else begin
        adc_r.clock_out_ps = total / 2;
        adc_r.clock_return_ps = total - total / 2;
    end
endtask

function automatic real round_trip_bits(input int side);
    if (side == 0)
        return real'(adc_l.clock_out_ps + adc_l.clock_return_ps) / BIT_PS;
    return real'(adc_r.clock_out_ps + adc_r.clock_return_ps) / BIT_PS;
endfunction

// Unwraps a delay in bit periods into the range of the WINDOW register
function automatic real unwrap_bits(input real bits);
    real low;
    low = window_start - window_guard;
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
    if (delay >= window_start + margin && delay <= window_start + window_width - margin)
        return 1;
    if (delay < window_start - margin || delay > window_start + window_width + margin)
        return 0;
    return -1;
endfunction

// ----------------------------------------------------------------------------
// Realignment
// ----------------------------------------------------------------------------
// Both ADCs are stopped while their delays change, so no runt clock edge
// reaches either side. The WINDOW write then resets both lane domains.
task automatic realign_with(input real left_bits, input real right_bits);
    adc_l.powered = 1'b0;
    adc_r.powered = 1'b0;
    wait_us(0.2);
    write_reg(REG_WINDOW, {8'h0, 8'(window_guard), 8'(window_width), 8'(window_start)});
    clear_errors();
    set_round_trip(0, left_bits);
    set_round_trip(1, right_bits);
    wait_us(0.2);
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
        if (left_done && right_done) begin
            ok = 1'b1;
            return;
        end
    end while ($time < deadline);
endtask

// ----------------------------------------------------------------------------
// Window sweep
// ----------------------------------------------------------------------------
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
    center = window_start + window_width / 2.0;
    set_round_trip(0, center);
    set_round_trip(1, center);

    prepare("align_sweep", -1, ok);
    if (!ok)
        return;
    write_reg(REG_NPIX, (data.npix < 4) ? data.npix : 4);
    usb.expected_npix = (data.npix < 4) ? data.npix : 4;

    // Steps of 0.7 bit cover the 12 bits of one sample period
    step = 0.7;
    points = 18;
    void'($value$plusargs("sweep_points=%d", points));
    center_offset[0] = -1;
    center_offset[1] = -1;
    trials = 0;
    fired = 0;
    flagged = 0;

    for (int pass = 0; pass < 2; pass++) begin
        for (int point = 0; point < points; point++) begin
            real bits [2];
            int expect_side [2];
            bit aligned [2];
            int first;

            bits[pass] = window_start - window_guard - 0.5 + point * step * (18.0 / points);
            bits[1 - pass] = center;
            realign_with(bits[0], bits[1]);
            trials++;

            wait_outcome(600.0, status, error, ok);
            if (!ok) begin
                fail($sformatf("trial %0d: no alignment outcome, STATUS %08h ERROR %08h", trials, status, error));
                continue;
            end

            for (int side = 0; side < 2; side++) begin
                real model_bits;
                int delay;
                int offset;

                model_bits = round_trip_bits(side);
                expect_side[side] = expected_inside(model_bits, 1.0);
                aligned[side] = status[STATUS_ALIGNED_L + side];
                read_reg((side != 0) ? REG_ARRIVAL_R : REG_ARRIVAL_L, arrival);
                delay = int'($signed(arrival[7:0]));
                offset = int'(arrival[23:8]);

                $display("tb: trial %0d side %s round trip %5.2f bits (unwrapped %5.2f), %s, DELAY %0d, OFFSET %0d, valid %b, data round trip %0d ps",
                         trials, (side != 0) ? "R" : "L", model_bits, unwrap_bits(model_bits),
                         aligned[side] ? "aligned" : "failed", delay, offset, arrival[31],
                         (side != 0) ? adc_r.data_round_trip_ps : adc_l.data_round_trip_ps);

                if (aligned[side] && status[STATUS_FAILED_L + side])
                    fail($sformatf("trial %0d side %0d: ALIGNED and FAILED together", trials, side));
                if (expect_side[side] == 1 && !aligned[side])
                    fail($sformatf("trial %0d side %0d: round trip %0.2f bits inside the window, not aligned",
                                   trials, side, model_bits));
                if (expect_side[side] == 0 && aligned[side])
                    fail($sformatf("trial %0d side %0d: round trip %0.2f bits in a guard band, aligned",
                                   trials, side, model_bits));
                if (!aligned[side]) begin
                    flagged++;
                    if (!status[STATUS_FAILED_L + side] || !error[ERROR_GUARD_L + side])
                        fail($sformatf("trial %0d side %0d: not aligned and not flagged, STATUS %08h ERROR %08h",
                                       trials, side, status, error));
                end else begin
                    if (!arrival[31])
                        fail($sformatf("trial %0d side %0d: aligned with ARRIVAL not valid", trials, side));
                    if (delay < window_start || delay > window_start + window_width - 1)
                        fail($sformatf("trial %0d side %0d: aligned with DELAY %0d outside the window", trials, side, delay));
                    if ((delay - unwrap_bits(model_bits)) > 1.5 || (unwrap_bits(model_bits) - delay) > 1.5)
                        fail($sformatf("trial %0d side %0d: DELAY %0d for a round trip of %0.2f bits",
                                       trials, side, delay, unwrap_bits(model_bits)));
                    // The word completes on a lane clock edge, so the CLKDIVF phase may
                    // move OFFSET by one at the same delay, but never further.
                    if (bits[side] == center) begin
                        if (center_offset[side] < 0)
                            center_offset[side] = offset;
                        else if (offset > center_offset[side] + 1 || offset < center_offset[side] - 1)
                            fail($sformatf("trial %0d side %0d: OFFSET %0d at the centre delay, earlier %0d",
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
        fail($sformatf("OFFSET %0d left and %0d right for equal delays", center_offset[0], center_offset[1]));
    note($sformatf("%0d trials, %0d lines fired and checked, %0d side outcomes flagged as failed",
                   trials, fired, flagged));
    if (trials < 20 && points >= 10)
        fail("fewer than 20 resets in the sweep");
    report_clkdiv_phases();
endtask
