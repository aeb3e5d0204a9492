// ============================================================================
// solve_x_check.sv
// Four-state check of solve_unit control outputs after reset
// ============================================================================

`timescale 1ns / 1ps

module solve_x_check;

    logic              clk_core = 1'b0;
    logic              rst_core_n = 1'b1;
    logic              x_ready, rb_ready, pix_valid, pix_first, pix_last, solve_zero_pivot;
    logic [31:0]       pix_data;
    logic [6:0]        pix_line;
    logic [31:0][15:0] x_re = '0, x_im = '0;
    logic [9:0][47:0]  rb_re = '0, rb_im = '0;
    logic [3:0][23:0]  ab_re = '0, ab_im = '0;
    int                unknown = 0;
    int                cycles = 0;

    always #10 clk_core = !clk_core;

    solve_unit dut (
        .clk_core (clk_core), .rst_core_n (rst_core_n), .npix (10'd1000),
        .tbl_we (1'b0), .tbl_addr (16'd0), .tbl_wdata (32'd0),
        .x_valid (1'b0), .x_ready (x_ready), .x_re (x_re), .x_im (x_im),
        .x_pixel (10'd0), .x_last (1'b0), .x_line (7'd0),
        .rb_valid (1'b0), .rb_ready (rb_ready), .rb_re (rb_re), .rb_im (rb_im),
        .ab_re (ab_re), .ab_im (ab_im), .rb_pixel (10'd0), .rb_last (1'b0),
        .pix_valid (pix_valid), .pix_ready (1'b1), .pix_data (pix_data), .pix_first (pix_first),
        .pix_last (pix_last), .pix_line (pix_line), .solve_zero_pivot (solve_zero_pivot)
    );

    // Controls are sampled from the first edge after reset is released
    always @(negedge clk_core) begin
        if (rst_core_n && cycles > 0)
            if ((x_ready ^ rb_ready ^ pix_valid ^ solve_zero_pivot) === 1'bx)
                unknown++;
        if (rst_core_n)
            cycles++;
    end

    initial begin
        if (!$test$plusargs("noreset")) begin
            #5 rst_core_n = 1'b0;
            #50 rst_core_n = 1'b1;
        end
        repeat (200) @(posedge clk_core);
        if (unknown == 0)
            $display("PASS: control outputs known for %0d cycles after reset", cycles);
        else
            $display("FAIL: control outputs unknown in %0d of %0d cycles", unknown, cycles);
        $finish;
    end

endmodule
