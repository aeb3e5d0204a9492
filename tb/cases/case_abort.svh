// ============================================================================
// case_abort.svh
// Abandoned line withdraws its pending fire
// ============================================================================

// A line abandoned on READY_TIMEOUT must launch nothing when the stopped side
// comes back, because the host has no fire pending by then.
task automatic case_timeout_withdraws_fire();
    bit ok;
    logic [31:0] status;
    logic [31:0] value;
    int fired_before;

    prepare_fault_case("ready_timeout", ok);
    if (!ok) return;

    // Abandon a line with the left ADC stopped
    adc_l.powered = 1'b0;
    wait_status(32'h2, 32'h0, 500.0, status, ok);
    clear_errors();
    write_reg(REG_LINE_SELECT, 0);
    write_reg(REG_CONTROL, CONTROL_FIRE_LINE);
    wait_us(2200.0);
    wait_idle(300.0);
    read_reg(REG_ERROR, value);
    if ((value & 32'h6) != 32'h6)
        fail($sformatf("READY_TIMEOUT and LINE_DROPPED expected, ERROR %08h", value));

    // Bring the side back and count triggers with no command pending
    fired_before = adc_r.fire_count;
    adc_l.powered = 1'b1;
    wait_aligned(1500.0);
    wait_us(200.0);
    read_reg(REG_STATUS, status);
    if (adc_r.fire_count != fired_before)
        fail($sformatf("%0d transmit trigger(s) launched after the line was abandoned, STATUS %08h",
                       adc_r.fire_count - fired_before, status));
    if (status[0])
        fail($sformatf("BUSY set with no command, STATUS %08h", status));
endtask
