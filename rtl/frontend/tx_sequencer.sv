// ============================================================================
// tx_sequencer.sv
// Sample count, transmit trigger and capture start tag
// ============================================================================

module tx_sequencer #(
    parameter int LEAD = 64
) (
    input  logic        clk_sample,
    input  logic        rst_sample_n,

    // Fire request from the clk_core domain, and the reset of its sender
    input  logic        rst_core_n,
    input  logic        fire_toggle,
    input  logic [11:0] fire_capture_delay,

    // To both sides
    output logic [15:0] sample_count_gray,
    output logic [15:0] start_tag,
    output logic        start_toggle,

    // Transmit sync output data for io_ddr_out, high for one sample period
    // from the middle of count N_tx
    output logic        tx_sync_d0,
    output logic        tx_sync_d1,

    // Sample clock output data for io_ddr_out
    output logic        sclk_d0,
    output logic        sclk_d1
);

    logic [15:0] sample_count;
    logic [15:0] count_next;
    logic [15:0] transmit_count;
    logic        transmit_pending;
    logic        transmit_now;
    logic        transmit_edge;
    logic        fire_sync;
    logic        fire_seen;
    logic [1:0]  fire_settle;
    logic [1:0]  fire_step;
    logic        core_ready;

    fe_sync fire_synchronizer (
        .clk(clk_sample), .rst_n(rst_sample_n), .d(fire_toggle), .q(fire_sync)
    );

    // A core reset clears the toggle at its sender, which must not launch.
    // The core reset is sampled as a level, so it never resets a flop here.
    fe_sync core_synchronizer (
        .clk(clk_sample), .rst_n(rst_sample_n), .d(rst_core_n), .q(core_ready)
    );

    assign count_next   = sample_count + 1'b1;
    assign transmit_now = transmit_pending && (count_next == transmit_count);

    // Free-running count, Gray copy for the lane domains
    always_ff @(posedge clk_sample or negedge rst_sample_n) begin
        if (!rst_sample_n) begin
            sample_count      <= '0;
            sample_count_gray <= '0;
        end else begin
            sample_count      <= count_next;
            sample_count_gray <= count_next ^ (count_next >> 1);
        end
    end

    // The delay register is held by the core from before the toggle, and the
    // start tag stays put until the next fire, long after the sides take it.
    // The two ends of the fire toggle are reset apart, so after a reset of
    // either domain the level found is taken as the idle state and launches
    // nothing. A firing whose toggle is lost in a sample reset is dropped when
    // both sides fault on the restarted count. The step of a core reset and
    // the core reset itself cross through synchronizers of their own and can
    // arrive an edge apart, so a step launches two edges after it is seen and
    // only if the core reset has still not been seen then.
    always_ff @(posedge clk_sample or negedge rst_sample_n) begin
        if (!rst_sample_n) begin
            fire_seen        <= 1'b0;
            fire_settle      <= '0;
            fire_step        <= '0;
            transmit_count   <= '0;
            transmit_pending <= 1'b0;
            start_tag        <= '0;
            start_toggle     <= 1'b0;
            transmit_edge    <= 1'b0;
        end else begin
            fire_seen     <= fire_sync;
            transmit_edge <= transmit_now;

            if (!core_ready)
                fire_settle <= '0;
            else if (fire_settle != 2'd3)
                fire_settle <= fire_settle + 1'b1;

            if (transmit_now)
                transmit_pending <= 1'b0;

            fire_step <= {fire_step[0], fire_sync != fire_seen && fire_settle == 2'd3};

            if (fire_step[1] && fire_settle == 2'd3) begin
                transmit_count   <= sample_count + 16'(LEAD);
                start_tag        <= sample_count + 16'(LEAD) + 16'(fire_capture_delay);
                start_toggle     <= ~start_toggle;
                transmit_pending <= 1'b1;
            end
        end
    end

    // The DDR output cell launches d1 on the falling edge, so the front end,
    // which samples on the rising edges of the clock it receives, first sees
    // the trigger at N_tx + 1 with half a sample of setup and hold. d1 is the
    // pending compare itself because the cell takes it on the edge of N_tx.
    assign tx_sync_d0 = transmit_edge;
    assign tx_sync_d1 = transmit_now;

    // Sample clock out, rising with the count
    always_ff @(posedge clk_sample or negedge rst_sample_n) begin
        if (!rst_sample_n) begin
            sclk_d0 <= 1'b0;
            sclk_d1 <= 1'b0;
        end else begin
            sclk_d0 <= 1'b1;
            sclk_d1 <= 1'b0;
        end
    end

endmodule
