// ============================================================================
// focus_array_tb.sv
// Random-line testbench for the focus array
// ============================================================================

`timescale 1ns / 1ps

module focus_array_tb;

    // ========================================================================
    // Settings
    // ========================================================================

    localparam int CHANNELS     = 32;
    localparam int SAMPLES      = 3072;
    localparam int WORDS        = 1024;
    localparam int PIXELS       = 1000;
    localparam int RATE_LIMIT   = 80;
    localparam int SLOTS        = 4;

    int unsigned seed;
    int          line_count;
    int          first_pixels;
    int          plant;
    int          timeout_cycles = 2_000_000;
    int          errors = 0;

    // ========================================================================
    // Clock, reset and DUT
    // ========================================================================

    logic clk_core = 1'b0;
    logic rst_core_n = 1'b0;

    always #10 clk_core = ~clk_core;

    logic                tbl_we = 1'b0;
    logic [15:0]         tbl_addr = '0;
    logic [31:0]         tbl_wdata = '0;
    logic [9:0]          npix = 10'd1000;
    logic                line_start = 1'b0;
    logic [6:0]          line_index = '0;
    logic                focus_sram_done;
    logic [31:0]         sram_b_en;
    logic [31:0]         sram_b_we;
    logic [31:0][9:0]    sram_b_addr;
    logic [31:0][35:0]   sram_b_wdata;
    logic [31:0][35:0]   sram_b_rdata;
    logic                x_valid;
    logic                x_ready = 1'b0;
    logic [31:0][15:0]   x_re;
    logic [31:0][15:0]   x_im;
    logic [9:0]          x_pixel;
    logic                x_last;
    logic [6:0]          x_line;

    focus_array dut (.*);

    // ========================================================================
    // Random numbers
    // ========================================================================

    // xorshift32, so every simulator draws the same sequence from one seed
    int unsigned rng_state;
    int unsigned scramble_state = 32'h1234_5678;

    function automatic int unsigned rand32();
        rng_state = rng_state ^ (rng_state << 13);
        rng_state = rng_state ^ (rng_state >> 17);
        rng_state = rng_state ^ (rng_state << 5);
        return rng_state;
    endfunction

    function automatic bit coin();
        return rand32() % 2 == 1;
    endfunction

    function automatic logic [17:0] scramble();
        scramble_state = scramble_state ^ (scramble_state << 13);
        scramble_state = scramble_state ^ (scramble_state >> 17);
        scramble_state = scramble_state ^ (scramble_state << 5);
        return scramble_state[17:0];
    endfunction

    function automatic int rand_range(input int low, input int high);
        int unsigned span;
        span = high - low + 1;
        return low + int'(rand32() % span);
    endfunction

    // ========================================================================
    // Tables and samples as the golden model sees them
    // ========================================================================

    int samples  [0:CHANNELS-1][0:SAMPLES-1];
    int coef_re  [0:15][0:7];
    int coef_im  [0:15][0:7];
    int profile  [0:15][0:PIXELS-1];

    // Sample SRAM contents as the DUT sees them
    logic [35:0] sram [0:CHANNELS-1][0:WORDS-1];

    function automatic int sat16(input longint value);
        if (value > 32767)
            return 32767;
        else if (value < -32768)
            return -32768;
        else
            return int'(value);
    endfunction

    function automatic longint rnd(input longint value, input int shift);
        return shift > 0 ? (value + (longint'(1) << (shift - 1))) >>> shift : value;
    endfunction

    // ========================================================================
    // Golden models
    // ========================================================================

    // With FOCUS_MODEL the expected pixels come from the model and are checked
    // against the filter below. Icarus has no DPI and uses the filter alone.
`ifdef FOCUS_MODEL
    import "DPI-C" function void focus_model_sample(input int channel, input int n, input int value);
    import "DPI-C" function void focus_model_coef(input int phase, input int k, input int re, input int im);
    import "DPI-C" function void focus_model_profile(input int h, input int pixel, input int word);
    import "DPI-C" function void focus_model_pixel(input int pixel);
    import "DPI-C" function int  focus_model_x(input int channel);
`endif

    // Focusing filter, written from the number format definition
    function automatic logic [31:0] golden_x(input int c, input int p);
        int     h;
        int     d;
        int     n_int;
        int     phase;
        longint acc_re;
        longint acc_im;
        int     x_re_value;
        int     x_im_value;
        h      = (c < 16) ? 15 - c : c - 16;
        d      = profile[h][p];
        n_int  = d >> 4;
        phase  = d & 15;
        if (n_int < 3 || n_int > 3067)
            $fatal(1, "focus_array_tb: delay %0d of profile %0d pixel %0d out of range", d, h, p);
        acc_re = 0;
        acc_im = 0;
        for (int k = 0; k < 8; k++) begin
            acc_re += longint'(samples[c][n_int - 3 + k]) * longint'(coef_re[phase][k]);
            acc_im += longint'(samples[c][n_int - 3 + k]) * longint'(coef_im[phase][k]);
        end
        x_re_value = sat16(rnd(acc_re, 10));
        x_im_value = sat16(rnd(acc_im, 10));
        return {x_im_value[15:0], x_re_value[15:0]};
    endfunction

    // ========================================================================
    // Sample SRAM port B model
    // ========================================================================

    // Outside a read the data is scrambled rather than held, so the lanes are
    // shown not to depend on the macro's hold behaviour.
    int  reads_outside_line = 0;
    int  port_writes = 0;
    bit  line_reading = 1'b0;

    always @(posedge clk_core) begin
        for (int c = 0; c < CHANNELS; c++) begin
            if (sram_b_en[c] && !sram_b_we[c])
                sram_b_rdata[c] <= sram[c][sram_b_addr[c]];
            else
                sram_b_rdata[c] <= {scramble(), scramble()};
            if (sram_b_en[c] && sram_b_we[c])
                port_writes++;
            if (sram_b_en[c] && !line_reading)
                reads_outside_line++;
        end
    end

    task automatic fill_samples(input int mode);
        for (int c = 0; c < CHANNELS; c++) begin
            for (int n = 0; n < SAMPLES; n++) begin
                case (mode)
                    0:       samples[c][n] = rand_range(-2048, 2047);
                    default: samples[c][n] = coin() ? -2048 : 2047;
                endcase
            end
            for (int a = 0; a < WORDS; a++)
                sram[c][a] = {samples[c][3*a + 2][11:0], samples[c][3*a + 1][11:0], samples[c][3*a][11:0]};
`ifdef FOCUS_MODEL
            for (int n = 0; n < SAMPLES; n++)
                focus_model_sample(c, n, samples[c][n]);
`endif
        end
    endtask

    // ========================================================================
    // Table writes
    // ========================================================================

    task automatic table_write(input logic [15:0] addr, input logic [31:0] data);
        tbl_we    = 1'b1;
        tbl_addr  = addr;
        tbl_wdata = data;
        @(negedge clk_core);
        tbl_we    = 1'b0;
        if (rand32() % 8 == 0)
            @(negedge clk_core);
    endtask

    task automatic load_coefficients(input int mode);
        int scale;
        for (int phase = 0; phase < 16; phase++) begin
            scale = rand_range(0, 7);
            for (int k = 0; k < 8; k++) begin
                case (mode)
                    0: begin
                        coef_re[phase][k] = rand_range(-32768, 32767) >>> scale;
                        coef_im[phase][k] = rand_range(-32768, 32767) >>> scale;
                    end
                    default: begin
                        coef_re[phase][k] = coin() ? -32768 : 32767;
                        coef_im[phase][k] = coin() ? -32768 : 32767;
                    end
                endcase
                table_write(16'h1100 + 16'(8 * phase + k),
                            {coef_im[phase][k][15:0], coef_re[phase][k][15:0]});
`ifdef FOCUS_MODEL
                focus_model_coef(phase, k, coef_re[phase][k], coef_im[phase][k]);
`endif
            end
        end
    endtask

    int profile_loaded = 0;

    task automatic load_profile(input int pixels);
        int n_int;
        if (pixels > profile_loaded)
            profile_loaded = pixels;
        for (int h = 0; h < 16; h++) begin
            for (int p = 0; p < pixels; p++) begin
                case (rand_range(0, 15))
                    0:       n_int = 3;
                    1:       n_int = 3067;
                    default: n_int = rand_range(3, 3067);
                endcase
                profile[h][p] = (n_int << 4) | rand_range(0, 15);
                table_write(16'h4000 + 16'(1024 * h + p), 32'(profile[h][p]));
`ifdef FOCUS_MODEL
                focus_model_profile(h, p, profile[h][p]);
`endif
            end
        end
    endtask

    // Writes for the basis store share the port and must be ignored
    task automatic foreign_writes();
        for (int i = 0; i < 8; i++)
            table_write(16'h1000 + 16'(rand_range(0, 63)), rand32());
    endtask

    // ========================================================================
    // Expected pixels
    // ========================================================================

    logic [31:0] expected [0:SLOTS-1][0:PIXELS-1][0:CHANNELS-1];
    int          line_pixels [0:SLOTS-1];
    int          line_stalls [0:SLOTS-1];
    int          lines_started = 0;

    task automatic snapshot_line(input int slot, input int pixels, input int stalls);
        line_pixels[slot] = pixels;
        line_stalls[slot] = stalls;
        for (int p = 0; p < pixels; p++) begin
`ifdef FOCUS_MODEL
            focus_model_pixel(p);
            for (int c = 0; c < CHANNELS; c++) begin
                expected[slot][p][c] = focus_model_x(c);
                if (expected[slot][p][c] != golden_x(c, p)) begin
                    $display("focus_array_tb: ERROR model and filter disagree at pixel %0d channel %0d", p, c);
                    errors++;
                end
            end
`else
            for (int c = 0; c < CHANNELS; c++)
                expected[slot][p][c] = golden_x(c, p);
`endif
        end
    endtask

    // Flip one DUT sample that pixel 0 of channel 0 uses and that changes it
    task automatic plant_bad_sample();
        int n_int;
        int saved;
        logic [31:0] good;
        logic [35:0] word;
        n_int = profile[15][0] >> 4;
        good  = golden_x(0, 0);
        for (int k = 0; k < 8; k++) begin
            saved = samples[0][n_int - 3 + k];
            samples[0][n_int - 3 + k] = saved ^ 1024;
            if (golden_x(0, 0) != good) begin
                word = sram[0][(n_int - 3 + k) / 3];
                word[((n_int - 3 + k) % 3) * 12 + 10] = ~word[((n_int - 3 + k) % 3) * 12 + 10];
                sram[0][(n_int - 3 + k) / 3] = word;
                samples[0][n_int - 3 + k] = saved;
                $display("focus_array_tb: planted bad sample at channel 0, sample %0d", n_int - 3 + k);
                return;
            end
            samples[0][n_int - 3 + k] = saved;
        end
        $display("focus_array_tb: no sample of pixel 0 changes its result, plant not placed");
        $fatal(1, "plant failed");
    endtask

    // ========================================================================
    // Output checker
    // ========================================================================

    int  checked_pixels = 0;
    int  checked_lines = 0;
    int  check_pixel = 0;
    int  check_line = 0;
    int  done_pulses = 0;
    int  cycle = 0;
    int  last_accept = 0;
    int  max_gap = 0;
    int  gap_samples = 0;

    logic        held_valid = 1'b0;
    logic [31:0][15:0] held_re;
    logic [31:0][15:0] held_im;
    logic [9:0]  held_pixel;

    always @(posedge clk_core) begin
        cycle++;
        if (cycle > timeout_cycles)
            $fatal(1, "focus_array_tb: FAIL, time-out after %0d cycles", cycle);

        // Stalls follow the line at the output
        case (line_stalls[check_line % SLOTS])
            0:       x_ready <= 1'b1;
            1:       x_ready <= coin();
            2:       x_ready <= rand32() % 128 == 0;
            default: x_ready <= (cycle % RATE_LIMIT) == 0;
        endcase

        if (focus_sram_done)
            done_pulses++;

        // Control outputs are known from reset on. A reduction is used because
        // Icarus 13 reports every concatenation as unknown to $isunknown.
        if (rst_core_n && (^{x_valid, focus_sram_done, sram_b_en, sram_b_we}) === 1'bx) begin
            $display("focus_array_tb: ERROR unknown control output at cycle %0d: %b %b %b %b", cycle, x_valid, focus_sram_done, sram_b_en, sram_b_we);
            errors++;
        end

        // Held vector must not change, except that a reset drops it
        if (held_valid && rst_core_n) begin
            if (!x_valid || x_re != held_re || x_im != held_im || x_pixel != held_pixel) begin
                $display("focus_array_tb: ERROR vector changed while stalled at pixel %0d", held_pixel);
                errors++;
            end
        end
        held_valid <= x_valid && !x_ready;
        held_re    <= x_re;
        held_im    <= x_im;
        held_pixel <= x_pixel;

        if (x_valid && x_ready) begin
            int slot;
            slot = check_line % SLOTS;
            if (x_line != 7'(check_line) || int'(x_pixel) != check_pixel
                || x_last != (check_pixel == line_pixels[slot] - 1)) begin
                $display("focus_array_tb: ERROR tags line %0d pixel %0d last %0d, expected line %0d pixel %0d",
                         x_line, x_pixel, x_last, check_line, check_pixel);
                errors++;
            end
            for (int c = 0; c < CHANNELS; c++) begin
                if ({x_im[c], x_re[c]} != expected[slot][check_pixel][c]) begin
                    if (errors < 20)
                        $display("focus_array_tb: ERROR mismatch line %0d pixel %0d channel %0d: got (%0d, %0d) expected (%0d, %0d)",
                                 check_line, check_pixel, c,
                                 $signed(x_re[c]), $signed(x_im[c]),
                                 $signed(expected[slot][check_pixel][c][15:0]),
                                 $signed(expected[slot][check_pixel][c][31:16]));
                    errors++;
                end
            end
            // Rate in steady state, taken on long lines without stalls
            if (line_stalls[slot] == 0 && line_pixels[slot] >= 100 && check_pixel >= 2) begin
                if (cycle - last_accept > max_gap)
                    max_gap = cycle - last_accept;
                gap_samples++;
            end
            last_accept = cycle;
            checked_pixels++;
            if (check_pixel == line_pixels[slot] - 1) begin
                check_pixel = 0;
                check_line++;
                checked_lines++;
            end else begin
                check_pixel++;
            end
        end
    end

    // ========================================================================
    // Line driver
    // ========================================================================

    int aborted_lines = 0;

    // Core reset in the middle of a line. The unit must fall idle at once and
    // take the next access in the first cycle after the reset ends.
    task automatic abort_line(input int cycles);
        repeat (cycles) @(negedge clk_core);
        rst_core_n = 1'b0;
        line_reading = 1'b0;
        repeat (3) begin
            #1;
            if (x_valid !== 1'b0 || focus_sram_done !== 1'b0 || sram_b_en !== '0) begin
                $display("focus_array_tb: ERROR outputs active in reset");
                errors++;
            end
            @(negedge clk_core);
        end
        check_line    = lines_started;
        check_pixel   = 0;
        checked_lines = lines_started;
        aborted_lines++;
        rst_core_n = 1'b1;
        $display("focus_array_tb: line %0d aborted by reset after %0d cycles", lines_started - 1, cycles);
    endtask

    task automatic run_line(input int pixels, input int stalls, input bit new_tables,
                            input int sample_mode, input int coef_mode, input int abort_after);
        int slot;
        slot = lines_started % SLOTS;

        // A line that keeps the tables stays within the loaded profile
        if (!new_tables && pixels > profile_loaded)
            pixels = profile_loaded;

        // Tables change only after the previous line has left, and a reset
        // waits for it too, so that only the aborted line is lost
        if (new_tables || abort_after > 0)
            while (checked_lines < lines_started)
                @(negedge clk_core);
        if (new_tables) begin
            while (checked_lines < lines_started)
                @(negedge clk_core);
            foreign_writes();
            load_coefficients(coef_mode);
            load_profile(pixels);
        end

        fill_samples(sample_mode);
        if (plant != 0 && lines_started == 0)
            plant_bad_sample();
        snapshot_line(slot, pixels, stalls);

        npix         = 10'(pixels);
        line_index   = 7'(lines_started);
        line_start   = 1'b1;
        line_reading = 1'b1;
        @(negedge clk_core);
        line_start   = 1'b0;
        lines_started++;

        if (abort_after > 0) begin
            abort_line(abort_after);
            return;
        end

        // The sample SRAM is refilled as soon as the lanes release it
        while (!focus_sram_done)
            @(negedge clk_core);
        line_reading = 1'b0;
        @(negedge clk_core);
    endtask

    // ========================================================================
    // Sequence
    // ========================================================================

    int pixels;
    int stalls;
    bit new_tables;
    int sample_mode;
    int abort_after;

    initial begin
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        if (!$value$plusargs("lines=%d", line_count))
            line_count = 8;
        if (!$value$plusargs("plant=%d", plant))
            plant = 0;
        if (!$value$plusargs("first=%d", first_pixels))
            first_pixels = PIXELS;
        rng_state = seed * 32'd2654435761 + 32'd1;
`ifdef FOCUS_MODEL
        $display("focus_array_tb: expected pixels from the model's focus_iq, checked against the testbench filter");
`else
        $display("focus_array_tb: expected pixels from the testbench filter");
`endif

        repeat (4) @(negedge clk_core);
        rst_core_n = 1'b1;
        repeat (2) @(negedge clk_core);

        for (int i = 0; i < line_count; i++) begin
            // Directed lines first, random ones after
            sample_mode = 0;
            abort_after = 0;
            case (i)
                0:       begin pixels = first_pixels; stalls = 0; new_tables = 1'b1; end
                1:       begin pixels = 1;            stalls = 1; new_tables = 1'b1; end
                2:       begin pixels = 2;            stalls = 2; new_tables = 1'b0; end
                3:       begin pixels = 37;           stalls = 1; new_tables = 1'b0; end
                4:       begin pixels = 64;           stalls = 3; new_tables = 1'b1; sample_mode = 1; end
                5:       begin pixels = 3;            stalls = 0; new_tables = 1'b0; end
                6:       begin pixels = 1;            stalls = 0; new_tables = 1'b0; end
                7:       begin pixels = 300;          stalls = 1; new_tables = 1'b1; end
                8:       begin pixels = 200;          stalls = 1; new_tables = 1'b0; abort_after = rand_range(1, 3000); end
                9:       begin pixels = 20;           stalls = 0; new_tables = 1'b0; end
                default: begin
                    pixels     = rand_range(1, 200);
                    stalls     = rand_range(0, 3);
                    new_tables = coin();
                end
            endcase
            run_line(pixels, stalls, new_tables, sample_mode, sample_mode, abort_after);
        end

        while (checked_lines < lines_started)
            @(negedge clk_core);
        repeat (20) @(negedge clk_core);

        if (checked_lines != lines_started) begin
            $display("focus_array_tb: ERROR %0d of %0d lines completed", checked_lines, lines_started);
            errors++;
        end
        if (done_pulses != lines_started - aborted_lines) begin
            $display("focus_array_tb: ERROR %0d done pulses for %0d lines", done_pulses, lines_started - aborted_lines);
            errors++;
        end
        if (reads_outside_line != 0 || port_writes != 0) begin
            $display("focus_array_tb: ERROR %0d reads outside a line, %0d port writes",
                     reads_outside_line, port_writes);
            errors++;
        end
        if (first_pixels >= 100 && gap_samples == 0) begin
            $display("focus_array_tb: ERROR pixel rate not measured");
            errors++;
        end
        if (max_gap > RATE_LIMIT) begin
            $display("focus_array_tb: ERROR %0d cycles between pixels, limit %0d", max_gap, RATE_LIMIT);
            errors++;
        end

        $display("focus_array_tb: seed %0d, %0d lines, %0d pixels checked, %0d cycles",
                 seed, checked_lines, checked_pixels, cycle);
        $display("focus_array_tb: steady-state pixel interval %0d cycles (%0d intervals)", max_gap, gap_samples);
        if (errors != 0)
            $fatal(1, "focus_array_tb: FAIL, %0d errors", errors);
        $display("focus_array_tb: PASS");
        $finish;
    end

endmodule
