// ============================================================================
// host_shell.sv
// USB bridge, parser, domain FIFOs and upstream
// ============================================================================

module host_shell (
    // Host domain
    input  logic        clk_host,
    input  logic        rst_host_n,

    // Bridge pins, split at the I/O cells
    input  logic [31:0] usb_data_in,
    input  logic [3:0]  usb_be_in,
    output logic [31:0] usb_data_out,
    output logic [3:0]  usb_be_out,
    output logic [2:0]  usb_drive,
    input  logic        usb_rxf_n,
    input  logic        usb_txe_n,
    output logic        usb_rd_n,
    output logic        usb_wr_n,
    output logic        usb_oe_n,

    // Core and control domains
    input  logic        clk_core,
    /* verilator lint_off SYNCASYNCNET */
    input  logic        rst_core_n,
    /* verilator lint_on SYNCASYNCNET */
    input  logic        rst_core_level_n,
    input  logic        rst_ctrl_n,

    // Register bus
    input  logic        reg_clk,
    input  logic        reg_clk_enable,
    output logic        reg_valid,
    output logic        reg_write,
    output logic [15:0] reg_addr,
    output logic [31:0] reg_wdata,
    input  logic        reg_ready,
    input  logic        reg_resp_valid,
    input  logic [1:0]  reg_resp_status,
    input  logic [31:0] reg_resp_rdata,

    // Pixel stream
    input  logic        pix_valid,
    output logic        pix_ready,
    input  logic [31:0] pix_data,
    input  logic        pix_first,
    input  logic        pix_last,
    input  logic [6:0]  pix_line,
    input  logic [9:0]  pix_npix,
    input  logic [15:0] pix_frame,

    // Trace staging, core side
    input  logic        trace_valid,
    input  logic [31:0] trace_data,
    output logic        trace_full,

    // Replay words, core side
    output logic        replay_valid,
    input  logic        replay_ready,
    output logic [31:0] replay_data,

    // RAW packet words, core side, start flag in bit 32
    input  logic        raw_valid,
    output logic        raw_ready,
    input  logic [32:0] raw_data,

    // SDRAM state toward the core
    input  logic [6:0]  replay_firings,
    output logic        core_sdram_down,

    // SDRAM domain
    input  logic        clk_sdram,
    input  logic        rst_sdram_n,
    output logic [6:0]  sdram_replay_firings,

    // Trace and replay streams, SDRAM side
    output logic        sdram_trace_valid,
    input  logic        sdram_trace_ready,
    output logic [31:0] sdram_trace_data,
    input  logic        sdram_replay_valid,
    output logic        sdram_replay_ready,
    input  logic [31:0] sdram_replay_data,
    output logic [10:0] sdram_replay_space,

    // TRACE packet words, SDRAM side, start flag in bit 32
    input  logic        sdram_up_valid,
    output logic        sdram_up_ready,
    input  logic [32:0] sdram_up_data,

    // SDRAM host port, SDRAM side
    output logic        hcmd_valid,
    input  logic        hcmd_ready,
    output logic        hcmd_write,
    output logic [22:0] hcmd_addr,
    output logic [7:0]  hcmd_count,
    input  logic        hst_valid,
    output logic        hst_ready,
    input  logic [2:0]  hst_status,
    output logic        hwr_valid,
    input  logic        hwr_ready,
    output logic [31:0] hwr_data,
    input  logic        hrd_valid,
    output logic        hrd_ready,
    input  logic [31:0] hrd_data
);

    // ========================================================================
    // Bridge
    // ========================================================================

    logic        rx_valid;
    logic        rx_ready;
    logic [31:0] rx_data;
    logic        rx_malformed;
    logic        tx_valid;
    logic        tx_ready;
    logic [31:0] tx_data;

    usb_fifo_bridge bridge (
        .clk          (clk_host),
        .rst_n        (rst_host_n),
        .usb_data_in  (usb_data_in),
        .usb_be_in    (usb_be_in),
        .usb_data_out (usb_data_out),
        .usb_be_out   (usb_be_out),
        .usb_drive    (usb_drive),
        .usb_rxf_n    (usb_rxf_n),
        .usb_txe_n    (usb_txe_n),
        .usb_rd_n     (usb_rd_n),
        .usb_wr_n     (usb_wr_n),
        .usb_oe_n     (usb_oe_n),
        .rx_valid     (rx_valid),
        .rx_ready     (rx_ready),
        .rx_data      (rx_data),
        .rx_malformed (rx_malformed),
        .tx_valid     (tx_valid),
        .tx_ready     (tx_ready),
        .tx_data      (tx_data)
    );

    // ========================================================================
    // Parser
    // ========================================================================

    logic        req_valid;
    logic        req_ready;
    logic        req_write;
    logic [15:0] req_addr;
    logic [31:0] req_wdata;
    logic        req_down;
    logic        resp_valid;
    logic        resp_ready;
    logic [1:0]  resp_status;
    logic [31:0] resp_rdata;
    logic        resp_down;
    logic        rsp_valid;
    logic        rsp_ready;
    logic [31:0] rsp_data;
    logic        rsp_last;

    logic        cmd_valid;
    logic        cmd_ready;
    logic        cmd_write;
    logic [22:0] cmd_addr;
    logic [7:0]  cmd_count;
    logic        status_valid;
    logic        status_ready;
    logic        status_final;
    logic [1:0]  status_code;
    logic        wr_valid;
    logic        wr_ready;
    logic [31:0] wr_data;
    logic        rd_valid;
    logic        rd_ready;
    logic [31:0] rd_data;
    logic        cmd_down;
    logic        status_down;
    logic        wr_down;
    logic        rd_down;
    logic        cmd_down_next;
    logic        status_down_next;
    logic        wr_down_next;
    logic        rd_down_next;
    logic        sdram_down;

    packet_parser parser (
        .clk                (clk_host),
        .rst_n              (rst_host_n),
        .rx_valid           (rx_valid),
        .rx_ready           (rx_ready),
        .rx_data            (rx_data),
        .rx_malformed       (rx_malformed),
        .req_valid          (req_valid),
        .req_ready          (req_ready),
        .req_write          (req_write),
        .req_addr           (req_addr),
        .req_wdata          (req_wdata),
        .core_down          (req_down || resp_down),
        .resp_valid         (resp_valid),
        .resp_ready         (resp_ready),
        .resp_status        (resp_status),
        .resp_rdata         (resp_rdata),
        .sdram_cmd_valid    (cmd_valid),
        .sdram_cmd_ready    (cmd_ready),
        .sdram_cmd_write    (cmd_write),
        .sdram_cmd_addr     (cmd_addr),
        .sdram_cmd_count    (cmd_count),
        .sdram_status_valid (status_valid),
        .sdram_status_ready (status_ready),
        .sdram_status_final (status_final),
        .sdram_status_code  (status_code),
        .sdram_wr_valid     (wr_valid),
        .sdram_wr_ready     (wr_ready),
        .sdram_wr_data      (wr_data),
        .sdram_rd_valid     (rd_valid),
        .sdram_rd_ready     (rd_ready),
        .sdram_rd_data      (rd_data),
        .sdram_down         (sdram_down),
        .out_valid          (rsp_valid),
        .out_ready          (rsp_ready),
        .out_data           (rsp_data),
        .out_last           (rsp_last)
    );

    // ========================================================================
    // Register crossing
    // ========================================================================

    logic        core_req_valid;
    logic        core_req_ready;
    logic        core_req_write;
    logic [15:0] core_req_addr;
    logic [31:0] core_req_wdata;
    logic        core_resp_valid;
    logic        core_resp_ready;
    logic [1:0]  core_resp_status;
    logic [31:0] core_resp_rdata;

    /* verilator lint_off PINCONNECTEMPTY */
    dual_clock_fifo #(
        .WIDTH         (49),
        .ADDR_WIDTH    (4),
        .FULL_REGISTER (1'b1)
    ) request_fifo (
        .write_clk      (clk_host),
        .write_rst_n    (rst_host_n),
        .write_valid    (req_valid),
        .write_ready    (req_ready),
        .write_data     ({req_write, req_addr, req_wdata}),
        .write_free     (),
        .write_in_reset (req_down),
        .write_in_reset_next (),
        .read_clk       (reg_clk),
        .read_rst_n     (rst_ctrl_n),
        .read_valid     (core_req_valid),
        .read_ready     (core_req_ready),
        .read_data      ({core_req_write, core_req_addr, core_req_wdata}),
        .read_in_reset  (),
        .read_in_reset_next  ()
    );

    dual_clock_fifo #(
        .WIDTH      (34),
        .ADDR_WIDTH (4)
    ) response_fifo (
        .write_clk      (reg_clk),
        .write_rst_n    (rst_ctrl_n),
        .write_valid    (core_resp_valid),
        .write_ready    (core_resp_ready),
        .write_data     ({core_resp_status, core_resp_rdata}),
        .write_free     (),
        .write_in_reset (),
        .write_in_reset_next (),
        .read_clk       (clk_host),
        .read_rst_n     (rst_host_n),
        .read_valid     (resp_valid),
        .read_ready     (resp_ready),
        .read_data      ({resp_status, resp_rdata}),
        .read_in_reset  (resp_down),
        .read_in_reset_next  ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // ========================================================================
    // Register bus master
    // ========================================================================

    reg_bus_master master (
        .reg_clk         (reg_clk),
        .reg_clk_enable  (reg_clk_enable),
        .rst_n           (rst_ctrl_n),
        .req_valid       (core_req_valid),
        .req_ready       (core_req_ready),
        .req_write       (core_req_write),
        .req_addr        (core_req_addr),
        .req_wdata       (core_req_wdata),
        .resp_valid      (core_resp_valid),
        .resp_ready      (core_resp_ready),
        .resp_status     (core_resp_status),
        .resp_rdata      (core_resp_rdata),
        .reg_valid       (reg_valid),
        .reg_write       (reg_write),
        .reg_addr        (reg_addr),
        .reg_wdata       (reg_wdata),
        .reg_ready       (reg_ready),
        .reg_resp_valid  (reg_resp_valid),
        .reg_resp_status (reg_resp_status),
        .reg_resp_rdata  (reg_resp_rdata)
    );

    // ========================================================================
    // SDRAM host port crossing
    // ========================================================================

    // A host reset holds the SDRAM side of these FIFOs through their own
    // handshake, and the SDRAM host port drops the command in progress on
    // the same reset seen through its own synchronizer. The words of a cut
    // SDRAM_WRITE that had not crossed are therefore never written.
    /* verilator lint_off PINCONNECTEMPTY */
    dual_clock_fifo #(
        .WIDTH         (32),
        .ADDR_WIDTH    (4),
        .FULL_REGISTER (1'b1)
    ) command_fifo (
        .write_clk      (clk_host),
        .write_rst_n    (rst_host_n),
        .write_valid    (cmd_valid),
        .write_ready    (cmd_ready),
        .write_data     ({cmd_write, cmd_addr, cmd_count}),
        .write_free     (),
        .write_in_reset (cmd_down),
        .write_in_reset_next (cmd_down_next),
        .read_clk       (clk_sdram),
        .read_rst_n     (rst_sdram_n),
        .read_valid     (hcmd_valid),
        .read_ready     (hcmd_ready),
        .read_data      ({hcmd_write, hcmd_addr, hcmd_count}),
        .read_in_reset  (),
        .read_in_reset_next  ()
    );

    dual_clock_fifo #(
        .WIDTH         (3),
        .ADDR_WIDTH    (4),
        .FULL_REGISTER (1'b1)
    ) status_fifo (
        .write_clk      (clk_sdram),
        .write_rst_n    (rst_sdram_n),
        .write_valid    (hst_valid),
        .write_ready    (hst_ready),
        .write_data     (hst_status),
        .write_free     (),
        .write_in_reset (),
        .write_in_reset_next (),
        .read_clk       (clk_host),
        .read_rst_n     (rst_host_n),
        .read_valid     (status_valid),
        .read_ready     (status_ready),
        .read_data      ({status_final, status_code}),
        .read_in_reset  (status_down),
        .read_in_reset_next  (status_down_next)
    );

    dual_clock_fifo #(
        .WIDTH         (32),
        .ADDR_WIDTH    (8),
        .FULL_REGISTER (1'b1)
    ) write_data_fifo (
        .write_clk      (clk_host),
        .write_rst_n    (rst_host_n),
        .write_valid    (wr_valid),
        .write_ready    (wr_ready),
        .write_data     (wr_data),
        .write_free     (),
        .write_in_reset (wr_down),
        .write_in_reset_next (wr_down_next),
        .read_clk       (clk_sdram),
        .read_rst_n     (rst_sdram_n),
        .read_valid     (hwr_valid),
        .read_ready     (hwr_ready),
        .read_data      (hwr_data),
        .read_in_reset  (),
        .read_in_reset_next  ()
    );

    dual_clock_fifo #(
        .WIDTH         (32),
        .ADDR_WIDTH    (8),
        .FULL_REGISTER (1'b1)
    ) read_data_fifo (
        .write_clk      (clk_sdram),
        .write_rst_n    (rst_sdram_n),
        .write_valid    (hrd_valid),
        .write_ready    (hrd_ready),
        .write_data     (hrd_data),
        .write_free     (),
        .write_in_reset (),
        .write_in_reset_next (),
        .read_clk       (clk_host),
        .read_rst_n     (rst_host_n),
        .read_valid     (rd_valid),
        .read_ready     (rd_ready),
        .read_data      (rd_data),
        .read_in_reset  (rd_down),
        .read_in_reset_next  (rd_down_next)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // SDRAM transfer down flag
    // One flop holds the OR of the four port flags, loaded from their next
    // values and reset as they are, so the parser's state logic starts a LUT
    // level earlier than on the OR itself.
    logic down_rst_n;

    reset_synchronizer sdram_down_reset (.clk(clk_host), .arst_n(rst_host_n), .rst_n(down_rst_n));

    always_ff @(posedge clk_host or negedge down_rst_n) begin
        if (!down_rst_n)
            sdram_down <= 1'b1;
        else
            sdram_down <= cmd_down_next || status_down_next || wr_down_next || rd_down_next;
    end

`ifndef SYNTHESIS
    always @(posedge clk_host)
        if (sdram_down !== (cmd_down || status_down || wr_down || rd_down))
            $error("host_shell: sdram_down %b against port flags %b%b%b%b", sdram_down,
                   cmd_down, status_down, wr_down, rd_down);
`endif

    // ========================================================================
    // Trace and replay crossing
    // ========================================================================

    logic trace_ready;
    logic trace_down;
    logic replay_down;

    // The trace port has no ready. A word offered while the FIFO is full is
    // lost, and the core counts it as an overflow.
    assign trace_full      = !trace_ready;
    assign core_sdram_down = trace_down || replay_down;

    /* verilator lint_off PINCONNECTEMPTY */
    dual_clock_fifo #(
        .WIDTH      (32),
        .ADDR_WIDTH (9)
    ) trace_fifo (
        .write_clk      (clk_core),
        .write_rst_n    (rst_core_n),
        .write_valid    (trace_valid),
        .write_ready    (trace_ready),
        .write_data     (trace_data),
        .write_free     (),
        .write_in_reset (trace_down),
        .write_in_reset_next (),
        .read_clk       (clk_sdram),
        .read_rst_n     (rst_sdram_n),
        .read_valid     (sdram_trace_valid),
        .read_ready     (sdram_trace_ready),
        .read_data      (sdram_trace_data),
        .read_in_reset  (),
        .read_in_reset_next  ()
    );

    dual_clock_fifo #(
        .WIDTH      (32),
        .ADDR_WIDTH (10)
    ) replay_fifo (
        .write_clk      (clk_sdram),
        .write_rst_n    (rst_sdram_n),
        .write_valid    (sdram_replay_valid),
        .write_ready    (sdram_replay_ready),
        .write_data     (sdram_replay_data),
        .write_free     (sdram_replay_space),
        .write_in_reset (),
        .write_in_reset_next (),
        .read_clk       (clk_core),
        .read_rst_n     (rst_core_n),
        .read_valid     (replay_valid),
        .read_ready     (replay_ready),
        .read_data      (replay_data),
        .read_in_reset  (replay_down),
        .read_in_reset_next  ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // ========================================================================
    // SDRAM split
    // ========================================================================

    // The split is written only while no SDRAM client runs, and the SDRAM
    // side samples it when a client starts, so each bit is taken alone.
    fe_sync #(
        .WIDTH (7)
    ) split_synchronizer (
        .clk   (clk_sdram),
        .rst_n (rst_sdram_n),
        .d     (replay_firings),
        .q     (sdram_replay_firings)
    );

    // ========================================================================
    // Pixel path
    // ========================================================================

    logic        packed_valid;
    logic        packed_ready;
    logic [32:0] packed_data;
    logic        line_valid;
    logic        line_ready;
    logic [32:0] line_data;
    logic        line_down;

    line_packer packer (
        .clk        (clk_core),
        .rst_n      (rst_core_n),
        .pix_valid  (pix_valid),
        .pix_ready  (pix_ready),
        .pix_data   (pix_data),
        .pix_first  (pix_first),
        .pix_last   (pix_last),
        .pix_line   (pix_line),
        .pix_npix   (pix_npix),
        .pix_frame  (pix_frame),
        .word_valid (packed_valid),
        .word_ready (packed_ready),
        .word_data  (packed_data)
    );

    // The pixels of a line wait here while its RAW packet leaves
    /* verilator lint_off PINCONNECTEMPTY */
    dual_clock_fifo #(
        .WIDTH      (33),
        .ADDR_WIDTH (10)
    ) line_fifo (
        .write_clk      (clk_core),
        .write_rst_n    (rst_core_n),
        .write_valid    (packed_valid),
        .write_ready    (packed_ready),
        .write_data     (packed_data),
        .write_free     (),
        .write_in_reset (),
        .write_in_reset_next (),
        .read_clk       (clk_host),
        .read_rst_n     (rst_host_n),
        .read_valid     (line_valid),
        .read_ready     (line_ready),
        .read_data      (line_data),
        .read_in_reset  (line_down),
        .read_in_reset_next  ()
    );

    // ========================================================================
    // RAW and TRACE packet paths
    // ========================================================================

    logic        host_raw_valid;
    logic        host_raw_ready;
    logic [32:0] host_raw_data;
    logic        raw_down;
    logic        upload_valid;
    logic        upload_ready;
    logic [32:0] upload_data;
    logic        upload_down;

    dual_clock_fifo #(
        .WIDTH      (33),
        .ADDR_WIDTH (10)
    ) raw_fifo (
        .write_clk      (clk_core),
        .write_rst_n    (rst_core_n),
        .write_valid    (raw_valid),
        .write_ready    (raw_ready),
        .write_data     (raw_data),
        .write_free     (),
        .write_in_reset (),
        .write_in_reset_next (),
        .read_clk       (clk_host),
        .read_rst_n     (rst_host_n),
        .read_valid     (host_raw_valid),
        .read_ready     (host_raw_ready),
        .read_data      (host_raw_data),
        .read_in_reset  (raw_down),
        .read_in_reset_next  ()
    );

    // A core reset aborts the upload in mid-packet, so it flushes the FIFO
    // as well. The upstream multiplexer then sees the cut and completes the
    // packet, instead of waiting for words that will never come. The core
    // reset reaches the SDRAM side through two flops, so it asserts the
    // write side on a clk_sdram edge, as the abort of the upload does.
    logic core_up_sdram;
    logic upload_rst_n;

    fe_sync core_reset_synchronizer (
        .clk   (clk_sdram),
        .rst_n (rst_sdram_n),
        .d     (rst_core_level_n),
        .q     (core_up_sdram)
    );

    assign upload_rst_n = rst_sdram_n && core_up_sdram;

    dual_clock_fifo #(
        .WIDTH         (33),
        .ADDR_WIDTH    (9),
        .FULL_REGISTER (1'b1)
    ) upload_fifo (
        .write_clk      (clk_sdram),
        .write_rst_n    (upload_rst_n),
        .write_valid    (sdram_up_valid),
        .write_ready    (sdram_up_ready),
        .write_data     (sdram_up_data),
        .write_free     (),
        .write_in_reset (),
        .write_in_reset_next (),
        .read_clk       (clk_host),
        .read_rst_n     (rst_host_n),
        .read_valid     (upload_valid),
        .read_ready     (upload_ready),
        .read_data      (upload_data),
        .read_in_reset  (upload_down),
        .read_in_reset_next  ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // ========================================================================
    // Upstream
    // ========================================================================

    upstream_mux upstream (
        .clk         (clk_host),
        .rst_n       (rst_host_n),
        .rsp_valid   (rsp_valid),
        .rsp_ready   (rsp_ready),
        .rsp_data    (rsp_data),
        .rsp_last    (rsp_last),
        .raw_valid   (host_raw_valid),
        .raw_ready   (host_raw_ready),
        .raw_data    (host_raw_data),
        .raw_down    (raw_down),
        .trace_valid (upload_valid),
        .trace_ready (upload_ready),
        .trace_data  (upload_data),
        .trace_down  (upload_down),
        .line_valid  (line_valid),
        .line_ready  (line_ready),
        .line_data   (line_data),
        .line_down   (line_down),
        .tx_valid    (tx_valid),
        .tx_ready    (tx_ready),
        .tx_data     (tx_data)
    );

endmodule
