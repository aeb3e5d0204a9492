// ============================================================================
// cov_proj_known_tb.sv
// Four-state check of cov_proj control outputs after reset
// ============================================================================

`timescale 1ns / 1ps

module cov_proj_known_tb;

    logic clk_core = 1'b0;
    logic rst_core_n = 1'b0;

    always #10 clk_core = ~clk_core;

    logic                tbl_we = 1'b0;
    logic [15:0]         tbl_addr = '0;
    logic [31:0]         tbl_wdata = '0;
    logic [15:0]         dload = 16'h0290;
    logic                axial = 1'b0;
    logic                x_valid = 1'b0;
    logic                x_ready;
    logic [31:0][15:0]   x_re = '0;
    logic [31:0][15:0]   x_im = '0;
    logic [9:0]          x_pixel = '0;
    logic                x_last = 1'b0;
    logic [6:0]          x_line = '0;
    logic                rb_valid;
    logic                rb_ready = 1'b1;
    logic [9:0][47:0]    rb_re;
    logic [9:0][47:0]    rb_im;
    logic [3:0][23:0]    ab_re;
    logic [3:0][23:0]    ab_im;
    logic [9:0]          rb_pixel;
    logic                rb_last;

    cov_proj dut (.*);

    // ========================================================================
    // Stimulus
    // ========================================================================

    // A plant forces the input hold flag unknown for one cycle, which must be
    // reported on x_ready
    int pixels = 0;
    int outputs = 0;
    int errors = 0;
    bit plant;

    initial begin
        plant = $test$plusargs("plant");
        repeat (4) @(posedge clk_core);
        rst_core_n <= 1'b1;

        // Basis: one unit entry per column
        for (int q = 0; q < 4; q++) begin
            @(posedge clk_core);
            tbl_we    <= 1'b1;
            tbl_addr  <= 16'h1000 + 16'(4 * q * 4 + q);
            tbl_wdata <= 32'h0000_4000;
        end
        @(posedge clk_core);
        tbl_we <= 1'b0;

        // Pixels with a ramp across the channels
        for (int cycle = 0; cycle < 2000 && pixels < 6; cycle++) begin
            @(posedge clk_core);
            if (x_valid && x_ready) pixels++;
            x_valid <= pixels < 6;
            for (int c = 0; c < 32; c++) begin
                x_re[c] <= 16'(1000 * (c + pixels));
                x_im[c] <= 16'(-300 * c);
            end
            x_pixel <= 10'(pixels);
            x_last  <= pixels == 5;
            if (plant && pixels == 2) begin
                force dut.hold_full = 1'bx;
                @(negedge clk_core);
                release dut.hold_full;
            end
        end
        x_valid <= 1'b0;

        repeat (800) @(posedge clk_core);
        if (outputs != 6) begin
            $display("FAIL %0d results for 6 pixels", outputs);
            errors++;
        end
        $display("%0d pixels, %0d results, %0d errors", pixels, outputs, errors);
        if (errors == 0)
            $display("PASS");
        else
            $display("FAIL");
        $finish;
    end

    // ========================================================================
    // Checks
    // ========================================================================

    always @(negedge clk_core) begin
        if (rst_core_n) begin
            if ((^{x_ready, rb_valid}) === 1'bx) begin
                if (errors < 5) $display("unknown control output at %0t: x_ready %b rb_valid %b", $time, x_ready, rb_valid);
                errors++;
            end
            if ((^{ab_re, ab_im}) === 1'bx) begin
                if (errors < 5) $display("unknown ab at %0t", $time);
                errors++;
            end
            if (rb_valid === 1'b1 && (^{rb_re, rb_im, rb_pixel, rb_last}) === 1'bx) begin
                if (errors < 5) $display("unknown result at %0t: pixel %h last %b", $time, rb_pixel, rb_last);
                errors++;
            end
        end
    end

    always @(posedge clk_core)
        if (rb_valid === 1'b1 && rb_ready) outputs++;

endmodule
