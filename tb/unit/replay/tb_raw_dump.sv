// ============================================================================
// tb_raw_dump.sv
// Raw dump against a sample SRAM model and busy focus lanes
// ============================================================================

`timescale 1ps / 1ps

module tb_raw_dump;

    localparam int IMAGE_WORDS = 49_152;
    // A firing takes 1,024 x (48 + 3) cycles when the raw FIFO never fills
    localparam int IDLE_CYCLES = 1024 * (48 + 3);

    logic clk         = 1'b0;
    logic rst_core_n  = 1'b0;
    logic test_enable = 1'b0;

    always #10000 clk = !clk;

    // ========================================================================
    // DUT, gate and port B
    // ========================================================================

    logic              start = 1'b0;
    logic [6:0]        line  = '0;
    logic [15:0]       frame = '0;
    logic              active;
    logic              raw_done;
    logic [31:0]       read_request;
    logic [9:0]        read_addr;
    logic [31:0]       read_grant;
    logic [31:0][35:0] sram_rdata;
    logic              raw_valid;
    logic              raw_ready = 1'b0;
    logic [32:0]       raw_data;
    logic              gated_clk;
    logic              clk_enable;
    logic [31:0]       focus_en   = '0;
    logic [31:0][9:0]  focus_addr = '0;
    logic              write_grant;
    logic [31:0]       sram_b_en;
    logic [31:0]       sram_b_we;
    logic [31:0][9:0]  sram_b_addr;
    logic [31:0][35:0] sram_b_wdata;

    clock_gate gate (
        .clk         (clk),
        .enable      (start || active),
        .test_enable (test_enable),
        .gated_clk   (gated_clk),
        .clk_enable  (clk_enable)
    );

    raw_dump dut (
        .clk          (gated_clk),
        .clk_enable   (clk_enable),
        .rst_core_n   (rst_core_n),
        .start        (start),
        .line         (line),
        .frame        (frame),
        .active       (active),
        .raw_done     (raw_done),
        .read_request (read_request),
        .read_addr    (read_addr),
        .read_grant   (read_grant),
        .sram_rdata   (sram_rdata),
        .raw_valid    (raw_valid),
        .raw_ready    (raw_ready),
        .raw_data     (raw_data)
    );

    sram_port_b_mux port_b (
        .focus_en      (focus_en),
        .focus_addr    (focus_addr),
        .raw_request   (read_request),
        .raw_addr      (read_addr),
        .raw_grant     (read_grant),
        .write_pending (1'b0),
        .write_pair    (4'd0),
        .write_addr    (10'd0),
        .write_data    ('0),
        .write_grant   (write_grant),
        .sram_b_en     (sram_b_en),
        .sram_b_we     (sram_b_we),
        .sram_b_addr   (sram_b_addr),
        .sram_b_wdata  (sram_b_wdata)
    );

    // ========================================================================
    // SRAM model, focus lanes and checks
    // ========================================================================

    logic [35:0] memory [32][1024];
    int          errors = 0;
    int          plant  = 0;
    int          focus_percent = 0;
    int          ready_percent = 100;
    int          focus_clashes = 0;
    int          double_users  = 0;
    int          done_pulses   = 0;
    int          reads_after_done = 0;
    logic        done_seen = 1'b0;

    always @(posedge clk) begin
        for (int channel = 0; channel < 32; channel++) begin
            if (sram_b_en[channel] && !sram_b_we[channel])
                sram_rdata[channel] <= memory[channel][sram_b_addr[channel]];
            if (focus_en[channel] && (!sram_b_en[channel] || sram_b_addr[channel] != focus_addr[channel]))
                focus_clashes++;
        end
        if ((focus_en & read_grant) != '0 || sram_b_we != '0)
            double_users++;
        if (done_seen && read_grant != '0)
            reads_after_done++;
        if (raw_done) begin
            done_pulses++;
            done_seen <= 1'b1;
        end

        for (int channel = 0; channel < 32; channel++) begin
            focus_en[channel]   <= ($urandom % 100) < focus_percent;
            focus_addr[channel] <= 10'($urandom);
        end
        raw_ready <= ($urandom % 100) < ready_percent;
    end

    function automatic logic [11:0] sample_of(input int channel, input int n);
        logic [35:0] word;
        word = memory[channel][n / 3];
        return word[12*(n % 3) +: 12];
    endfunction

    function automatic logic [31:0] image_word(input int index);
        logic [11:0] low;
        logic [11:0] high;
        low  = sample_of(2*(index % 16), index / 16);
        high = sample_of(2*(index % 16) + 1, index / 16);
        return {{4{high[11]}}, high, {4{low[11]}}, low};
    endfunction

    // Collect one packet and compare every word
    task automatic dump(input string name, input int line_number, input int frame_number,
                        output int cycles);
        logic [32:0] want;
        int          index;
        int          wrong;
        line      = 7'(line_number);
        frame     = 16'(frame_number);
        done_seen = 1'b0;
        @(posedge clk);
        start <= 1'b1;
        @(posedge clk);
        start <= 1'b0;
        index  = 0;
        wrong  = 0;
        cycles = 1;
        while (index < IMAGE_WORDS + 2 && cycles < 2_000_000) begin
            @(posedge clk);
            cycles++;
            if (raw_valid && raw_ready) begin
                if (index == 0)
                    want = {1'b1, 8'h91, 1'b0, 7'(line_number), 16'd49153};
                else if (index == 1)
                    want = {1'b0, 16'(frame_number), 9'b0, 7'(line_number)};
                else
                    want = {1'b0, image_word(index - 2)};
                if (plant == 1 && index == 30_000)
                    want[5] = !want[5];
                if (raw_data !== want) begin
                    if (wrong < 5)
                        $display("raw: ERROR %s word %0d: %09h, expected %09h", name, index, raw_data, want);
                    wrong++;
                end
                index++;
            end
        end
        repeat (4) @(posedge clk);
        if (index != IMAGE_WORDS + 2 || active || raw_valid) begin
            wrong++;
            $display("raw: ERROR %s: %0d words, active %b", name, index, active);
        end
        errors += wrong;
    endtask

    task automatic new_memory();
        for (int channel = 0; channel < 32; channel++)
            for (int w = 0; w < 1024; w++)
                memory[channel][w] = {$urandom, $urandom};
    endtask

    // ========================================================================
    // Cases
    // ========================================================================

    initial begin
        int cycles;

        void'($value$plusargs("plant=%d", plant));
        #50_000;
        @(posedge clk);
        rst_core_n <= 1'b1;
        repeat (4) @(posedge clk);

        // Idle port and a host that takes every word
        new_memory();
        focus_percent = 0;
        ready_percent = 100;
        dump("idle port", 5, 3, cycles);
        $display("raw: idle port, ready always, %0d cycles from start to last word", cycles);
        if (cycles > IDLE_CYCLES + 8) begin
            errors++;
            $display("raw: ERROR idle port took %0d cycles, the design gives %0d", cycles, IDLE_CYCLES);
        end

        // Every channel busy a quarter of the time, host ready 70 % of cycles
        new_memory();
        focus_percent = 25;
        ready_percent = 70;
        dump("busy port", 126, 16'hBEEF, cycles);
        $display("raw: focus 25 %%, ready 70 %%, %0d cycles", cycles);

        if (done_pulses != 2) begin
            errors++;
            $display("raw: ERROR %0d raw_done pulses, expected 2", done_pulses);
        end
        if (focus_clashes != 0 || double_users != 0 || reads_after_done != 0) begin
            errors++;
            $display("raw: ERROR focus lost port B %0d times, %0d shared cycles, %0d reads after raw_done",
                     focus_clashes, double_users, reads_after_done);
        end

        if (errors == 0)
            $display("tb_raw_dump: PASS");
        else
            $display("tb_raw_dump: FAIL, %0d errors", errors);
        $finish;
    end

endmodule
