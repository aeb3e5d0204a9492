// ============================================================================
// case_resets.svh
// Reset of one clock domain alone in mid-traffic
// ============================================================================

// ----------------------------------------------------------------------------
// Reset requests
// ----------------------------------------------------------------------------
// The reset block of the top level takes one request per domain.
bit reset_released = 1'b0;
bit release_due = 1'b0;
bit stream_stopped = 1'b0;

`include "tb_reset_request.svh"

task automatic hold_reset(input string domain, input real duration_us, output bit supported);
    reset_released = 1'b0;
    drive_reset_request(domain, 1'b1, supported);
    if (supported) begin
        wait_us(duration_us);
        drive_reset_request(domain, 1'b0, supported);
    end
    reset_released = 1'b1;
endtask

// Holds the reset, then lets the register path drain and releases it with a
// read of address waiting for the first enabled edge after the release
task automatic hold_reset_probed(input string domain, input real duration_us, input logic [15:0] address,
                                 output bit supported, output int code, output logic [31:0] value,
                                 output int edges);
    bit probed;

    reset_released = 1'b0;
    release_due = 1'b0;
    stream_stopped = 1'b0;
    code = -1;
    value = 32'h0;
    edges = 0;
    drive_reset_request(domain, 1'b1, supported);
    if (!supported) begin
        reset_released = 1'b1;
        return;
    end
    wait_us(duration_us);

    // Register path idle
    release_due = 1'b1;
    wait (stream_stopped);
    wait (!access_busy);
    access_busy = 1'b1;
    while (usb.outstanding.size() != 0 || usb.down_queue.size() != 0)
        #(1000);
    wait_us(1.0);

    fork
        first_access_after_reset(domain, address, code, value, edges, probed);
        begin
            #(1000);
            drive_reset_request(domain, 1'b0, supported);
        end
    join
    access_busy = 1'b0;
    reset_released = 1'b1;
    if (!probed)
        fail($sformatf("no first-edge probe for the %s domain", domain));
endtask

// ----------------------------------------------------------------------------
// Accesses during a reset
// ----------------------------------------------------------------------------
// Reads queued back to back until the reset is about to be released
task automatic read_stream(input logic [15:0] address, output int busy_count, output int ok_count,
                           output logic [31:0] last_value);
    logic [7:0]  tags [0:3];
    logic [31:0] status;
    logic [31:0] value;
    int rounds;

    busy_count = 0;
    ok_count = 0;
    rounds = 0;
    last_value = 32'h0;
    while (!release_due && rounds < 200) begin
        for (int i = 0; i < 4; i++)
            usb.queue_access(1'b0, address, 32'h0, tags[i]);
        for (int i = 0; i < 4; i++) begin
            usb.take_access(tags[i], status, value);
            if (status === 32'hFFFF_FFFF)
                fail($sformatf("read %04h during a reset got no response", address));
            else if (int'(status[1:0]) == RESP_OK) begin
                ok_count++;
                last_value = value;
            end else if (int'(status[1:0]) == RESP_BUSY)
                busy_count++;
            else
                fail($sformatf("read %04h during a reset returned %s", address, status_name(int'(status[1:0]))));
        end
        rounds++;
    end
    stream_stopped = 1'b1;
endtask

// Sample clocks and triggers stay low, and a fire is answered BUSY
task automatic check_sample_reset();
    int active;
    logic [31:0] value;

    active = 0;
    for (int i = 0; i < 400; i++) begin
        #(5000);
        if (fe_l_sclk !== 1'b0 || fe_r_sclk !== 1'b0 || fe_l_tx_sync !== 1'b0 || fe_r_tx_sync !== 1'b0)
            active++;
    end
    if (active != 0)
        fail($sformatf("sample clock or trigger not low in %0d of 400 samples of the sample reset", active));
    write_reg(REG_CONTROL, CONTROL_FIRE_LINE, RESP_BUSY);
    read_reg(REG_ERROR, value);
    if (value[ERROR_FIRE_WHILE_BUSY])
        fail("a fire during the sample reset set FIRE_WHILE_BUSY");
endtask

// ----------------------------------------------------------------------------
// Reset cases
// ----------------------------------------------------------------------------
task automatic case_reset_domain(input string domain);
    bit ok;
    bit supported;
    int first;
    int busy_count;
    int ok_count;
    logic [31:0] value;
    logic [31:0] drops_before;
    logic [15:0] probe;
    int nline;
    int fired_before;
    int position;
    int first_code;
    logic [31:0] first_value;
    int first_edges;
    bit sampled;

    read_timing_plusargs();
    prepare({"reset_", domain}, -1, ok);
    if (!ok)
        return;
    nline = (data.nline < 2) ? data.nline : 2;

    // Probe register of the domain
    case (domain)
        "lane_l": probe = REG_ARRIVAL_L;
        "lane_r": probe = REG_ARRIVAL_R;
        "core":   probe = REG_STATUS;
        default:  probe = REG_NPIX;
    endcase

    // Mid-traffic: line 0 of a frame is being captured or computed
    read_reg(REG_DROP_COUNT, drops_before);
    first = usb.lines_received;
    axial_for_frame(nline, {"frame before the ", domain, " reset"});
    write_reg(REG_NLINE, nline);
    start_line_tracking();
    write_reg(REG_CONTROL, CONTROL_RUN_FRAME);
    fired_before = adc_l.fire_count;
    wait (adc_l.fire_count > fired_before);
    if ($value$plusargs("reset_at_pixel=%d", position)) begin
        wait_pixels_handed(position, {domain, " reset in mid-line"});
        note($sformatf("%s reset after %0d pixels of line 0", domain, pixels_handed));
    end else begin
        position = 1000;
        void'($value$plusargs("reset_at_sample=%d", position));
        #(longint'(adc_l.capture_delay + position) * SAMPLE_PS);
    end

    fork
        hold_reset_probed(domain, 20.0, probe, supported, first_code, first_value, first_edges);
        begin
            wait_us(4.0);
            if (domain == "sample")
                check_sample_reset();
            if (domain == "core")
                write_reg(TABLE_BASIS, 32'h0001_0001, RESP_BUSY);
            sample_port_readies(domain, 200, sampled);
            if (!sampled)
                fail($sformatf("port readies of the %s domain not sampled", domain));
            read_stream(probe, busy_count, ok_count, value);
        end
    join
    if (!supported) begin
        fail($sformatf("not yet built: the reset request of the %s domain is not named in the top level", domain));
        return;
    end
    note($sformatf("%s reset: %0d BUSY and %0d OK reads of %04h in the reset", domain, busy_count, ok_count, probe));
    if (domain != "sample" && busy_count == 0)
        fail($sformatf("no BUSY from register %04h while the %s domain was in reset", probe, domain));
    note($sformatf("%s reset: read of %04h after %0d enabled edges not ready, returned %s, %08h", domain, probe,
                   first_edges, status_name(first_code), first_value));
    if (first_code != RESP_OK)
        fail($sformatf("%s reset: read of %04h on the first enabled edge after the release returned %s",
                       domain, probe, status_name(first_code)));

    // First accesses after the reset
    case (domain)
        "ctrl": begin
            expect_reg(REG_NPIX, 32'h3FF, 1000, "NPIX reset value after a control reset");
            expect_reg(REG_NLINE, 32'h7F, 127, "NLINE reset value after a control reset");
            expect_reg(REG_WINDOW, 32'hFF_FFFF, WINDOW_RESET, "WINDOW reset value after a control reset");
            expect_reg(REG_AXIAL, 32'hFFFF_FFFF, 0, "AXIAL reset value after a control reset");
            axial_register = 0;
        end
        "core": begin
            expect_reg(REG_LINE_COUNT, 32'hFFFF_FFFF, 0, "LINE_COUNT cleared by a core reset");
            expect_reg(REG_DROP_COUNT, 32'hFFFF, 0, "DROP_COUNT cleared by a core reset");
            expect_reg(REG_STATUS, 32'h41, 0, "idle after a core reset");
            expect_reg(REG_AXIAL, 32'hFFFF_FFFF, axial_register, "AXIAL kept by a core reset");
            expect_no_errors("after a core reset");
            check_cut_lines(first);
        end
        default: ;
    endcase

    // Traffic resumes: the frame finishes or a new one runs, pixels exact
    wait_idle(4000.0);
    case (domain)
        "lane_l", "lane_r", "sample": begin
            usb.wait_lines(first + nline, 100_000_000, ok);
            if (!ok)
                fail($sformatf("%0d of %0d lines after the %s reset", usb.lines_received - first, nline, domain));
            else
                for (int line = 0; line < nline; line++)
                    check_line(first + line, line, data.npix);
            read_reg(REG_DROP_COUNT, value);
            note($sformatf("%0d firings for %0d lines, DROP_COUNT up by %0d", adc_l.fire_count - fired_before,
                           nline, value - drops_before));
            if (value - drops_before != adc_l.fire_count - fired_before - nline)
                fail($sformatf("DROP_COUNT up by %0d for %0d dropped firings", value - drops_before,
                               adc_l.fire_count - fired_before - nline));
            if (adc_l.fire_count - fired_before - nline != 1)
                fail($sformatf("the %s reset cost %0d firings, one re-fire after both sides realign expected",
                               domain, adc_l.fire_count - fired_before - nline));
            frame_expected++;
        end
        "ctrl": begin
            // The line in progress completes with the settings it was fired with
            if (usb.lines_received - first != 1)
                fail($sformatf("%0d lines after a control reset in line 0, expected 1", usb.lines_received - first));
            else
                check_line(first, 0, data.npix);
            frame_expected++;
            write_reg(REG_DLOAD, data.dload);
            write_reg(REG_NPIX, data.npix);
        end
        default: ;
    endcase

    // A core reset clears BASIS, which the host loads again
    clear_errors();
    wait_aligned(1500.0);
    track_lines = 1'b0;
    set_capture_delay(0);
    if (domain == "core") begin
        reload_basis();
        frame_expected = 0;
    end
    run_frame_and_check(nline, data.npix, 2000.0 * nline, 1'b0);
    expect_no_errors({"after the ", domain, " reset"});

    if (domain == "core")
        core_reset_in_packet(nline);
endtask

// Pixels that reached the host ahead of a core reset were formed before it,
// so every word of a cut LINE packet ahead of its zero fill is exact
task automatic check_cut_lines(input int first);
    int line;
    for (int index = first; index < usb.lines_received; index++) begin
        line = int'(usb.line_header[index][23:16]);
        if (!usb.line_cut[index]) begin
            note($sformatf("whole LINE packet of line %0d before the core reset", line));
            check_line(index, line, data.npix);
            continue;
        end
        note($sformatf("LINE packet of line %0d cut after %0d words", line, usb.cut_fill[index]));
        for (int p = 1; p < usb.cut_fill[index] && p <= data.npix; p++)
            if (usb.line_words[index][p] !== data.pixel(line, p - 1))
                fail($sformatf("line %0d pixel %0d ahead of the core reset is %08h, model %08h", line, p - 1,
                               usb.line_words[index][p], data.pixel(line, p - 1)));
    end
endtask

task automatic reload_basis();
    for (int k = 0; k < 64; k++)
        usb.block_data[k] = data.basis[k];
    write_block(TABLE_BASIS, 64, "BASIS");
endtask

// A core reset while a LINE packet is on the link: the packet is completed
// with zero words and followed by an ERROR packet of count 2, and the frame
// ends without error bits.
task automatic core_reset_in_packet(input int nline);
    longint deadline;
    bit supported;
    int first;
    int cut_line;

    first = usb.lines_received;
    axial_for_frame(nline, "frame cut by a core reset");
    write_reg(REG_NLINE, nline);
    plan_clear();
    for (int line = 0; line < nline; line++)
        plan_firing(line);
    usb.tx_stall_percent = 85;
    write_reg(REG_CONTROL, CONTROL_RUN_FRAME);

    deadline = $time + 64'd3_000_000_000;
    while (!(usb.in_packet && usb.packet_header[31:24] == 8'h90 && usb.packet_index > 2) && $time < deadline)
        #(1000);
    if ($time >= deadline) begin
        fail("no LINE packet in flight to cut with a core reset");
        return;
    end
    hold_reset("core", 5.0, supported);
    usb.tx_stall_percent = 0;
    wait_idle(500.0);

    if (usb.lines_received != first + 1)
        fail($sformatf("%0d line packets around the core reset, one cut packet expected", usb.lines_received - first));
    else if (!usb.line_cut[first])
        fail("the LINE packet cut by the core reset was not followed by an ERROR packet of count 2");
    else begin
        note($sformatf("LINE packet cut after %0d payload words and zero-filled", usb.cut_fill[first]));
        for (int p = usb.cut_fill[first]; p <= data.npix; p++)
            if (usb.line_words[first][p] !== 32'h0 && p > 0)
                fail($sformatf("word %0d of the cut LINE packet is %08h, zero fill expected", p,
                               usb.line_words[first][p]));

        // Pixels sent ahead of the cut
        cut_line = int'(usb.line_header[first][23:16]);
        for (int p = 1; p < usb.cut_fill[first] && p <= data.npix; p++)
            if (usb.line_words[first][p] !== data.pixel(cut_line, p - 1)) begin
                fail($sformatf("pixel %0d of line %0d ahead of the cut is %08h, model %08h", p - 1, cut_line,
                               usb.line_words[first][p], data.pixel(cut_line, p - 1)));
                break;
            end
    end
    expect_reg(REG_LINE_COUNT, 32'hFFFF_FFFF, 0, "LINE_COUNT cleared by a core reset");
    expect_no_errors("after a core reset with a packet in flight");
endtask

// ----------------------------------------------------------------------------
// Host domain
// ----------------------------------------------------------------------------
// ID, VERSION, STATUS and NPIX, all readable
function automatic logic [15:0] probe_address(input int index);
    case (index)
        0:       return REG_ID;
        1:       return REG_VERSION;
        2:       return REG_STATUS;
        default: return REG_NPIX;
    endcase
endfunction

// A LINE packet is held in flight by upstream stalls when the reset comes.
// The reset is made once through the request, with a read that reaches the
// port in the first cycle after it, and once the way the board makes it, by
// stopping usb_clk for 3 us with reads queued during the reset.
task automatic reset_host_once(input bit by_clock, input int nline);
    logic [7:0]  tags [0:3];
    logic [31:0] status;
    logic [31:0] value;
    longint deadline;
    bit supported;
    bit ok;
    bit sampled;
    int first;
    int pins_active;
    int commands;
    string how;

    how = by_clock ? "usb_clk stopped" : "reset request";
    first = usb.lines_received;
    write_reg(REG_NLINE, nline);
    plan_clear();
    for (int line = 0; line < nline; line++)
        plan_firing(line);
    usb.tx_stall_percent = 85;
    write_reg(REG_CONTROL, CONTROL_RUN_FRAME);

    deadline = $time + 64'd3_000_000_000;
    while (!(usb.in_packet && usb.packet_header[31:24] == 8'h90 && usb.packet_index > 2) && $time < deadline)
        #(1000);
    if ($time >= deadline) begin
        fail({how, ": no LINE packet in flight to cut"});
        return;
    end

    pins_active = 0;
    if (by_clock) begin
        usb.clock_running = 1'b0;
        wait_us(0.1);
        usb.discard_partial_packet();
        for (int i = 0; i < 4; i++)
            usb.queue_access(1'b0, probe_address(i), 32'h0, tags[i]);
        commands = 4;
        wait_us(2.9);
        usb.clock_running = 1'b1;
    end else begin
        drive_reset_request("host", 1'b1, supported);
        wait_us(0.1);
        usb.discard_partial_packet();
        for (int i = 0; i < 200; i++) begin
            #(10000);
            if (usb_rd_n !== 1'b1 || usb_oe_n !== 1'b1 || usb_wr_n !== 1'b1)
                pins_active++;
        end
        if (pins_active != 0)
            fail($sformatf("%s: USB strobes active in %0d of 200 cycles of the host reset", how, pins_active));
        sample_port_readies("host", 200, sampled);
        if (!sampled)
            fail("port readies of the host domain not sampled");
        first_command_after_host_reset(probe_address(0), tags[0], supported);
        commands = 1;
    end
    usb.tx_stall_percent = 0;

    // Commands queued during the reset, or sent at its end, are answered
    for (int i = 0; i < commands; i++) begin
        usb.take_access(tags[i], status, value);
        if (status === 32'hFFFF_FFFF || status[1:0] != 2'd0)
            fail($sformatf("%s: read %0d after the reset returned status %08h", how, i, status));
        if (i == 0 && value !== 32'h4D56_4246)
            fail($sformatf("%s: ID reads %08h after the reset", how, value));
        if (i == 1 && value !== VERSION_RELEASE)
            fail($sformatf("%s: VERSION reads %08h after the reset", how, value));
    end

    // The frame ends, a cut line is lost whole and the others are exact
    wait_idle(4000.0);
    if (usb.lines_received - first >= nline)
        fail($sformatf("%s: all %0d lines arrived, the cut one included", how, nline));
    if (usb.lines_received == first)
        fail($sformatf("%s: no line arrived after the reset", how));
    for (int index = first; index < usb.lines_received; index++)
        check_line(index, int'(usb.line_header[index][23:16]), data.npix);
    frame_expected++;
    note($sformatf("%s: %0d of %0d lines arrived", how, usb.lines_received - first, nline));
endtask

task automatic case_reset_host();
    bit ok;
    int nline;

    read_timing_plusargs();
    prepare("reset_host", -1, ok);
    if (!ok)
        return;
    nline = (data.nline < 3) ? data.nline : 3;
    if (nline < 2) begin
        fail("reset_host needs a case of two lines or more");
        return;
    end
    reset_host_once(1'b0, nline);
    reset_host_once(1'b1, nline);
    run_frame_and_check(nline, data.npix, 2000.0 * nline, 1'b0);
    expect_no_errors("after the host resets");
endtask
