// ============================================================================
// tb_probes.sv
// Clock and trace probes bound into the design
// ============================================================================

`timescale 1ps / 1ps

package tb_probes;
    int clkdiv_phase_seen [0:1];
    int pll_ratio_errors;
    int pll_edges_checked;
    int pll_phase_errors;
    int pll_phase_steps;
    int pll_held_errors;
    longint pll_held_checks;

    // Trace words as pushed into the staging FIFO since the last arm
    localparam int TRACE_LOG_WORDS = 4194304;

    bit [31:0] trace_log [$];
    longint    trace_pushes = 0;
    longint    trace_lost = 0;
    longint    trace_first_tx = -1;
    longint    trace_first_fault = -1;
    longint    trace_first_compare = -1;
    longint    trace_arm_time = 0;

    // Groups 1 to 5 formed at their source, one entry per pushed word
    bit [31:0] source_group_1 [$];
    bit [31:0] source_group_2 [$];
    bit [31:0] source_group_3 [$];
    bit [31:0] source_group_4 [$];
    bit [31:0] source_group_5 [$];

    // Replay words offered in the cycle of a replay start
    int        replay_start_errors = 0;
    int        replay_starts = 0;
    int        replay_first_word_cycles = -1;

    function automatic logic [31:0] trace_word(input longint index);
        int size;
        int position;
        bit [31:0] word;
        size = trace_log.size();
        if (index < 0 || index >= longint'(size))
            return 32'hxxxx_xxxx;
        position = int'(index);
        word = trace_log[position];
        return word;
    endfunction

    function automatic logic [31:0] source_word(input int group, input longint index);
        int size;
        int position;
        bit [31:0] word;
        size = source_group_1.size();
        if (index < 0 || index >= longint'(size) || group < 1 || group > 5)
            return 32'hxxxx_xxxx;
        position = int'(index);
        case (group)
            1:       word = source_group_1[position];
            2:       word = source_group_2[position];
            3:       word = source_group_3[position];
            4:       word = source_group_4[position];
            default: word = source_group_5[position];
        endcase
        return word;
    endfunction
endpackage

module clkdiv_probe (
    input logic eclk,
    input logic rst,
    input logic sclk
);

    int edges = -1;

    // The divider output rises on the first or second eclk edge after release
    always @(negedge rst)
        edges = 0;

    always @(posedge eclk)
        if (edges >= 0)
            edges++;

    always @(posedge sclk)
        if (edges >= 1) begin
            if (edges <= 2)
                tb_probes::clkdiv_phase_seen[edges - 1]++;
            edges = -1;
        end

endmodule

bind io_clk_div2 clkdiv_probe phase_probe (.eclk(eclk), .rst(rst), .sclk(sclk));

// ----------------------------------------------------------------------------
// PLL output ratio
// ----------------------------------------------------------------------------
// Every rising edge of an output must fall on its own grid of VCO periods
// from the first edge after lock. The grid and the phase restart at each
// lock, because the model stops its outputs at whatever level they hold and
// a random initial state can show a short lock before the PLL reset. clk_sdram
// is not checked until the SDRAM controller uses it.
module pll_ratio_probe #(
    parameter string NAME   = "clk",
    parameter int    DIVIDE = 16,
    parameter int    VCO_PS = 1250
) (
    input logic locked,
    input logic clk
);

    longint first_edge = -1;
    longint edges = 0;

    always @(posedge locked)
        first_edge = -1;

    always @(posedge clk) begin
        if (locked !== 1'b1) begin
            first_edge = -1;
        end else if (first_edge < 0) begin
            first_edge = $time;
            edges = 0;
        end else begin
            edges++;
            tb_probes::pll_edges_checked++;
            if ($time - first_edge != edges * DIVIDE * VCO_PS) begin
                if (tb_probes::pll_ratio_errors < 8)
                    $display("%0t tb: ERROR %s edge %0d is %0d ps off its grid of %0d VCO periods", $time, NAME,
                             edges, ($time - first_edge) - edges * DIVIDE * VCO_PS, DIVIDE);
                tb_probes::pll_ratio_errors++;
                first_edge = $time;
                edges = 0;
            end
        end
    end

endmodule

// Both grids come from one VCO, so clk_sample must rise at one fixed phase
// within the 5 ns that the two periods have in common.
module pll_phase_probe (
    input logic locked,
    input logic clk_core,
    input logic clk_sample
);

    longint core_edge = -1;
    longint phase = -1;

    always @(posedge locked) begin
        core_edge = -1;
        phase = -1;
    end

    always @(posedge clk_core)
        core_edge = (locked === 1'b1) ? $time : -1;

    always @(posedge clk_sample) begin
        if (locked !== 1'b1 || core_edge < 0)
            phase = -1;
        else if (phase < 0)
            phase = ($time - core_edge) % 5000;
        else if (($time - core_edge) % 5000 != phase) begin
            if (tb_probes::pll_ratio_errors < 8)
                $display("%0t tb: ERROR clk_sample rose %0d ps after clk_core, phase %0d ps expected", $time,
                         $time - core_edge, phase);
            tb_probes::pll_ratio_errors++;
        end
    end

endmodule

bind pll_core pll_ratio_probe #(.NAME("clk_core"),   .DIVIDE(16)) core_ratio   (.locked(locked), .clk(clk_core));
bind pll_core pll_ratio_probe #(.NAME("clk_sample"), .DIVIDE(20)) sample_ratio (.locked(locked), .clk(clk_sample));
bind pll_core pll_phase_probe phase_probe (.locked(locked), .clk_core(clk_core), .clk_sample(clk_sample));

// ----------------------------------------------------------------------------
// PLL dynamic phase pins
// ----------------------------------------------------------------------------
// Phase held by the PLL
// ----------------------------------------------------------------------------
// Whenever APPLIED equals TRIM and the control domain can answer, the walk
// is claimed to have ended, and the phase that the PLL model holds must then
// equal APPLIED. The check waits 8 core cycles after LOCK rises, the time
// that the stepper takes to see LOCK and start a load. A glitch of LOCK
// between two samples restarts the count as well.
module pll_held_phase_probe (
    input logic       clk,
    input logic       locked,
    input logic       claim_visible,
    input logic [7:0] target,
    input logic [7:0] applied,
    input int         held
);

    int locked_cycles = 0;
    bit reported = 1'b0;

    always @(negedge locked)
        locked_cycles = 0;

    always @(negedge clk) begin
        locked_cycles = (locked === 1'b1) ? locked_cycles + 1 : 0;
        if (locked_cycles > 8 && claim_visible === 1'b1 && applied === target) begin
            tb_probes::pll_held_checks++;
            if (int'($signed(applied)) != held) begin
                if (!reported && tb_probes::pll_held_errors < 8)
                    $display("%0t tb: ERROR walk ended with APPLIED %0d, the PLL holds %0d steps", $time,
                             int'($signed(applied)), held);
                if (!reported)
                    tb_probes::pll_held_errors++;
                reported = 1'b1;
            end else begin
                reported = 1'b0;
            end
        end else begin
            reported = 1'b0;
        end
    end

endmodule

bind mvbf_top pll_held_phase_probe held_phase (
    .clk           (clk_core),
    .locked        (pll_locked),
    .claim_visible (rst_ctrl_n),
    .target        (sdram_phase),
    .applied       (sdram_phase_applied),
    .held          (pll.phase_offset)
);

// ----------------------------------------------------------------------------
// The pulse rules of the SDRAM budget: PHASESTEP high for 5 ns with PHASESEL
// and PHASEDIR steady for 5 ns before its falling edge, PHASELOADREG high for
// 10 ns, only CLKOS3 selected, and two steps at least a clk_sdram period
// apart, so that no sdram_clk period loses more than one step.
module pll_phase_pin_probe (
    input logic locked,
    input logic phase_select1,
    input logic phase_select0,
    input logic phase_dir,
    input logic phase_step,
    input logic phase_load
);

    longint setup_change = 0;
    longint step_rise = 0;
    longint load_rise = 0;
    longint last_step = -1_000_000;

    function automatic void phase_error(input string message);
        if (tb_probes::pll_phase_errors < 8)
            $display("%0t tb: ERROR PLL phase pins: %s", $time, message);
        tb_probes::pll_phase_errors++;
    endfunction

    always @(phase_select1 or phase_select0 or phase_dir)
        setup_change = $time;

    always @(posedge phase_step)
        step_rise = $time;

    always @(posedge phase_load)
        load_rise = $time;

    always @(negedge phase_step) begin
        if (locked === 1'b1) begin
            tb_probes::pll_phase_steps++;
            if ($time - step_rise < 5000)
                phase_error($sformatf("PHASESTEP high for %0d ps", $time - step_rise));
            if ($time - setup_change < 5000)
                phase_error($sformatf("PHASESEL or PHASEDIR changed %0d ps before the step", $time - setup_change));
            if ({phase_select1, phase_select0} !== 2'b10)
                phase_error($sformatf("step with PHASESEL %b%b", phase_select1, phase_select0));
            if ($time - last_step < 7500)
                phase_error($sformatf("steps %0d ps apart", $time - last_step));
            last_step = $time;
        end
    end

    always @(negedge phase_load)
        if (locked === 1'b1 && $time - load_rise < 10000)
            phase_error($sformatf("PHASELOADREG high for %0d ps", $time - load_rise));

endmodule

bind pll_core pll_phase_pin_probe phase_pins (
    .locked        (locked),
    .phase_select1 (phase_select1),
    .phase_select0 (phase_select0),
    .phase_dir     (phase_dir),
    .phase_step    (phase_step),
    .phase_load    (phase_load)
);
// Trace words and trigger events
// ----------------------------------------------------------------------------
// The events are taken on the cycle whose word is pushed, which is the cycle
// that makes a word the trigger word.
module trace_probe (
    input logic        clk,
    input logic        clk_enable,
    input logic        trace_arm,
    input logic        trace_valid,
    input logic [31:0] trace_data,
    input logic        trace_full,
    input logic        tx_event,
    input logic        fault_event,
    input logic [31:0] compare_mask,
    input logic [31:0] compare_value
);

    always @(posedge trace_arm) begin
        tb_probes::trace_log.delete();
        tb_probes::trace_pushes = 0;
        tb_probes::trace_lost = 0;
        tb_probes::trace_first_tx = -1;
        tb_probes::trace_first_fault = -1;
        tb_probes::trace_first_compare = -1;
        tb_probes::trace_arm_time = $time;
    end

    always @(posedge clk)
        if (clk_enable === 1'b1 && trace_valid === 1'b1) begin
            if (trace_full === 1'b1)
                tb_probes::trace_lost++;
            if (tx_event === 1'b1 && tb_probes::trace_first_tx < 0)
                tb_probes::trace_first_tx = tb_probes::trace_pushes;
            if (fault_event === 1'b1 && tb_probes::trace_first_fault < 0)
                tb_probes::trace_first_fault = tb_probes::trace_pushes;
            if (((trace_data ^ compare_value) & compare_mask) == 32'h0 && tb_probes::trace_first_compare < 0)
                tb_probes::trace_first_compare = tb_probes::trace_pushes;
            if (tb_probes::trace_log.size() < tb_probes::TRACE_LOG_WORDS)
                tb_probes::trace_log.push_back(trace_data);
            tb_probes::trace_pushes++;
        end

endmodule

bind trace_capture trace_probe trace_watch (
    .clk           (clk),
    .clk_enable    (clk_enable),
    .trace_arm     (trace_arm),
    .trace_valid   (trace_valid),
    .trace_data    (trace_data),
    .trace_full    (trace_full),
    .tx_event      (tx_event),
    .fault_event   (fault_event),
    .compare_mask  (compare_mask),
    .compare_value (compare_value)
);

// ----------------------------------------------------------------------------
// Probe groups at their source
// ----------------------------------------------------------------------------
// The words of groups 1 to 5 are built here from the subsystem signals in
// the bit order of the interface specification, so a wrong probe bus or probe
// select in trace_capture shows in the record. Word n holds the signals of
// the enabled edge before its push.
module trace_source_probe (
    input logic        clk,
    input logic        clk_enable,
    input logic        trace_arm,
    input logic        trace_valid,
    input logic [31:0] group_1,
    input logic [31:0] group_2,
    input logic [31:0] group_3,
    input logic [31:0] group_4,
    input logic [31:0] group_5
);

    bit [31:0] held_1;
    bit [31:0] held_2;
    bit [31:0] held_3;
    bit [31:0] held_4;
    bit [31:0] held_5;

    always @(posedge trace_arm) begin
        tb_probes::source_group_1.delete();
        tb_probes::source_group_2.delete();
        tb_probes::source_group_3.delete();
        tb_probes::source_group_4.delete();
        tb_probes::source_group_5.delete();
    end

    always @(posedge clk)
        if (clk_enable === 1'b1) begin
            if (trace_valid === 1'b1 && tb_probes::source_group_1.size() < tb_probes::TRACE_LOG_WORDS) begin
                tb_probes::source_group_1.push_back(held_1);
                tb_probes::source_group_2.push_back(held_2);
                tb_probes::source_group_3.push_back(held_3);
                tb_probes::source_group_4.push_back(held_4);
                tb_probes::source_group_5.push_back(held_5);
            end
            held_1 = group_1;
            held_2 = group_2;
            held_3 = group_3;
            held_4 = group_4;
            held_5 = group_5;
        end

endmodule

bind mvbf_subsystem trace_source_probe trace_source_watch (
    .clk         (trace_clk),
    .clk_enable  (trace_clk_enable),
    .trace_arm   (trace_arm),
    .trace_valid (trace_valid),
    .group_1     ({busy, frame_active, sram_owned, fire_req, capture_clean, capture_dropped, line_start,
                   focus_sram_done, pix_valid, pix_ready, pix_first, pix_last, x_valid, x_ready, rb_valid,
                   rb_ready, 2'b00, line_index, 7'b0000000}),
    .group_2     (pix_data),
    .group_3     ({x_im[0], x_re[0]}),
    .group_4     ({aligned_l, aligned_r, failed_l, failed_r, guard_l, guard_r, capture_req, window_busy,
                   fire_toggle, capture_clean, capture_dropped, side_hold_l, side_hold_r, sdram_ready_sync,
                   sdram_down_sync, trace_drained_sync, arrival_r[7:0], arrival_l[7:0]}),
    .group_5     ({replay_mode, replay_req, replay_valid, replay_ready, replay_clean, replay_abort, raw_start,
                   raw_valid, raw_ready, raw_done, write_pending, write_grant, write_addr, raw_read_addr})
);

// ----------------------------------------------------------------------------
// Replay start
// ----------------------------------------------------------------------------
// The replay writer runs from the edge after its start, so a word offered in
// the start cycle is dropped. The request crosses to the SDRAM domain and
// the image comes back through the replay FIFO, which must take longer than
// that cycle. The cycles from each start to its first word are kept as well.
module replay_start_probe (
    input logic clk,
    input logic rst_n,
    input logic replay_start,
    input logic replay_valid
);

    int waiting = -1;

    always @(posedge clk) begin
        if (rst_n !== 1'b1) begin
            waiting = -1;
        end else begin
            if (replay_start === 1'b1 && replay_valid === 1'b1) begin
                tb_probes::replay_start_errors++;
                $display("%0t tb: ERROR replay word offered in the cycle of the replay start", $time);
            end
            if (waiting >= 0 && replay_valid === 1'b1) begin
                if (tb_probes::replay_first_word_cycles < 0 || waiting < tb_probes::replay_first_word_cycles)
                    tb_probes::replay_first_word_cycles = waiting;
                waiting = -1;
            end else if (waiting >= 0) begin
                waiting++;
            end
            if (replay_start === 1'b1) begin
                tb_probes::replay_starts++;
                waiting = 1;
            end
        end
    end

endmodule

bind mvbf_subsystem replay_start_probe replay_start_watch (
    .clk          (clk_core),
    .rst_n        (rst_core_n),
    .replay_start (replay_start),
    .replay_valid (replay_valid)
);
