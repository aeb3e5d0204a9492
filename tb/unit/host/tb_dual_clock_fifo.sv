// ============================================================================
// tb_dual_clock_fifo.sv
// Dual-clock FIFO under back-pressure and one-side resets
// ============================================================================

`timescale 1ps / 1ps

module tb_dual_clock_fifo #(
    parameter bit FULL_REGISTER = 1'b0
);

    localparam int WIDTH = 33;

    // ========================================================================
    // Clocks
    // ========================================================================

    // Unrelated periods, with the read clock drifting slowly against the write.
    // The double-reset run takes fixed periods from +write_period and
    // +read_period instead.
    logic write_clk    = 1'b0;
    logic read_clk     = 1'b0;
    int   write_half   = 5000;
    int   read_half    = 3650;
    int   double_reset = 0;

    always begin
        #(write_half);
        write_clk = !write_clk;
    end

    always begin
        #(read_half);
        read_clk = !read_clk;
    end

    always #1_000_000 if (!double_reset) read_half = (read_half >= 9000) ? 3650 : read_half + 137;

    // ========================================================================
    // DUT
    // ========================================================================

    logic             write_rst_n = 1'b0;
    logic             read_rst_n  = 1'b0;
    logic             write_valid = 1'b0;
    logic             write_ready;
    logic [WIDTH-1:0] write_data  = '0;
    logic             write_in_reset;
    logic             read_valid;
    logic             read_ready  = 1'b0;
    logic [WIDTH-1:0] read_data;
    logic             read_in_reset;

    dual_clock_fifo #(
        .WIDTH         (WIDTH),
        .ADDR_WIDTH    (4),
        .FULL_REGISTER (FULL_REGISTER)
    ) dut (
        .write_clk      (write_clk),
        .write_rst_n    (write_rst_n),
        .write_valid    (write_valid),
        .write_ready    (write_ready),
        .write_data     (write_data),
        .write_in_reset (write_in_reset),
        .write_in_reset_next (),
        .read_clk       (read_clk),
        .read_rst_n     (read_rst_n),
        .read_valid     (read_valid),
        .read_ready     (read_ready),
        .read_data      (read_data),
        .read_in_reset  (read_in_reset),
        .read_in_reset_next  ()
    );

    // ========================================================================
    // Random numbers
    // ========================================================================

    int unsigned seed = 32'h1234_5678;

    function automatic int unsigned random_next();
        seed = seed ^ (seed << 13);
        seed = seed ^ (seed >> 17);
        seed = seed ^ (seed << 5);
        return seed;
    endfunction

    // ========================================================================
    // Writer
    // ========================================================================

    int  errors        = 0;
    int  plant         = 0;
    int  write_percent = 70;
    int  read_percent  = 70;
    bit  hold_write    = 1'b0;
    bit  hold_read     = 1'b0;
    int  next_value    = 1;
    int  first_after_reset = 1;
    int  written       = 0;
    bit  planted       = 1'b0;

    // The value is repeated in both halves so a torn word is caught
    function automatic logic [WIDTH-1:0] pattern(input int value);
        return {1'b0, value[15:0], ~value[15:0]};
    endfunction

    // The write port closes by the third write edge of a read-side reset
    int read_reset_edges = 0;

    always @(posedge write_clk) begin
        if (write_in_reset && write_ready) begin
            errors++;
            $display("%0t fifo: ERROR write_ready high in reset", $time);
        end
        read_reset_edges = read_rst_n ? 0 : read_reset_edges + 1;
        if (read_reset_edges > 3 && write_ready) begin
            errors++;
            $display("%0t fifo: ERROR write_ready high on write edge %0d of a read reset", $time,
                     read_reset_edges);
        end

        if (write_valid && write_ready) begin
            next_value++;
            written++;
            // Planted fault: one word is skipped on the way in
            if (plant == 1 && !planted && written == 300) begin
                next_value++;
                planted = 1'b1;
            end
        end

        if (!(write_valid && !write_ready)) begin
            write_valid <= hold_write || int'(random_next() % 100) < write_percent;
            write_data  <= pattern(next_value);
        end
    end

    // ========================================================================
    // Reader and checker
    // ========================================================================

    int  expected   = 1;
    int  read_count = 0;
    bit  reset_seen = 1'b0;
    int  last_value = 0;

    // The read port closes by the third read edge of a write-side reset
    int write_reset_edges = 0;

    always @(posedge read_clk) begin
        write_reset_edges = write_rst_n ? 0 : write_reset_edges + 1;
        if (write_reset_edges > 3 && read_valid) begin
            errors++;
            $display("%0t fifo: ERROR read_valid high on read edge %0d of a write reset", $time,
                     write_reset_edges);
        end
        if (read_valid && read_ready) begin
            int          value;
            logic [15:0] step;
            value = int'(read_data[31:16]);
            if (read_data[15:0] != ~read_data[31:16]) begin
                errors++;
                $display("%0t fifo: ERROR torn word %h", $time, read_data);
            end else if (value != (expected & 16'hFFFF)) begin
                // Across a reset, words may be lost but never repeated or reordered
                if (!reset_seen || value < (first_after_reset & 16'hFFFF)) begin
                    errors++;
                    $display("%0t fifo: ERROR read %0d, expected %0d", $time, value, expected & 16'hFFFF);
                end
            end
            // Every word must be later in the written order than the one
            // before it, whatever resets came between them
            step = 16'(value - last_value);
            if (read_count > 0 && (step == 0 || step[15])) begin
                errors++;
                $display("%0t fifo: ERROR read %0d after %0d", $time, value, last_value);
            end
            last_value = value;

            // The far side takes a reset a few of its own edges late, so
            // words written before it may still pass in order after it ends
            expected = value + 1;
            if (value >= (first_after_reset & 16'hFFFF))
                reset_seen = 1'b0;
            read_count++;
        end
        if (read_in_reset && read_valid) begin
            errors++;
            $display("%0t fifo: ERROR read_valid high in reset", $time);
        end
        read_ready <= hold_read ? 1'b1 : int'(random_next() % 100) < read_percent;
    end

    // ========================================================================
    // Resets
    // ========================================================================

    // A reset of either side flushes the FIFO, so the checker accepts a gap
    // up to the first word written after the reset
    task automatic pulse_reset(input bit write_side, input int length_ps);
        if (write_side)
            write_rst_n = 1'b0;
        else
            read_rst_n = 1'b0;
        #(length_ps);
        reset_seen = 1'b1;
        first_after_reset = next_value;
        if (write_side)
            write_rst_n = 1'b1;
        else
            read_rst_n = 1'b1;
    endtask

    // First cycle after the reset ends, with a word offered and taken at once
    task automatic first_cycle_access(input bit write_side);
        int taken_before;
        hold_write = 1'b1;
        hold_read  = 1'b1;
        pulse_reset(write_side, 23_000);
        taken_before = read_count;
        wait (!write_in_reset && !read_in_reset);
        repeat (20) @(posedge write_clk);
        if (read_count == taken_before) begin
            errors++;
            $display("%0t fifo: ERROR no word passed after the %s reset", $time,
                     write_side ? "write" : "read");
        end
        hold_write = 1'b0;
        hold_read  = 1'b0;
    endtask

    // Second reset of one side before the echo of the first has fallen, with
    // the writer pushing on every edge and the reader always ready
    task automatic double_reset_sweep(input bit write_side);
        int widths [4] = '{2_000, 8_000, 12_000, 20_000};
        int taken_before;
        hold_write = 1'b1;
        hold_read  = 1'b1;
        foreach (widths[width_index])
            for (int spacing = 0; spacing <= 90_000; spacing += 1_500) begin
                pulse_reset(write_side, 40_000);
                #(spacing);
                pulse_reset(write_side, widths[width_index]);
                taken_before = read_count;
                #1_500_000;
                if (read_count - taken_before < 20) begin
                    errors++;
                    $display("%0t fifo: ERROR %0d words passed after the %s double reset, width %0d ps, spacing %0d ps",
                             $time, read_count - taken_before, write_side ? "write" : "read",
                             widths[width_index], spacing);
                end
            end
        hold_write = 1'b0;
        hold_read  = 1'b0;
    endtask

    initial begin
        void'($value$plusargs("plant=%d", plant));
        if ($value$plusargs("write_period=%d", write_half))
            write_half = write_half / 2;
        if ($value$plusargs("read_period=%d", read_half)) begin
            read_half    = read_half / 2;
            double_reset = 1;
        end
        #20_000;
        write_rst_n = 1'b1;
        read_rst_n  = 1'b1;

        if (double_reset) begin
            #2_000_000;
            double_reset_sweep(1'b0);
            double_reset_sweep(1'b1);
            write_percent = 0;
            read_percent  = 100;
            #300_000;
            if (expected != next_value) begin
                errors++;
                $display("fifo: ERROR %0d words written, last read %0d", next_value - 1, expected - 1);
            end
            if (errors == 0)
                $display("tb_dual_clock_fifo: PASS, %0d words", read_count);
            else
                $display("tb_dual_clock_fifo: FAIL, %0d errors", errors);
            $finish;
        end

        // Traffic with both sides throttled
        #20_000_000;

        // Each side alone, in mid-traffic
        repeat (4) begin
            #(1_370_000 + (random_next() % 500_000));
            pulse_reset(1'b1, 7_000 + (random_next() % 40_000));
            #(2_110_000 + (random_next() % 500_000));
            pulse_reset(1'b0, 3_000 + (random_next() % 40_000));
        end

        // An access in the first cycle after each reset
        first_cycle_access(1'b1);
        first_cycle_access(1'b0);

        // Fast writer, slow reader, then the reverse
        write_percent = 95;
        read_percent  = 20;
        #10_000_000;
        write_percent = 20;
        read_percent  = 95;
        #10_000_000;

        // Drain
        write_percent = 0;
        read_percent  = 100;
        #300_000;
        if (expected != next_value) begin
            errors++;
            $display("fifo: ERROR %0d words written, last read %0d", next_value - 1, expected - 1);
        end
        if (read_count < 2000) begin
            errors++;
            $display("fifo: ERROR only %0d words passed", read_count);
        end

        if (errors == 0)
            $display("tb_dual_clock_fifo: PASS, %0d words", read_count);
        else
            $display("tb_dual_clock_fifo: FAIL, %0d errors", errors);
        $finish;
    end

endmodule
