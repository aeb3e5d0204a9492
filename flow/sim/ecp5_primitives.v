// ============================================================================
// ecp5_primitives.v
// Simulation models of ECP5 clock, I/O, memory and multiplier primitives
// ============================================================================

`timescale 1ns / 1ps

// ----------------------------------------------------------------------------
// EHXPLLL
// ----------------------------------------------------------------------------

// The VCO runs at CLKI x CLKFB_DIV x (feedback output divider) / CLKI_DIV, as
// measured from the reference. Every output starts at lock with its rising
// edge aligned to CLKOP and ignores the phase settings.
module EHXPLLL (
    input  CLKI, CLKFB, PHASESEL1, PHASESEL0, PHASEDIR, PHASESTEP, PHASELOADREG,
    input  STDBY, PLLWAKESYNC, RST, ENCLKOP, ENCLKOS, ENCLKOS2, ENCLKOS3,
    output reg CLKOP, CLKOS, CLKOS2, CLKOS3,
    output reg LOCK,
    output INTLOCK, REFCLK, CLKINTFB
);
    parameter CLKI_DIV = 1;
    parameter CLKFB_DIV = 1;
    parameter CLKOP_DIV = 8;
    parameter CLKOS_DIV = 8;
    parameter CLKOS2_DIV = 8;
    parameter CLKOS3_DIV = 8;
    parameter CLKOP_ENABLE = "ENABLED";
    parameter CLKOS_ENABLE = "DISABLED";
    parameter CLKOS2_ENABLE = "DISABLED";
    parameter CLKOS3_ENABLE = "DISABLED";
    parameter CLKOP_CPHASE = 0;
    parameter CLKOS_CPHASE = 0;
    parameter CLKOS2_CPHASE = 0;
    parameter CLKOS3_CPHASE = 0;
    parameter CLKOP_FPHASE = 0;
    parameter CLKOS_FPHASE = 0;
    parameter CLKOS2_FPHASE = 0;
    parameter CLKOS3_FPHASE = 0;
    parameter FEEDBK_PATH = "CLKOP";
    parameter CLKOP_TRIM_POL = "RISING";
    parameter CLKOP_TRIM_DELAY = 0;
    parameter CLKOS_TRIM_POL = "RISING";
    parameter CLKOS_TRIM_DELAY = 0;
    parameter OUTDIVIDER_MUXA = "DIVA";
    parameter OUTDIVIDER_MUXB = "DIVB";
    parameter OUTDIVIDER_MUXC = "DIVC";
    parameter OUTDIVIDER_MUXD = "DIVD";
    parameter PLL_LOCK_MODE = 0;
    parameter PLL_LOCK_DELAY = 200;
    parameter STDBY_ENABLE = "DISABLED";
    parameter REFIN_RESET = "DISABLED";
    parameter SYNC_ENABLE = "DISABLED";
    parameter INT_LOCK_STICKY = "ENABLED";
    parameter DPHASE_SOURCE = "DISABLED";
    parameter PLLRST_ENA = "DISABLED";
    parameter INTFB_WAKE = "DISABLED";

    localparam LOCK_CYCLES = 64;
    localparam FEEDBACK_DIV = (FEEDBK_PATH == "CLKOS")  ? CLKOS_DIV  :
                              (FEEDBK_PATH == "CLKOS2") ? CLKOS2_DIV :
                              (FEEDBK_PATH == "CLKOS3") ? CLKOS3_DIV : CLKOP_DIV;

    assign INTLOCK  = LOCK;
    assign REFCLK   = CLKI;
    assign CLKINTFB = 1'b0;

    // Reference period and lock
    realtime last_edge;
    real     vco_period;
    integer  ref_count;

    initial begin
        LOCK       = 1'b0;
        last_edge  = 0;
        vco_period = 0;
        ref_count  = 0;
        {CLKOP, CLKOS, CLKOS2, CLKOS3} = 4'b0000;
    end

    always @(posedge CLKI or posedge RST) begin
        if (RST && PLLRST_ENA == "ENABLED") begin
            LOCK      <= 1'b0;
            ref_count <= 0;
        end else if (CLKI) begin
            if (ref_count > 0)
                vco_period = ($realtime - last_edge) * CLKI_DIV / (CLKFB_DIV * FEEDBACK_DIV);
            last_edge = $realtime;
            if (ref_count < LOCK_CYCLES)
                ref_count <= ref_count + 1;
            else
                LOCK <= 1'b1;
        end
    end

    // Outputs
    always begin
        wait (LOCK);
        #(vco_period * CLKOP_DIV / 2.0) CLKOP = LOCK & ~CLKOP;
    end
    always begin
        wait (LOCK);
        #(vco_period * CLKOS_DIV / 2.0) CLKOS = LOCK & ~CLKOS & (CLKOS_ENABLE == "ENABLED");
    end
    always begin
        wait (LOCK);
        #(vco_period * CLKOS2_DIV / 2.0) CLKOS2 = LOCK & ~CLKOS2 & (CLKOS2_ENABLE == "ENABLED");
    end
    always begin
        wait (LOCK);
        #(vco_period * CLKOS3_DIV / 2.0) CLKOS3 = LOCK & ~CLKOS3 & (CLKOS3_ENABLE == "ENABLED");
    end
endmodule

// ----------------------------------------------------------------------------
// Primary network buffer
// ----------------------------------------------------------------------------

module DCCA (input CLKI, input CE, output CLKO);
    assign CLKO = CLKI & CE;
endmodule

// ----------------------------------------------------------------------------
// Edge clock synchronizer and divider
// ----------------------------------------------------------------------------

module ECLKSYNCB (input ECLKI, input STOP, output ECLKO);
    assign ECLKO = ECLKI & ~STOP;
endmodule

// Only the divide-by-two setting is modelled
module CLKDIVF (input CLKI, input RST, input ALIGNWD, output reg CDIVX);
    parameter GSR = "DISABLED";
    parameter DIV = "2.0";

    initial begin
        CDIVX = 1'b0;
        if (DIV != "2.0")
            $display("CLKDIVF: DIV %s is not modelled", DIV);
    end

    always @(posedge CLKI or posedge RST)
        if (RST) CDIVX <= 1'b0;
        else     CDIVX <= ~CDIVX;
endmodule

// ----------------------------------------------------------------------------
// DDR input and output
// ----------------------------------------------------------------------------

// Q0 is the earliest bit. Bit pairs are taken on the falling edge clock, half
// a period before SCLK rises, so the transfer never races the divided clock.
module IDDRX2F (input D, SCLK, ECLK, RST, ALIGNWD, output reg Q3, Q2, Q1, Q0);
    parameter GSR = "ENABLED";

    reg       rise_bit;
    reg [1:0] pair_new;
    reg [1:0] pair_old;

    always @(posedge ECLK)
        rise_bit <= D;

    always @(negedge ECLK) begin
        pair_old <= pair_new;
        pair_new <= {D, rise_bit};
    end

    always @(posedge SCLK or posedge RST)
        if (RST) {Q3, Q2, Q1, Q0} <= 4'b0000;
        else     {Q3, Q2, Q1, Q0} <= {pair_new, pair_old};
endmodule

// Both inputs are taken on the rising edge. D0 leaves while SCLK is high and
// D1 in the low half that follows.
module ODDRX1F (input SCLK, RST, D0, D1, output Q);
    parameter GSR = "ENABLED";

    reg rise_data;
    reg fall_next;
    reg fall_data;

    always @(posedge SCLK or posedge RST)
        if (RST) {rise_data, fall_next} <= 2'b00;
        else     {rise_data, fall_next} <= {D0, D1};

    always @(negedge SCLK or posedge RST)
        if (RST) fall_data <= 1'b0;
        else     fall_data <= fall_next;

    assign Q = SCLK ? rise_data : fall_data;
endmodule

// ----------------------------------------------------------------------------
// DP16KD
// ----------------------------------------------------------------------------

// The 1024 x 18 and 512 x 36 arrangements with unregistered outputs are
// modelled, which are all the wrappers and synth_ecp5 place. In the 36-bit
// arrangement port A writes, port B reads, and the upper half of a word moves
// on the B data pins of either side. Chip selects, output enables and the
// output resets are ignored because every instance ties them off.
module DP16KD (
    input  DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
    input  ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
    input  CEA, OCEA, CLKA, WEA, RSTA, CSA2, CSA1, CSA0,
    output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
    input  DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
    input  ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
    input  CEB, OCEB, CLKB, WEB, RSTB, CSB2, CSB1, CSB0,
    output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);
    parameter DATA_WIDTH_A = 18;
    parameter DATA_WIDTH_B = 18;
    parameter REGMODE_A = "NOREG";
    parameter REGMODE_B = "NOREG";
    parameter RESETMODE = "SYNC";
    parameter ASYNC_RESET_RELEASE = "SYNC";
    parameter CSDECODE_A = "0b000";
    parameter CSDECODE_B = "0b000";
    parameter WRITEMODE_A = "NORMAL";
    parameter WRITEMODE_B = "NORMAL";
    // Pin inversion settings that nextpnr may add, all left at the pin itself
    parameter ADA0MUX = "ADA0", ADA1MUX = "ADA1", ADA2MUX = "ADA2", ADA3MUX = "ADA3";
    parameter ADA4MUX = "ADA4", ADA5MUX = "ADA5", ADA6MUX = "ADA6", ADA7MUX = "ADA7";
    parameter ADA8MUX = "ADA8", ADA9MUX = "ADA9", ADA10MUX = "ADA10", ADA11MUX = "ADA11";
    parameter ADA12MUX = "ADA12", ADA13MUX = "ADA13", ADB0MUX = "ADB0", ADB1MUX = "ADB1";
    parameter ADB2MUX = "ADB2", ADB3MUX = "ADB3", ADB4MUX = "ADB4", ADB5MUX = "ADB5";
    parameter ADB6MUX = "ADB6", ADB7MUX = "ADB7", ADB8MUX = "ADB8", ADB9MUX = "ADB9";
    parameter ADB10MUX = "ADB10", ADB11MUX = "ADB11", ADB12MUX = "ADB12", ADB13MUX = "ADB13";
    parameter DIA0MUX = "DIA0", DIA1MUX = "DIA1", DIA2MUX = "DIA2", DIA3MUX = "DIA3";
    parameter DIA4MUX = "DIA4", DIA5MUX = "DIA5", DIA6MUX = "DIA6", DIA7MUX = "DIA7";
    parameter DIA8MUX = "DIA8", DIA9MUX = "DIA9", DIA10MUX = "DIA10", DIA11MUX = "DIA11";
    parameter DIA12MUX = "DIA12", DIA13MUX = "DIA13", DIA14MUX = "DIA14", DIA15MUX = "DIA15";
    parameter DIA16MUX = "DIA16", DIA17MUX = "DIA17", DIB0MUX = "DIB0", DIB1MUX = "DIB1";
    parameter DIB2MUX = "DIB2", DIB3MUX = "DIB3", DIB4MUX = "DIB4", DIB5MUX = "DIB5";
    parameter DIB6MUX = "DIB6", DIB7MUX = "DIB7", DIB8MUX = "DIB8", DIB9MUX = "DIB9";
    parameter DIB10MUX = "DIB10", DIB11MUX = "DIB11", DIB12MUX = "DIB12", DIB13MUX = "DIB13";
    parameter DIB14MUX = "DIB14", DIB15MUX = "DIB15", DIB16MUX = "DIB16", DIB17MUX = "DIB17";
    parameter DOA0MUX = "DOA0", DOA1MUX = "DOA1", DOA2MUX = "DOA2", DOA3MUX = "DOA3";
    parameter DOA4MUX = "DOA4", DOA5MUX = "DOA5", DOA6MUX = "DOA6", DOA7MUX = "DOA7";
    parameter DOA8MUX = "DOA8", DOA9MUX = "DOA9", DOA10MUX = "DOA10", DOA11MUX = "DOA11";
    parameter DOA12MUX = "DOA12", DOA13MUX = "DOA13", DOA14MUX = "DOA14", DOA15MUX = "DOA15";
    parameter DOA16MUX = "DOA16", DOA17MUX = "DOA17", DOB0MUX = "DOB0", DOB1MUX = "DOB1";
    parameter DOB2MUX = "DOB2", DOB3MUX = "DOB3", DOB4MUX = "DOB4", DOB5MUX = "DOB5";
    parameter DOB6MUX = "DOB6", DOB7MUX = "DOB7", DOB8MUX = "DOB8", DOB9MUX = "DOB9";
    parameter DOB10MUX = "DOB10", DOB11MUX = "DOB11", DOB12MUX = "DOB12", DOB13MUX = "DOB13";
    parameter DOB14MUX = "DOB14", DOB15MUX = "DOB15", DOB16MUX = "DOB16", DOB17MUX = "DOB17";
    parameter CEAMUX = "CEA", CEBMUX = "CEB", CLKAMUX = "CLKA", CLKBMUX = "CLKB";
    parameter CSA0MUX = "CSA0", CSA1MUX = "CSA1", CSA2MUX = "CSA2", CSB0MUX = "CSB0";
    parameter CSB1MUX = "CSB1", CSB2MUX = "CSB2", OCEAMUX = "OCEA", OCEBMUX = "OCEB";
    parameter RSTAMUX = "RSTA", RSTBMUX = "RSTB", WEAMUX = "WEA", WEBMUX = "WEB";
    parameter WID = 0;
    parameter GSR = "ENABLED";
    parameter INIT_DATA = "STATIC";
    parameter [319:0] INITVAL_00 = 320'h0;
    parameter [319:0] INITVAL_01 = 320'h0;
    parameter [319:0] INITVAL_02 = 320'h0;
    parameter [319:0] INITVAL_03 = 320'h0;
    parameter [319:0] INITVAL_04 = 320'h0;
    parameter [319:0] INITVAL_05 = 320'h0;
    parameter [319:0] INITVAL_06 = 320'h0;
    parameter [319:0] INITVAL_07 = 320'h0;
    parameter [319:0] INITVAL_08 = 320'h0;
    parameter [319:0] INITVAL_09 = 320'h0;
    parameter [319:0] INITVAL_0A = 320'h0;
    parameter [319:0] INITVAL_0B = 320'h0;
    parameter [319:0] INITVAL_0C = 320'h0;
    parameter [319:0] INITVAL_0D = 320'h0;
    parameter [319:0] INITVAL_0E = 320'h0;
    parameter [319:0] INITVAL_0F = 320'h0;
    parameter [319:0] INITVAL_10 = 320'h0;
    parameter [319:0] INITVAL_11 = 320'h0;
    parameter [319:0] INITVAL_12 = 320'h0;
    parameter [319:0] INITVAL_13 = 320'h0;
    parameter [319:0] INITVAL_14 = 320'h0;
    parameter [319:0] INITVAL_15 = 320'h0;
    parameter [319:0] INITVAL_16 = 320'h0;
    parameter [319:0] INITVAL_17 = 320'h0;
    parameter [319:0] INITVAL_18 = 320'h0;
    parameter [319:0] INITVAL_19 = 320'h0;
    parameter [319:0] INITVAL_1A = 320'h0;
    parameter [319:0] INITVAL_1B = 320'h0;
    parameter [319:0] INITVAL_1C = 320'h0;
    parameter [319:0] INITVAL_1D = 320'h0;
    parameter [319:0] INITVAL_1E = 320'h0;
    parameter [319:0] INITVAL_1F = 320'h0;
    parameter [319:0] INITVAL_20 = 320'h0;
    parameter [319:0] INITVAL_21 = 320'h0;
    parameter [319:0] INITVAL_22 = 320'h0;
    parameter [319:0] INITVAL_23 = 320'h0;
    parameter [319:0] INITVAL_24 = 320'h0;
    parameter [319:0] INITVAL_25 = 320'h0;
    parameter [319:0] INITVAL_26 = 320'h0;
    parameter [319:0] INITVAL_27 = 320'h0;
    parameter [319:0] INITVAL_28 = 320'h0;
    parameter [319:0] INITVAL_29 = 320'h0;
    parameter [319:0] INITVAL_2A = 320'h0;
    parameter [319:0] INITVAL_2B = 320'h0;
    parameter [319:0] INITVAL_2C = 320'h0;
    parameter [319:0] INITVAL_2D = 320'h0;
    parameter [319:0] INITVAL_2E = 320'h0;
    parameter [319:0] INITVAL_2F = 320'h0;
    parameter [319:0] INITVAL_30 = 320'h0;
    parameter [319:0] INITVAL_31 = 320'h0;
    parameter [319:0] INITVAL_32 = 320'h0;
    parameter [319:0] INITVAL_33 = 320'h0;
    parameter [319:0] INITVAL_34 = 320'h0;
    parameter [319:0] INITVAL_35 = 320'h0;
    parameter [319:0] INITVAL_36 = 320'h0;
    parameter [319:0] INITVAL_37 = 320'h0;
    parameter [319:0] INITVAL_38 = 320'h0;
    parameter [319:0] INITVAL_39 = 320'h0;
    parameter [319:0] INITVAL_3A = 320'h0;
    parameter [319:0] INITVAL_3B = 320'h0;
    parameter [319:0] INITVAL_3C = 320'h0;
    parameter [319:0] INITVAL_3D = 320'h0;
    parameter [319:0] INITVAL_3E = 320'h0;
    parameter [319:0] INITVAL_3F = 320'h0;

    localparam [64*320-1:0] INITVAL = {
        INITVAL_3F, INITVAL_3E, INITVAL_3D, INITVAL_3C, INITVAL_3B, INITVAL_3A, INITVAL_39, INITVAL_38,
        INITVAL_37, INITVAL_36, INITVAL_35, INITVAL_34, INITVAL_33, INITVAL_32, INITVAL_31, INITVAL_30,
        INITVAL_2F, INITVAL_2E, INITVAL_2D, INITVAL_2C, INITVAL_2B, INITVAL_2A, INITVAL_29, INITVAL_28,
        INITVAL_27, INITVAL_26, INITVAL_25, INITVAL_24, INITVAL_23, INITVAL_22, INITVAL_21, INITVAL_20,
        INITVAL_1F, INITVAL_1E, INITVAL_1D, INITVAL_1C, INITVAL_1B, INITVAL_1A, INITVAL_19, INITVAL_18,
        INITVAL_17, INITVAL_16, INITVAL_15, INITVAL_14, INITVAL_13, INITVAL_12, INITVAL_11, INITVAL_10,
        INITVAL_0F, INITVAL_0E, INITVAL_0D, INITVAL_0C, INITVAL_0B, INITVAL_0A, INITVAL_09, INITVAL_08,
        INITVAL_07, INITVAL_06, INITVAL_05, INITVAL_04, INITVAL_03, INITVAL_02, INITVAL_01, INITVAL_00
    };

    wire [17:0] dia = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
    wire [17:0] dib = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
    wire [13:0] ada = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
    wire [13:0] adb = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
    reg  [17:0] doa;
    reg  [17:0] dob;
    reg  [17:0] memory [0:1023];

    assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = doa;
    assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = dob;

    integer word;
    initial begin
        for (word = 0; word < 1024; word = word + 1)
            memory[word] = INITVAL[(word / 16) * 320 + (word % 16) * 20 +: 18];
        if (DATA_WIDTH_A != DATA_WIDTH_B || (DATA_WIDTH_A != 18 && DATA_WIDTH_A != 36) ||
                REGMODE_A != "NOREG" || REGMODE_B != "NOREG" || CLKAMUX != "CLKA" || CLKBMUX != "CLKB")
            $display("DP16KD: widths %0d and %0d, an output register or an inverted clock are not modelled",
                     DATA_WIDTH_A, DATA_WIDTH_B);
    end

    // Port A, or the write port of the 36-bit arrangement
    always @(posedge CLKA)
        if (CEA) begin
            if (DATA_WIDTH_A == 36) begin
                if (WEA) begin
                    if (ada[0]) memory[{ada[13:5], 1'b0}][8:0]  <= dia[8:0];
                    if (ada[1]) memory[{ada[13:5], 1'b0}][17:9] <= dia[17:9];
                    if (ada[2]) memory[{ada[13:5], 1'b1}][8:0]  <= dib[8:0];
                    if (ada[3]) memory[{ada[13:5], 1'b1}][17:9] <= dib[17:9];
                end
            end else if (WEA) begin
                if (WRITEMODE_A == "WRITETHROUGH") doa <= dia;
                else if (WRITEMODE_A == "READBEFOREWRITE") doa <= memory[ada[13:4]];
                if (ada[0]) memory[ada[13:4]][8:0]  <= dia[8:0];
                if (ada[1]) memory[ada[13:4]][17:9] <= dia[17:9];
            end else
                doa <= memory[ada[13:4]];
        end

    // Port B, or the read port of the 36-bit arrangement
    always @(posedge CLKB)
        if (CEB) begin
            if (DATA_WIDTH_B == 36) begin
                doa <= memory[{adb[13:5], 1'b0}];
                dob <= memory[{adb[13:5], 1'b1}];
            end else if (WEB) begin
                if (WRITEMODE_B == "WRITETHROUGH") dob <= dib;
                else if (WRITEMODE_B == "READBEFOREWRITE") dob <= memory[adb[13:4]];
                if (adb[0]) memory[adb[13:4]][8:0]  <= dib[8:0];
                if (adb[1]) memory[adb[13:4]][17:9] <= dib[17:9];
            end else
                dob <= memory[adb[13:4]];
        end
endmodule

// ----------------------------------------------------------------------------
// Input delay
// ----------------------------------------------------------------------------

// The delay is left out, as in the cell models
module DELAYG (input A, output Z);
    parameter DEL_MODE = "USER_DEFINED";
    parameter DEL_VALUE = 0;

    assign Z = A;
endmodule

// ----------------------------------------------------------------------------
// MULT18X18D
// ----------------------------------------------------------------------------

// Only the unregistered mode that synth_ecp5 produces is modelled
module MULT18X18D (A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0, B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0, C17, C16, C15, C14, C13, C12, C11, C10, C9, C8, C7, C6, C5, C4, C3, C2, C1, C0, SIGNEDA, SIGNEDB, SOURCEA, SOURCEB, CLK3, CLK2, CLK1, CLK0, CE3, CE2, CE1, CE0, RST3, RST2, RST1, RST0, P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24, P23, P22, P21, P20, P19, P18, P17, P16, P15, P14, P13, P12, P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0, SIGNEDP);
    input A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0;
    input B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0;
    input C17, C16, C15, C14, C13, C12, C11, C10, C9, C8, C7, C6, C5, C4, C3, C2, C1, C0;
    input SIGNEDA, SIGNEDB, SOURCEA, SOURCEB;
    input CLK3, CLK2, CLK1, CLK0, CE3, CE2, CE1, CE0, RST3, RST2, RST1, RST0;
    output P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24, P23, P22, P21, P20, P19, P18, P17, P16, P15, P14, P13, P12, P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0;
    output SIGNEDP;

    parameter REG_INPUTA_CLK = "NONE";
    parameter REG_INPUTA_CE = "CE0";
    parameter REG_INPUTA_RST = "RST0";
    parameter REG_INPUTB_CLK = "NONE";
    parameter REG_INPUTB_CE = "CE0";
    parameter REG_INPUTB_RST = "RST0";
    parameter REG_INPUTC_CLK = "NONE";
    parameter REG_INPUTC_CE = "CE0";
    parameter REG_INPUTC_RST = "RST0";
    parameter REG_PIPELINE_CLK = "NONE";
    parameter REG_PIPELINE_CE = "CE0";
    parameter REG_PIPELINE_RST = "RST0";
    parameter REG_OUTPUT_CLK = "NONE";
    parameter REG_OUTPUT_CE = "CE0";
    parameter REG_OUTPUT_RST = "RST0";
    parameter CLK0_DIV = "ENABLED";
    parameter CLK1_DIV = "ENABLED";
    parameter CLK2_DIV = "ENABLED";
    parameter CLK3_DIV = "ENABLED";
    parameter HIGHSPEED_CLK = "NONE";
    parameter GSR = "ENABLED";
    parameter CAS_MATCH_REG = "FALSE";
    parameter SOURCEB_MODE = "B_SHIFT";
    parameter MULT_BYPASS = "DISABLED";
    parameter RESETMODE = "SYNC";

    initial
        if (REG_INPUTA_CLK != "NONE" || REG_INPUTB_CLK != "NONE" ||
            REG_PIPELINE_CLK != "NONE" || REG_OUTPUT_CLK != "NONE")
            $display("MULT18X18D: registered modes are not modelled");

    wire [17:0] a = {A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0};
    wire [17:0] b = {B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0};
    wire signed [18:0] a_ext = {SIGNEDA & a[17], a};
    wire signed [18:0] b_ext = {SIGNEDB & b[17], b};
    wire signed [37:0] product = a_ext * b_ext;

    assign {P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24, P23, P22, P21, P20, P19, P18, P17, P16, P15, P14, P13, P12, P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0} = product[35:0];
    assign SIGNEDP = SIGNEDA | SIGNEDB;
endmodule

// ----------------------------------------------------------------------------
// Tristate buffer
// ----------------------------------------------------------------------------

// synth_ecp5 leaves the output enables of inout ports as Yosys tristate cells,
// which nextpnr folds into the pins
module \$_TBUF_ (input A, input E, output Y);
    assign Y = E ? A : 1'bz;
endmodule

// The pad buffer, with T taken directly as the tristate enable (T high
// releases the pad)
module TRELLIS_IO #(parameter DIR = "INPUT") (inout B, input I, input T, output O);
    if (DIR == "INPUT") begin : g_input
        assign B = 1'bz;
        assign O = B;
    end else if (DIR == "OUTPUT") begin : g_output
        assign B = T ? 1'bz : I;
        assign O = 1'b0;
    end else begin : g_bidir
        assign B = T ? 1'bz : I;
        assign O = B;
    end
endmodule
