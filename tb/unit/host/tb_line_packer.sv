// ============================================================================
// tb_line_packer.sv
// Line packer on whole, short, long and cut lines
// ============================================================================

`timescale 1ps / 1ps

module tb_line_packer;

    logic clk   = 1'b0;
    logic rst_n = 1'b0;

    always #10000 clk = !clk;

    // ========================================================================
    // DUT
    // ========================================================================

    logic        pix_valid = 1'b0;
    logic        pix_ready;
    logic [31:0] pix_data  = '0;
    logic        pix_first = 1'b0;
    logic        pix_last  = 1'b0;
    logic [6:0]  pix_line  = '0;
    logic [9:0]  pix_npix  = '0;
    logic [15:0] pix_frame = '0;
    logic        word_valid;
    logic        word_ready = 1'b0;
    logic [32:0] word_data;

    line_packer dut (
        .clk        (clk),
        .rst_n      (rst_n),
        .pix_valid  (pix_valid),
        .pix_ready  (pix_ready),
        .pix_data   (pix_data),
        .pix_first  (pix_first),
        .pix_last   (pix_last),
        .pix_line   (pix_line),
        .pix_npix   (pix_npix),
        .pix_frame  (pix_frame),
        .word_valid (word_valid),
        .word_ready (word_ready),
        .word_data  (word_data)
    );

    // ========================================================================
    // Pixel source and word sink
    // ========================================================================

    int errors = 0;
    int plant  = 0;
    int ready_percent = 100;

    logic [32:0] received [$];
    logic [32:0] expected [$];
    int          pixels_taken = 0;
    int          ready_in_reset = 0;

    always @(posedge clk) begin
        if (word_valid && word_ready)
            received.push_back(word_data);
        if (pix_valid && pix_ready)
            pixels_taken++;
        if (!rst_n && pix_ready)
            ready_in_reset++;
    end

    always @(negedge clk)
        word_ready <= $urandom_range(99, 0) < ready_percent;

    // Offers one pixel and waits until it is taken
    task automatic offer(input logic [31:0] data, input bit first, input bit last);
        @(negedge clk);
        pix_valid = 1'b1;
        pix_data  = data;
        pix_first = first;
        pix_last  = last;
        @(posedge clk);
        for (int wait_cycles = 0; !pix_ready && wait_cycles < 1000; wait_cycles++)
            @(posedge clk);
        if (!pix_ready) begin
            errors++;
            $display("packer: ERROR pixel %08h not taken in 1,000 cycles", data);
        end
        @(negedge clk);
        pix_valid = 1'b0;
        pix_first = 1'b0;
        pix_last  = 1'b0;
    endtask

    // Pixels first + 0 to first + count - 1 of one line, last flag on the last
    // unless cut is set
    task automatic send_line(input int line, input int npix, input int count, input bit cut);
        pix_line  = 7'(line);
        pix_npix  = 10'(npix);
        pix_frame = 16'(line + 100);
        for (int p = 0; p < count; p++)
            offer(32'(line * 65536 + p), p == 0, p == count - 1 && !cut);
    endtask

    // The words of the packet for npix and the pixels sent, zero-filled or
    // cut to npix
    task automatic expect_packet(input int line, input int npix, input int count);
        expected.push_back({1'b1, 8'h90, 1'b0, 7'(line), 6'b0, 10'(npix) + 10'd1});
        expected.push_back({1'b0, 16'(line + 100), 9'b0, 7'(line)});
        for (int p = 0; p < npix; p++)
            expected.push_back((p < count) ? {1'b0, 32'(line * 65536 + p)} : 33'h0);
    endtask

    task automatic drain(input string what);
        repeat (200) @(posedge clk);
        if (plant == 1 && expected.size() > 3)
            expected[3] = expected[3] ^ 33'h1;
        if (received.size() != expected.size()) begin
            errors++;
            $display("packer: ERROR %s: %0d words, expected %0d", what, received.size(), expected.size());
        end
        for (int i = 0; i < received.size() && i < expected.size(); i++)
            if (received[i] !== expected[i]) begin
                errors++;
                $display("packer: ERROR %s word %0d: %09h, expected %09h", what, i, received[i], expected[i]);
                break;
            end
        received.delete();
        expected.delete();
    endtask

    // ========================================================================
    // Cases
    // ========================================================================

    initial begin
        void'($value$plusargs("plant=%d", plant));
        repeat (5) @(posedge clk);
        rst_n = 1'b1;
        repeat (2) @(posedge clk);

        // Whole lines, with and without stalls
        send_line(1, 5, 5, 1'b0);
        expect_packet(1, 5, 5);
        drain("whole line");
        ready_percent = 40;
        send_line(2, 7, 7, 1'b0);
        expect_packet(2, 7, 7);
        drain("whole line under stalls");

        // A short line is filled with zero words
        send_line(3, 6, 2, 1'b0);
        expect_packet(3, 6, 2);
        drain("short line");

        // Pixels beyond the header count are dropped up to the last
        send_line(4, 3, 6, 1'b0);
        expect_packet(4, 3, 6);
        send_line(5, 2, 2, 1'b0);
        expect_packet(5, 2, 2);
        drain("long line");

        // A first pixel before the last one closes the packet with zero
        // words, and the new line gets its own packet
        send_line(6, 5, 2, 1'b1);
        send_line(7, 4, 4, 1'b0);
        expect_packet(6, 5, 2);
        expect_packet(7, 4, 4);
        drain("line cut by a new first pixel");

        // Stray pixels while idle are dropped
        offer(32'hBAD0_0001, 1'b0, 1'b0);
        offer(32'hBAD0_0002, 1'b0, 1'b1);
        ready_percent = 100;
        send_line(9, 2, 2, 1'b0);
        expect_packet(9, 2, 2);
        drain("stray pixels");

        // No pixel is taken while in reset
        rst_n = 1'b0;
        @(negedge clk);
        pix_valid = 1'b1;
        pix_first = 1'b1;
        repeat (10) @(posedge clk);
        pix_valid = 1'b0;
        pix_first = 1'b0;
        if (ready_in_reset != 0) begin
            errors++;
            $display("packer: ERROR pix_ready high in %0d cycles of reset", ready_in_reset);
        end
        rst_n = 1'b1;
        repeat (2) @(posedge clk);
        send_line(10, 3, 3, 1'b0);
        expect_packet(10, 3, 3);
        drain("after a reset");

        if (errors == 0)
            $display("tb_line_packer: PASS, %0d pixels taken", pixels_taken);
        else
            $display("tb_line_packer: FAIL, %0d errors", errors);
        $finish;
    end

endmodule
