// ============================================================================
// sdram_system.sv
// SDRAM domain: controller, arbiter, clients and pins
// ============================================================================

module sdram_system #(
    parameter bit IO_CELLS = 1'b1
) (
    input  logic        clk_sdram,
    input  logic        clk_forward,
    input  logic        rst_sdram_n,

    // Core and host reset levels, raw and active high
    input  logic        core_down,
    input  logic        host_down,

    // Pins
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

    output logic        ready,

    // Split, quasi-static
    input  logic [6:0]  replay_firings,

    // Trace writer
    input  logic        trace_valid,
    output logic        trace_ready,
    input  logic [31:0] trace_data,
    input  logic        trace_arm,
    input  logic [31:0] trace_push_count,
    output logic        trace_arm_seen,
    output logic        trace_drained,

    // Trace upload
    input  logic        upload_req_toggle,
    input  logic [22:0] upload_start,
    input  logic [22:0] upload_length,
    output logic        upload_done_toggle,
    output logic        up_valid,
    input  logic        up_ready,
    output logic [32:0] up_data,

    // Replay reader
    input  logic        replay_req_toggle,
    input  logic [6:0]  replay_slot,
    output logic        replay_valid,
    input  logic        replay_ready,
    output logic [31:0] replay_data,
    input  logic [10:0] replay_space,

    // Host port
    input  logic        hcmd_valid,
    output logic        hcmd_ready,
    input  logic        hcmd_write,
    input  logic [22:0] hcmd_addr,
    input  logic [7:0]  hcmd_count,
    output logic        hst_valid,
    input  logic        hst_ready,
    output logic [2:0]  hst_status,
    input  logic        hwr_valid,
    output logic        hwr_ready,
    input  logic [31:0] hwr_data,
    output logic        hrd_valid,
    input  logic        hrd_ready,
    output logic [31:0] hrd_data,
    input  logic        host_block
);

    localparam int TRACE  = 0;
    localparam int REPLAY = 1;
    localparam int UPLOAD = 2;
    localparam int HOST   = 3;

    // ========================================================================
    // Core and host resets
    // ========================================================================

    // Each level is taken through two flops of clk_sdram, so a core or host
    // reset aborts its clients on an edge of this clock and every flop that
    // sees the abort sees it on the same edge. An SDRAM reset holds them too,
    // so every client starts aborted.
    logic core_held;
    logic host_held;

    fe_sync #(.RESET_VALUE(1'b1)) core_down_synchronizer (
        .clk   (clk_sdram),
        .rst_n (rst_sdram_n),
        .d     (core_down),
        .q     (core_held)
    );

    fe_sync #(.RESET_VALUE(1'b1)) host_down_synchronizer (
        .clk   (clk_sdram),
        .rst_n (rst_sdram_n),
        .d     (host_down),
        .q     (host_held)
    );

    // ========================================================================
    // Synchronizers
    // ========================================================================

    logic arm_sync;
    logic upload_sync;
    logic replay_sync;
    logic block_sync;

    fe_sync #(.WIDTH(4)) core_sync (
        .clk   (clk_sdram),
        .rst_n (rst_sdram_n),
        .d     ({trace_arm, upload_req_toggle, replay_req_toggle, host_block}),
        .q     ({arm_sync, upload_sync, replay_sync, block_sync})
    );

    // After an SDRAM or core reset the core side counts as up only once the
    // synchronizer has refilled, and the toggle levels found then are taken
    // as idle. A toggle that the core reset returned to 0 is not a request.
    logic [1:0] prime_count;
    logic       core_up;
    logic       upload_seen;
    logic       replay_seen;
    logic       upload_start_pulse;
    logic       replay_start_pulse;

    always_ff @(posedge clk_sdram or negedge rst_sdram_n) begin
        if (!rst_sdram_n) begin
            prime_count        <= '0;
            core_up            <= 1'b0;
            upload_seen        <= 1'b0;
            replay_seen        <= 1'b0;
            upload_start_pulse <= 1'b0;
            replay_start_pulse <= 1'b0;
        end else begin
            if (core_held)
                prime_count <= '0;
            else if (prime_count != 2'd3)
                prime_count <= prime_count + 1'b1;
            core_up            <= !core_held && prime_count == 2'd3;
            upload_seen        <= upload_sync;
            replay_seen        <= replay_sync;
            upload_start_pulse <= core_up && upload_sync != upload_seen;
            replay_start_pulse <= core_up && replay_sync != replay_seen;
        end
    end

    // ========================================================================
    // Ring
    // ========================================================================

    // Taken by a client only as it starts, when replay_firings has been
    // stable for longer than the synchronizer delay of its request.
    logic [22:0] ring_base;

    assign ring_base = {1'b0, replay_firings, 15'b0} + {2'b0, replay_firings, 14'b0};

    // ========================================================================
    // Clients
    // ========================================================================

    logic [3:0]       client_valid;
    logic [3:0]       client_ready;
    logic [3:0]       client_write;
    logic [3:0][22:0] client_address;
    logic [3:0][31:0] client_data;

    logic        read_valid;
    logic [31:0] read_data;
    logic [1:0]  read_tag;
    logic        trace_busy;
    logic        upload_busy;
    logic        replay_busy;

    sdram_trace_writer trace_writer (
        .clk            (clk_sdram),
        .rst_n          (rst_sdram_n),
        .ring_base      (ring_base),
        .abort          (!core_up),
        .arm            (arm_sync),
        .push_count     (trace_push_count),
        .arm_seen       (trace_arm_seen),
        .drained        (trace_drained),
        .busy           (trace_busy),
        .trace_valid    (trace_valid),
        .trace_ready    (trace_ready),
        .trace_data     (trace_data),
        .client_valid   (client_valid[TRACE]),
        .client_ready   (client_ready[TRACE]),
        .client_address (client_address[TRACE]),
        .client_data    (client_data[TRACE])
    );

    assign client_write[TRACE] = 1'b1;

    sdram_replay_reader replay_reader (
        .clk            (clk_sdram),
        .rst_n          (rst_sdram_n),
        .abort          (!core_up),
        .start          (replay_start_pulse),
        .slot           (replay_slot),
        .busy           (replay_busy),
        .client_valid   (client_valid[REPLAY]),
        .client_ready   (client_ready[REPLAY]),
        .client_address (client_address[REPLAY]),
        .read_valid     (read_valid && read_tag == 2'(REPLAY)),
        .read_data      (read_data),
        .replay_valid   (replay_valid),
        .replay_ready   (replay_ready),
        .replay_data    (replay_data),
        .replay_space   (replay_space)
    );

    assign client_write[REPLAY] = 1'b0;
    assign client_data[REPLAY]  = '0;

    sdram_trace_upload trace_upload (
        .clk            (clk_sdram),
        .rst_n          (rst_sdram_n),
        .abort          (!core_up),
        .start          (upload_start_pulse && !upload_busy),
        .ring_base      (ring_base),
        .upload_start   (upload_start),
        .upload_length  (upload_length),
        .busy           (upload_busy),
        .done_toggle    (upload_done_toggle),
        .client_valid   (client_valid[UPLOAD]),
        .client_ready   (client_ready[UPLOAD]),
        .client_address (client_address[UPLOAD]),
        .read_valid     (read_valid && read_tag == 2'(UPLOAD)),
        .read_data      (read_data),
        .up_valid       (up_valid),
        .up_ready       (up_ready),
        .up_data        (up_data)
    );

    assign client_write[UPLOAD] = 1'b0;
    assign client_data[UPLOAD]  = '0;

    sdram_host_port host_port (
        .clk            (clk_sdram),
        .rst_n          (rst_sdram_n),
        .abort          (host_held),
        .blocked        (block_sync || arm_sync || trace_busy || upload_busy || replay_busy || !ready),
        .hcmd_valid     (hcmd_valid),
        .hcmd_ready     (hcmd_ready),
        .hcmd_write     (hcmd_write),
        .hcmd_addr      (hcmd_addr),
        .hcmd_count     (hcmd_count),
        .hst_valid      (hst_valid),
        .hst_ready      (hst_ready),
        .hst_status     (hst_status),
        .hwr_valid      (hwr_valid),
        .hwr_ready      (hwr_ready),
        .hwr_data       (hwr_data),
        .hrd_valid      (hrd_valid),
        .hrd_ready      (hrd_ready),
        .hrd_data       (hrd_data),
        .client_valid   (client_valid[HOST]),
        .client_ready   (client_ready[HOST]),
        .client_write   (client_write[HOST]),
        .client_address (client_address[HOST]),
        .client_data    (client_data[HOST]),
        .read_valid     (read_valid && read_tag == 2'(HOST)),
        .read_data      (read_data)
    );

    // ========================================================================
    // Arbiter and controller
    // ========================================================================

    logic        req_valid;
    logic        req_ready;
    logic        req_write;
    logic [22:0] req_address;
    logic [31:0] req_data;
    logic [1:0]  req_tag;
    logic        req_same_page;

    sdram_arbiter #(
        .CLIENTS (4),
        .BURST   (64)
    ) arbiter (
        .clk            (clk_sdram),
        .rst_n          (rst_sdram_n),
        .client_valid   (client_valid),
        .client_ready   (client_ready),
        .client_write   (client_write),
        .client_address (client_address),
        .client_data    (client_data),
        .req_valid      (req_valid),
        .req_ready      (req_ready),
        .req_write      (req_write),
        .req_address    (req_address),
        .req_data       (req_data),
        .req_tag        (req_tag),
        .req_same_page  (req_same_page)
    );

    logic        phy_cke;
    logic        phy_cs_n;
    logic        phy_ras_n;
    logic        phy_cas_n;
    logic        phy_we_n;
    logic        phy_dqm;
    logic [1:0]  phy_ba;
    logic [11:0] phy_a;
    logic [31:0] phy_dq_out;
    logic        phy_dq_oe;
    logic [31:0] phy_dq_in;

    sdram_ctrl controller (
        .clk           (clk_sdram),
        .rst_n         (rst_sdram_n),
        .req_valid     (req_valid),
        .req_ready     (req_ready),
        .req_write     (req_write),
        .req_address   (req_address),
        .req_data      (req_data),
        .req_tag       (req_tag),
        .req_same_page (req_same_page),
        .read_valid    (read_valid),
        .read_data     (read_data),
        .read_tag      (read_tag),
        .ready         (ready),
        .phy_cke       (phy_cke),
        .phy_cs_n      (phy_cs_n),
        .phy_ras_n     (phy_ras_n),
        .phy_cas_n     (phy_cas_n),
        .phy_we_n      (phy_we_n),
        .phy_dqm       (phy_dqm),
        .phy_ba        (phy_ba),
        .phy_a         (phy_a),
        .phy_dq_out    (phy_dq_out),
        .phy_dq_oe     (phy_dq_oe),
        .phy_dq_in     (phy_dq_in)
    );

    sdram_phy #(
        .IO_CELLS (IO_CELLS)
    ) phy (
        .clk         (clk_sdram),
        .clk_forward (clk_forward),
        .cke         (phy_cke),
        .cs_n        (phy_cs_n),
        .ras_n       (phy_ras_n),
        .cas_n       (phy_cas_n),
        .we_n        (phy_we_n),
        .dqm         (phy_dqm),
        .ba          (phy_ba),
        .a           (phy_a),
        .dq_out      (phy_dq_out),
        .dq_oe       (phy_dq_oe),
        .dq_in       (phy_dq_in),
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

endmodule
