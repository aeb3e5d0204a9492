// ============================================================================
// tb_top.sv
// Self-checking top-level testbench of the FPGA design
// ============================================================================

`timescale 1ps / 1ps

module tb_top;

    // ------------------------------------------------------------------------
    // Pins
    // ------------------------------------------------------------------------
    logic        clk_ref = 1'b0;

    logic [15:0] fe_l_data;
    logic        fe_l_dco;
    logic        fe_l_fco;
    logic        fe_l_sclk_ret;
    logic        fe_l_sclk;
    logic        fe_l_spi_sclk;
    logic        fe_l_spi_mosi;
    logic        fe_l_spi_miso;
    logic        fe_l_spi_cs_n;
    logic        fe_l_reset_n;
    logic        fe_l_tx_sync;

    logic [15:0] fe_r_data;
    logic        fe_r_dco;
    logic        fe_r_fco;
    logic        fe_r_sclk_ret;
    logic        fe_r_sclk;
    logic        fe_r_spi_sclk;
    logic        fe_r_spi_mosi;
    logic        fe_r_spi_miso;
    logic        fe_r_spi_cs_n;
    logic        fe_r_reset_n;
    logic        fe_r_tx_sync;

    logic        sdram_clk;
    logic        sdram_cke;
    logic        sdram_cs_n;
    logic        sdram_ras_n;
    logic        sdram_cas_n;
    logic        sdram_we_n;
    logic        sdram_dqm;
    logic [1:0]  sdram_ba;
    logic [11:0] sdram_a;
    wire  [31:0] sdram_dq;

    logic        usb_clk;
    wire  [31:0] usb_data;
    wire  [3:0]  usb_be;
    logic        usb_rxf_n;
    logic        usb_txe_n;
    logic        usb_rd_n;
    logic        usb_wr_n;
    logic        usb_oe_n;
    logic        usb_reset_n;

    // ------------------------------------------------------------------------
    // Design
    // ------------------------------------------------------------------------
    mvbf_top dut (
        .clk_ref       (clk_ref),

        .fe_l_data     (fe_l_data),
        .fe_l_dco      (fe_l_dco),
        .fe_l_fco      (fe_l_fco),
        .fe_l_sclk_ret (fe_l_sclk_ret),
        .fe_l_sclk     (fe_l_sclk),
        .fe_l_spi_sclk (fe_l_spi_sclk),
        .fe_l_spi_mosi (fe_l_spi_mosi),
        .fe_l_spi_miso (fe_l_spi_miso),
        .fe_l_spi_cs_n (fe_l_spi_cs_n),
        .fe_l_reset_n  (fe_l_reset_n),
        .fe_l_tx_sync  (fe_l_tx_sync),

        .fe_r_data     (fe_r_data),
        .fe_r_dco      (fe_r_dco),
        .fe_r_fco      (fe_r_fco),
        .fe_r_sclk_ret (fe_r_sclk_ret),
        .fe_r_sclk     (fe_r_sclk),
        .fe_r_spi_sclk (fe_r_spi_sclk),
        .fe_r_spi_mosi (fe_r_spi_mosi),
        .fe_r_spi_miso (fe_r_spi_miso),
        .fe_r_spi_cs_n (fe_r_spi_cs_n),
        .fe_r_reset_n  (fe_r_reset_n),
        .fe_r_tx_sync  (fe_r_tx_sync),

        .sdram_clk     (sdram_clk),
        .sdram_cke     (sdram_cke),
        .sdram_cs_n    (sdram_cs_n),
        .sdram_ras_n   (sdram_ras_n),
        .sdram_cas_n   (sdram_cas_n),
        .sdram_we_n    (sdram_we_n),
        .sdram_dqm     (sdram_dqm),
        .sdram_ba      (sdram_ba),
        .sdram_a       (sdram_a),
        .sdram_dq      (sdram_dq),

        .usb_clk       (usb_clk),
        .usb_data      (usb_data),
        .usb_be        (usb_be),
        .usb_rxf_n     (usb_rxf_n),
        .usb_txe_n     (usb_txe_n),
        .usb_rd_n      (usb_rd_n),
        .usb_wr_n      (usb_wr_n),
        .usb_oe_n      (usb_oe_n),
        .usb_reset_n   (usb_reset_n)
    );

    // ------------------------------------------------------------------------
    // Board models
    // ------------------------------------------------------------------------
    fe_adc_model #(.NAME("fe_l")) adc_l (
        .sclk     (fe_l_sclk),
        .tx_sync  (fe_l_tx_sync),
        .reset_n  (fe_l_reset_n),
        .data     (fe_l_data),
        .dco      (fe_l_dco),
        .fco      (fe_l_fco),
        .sclk_ret (fe_l_sclk_ret)
    );

    fe_adc_model #(.NAME("fe_r")) adc_r (
        .sclk     (fe_r_sclk),
        .tx_sync  (fe_r_tx_sync),
        .reset_n  (fe_r_reset_n),
        .data     (fe_r_data),
        .dco      (fe_r_dco),
        .fco      (fe_r_fco),
        .sclk_ret (fe_r_sclk_ret)
    );

    spi_device_model #(.NAME("spi_l")) spi_l (
        .sclk (fe_l_spi_sclk),
        .mosi (fe_l_spi_mosi),
        .cs_n (fe_l_spi_cs_n),
        .miso (fe_l_spi_miso)
    );

    spi_device_model #(.NAME("spi_r")) spi_r (
        .sclk (fe_r_spi_sclk),
        .mosi (fe_r_spi_mosi),
        .cs_n (fe_r_spi_cs_n),
        .miso (fe_r_spi_miso)
    );

    usb_host_model usb (
        .usb_clk     (usb_clk),
        .usb_data    (usb_data),
        .usb_be      (usb_be),
        .usb_rxf_n   (usb_rxf_n),
        .usb_txe_n   (usb_txe_n),
        .usb_rd_n    (usb_rd_n),
        .usb_wr_n    (usb_wr_n),
        .usb_oe_n    (usb_oe_n),
        .usb_reset_n (usb_reset_n)
    );

    // The model starts a new power-up when the SDRAM domain reset is
    // requested or the PLL lock is forced low. A netlist keeps no request net
    // and is never given either.
    logic sdram_restart;
    bit   pll_lock_lost = 1'b0;

`ifdef TB_FORCE_RESETS
    assign sdram_restart = dut.request_sdram === 1'b1 || pll_lock_lost;
`else
    assign sdram_restart = 1'b0;
`endif

    sdram_model sdram (
        .sdram_clk   (sdram_clk),
        .sdram_cke   (sdram_cke),
        .sdram_cs_n  (sdram_cs_n),
        .sdram_ras_n (sdram_ras_n),
        .sdram_cas_n (sdram_cas_n),
        .sdram_we_n  (sdram_we_n),
        .sdram_dqm   (sdram_dqm),
        .sdram_ba    (sdram_ba),
        .sdram_a     (sdram_a),
        .sdram_dq    (sdram_dq),
        .restart     (sdram_restart)
    );

    sdram_pin_monitor sdram_idle (
        .sdram_clk   (sdram_clk),
        .sdram_cke   (sdram_cke),
        .sdram_cs_n  (sdram_cs_n),
        .sdram_ras_n (sdram_ras_n),
        .sdram_cas_n (sdram_cas_n),
        .sdram_we_n  (sdram_we_n),
        .sdram_dqm   (sdram_dqm),
        .sdram_ba    (sdram_ba),
        .sdram_a     (sdram_a),
        .sdram_dq    (sdram_dq)
    );

    case_data data ();

    // ------------------------------------------------------------------------
    // Reference clock
    // ------------------------------------------------------------------------
    bit clk_ref_running = 1'b1;

    always begin
        #20000;
        clk_ref = clk_ref_running ? ~clk_ref : 1'b0;
    end

    // ------------------------------------------------------------------------
    // Shared tasks and cases
    // ------------------------------------------------------------------------
    `include "tb_tasks.svh"
    `include "tb_sdram.svh"
    `include "cases/case_frames.svh"
    `include "cases/case_alignment.svh"
    `include "cases/case_faults.svh"
    `include "cases/case_resets.svh"
    `include "cases/case_registers.svh"
    `include "cases/case_abort.svh"
    `include "cases/case_reset_fields.svh"
    `include "cases/case_sdram.svh"
    `include "cases/case_checks.svh"
    `include "cases/case_trim.svh"
    `include "cases/case_lock.svh"
    `include "cases/case_plan.svh"
    `include "cases/case_axial.svh"

    // ------------------------------------------------------------------------
    // Case dispatch
    // ------------------------------------------------------------------------
    // Each case runs from its own process, so that Verilator compiles the
    // cases as separate functions.
    bit case_started = 1'b0;

    initial begin
        int timeout_us;

        if (!$value$plusargs("case=%s", case_name)) begin
            $display("TB RESULT: FAIL no +case given");
            $finish;
        end
        timeout_us = 20000;
        void'($value$plusargs("timeout_us=%d", timeout_us));
        void'($value$plusargs("plant=%s", plant));
        $display("%0t tb: case %s", $time, case_name);

        // Model timing is set before the ADCs receive their first clock
        read_timing_plusargs();
        case_started = 1'b1;

        #(longint'(timeout_us) * 1_000_000);
        fail($sformatf("case time-out after %0d us", timeout_us));
        finish_case();
    end

    `define TB_CASE(NAME, BODY) \
        initial begin \
            wait (case_started); \
            if (NAME) begin \
                BODY; \
                finish_case(); \
            end \
        end

    `TB_CASE(case_name == "short_frame_stalls",       case_short_frame_stalls())
    `TB_CASE(case_name == "line_rate_full",           case_line_rate_full())
    `TB_CASE(case_name == "back_to_back_max_latency", case_back_to_back_max_latency())
    `TB_CASE(case_name == "frame_stop",               case_frame_stop())
    `TB_CASE(case_name == "stalled_short_lines",      case_stalled_short_lines())
    `TB_CASE(case_name == "align_sweep",              case_align_sweep())
    `TB_CASE(case_name == "dco_gap",                  case_dco_gap())
    `TB_CASE(case_name == "dco_loss",                 case_dco_loss())
    `TB_CASE(case_name == "fault_mid_capture",        case_fault_mid_capture())
    `TB_CASE(case_name == "ready_timeout",            case_ready_timeout())
    `TB_CASE(case_name == "timeout_withdraws_fire",   case_timeout_withdraws_fire())
    `TB_CASE(case_name == "core_reset_window",        case_core_reset_window())
    `TB_CASE(case_name == "lane_reset_arrival",       case_lane_reset_arrival())
    `TB_CASE(reset_case(case_name) != "",             case_reset_domain(reset_case(case_name)))
    `TB_CASE(case_name == "reset_host",               case_reset_host())
    `TB_CASE(case_name == "profile_range",            case_profile_range())
    `TB_CASE(case_name == "host_commands",            case_host_commands())
    `TB_CASE(case_name == "sdram_refused",            case_sdram_refused())
    `TB_CASE(case_name == "replay_no_fe_clock",       case_replay_no_fe_clock())
    `TB_CASE(case_name == "trace_armed_sdram_busy",   case_trace_armed_sdram_busy())
    `TB_CASE(case_name == "raw_dump_round_trip",      case_raw_dump_round_trip())
    `TB_CASE(case_name == "trace_sources",            case_trace_sources())
    `TB_CASE(case_name == "trace_ring_wrap",          case_trace_ring_wrap())
    `TB_CASE(case_name == "full_rates",               case_full_rates())
    `TB_CASE(case_name == "reset_sdram",              case_reset_sdram())
    `TB_CASE(case_name == "raw_frame_rate",           case_raw_frame_rate())
    `TB_CASE(case_name == "sdram_rates",              case_sdram_rates())
    `TB_CASE(case_name == "host_reset_sdram_write",   case_host_reset_sdram_write())
    `TB_CASE(case_name == "host_reset_sdram_phases",  case_host_reset_sdram_phases())
    `TB_CASE(case_name == "sdram_trim",               case_sdram_trim())
    `TB_CASE(case_name == "phase_before_lock",        case_phase_before_lock())
    `TB_CASE(case_name == "phase_lock_loss",          case_phase_lock_loss())
    `TB_CASE(case_name == "phase_lock_glitch",        case_phase_lock_glitch())
    `TB_CASE(case_name == "phase_domain_resets",      case_phase_domain_resets())
    `TB_CASE(case_name == "x_after_reset",            case_x_after_reset())
    `TB_CASE(case_name == "core_reset_upload",        case_core_reset_upload())
    `TB_CASE(case_name == "malformed_words",          case_malformed_words())
    `TB_CASE(case_name == "register_map",             case_register_map())
    `TB_CASE(case_name == "window_extremes",           case_window_extremes())
    `TB_CASE(case_name == "spi_transfers",             case_spi_transfers())
    `TB_CASE(case_name == "line_select_busy",          case_line_select_busy())
    `TB_CASE(case_name == "line_cycles",               case_line_cycles())
    `TB_CASE(case_name == "address_high",              case_address_high())
    `TB_CASE(case_name == "address_wrap",              case_address_wrap())
    `TB_CASE(case_name == "raw_cut_core",              case_raw_cut_core())
    `TB_CASE(case_name == "concurrent_requests",       case_concurrent_requests())
    `TB_CASE(case_name == "pll_unlock",                case_pll_unlock())
    `TB_CASE(case_name == "fire_latency",              case_fire_latency())
    `TB_CASE(case_name == "axial_modes",               case_axial_modes())
    `TB_CASE(case_name == "axial_edges",               case_axial_edges())
    `TB_CASE(case_name == "axial_busy",                case_axial_busy())
    `TB_CASE(!known_case(case_name),                  fail({"unknown case ", case_name}))

    function automatic string reset_case(input string name);
        if (name == "reset_lane_l" || name == "reset_lane_r" || name == "reset_sample" ||
            name == "reset_core" || name == "reset_ctrl")
            return name.substr(6, name.len() - 1);
        return "";
    endfunction

    function automatic bit known_case(input string name);
        return name == "short_frame_stalls" || name == "line_rate_full" || name == "back_to_back_max_latency" ||
               name == "frame_stop" || name == "stalled_short_lines" ||
               name == "align_sweep" || name == "dco_gap" || name == "dco_loss" || name == "fault_mid_capture" ||
               name == "ready_timeout" || name == "timeout_withdraws_fire" || reset_case(name) != "" || name == "reset_host" ||
               name == "core_reset_window" || name == "lane_reset_arrival" ||
               name == "profile_range" || name == "host_commands" || name == "sdram_refused" ||
               name == "replay_no_fe_clock" || name == "trace_armed_sdram_busy" || name == "x_after_reset" ||
               name == "raw_dump_round_trip" || name == "trace_sources" || name == "trace_ring_wrap" ||
               name == "full_rates" ||
               name == "reset_sdram" || name == "raw_frame_rate" || name == "sdram_rates" ||
               name == "host_reset_sdram_write" || name == "host_reset_sdram_phases" ||
               name == "sdram_trim" ||
               name == "phase_before_lock" || name == "phase_lock_loss" || name == "phase_lock_glitch" ||
               name == "phase_domain_resets" ||
               name == "core_reset_upload" || name == "malformed_words" || name == "register_map" ||
               name == "window_extremes" || name == "spi_transfers" || name == "line_select_busy" ||
               name == "line_cycles" || name == "address_high" || name == "address_wrap" ||
               name == "raw_cut_core" ||
               name == "concurrent_requests" || name == "pll_unlock" || name == "fire_latency" ||
               name == "axial_modes" || name == "axial_edges" || name == "axial_busy";
    endfunction

endmodule
