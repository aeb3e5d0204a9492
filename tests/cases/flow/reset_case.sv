// ============================================================================
// reset_case.sv
// Two reset domains around a FIFO for the reset check
// ============================================================================

module reset_case (
    input  logic       clk_core,
    input  logic       usb_clk,
    input  logic       core_request_n,
    input  logic       host_request_n,
    input  logic       write_valid,
    output logic       write_ready,
    input  logic [7:0] write_data,
    output logic       read_valid,
    input  logic       read_ready,
    output logic [7:0] read_data,
    output logic       status_seen
);

    // ========================================================================
    // Domain resets
    // ========================================================================

    logic rst_core_n;
    logic rst_host_n;

    reset_synchronizer core_reset (.clk(clk_core), .arst_n(core_request_n), .rst_n(rst_core_n));
    reset_synchronizer host_reset (.clk(usb_clk),  .arst_n(host_request_n), .rst_n(rst_host_n));

    // ========================================================================
    // FIFO from the host to the core
    // ========================================================================

    /* verilator lint_off PINCONNECTEMPTY */
    dual_clock_fifo #(
        .WIDTH      (8),
        .ADDR_WIDTH (2)
    ) fifo (
        .write_clk      (usb_clk),
        .write_rst_n    (rst_host_n),
        .write_valid    (write_valid),
        .write_ready    (write_ready),
        .write_data     (write_data),
        .write_free     (),
        .write_in_reset (),
        .read_clk       (clk_core),
        .read_rst_n     (rst_core_n),
        .read_valid     (read_valid),
        .read_ready     (read_ready),
        .read_data      (read_data),
        .read_in_reset  ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // ========================================================================
    // Core status seen by the host
    // ========================================================================

    logic core_status;
    logic status_meta;

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n)
            core_status <= 1'b0;
        else
            core_status <= read_valid;
    end

    always_ff @(posedge usb_clk or negedge rst_host_n) begin
        if (!rst_host_n) begin
            status_meta <= 1'b0;
            status_seen <= 1'b0;
        end else begin
            status_meta <= core_status;
            status_seen <= status_meta;
        end
    end

endmodule
