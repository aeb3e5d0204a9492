// ============================================================================
// mvbf_top.sv
// FPGA top level of the beamformer prototype
// ============================================================================

module mvbf_top (
    // Reference clock
    input  logic        clk_ref,

    // Left front end
    input  logic [15:0] fe_l_data,
    input  logic        fe_l_dco,
    input  logic        fe_l_fco,
    input  logic        fe_l_sclk_ret,
    output logic        fe_l_sclk,
    output logic        fe_l_spi_sclk,
    output logic        fe_l_spi_mosi,
    output logic        fe_l_spi_cs_n,
    input  logic        fe_l_spi_miso,
    output logic        fe_l_reset_n,
    output logic        fe_l_tx_sync,

    // Right front end
    input  logic [15:0] fe_r_data,
    input  logic        fe_r_dco,
    input  logic        fe_r_fco,
    input  logic        fe_r_sclk_ret,
    output logic        fe_r_sclk,
    output logic        fe_r_spi_sclk,
    output logic        fe_r_spi_mosi,
    output logic        fe_r_spi_cs_n,
    input  logic        fe_r_spi_miso,
    output logic        fe_r_reset_n,
    output logic        fe_r_tx_sync,

    // SDRAM
    output logic        sdram_clk,
    output logic        sdram_cke,
    output logic        sdram_cs_n,
    output logic        sdram_ras_n,
    output logic        sdram_cas_n,
    output logic        sdram_we_n,
    output logic        sdram_dqm,
    output logic [1:0]  sdram_ba,
    output logic [11:0] sdram_a,
    inout  wire  [31:0] sdram_dq,

    // USB FIFO bridge
    input  logic        usb_clk,
    inout  wire  [31:0] usb_data,
    inout  wire  [3:0]  usb_be,
    input  logic        usb_rxf_n,
    input  logic        usb_txe_n,
    output logic        usb_rd_n,
    output logic        usb_wr_n,
    output logic        usb_oe_n,
    output logic        usb_reset_n
);

    // ========================================================================
    // Clocks
    // ========================================================================

    logic clk_core;
    logic clk_sdram;
    logic clk_sdram_phase;
    logic clk_sample;
    logic clk_host;
    logic eclk_l;
    logic eclk_r;
    logic clk_lane_l;
    logic clk_lane_r;
    logic pll_reset;
    logic eclk_stop_l;
    logic eclk_stop_r;
    logic lane_divider_reset_l;
    logic lane_divider_reset_r;
    logic lane_restart_l;
    logic lane_restart_r;
    logic phase_select1;
    logic phase_select0;
    logic phase_dir;
    logic phase_step;
    logic phase_load;

    // LOCK sets the stepper's lock-lost flag without a clock and is sampled
    // by synchronizers as well
    /* verilator lint_off SYNCASYNCNET */
    logic pll_locked;
    /* verilator lint_on SYNCASYNCNET */

    pll_core pll (
        .clk_ref         (clk_ref),
        .rst             (pll_reset),
        .clk_core        (clk_core),
        .clk_sdram       (clk_sdram),
        .clk_sample      (clk_sample),
        .clk_sdram_phase (clk_sdram_phase),
        .locked          (pll_locked),
        .phase_select1   (phase_select1),
        .phase_select0   (phase_select0),
        .phase_dir       (phase_dir),
        .phase_step      (phase_step),
        .phase_load      (phase_load)
    );

    assign clk_host = usb_clk;

    // The divider must take the ECLKSYNCB output that feeds the DDR cells, so
    // that the stop of the start-up sequence holds both. nextpnr 0.11 accepts
    // a divider fed from the pin as well, so this is not checked by the flow.
    io_eclk_sync eclk_sync_l (
        .eclk_in  (fe_l_dco),
        .stop     (eclk_stop_l),
        .eclk_out (eclk_l)
    );

    io_eclk_sync eclk_sync_r (
        .eclk_in  (fe_r_dco),
        .stop     (eclk_stop_r),
        .eclk_out (eclk_r)
    );

    io_clk_div2 lane_divider_l (
        .eclk (eclk_l),
        .rst  (lane_divider_reset_l),
        .sclk (clk_lane_l)
    );

    io_clk_div2 lane_divider_r (
        .eclk (eclk_r),
        .rst  (lane_divider_reset_r),
        .sclk (clk_lane_r)
    );

    // ========================================================================
    // Resets
    // ========================================================================

    // The requests are tied off here. The top-level testbench forces them
    // to reset one domain alone, and they are nets so that every simulator
    // accepts the force.
    wire request_lane_l;
    wire request_lane_r;
    wire request_sample;
    wire request_core;
    wire request_ctrl;
    wire request_host;
    wire request_sdram;

    assign request_lane_l = 1'b0;
    assign request_lane_r = 1'b0;
    assign request_sample = 1'b0;
    assign request_core   = 1'b0;
    assign request_ctrl   = 1'b0;
    assign request_host   = 1'b0;
    assign request_sdram  = 1'b0;

    // The domain resets are also read as levels by the synchronizers of
    // other domains, so no foreign reset asserts a flop asynchronously
    /* verilator lint_off SYNCASYNCNET */
    logic rst_lane_l_n;
    logic rst_lane_r_n;
    logic rst_sample_n;
    logic rst_core_n;
    logic rst_core_level_n;
    /* verilator lint_on SYNCASYNCNET */
    logic rst_ctrl_n;
    logic rst_host_n;
    logic rst_sdram_n;
    logic rst_phase_n;

    reset_block resets (
        .clk_ref              (clk_ref),
        .pll_locked           (pll_locked),
        .pll_reset            (pll_reset),
        .usb_reset_n          (usb_reset_n),
        .rst_phase_n          (rst_phase_n),
        .lane_restart_l       (lane_restart_l),
        .lane_restart_r       (lane_restart_r),
        .eclk_stop_l          (eclk_stop_l),
        .eclk_stop_r          (eclk_stop_r),
        .lane_divider_reset_l (lane_divider_reset_l),
        .lane_divider_reset_r (lane_divider_reset_r),
        .clk_core             (clk_core),
        .clk_sample           (clk_sample),
        .clk_sdram            (clk_sdram),
        .clk_lane_l           (clk_lane_l),
        .clk_lane_r           (clk_lane_r),
        .clk_host             (clk_host),
        .request_lane_l       (request_lane_l),
        .request_lane_r       (request_lane_r),
        .request_sample       (request_sample),
        .request_core         (request_core),
        .request_ctrl         (request_ctrl),
        .request_host         (request_host),
        .request_sdram        (request_sdram),
        .rst_lane_l_n         (rst_lane_l_n),
        .rst_lane_r_n         (rst_lane_r_n),
        .rst_sample_n         (rst_sample_n),
        .rst_core_n           (rst_core_n),
        .rst_core_level_n     (rst_core_level_n),
        .rst_ctrl_n           (rst_ctrl_n),
        .rst_host_n           (rst_host_n),
        .rst_sdram_n          (rst_sdram_n)
    );

    // ========================================================================
    // Front-end lanes
    // ========================================================================

    logic [15:0][3:0] lane_q_l;
    logic [15:0][3:0] lane_q_r;
    logic [3:0]       fco_q_l;
    logic [3:0]       fco_q_r;
    logic [3:0]       sclk_ret_q_l;
    logic [3:0]       sclk_ret_q_r;

    for (genvar lane = 0; lane < 16; lane++) begin : g_lane
        io_ddr_in_x2 data_l (
            .d    (fe_l_data[lane]),
            .eclk (eclk_l),
            .sclk (clk_lane_l),
            .rst  (lane_divider_reset_l),
            .q    (lane_q_l[lane])
        );

        io_ddr_in_x2 data_r (
            .d    (fe_r_data[lane]),
            .eclk (eclk_r),
            .sclk (clk_lane_r),
            .rst  (lane_divider_reset_r),
            .q    (lane_q_r[lane])
        );
    end

    io_ddr_in_x2 fco_l (
        .d    (fe_l_fco),
        .eclk (eclk_l),
        .sclk (clk_lane_l),
        .rst  (lane_divider_reset_l),
        .q    (fco_q_l)
    );

    io_ddr_in_x2 fco_r (
        .d    (fe_r_fco),
        .eclk (eclk_r),
        .sclk (clk_lane_r),
        .rst  (lane_divider_reset_r),
        .q    (fco_q_r)
    );

    io_ddr_in_x2 sclk_ret_l (
        .d    (fe_l_sclk_ret),
        .eclk (eclk_l),
        .sclk (clk_lane_l),
        .rst  (lane_divider_reset_l),
        .q    (sclk_ret_q_l)
    );

    io_ddr_in_x2 sclk_ret_r (
        .d    (fe_r_sclk_ret),
        .eclk (eclk_r),
        .sclk (clk_lane_r),
        .rst  (lane_divider_reset_r),
        .q    (sclk_ret_q_r)
    );

    // ========================================================================
    // Sample clock and transmit sync outputs
    // ========================================================================

    logic sclk_d0;
    logic sclk_d1;
    logic tx_sync_d0;
    logic tx_sync_d1;

    io_ddr_out sclk_out_l (
        .sclk (clk_sample),
        .rst  (!rst_sample_n),
        .d0   (sclk_d0),
        .d1   (sclk_d1),
        .q    (fe_l_sclk)
    );

    io_ddr_out sclk_out_r (
        .sclk (clk_sample),
        .rst  (!rst_sample_n),
        .d0   (sclk_d0),
        .d1   (sclk_d1),
        .q    (fe_r_sclk)
    );

    io_ddr_out tx_sync_out_l (
        .sclk (clk_sample),
        .rst  (!rst_sample_n),
        .d0   (tx_sync_d0),
        .d1   (tx_sync_d1),
        .q    (fe_l_tx_sync)
    );

    io_ddr_out tx_sync_out_r (
        .sclk (clk_sample),
        .rst  (!rst_sample_n),
        .d0   (tx_sync_d0),
        .d1   (tx_sync_d1),
        .q    (fe_r_tx_sync)
    );

    // ========================================================================
    // Host shell
    // ========================================================================

    logic [31:0] usb_data_in;
    logic [3:0]  usb_be_in;
    logic [31:0] usb_data_out;
    logic [3:0]  usb_be_out;
    logic [2:0]  usb_drive;
    logic        bridge_rxf_n;
    logic        bridge_txe_n;
    logic        bridge_rd_n;
    logic        bridge_wr_n;
    logic        bridge_oe_n;

    logic        reg_clk;
    logic        reg_clk_enable;
    logic        reg_valid;
    logic        reg_write;
    logic [15:0] reg_addr;
    logic [31:0] reg_wdata;
    logic        reg_ready;
    logic        reg_resp_valid;
    logic [1:0]  reg_resp_status;
    logic [31:0] reg_resp_rdata;

    logic        pix_valid;
    logic        pix_ready;
    logic [31:0] pix_data;
    logic        pix_first;
    logic        pix_last;
    logic [6:0]  pix_line;
    logic [9:0]  pix_npix;
    logic [15:0] pix_frame;

    logic        trace_valid;
    logic [31:0] trace_data;
    logic        trace_full;
    logic        replay_valid;
    logic        replay_ready;
    logic [31:0] replay_data;
    logic        raw_valid;
    logic        raw_ready;
    logic [32:0] raw_data;
    logic [6:0]  replay_firings;
    logic        sdram_down;
    logic        sdram_ready;
    logic        trace_arm;
    logic [31:0] trace_push_count;
    logic        trace_arm_seen;
    logic        trace_drained;
    logic        upload_req_toggle;
    logic [22:0] upload_start;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [23:0] upload_length;
    /* verilator lint_on UNUSEDSIGNAL */
    logic        upload_done_toggle;
    logic        replay_req_toggle;
    logic [6:0]  replay_slot;
    logic        sdram_host_block;
    logic [7:0]  sdram_phase;
    logic [7:0]  sdram_phase_applied;

    logic [6:0]  sdram_replay_firings;
    logic        sdram_trace_valid;
    logic        sdram_trace_ready;
    logic [31:0] sdram_trace_data;
    logic        sdram_replay_valid;
    logic        sdram_replay_ready;
    logic [31:0] sdram_replay_data;
    logic [10:0] sdram_replay_space;
    logic        sdram_up_valid;
    logic        sdram_up_ready;
    logic [32:0] sdram_up_data;
    logic        hcmd_valid;
    logic        hcmd_ready;
    logic        hcmd_write;
    logic [22:0] hcmd_addr;
    logic [7:0]  hcmd_count;
    logic        hst_valid;
    logic        hst_ready;
    logic [2:0]  hst_status;
    logic        hwr_valid;
    logic        hwr_ready;
    logic [31:0] hwr_data;
    logic        hrd_valid;
    logic        hrd_ready;
    logic [31:0] hrd_data;

    usb_pins pins (
        .clk       (clk_host),
        .rst_n     (rst_host_n),
        .usb_data  (usb_data),
        .usb_be    (usb_be),
        .usb_rxf_n (usb_rxf_n),
        .usb_txe_n (usb_txe_n),
        .usb_rd_n  (usb_rd_n),
        .usb_wr_n  (usb_wr_n),
        .usb_oe_n  (usb_oe_n),
        .data_in   (usb_data_in),
        .be_in     (usb_be_in),
        .data_out  (usb_data_out),
        .be_out    (usb_be_out),
        .drive     (usb_drive),
        .rxf_n     (bridge_rxf_n),
        .txe_n     (bridge_txe_n),
        .rd_n      (bridge_rd_n),
        .wr_n      (bridge_wr_n),
        .oe_n      (bridge_oe_n)
    );

    host_shell host (
        .clk_host             (clk_host),
        .rst_host_n           (rst_host_n),
        .usb_data_in          (usb_data_in),
        .usb_be_in            (usb_be_in),
        .usb_data_out         (usb_data_out),
        .usb_be_out           (usb_be_out),
        .usb_drive            (usb_drive),
        .usb_rxf_n            (bridge_rxf_n),
        .usb_txe_n            (bridge_txe_n),
        .usb_rd_n             (bridge_rd_n),
        .usb_wr_n             (bridge_wr_n),
        .usb_oe_n             (bridge_oe_n),
        .clk_core             (clk_core),
        .rst_core_n           (rst_core_n),
        .rst_core_level_n     (rst_core_level_n),
        .rst_ctrl_n           (rst_ctrl_n),
        .reg_clk              (reg_clk),
        .reg_clk_enable       (reg_clk_enable),
        .reg_valid            (reg_valid),
        .reg_write            (reg_write),
        .reg_addr             (reg_addr),
        .reg_wdata            (reg_wdata),
        .reg_ready            (reg_ready),
        .reg_resp_valid       (reg_resp_valid),
        .reg_resp_status      (reg_resp_status),
        .reg_resp_rdata       (reg_resp_rdata),
        .pix_valid            (pix_valid),
        .pix_ready            (pix_ready),
        .pix_data             (pix_data),
        .pix_first            (pix_first),
        .pix_last             (pix_last),
        .pix_line             (pix_line),
        .pix_npix             (pix_npix),
        .pix_frame            (pix_frame),

        // Trace, replay and RAW words, core side
        .trace_valid          (trace_valid),
        .trace_data           (trace_data),
        .trace_full           (trace_full),
        .replay_valid         (replay_valid),
        .replay_ready         (replay_ready),
        .replay_data          (replay_data),
        .raw_valid            (raw_valid),
        .raw_ready            (raw_ready),
        .raw_data             (raw_data),
        .replay_firings       (replay_firings),
        .core_sdram_down      (sdram_down),

        // SDRAM domain
        .clk_sdram            (clk_sdram),
        .rst_sdram_n          (rst_sdram_n),
        .sdram_replay_firings (sdram_replay_firings),
        .sdram_trace_valid    (sdram_trace_valid),
        .sdram_trace_ready    (sdram_trace_ready),
        .sdram_trace_data     (sdram_trace_data),
        .sdram_replay_valid   (sdram_replay_valid),
        .sdram_replay_ready   (sdram_replay_ready),
        .sdram_replay_data    (sdram_replay_data),
        .sdram_replay_space   (sdram_replay_space),
        .sdram_up_valid       (sdram_up_valid),
        .sdram_up_ready       (sdram_up_ready),
        .sdram_up_data        (sdram_up_data),
        .hcmd_valid           (hcmd_valid),
        .hcmd_ready           (hcmd_ready),
        .hcmd_write           (hcmd_write),
        .hcmd_addr            (hcmd_addr),
        .hcmd_count           (hcmd_count),
        .hst_valid            (hst_valid),
        .hst_ready            (hst_ready),
        .hst_status           (hst_status),
        .hwr_valid            (hwr_valid),
        .hwr_ready            (hwr_ready),
        .hwr_data             (hwr_data),
        .hrd_valid            (hrd_valid),
        .hrd_ready            (hrd_ready),
        .hrd_data             (hrd_data)
    );

    // ========================================================================
    // Subsystem
    // ========================================================================

    mvbf_subsystem subsystem (
        .clk_core        (clk_core),
        .rst_core_n      (rst_core_n),
        .rst_ctrl_n      (rst_ctrl_n),
        .clk_sample      (clk_sample),
        .rst_sample_n    (rst_sample_n),
        .clk_lane_l      (clk_lane_l),
        .rst_lane_l_n    (rst_lane_l_n),
        .lane_q_l        (lane_q_l),
        .fco_q_l         (fco_q_l),
        .sclk_ret_q_l    (sclk_ret_q_l),
        .lane_restart_l  (lane_restart_l),
        .clk_lane_r      (clk_lane_r),
        .rst_lane_r_n    (rst_lane_r_n),
        .lane_q_r        (lane_q_r),
        .fco_q_r         (fco_q_r),
        .sclk_ret_q_r    (sclk_ret_q_r),
        .lane_restart_r  (lane_restart_r),
        .reg_clk         (reg_clk),
        .reg_clk_enable  (reg_clk_enable),
        .reg_valid       (reg_valid),
        .reg_write       (reg_write),
        .reg_addr        (reg_addr),
        .reg_wdata       (reg_wdata),
        .reg_ready       (reg_ready),
        .reg_resp_valid  (reg_resp_valid),
        .reg_resp_status (reg_resp_status),
        .reg_resp_rdata  (reg_resp_rdata),
        .pix_valid       (pix_valid),
        .pix_ready       (pix_ready),
        .pix_data        (pix_data),
        .pix_first       (pix_first),
        .pix_last        (pix_last),
        .pix_line        (pix_line),
        .pix_npix        (pix_npix),
        .pix_frame       (pix_frame),
        .sclk_d0         (sclk_d0),
        .sclk_d1         (sclk_d1),
        .tx_sync_d0      (tx_sync_d0),
        .tx_sync_d1      (tx_sync_d1),
        .fe_l_spi_sclk   (fe_l_spi_sclk),
        .fe_l_spi_mosi   (fe_l_spi_mosi),
        .fe_l_spi_cs_n   (fe_l_spi_cs_n),
        .fe_l_spi_miso   (fe_l_spi_miso),
        .fe_l_reset_n    (fe_l_reset_n),
        .fe_r_spi_sclk   (fe_r_spi_sclk),
        .fe_r_spi_mosi   (fe_r_spi_mosi),
        .fe_r_spi_cs_n   (fe_r_spi_cs_n),
        .fe_r_spi_miso   (fe_r_spi_miso),
        .fe_r_reset_n    (fe_r_reset_n),

        // No scan in the prototype, and no pin is left for it
        .test_enable        (1'b0),

        .sdram_ready        (sdram_ready),
        .sdram_down         (sdram_down),
        .trace_valid        (trace_valid),
        .trace_data         (trace_data),
        .trace_full         (trace_full),
        .trace_arm          (trace_arm),
        .trace_push_count   (trace_push_count),
        .trace_arm_seen     (trace_arm_seen),
        .trace_drained      (trace_drained),
        .upload_req_toggle  (upload_req_toggle),
        .upload_start       (upload_start),
        .upload_length      (upload_length),
        .upload_done_toggle (upload_done_toggle),
        .replay_firings     (replay_firings),
        .sdram_phase        (sdram_phase),
        .sdram_phase_applied (sdram_phase_applied),
        .replay_req_toggle  (replay_req_toggle),
        .replay_slot        (replay_slot),
        .replay_valid       (replay_valid),
        .replay_ready       (replay_ready),
        .replay_data        (replay_data),
        // replay_active is already part of sdram_host_block
        /* verilator lint_off PINCONNECTEMPTY */
        .replay_active      (),
        /* verilator lint_on PINCONNECTEMPTY */
        .raw_valid          (raw_valid),
        .raw_ready          (raw_ready),
        .raw_data           (raw_data),
        .sdram_host_block   (sdram_host_block)
    );

    // ========================================================================
    // SDRAM
    // ========================================================================

    // SDRAM_PHASE moves CLKOS3, which clocks only the forwarding DDR cell of
    // sdram_clk. The stepper and the register share clk_core.
    pll_phase_stepper phase_stepper (
        .clk           (clk_core),
        .rst_n         (rst_phase_n),
        .locked        (pll_locked),
        .target        (sdram_phase),
        .applied       (sdram_phase_applied),
        .phase_select1 (phase_select1),
        .phase_select0 (phase_select0),
        .phase_dir     (phase_dir),
        .phase_step    (phase_step),
        .phase_load    (phase_load)
    );

    sdram_system sdram (
        .clk_sdram          (clk_sdram),
        .clk_forward        (clk_sdram_phase),
        .rst_sdram_n        (rst_sdram_n),
        .sdram_clk          (sdram_clk),
        .sdram_cke          (sdram_cke),
        .sdram_cs_n         (sdram_cs_n),
        .sdram_ras_n        (sdram_ras_n),
        .sdram_cas_n        (sdram_cas_n),
        .sdram_we_n         (sdram_we_n),
        .sdram_dqm          (sdram_dqm),
        .sdram_ba           (sdram_ba),
        .sdram_a            (sdram_a),
        .sdram_dq           (sdram_dq),
        .ready              (sdram_ready),
        .replay_firings     (sdram_replay_firings),
        .trace_valid        (sdram_trace_valid),
        .trace_ready        (sdram_trace_ready),
        .trace_data         (sdram_trace_data),
        .trace_arm          (trace_arm),
        .trace_arm_seen     (trace_arm_seen),
        .trace_push_count   (trace_push_count),
        .trace_drained      (trace_drained),
        .upload_req_toggle  (upload_req_toggle),
        .upload_start       (upload_start),
        // SDRAM_SPLIT is 1 or more, so a record fits 23 bits
        .upload_length      (upload_length[22:0]),
        .upload_done_toggle (upload_done_toggle),
        .up_valid           (sdram_up_valid),
        .up_ready           (sdram_up_ready),
        .up_data            (sdram_up_data),
        .replay_req_toggle  (replay_req_toggle),
        .replay_slot        (replay_slot),
        .replay_valid       (sdram_replay_valid),
        .replay_ready       (sdram_replay_ready),
        .replay_data        (sdram_replay_data),
        .replay_space       (sdram_replay_space),
        .hcmd_valid         (hcmd_valid),
        .hcmd_ready         (hcmd_ready),
        .hcmd_write         (hcmd_write),
        .hcmd_addr          (hcmd_addr),
        .hcmd_count         (hcmd_count),
        .hst_valid          (hst_valid),
        .hst_ready          (hst_ready),
        .hst_status         (hst_status),
        .hwr_valid          (hwr_valid),
        .hwr_ready          (hwr_ready),
        .hwr_data           (hwr_data),
        .hrd_valid          (hrd_valid),
        .hrd_ready          (hrd_ready),
        .hrd_data           (hrd_data),
        .host_block         (sdram_host_block),
        .core_down          (!rst_core_level_n),
        .host_down          (!rst_host_n)
    );

endmodule
