// ============================================================================
// case_resets.svh
// Reset of one clock domain alone in mid-traffic
// ============================================================================

// ----------------------------------------------------------------------------
// Reset requests
// ----------------------------------------------------------------------------
// The reset block of the top level takes one request per domain. The host
// domain is reset the way the board does it, by stopping usb_clk for longer
// than 1 us.
`include "tb_reset_request.svh"

task automatic hold_reset(input string domain, input real duration_us, output bit supported);
    supported = 1'b1;
    if (domain == "host") begin
        usb.clock_running = 1'b0;
        wait_us(duration_us);
        usb.clock_running = 1'b1;
        return;
    end
    drive_reset_request(domain, 1'b1, supported);
    if (!supported)
        return;
    wait_us(duration_us);
    drive_reset_request(domain, 1'b0, supported);
endtask

// ----------------------------------------------------------------------------
// Accesses around a reset
// ----------------------------------------------------------------------------
// Reads queued back to back keep the register bus busy, so one of them lands
// on the first cycle after the reset ends.
task automatic read_stream(input logic [15:0] address, input int count, output int busy_count,
                           output int ok_count, output logic [31:0] last_value);
    logic [7:0]  tags [0:63];
    logic [31:0] status;
    logic [31:0] value;
    bit seen_ok;

    busy_count = 0;
    ok_count = 0;
    seen_ok = 1'b0;
    last_value = 32'h0;
    for (int i = 0; i < count; i++)
        usb.queue_access(1'b0, address, 32'h0, tags[i]);
    for (int i = 0; i < count; i++) begin
        usb.take_access(tags[i], status, value);
        if (status === 32'hFFFF_FFFF)
            return;
        case (int'(status[1:0]))
            RESP_OK: begin
                ok_count++;
                seen_ok = 1'b1;
                last_value = value;
            end
            RESP_BUSY: begin
                busy_count++;
                if (seen_ok)
                    fail($sformatf("read %04h: BUSY after an OK read in the same stream", address));
            end
            default:
                fail($sformatf("read %04h around a reset returned %s", address, status_name(int'(status[1:0]))));
        endcase
    end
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
    write_reg(REG_NLINE, nline);
    plan_clear();
    for (int line = 0; line < nline; line++)
        plan_firing(line);
    if (domain == "lane_l" || domain == "lane_r" || domain == "sample")
        plan_firing(0);
    write_reg(REG_CONTROL, CONTROL_RUN_FRAME);
    wait (adc_l.fire_count > 0);
    #(longint'(adc_l.capture_delay + 1000) * SAMPLE_PS);

    if (domain == "host") begin
        // Cut a packet in flight as well
        usb.tx_stall_percent = 80;
        hold_reset(domain, 3.0, supported);
        usb.tx_stall_percent = 0;
        usb.flush_link();
    end else begin
        fork
            hold_reset(domain, 20.0, supported);
            begin
                wait_us(4.0);
                read_stream(probe, 24, busy_count, ok_count, value);
            end
        join
        if (!supported) begin
            fail($sformatf("not yet built: the reset request of the %s domain is not named in the top level", domain));
            return;
        end
        note($sformatf("%s reset: %0d BUSY then %0d OK reads of %04h", domain, busy_count, ok_count, probe));
        if (domain != "sample" && busy_count == 0)
            fail($sformatf("no BUSY from register %04h while the %s domain was in reset", probe, domain));
        if (ok_count == 0)
            fail($sformatf("no OK read of %04h after the %s reset ended", probe, domain));
    end

    // First accesses after the reset
    case (domain)
        "ctrl": begin
            expect_reg(REG_NPIX, 32'h3FF, 1000, "NPIX reset value after a control reset");
            expect_reg(REG_NLINE, 32'h7F, 127, "NLINE reset value after a control reset");
            expect_reg(REG_WINDOW, 32'hFF_FFFF, 32'h04_0401, "WINDOW reset value after a control reset");
        end
        "core": begin
            expect_reg(REG_LINE_COUNT, 32'hFFFF_FFFF, 0, "LINE_COUNT cleared by a core reset");
            expect_reg(REG_DROP_COUNT, 32'hFFFF, 0, "DROP_COUNT cleared by a core reset");
            expect_reg(REG_STATUS, 32'h41, 0, "idle after a core reset");
            expect_no_errors("after a core reset");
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
            if (value != drops_before + 1)
                fail($sformatf("DROP_COUNT %0d after the %s reset, expected %0d", value, domain, drops_before + 1));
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
        "host": begin
            // Lines whose packets were cut are lost whole, the others are exact
            for (int index = first; index < usb.lines_received; index++)
                if (!usb.line_cut[index])
                    check_line(index, int'(usb.line_header[index][23:16]), data.npix);
            frame_expected++;
        end
        default: ;
    endcase

    clear_errors();
    wait_aligned(1500.0);
    first = usb.lines_received;
    if (domain == "core")
        frame_expected = 0;
    run_frame_and_check(nline, data.npix, 2000.0 * nline, 1'b0);
    expect_no_errors({"after the ", domain, " reset"});
endtask
