// ============================================================================
// case_reset_fields.svh
// Arrival fields across core and lane resets
// ============================================================================

localparam logic [31:0] WINDOW_DEFAULT = 32'h0002_0860;
localparam logic [31:0] WINDOW_NARROW  = 32'h0000_0160;

task automatic pulse_reset(input string domain, input real us);
    bit supported;
    drive_reset_request(domain, 1'b1, supported);
    if (!supported)
        fail({"no reset request for domain ", domain});
    wait_us(us);
    drive_reset_request(domain, 1'b0, supported);
endtask

// Reads a register until the domain behind it answers
task automatic read_after_reset(input logic [15:0] address, output logic [31:0] value);
    int code;
    longint deadline;
    deadline = $time + 200 * 1_000_000;
    do
        read_reg_code(address, value, code);
    while (code == RESP_BUSY && $time < deadline);
    if (code != RESP_OK)
        fail($sformatf("register %04h answers %s after the reset", address, status_name(code)));
endtask

// Polls ERROR until one of the bits in mask is set
task automatic wait_error(input logic [31:0] mask, input real timeout_us, output bit ok);
    logic [31:0] value;
    longint deadline;
    deadline = $time + longint'(timeout_us * 1_000_000.0);
    do begin
        read_reg(REG_ERROR, value);
        ok = (value & mask) != 0;
        if (!ok)
            wait_us(2.0);
    end while (!ok && $time < deadline);
endtask

// ----------------------------------------------------------------------------
// Core reset while a side measures
// ----------------------------------------------------------------------------
// A lane reset first leaves the right side with its measurement toggle low
// and its measurement due 100 us later. The core reset then spans that moment,
// so a side that is not held during the core reset measures against whatever
// window fields it holds, and the toggle ends high for the core to take.
task automatic case_core_reset_window();
    bit ok;
    logic [31:0] value;
    logic [31:0] status;
    logic [31:0] arrival;

    prepare_fault_case("core_reset_window", ok);
    if (!ok)
        return;

    pulse_reset("lane_r", 2.0);
    wait_us(60.0);
    clear_errors();
    pulse_reset("core", 80.0);

    // Right after the reset
    read_after_reset(REG_STATUS, status);
    read_reg(REG_ERROR, value);
    read_reg(REG_ARRIVAL_R, arrival);
    note($sformatf("after core reset: STATUS %08h ERROR %08h ARRIVAL_R %08h", status, value, arrival));
    if (value[4:3] != 2'b00)
        fail($sformatf("core reset set a guard error, ERROR %08h", value));
    if (status[4:3] != 2'b00)
        fail($sformatf("a side reads failed right after the core reset, STATUS %08h", status));
    if (arrival != 32'h0)
        fail($sformatf("ARRIVAL_R reads %08h after the core reset, expected 0", arrival));

    // After realignment on the default window
    wait_aligned(1500.0);
    read_reg(REG_ERROR, value);
    read_reg(REG_ARRIVAL_R, arrival);
    note($sformatf("realigned: ERROR %08h ARRIVAL_R %08h", value, arrival));
    if (value[4:3] != 2'b00)
        fail($sformatf("guard error after realignment, ERROR %08h", value));
    if (!arrival[31] || arrival[7:0] < 8'd96 || arrival[7:0] > 8'd103)
        fail($sformatf("ARRIVAL_R reads %08h after realignment, DELAY outside 96 to 103", arrival));
endtask

// ----------------------------------------------------------------------------
// Lane reset alone keeps the measurement
// ----------------------------------------------------------------------------
task automatic lane_reset_keeps_arrival(input string what, input bit failed);
    logic [31:0] held;
    logic [31:0] after;
    logic [31:0] status;

    read_reg(REG_ARRIVAL_L, held);
    pulse_reset("lane_l", 2.0);
    wait_us(1.0);
    read_after_reset(REG_ARRIVAL_L, after);
    read_reg(REG_STATUS, status);
    note($sformatf("%s: ARRIVAL_L %08h before, %08h after, STATUS %08h", what, held, after, status));

    if (after[23:0] != held[23:0])
        fail($sformatf("%s: DELAY and OFFSET changed by a lane reset, ARRIVAL_L %08h then %08h",
                       what, held, after));
    if (after[31])
        fail($sformatf("%s: VALID set while the side realigns, ARRIVAL_L %08h", what, after));
    if (status[3] != failed)
        fail($sformatf("%s: FAILED_L reads %0d after a lane reset, expected %0d, STATUS %08h",
                       what, status[3], failed, status));
endtask

// The measurement toggle is low after a lane reset and high after the one
// measurement that follows, so the second reset of each pair meets a high
// toggle whatever its level was at the start.
task automatic case_lane_reset_arrival();
    bit ok;

    prepare_fault_case("lane_reset_arrival", ok);
    if (!ok)
        return;

    // Aligned side
    lane_reset_keeps_arrival("aligned, first", 1'b0);
    wait_aligned(1500.0);
    lane_reset_keeps_arrival("aligned, second", 1'b0);
    wait_aligned(1500.0);

    // Failed side, taken right after its first measurement
    write_reg(REG_WINDOW, WINDOW_NARROW);
    wait_us(300.0);
    pulse_reset("lane_l", 2.0);
    clear_errors();
    wait_error(32'h8, 400.0, ok);
    if (!ok) begin
        fail("left side did not fail on the narrow window");
        return;
    end
    lane_reset_keeps_arrival("failed", 1'b1);

    write_reg(REG_WINDOW, WINDOW_DEFAULT);
    wait_aligned(1500.0);
endtask
