// ============================================================================
// primitives_tb.sv
// Self-checking testbench of the ECP5 primitive models
// ============================================================================

`timescale 1ns / 1ps

module primitives_tb;

    integer errors = 0;

    task automatic expect_close(input string name, input realtime value, input realtime wanted);
        if (value < wanted - 0.01 || value > wanted + 0.01) begin
            $display("FAIL %s: %0.3f ns, expected %0.3f ns", name, value, wanted);
            errors = errors + 1;
        end
    endtask

    // ------------------------------------------------------------------------
    // PLL with the core settings
    // ------------------------------------------------------------------------

    logic clk_ref = 1'b0;
    logic clk_core, clk_sdram, clk_sample, locked;

    always #20 clk_ref = ~clk_ref;

    EHXPLLL #(
        .CLKI_DIV(1), .CLKFB_DIV(2), .FEEDBK_PATH("CLKOP"),
        .CLKOP_DIV(16), .CLKOS_DIV(6), .CLKOS2_DIV(20),
        .CLKOS_ENABLE("ENABLED"), .CLKOS2_ENABLE("ENABLED")
    ) pll (
        .CLKI(clk_ref), .CLKFB(clk_core), .RST(1'b0), .STDBY(1'b0),
        .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0),
        .PHASELOADREG(1'b0), .PLLWAKESYNC(1'b0),
        .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
        .CLKOP(clk_core), .CLKOS(clk_sdram), .CLKOS2(clk_sample), .CLKOS3(),
        .LOCK(locked), .INTLOCK(), .REFCLK(), .CLKINTFB()
    );

    // ------------------------------------------------------------------------
    // Edge clock, divider and DDR cells
    // ------------------------------------------------------------------------

    logic dco = 1'b0;
    logic eclk, lane_clk;
    logic lane_bit = 1'b0;
    logic [3:0] word;
    logic ddr_out;

    always #2.0835 dco = ~dco;

    ECLKSYNCB eclk_sync (.ECLKI(dco), .STOP(1'b0), .ECLKO(eclk));
    CLKDIVF #(.DIV("2.0")) divider (.CLKI(eclk), .RST(1'b0), .ALIGNWD(1'b0), .CDIVX(lane_clk));
    IDDRX2F ddr_in (.D(lane_bit), .SCLK(lane_clk), .ECLK(eclk), .RST(1'b0), .ALIGNWD(1'b0),
                    .Q3(word[3]), .Q2(word[2]), .Q1(word[1]), .Q0(word[0]));
    ODDRX1F ddr_out_cell (.SCLK(lane_clk), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(ddr_out));

    // Bit n of a repeating 0001 pattern is driven just after each bit clock edge
    integer bit_count = 0;
    always @(eclk) begin
        #0.5 lane_bit = (bit_count % 4) == 0;
        bit_count = bit_count + 1;
    end

    // ------------------------------------------------------------------------
    // Multiplier
    // ------------------------------------------------------------------------

    logic [17:0] a, b;
    logic        signed_a, signed_b;
    logic [35:0] product;

    MULT18X18D multiplier (
        .A17(a[17]), .A16(a[16]), .A15(a[15]), .A14(a[14]), .A13(a[13]), .A12(a[12]),
        .A11(a[11]), .A10(a[10]), .A9(a[9]), .A8(a[8]), .A7(a[7]), .A6(a[6]),
        .A5(a[5]), .A4(a[4]), .A3(a[3]), .A2(a[2]), .A1(a[1]), .A0(a[0]),
        .B17(b[17]), .B16(b[16]), .B15(b[15]), .B14(b[14]), .B13(b[13]), .B12(b[12]),
        .B11(b[11]), .B10(b[10]), .B9(b[9]), .B8(b[8]), .B7(b[7]), .B6(b[6]),
        .B5(b[5]), .B4(b[4]), .B3(b[3]), .B2(b[2]), .B1(b[1]), .B0(b[0]),
        .SIGNEDA(signed_a), .SIGNEDB(signed_b),
        .P35(product[35]), .P34(product[34]), .P33(product[33]), .P32(product[32]),
        .P31(product[31]), .P30(product[30]), .P29(product[29]), .P28(product[28]),
        .P27(product[27]), .P26(product[26]), .P25(product[25]), .P24(product[24]),
        .P23(product[23]), .P22(product[22]), .P21(product[21]), .P20(product[20]),
        .P19(product[19]), .P18(product[18]), .P17(product[17]), .P16(product[16]),
        .P15(product[15]), .P14(product[14]), .P13(product[13]), .P12(product[12]),
        .P11(product[11]), .P10(product[10]), .P9(product[9]), .P8(product[8]),
        .P7(product[7]), .P6(product[6]), .P5(product[5]), .P4(product[4]),
        .P3(product[3]), .P2(product[2]), .P1(product[1]), .P0(product[0])
    );

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    // Last period of every clock
    realtime core_edge, sdram_edge, sample_edge, lane_edge;
    realtime core_period, sdram_period, sample_period, lane_period;

    always @(posedge clk_core)   begin core_period   = $realtime - core_edge;   core_edge   = $realtime; end
    always @(posedge clk_sdram)  begin sdram_period  = $realtime - sdram_edge;  sdram_edge  = $realtime; end
    always @(posedge clk_sample) begin sample_period = $realtime - sample_edge; sample_edge = $realtime; end
    always @(posedge lane_clk)   begin lane_period   = $realtime - lane_edge;   lane_edge   = $realtime; end

    initial begin
        a = -18'sd1234; b = 18'sd567; signed_a = 1'b1; signed_b = 1'b1;
        #1;
        if ($signed(product) != -36'sd699678) begin
            $display("FAIL signed product %0d", $signed(product));
            errors = errors + 1;
        end
        a = 18'h3FFFF; b = 18'd2; signed_a = 1'b0; signed_b = 1'b0;
        #1;
        if (product != 36'h7FFFE) begin
            $display("FAIL unsigned product %h", product);
            errors = errors + 1;
        end

        wait (locked);
        #200;
        expect_close("CLKOP", core_period, 20.0);
        expect_close("CLKOS", sdram_period, 7.5);
        expect_close("CLKOS2", sample_period, 25.0);
        expect_close("CDIVX", lane_period, 8.334);

        // The single 1 of each four bits lands in the same slot every word
        repeat (4) @(posedge lane_clk);
        #0.1;
        if ($countones(word) != 1) begin
            $display("FAIL DDR word %b", word);
            errors = errors + 1;
        end
        @(posedge lane_clk) #0.5;
        if (ddr_out !== 1'b1) begin
            $display("FAIL DDR output %b while SCLK is high", ddr_out);
            errors = errors + 1;
        end

        if (errors == 0)
            $display("PASS primitive models");
        $finish;
    end

endmodule
