// ============================================================================
// adc_model_check.sv
// Self-check of the ADC model with an independent deserializer
// ============================================================================

`timescale 1ps / 1ps

module adc_model_check;

    localparam int  SAMPLE_PS = 25000;
    localparam int  SAMPLES   = 3072;
    localparam int  TX_EDGE   = 40;
    localparam int  DELAY     = 17;

    logic        sclk = 1'b0;
    logic        tx_sync = 1'b0;
    logic        reset_n = 1'b0;
    logic [15:0] data;
    logic        dco;
    logic        fco;
    logic        sclk_ret;

    fe_adc_model #(.NAME("fe_l"), .MAX_LINES(1)) adc (
        .sclk     (sclk),
        .tx_sync  (tx_sync),
        .reset_n  (reset_n),
        .data     (data),
        .dco      (dco),
        .fco      (fco),
        .sclk_ret (sclk_ret)
    );

    int     errors = 0;
    string  plant = "";
    longint pin_edge_time [0:8191];
    int     pin_edges = 0;
    int     first_counted_edge = -1;

    task automatic fail(input string message);
        errors++;
        if (errors <= 20)
            $display("%0t check: ERROR %s", $time, message);
    endtask

    // ------------------------------------------------------------------------
    // Sample clock and trigger, as the device launches them
    // ------------------------------------------------------------------------
    always begin
        #(SAMPLE_PS / 2);
        sclk = 1'b1;
        pin_edge_time[pin_edges] = $time;
        pin_edges++;
        #(SAMPLE_PS / 2);
        sclk = 1'b0;
        tx_sync <= (pin_edges - 1 == TX_EDGE);
    end

    // ------------------------------------------------------------------------
    // Deserializer on both DCO edges
    // ------------------------------------------------------------------------
    logic [11:0] fco_history = '0;
    logic [11:0] lane_history [0:15];
    longint      bit_time [0:11];
    int          words = 0;
    int          seen [0:SAMPLES-1];
    int          framing_breaks = 0;
    int          missing = 0;
    int          last_index = -1;
    int          in_frame_bits = 0;
    int          spliced_words = 0;

    function automatic longint msb_time();
        return bit_time[11];
    endfunction

    always @(dco) begin
        if (reset_n) begin
            fco_history = {fco_history[10:0], fco};
            for (int lane = 0; lane < 16; lane++)
                lane_history[lane] = {lane_history[lane][10:0], data[lane]};
            for (int i = 11; i > 0; i--)
                bit_time[i] = bit_time[i-1];
            bit_time[0] = $time;
            in_frame_bits++;
            if (fco_history == 12'b1111_1100_0000) begin
                if (in_frame_bits != 12 && words > 0)
                    framing_breaks++;
                in_frame_bits = 0;
                word_complete();
            end
        end
    end

    // Names the word by its arrival time alone, then checks its content
    task automatic word_complete();
        longint start;
        longint nominal;
        int     edge_index;
        int     index;
        int     bad_lane;
        real    position;

        start = msb_time() - adc.dco_phase_ps;
        nominal = longint'(adc.clock_out_ps) + longint'(adc.latency) * SAMPLE_PS + adc.output_ps;
        position = real'(start - nominal - pin_edge_time[0]) / SAMPLE_PS;
        edge_index = int'(position);
        if (position - edge_index > 0.1 || edge_index - position > 0.1)
            fail($sformatf("word starts %0.3f samples off the edge grid", position - edge_index));
        words++;
        index = edge_index - TX_EDGE - DELAY;
        if (index < 0 || index >= SAMPLES)
            return;
        if (last_index >= 0 && index != last_index + 1)
            missing += index - last_index - 1;
        last_index = index;
        seen[index]++;

        // A word that straddles a DCO gap is spliced from two samples
        if (adc.last_gap_ps > bit_time[11] && adc.last_gap_ps <= bit_time[0]) begin
            spliced_words++;
            return;
        end
        bad_lane = -1;
        for (int lane = 15; lane >= 0; lane--)
            if (lane_history[lane] !== adc.line_samples[lane * SAMPLES + index])
                bad_lane = lane;
        if (bad_lane >= 0)
            fail($sformatf("lane %0d sample %0d is %03h, expected %03h", bad_lane, index,
                           lane_history[bad_lane], adc.line_samples[bad_lane * SAMPLES + index]));
    endtask

    // ------------------------------------------------------------------------
    // Returned clock delay
    // ------------------------------------------------------------------------
    int ret_checked = 0;

    always @(posedge sclk_ret) begin
        longint delay;
        int     nearest;
        nearest = pin_edges - 1;
        delay = $time - pin_edge_time[nearest];
        if (delay < 0 || delay > SAMPLE_PS / 2)
            delay = $time - pin_edge_time[nearest - 1];
        if (pin_edges > 4 && delay != adc.clock_out_ps + adc.clock_return_ps)
            fail($sformatf("sclk_ret %0d ps after the edge, expected %0d", delay, adc.clock_out_ps + adc.clock_return_ps));
        ret_checked++;
    end

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------
    initial begin
        void'($value$plusargs("plant=%s", plant));
        for (int lane = 0; lane < 16; lane++)
            for (int n = 0; n < SAMPLES; n++)
                adc.line_samples[lane * SAMPLES + n] = 12'((n * 7 + lane * 331) ^ (n >> 2));
        for (int n = 0; n < SAMPLES; n++)
            seen[n] = 0;
        adc.fire_plan[0] = 0;
        adc.fire_plan_length = 1;
        adc.capture_delay = DELAY;
        adc.jitter_ps = 60;
        adc.clock_out_ps = 3100;
        adc.clock_return_ps = 2900;
        if (plant == "skew")
            adc.skew_lane = 5;

        // ADC reset released between pin edges 1 and 2
        #(2 * SAMPLE_PS + 3000);
        reset_n = 1'b1;

        // A gap of one word mid-firing costs exactly one sample
        #(longint'(TX_EDGE + DELAY + 1500) * SAMPLE_PS);
        adc.dco_gap(6);
        #(longint'(SAMPLES) * SAMPLE_PS);

        check_results();
        $finish;
    end

    task automatic check_results();
        int once;
        int never;
        int twice;

        once = 0;
        never = 0;
        twice = 0;
        for (int n = 0; n < SAMPLES; n++) begin
            if (seen[n] == 1)
                once++;
            else if (seen[n] == 0)
                never++;
            else
                twice++;
        end
        $display("check: %0d words, %0d firing samples seen once, %0d never, %0d twice, %0d framing breaks, %0d DCO edges suppressed",
                 words, once, never, twice, framing_breaks, adc.dco_edges_suppressed);

        // The ADC counts edges from its reset, released before pin edge 2
        first_counted_edge = 2;
        if (adc.fire_count != 1)
            fail($sformatf("model recorded %0d firings", adc.fire_count));
        else if (adc.fire_first[0] != TX_EDGE - first_counted_edge + DELAY)
            fail($sformatf("model records sample %0d as stored first, the deserializer names %0d",
                           adc.fire_first[0], TX_EDGE - first_counted_edge + DELAY));
        if (never != 1 || missing != 1)
            fail($sformatf("a DCO gap of 6 periods lost %0d samples (%0d by sequence), expected 1", never, missing));
        if (twice != 0)
            fail("a sample arrived twice");
        if (framing_breaks != 0)
            fail($sformatf("%0d FCO frames not 12 bits long, a gap of whole DCO cycles keeps the pattern",
                           framing_breaks));
        if (spliced_words > 1)
            fail($sformatf("%0d words spliced by one DCO gap", spliced_words));
        if (adc.dco_edges_suppressed != 12)
            fail($sformatf("%0d DCO edges suppressed for a gap of 6 periods", adc.dco_edges_suppressed));
        if (ret_checked < 100)
            fail("returned sample clock not seen");
        if (adc.error_count != 0)
            fail($sformatf("model reported %0d errors", adc.error_count));

        if (errors == 0)
            $display("CHECK RESULT: PASS adc_model_check");
        else
            $display("CHECK RESULT: FAIL adc_model_check (%0d errors)", errors);
    endtask

endmodule
