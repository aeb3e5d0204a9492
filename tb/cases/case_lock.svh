// ============================================================================
// case_lock.svh
// SDRAM_PHASE walks across PLL lock and domain resets
// ============================================================================

// ----------------------------------------------------------------------------
// Phase that the PLL model holds
// ----------------------------------------------------------------------------
// The model's offset is read at the negative edge before every register edge
// that takes an SDRAM_PHASE read, so that a read can be compared with the
// phase of the same moment.
int  held_at_read = 0;
bit  held_read_seen = 1'b0;

`ifdef TB_FORCE_RESETS
always @(negedge dut.clk_core)
    if (dut.reg_clk_enable === 1'b1 && dut.reg_valid === 1'b1 && dut.reg_ready === 1'b1 &&
        dut.reg_write === 1'b0 && dut.reg_addr === REG_SDRAM_PHASE) begin
        held_at_read = dut.pll.phase_offset;
        held_read_seen = 1'b1;
    end
`endif

function automatic int pll_held_phase();
`ifdef TB_FORCE_RESETS
    return dut.pll.phase_offset;
`else
    return 0;
`endif
endfunction

// An SDRAM_PHASE value read with status OK must show APPLIED at the phase of
// the PLL when the read was taken
task automatic check_phase_read(input logic [31:0] value, input int trim, input string what);
    if (int'($signed(value[7:0])) != trim || value[31:24] != 8'h0 || value[15:8] != 8'h0)
        fail($sformatf("%s: SDRAM_PHASE reads %08h, TRIM %0d expected", what, value, trim));
    if (!held_read_seen)
        fail($sformatf("%s: the read of SDRAM_PHASE was not seen on the register bus", what));
    else if (int'($signed(value[23:16])) != held_at_read)
        fail($sformatf("%s: SDRAM_PHASE reads %08h, APPLIED %0d with the PLL at %0d steps", what, value,
                       int'($signed(value[23:16])), held_at_read));
    held_read_seen = 1'b0;
endtask

// The rising edge of sdram_clk follows the falling edge of CLKOS3, which
// lies half a period after a clk_sdram edge at the static phase
task automatic check_pin_phase(input int steps, input string what);
    longint sdram_edge;
    longint measured;
    longint expected;
    longint error_ps;
`ifdef TB_FORCE_RESETS
    @(posedge dut.clk_sdram);
    sdram_edge = $time;
    @(posedge sdram_clk);
    measured = ($time - sdram_edge) % SDRAM_PERIOD;
    expected = longint'(real'(SDRAM_PERIOD / 2) - real'(steps) * PHASE_STEP_PS) % SDRAM_PERIOD;
    if (expected < 0)
        expected += SDRAM_PERIOD;
    error_ps = measured - expected;
    if (error_ps > SDRAM_PERIOD / 2)
        error_ps -= SDRAM_PERIOD;
    if (error_ps < -SDRAM_PERIOD / 2)
        error_ps += SDRAM_PERIOD;
    if (error_ps > 2 || error_ps < -2)
        fail($sformatf("%s: sdram_clk rises %0d ps after clk_sdram, %0d ps expected at %0d steps", what, measured,
                       expected, steps));
`endif
endtask

// Polls SDRAM_PHASE until APPLIED equals TRIM, then checks the PLL and the pin
task automatic wait_walk_end(input int trim, input real timeout_us, input string what);
    logic [31:0] value;
    int code;
    longint deadline;
    deadline = $time + longint'(timeout_us * 1_000_000.0);
    do begin
        wait_us(1.0);
        read_reg_code(REG_SDRAM_PHASE, value, code);
        if (code == RESP_OK)
            check_phase_read(value, trim, what);
    end while ((code != RESP_OK || int'($signed(value[23:16])) != trim) && $time < deadline);
    if (code != RESP_OK || int'($signed(value[23:16])) != trim) begin
        fail($sformatf("%s: SDRAM_PHASE reads %08h (%s) after %0.0f us, APPLIED %0d expected", what, value,
                       status_name(code), timeout_us, trim));
        return;
    end
    if (pll_held_phase() != trim)
        fail($sformatf("%s: walk ended at %0d with the PLL at %0d steps", what, trim, pll_held_phase()));
    check_pin_phase(trim, what);
endtask

task automatic walk_to(input int trim, input string what);
    write_reg(REG_SDRAM_PHASE, 32'(trim));
    wait_walk_end(trim, 40.0, what);
endtask

// ----------------------------------------------------------------------------
// Pattern through the host port
// ----------------------------------------------------------------------------
task automatic write_trim_block(input string what);
    usb.sdram_data.delete();
    for (int i = 0; i < TRIM_WORDS; i++)
        usb.sdram_data.push_back(trim_word(i));
    sdram_write_words(TRIM_ADDRESS, TRIM_WORDS, RESP_OK, what);
endtask

task automatic expect_trim_block(input string what);
    int wrong;
    trim_reads(what, wrong);
    if (wrong != 0)
        fail($sformatf("%s: %0d of %0d words read back wrong", what, wrong, TRIM_WORDS));
endtask

// ----------------------------------------------------------------------------
// Power-up with the PLL outputs running before lock
// ----------------------------------------------------------------------------
longint core_first_edge = -1;
longint lock_first_rise = -1;

longint walk_first_end  = -1;

`ifdef TB_FORCE_RESETS
always @(posedge dut.clk_core) begin
    if (core_first_edge < 0)
        core_first_edge = $time;
    if (walk_first_end < 0 && lock_first_rise >= 0 && $signed(dut.sdram_phase_applied) == 8'(PHASE_RESET) &&
        dut.pll.phase_offset == PHASE_RESET)
        walk_first_end = $time;
end

always @(posedge dut.pll_locked)
    if (lock_first_rise < 0)
        lock_first_rise = $time;
`endif

task automatic case_phase_before_lock();
`ifdef TB_FORCE_RESETS
    logic [31:0] value;

    bring_up();
    if (core_first_edge < 0 || lock_first_rise < 0 || core_first_edge >= lock_first_rise)
        fail($sformatf("clk_core first rose at %0d ps and LOCK at %0d ps, the clock must run first",
                       core_first_edge, lock_first_rise));
    note($sformatf("clk_core from %0d ps, LOCK from %0d ps, %0d steps and %0d loads ignored while unlocked",
                   core_first_edge, lock_first_rise, dut.pll.ignored_steps, dut.pll.ignored_loads));

    // The power-up walk of three steps ends well inside 2 us of LOCK
    if (walk_first_end < 0 || walk_first_end - lock_first_rise > 64'd2_000_000)
        fail($sformatf("power-up walk to 3 not ended 2 us after LOCK (at %0d ps)", walk_first_end));
    else
        note($sformatf("power-up walk to 3 ended %0d ns after LOCK rose", (walk_first_end - lock_first_rise) / 1000));

    // Reset value once the power-up walk has ended
    wait_walk_end(PHASE_RESET, 20.0, "power-up walk");
    read_reg(REG_SDRAM_PHASE, value);
    if (value != 32'h0003_0003)
        fail($sformatf("SDRAM_PHASE reads %08h after power-up, 00030003 expected", value));
    check_phase_read(value, PHASE_RESET, "SDRAM_PHASE after power-up");

    // Pattern at the reset trim and at both ends of the range
    wait_sdram_ready(400.0);
    write_trim_block("pattern after power-up");
    expect_trim_block("pattern at the reset trim");
    walk_to(PHASE_MAX, "walk to the upper end");
    expect_trim_block("pattern at the upper end");
    walk_to(-6, "walk to -6");
    expect_trim_block("pattern at -6");
    walk_to(PHASE_RESET, "walk back to the reset trim");
    expect_trim_block("pattern back at the reset trim");
`else
    fail("the PLL model is reached only with TB_FORCE_RESETS");
`endif
endtask

// ----------------------------------------------------------------------------
// Lock lost and regained in mid-walk
// ----------------------------------------------------------------------------
// The SDRAM model starts a new power-up with the PLL unlock, as the SDRAM
// domain is reset by it.
task automatic drop_lock(input real low_us);
`ifdef TB_FORCE_RESETS
    pll_lock_lost = 1'b1;
    dut.pll.lock_lost = 1'b1;
    wait_us(low_us);
    dut.pll.lock_lost = 1'b0;
    // The pin stages, which no reset reaches, can still carry CKE high from
    // before the unlock for a few edges, depending on the clk_sdram phase at
    // which the lock fell, so the SDRAM model restarts once CKE shows low.
    wait (dut.rst_sdram_n === 1'b1);
    wait (sdram_cke === 1'b0);
    pll_lock_lost = 1'b0;
`endif
endtask

// Waits until the link answers again after the unlock reset
task automatic wait_link_back(input string what);
    logic [31:0] value;
    int code;
    longint deadline;
    usb.discard_partial_packet();
    deadline = $time + 64'd100_000_000;
    do begin
        wait_us(2.0);
        usb.flush_link();
        read_reg_code(REG_ID, value, code);
    end while (code != RESP_OK && $time < deadline);
    if (code != RESP_OK || value != 32'h4D56_4246)
        fail($sformatf("%s: ID reads %08h (%s) after the unlock", what, value, status_name(code)));
endtask

// The unlock resets the control domain, so TRIM is 3 again
task automatic check_after_unlock(input string what);
`ifdef TB_FORCE_RESETS
    wait_link_back(what);
    wait_walk_end(PHASE_RESET, 40.0, {what, ", walk back to the reset trim"});
    wait_sdram_ready(400.0);
    write_trim_block({what, ", pattern after the unlock"});
    expect_trim_block({what, ", pattern at the reset trim"});
    walk_to(PHASE_MAX, {what, ", walk to the upper end"});
    expect_trim_block({what, ", pattern at the upper end"});
    walk_to(PHASE_RESET, {what, ", walk back"});
    expect_trim_block({what, ", pattern back at the reset trim"});
`endif
endtask

// Walks from 3 towards 9 and drops LOCK for low_us at the place given:
// between steps at APPLIED 7 (0), while PHASESTEP is high (1), or just after
// its falling edge (2)
task automatic lock_loss_trial(input int place, input real low_us, input string what);
`ifdef TB_FORCE_RESETS
    write_reg(REG_SDRAM_PHASE, 32'(PHASE_MAX));
    wait ($signed(dut.sdram_phase_applied) == 8'sd6);
    case (place)
        0: begin
            wait ($signed(dut.sdram_phase_applied) == 8'sd7);
            #(100_000);
        end
        1: begin
            @(posedge dut.phase_step);
            #(5_000);
        end
        default: begin
            @(negedge dut.phase_step);
            #(5_000);
        end
    endcase
    note($sformatf("%s: LOCK dropped with APPLIED %0d and the PLL at %0d steps", what,
                   int'($signed(dut.sdram_phase_applied)), pll_held_phase()));
    drop_lock(low_us);
    check_after_unlock(what);
`endif
endtask

task automatic case_phase_lock_loss();
`ifdef TB_FORCE_RESETS
    bring_up();
    wait_walk_end(PHASE_RESET, 20.0, "power-up walk");
    wait_sdram_ready(400.0);
    write_trim_block("pattern after power-up");
    expect_trim_block("pattern at the reset trim");

    lock_loss_trial(0, 1.0, "lock lost between steps");
    lock_loss_trial(1, 1.0, "lock lost before a step falls");
    lock_loss_trial(2, 1.0, "lock lost after a step falls");
    lock_loss_trial(0, 20.0, "lock lost for 20 us");
    note($sformatf("%0d steps and %0d loads ignored while unlocked", dut.pll.ignored_steps,
                   dut.pll.ignored_loads));
`else
    fail("the PLL lock is dropped only with TB_FORCE_RESETS");
`endif
endtask

// ----------------------------------------------------------------------------
// LOCK glitches at a step and at a load
// ----------------------------------------------------------------------------
// The glitch starts 0.3 ns after the clk_core edge that lowers the pin and
// lasts 1.5 ns. It covers the moment at which the PLL model takes the pin edge
// (1 ns after the flop) and misses every clk_core edge, so the LOCK
// synchronizer of the stepper never samples it.
int lock_sync_falls = 0;

`ifdef TB_FORCE_RESETS
always @(negedge dut.phase_stepper.lock_sync)
    lock_sync_falls++;
`endif

task automatic lock_glitch();
`ifdef TB_FORCE_RESETS
    #(300);
    dut.pll.lock_lost = 1'b1;
    #(1500);
    dut.pll.lock_lost = 1'b0;
`endif
endtask

// The SDRAM model restarts once the glitch's reset of the SDRAM domain has
// ended and CKE shows low
task automatic sdram_after_glitch();
`ifdef TB_FORCE_RESETS
    wait (dut.rst_sdram_n === 1'b1);
    wait (sdram_cke === 1'b0);
    pll_lock_lost = 1'b0;
`endif
endtask

// Glitch at the falling edge of PHASESTEP in a walk from 3 towards 9
task automatic step_glitch_trial(input string what);
`ifdef TB_FORCE_RESETS
    int ignored;
    int falls;

    write_reg(REG_SDRAM_PHASE, 32'(PHASE_MAX));
    wait ($signed(dut.sdram_phase_applied) == 8'sd6);
    @(posedge dut.phase_step);
    @(negedge dut.phase_step);
    ignored = dut.pll.ignored_steps;
    falls = lock_sync_falls;
    pll_lock_lost = 1'b1;
    lock_glitch();
    #(1000);
    if (dut.pll.ignored_steps != ignored + 1)
        fail($sformatf("%s: the PLL model took the step, the glitch missed it", what));
    note($sformatf("%s: APPLIED %0d with the PLL at %0d steps after the glitch", what,
                   int'($signed(dut.sdram_phase_applied)), pll_held_phase()));
    sdram_after_glitch();
    if (lock_sync_falls != falls)
        fail($sformatf("%s: the LOCK synchronizer saw the glitch", what));
    check_after_unlock(what);
`endif
endtask

// A loss of 1 us across a step makes the stepper load the static phase at the
// next lock, and the glitch falls on that load
task automatic load_glitch_trial(input string what);
`ifdef TB_FORCE_RESETS
    int ignored;
    bit loaded;

    write_reg(REG_SDRAM_PHASE, 32'(PHASE_MAX));
    wait ($signed(dut.sdram_phase_applied) == 8'sd6);
    @(posedge dut.phase_step);
    #(5_000);
    pll_lock_lost = 1'b1;
    dut.pll.lock_lost = 1'b1;
    wait_us(1.0);
    dut.pll.lock_lost = 1'b0;

    loaded = 1'b0;
    fork
        begin
            @(posedge dut.phase_load);
            @(negedge dut.phase_load);
            loaded = 1'b1;
        end
        wait_us(2.0);
    join_any
    disable fork;
    if (!loaded) begin
        fail($sformatf("%s: no load within 2 us of the lock", what));
        return;
    end
    ignored = dut.pll.ignored_loads;
    lock_glitch();
    #(1000);
    if (dut.pll.ignored_loads != ignored + 1)
        fail($sformatf("%s: the PLL model took the load, the glitch missed it", what));
    note($sformatf("%s: APPLIED %0d with the PLL at %0d steps after the glitch", what,
                   int'($signed(dut.sdram_phase_applied)), pll_held_phase()));
    sdram_after_glitch();
    check_after_unlock(what);
`endif
endtask

task automatic case_phase_lock_glitch();
`ifdef TB_FORCE_RESETS
    bring_up();
    wait_walk_end(PHASE_RESET, 20.0, "power-up walk");
    wait_sdram_ready(400.0);
    write_trim_block("pattern after power-up");
    expect_trim_block("pattern at the reset trim");

    step_glitch_trial("glitch at a step");
    load_glitch_trial("glitch at a load");
    note($sformatf("%0d steps and %0d loads ignored while unlocked", dut.pll.ignored_steps,
                   dut.pll.ignored_loads));
`else
    fail("the PLL lock is dropped only with TB_FORCE_RESETS");
`endif
endtask

// ----------------------------------------------------------------------------
// Domain resets in mid-walk
// ----------------------------------------------------------------------------
// A walk from 9 to -6 is under way when the reset asserts, and the first
// access after the release reads SDRAM_PHASE. A control reset returns TRIM
// to 3, and every other domain leaves it.
localparam int WALK_START = PHASE_MAX;
localparam int WALK_END   = -6;

task automatic walk_reset_trial(input string domain);
`ifdef TB_FORCE_RESETS
    logic [31:0] value;
    logic [31:0] status;
    logic [7:0]  tag;
    int code;
    int edges;
    int trim;
    bit supported;
    bit probed;
    string what;

    what = {domain, " reset in mid-walk"};
    trim = (domain == "ctrl") ? PHASE_RESET : WALK_END;
    walk_to(WALK_START, {what, ", start"});
    write_reg(REG_SDRAM_PHASE, 32'(WALK_END));
    wait ($signed(dut.sdram_phase_applied) == 8'sd6);

    // Reset held for 1 us with the register path idle
    wait (!access_busy);
    access_busy = 1'b1;
    drive_reset_request(domain, 1'b1, supported);
    if (!supported) begin
        access_busy = 1'b0;
        fail({what, ": reset not supported"});
        return;
    end
    note($sformatf("%s: asserted with APPLIED %0d", what, int'($signed(dut.sdram_phase_applied))));
    wait_us(1.0);
    held_read_seen = 1'b0;
    code = -1;
    probed = 1'b1;

    // First access after the release
    case (domain)
        "host": begin
            access_busy = 1'b0;
            first_command_after_host_reset(REG_SDRAM_PHASE, tag, supported);
            usb.take_access(tag, status, value);
            code = (status === 32'hFFFF_FFFF) ? -1 : int'(status[1:0]);
        end
        "sdram": begin
            drive_reset_request(domain, 1'b0, supported);
            access_busy = 1'b0;
            read_reg_code(REG_SDRAM_PHASE, value, code);
        end
        default: begin
            fork
                first_access_after_reset(domain, REG_SDRAM_PHASE, code, value, edges, probed);
                begin
                    #(1000);
                    drive_reset_request(domain, 1'b0, supported);
                end
            join
            access_busy = 1'b0;
        end
    endcase
    if (!probed)
        fail({what, ": no first access after the release"});
    else if (code != RESP_OK)
        fail($sformatf("%s: first SDRAM_PHASE read after the release answered %s", what, status_name(code)));
    else begin
        check_phase_read(value, trim, {what, ", first access"});
        note($sformatf("%s: first access reads %08h", what, value));
    end

    // Walk ends on the PLL, pattern read back
    wait_walk_end(trim, 40.0, what);
    if (domain == "sdram") begin
        wait_sdram_ready(400.0);
        write_trim_block({what, ", pattern after the SDRAM reset"});
    end
    expect_trim_block({what, ", pattern after the walk"});
    walk_to(PHASE_RESET, {what, ", walk back"});
    expect_trim_block({what, ", pattern at the reset trim"});
`endif
endtask

task automatic case_phase_domain_resets();
`ifdef TB_PROBES
    string domains [7];
    domains = '{"core", "ctrl", "sdram", "host", "lane_l", "lane_r", "sample"};
    bring_up();
    wait_walk_end(PHASE_RESET, 20.0, "power-up walk");
    wait_sdram_ready(400.0);
    write_trim_block("pattern after power-up");
    expect_trim_block("pattern at the reset trim");
    foreach (domains[i])
        walk_reset_trial(domains[i]);
`else
    fail("the first access after a reset is probed only in the Verilator build");
`endif
endtask
