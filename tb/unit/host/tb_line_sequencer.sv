// ============================================================================
// tb_line_sequencer.sv
// Line sequencer against capture and focus models
// ============================================================================

`timescale 1ps / 1ps

module tb_line_sequencer;

    localparam int TIMEOUT = 400;
    localparam int NPIX    = 6;

    logic clk   = 1'b0;
    logic rst_n = 1'b0;

    always #10000 clk = !clk;

    // ========================================================================
    // DUT
    // ========================================================================

    logic        fire_line = 1'b0;
    logic        run_frame = 1'b0;
    logic        stop      = 1'b0;
    logic        ctrl_down = 1'b0;
    logic [6:0]  line_select = '0;
    logic [6:0]  nline = 7'd3;
    logic        fire_req;
    logic        capture_clean   = 1'b0;
    logic        capture_dropped = 1'b0;
    logic        line_start;
    logic [6:0]  line_index;
    logic        focus_sram_done = 1'b0;
    logic        pix_valid = 1'b0;
    logic        pix_ready = 1'b0;
    logic        pix_last  = 1'b0;
    logic        busy;
    logic        frame_active;
    logic        sram_owned;
    logic [6:0]  current_line;
    logic [15:0] frame_count;
    logic [15:0] drop_count;
    logic [31:0] line_count;
    logic [31:0] cycles_per_pixel;
    logic [31:0] line_cycles;
    logic        ready_timeout;
    logic        line_dropped;

    line_sequencer #(
        .READY_TIMEOUT_CYCLES (TIMEOUT),
        .DROP_LIMIT           (16)
    ) dut (
        .clk_core         (clk),
        .rst_core_n       (rst_n),
        .fire_line        (fire_line),
        .run_frame        (run_frame),
        .stop             (stop),
        .ctrl_down        (ctrl_down),
        .line_select      (line_select),
        .nline            (nline),
        .fire_req         (fire_req),
        .capture_clean    (capture_clean),
        .capture_dropped  (capture_dropped),
        .line_start       (line_start),
        .line_index       (line_index),
        .focus_sram_done  (focus_sram_done),
        .pix_valid        (pix_valid),
        .pix_ready        (pix_ready),
        .pix_last         (pix_last),
        .busy             (busy),
        .frame_active     (frame_active),
        .sram_owned       (sram_owned),
        .current_line     (current_line),
        .frame_count      (frame_count),
        .drop_count       (drop_count),
        .line_count       (line_count),
        .cycles_per_pixel (cycles_per_pixel),
        .line_cycles      (line_cycles),
        .ready_timeout    (ready_timeout),
        .line_dropped     (line_dropped)
    );

    // ========================================================================
    // Capture and focus models
    // ========================================================================

    // Verdicts for the coming fires: 0 clean, 1 dropped, 2 no answer
    int verdicts [$];
    int fires    [$];
    int starts   [$];
    int answer_in     = -1;
    int answer        = 0;
    int timeouts      = 0;
    int drops         = 0;
    int fetch_left    = -1;
    int pixels_left   = 0;
    int pixel_gap     = 0;
    int pixel_count   = 0;
    int first_fire_cycle = 0;
    int last_pixel_cycle = 0;
    int prior_pixel_cycle = 0;
    int cycle         = 0;

    always @(posedge clk) begin
        cycle++;
        capture_clean   <= 1'b0;
        capture_dropped <= 1'b0;
        focus_sram_done <= 1'b0;

        if (fire_req) begin
            if (fires.size() == 0)
                first_fire_cycle = cycle;
            fires.push_back(int'(current_line));
            answer    = verdicts.size() != 0 ? verdicts.pop_front() : 0;
            answer_in = answer == 2 ? -1 : 20;
        end
        if (answer_in > 0)
            answer_in--;
        else if (answer_in == 0) begin
            capture_clean   <= answer == 0;
            capture_dropped <= answer == 1;
            answer_in = -1;
        end

        // Focus fetches for a while, then its pixels trickle out
        if (line_start) begin
            starts.push_back(int'(line_index));
            fetch_left  = 50;
            pixels_left = pixels_left + NPIX;
        end
        if (fetch_left > 0)
            fetch_left--;
        else if (fetch_left == 0) begin
            focus_sram_done <= 1'b1;
            fetch_left = -1;
        end

        if (ready_timeout) timeouts++;
        if (line_dropped)  drops++;

        if (pix_valid && pix_ready) begin
            pixels_left--;
            pixel_count++;
            prior_pixel_cycle = last_pixel_cycle;
            last_pixel_cycle  = cycle;
        end
        pixel_gap = (pixel_gap + 1) % 9;
        pix_valid <= pixels_left - (pix_valid && pix_ready ? 1 : 0) > 0 && pixel_gap == 0 ? 1'b1
                   : (pix_valid && !pix_ready);
        pix_last  <= ((pixels_left - (pix_valid && pix_ready ? 1 : 0)) % NPIX) == 1;
        pix_ready <= (cycle % 5) != 0;
    end

    // ========================================================================
    // Checks
    // ========================================================================

    int errors = 0;
    int plant  = 0;
    int frame_verdicts [5] = '{0, 1, 1, 0, 0};

    // Commands change just after an edge and last one cycle
    task automatic command(input int which);
        @(posedge clk);
        #1000;
        case (which)
            0:       fire_line = 1'b1;
            1:       run_frame = 1'b1;
            default: stop      = 1'b1;
        endcase
        @(posedge clk);
        #1000;
        fire_line = 1'b0;
        run_frame = 1'b0;
        stop      = 1'b0;
    endtask

    task automatic wait_idle();
        int waited;
        waited = 0;
        @(posedge clk);
        while ((busy || pixels_left != 0) && waited < 100_000) begin
            @(posedge clk);
            waited++;
        end
        if (busy) begin
            errors++;
            $display("seq: ERROR still busy");
        end
        repeat (5) @(posedge clk);
    endtask

    // Lists are compared as text, "0 1 1 1 2"
    function automatic string fire_text();
        string text;
        text = "";
        for (int i = 0; i < fires.size(); i++)
            text = {text, (i == 0) ? "" : " ", $sformatf("%0d", fires[i])};
        return text;
    endfunction

    function automatic string start_text();
        string text;
        text = "";
        for (int i = 0; i < starts.size(); i++)
            text = {text, (i == 0) ? "" : " ", $sformatf("%0d", starts[i])};
        return text;
    endfunction

    task automatic expect_text(input string name, input string got, input string want);
        if (got != want) begin
            errors++;
            $display("seq: ERROR %s: \"%s\", expected \"%s\"", name, got, want);
        end
    endtask

    task automatic expect_value(input string name, input int got, input int want);
        if (got != want) begin
            errors++;
            $display("seq: ERROR %s: %0d, expected %0d", name, got, want);
        end
    endtask

    initial begin
        void'($value$plusargs("plant=%d", plant));
        #50_000;
        rst_n = 1'b1;

        // One line, with timing registers
        line_select = 7'd5;
        command(0);
        wait_idle();
        expect_text("single fires", fire_text(), "5");
        expect_text("single starts", start_text(), "5");
        expect_value("line count", int'(line_count), 1);
        expect_value("frame count after a single line", int'(frame_count), 0);
        // fire_req leaves one cycle after the fire time is taken
        expect_value("line cycles", int'(line_cycles), last_pixel_cycle - first_fire_cycle + 1);
        expect_value("cycles per pixel", int'(cycles_per_pixel), last_pixel_cycle - prior_pixel_cycle);
        fires.delete();
        starts.delete();

        // A frame of three lines, line 1 dropped twice and re-fired
        verdicts.delete();
        foreach (frame_verdicts[i])
            verdicts.push_back(frame_verdicts[i]);
        nline = plant == 1 ? 7'd4 : 7'd3;
        command(1);
        wait_idle();
        expect_text("frame fires", fire_text(), "0 1 1 1 2");
        expect_text("frame starts", start_text(), "0 1 2");
        expect_value("drop count", int'(drop_count), 2);
        expect_value("frame count", int'(frame_count), 1);
        expect_value("line count", int'(line_count), 4);
        nline = 7'd3;
        fires.delete();
        starts.delete();

        // Sixteen drops in a row abandon the line, a silent capture times out
        verdicts.delete();
        for (int i = 0; i < 16; i++)
            verdicts.push_back(1);
        verdicts.push_back(2);
        verdicts.push_back(0);
        command(1);
        wait_idle();
        expect_text("abandon starts", start_text(), "2");
        expect_value("abandon fires", fires.size(), 18);
        expect_value("timeouts", timeouts, 1);
        expect_value("lines dropped", drops, 2);
        expect_value("frame count", int'(frame_count), 2);
        fires.delete();
        starts.delete();

        // STOP in mid-frame ends it after the line in progress
        nline = 7'd10;
        command(1);
        repeat (30) @(posedge clk);
        command(2);
        wait_idle();
        expect_text("stop starts", start_text(), "0");
        expect_value("frame count", int'(frame_count), 3);
        fires.delete();
        starts.delete();

        // A control reset in mid-frame ends it the same way
        command(1);
        repeat (30) @(posedge clk);
        ctrl_down = 1'b1;
        wait_idle();
        ctrl_down = 1'b0;
        expect_text("control reset starts", start_text(), "0");
        expect_value("frame count", int'(frame_count), 4);

        if (errors == 0)
            $display("tb_line_sequencer: PASS");
        else
            $display("tb_line_sequencer: FAIL, %0d errors", errors);
        $finish;
    end

endmodule
