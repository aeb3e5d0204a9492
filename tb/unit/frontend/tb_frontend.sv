// ============================================================================
// tb_frontend.sv
// Front-end testbench: alignment, sweep, gaps, resets, clock loss
// ============================================================================

`timescale 1ns / 1ps

module tb_frontend;

    localparam real BIT_NS        = 25.0 / 12.0;
    localparam int  CAPTURE_DELAY = 37;
    localparam int  RETURN_BITS   = 3;

    // Round trip from the count change to the first bit of a word, in bit
    // periods. The window runs from 95 to 102 with two guard bits each side.
    localparam int WINDOW_START = 95;
    localparam int WINDOW_WIDTH = 8;
    localparam int WINDOW_GUARD = 2;

    // ------------------------------------------------------------------------
    // Clocks and resets
    // ------------------------------------------------------------------------
    logic clk_sample = 1'b0;
    logic clk_core   = 1'b0;
    logic       rst_sample_n = 1'b1;
    logic       rst_core_n   = 1'b1;
    logic [1:0] side_reset_n = 2'b11;

    always #12.5 clk_sample = ~clk_sample;

    initial begin
        #3.3;
        forever #10.0 clk_core = ~clk_core;
    end

    // ------------------------------------------------------------------------
    // Transmit sequencer
    // ------------------------------------------------------------------------
    logic        fire_toggle;
    logic [11:0] fire_capture_delay;
    logic [15:0] sample_count_gray;
    logic [15:0] start_tag;
    logic        start_toggle;
    logic        tx_sync_l, tx_sync_r;
    logic        tx_sync_d0, tx_sync_d1;
    logic        sclk_d0, sclk_d1;
    logic        sclk_pin;

    tx_sequencer tx (
        .clk_sample         (clk_sample),
        .rst_sample_n       (rst_sample_n),
        .rst_core_n         (rst_core_n),
        .fire_toggle        (fire_toggle),
        .fire_capture_delay (fire_capture_delay),
        .sample_count_gray  (sample_count_gray),
        .start_tag          (start_tag),
        .start_toggle       (start_toggle),
        .tx_sync_d0         (tx_sync_d0),
        .tx_sync_d1         (tx_sync_d1),
        .sclk_d0            (sclk_d0),
        .sclk_d1            (sclk_d1)
    );

    io_ddr_out sclk_out (
        .sclk (clk_sample),
        .rst  (!rst_sample_n),
        .d0   (sclk_d0),
        .d1   (sclk_d1),
        .q    (sclk_pin)
    );

    io_ddr_out tx_sync_out_l (
        .sclk (clk_sample),
        .rst  (!rst_sample_n),
        .d0   (tx_sync_d0),
        .d1   (tx_sync_d1),
        .q    (tx_sync_l)
    );

    io_ddr_out tx_sync_out_r (
        .sclk (clk_sample),
        .rst  (!rst_sample_n),
        .d0   (tx_sync_d0),
        .d1   (tx_sync_d1),
        .q    (tx_sync_r)
    );

    // ------------------------------------------------------------------------
    // Two sides, ADC model, I/O cells and fe_side
    // ------------------------------------------------------------------------
    logic              capture_req;
    logic              window_busy;
    logic [7:0]        side_window_start, side_window_width, side_window_guard;

    logic [1:0]        clk_lane;
    logic [1:0]        rst_lane_n;
    logic [1:0]        side_hold;
    logic [1:0]        alive_toggle, side_aligned, side_failed, capture_ack, measure_toggle;
    logic [1:0][10:0]  fill_gray;
    logic [1:0][7:0]   arrival_bits;
    logic [1:0][15:0]  sample_offset;
    logic [1:0]        clock_restart;
    logic [1:0]        sram_a_en;
    logic [1:0][9:0]   sram_a_addr;
    logic [1:0][15:0][35:0] sram_a_wdata;

    for (genvar side = 0; side < 2; side++) begin : g_side
        logic [15:0]      pad_data;
        logic             pad_fco, pad_sclk_ret, pad_dco;
        logic             eclk;
        logic [15:0][3:0] lane_q;
        logic [3:0]       fco_q, sclk_ret_q;
        logic [1:0]       reset_chain = 2'b00;
        logic             eclk_stop, divider_reset, io_reset;

        tb_adc #(.SIDE(side)) adc (
            .sclk       (sclk_pin),
            .count_gray (sample_count_gray),
            .data       (pad_data),
            .fco        (pad_fco),
            .sclk_ret   (pad_sclk_ret),
            .dco        (pad_dco)
        );

        // Edge clock restart of the top level, plus a direct reset that
        // stands for power-up
        lane_clock_restart restart (
            .clk             (clk_core),
            .rst_n           (rst_core_n),
            .restart_request (clock_restart[side]),
            .eclk_stop       (eclk_stop),
            .divider_reset   (divider_reset)
        );

        assign io_reset = divider_reset || !side_reset_n[side];

        io_eclk_sync eclk_buffer (.eclk_in(pad_dco), .stop(eclk_stop), .eclk_out(eclk));
        io_clk_div2  divider (.eclk(eclk), .rst(io_reset), .sclk(clk_lane[side]));

        for (genvar lane = 0; lane < 16; lane++) begin : g_lane
            io_ddr_in_x2 ddr (.d(pad_data[lane]), .eclk(eclk), .sclk(clk_lane[side]),
                              .rst(io_reset), .q(lane_q[lane]));
        end
        io_ddr_in_x2 fco_ddr  (.d(pad_fco), .eclk(eclk), .sclk(clk_lane[side]),
                               .rst(io_reset), .q(fco_q));
        io_ddr_in_x2 sclk_ddr (.d(pad_sclk_ret), .eclk(eclk), .sclk(clk_lane[side]),
                               .rst(io_reset), .q(sclk_ret_q));

        // Lane domain reset, asserted at once and released on the lane clock
        always @(posedge clk_lane[side] or negedge side_reset_n[side])
            if (!side_reset_n[side]) reset_chain <= 2'b00;
            else                     reset_chain <= {reset_chain[0], 1'b1};
        assign rst_lane_n[side] = reset_chain[1];

        fe_side #(.CLOCK_RETURN_BITS(RETURN_BITS)) dut (
            .clk_lane          (clk_lane[side]),
            .rst_lane_n        (rst_lane_n[side]),
            .lane_q            (lane_q),
            .fco_q             (fco_q),
            .sclk_ret_q        (sclk_ret_q),
            .sample_count_gray (sample_count_gray),
            .start_tag         (start_tag),
            .start_toggle      (start_toggle),
            .side_hold         (side_hold[side]),
            .capture_req       (capture_req),
            .window_busy       (window_busy),
            .window_start      (side_window_start),
            .window_width      (side_window_width),
            .window_guard      (side_window_guard),
            .alive_toggle      (alive_toggle[side]),
            .side_aligned      (side_aligned[side]),
            .side_failed       (side_failed[side]),
            .capture_ack       (capture_ack[side]),
            .fill_gray         (fill_gray[side]),
            .measure_toggle    (measure_toggle[side]),
            .arrival_bits      (arrival_bits[side]),
            .sample_offset     (sample_offset[side]),
            .clock_restart     (clock_restart[side]),
            .sram_a_en         (sram_a_en[side]),
            .sram_a_addr       (sram_a_addr[side]),
            .sram_a_wdata      (sram_a_wdata[side])
        );
    end

    // ------------------------------------------------------------------------
    // Sample SRAM and capture control
    // ------------------------------------------------------------------------
    logic [31:0]       sram_b_en, sram_b_we;
    logic [31:0][9:0]  sram_b_addr;
    logic [31:0][35:0] sram_b_wdata, sram_b_rdata;

    sample_sram sram (
        .clk_lane_l     (clk_lane[0]),
        .rst_lane_l_n   (rst_lane_n[0]),
        .sram_a_en_l    (sram_a_en[0]),
        .sram_a_addr_l  (sram_a_addr[0]),
        .sram_a_wdata_l (sram_a_wdata[0]),
        .clk_lane_r     (clk_lane[1]),
        .rst_lane_r_n   (rst_lane_n[1]),
        .sram_a_en_r    (sram_a_en[1]),
        .sram_a_addr_r  (sram_a_addr[1]),
        .sram_a_wdata_r (sram_a_wdata[1]),
        .clk_core       (clk_core),
        .sram_b_en      (sram_b_en),
        .sram_b_we      (sram_b_we),
        .sram_b_addr    (sram_b_addr),
        .sram_b_wdata   (sram_b_wdata),
        .sram_b_rdata   (sram_b_rdata)
    );

    logic        fire_req = 1'b0;
    logic [7:0]  window_guard = 8'(WINDOW_GUARD);
    logic        capture_clean, capture_dropped;
    logic        aligned_l, aligned_r, failed_l, failed_r, guard_l, guard_r;
    logic [31:0] arrival_l, arrival_r;

    capture_ctrl cap (
        .clk_core           (clk_core),
        .rst_core_n         (rst_core_n),
        .rst_lane_l_n       (rst_lane_n[0]),
        .rst_lane_r_n       (rst_lane_n[1]),
        .fire_req           (fire_req),
        .fire_abort         (1'b0),
        .capture_clean      (capture_clean),
        .capture_dropped    (capture_dropped),
        .capture_delay      (12'(CAPTURE_DELAY)),
        .window_start       (8'(WINDOW_START)),
        .window_width       (8'(WINDOW_WIDTH)),
        .window_guard       (window_guard),
        .aligned_l          (aligned_l),
        .aligned_r          (aligned_r),
        .failed_l           (failed_l),
        .failed_r           (failed_r),
        .guard_l            (guard_l),
        .guard_r            (guard_r),
        .arrival_l          (arrival_l),
        .arrival_r          (arrival_r),
        .fire_toggle        (fire_toggle),
        .fire_capture_delay (fire_capture_delay),
        .capture_req        (capture_req),
        .window_busy        (window_busy),
        .side_window_start  (side_window_start),
        .side_window_width  (side_window_width),
        .side_window_guard  (side_window_guard),
        .alive_toggle_l     (alive_toggle[0]),
        .side_aligned_l     (side_aligned[0]),
        .side_failed_l      (side_failed[0]),
        .capture_ack_l      (capture_ack[0]),
        .fill_gray_l        (fill_gray[0]),
        .measure_toggle_l   (measure_toggle[0]),
        .arrival_bits_l     (arrival_bits[0]),
        .sample_offset_l    (sample_offset[0]),
        .side_hold_l        (side_hold[0]),
        .alive_toggle_r     (alive_toggle[1]),
        .side_aligned_r     (side_aligned[1]),
        .side_failed_r      (side_failed[1]),
        .capture_ack_r      (capture_ack[1]),
        .fill_gray_r        (fill_gray[1]),
        .measure_toggle_r   (measure_toggle[1]),
        .arrival_bits_r     (arrival_bits[1]),
        .sample_offset_r    (sample_offset[1]),
        .side_hold_r        (side_hold[1])
    );

    // ------------------------------------------------------------------------
    // Monitors
    // ------------------------------------------------------------------------
    int errors = 0;
    int transmit_count = -1;
    int drops = 0;
    int cleans = 0;
    logic in_firing = 1'b0;
    logic transmitted = 1'b0;

    function automatic int gray_to_binary(input logic [15:0] gray);
        logic [15:0] binary;
        for (int bit_index = 0; bit_index < 16; bit_index++)
            binary[bit_index] = ^(gray >> bit_index);
        return int'(binary);
    endfunction

    // tx_sync rises in the middle of count N_tx
    always @(posedge tx_sync_l) begin
        #1;
        transmit_count = gray_to_binary(sample_count_gray);
        transmitted    = 1'b1;
        if (!tx_sync_r || clk_sample) begin
            errors++;
            $display("%t tx_sync: not on the falling edge on both sides", $realtime);
        end
    end

    // The core copy of the fill index stays at zero until the trigger
    always @(posedge clk_core) begin
        if (capture_clean) cleans++;
        if (capture_dropped) drops++;
        if (in_firing && !transmitted && (cap.fill[0] != 0 || cap.fill[1] != 0)) begin
            errors++;
            $display("%t fill index %0d %0d seen before the trigger", $realtime, cap.fill[0], cap.fill[1]);
        end
    end

    // Guard events, transmits and divider start phases
    int guard_count [2] = '{0, 0};
    int transmits = 0;
    int phase_seen [2][2] = '{'{0, 0}, '{0, 0}};

    always @(posedge clk_core) begin
        if (guard_l) guard_count[0]++;
        if (guard_r) guard_count[1]++;
    end

    always @(posedge tx_sync_l) transmits++;

    for (genvar side = 0; side < 2; side++) begin : g_phase_probe
        initial forever begin
            int edges;
            @(negedge g_side[side].io_reset);
            edges = 0;
            while (edges < 4) begin
                @(posedge g_side[side].eclk);
                edges++;
                #0.1;
                if (clk_lane[side]) break;
            end
            if (edges == 1 || edges == 2)
                phase_seen[side][edges - 1]++;
            else begin
                errors++;
                $display("%t side %0d: divider output not running after its release", $realtime, side);
            end
        end
    end

    // Which check caught a fault
    for (genvar side = 0; side < 2; side++) begin : g_fault_log
        logic hold_last = 1'b0;
        always @(posedge clk_lane[side])
            if (g_side[side].dut.fault) begin
                string causes;
                causes = "";
                if (g_side[side].dut.fco_fault)    causes = {causes, " FCO"};
                if (g_side[side].dut.tag_fault)    causes = {causes, " tag-step"};
                if (g_side[side].dut.edge_fault)   causes = {causes, " SCLK_RET"};
                if (g_side[side].dut.start_fault)  causes = {causes, " start-missed"};
                if (g_side[side].dut.measure_done) causes = {causes, " guard"};
                $display("%t side %0d fault:%s", $realtime, side, causes);
            end
        always @(posedge clk_core) begin
            if (side_hold[side] && !hold_last)
                $display("%t side %0d held by the core: lane clock lost or WINDOW change", $realtime, side);
            hold_last <= side_hold[side];
        end
    end

    // ------------------------------------------------------------------------
    // Line sequencer stand-in
    // ------------------------------------------------------------------------
    // result: 1 clean, 0 dropped, -1 time-out
    task automatic fire(output int result, input real timeout_ns);
        real limit;
        @(negedge clk_core);
        fire_req    = 1'b1;
        in_firing   = 1'b1;
        transmitted = 1'b0;
        @(negedge clk_core);
        fire_req = 1'b0;
        limit = $realtime + timeout_ns;
        result = -1;
        while ($realtime < limit) begin
            @(posedge clk_core);
            if (capture_clean) begin result = 1; break; end
            if (capture_dropped) begin result = 0; break; end
        end
        in_firing = 1'b0;
    endtask

    // Every stored sample against the ADC model
    task automatic check_capture(input string what);
        int first;
        int mismatches = 0;
        first = transmit_count + CAPTURE_DELAY;
        for (int address = 0; address < 1024; address++) begin
            @(negedge clk_core);
            sram_b_en   = '1;
            sram_b_we   = '0;
            sram_b_addr = {32{10'(address)}};
            @(posedge clk_core);
            #1;
            for (int channel = 0; channel < 32; channel++) begin
                for (int slot = 0; slot < 3; slot++) begin
                    logic [11:0] expected;
                    logic [11:0] got;
                    logic [35:0] entry;
                    int          count;
                    count = first + 3 * address + slot;
                    expected = (channel < 16) ? g_side[0].adc.sample_value(count & 16'hffff, channel)
                                              : g_side[1].adc.sample_value(count & 16'hffff, channel - 16);
                    entry = sram_b_rdata[channel];
                    got = entry[12 * slot +: 12];
                    if (got !== expected) begin
                        if (mismatches == 0)
                            for (int shift = -32; shift <= 32; shift++)
                                if (got === ((channel < 16) ? g_side[0].adc.sample_value((count + shift) & 16'hffff, channel)
                                                            : g_side[1].adc.sample_value((count + shift) & 16'hffff, channel - 16)))
                                    $display("%t %s: channel %0d holds sample %0d at place %0d, shifted by %0d", $realtime,
                                             what, channel, count + shift, count - first, shift);
                        mismatches++;
                        if (mismatches <= 4)
                            $display("%t %s: channel %0d sample %0d got %h expected %h", $realtime,
                                     what, channel, count - first, got, expected);
                    end
                end
            end
        end
        @(negedge clk_core);
        sram_b_en = '0;
        if (mismatches != 0) begin
            errors++;
            $display("%t %s: %0d samples differ", $realtime, what, mismatches);
        end
    endtask

    // Reset one side's I/O cells and lane domain with a chosen divider phase
    task automatic reset_side(input int side, input int phase);
        side_reset_n[side] = 1'b0;
        if (side == 0) g_side[0].divider.start_phase = phase;
        else           g_side[1].divider.start_phase = phase;
        #50;
        side_reset_n[side] = 1'b1;
    endtask

    // Round trip of one side's words from the count change, in bit periods
    task automatic set_arrival(input int side, input real arrival_bits_wanted);
        if (side == 0) g_side[0].adc.data_ns = arrival_bits_wanted * BIT_NS - g_side[0].adc.clock_out_ns;
        else           g_side[1].adc.data_ns = arrival_bits_wanted * BIT_NS - g_side[1].adc.clock_out_ns;
    endtask

    // Wait for a measurement outcome on one side. FAILED keeps its value
    // until the next measurement, so a failure is taken from a guard event.
    task automatic wait_side(input int side, output int outcome, input real timeout_ns);
        real limit;
        int  guards;
        limit = $realtime + timeout_ns;
        outcome = -1;
        guards = guard_count[side];
        #2000;
        while ($realtime < limit) begin
            @(posedge clk_core);
            if (side == 0 ? aligned_l : aligned_r) begin outcome = 1; break; end
            if (guard_count[side] != guards) begin outcome = 0; break; end
        end
        if (outcome == 0 && !(side == 0 ? failed_l : failed_r)) begin
            errors++;
            $display("%t side %0d: guard event without FAILED", $realtime, side);
        end
    endtask

    task automatic wait_both_aligned(input real timeout_ns);
        real limit;
        limit = $realtime + timeout_ns;
        while ($realtime < limit && !(aligned_l && aligned_r))
            @(posedge clk_core);
        if (!(aligned_l && aligned_r)) begin
            errors++;
            $display("%t sides not aligned", $realtime);
        end
    endtask

    // Suppress DCO edges for a number of DCO periods from the next rising edge
    task automatic dco_gap(input int side, input real length_ns);
        real from;
        if (side == 0) @(posedge g_side[0].pad_dco);
        else           @(posedge g_side[1].pad_dco);
        from = $realtime + 2.0 * BIT_NS - 0.2;
        if (side == 0) begin
            g_side[0].adc.block_from = from;
            g_side[0].adc.block_to   = from + length_ns;
        end else begin
            g_side[1].adc.block_from = from;
            g_side[1].adc.block_to   = from + length_ns;
        end
    endtask

    // ------------------------------------------------------------------------
    // Tests
    // ------------------------------------------------------------------------
    string test_name;
    bit    plant;
    int    points;

    // Random starting phases, both divider phases, every capture checked
    task automatic test_align();
        int iterations;
        int result;
        if (!$value$plusargs("iterations=%d", iterations)) iterations = 8;
        for (int iteration = 0; iteration < iterations; iteration++) begin
            real left_arrival, right_arrival;
            left_arrival  = WINDOW_START + 1.0 + ($urandom % 600) / 100.0;
            right_arrival = WINDOW_START + 1.0 + ($urandom % 600) / 100.0;
            // A WINDOW change alone must hold both sides and realign them
            if (iteration == 1) begin
                left_arrival  = g_side[0].adc.data_ns / BIT_NS + g_side[0].adc.clock_out_ns / BIT_NS;
                right_arrival = g_side[1].adc.data_ns / BIT_NS + g_side[1].adc.clock_out_ns / BIT_NS;
                window_guard = window_guard - 1'b1;
                #2000;
                if (aligned_l || aligned_r) begin
                    errors++;
                    $display("%t WINDOW change: sides still aligned", $realtime);
                end
            end else begin
                set_arrival(0, left_arrival);
                set_arrival(1, right_arrival);
                fork
                    reset_side(0, iteration % 2);
                    reset_side(1, (iteration / 2) % 2);
                join
                #2000;
            end
            wait_both_aligned(300000);
            $display("%t align %0d: arrival %0.2f %0.2f bits, phases %0d %0d, offsets %0d %0d, measured %0d %0d",
                     $realtime, iteration, left_arrival, right_arrival, iteration % 2, (iteration / 2) % 2,
                     $signed(arrival_l[23:8]), $signed(arrival_r[23:8]), arrival_l[7:0], arrival_r[7:0]);
            if (plant && iteration == 0)
                g_side[0].adc.plant_count = gray_to_binary(sample_count_gray) + 64 + CAPTURE_DELAY + 500;
            fire(result, 200000);
            if (result != 1) begin
                errors++;
                $display("%t align %0d: capture result %0d", $realtime, iteration, result);
            end else
                check_capture($sformatf("align %0d", iteration));
        end
    endtask

    // Left arrival across the window and both guard bands
    task automatic test_sweep();
        real low, high, step, arrival;
        int  index = 0;
        int  outcome, result;
        int  aligned_count = 0, failed_count = 0;
        if (!$value$plusargs("points=%d", points)) points = 36;
        low  = WINDOW_START - WINDOW_GUARD - 0.5;
        high = WINDOW_START + WINDOW_WIDTH + WINDOW_GUARD + 0.5;
        step = (high - low) / (points - 1);
        set_arrival(1, WINDOW_START + 3.0);
        for (int point = 0; point < points; point++) begin
            for (int phase = 0; phase < 2; phase++) begin
                begin
                    arrival = low + point * step;
                    set_arrival(0, arrival);
                    reset_side(0, phase);
                    wait_side(0, outcome, 300000);
                    if (outcome == 1) begin
                        aligned_count++;
                        if (plant && index == 0)
                            g_side[0].adc.plant_count = gray_to_binary(sample_count_gray) + 64 + CAPTURE_DELAY + 900;
                        index++;
                        wait_both_aligned(300000);
                        fire(result, 200000);
                        if (result != 1) begin
                            errors++;
                            $display("%t sweep %0.2f: capture result %0d", $realtime, arrival, result);
                        end else
                            check_capture($sformatf("sweep %0.2f phase %0d", arrival, phase));
                    end else if (outcome == 0) begin
                        failed_count++;
                    end else begin
                        errors++;
                        $display("%t sweep %0.2f: no outcome", $realtime, arrival);
                    end

                    // Inside the window by a bit it must align, inside a guard band it must fail
                    if (arrival >= WINDOW_START + 1.0 && arrival <= WINDOW_START + WINDOW_WIDTH - 1.0 && outcome != 1) begin
                        errors++;
                        $display("%t sweep %0.2f: refused inside the window", $realtime, arrival);
                    end
                    if ((arrival <= WINDOW_START - 1.0 || arrival >= WINDOW_START + WINDOW_WIDTH + 1.0) && outcome != 0) begin
                        errors++;
                        $display("%t sweep %0.2f: accepted in a guard band", $realtime, arrival);
                    end
                    $display("%t sweep %0.2f bits phase %0d: %s, measured %0d, offset %0d", $realtime, arrival, phase,
                             outcome == 1 ? "aligned" : outcome == 0 ? "failed" : "none",
                             g_side[0].dut.arrival_bits, $signed(g_side[0].dut.sample_offset));
                end
            end
        end
        if (failed_r || guard_count[1] != 0) begin
            errors++;
            $display("sweep: right side marked failed by the left sweep");
        end
        $display("sweep: %0d aligned, %0d failed, %0d guard events", aligned_count, failed_count, guard_count[0]);
        if (aligned_count == 0 || failed_count == 0) begin
            errors++;
            $display("sweep: both outcomes expected");
        end
    endtask

    // DCO gaps mid-firing, dropped and then captured again
    task automatic test_gap();
        int gaps [4] = '{1, 3, 6, 12};
        int result;
        int first_gap;
        int last_gap;
        if (!$value$plusargs("first_gap=%d", first_gap)) first_gap = 0;
        if (!$value$plusargs("last_gap=%d", last_gap)) last_gap = 3;
        if (plant)
            force g_side[0].dut.tag_fault = 1'b0;
        for (int index = first_gap; index <= last_gap; index++) begin
            int side;
            side = plant ? 0 : index % 2;
            wait_both_aligned(300000);
            fork
                fire(result, 200000);
                begin
                    #30000;
                    dco_gap(side, (plant ? 6 : gaps[index]) * 2.0 * BIT_NS);
                end
            join
            $display("%t gap of %0d periods on side %0d: result %0d", $realtime, gaps[index], side, result);
            if (result != 0) begin
                errors++;
                $display("%t gap of %0d periods: firing not dropped", $realtime, gaps[index]);
                if (result == 1) check_capture("gap, not dropped");
            end
            fire(result, 400000);
            if (result != 1) begin
                errors++;
                $display("%t gap of %0d periods: re-fire result %0d", $realtime, gaps[index], result);
            end else
                check_capture($sformatf("re-fire after gap %0d", gaps[index]));
        end
    endtask

    // DCO stopped for 1 us on the left, then for the long stop on the right
    task automatic test_stop();
        real long_stop_ns;
        int  result;
        int  sides;
        if (!$value$plusargs("long_stop_ns=%f", long_stop_ns)) long_stop_ns = 1.0e6;
        if (!$value$plusargs("sides=%d", sides)) sides = 2;
        for (int side = 0; side < sides; side++) begin
            real length;
            length = (side == 0) ? 1000.0 : long_stop_ns;
            wait_both_aligned(300000);
            fork
                fire(result, 200000);
                begin
                    #30000;
                    dco_gap(side, length);
                end
            join
            $display("%t stop of %0.0f ns on side %0d: result %0d", $realtime, length, side, result);
            if (result != 0) begin
                errors++;
                $display("%t stop on side %0d: firing not dropped", $realtime, side);
            end
            if (plant && side == 0)
                fork
                    begin
                        @(posedge tx_sync_l);
                        #1;
                        g_side[1].adc.plant_count = gray_to_binary(sample_count_gray) + CAPTURE_DELAY + 1500;
                    end
                join_none
            fire(result, length + 400000);
            if (result != 1) begin
                errors++;
                $display("%t stop on side %0d: re-fire result %0d", $realtime, side, result);
            end else
                check_capture($sformatf("re-fire after stop on side %0d", side));
        end
    endtask

    // Back-to-back lines at the latest arrival in the window
    task automatic test_clear();
        int result;
        int lines;
        set_arrival(0, WINDOW_START + WINDOW_WIDTH - 1.2);
        set_arrival(1, WINDOW_START + WINDOW_WIDTH - 1.2);
        fork
            reset_side(0, 0);
            reset_side(1, 1);
        join
        #2000;
        wait_both_aligned(300000);
        if (plant)
            force cap.hold_fill = 1'b0;
        if (!$value$plusargs("lines=%d", lines)) lines = 3;
        for (int line = 0; line < lines; line++) begin
            fire(result, 200000);
            if (result != 1) begin
                errors++;
                $display("%t line %0d: capture result %0d", $realtime, line, result);
            end
            if (line == lines - 1 && result == 1)
                check_capture("last line");
        end
    endtask

    // No unknown status while a side has neither reset edge nor lane clock
    task automatic test_x();
        logic [31:0] status_bits;
        if (plant)
            force cap.failed[0] = 1'bx;
        for (int step = 0; step < 200; step++) begin
            #100;
            if ((^{aligned_l, aligned_r, failed_l, failed_r, guard_l, guard_r,
                   capture_clean, capture_dropped, arrival_l, arrival_r}) === 1'bx) begin
                errors++;
                if (errors <= 4)
                    $display("%t unknown status before the lane clocks run: aligned %b%b failed %b%b",
                             $realtime, aligned_l, aligned_r, failed_l, failed_r);
            end
        end
        if (plant)
            release cap.failed[0];
        rst_sample_n = 1'b1;
        wait_both_aligned(400000);
        status_bits = {aligned_l, aligned_r, failed_l, failed_r};
        if ((^status_bits) === 1'bx || failed_l || failed_r) begin
            errors++;
            $display("%t status after alignment: aligned %b%b failed %b%b", $realtime,
                     aligned_l, aligned_r, failed_l, failed_r);
        end
    endtask

    // Random divider phase on both sides, every realignment restarts it
    task automatic test_phases();
        int realignments;
        int result;
        if (!$value$plusargs("realignments=%d", realignments)) realignments = 10;
        if (plant)
            force g_side[0].dut.clock_restart = 1'b0;
        g_side[0].divider.start_phase = 2;
        g_side[1].divider.start_phase = 2;
        wait_both_aligned(300000);
        phase_seen = '{'{0, 0}, '{0, 0}};
        for (int round = 0; round < realignments; round++) begin
            window_guard = (window_guard == 8'd2) ? 8'd1 : 8'd2;
            #2000;
            wait_both_aligned(400000);
        end
        for (int side = 0; side < 2; side++) begin
            $display("phases: side %0d divider released %0d times with phase 0, %0d with phase 1",
                     side, phase_seen[side][0], phase_seen[side][1]);
            if (phase_seen[side][0] + phase_seen[side][1] < realignments ||
                phase_seen[side][0] == 0 || phase_seen[side][1] == 0) begin
                errors++;
                $display("phases: side %0d did not meet both divider phases over %0d realignments",
                         side, realignments);
            end
        end
        fire(result, 200000);
        if (result != 1) begin
            errors++;
            $display("%t phases: capture result %0d", $realtime, result);
        end else
            check_capture("after the phase rounds");
    endtask

    // Sample reset in mid-capture: one drop, no launch before realignment
    task automatic test_sample_reset();
        int result;
        int first_trigger;
        if (plant)
            force tx.fire_settle = 2'd3;
        wait_both_aligned(300000);
        first_trigger = transmits;
        fork
            fire(result, 400000);
            begin
                #30000;
                rst_sample_n = 1'b0;
                #20000;
                rst_sample_n = 1'b1;
                #2000;
                while (!(aligned_l && aligned_r)) begin
                    @(posedge clk_core);
                    if (transmits != first_trigger + 1) begin
                        errors++;
                        $display("%t sample reset: trigger %0d launched before both sides realigned",
                                 $realtime, transmits - first_trigger);
                        break;
                    end
                end
            end
        join
        $display("%t sample reset: result %0d, %0d triggers, %0d drops", $realtime, result,
                 transmits - first_trigger, drops);
        if (result != 0 || drops != 1) begin
            errors++;
            $display("%t sample reset: firing in flight not dropped once", $realtime);
        end
        wait_both_aligned(400000);
        fire(result, 200000);
        if (result != 1 || transmits != first_trigger + 2) begin
            errors++;
            $display("%t sample reset: re-fire result %0d after %0d triggers", $realtime, result,
                     transmits - first_trigger);
        end else
            check_capture("re-fire after the sample reset");
    endtask

    // Core reset in mid-capture: no launch before both sides realign
    task automatic test_core_reset();
        int result;
        int first_trigger;
        if (plant)
            force tx.fire_settle = 2'd3;
        wait_both_aligned(300000);
        first_trigger = transmits;
        fork
            fire(result, 30000);
            begin
                #30000;
                rst_core_n = 1'b0;
                #20000;
                rst_core_n = 1'b1;
                #2000;
                while (!(aligned_l && aligned_r)) begin
                    @(posedge clk_core);
                    if (transmits != first_trigger + 1) begin
                        errors++;
                        $display("%t core reset: trigger %0d launched before both sides realigned",
                                 $realtime, transmits - first_trigger);
                        break;
                    end
                end
            end
        join
        fire(result, 200000);
        if (result != 1 || transmits != first_trigger + 2) begin
            errors++;
            $display("%t core reset: fire result %0d after %0d triggers", $realtime, result,
                     transmits - first_trigger);
        end else
            check_capture("fire after the core reset");
    endtask

    initial begin
        sram_b_en    = '0;
        sram_b_we    = '0;
        sram_b_addr  = '0;
        sram_b_wdata = '0;
        plant = $test$plusargs("plant_fault");
        if (!$value$plusargs("test=%s", test_name)) test_name = "align";

        set_arrival(0, WINDOW_START + 4.0);
        set_arrival(1, WINDOW_START + 2.0);

        // Every reset is asserted with an edge so that four-state runs start
        // clean, except the lane resets of the four-state test, which start
        // low with no edge as the reset synchronizers of the top level do.
        #1;
        rst_sample_n = 1'b0;
        rst_core_n   = 1'b0;
        if (test_name != "x")
            side_reset_n = 2'b00;
        #100;
        if (test_name != "x")
            rst_sample_n = 1'b1;
        rst_core_n   = 1'b1;
        #200;
        side_reset_n = 2'b11;

        if (test_name == "align")             test_align();
        else if (test_name == "sweep")        test_sweep();
        else if (test_name == "gap")          test_gap();
        else if (test_name == "stop")         test_stop();
        else if (test_name == "clear")        test_clear();
        else if (test_name == "x")            test_x();
        else if (test_name == "phases")       test_phases();
        else if (test_name == "sample_reset") test_sample_reset();
        else if (test_name == "core_reset")   test_core_reset();
        else begin
            errors++;
            $display("unknown test %s", test_name);
        end

        $display("%s: %0d clean, %0d dropped, %0d errors", test_name, cleans, drops, errors);
        if (errors == 0)
            $display("PASS tb_frontend %s", test_name);
        else
            $display("FAIL tb_frontend %s", test_name);
        $finish;
    end

    // Watchdog on the whole run
    initial begin
        #50ms;
        $display("FAIL tb_frontend %s: run time-out", test_name);
        $finish;
    end

endmodule
