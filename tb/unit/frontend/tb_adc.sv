// ============================================================================
// tb_adc.sv
// Bit-level model of one 16-channel ADC front end
// ============================================================================

`timescale 1ns / 1ps

module tb_adc #(
    parameter int SIDE = 0
) (
    input  logic        sclk,
    input  logic [15:0] count_gray,
    output logic [15:0] data,
    output logic        fco,
    output logic        sclk_ret,
    output logic        dco
);

    localparam real SAMPLE_NS = 25.0;
    localparam real BIT_NS    = SAMPLE_NS / 12.0;

    // Timing, all from the ADC clock edge unless stated
    real clock_out_ns  = 3.0;     // FPGA sample clock pin to ADC clock pin
    real clock_back_ns = 2.5;     // ADC clock pin to SCLK_RET at the FPGA
    real data_ns       = 205.0;   // ADC clock pin to first bit at the FPGA
    real jitter_ns     = 0.05;

    // DCO edges falling in [block_from, block_to) are suppressed
    real block_from = -1.0;
    real block_to   = -1.0;

    // A planted fault corrupts one stored sample of one channel
    int  plant_count = -1;
    int  plant_lane  = 3;

    initial begin
        data     = '0;
        fco      = 1'b0;
        sclk_ret = 1'b0;
        dco      = 1'b0;
    end

    function automatic int gray_to_binary(input logic [15:0] gray);
        logic [15:0] binary;
        for (int bit_index = 0; bit_index < 16; bit_index++)
            binary[bit_index] = ^(gray >> bit_index);
        return int'(binary);
    endfunction

    // Sample n of lane c, the same function the testbench checks against
    function automatic logic [11:0] sample_value(input int count, input int lane);
        int unsigned mixed;
        mixed = (32'(count) * 32'd2654435761) ^ (32'(lane + 16 * SIDE) * 32'd40503);
        return mixed[19:8];
    endfunction

    function automatic logic blocked(input real at);
        return (at >= block_from) && (at < block_to);
    endfunction

    // Words and clock edges waiting to leave, in time order
    real word_time [$];
    int  word_count [$];
    real return_time [$];
    event queued;

    // ADC clock edge: label the sample with the count and queue its word
    always @(posedge sclk) begin
        real jitter;
        int  draw;
        #(clock_out_ns);
        draw   = $urandom % 2001;
        jitter = jitter_ns * (draw - 1000) / 1000.0;
        word_time.push_back($realtime + data_ns + jitter);
        word_count.push_back(gray_to_binary(count_gray));
        return_time.push_back($realtime + clock_back_ns);
        -> queued;
    end

    // Returned sample clock
    initial begin
        real at;
        forever begin
            while (return_time.size() == 0) @(queued);
            at = return_time.pop_front();
            if (at > $realtime) #(at - $realtime);
            sclk_ret = 1'b1;
            #(SAMPLE_NS / 2.0);
            sclk_ret = 1'b0;
        end
    end

    // One word on every lane, MSB first, DCO edges in the bit centres
    initial begin
        logic [191:0] word;
        real          start;
        int           count;
        forever begin
            while (word_count.size() == 0) @(queued);
            start = word_time.pop_front();
            count = word_count.pop_front();
            for (int lane = 0; lane < 16; lane++) begin
                word[12 * lane +: 12] = sample_value(count, lane);
                if (count == plant_count && lane == plant_lane)
                    word[12 * lane +: 12] = ~sample_value(count, lane);
            end
            // A word overtaken by a shorter delay setting is dropped
            if (start < $realtime - 0.5)
                continue;
            if (start > $realtime) #(start - $realtime);
            start = $realtime;
            for (int bit_index = 0; bit_index < 12; bit_index++) begin
                for (int lane = 0; lane < 16; lane++)
                    data[lane] = word[12 * lane + 11 - bit_index];
                fco = (bit_index < 6);
                #(BIT_NS / 2.0);
                if (!blocked($realtime))
                    dco = (bit_index % 2 == 0);
                #(start + (bit_index + 1) * BIT_NS - $realtime);
            end
        end
    end

endmodule
