// ============================================================================
// case_sdram.svh
// Replay, raw dump, trace and SDRAM cases
// ============================================================================

// ----------------------------------------------------------------------------
// Common set-up
// ----------------------------------------------------------------------------
task automatic prepare_sdram(input string name, output bit ok);
    prepare(name, -1, ok);
    if (!ok)
        return;
    wait_sdram_ready(400.0);
endtask

task automatic expect_line_errors_clear(input string what);
    logic [31:0] value;
    read_reg(REG_ERROR, value);
    if (value[ERROR_LINE_DROPPED] || value[ERROR_READY_TIMEOUT] || value[ERROR_REPLAY_ABORT] ||
        value[ERROR_TRACE_OVERFLOW] || value[ERROR_FIRE_WHILE_BUSY])
        fail($sformatf("%s: ERROR reads %08h", what, value));
    if (value != 32'h0)
        write_reg(REG_ERROR, value);
endtask

// Transmit triggers seen by the left ADC since the given count
int tx_pulses = 0;

initial forever begin
    @(posedge fe_l_tx_sync or posedge fe_r_tx_sync);
    tx_pulses++;
end

// ----------------------------------------------------------------------------
// Replay with both front-end clocks stopped
// ----------------------------------------------------------------------------
task automatic case_replay_no_fe_clock();
    bit ok;
    int pulses_before;

    prepare_sdram("short_frame_stalls", ok);
    if (!ok)
        return;
    for (int line = 0; line < data.nline; line++)
        load_slot(line, line);
    check_slot(0, 0, 255, "slot 0 read back");
    check_slot(data.nline - 1, data.nline - 1, 1000, "last slot read back");

    adc_l.powered = 1'b0;
    adc_r.powered = 1'b0;
    wait_us(20.0);
    clear_errors();
    pulses_before = tx_pulses;

    // Slots outside the replay region
    write_reg(REG_LINE_SELECT, SPLIT_RESET);
    write_reg(REG_CONTROL, CONTROL_REPLAY_LINE, RESP_REFUSED);
    write_reg(REG_NLINE, SPLIT_RESET + 1);
    write_reg(REG_CONTROL, CONTROL_REPLAY_FRAME, RESP_REFUSED);
    write_reg(REG_SDRAM_SPLIT, 0, RESP_REFUSED);
    write_reg(REG_SDRAM_SPLIT, 128, RESP_REFUSED);
    expect_reg(REG_SDRAM_SPLIT, 32'h7F, SPLIT_RESET, "SDRAM_SPLIT after refused writes");
    write_reg(REG_SDRAM_SPLIT, SPLIT_RESET);
    expect_reg(REG_ERROR, 32'hFFFF, 32'h0, "refused replays set no error bit");

    replay_frame_and_check(data.nline, data.npix, 4000.0 * data.nline, "replay frame");
    if (tx_pulses != pulses_before)
        fail($sformatf("%0d transmit triggers during the replay", tx_pulses - pulses_before));
    expect_line_errors_clear("after the replay frame");

    // One line again from its own slot
    axial_for_line(data.nline - 1);
    write_reg(REG_LINE_SELECT, data.nline - 1);
    write_reg(REG_CONTROL, CONTROL_REPLAY_LINE);
    usb.wait_lines(usb.lines_received + 1, 64'd4_000_000_000, ok);
    if (!ok)
        fail("REPLAY_LINE gave no line packet");
    else
        check_line(usb.lines_received - 1, data.nline - 1, data.npix);
    wait_idle(500.0);
    expect_line_errors_clear("after REPLAY_LINE");
endtask

// ----------------------------------------------------------------------------
// Raw dump written back and replayed
// ----------------------------------------------------------------------------
task automatic live_frame_with_raw(input int nline, input int npix, input real timeout_us, input string what);
    int first;
    int raw_first;
    bit ok;
    longint deadline;

    first = usb.lines_received;
    raw_first = usb.raw_received;
    axial_for_frame(nline, what);
    write_reg(REG_RAW_CONTROL, 32'h1);
    write_reg(REG_NLINE, nline);
    plan_clear();
    for (int line = 0; line < nline; line++)
        plan_firing(line % data.nline);
    write_reg(REG_CONTROL, CONTROL_RUN_FRAME);
    write_reg(REG_RAW_CONTROL, 32'h0, RESP_REFUSED);

    deadline = $time + longint'(timeout_us * 1_000_000.0);
    while ((usb.lines_received < first + nline || usb.raw_received < raw_first + nline) && $time < deadline)
        wait_us(20.0);
    if (usb.lines_received < first + nline || usb.raw_received < raw_first + nline) begin
        fail($sformatf("%s: %0d LINE and %0d RAW packets of %0d lines in %0.0f us", what,
                       usb.lines_received - first, usb.raw_received - raw_first, nline, timeout_us));
        return;
    end
    for (int line = 0; line < nline; line++) begin
        check_line(first + line, line, npix, -1, line % data.nline);
        check_raw(raw_first + line, line, line % data.nline, what);
    end
    wait_idle(500.0);
    write_reg(REG_RAW_CONTROL, 32'h0);
    frame_expected++;
endtask

task automatic case_raw_dump_round_trip();
    bit ok;
    int first;
    int live_first;

    prepare_sdram("short_frame_stalls", ok);
    if (!ok)
        return;
    // Upstream stalls come as bursts of up to 200 cycles, as the bridge FIFO
    // fills and drains. Each stall costs the registered bridge about six
    // cycles of refused and resent words, so stalls that start every few
    // cycles would leave too little of the link for a RAW packet per line.
    usb.tx_stall_percent = 2;
    usb.stall_max_cycles = 200;
    live_first = usb.lines_received;
    live_frame_with_raw(data.nline, data.npix, 4000.0 * data.nline, "live frame");
    expect_line_errors_clear("after the live frame");

    // The RAW words go back unchanged as the slots
    for (int line = 0; line < data.nline; line++) begin
        usb.sdram_data.delete();
        for (int i = 0; i < FIRING_WORDS; i++)
            usb.sdram_data.push_back(usb.raw_sample_word(line, i));
        sdram_write_words(line * FIRING_WORDS, FIRING_WORDS, RESP_OK, $sformatf("RAW of line %0d", line));
    end

    first = usb.lines_received;
    replay_frame_and_check(data.nline, data.npix, 4000.0 * data.nline, "replay of the dump");
    for (int line = 0; line < data.nline; line++)
        for (int p = 0; p <= data.npix; p++)
            if (p > 0 && usb.line_words[first + line][p] !== usb.line_words[live_first + line][p]) begin
                fail($sformatf("replayed line %0d pixel %0d is %08h, live %08h", line, p - 1,
                               usb.line_words[first + line][p], usb.line_words[live_first + line][p]));
                break;
            end
    expect_line_errors_clear("after the replay");
endtask

// ----------------------------------------------------------------------------
// Trace armed while the host writes the SDRAM
// ----------------------------------------------------------------------------
// The SDRAM_WRITE follows the ARM's ACK, so it must be answered BUSY and its
// payload discarded. The fire, a STOP after the trigger and later commands
// must all be served.
task automatic case_trace_armed_sdram_busy();
    bit ok;
    int first;
    logic [7:0]  tag;
    logic [31:0] header;
    logic [31:0] value;
    longint sent;
    longint answered;

    prepare_sdram("short_frame_stalls", ok);
    if (!ok)
        return;

    // Known words at the address the discarded payload names
    usb.sdram_data.delete();
    for (int i = 0; i < 64; i++)
        usb.sdram_data.push_back(32'h5A00_0000 + i);
    sdram_write_words(FIRING_WORDS * SPLIT_RESET + 4096, 64, RESP_OK, "pattern");

    trace_setup(ON_TRANSMIT, 32'h0, 32'h0, 256, 1_000_000);
    trace_arm();

    tag = usb.new_tag();
    usb.push_header({8'h03, tag, 16'd64});
    usb.push_word(FIRING_WORDS * SPLIT_RESET + 4096);
    for (int i = 0; i < 64; i++)
        usb.push_word(32'hDEAD_0000 + i);
    sent = $time;
    usb.take_response(tag, header, ok);
    answered = $time;
    value = usb.response_word(tag, 0);
    if (!ok || header[31:24] != 8'h81 || value != 32'(RESP_BUSY))
        fail($sformatf("SDRAM_WRITE while armed answered by %08h status %08h", header, value));
    note($sformatf("SDRAM_WRITE while armed answered in %0.2f us", real'(answered - sent) / 1.0e6));
    if (answered - sent > 20_000_000)
        fail($sformatf("BUSY answer took %0.2f us", real'(answered - sent) / 1.0e6));

    first = usb.lines_received;
    plan_clear();
    plan_firing(0);
    write_reg(REG_LINE_SELECT, 0);
    write_reg(REG_CONTROL, CONTROL_FIRE_LINE);
    wait_trace(32'h2, 32'h2, 400.0, "trigger on the transmit", value);
    write_reg(REG_TRACE_CONTROL, TRACE_STOP);
    wait_trace(32'h5, 32'h4, 1000.0, "record after STOP", value);

    usb.wait_lines(first + 1, 64'd3_000_000_000, ok);
    if (!ok)
        fail("fire while armed gave no line packet");
    else
        check_line(first, 0, data.npix);
    wait_idle(500.0);

    // Link alive, payload not written, record good
    usb.nop(value);
    expect_reg(REG_ID, 32'hFFFF_FFFF, 32'h4D56_4246, "ID after the busy write");
    sdram_read_words(FIRING_WORDS * SPLIT_RESET + 4096, 64, RESP_OK, "pattern read back");
    for (int i = 0; i < 64 && i < usb.sdram_data.size(); i++)
        if (usb.sdram_data[i] != 32'h5A00_0000 + i) begin
            fail($sformatf("word %0d reads %08h after the discarded write", i, usb.sdram_data[i]));
            break;
        end
    if (probe_first(0) < 0)
        fail("no transmit event seen by the trace probe");
    else
        check_trace_record(256, int'(probe_pushes() - probe_first(0)), 0,
                           probe_first(0), "STOP after the trigger");
    expect_line_errors_clear("after the case");
endtask

// ----------------------------------------------------------------------------
// Trace sources
// ----------------------------------------------------------------------------
task automatic traced_fire(input string what);
    int first;
    bit ok;
    first = usb.lines_received;
    plan_clear();
    plan_firing(0);
    write_reg(REG_LINE_SELECT, 0);
    write_reg(REG_CONTROL, CONTROL_FIRE_LINE);
    usb.wait_lines(first + 1, 64'd3_000_000_000, ok);
    if (!ok)
        fail({what, ": no line packet"});
    else
        check_line(first, 0, data.npix);
    wait_idle(500.0);
endtask

task automatic case_trace_sources();
    bit ok;
    logic [31:0] value;
    int first;
    int raw_first;
    longint deadline;

    prepare_sdram("short_frame_stalls", ok);
    if (!ok)
        return;

    // Transmit, group 0
    trace_setup(ON_TRANSMIT, 32'h0, 32'h0, 100, 200);
    trace_arm();
    traced_fire("transmit");
    wait_trace(32'h5, 32'h4, 1000.0, "transmit", value);
    check_trace_record(100, 200, 0, probe_first(0), "transmit");

    // Transmit with PRE above the words taken before it, pixel words. POST
    // reaches past the last pixel of the line, about 10,400 words after the
    // transmit.
    trace_setup(ON_TRANSMIT | 32'd2, 32'h0, 32'h0, 4_000_000, 12_000);
    trace_arm();
    traced_fire("deep PRE");
    wait_trace(32'h5, 32'h4, 1000.0, "deep PRE", value);
    check_trace_record(4_000_000, 12_000, 2, probe_first(0), "deep PRE");

    // Fault, front-end group, on a dropped firing
    trace_setup(ON_FAULT | 32'd4, 32'h0, 32'h0, 1000, 1000);
    trace_arm();
    line_with_fault(0, 1'b0, 6, 1'b0);
    wait_trace(32'h5, 32'h4, 1000.0, "fault", value);
    if (probe_first(1) < 0)
        fail("no fault event seen by the trace probe");
    check_trace_record(1000, 1000, 4, probe_first(1), "fault");

    // Masked compare on the first pixel handed over, sequencer group
    trace_setup(ON_COMPARE | 32'd1, PROBE_PIX_FIRST, PROBE_PIX_FIRST, 500, 5000);
    trace_arm();
    traced_fire("compare");
    wait_trace(32'h5, 32'h4, 1000.0, "compare", value);
    if (probe_first(2) < 0)
        fail("the compare never matched a pushed word");
    check_trace_record(500, 5000, 1, probe_first(2), "compare");

    // Focused sample of channel 0 through a line
    trace_setup(ON_TRANSMIT | 32'd3, 32'h0, 32'h0, 100, 12_000);
    trace_arm();
    traced_fire("focused sample");
    wait_trace(32'h5, 32'h4, 1000.0, "focused sample", value);
    check_trace_record(100, 12_000, 3, probe_first(0), "focused sample");

    // Replay handshakes from the replay request on
    load_slot(0, 0);
    trace_setup(ON_COMPARE | 32'd5, PROBE_REPLAY_REQ, PROBE_REPLAY_REQ, 100, 20_000);
    trace_arm();
    first = usb.lines_received;
    write_reg(REG_LINE_SELECT, 0);
    write_reg(REG_CONTROL, CONTROL_REPLAY_LINE);
    usb.wait_lines(first + 1, 64'd4_000_000_000, ok);
    if (!ok)
        fail("replay: no line packet");
    else
        check_line(first, 0, data.npix);
    wait_idle(500.0);
    wait_trace(32'h5, 32'h4, 1000.0, "replay", value);
    if (probe_first(2) < 0)
        fail("replay: the request never reached a pushed word");
    check_trace_record(100, 20_000, 5, probe_first(2), "replay");

    // Raw-dump handshakes of a live line
    write_reg(REG_RAW_CONTROL, 32'h1);
    trace_setup(ON_TRANSMIT | 32'd5, 32'h0, 32'h0, 100, 20_000);
    trace_arm();
    raw_first = usb.raw_received;
    traced_fire("raw dump");
    deadline = $time + 64'd2_000_000_000;
    while (usb.raw_received == raw_first && $time < deadline)
        wait_us(10.0);
    check_raw(raw_first, 0, 0, "raw dump");
    write_reg(REG_RAW_CONTROL, 32'h0);
    wait_trace(32'h5, 32'h4, 1000.0, "raw dump", value);
    check_trace_record(100, 20_000, 5, probe_first(0), "raw dump");

    // STOP before any trigger keeps the last PRE words
    trace_setup(ON_COMPARE, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 700, 10);
    trace_arm();
    wait_us(40.0);
    write_reg(REG_TRACE_CONTROL, TRACE_STOP);
    wait_trace(32'h7, 32'h4, 1000.0, "STOP untriggered", value);
    check_trace_record(700, 10, 0, -1, "STOP untriggered");

    // Refusals around a record
    write_reg(REG_TRACE_POST, 0, RESP_REFUSED);
    write_reg(REG_TRACE_PRE, 32'h7F_FFFF);
    write_reg(REG_TRACE_CONTROL, TRACE_ARM, RESP_REFUSED);
    write_reg(REG_TRACE_PRE, 100);
    write_reg(REG_SDRAM_SPLIT, 20);
    usb.trace_expect();
    write_reg(REG_TRACE_CONTROL, TRACE_UPLOAD, RESP_REFUSED);
    expect_reg(REG_TRACE_STATUS, 32'h1F, 32'h0, "split change clears DONE");
    expect_reg(REG_TRACE_LENGTH, 32'h7F_FFFF, 32'h0, "split change clears LENGTH");
    write_reg(REG_SDRAM_SPLIT, SPLIT_RESET);
    expect_line_errors_clear("after the case");
endtask

// ----------------------------------------------------------------------------
// Trace ring wrap
// ----------------------------------------------------------------------------
// With 127 replay slots the ring holds 2,146,304 words, 43 ms of trace. The
// record is taken after the ring has wrapped, and the ring is read back at
// both ends through SDRAM_READ.
task automatic case_trace_ring_wrap();
    bit ok;
    int ring;
    int base;
    longint deadline;
    logic [31:0] value;

    prepare_sdram("short_frame_stalls", ok);
    if (!ok)
        return;
    write_reg(REG_SDRAM_SPLIT, 127);
    base = 127 * FIRING_WORDS;
    ring = SDRAM_WORDS - base;

    trace_setup(ON_COMPARE, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 3000, 1);
    trace_arm();
    deadline = $time + 64'd60_000_000_000;
    while (probe_pushes() < longint'(ring) + 5000 && $time < deadline)
        wait_us(200.0);
    write_reg(REG_TRACE_CONTROL, TRACE_STOP);
    wait_trace(32'h15, 32'h4, 1000.0, "ring wrap", value);
    if (probe_pushes() < longint'(ring) + 5000) begin
        fail($sformatf("ring wrap: %0d words pushed, the ring holds %0d", probe_pushes(), ring));
        return;
    end
    check_trace_record(3000, 1, 0, -1, "ring wrap");

    // Word n of the trace sits at ring word n mod RING_WORDS
    sdram_read_words(base, 4, RESP_OK, "ring start");
    for (int i = 0; i < 4 && i < usb.sdram_data.size(); i++)
        if (usb.sdram_data[i] != 32'(ring + i))
            fail($sformatf("ring word %0d reads %08h after the wrap, expected %08h", i, usb.sdram_data[i], ring + i));
    sdram_read_words(SDRAM_WORDS - 4, 4, RESP_OK, "ring end");
    for (int i = 0; i < 4 && i < usb.sdram_data.size(); i++)
        if (usb.sdram_data[i] != 32'(ring - 4 + i))
            fail($sformatf("last ring word %0d reads %08h, expected %08h", i, usb.sdram_data[i], ring - 4 + i));
    write_reg(REG_SDRAM_SPLIT, SPLIT_RESET);
endtask

// ----------------------------------------------------------------------------
// Full rates
// ----------------------------------------------------------------------------
// Rates over the interval since the counters were cleared, in MB/s
task automatic report_sdram_rates(input string what, input longint replay_words, output real trace_rate,
                                  output real replay_rate, output real total_rate);
    real seconds;
    real fill_rate;
    seconds = real'($time - sdram_idle.clear_time) / 1.0e12;
    fill_rate = 0.0;
    if (sdram_idle.mark_read_time > sdram_idle.first_read_time)
        fill_rate = 4.0 * real'(sdram_idle.read_mark) /
                    (real'(sdram_idle.mark_read_time - sdram_idle.first_read_time) / 1.0e12) / 1.0e6;
    trace_rate  = 4.0 * real'(sdram_idle.writes) / seconds / 1.0e6;
    replay_rate = 4.0 * real'(sdram_idle.reads) / seconds / 1.0e6;
    total_rate  = trace_rate + replay_rate;
    $display("tb: %s over %0.1f us: trace writes %0.1f MB/s (table 200), reads %0.1f MB/s (table up to 123), SDRAM %0.1f MB/s (table 372 at 70 %%), %0d refreshes, %0d replay words",
             what, seconds * 1.0e6, trace_rate, replay_rate, total_rate, sdram_idle.refreshes, replay_words);
    $display("tb: %s: first firing read in %0.1f us, %0.1f MB/s while the replay FIFO fills", what,
             real'(sdram_idle.mark_read_time - sdram_idle.first_read_time) / 1.0e6, fill_rate);
endtask

task automatic trace_during_replay(input int nline, input real timeout_us, input int pre, input string what);
    logic [31:0] value;
    real trace_rate;
    real replay_rate;
    real total_rate;

    for (int line = 0; line < nline; line++)
        load_slot(line, line % data.nline);
    trace_setup(ON_COMPARE, 32'hFFFF_FFFF, 32'hFFFF_FFFF, pre, 1);
    trace_arm();
    sdram_idle.clear_counts();
    replay_frame_and_check(nline, data.npix, timeout_us, what);
    report_sdram_rates(what, longint'(nline) * FIRING_WORDS, trace_rate, replay_rate, total_rate);
    write_reg(REG_TRACE_CONTROL, TRACE_STOP);
    wait_trace(32'h15, 32'h4, 1000.0, what, value);
    if (trace_rate < 190.0)
        fail($sformatf("%s: trace carried %0.1f MB/s, below 200 MB/s", what, trace_rate));
    check_trace_record(pre, 1, 0, -1, what);
endtask

task automatic case_full_rates();
    bit ok;
    logic [31:0] value;

    prepare_sdram("short_frame_stalls", ok);
    if (!ok)
        return;

    trace_during_replay(data.nline, 6000.0 * data.nline, 250_000, "trace during a replay frame");

    // Raw dump under stalls with trace running beside it
    usb.tx_stall_percent = 3;
    usb.stall_max_cycles = 300;
    trace_setup(ON_COMPARE, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 200_000, 1);
    trace_arm();
    live_frame_with_raw(data.nline, data.npix, 8000.0 * data.nline, "raw dump under stalls");
    write_reg(REG_TRACE_CONTROL, TRACE_STOP);
    wait_trace(32'h15, 32'h4, 1000.0, "trace beside the raw dump", value);
    usb.tx_stall_percent = 0;
    check_trace_record(200_000, 1, 0, -1, "trace beside the raw dump");
    note($sformatf("%0d cycles with the upstream stalled", usb.cycles_tx_stalled));
    expect_line_errors_clear("after the case");
endtask

// ----------------------------------------------------------------------------
// Release runs
// ----------------------------------------------------------------------------
// A live frame with the raw dump on, 127 lines of 1,000 pixels at full length
task automatic case_raw_frame_rate();
    bit ok;
    int nline;
    int first;
    real period_us;
    real rate;

    prepare_sdram("line_rate_full", ok);
    if (!ok)
        return;
    nline = 127;
    void'($value$plusargs("lines=%d", nline));
    first = usb.lines_received;
    live_frame_with_raw(nline, data.npix, 3000.0 * nline, "raw frame");
    expect_line_errors_clear("after the frame");
    if (nline < 2 || usb.lines_received < first + nline)
        return;
    period_us = real'(usb.line_time[first + nline - 1] - usb.line_time[first]) / (nline - 1) / 1.0e6;
    rate = data.npix / period_us;
    $display("tb: %0d lines of %0d pixels with the raw dump, line period at the host %0.1f us, %0.3f Mpixel/s",
             nline, data.npix, period_us, rate);
    if (data.npix == 1000 && rate < 0.55)
        fail($sformatf("line rate %0.3f Mpixel/s with the raw dump is below 0.55 Mpixel/s", rate));
endtask

task automatic case_sdram_rates();
    bit ok;
    int nline;

    prepare_sdram("line_rate_full", ok);
    if (!ok)
        return;
    nline = 8;
    void'($value$plusargs("lines=%d", nline));
    trace_during_replay(nline, 4000.0 * nline, 2_000_000, "trace and replay at once");
endtask

// ----------------------------------------------------------------------------
// Reset of the SDRAM domain alone
// ----------------------------------------------------------------------------
// SDRAM_READ commands queued back to back put one into the first cycle after
// the reset ends. Each is BUSY or OK with exact data, and once one is OK no
// later one is BUSY.
task automatic sdram_stream_after_reset(input int address, input int line, input string what);
    logic [7:0]  tags [0:3];
    logic [31:0] header;
    logic [31:0] status;
    bit answered;
    bit seen_ok;
    int busy;
    int rounds;

    seen_ok = 1'b0;
    busy = 0;
    rounds = 0;
    while (!seen_ok && rounds < 400) begin
        for (int i = 0; i < 4; i++) begin
            tags[i] = usb.new_tag();
            usb.push_header({8'h04, tags[i], 16'd4});
            usb.push_word(address);
        end
        for (int i = 0; i < 4; i++) begin
            usb.take_response(tags[i], header, answered);
            status = usb.response_word(tags[i], 0);
            if (!answered)
                return;
            if (header[31:24] != 8'h82 || header[15:0] != 16'd5)
                fail($sformatf("%s: SDRAM_READ answered by %08h", what, header));
            else if (status == 32'(RESP_BUSY)) begin
                busy++;
                if (seen_ok)
                    fail($sformatf("%s: BUSY after an OK read", what));
                for (int k = 1; k <= 4; k++)
                    if (usb.response_word(tags[i], k) != 32'h0)
                        fail($sformatf("%s: BUSY read carries word %08h", what, usb.response_word(tags[i], k)));
            end else if (status == {16'h0, 8'd4, 8'h0}) begin
                seen_ok = 1'b1;
                if (line >= 0)
                    for (int k = 1; k <= 4; k++)
                        if (usb.response_word(tags[i], k) !== firing_word(line, k - 1))
                            fail($sformatf("%s: word %0d reads %08h after the reset, written %08h", what, k - 1,
                                           usb.response_word(tags[i], k), firing_word(line, k - 1)));
            end else
                fail($sformatf("%s: SDRAM_READ status %08h", what, status));
        end
        rounds++;
    end
    note($sformatf("%s: %0d BUSY reads before the first OK", what, busy));
    if (!seen_ok)
        fail($sformatf("%s: no OK read after the reset", what));
endtask

task automatic sdram_reset_pulse(input real us);
    note($sformatf("SDRAM-domain reset for %0.1f us", us));
    pulse_reset("sdram", us);
endtask

task automatic case_reset_sdram();
    bit ok;
    int first;
    longint first_word;
    logic [7:0]  tag;
    logic [31:0] header;
    logic [31:0] value;
    logic [31:0] length;

    prepare_sdram("short_frame_stalls", ok);
    if (!ok)
        return;

    // Trace: the record ends, OVERFLOW, DONE stays 0
    trace_setup(ON_COMPARE, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 1000, 1);
    trace_arm();
    wait_us(30.0);
    fork
        sdram_reset_pulse(2.0);
        sdram_stream_after_reset(0, -1, "reads across the reset in trace");
    join
    wait_trace(32'h1D, 32'h10, 1000.0, "trace cut by the reset", value);
    expect_error_bit(ERROR_TRACE_OVERFLOW, 1'b1, "trace cut by the reset");
    write_reg(REG_TRACE_CONTROL, TRACE_UPLOAD, RESP_REFUSED);

    // Replay: the line is abandoned with REPLAY_ABORT and LINE_DROPPED
    wait_sdram_ready(400.0);
    load_slot(0, 0);
    first = usb.lines_received;
    write_reg(REG_LINE_SELECT, 0);
    write_reg(REG_CONTROL, CONTROL_REPLAY_LINE);
    wait_us(200.0);
    sdram_reset_pulse(2.0);
    write_reg(REG_CONTROL, CONTROL_REPLAY_LINE, RESP_BUSY);
    wait_idle(1000.0);
    if (usb.lines_received != first)
        fail("a LINE packet left for the replay cut by the reset");
    read_reg(REG_ERROR, value);
    if (!value[ERROR_REPLAY_ABORT] || !value[ERROR_LINE_DROPPED])
        fail($sformatf("replay cut by the reset: ERROR reads %08h", value));
    write_reg(REG_ERROR, value);

    // The SDRAM content is lost, so the slot is loaded again
    wait_sdram_ready(400.0);
    load_slot(0, 0);
    replay_frame_and_check(1, data.npix, 4000.0, "replay after the reset");

    // Upload: TRACE packet zero-filled, ERROR count 2, UPLOADING clears
    trace_setup(ON_COMPARE, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 2_000_000, 1);
    trace_arm();
    wait_us(300.0);
    write_reg(REG_TRACE_CONTROL, TRACE_STOP);
    wait_trace(32'h5, 32'h4, 1000.0, "record for the cut upload", value);
    read_reg(REG_TRACE_LENGTH, length);
    if (probe_pushes() < 0)
        fail("trace word probe not compiled in");
    first_word = probe_pushes() - longint'(length);
    usb.trace_expect();
    usb.tx_stall_percent = 50;
    write_reg(REG_TRACE_CONTROL, TRACE_UPLOAD);
    wait_us(10.0);
    sdram_reset_pulse(2.0);
    wait_trace(32'h8, 32'h0, 1000.0, "upload cut by the reset", value);
    wait_us(50.0);
    usb.tx_stall_percent = 0;
    if (!usb.trace_cut)
        fail($sformatf("upload cut by the reset: no ERROR of count 2 after %0d TRACE packets", usb.trace_packets));
    else
        check_cut_upload(first_word, "upload cut by the reset");

    // The reset retires the record it was uploading
    expect_reg(REG_TRACE_STATUS, 32'h1F, 32'h0, "record retired by the reset");
    expect_reg(REG_TRACE_LENGTH, 32'h7F_FFFF, 32'h0, "record retired by the reset");
    expect_reg(REG_TRACE_TRIGGER, 32'h7F_FFFF, 32'h0, "record retired by the reset");
    write_reg(REG_TRACE_CONTROL, TRACE_UPLOAD, RESP_REFUSED);

    // Host command: cut in its payload, BUSY with 0 accepted
    wait_sdram_ready(400.0);
    tag = usb.new_tag();
    usb.push_header({8'h03, tag, 16'd255});
    usb.push_word(FIRING_WORDS);
    for (int i = 0; i < 100; i++)
        usb.push_word(32'hC0DE_0000 + i);
    wait_us(5.0);
    sdram_reset_pulse(2.0);
    for (int i = 100; i < 255; i++)
        usb.push_word(32'hC0DE_0000 + i);
    usb.take_response(tag, header, ok);
    value = usb.response_word(tag, 0);
    if (!ok || header[31:24] != 8'h81 || value != 32'(RESP_BUSY))
        fail($sformatf("SDRAM_WRITE cut by the reset answered by %08h status %08h", header, value));

    // Access in the first cycle after the reset ends
    wait_sdram_ready(400.0);
    load_slot(1, 1);
    fork
        sdram_reset_pulse(1.0);
        sdram_stream_after_reset(FIRING_WORDS, -1, "reads across an idle reset");
    join
    expect_reg(REG_ID, 32'hFFFF_FFFF, 32'h4D56_4246, "ID after the resets");
endtask
