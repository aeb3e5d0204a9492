// ============================================================================
// pll_core.sv
// Simulation model of the core PLL
// ============================================================================

`timescale 1ns / 1ps

module pll_core (
    input  logic clk_ref,
    input  logic rst,
    output logic clk_core,
    output logic clk_sdram,
    output logic clk_sample,
    output logic clk_sdram_phase,
    output logic locked,

    // Dynamic phase of CLKOS3
    input  logic phase_select1,
    input  logic phase_select0,
    input  logic phase_dir,
    input  logic phase_step,
    input  logic phase_load
);

    localparam int  LOCK_CYCLES = 64;
    localparam real HALF_PERIOD = 3.75;
    localparam real PHASE_STEP  = 1.25 / 8.0;
    localparam real PIN_DELAY   = 1.0;

    // A case sets lock_lost to drop LOCK with the outputs running, and
    // clears it to restore LOCK at once
    bit          lock_lost = 1'b0;
    bit          running;
    int unsigned ref_count;
    logic        ref_locked;

    // Outputs run from the end of the reset, LOCK rises LOCK_CYCLES
    // reference cycles later
    always @(rst)
        running = (rst === 1'b0);

    always @(posedge clk_ref or posedge rst) begin
        if (rst) begin
            ref_count  <= 0;
            ref_locked <= 1'b0;
        end else if (ref_count < LOCK_CYCLES) begin
            ref_count <= ref_count + 1;
        end else begin
            ref_locked <= 1'b1;
        end
    end

    assign locked = ref_locked && !lock_lost;

    // ========================================================================
    // Dynamic phase of CLKOS3
    // ========================================================================

    // The pins reach the PLL 1 ns after the fabric flops switch, as over a
    // route, so a case can drop LOCK across the moment at which the PLL
    // takes a pin edge and restore it before the next clk_core edge.
    logic       step_pin;
    logic       load_pin;
    logic       dir_pin;
    logic [1:0] select_pins;

    assign #(PIN_DELAY) step_pin    = phase_step;
    assign #(PIN_DELAY) load_pin    = phase_load;
    assign #(PIN_DELAY) dir_pin     = phase_dir;
    assign #(PIN_DELAY) select_pins = {phase_select1, phase_select0};

    // Steps of one eighth of the VCO period, positive towards an earlier
    // edge. A step is taken on the falling edge of PHASESTEP while PHASESEL
    // selects CLKOS3, a falling edge of PHASELOADREG returns to the static
    // phase, and so does the PLL reset. Both pins are ignored while LOCK is
    // low, and the phase is held through a loss of lock.
    int step_sum;
    int load_base;
    int phase_offset;
    int ignored_steps;
    int ignored_loads;

    initial begin
        ignored_steps = 0;
        ignored_loads = 0;
    end

    always @(negedge step_pin or posedge rst)
        if (rst)
            step_sum <= 0;
        else if (locked && select_pins == 2'b10)
            step_sum <= dir_pin ? step_sum + 1 : step_sum - 1;
        else if (!locked && running)
            ignored_steps <= ignored_steps + 1;

    always @(negedge load_pin or posedge rst)
        if (rst)
            load_base <= 0;
        else if (locked && select_pins == 2'b10)
            load_base <= step_sum;
        else if (!locked && running)
            ignored_loads <= ignored_loads + 1;

    assign phase_offset = step_sum - load_base;

    // ========================================================================
    // Outputs
    // ========================================================================

    // Outputs start together at the end of the reset, as they share one VCO
    initial begin
        running         = 1'b0;
        clk_core        = 1'b0;
        clk_sdram       = 1'b0;
        clk_sample      = 1'b0;
        clk_sdram_phase = 1'b0;
    end

    always begin
        wait (running);
        #10.0 clk_core = ~clk_core;
    end

    always begin
        wait (running);
        #3.75 clk_sdram = ~clk_sdram;
    end

    always begin
        wait (running);
        #12.5 clk_sample = ~clk_sample;
    end

    // Each edge of CLKOS3 is placed on the grid of clk_sdram less the offset
    // found when the edge before it was made. A step therefore moves the
    // second edge after it, and the half period between is shorter or longer
    // by exactly one step.
    realtime phase_start;
    longint  phase_edges;
    realtime phase_edge;

    always begin
        wait (running);
        phase_start = $realtime;
        phase_edges = 0;
        while (running) begin
            phase_edges++;
            phase_edge = phase_start + real'(phase_edges) * HALF_PERIOD - real'(phase_offset) * PHASE_STEP;
            /* verilator lint_off ZERODLY */
            if (phase_edge > $realtime)
                #(phase_edge - $realtime);
            /* verilator lint_on ZERODLY */
            clk_sdram_phase = ~clk_sdram_phase;
        end
    end

endmodule
