// ============================================================================
// sample_sram.sv
// Channel sample SRAM, lane-clock port A and core port B
// ============================================================================

module sample_sram #(
    // Register stages on the port A path from each side to each channel
    parameter int WRITE_STAGES = 3
) (
    // Port A, left side channels 0 to 15
    input  logic              clk_lane_l,
    input  logic              rst_lane_l_n,
    input  logic              sram_a_en_l,
    input  logic [9:0]        sram_a_addr_l,
    input  logic [15:0][35:0] sram_a_wdata_l,

    // Port A, right side channels 16 to 31
    input  logic              clk_lane_r,
    input  logic              rst_lane_r_n,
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
        logic        a_rst_n;
        logic        side_en;
        logic [9:0]  side_addr;
        logic [35:0] side_wdata;
        logic        a_en;
        logic [9:0]  a_addr;
        logic [35:0] a_wdata;

        // Port A only writes
        /* verilator lint_off UNUSEDSIGNAL */
        logic [35:0] a_rdata;
        /* verilator lint_on UNUSEDSIGNAL */

        if (RIGHT) begin : g_right
            assign a_clk      = clk_lane_r;
            assign a_rst_n    = rst_lane_r_n;
            assign side_en    = sram_a_en_r;
            assign side_addr  = sram_a_addr_r;
            assign side_wdata = sram_a_wdata_r[LANE];
        end else begin : g_left
            assign a_clk      = clk_lane_l;
            assign a_rst_n    = rst_lane_l_n;
            assign side_en    = sram_a_en_l;
            assign side_addr  = sram_a_addr_l;
            assign side_wdata = sram_a_wdata_l[LANE];
        end

        // Write pipeline of this channel. The blocks are spread over the die,
        // so each channel gets its own copy of the enable and address and the
        // placer can put the stages along the route. A word is written once in
        // nine lane clocks and its data are held for the whole slot, so every
        // stage holds a complete write.
        //
        // Synthesis merges registers that have the same input, which would
        // leave one enable and address chain for the 32 blocks of a side. Each
        // channel therefore carries them XOR-ed with bits of its own data and
        // restores them at the block. The enable key is a reset copy of one
        // data bit, so the enable reads low in reset.
        logic        stage_en    [WRITE_STAGES];
        logic        stage_key   [WRITE_STAGES];
        logic [9:0]  stage_addr  [WRITE_STAGES];
        logic [35:0] stage_wdata [WRITE_STAGES];

        always_ff @(posedge a_clk or negedge a_rst_n) begin
            if (!a_rst_n) begin
                for (int stage = 0; stage < WRITE_STAGES; stage++) begin
                    stage_en[stage]  <= 1'b0;
                    stage_key[stage] <= 1'b0;
                end
            end else begin
                stage_en[0]  <= side_en ^ side_wdata[10];
                stage_key[0] <= side_wdata[10];
                for (int stage = 1; stage < WRITE_STAGES; stage++) begin
                    stage_en[stage]  <= stage_en[stage - 1];
                    stage_key[stage] <= stage_key[stage - 1];
                end
            end
        end

        always_ff @(posedge a_clk) begin
            stage_addr[0]  <= side_addr ^ side_wdata[9:0];
            stage_wdata[0] <= side_wdata;
            for (int stage = 1; stage < WRITE_STAGES; stage++) begin
                stage_addr[stage]  <= stage_addr[stage - 1];
                stage_wdata[stage] <= stage_wdata[stage - 1];
            end
        end

        assign a_wdata = stage_wdata[WRITE_STAGES - 1];
        assign a_addr  = stage_addr[WRITE_STAGES - 1] ^ a_wdata[9:0];
        assign a_en    = stage_en[WRITE_STAGES - 1] ^ stage_key[WRITE_STAGES - 1];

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
