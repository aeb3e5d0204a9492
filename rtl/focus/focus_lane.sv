// ============================================================================
// focus_lane.sv
// Four-channel focusing filter with result buffer
// ============================================================================

module focus_lane #(
    parameter bit MIRROR = 1'b0
) (
    input  logic                clk_core,

    // Sample words of the lane's channels
    input  logic                s2_read,
    input  logic [1:0]          s2_step_channel,
    input  logic [3:0][35:0]    sram_rdata,

    // Tap selection and coefficient
    input  logic [1:0]          s3_slot,
    input  logic [15:0]         s3_coef_re,
    input  logic [15:0]         s3_coef_im,

    // Accumulate and store
    input  logic                s5_valid,
    input  logic                s5_first,
    input  logic                s6_store,
    input  logic [1:0]          s6_step_channel,

    output logic [3:0][15:0]    result_re,
    output logic [3:0][15:0]    result_im
);

    // ------------------------------------------------------------------------
    // Round and saturate
    // ------------------------------------------------------------------------

    localparam int ACC_WIDTH = 31;

    function automatic logic [15:0] round_sat(input logic signed [ACC_WIDTH-1:0] acc);
        logic signed [ACC_WIDTH-1:0] scaled;
        scaled = (acc + 31'sd512) >>> 10;
        if (scaled > 31'sd32767)
            return 16'h7fff;
        else if (scaled < -31'sd32768)
            return 16'h8000;
        else
            return scaled[15:0];
    endfunction

    // The mirror lane walks its channels in reverse, so both lanes of a pair
    // serve the same profile index on every step.
    function automatic logic [1:0] channel_of(input logic [1:0] step_channel);
        return MIRROR ? 2'd3 - step_channel : step_channel;
    endfunction

    // ------------------------------------------------------------------------
    // Sample word
    // ------------------------------------------------------------------------

    // The word is kept here rather than in the SRAM output latch, so another
    // port B user between two reads cannot change the taps.
    logic [35:0] word_q;

    always_ff @(posedge clk_core) begin
        if (s2_read)
            word_q <= sram_rdata[channel_of(s2_step_channel)];
    end

    // ------------------------------------------------------------------------
    // Multiplier operands and products
    // ------------------------------------------------------------------------

    logic signed [11:0] sample_q;
    logic signed [15:0] coef_re_q;
    logic signed [15:0] coef_im_q;
    logic signed [27:0] product_re_q;
    logic signed [27:0] product_im_q;

    always_ff @(posedge clk_core) begin
        case (s3_slot)
            2'd0:    sample_q <= word_q[11:0];
            2'd1:    sample_q <= word_q[23:12];
            default: sample_q <= word_q[35:24];
        endcase
        coef_re_q <= s3_coef_re;
        coef_im_q <= s3_coef_im;
    end

    always_ff @(posedge clk_core) begin
        product_re_q <= sample_q * coef_re_q;
        product_im_q <= sample_q * coef_im_q;
    end

    // ------------------------------------------------------------------------
    // Accumulators
    // ------------------------------------------------------------------------

    logic signed [ACC_WIDTH-1:0] acc_re;
    logic signed [ACC_WIDTH-1:0] acc_im;

    always_ff @(posedge clk_core) begin
        if (s5_valid) begin
            acc_re <= s5_first ? ACC_WIDTH'(product_re_q) : acc_re + ACC_WIDTH'(product_re_q);
            acc_im <= s5_first ? ACC_WIDTH'(product_im_q) : acc_im + ACC_WIDTH'(product_im_q);
        end
    end

    // ------------------------------------------------------------------------
    // Result buffer
    // ------------------------------------------------------------------------

    always_ff @(posedge clk_core) begin
        if (s6_store) begin
            result_re[channel_of(s6_step_channel)] <= round_sat(acc_re);
            result_im[channel_of(s6_step_channel)] <= round_sat(acc_im);
        end
    end

endmodule
