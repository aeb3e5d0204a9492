// ============================================================================
// sample_sram.sv
// Channel sample SRAM, lane-clock port A and core port B
// ============================================================================

module sample_sram (
    // Port A, left side channels 0 to 15
    input  logic              clk_lane_l,
    input  logic              sram_a_en_l,
    input  logic [9:0]        sram_a_addr_l,
    input  logic [15:0][35:0] sram_a_wdata_l,

    // Port A, right side channels 16 to 31
    input  logic              clk_lane_r,
    input  logic              sram_a_en_r,
    input  logic [9:0]        sram_a_addr_r,
    input  logic [15:0][35:0] sram_a_wdata_r,

    // Port B, core
    input  logic              clk_core,
    input  logic [31:0]       sram_b_en,
    input  logic [31:0]       sram_b_we,
    input  logic [31:0][9:0]  sram_b_addr,
    input  logic [31:0][35:0] sram_b_wdata,
    output logic [31:0][35:0] sram_b_rdata
);

    for (genvar channel = 0; channel < 32; channel++) begin : g_channel
        localparam bit RIGHT = (channel >= 16);
        localparam int LANE  = channel % 16;

        logic        a_clk;
        logic        a_en;
        logic [9:0]  a_addr;
        logic [35:0] a_wdata;

        // Port A only writes
        /* verilator lint_off UNUSEDSIGNAL */
        logic [35:0] a_rdata;
        /* verilator lint_on UNUSEDSIGNAL */

        if (RIGHT) begin : g_right
            assign a_clk   = clk_lane_r;
            assign a_en    = sram_a_en_r;
            assign a_addr  = sram_a_addr_r;
            assign a_wdata = sram_a_wdata_r[LANE];
        end else begin : g_left
            assign a_clk   = clk_lane_l;
            assign a_en    = sram_a_en_l;
            assign a_addr  = sram_a_addr_l;
            assign a_wdata = sram_a_wdata_l[LANE];
        end

        // Block 0 holds bits 17:0, block 1 bits 35:18
        for (genvar half = 0; half < 2; half++) begin : g_block
            sram_dp_1024x18 block (
                .a_clk   (a_clk),
                .a_en    (a_en),
                .a_we    (1'b1),
                .a_addr  (a_addr),
                .a_wdata (a_wdata[18*half +: 18]),
                .a_rdata (a_rdata[18*half +: 18]),
                .b_clk   (clk_core),
                .b_en    (sram_b_en[channel]),
                .b_we    (sram_b_we[channel]),
                .b_addr  (sram_b_addr[channel]),
                .b_wdata (sram_b_wdata[channel][18*half +: 18]),
                .b_rdata (sram_b_rdata[channel][18*half +: 18])
            );
        end
    end

endmodule
