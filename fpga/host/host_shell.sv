// ============================================================================
// host_shell.sv
// USB bridge, packet parser, register master and upstream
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
    output logic        usb_drive,
    input  logic        usb_rxf_n,
    input  logic        usb_txe_n,
    output logic        usb_rd_n,
    output logic        usb_wr_n,
    output logic        usb_oe_n,

    // Core and control domains
    input  logic        clk_core,
    input  logic        rst_core_n,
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
    input  logic [15:0] pix_frame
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

    packet_parser parser (
        .clk          (clk_host),
        .rst_n        (rst_host_n),
        .rx_valid     (rx_valid),
        .rx_ready     (rx_ready),
        .rx_data      (rx_data),
        .rx_malformed (rx_malformed),
        .req_valid    (req_valid),
        .req_ready    (req_ready),
        .req_write    (req_write),
        .req_addr     (req_addr),
        .req_wdata    (req_wdata),
        .core_down    (req_down || resp_down),
        .resp_valid   (resp_valid),
        .resp_ready   (resp_ready),
        .resp_status  (resp_status),
        .resp_rdata   (resp_rdata),
        .out_valid    (rsp_valid),
        .out_ready    (rsp_ready),
        .out_data     (rsp_data),
        .out_last     (rsp_last)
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

    dual_clock_fifo #(
        .WIDTH      (49),
        .ADDR_WIDTH (4)
    ) request_fifo (
        .write_clk      (clk_host),
        .write_rst_n    (rst_host_n),
        .write_valid    (req_valid),
        .write_ready    (req_ready),
        .write_data     ({req_write, req_addr, req_wdata}),
        .write_in_reset (req_down),
        .read_clk       (reg_clk),
        .read_rst_n     (rst_ctrl_n),
        .read_valid     (core_req_valid),
        .read_ready     (core_req_ready),
        .read_data      ({core_req_write, core_req_addr, core_req_wdata}),
        /* verilator lint_off PINCONNECTEMPTY */
        .read_in_reset  ()
        /* verilator lint_on PINCONNECTEMPTY */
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
        /* verilator lint_off PINCONNECTEMPTY */
        .write_in_reset (),
        /* verilator lint_on PINCONNECTEMPTY */
        .read_clk       (clk_host),
        .read_rst_n     (rst_host_n),
        .read_valid     (resp_valid),
        .read_ready     (resp_ready),
        .read_data      ({resp_status, resp_rdata}),
        .read_in_reset  (resp_down)
    );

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

    dual_clock_fifo #(
        .WIDTH      (33),
        .ADDR_WIDTH (9)
    ) line_fifo (
        .write_clk      (clk_core),
        .write_rst_n    (rst_core_n),
        .write_valid    (packed_valid),
        .write_ready    (packed_ready),
        .write_data     (packed_data),
        /* verilator lint_off PINCONNECTEMPTY */
        .write_in_reset (),
        /* verilator lint_on PINCONNECTEMPTY */
        .read_clk       (clk_host),
        .read_rst_n     (rst_host_n),
        .read_valid     (line_valid),
        .read_ready     (line_ready),
        .read_data      (line_data),
        .read_in_reset  (line_down)
    );

    // ========================================================================
    // Upstream
    // ========================================================================

    upstream_mux upstream (
        .clk        (clk_host),
        .rst_n      (rst_host_n),
        .rsp_valid  (rsp_valid),
        .rsp_ready  (rsp_ready),
        .rsp_data   (rsp_data),
        .rsp_last   (rsp_last),
        .line_valid (line_valid),
        .line_ready (line_ready),
        .line_data  (line_data),
        .line_down  (line_down),
        .tx_valid   (tx_valid),
        .tx_ready   (tx_ready),
        .tx_data    (tx_data)
    );

endmodule
