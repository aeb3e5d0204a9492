// ============================================================================
// sram_2p_512x36.sv
// DP16KD one-write one-read, 512 x 36
// ============================================================================

module sram_2p_512x36 (
    input  logic        w_clk,
    input  logic        w_en,
    input  logic [8:0]  w_addr,
    input  logic [35:0] w_data,

    input  logic        r_clk,
    input  logic        r_en,
    input  logic [8:0]  r_addr,
    output logic [35:0] r_data
);

    // The x36 mode is pseudo dual port. Port A writes all 36 bits (DIA low
    // half, DIB high half) with AD[3:0] as byte enables, and port B reads all
    // 36 bits (DOA low half, DOB high half). The address sits in AD[13:5].
    DP16KD #(
        .DATA_WIDTH_A        (36),
        .DATA_WIDTH_B        (36),
        .REGMODE_A           ("NOREG"),
        .REGMODE_B           ("NOREG"),
        .RESETMODE           ("SYNC"),
        .ASYNC_RESET_RELEASE ("SYNC"),
        .CSDECODE_A          ("0b000"),
        .CSDECODE_B          ("0b000"),
        .GSR                 ("DISABLED")
    ) ram (
        // Write port
        .CLKA(w_clk), .CEA(w_en), .OCEA(1'b0), .WEA(1'b1), .RSTA(1'b0),
        .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
        .ADA13(w_addr[8]), .ADA12(w_addr[7]), .ADA11(w_addr[6]), .ADA10(w_addr[5]), .ADA9(w_addr[4]), .ADA8(w_addr[3]),
        .ADA7(w_addr[2]), .ADA6(w_addr[1]), .ADA5(w_addr[0]), .ADA4(1'b0), .ADA3(1'b1), .ADA2(1'b1),
        .ADA1(1'b1), .ADA0(1'b1),
        .DIB17(w_data[35]), .DIB16(w_data[34]), .DIB15(w_data[33]), .DIB14(w_data[32]), .DIB13(w_data[31]), .DIB12(w_data[30]),
        .DIB11(w_data[29]), .DIB10(w_data[28]), .DIB9(w_data[27]), .DIB8(w_data[26]), .DIB7(w_data[25]), .DIB6(w_data[24]),
        .DIB5(w_data[23]), .DIB4(w_data[22]), .DIB3(w_data[21]), .DIB2(w_data[20]), .DIB1(w_data[19]), .DIB0(w_data[18]),
        .DIA17(w_data[17]), .DIA16(w_data[16]), .DIA15(w_data[15]), .DIA14(w_data[14]), .DIA13(w_data[13]), .DIA12(w_data[12]),
        .DIA11(w_data[11]), .DIA10(w_data[10]), .DIA9(w_data[9]), .DIA8(w_data[8]), .DIA7(w_data[7]), .DIA6(w_data[6]),
        .DIA5(w_data[5]), .DIA4(w_data[4]), .DIA3(w_data[3]), .DIA2(w_data[2]), .DIA1(w_data[1]), .DIA0(w_data[0]),

        // Read port
        .CLKB(r_clk), .CEB(r_en), .OCEB(1'b1), .WEB(1'b0), .RSTB(1'b0),
        .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
        .ADB13(r_addr[8]), .ADB12(r_addr[7]), .ADB11(r_addr[6]), .ADB10(r_addr[5]), .ADB9(r_addr[4]), .ADB8(r_addr[3]),
        .ADB7(r_addr[2]), .ADB6(r_addr[1]), .ADB5(r_addr[0]), .ADB4(1'b0), .ADB3(1'b0), .ADB2(1'b0),
        .ADB1(1'b0), .ADB0(1'b0),
        .DOB17(r_data[35]), .DOB16(r_data[34]), .DOB15(r_data[33]), .DOB14(r_data[32]), .DOB13(r_data[31]), .DOB12(r_data[30]),
        .DOB11(r_data[29]), .DOB10(r_data[28]), .DOB9(r_data[27]), .DOB8(r_data[26]), .DOB7(r_data[25]), .DOB6(r_data[24]),
        .DOB5(r_data[23]), .DOB4(r_data[22]), .DOB3(r_data[21]), .DOB2(r_data[20]), .DOB1(r_data[19]), .DOB0(r_data[18]),
        .DOA17(r_data[17]), .DOA16(r_data[16]), .DOA15(r_data[15]), .DOA14(r_data[14]), .DOA13(r_data[13]), .DOA12(r_data[12]),
        .DOA11(r_data[11]), .DOA10(r_data[10]), .DOA9(r_data[9]), .DOA8(r_data[8]), .DOA7(r_data[7]), .DOA6(r_data[6]),
        .DOA5(r_data[5]), .DOA4(r_data[4]), .DOA3(r_data[3]), .DOA2(r_data[2]), .DOA1(r_data[1]), .DOA0(r_data[0])
    );

endmodule
