// ============================================================================
// case_trim.svh
// SDRAM read capture trim through SDRAM_PHASE
// ============================================================================

// ----------------------------------------------------------------------------
// Register and budget figures
// ----------------------------------------------------------------------------
localparam logic [15:0] REG_SDRAM_PHASE = 16'h003C;

localparam int  PHASE_RESET   = 3;
localparam int  PHASE_MIN     = -14;
localparam int  PHASE_MAX     = 9;
localparam real PHASE_STEP_PS = 156.25;
localparam int  SDRAM_PERIOD  = 7500;

// Read margins of a board with return delay R at trim t, in ps, from the
// SDRAM budget (doc/timing_budget.rst, section 6.3)
function automatic real read_setup_margin(input int return_ps, input int steps);
    return 5250.0 - real'(return_ps) + real'(steps) * PHASE_STEP_PS;
endfunction

function automatic real read_hold_margin(input int return_ps, input int steps);
    return real'(return_ps) - real'(steps) * PHASE_STEP_PS - 1850.0;
endfunction

// Words written once at the reset trim and read back at every trim
localparam int TRIM_ADDRESS = 3 * 49152 + 1000;
localparam int TRIM_WORDS   = 32;

function automatic logic [31:0] trim_word(input int index);
    return {8'(index), ~8'(index), 16'h5AC3 ^ 16'(index * 16'h0101)};
endfunction

// ----------------------------------------------------------------------------
// Trim and its phase at the pin
// ----------------------------------------------------------------------------
// An sdram_clk edge at the reset trim, from which every later edge is measured
longint phase_origin = -1;

task automatic note_phase_origin();
    @(posedge sdram_clk);
    phase_origin = $time;
endtask

// Each step moves the pin edge earlier by an eighth of the VCO period
task automatic check_clock_phase(input int steps, input string what);
    longint measured;
    longint expected;
    longint error_ps;
    @(posedge sdram_clk);
    measured = ($time - phase_origin) % SDRAM_PERIOD;
    expected = longint'(-real'(steps - PHASE_RESET) * PHASE_STEP_PS) % SDRAM_PERIOD;
    if (expected < 0)
        expected += SDRAM_PERIOD;
    error_ps = measured - expected;
    if (error_ps > SDRAM_PERIOD / 2)
        error_ps -= SDRAM_PERIOD;
    if (error_ps < -SDRAM_PERIOD / 2)
        error_ps += SDRAM_PERIOD;
    if (error_ps > 2 || error_ps < -2)
        fail($sformatf("%s: sdram_clk at trim %0d lies %0d ps into the period, expected %0d", what, steps,
                       measured, expected));
endtask

// Writes SDRAM_PHASE and waits for APPLIED to reach it
task automatic set_trim(input int steps, input string what);
    logic [31:0] value;
    longint deadline;
    write_reg(REG_SDRAM_PHASE, 32'(steps));
    deadline = $time + 64'd40_000_000;
    do begin
        wait_us(1.0);
        read_reg(REG_SDRAM_PHASE, value);
    end while (int'($signed(value[23:16])) != steps && $time < deadline);
    if (int'($signed(value[7:0])) != steps || int'($signed(value[23:16])) != steps || value[31:24] != 8'h0
        || value[15:8] != 8'h0)
        fail($sformatf("%s: SDRAM_PHASE reads %08h after a write of %0d", what, value, steps));
    check_clock_phase(steps, what);
endtask

// Reads the block back and counts the words that differ
task automatic trim_reads(input string what, output int wrong);
    sdram_read_words(TRIM_ADDRESS, TRIM_WORDS, RESP_OK, what);
    wrong = 0;
    for (int i = 0; i < TRIM_WORDS; i++)
        if (i >= usb.sdram_data.size() || usb.sdram_data[i] !== trim_word(i))
            wrong++;
endtask

// ----------------------------------------------------------------------------
// Boards at both ends of the budget
// ----------------------------------------------------------------------------
// Every trim of the range is read on the board. A trim inside the budget's
// window must read exactly and one outside it must read wrong words.
task automatic sweep_board(input int return_ps, input int budget_steps, input int outside_steps);
    int wrong;
    bit in_window;
    string good;
    string bad;

    sdram.board_return = return_ps;
    good = "";
    bad = "";
    for (int steps = PHASE_MIN; steps <= PHASE_MAX; steps++) begin
        set_trim(steps, $sformatf("board %0d ps", return_ps));
        trim_reads($sformatf("board %0d ps, trim %0d", return_ps, steps), wrong);
        in_window = read_setup_margin(return_ps, steps) > 0.0 && read_hold_margin(return_ps, steps) > 0.0;
        if (wrong == 0)
            good = {good, $sformatf(" %0d", steps)};
        else
            bad = {bad, $sformatf(" %0d", steps)};
        if (in_window && wrong != 0)
            fail($sformatf("board %0d ps, trim %0d: %0d of %0d words wrong inside the window (margins %0.0f and %0.0f ps)",
                           return_ps, steps, wrong, TRIM_WORDS, read_setup_margin(return_ps, steps),
                           read_hold_margin(return_ps, steps)));
        if (!in_window && wrong == 0)
            fail($sformatf("board %0d ps, trim %0d: every word read right outside the window (margins %0.0f and %0.0f ps)",
                           return_ps, steps, read_setup_margin(return_ps, steps), read_hold_margin(return_ps, steps)));
        if (steps == budget_steps && wrong != 0)
            fail($sformatf("board %0d ps: the budget's trim %0d reads %0d wrong words", return_ps, steps, wrong));
        if (steps == outside_steps && wrong == 0)
            fail($sformatf("board %0d ps: trim %0d, outside the window, reads right", return_ps, steps));
    end
    note($sformatf("board %0d ps: exact reads at trims%s, wrong words at%s, budget trim %0d", return_ps, good, bad,
                   budget_steps));
endtask

// ----------------------------------------------------------------------------
// Trim while a burst runs
// ----------------------------------------------------------------------------
localparam int TRIM_RECORD = 12000;

bit trim_walk_done = 1'b0;

// Walks the trim between both ends of the window of the nominal board until
// the burst has ended
task automatic walk_trim(input string what);
    int trims [6];
    int walks;
    trims = '{9, -6, 0, 9, -6, PHASE_RESET};
    walks = 0;
    while (!trim_walk_done) begin
        set_trim(trims[walks % 6], what);
        walks++;
    end
    set_trim(PHASE_RESET, what);
    note($sformatf("%s: %0d trim changes", what, walks));
    if (walks < 2)
        fail($sformatf("%s: %0d trim changes before the burst ended, so no burst met a step", what, walks));
endtask

// A group 0 record is written with the trim walking, and uploaded with the
// trim walking again, so both write and read bursts meet steps.
task automatic trim_during_bursts();
    logic [31:0] value;
    int model_errors;

    model_errors = sdram.error_count;
    sdram.board_return = 4000;
    set_trim(PHASE_RESET, "burst set-up");
    trace_setup(ON_COMPARE, 32'h0, 32'h0, 0, TRIM_RECORD);

    trim_walk_done = 1'b0;
    fork
        begin
            trace_arm();
            wait_trace(32'h5, 32'h4, 2000.0, "record with trim steps", value);
            trim_walk_done = 1'b1;
        end
        walk_trim("trim during the record");
    join

    trim_walk_done = 1'b0;
    fork
        begin
            check_trace_record(0, TRIM_RECORD, 0, probe_first(2), "record read with trim steps");
            trim_walk_done = 1'b1;
        end
        walk_trim("trim during the upload");
    join

    if (sdram.error_count != model_errors)
        fail($sformatf("%0d SDRAM model flags while the trim moved", sdram.error_count - model_errors));
endtask

// ----------------------------------------------------------------------------
// Domain resets
// ----------------------------------------------------------------------------
// A core reset keeps the trim and the PLL phase, a control reset returns the
// register to its reset value and the stepper walks the PLL back to it.
task automatic trim_resets();
    logic [31:0] value;
    bit supported;

    set_trim(PHASE_MAX, "before the resets");

    drive_reset_request("core", 1'b1, supported);
    if (!supported) begin
        fail("domain resets are not forced in this build, so the trim is not checked across them");
        return;
    end
    wait_us(2.0);
    drive_reset_request("core", 1'b0, supported);
    wait_us(5.0);
    read_reg(REG_SDRAM_PHASE, value);
    if (value != 32'h0009_0009)
        fail($sformatf("SDRAM_PHASE reads %08h after a core reset, expected 00090009", value));
    check_clock_phase(PHASE_MAX, "after a core reset");

    drive_reset_request("ctrl", 1'b1, supported);
    wait_us(2.0);
    drive_reset_request("ctrl", 1'b0, supported);
    wait_us(10.0);
    read_reg(REG_SDRAM_PHASE, value);
    if (value != 32'h0003_0003)
        fail($sformatf("SDRAM_PHASE reads %08h 10 us after a control reset, expected 00030003", value));
    check_clock_phase(PHASE_RESET, "after a control reset");
endtask

// ----------------------------------------------------------------------------
// Case
// ----------------------------------------------------------------------------
task automatic case_sdram_trim();
    int wrong;

    bring_up();
    wait_sdram_ready(400.0);
    expect_reg(REG_SDRAM_PHASE, 32'hFFFF_FFFF, 32'h0003_0003, "SDRAM_PHASE after power-up");
    note_phase_origin();

    // Range
    write_reg(REG_SDRAM_PHASE, 32'(PHASE_MIN - 1), RESP_REFUSED);
    write_reg(REG_SDRAM_PHASE, 32'(PHASE_MAX + 1), RESP_REFUSED);
    write_reg(REG_SDRAM_PHASE, 32'h0000_0080, RESP_REFUSED);
    expect_reg(REG_SDRAM_PHASE, 32'hFFFF_FFFF, 32'h0003_0003, "SDRAM_PHASE after refused writes");

    // Block written on the nominal board at the reset trim
    usb.sdram_data.delete();
    for (int i = 0; i < TRIM_WORDS; i++)
        usb.sdram_data.push_back(trim_word(i));
    sdram_write_words(TRIM_ADDRESS, TRIM_WORDS, RESP_OK, "trim block");
    trim_reads("trim block at the reset trim", wrong);
    if (wrong != 0)
        fail($sformatf("%0d of %0d words wrong at the reset trim", wrong, TRIM_WORDS));

    // Fastest and slowest board of the budget
    sweep_board(3000, -4, 9);
    sweep_board(5000, 9, -3);

    trim_during_bursts();
    trim_resets();
    expect_reg(REG_SDRAM_PHASE, 32'hFFFF_FFFF, 32'h0003_0003, "SDRAM_PHASE at the end");
endtask
