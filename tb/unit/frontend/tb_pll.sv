// ============================================================================
// tb_pll.sv
// PLL simulation model periods and lock
// ============================================================================

`timescale 1ns / 1ps

module tb_pll;

    logic clk_ref = 1'b0;
    logic rst     = 1'b1;
    logic clk_core, clk_sdram, clk_sample, locked;
    int   errors  = 0;

    always #20 clk_ref = ~clk_ref;

    pll_core pll (
        .clk_ref    (clk_ref),
        .rst        (rst),
        .clk_core   (clk_core),
        .clk_sdram  (clk_sdram),
        .clk_sample (clk_sample),
        .locked     (locked)
    );

    // Average period over 64 rising edges
    task automatic measure(input string name, input int which, input real expected);
        real first, period;
        case (which)
            0: @(posedge clk_core);
            1: @(posedge clk_sdram);
            default: @(posedge clk_sample);
        endcase
        first = $realtime;
        repeat (64)
            case (which)
                0: @(posedge clk_core);
                1: @(posedge clk_sdram);
                default: @(posedge clk_sample);
            endcase
        period = ($realtime - first) / 64.0;
        if (period < expected - 0.01 || period > expected + 0.01) begin
            errors++;
            $display("%s: period %0.3f ns, expected %0.3f ns", name, period, expected);
        end
    endtask

    initial begin
        real expected_sample;
        expected_sample = $test$plusargs("plant_fault") ? 20.0 : 25.0;

        #100;
        rst = 1'b0;
        if (locked !== 1'b0) begin
            errors++;
            $display("locked before the reference ran");
        end
        wait (locked === 1'b1);
        measure("clk_core", 0, 20.0);
        measure("clk_sdram", 1, 7.5);
        measure("clk_sample", 2, expected_sample);

        if (errors == 0)
            $display("PASS tb_pll");
        else
            $display("FAIL tb_pll: %0d errors", errors);
        $finish;
    end

endmodule
