// ============================================================================
// pll_phase_stepper.sv
// Dynamic phase steps of the forwarded SDRAM clock
// ============================================================================

module pll_phase_stepper #(
    parameter int SPACING = 16
) (
    input  logic       clk,
    input  logic       rst_n,

    // PLL LOCK, unclocked
    input  logic       locked,

    // Steps relative to the static phase, two's complement
    input  logic [7:0] target,
    output logic [7:0] applied,

    // EHXPLLL dynamic phase pins
    output logic       phase_select1,
    output logic       phase_select0,
    output logic       phase_dir,
    output logic       phase_step,
    output logic       phase_load
);

    typedef enum logic [2:0] {
        IDLE,
        SETUP,
        PULSE,
        CHECK,
        LOAD
    } state_e;

    // Cycles after the falling edge of PHASESTEP or PHASELOADREG in which a
    // LOCK low at that edge can still be on its way through the lock-lost
    // synchronizer, one of them for a late resolution of its first stage
    localparam int CHECK_CYCLES = 4;

    state_e                         state;
    logic [$clog2(SPACING + 1)-1:0] spacing;
    logic                           lock_sync;
    logic                           lost_sync;
    logic                           load_pending;

    // The name of the register bits survives synthesis, so that the netlist
    // check can find SDRAM_PHASE behind the phase pins
    (* keep *) logic [7:0] target_register;

    assign target_register = target;

    // Only CLKOS3 is ever stepped. A step of CLKOP, the feedback output,
    // would unlock the PLL.
    assign phase_select1 = 1'b1;
    assign phase_select0 = 1'b0;

    // LOCK synchronizer
    fe_sync lock_synchronizer (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (locked),
        .q     (lock_sync)
    );

    // Lock-lost flag
    // LOCK sets the flag without a clock, so a glitch that falls between two
    // clk_core edges is still seen, and the stepper clears it once the flag
    // has crossed. The flag starts set, as the PLL starts unlocked.
    /* verilator lint_off PROCASSINIT */
    logic lock_lost = 1'b1;
    /* verilator lint_on PROCASSINIT */

    always_ff @(posedge clk or negedge locked) begin
        if (!locked)
            lock_lost <= 1'b1;
        else if (lost_sync)
            lock_lost <= 1'b0;
    end

    fe_sync #(.RESET_VALUE(1'b1)) lock_lost_synchronizer (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (lock_lost),
        .q     (lost_sync)
    );

    // The PLL is assumed to ignore a step or load while unlocked, so both
    // wait for the synchronized LOCK and the count is held meanwhile. The
    // reset is the PLL's own, and the first load after it returns CLKOS3 to
    // the static phase from which applied counts. A loss of lock seen from
    // the pulse to the end of CHECK may have met its falling edge, so the
    // pulse cannot be counted either way, and the phase is loaded again at
    // the next lock with applied from 0. A loss seen in IDLE met no pulse.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state        <= IDLE;
            spacing      <= $bits(spacing)'(SPACING);
            applied      <= '0;
            load_pending <= 1'b1;
            phase_dir    <= 1'b0;
            phase_step   <= 1'b0;
            phase_load   <= 1'b0;
        end else begin
            case (state)
                // Direction set one cycle ahead of the step pulse
                IDLE: begin
                    if (!lock_sync || lost_sync) begin
                        spacing <= $bits(spacing)'(SPACING);
                    end else if (load_pending) begin
                        phase_load <= 1'b1;
                        state      <= LOAD;
                    end else if (spacing != '0) begin
                        spacing <= spacing - 1'b1;
                    end else if (applied != target_register) begin
                        phase_dir <= $signed(target_register) > $signed(applied);
                        state     <= SETUP;
                    end
                end

                SETUP: begin
                    if (lock_sync && !lost_sync) begin
                        phase_step <= 1'b1;
                        state      <= PULSE;
                    end else begin
                        state <= IDLE;
                    end
                end

                // The PLL takes the step on the falling edge
                PULSE: begin
                    phase_step <= 1'b0;
                    applied    <= phase_dir ? applied + 1'b1 : applied - 1'b1;
                    spacing    <= $bits(spacing)'(CHECK_CYCLES - 1);
                    state      <= CHECK;
                end

                CHECK: begin
                    if (lost_sync) begin
                        load_pending <= 1'b1;
                        spacing      <= $bits(spacing)'(SPACING);
                        state        <= IDLE;
                    end else if (spacing == '0) begin
                        spacing <= $bits(spacing)'(SPACING - CHECK_CYCLES);
                        state   <= IDLE;
                    end else begin
                        spacing <= spacing - 1'b1;
                    end
                end

                // PHASELOADREG high for one cycle, taken on its falling edge
                LOAD: begin
                    phase_load   <= 1'b0;
                    applied      <= '0;
                    load_pending <= 1'b0;
                    spacing      <= $bits(spacing)'(CHECK_CYCLES - 1);
                    state        <= CHECK;
                end

                default: state <= IDLE;
            endcase
        end
    end

endmodule
