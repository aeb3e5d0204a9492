// ============================================================================
// reset_block.sv
// Power-on, PLL lock and per-domain reset generation
// ============================================================================

module reset_block #(
    parameter int POR_CYCLES         = 64,
    parameter int HOST_ABSENT_CYCLES = 50
) (
    // Reference and PLL
    input  logic clk_ref,
    input  logic pll_locked,
    output logic pll_reset,
    output logic usb_reset_n,
    output logic rst_phase_n,

    // Domain clocks
    input  logic clk_core,
    input  logic clk_sample,
    input  logic clk_sdram,
    input  logic clk_lane_l,
    input  logic clk_lane_r,
    input  logic clk_host,

    // Edge clock restart of each side, requested by the side itself
    input  logic lane_restart_l,
    input  logic lane_restart_r,
    output logic eclk_stop_l,
    output logic eclk_stop_r,
    output logic lane_divider_reset_l,
    output logic lane_divider_reset_r,

    // Requests to reset one domain alone
    input  logic request_lane_l,
    input  logic request_lane_r,
    input  logic request_sample,
    input  logic request_core,
    input  logic request_ctrl,
    input  logic request_host,
    input  logic request_sdram,

    // Domain resets
    output logic rst_lane_l_n,
    output logic rst_lane_r_n,
    output logic rst_sample_n,
    output logic rst_core_n,
    output logic rst_core_level_n,
    output logic rst_ctrl_n,
    output logic rst_host_n,
    output logic rst_sdram_n
);

    // ========================================================================
    // Power-on count
    // ========================================================================

    // clk_ref reaches the PLL on its dedicated input. Its few flops here take
    // a primary clock net of their own, so that nextpnr does not promote the
    // pin to one of the eight networks that can also drive fabric inputs.
    // One of those must stay free for the core reset below.
    logic clk_ref_global;

    global_buffer ref_clock_buffer (.in(clk_ref), .out(clk_ref_global));

    // These flops start from their configuration values, since nothing else
    // is there to reset them. por_done also resets the phase stepper.
    /* verilator lint_off PROCASSINIT */
    /* verilator lint_off SYNCASYNCNET */
    logic [$clog2(POR_CYCLES)-1:0] por_count = '0;
    logic                          por_done  = 1'b0;
    /* verilator lint_on SYNCASYNCNET */
    /* verilator lint_on PROCASSINIT */

    always_ff @(posedge clk_ref_global) begin
        if (!por_done) begin
            por_count <= por_count + 1'b1;
            if (por_count == $bits(por_count)'(POR_CYCLES - 1))
                por_done <= 1'b1;
        end
    end

    assign pll_reset = !por_done;

    // The phase stepper follows the PLL reset alone, because only that
    // reset returns CLKOS3 to its static phase.
    reset_synchronizer phase_sync (.clk(clk_core), .arst_n(por_done), .rst_n(rst_phase_n));

    // ========================================================================
    // Bridge reset
    // ========================================================================

    // Released at the first PLL lock after configuration and never again
    // asserted, so a host-domain reset leaves the bridge running.
    /* verilator lint_off PROCASSINIT */
    logic [1:0] locked_sync    = '0;
    logic       bridge_release = 1'b0;
    /* verilator lint_on PROCASSINIT */

    always_ff @(posedge clk_ref_global) begin
        locked_sync <= {locked_sync[0], pll_locked};
        if (locked_sync[1] && por_done)
            bridge_release <= 1'b1;
    end

    assign usb_reset_n = bridge_release;

    // ========================================================================
    // PLL domains
    // ========================================================================

    logic pll_ok;

    assign pll_ok = por_done && pll_locked;

    reset_synchronizer sample_sync (.clk(clk_sample), .arst_n(pll_ok && !request_sample), .rst_n(rst_sample_n));
    reset_synchronizer sdram_sync  (.clk(clk_sdram),  .arst_n(pll_ok && !request_sdram),  .rst_n(rst_sdram_n));
    reset_synchronizer lane_l_sync (.clk(clk_lane_l), .arst_n(pll_ok && !request_lane_l), .rst_n(rst_lane_l_n));
    reset_synchronizer lane_r_sync (.clk(clk_lane_r), .arst_n(pll_ok && !request_lane_r), .rst_n(rst_lane_r_n));

    // ------------------------------------------------------------------------
    // Core and control resets
    // ------------------------------------------------------------------------

    // Both resets are on clk_core, and logic under each reads flops of the
    // other. A request of one alone is taken through two flops and clears
    // its chain on a clk_core edge, so that logic sees a clocked change, and
    // the reset lasts at least two clk_core periods, so the synchronizers of
    // slower clocks see it. A PLL unlock still asserts both chains at once.
    logic core_request_sync;
    logic ctrl_request_sync;

    fe_sync #(.WIDTH(2), .RESET_VALUE(1'b1)) core_request_synchronizer (
        .clk   (clk_core),
        .rst_n (pll_ok),
        .d     ({request_core, request_ctrl}),
        .q     ({core_request_sync, ctrl_request_sync})
    );

    // The blocks are named as the reset_synchronizer instances of the other
    // domains, so the crossing table finds every chain under one pattern.
    /* verilator lint_off PROCASSINIT */
    if (1) begin : core_sync
        logic [1:0] chain = '0;

        always_ff @(posedge clk_core or negedge pll_ok) begin
            if (!pll_ok)
                chain <= '0;
            else if (core_request_sync)
                chain <= '0;
            else
                chain <= {chain[0], 1'b1};
        end
    end

    if (1) begin : ctrl_sync
        logic [1:0] chain = '0;

        always_ff @(posedge clk_core or negedge pll_ok) begin
            if (!pll_ok)
                chain <= '0;
            else if (ctrl_request_sync)
                chain <= '0;
            else
                chain <= {chain[0], 1'b1};
        end
    end
    /* verilator lint_on PROCASSINIT */

    // The core reset reaches about 4,800 flops, many of them in tiles whose
    // second LSR wire carries a LUT RAM write enable. On fabric routing it
    // took most of the router's time, so it is driven onto a primary clock
    // network, which enters every tile's LSR wires directly. The buffer
    // carries the active-high form, so that the flops take it without an
    // inverter. The name sorts after ref_clock_buffer, because nextpnr hands
    // out the networks in that order and the fabric-capable ones run out.
    logic core_down;
    logic core_down_global;

    assign core_down = !core_sync.chain[1];

    global_buffer reset_buffer (.in(core_down), .out(core_down_global));

    assign rst_core_n = !core_down_global;

    // The SDRAM-domain synchronizers take the level from the chain flop, so
    // that the 7.5 ns bound of that crossing is met on a fabric route whose
    // whole delay nextpnr reports, and not through the network.
    assign rst_core_level_n = core_sync.chain[1];
    assign rst_ctrl_n = ctrl_sync.chain[1];

    // ========================================================================
    // Edge clock restart
    // ========================================================================

    // The ECP5 GDDRX2 receive start-up: ECLKSYNCB stopped, CLKDIVF and the
    // IDDRX2F cells reset and released, ECLKSYNCB started. It runs from power
    // up and PLL lock and again on every side reset, so each realignment may
    // meet either divider phase.
    logic restart_rst_n;

    reset_synchronizer restart_sync (.clk(clk_core), .arst_n(pll_ok), .rst_n(restart_rst_n));

    lane_clock_restart restart_l (
        .clk             (clk_core),
        .rst_n           (restart_rst_n),
        .restart_request (lane_restart_l),
        .eclk_stop       (eclk_stop_l),
        .divider_reset   (lane_divider_reset_l)
    );

    lane_clock_restart restart_r (
        .clk             (clk_core),
        .rst_n           (restart_rst_n),
        .restart_request (lane_restart_r),
        .eclk_stop       (eclk_stop_r),
        .divider_reset   (lane_divider_reset_r)
    );

    // ========================================================================
    // Host clock watchdog
    // ========================================================================

    // The toggle runs outside the host reset, so the watchdog sees usb_clk
    // return while the host domain is still held.
    /* verilator lint_off PROCASSINIT */
    logic [3:0] host_alive_count = '0;
    /* verilator lint_on PROCASSINIT */

    always_ff @(posedge clk_host)
        host_alive_count <= host_alive_count + 1'b1;

    logic                                  watch_rst_n;
    logic [2:0]                            alive_sync;
    logic [$clog2(HOST_ABSENT_CYCLES)-1:0] quiet_cycles;
    logic                                  host_present;

    reset_synchronizer watch_sync (.clk(clk_core), .arst_n(pll_ok), .rst_n(watch_rst_n));

    always_ff @(posedge clk_core or negedge watch_rst_n) begin
        if (!watch_rst_n) begin
            alive_sync   <= '0;
            quiet_cycles <= '0;
            host_present <= 1'b0;
        end else begin
            alive_sync <= {alive_sync[1:0], host_alive_count[3]};
            if (alive_sync[2] != alive_sync[1]) begin
                quiet_cycles <= '0;
                host_present <= 1'b1;
            end else if (quiet_cycles == $bits(quiet_cycles)'(HOST_ABSENT_CYCLES - 1)) begin
                host_present <= 1'b0;
            end else begin
                quiet_cycles <= quiet_cycles + 1'b1;
            end
        end
    end

    reset_synchronizer host_sync (.clk(clk_host), .arst_n(host_present && !request_host), .rst_n(rst_host_n));

endmodule
