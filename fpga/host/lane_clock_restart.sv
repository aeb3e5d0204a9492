// ============================================================================
// lane_clock_restart.sv
// Edge clock stop and divider reset sequence of one side
// ============================================================================

module lane_clock_restart #(
    parameter int STEP_CYCLES = 4
) (
    input  logic clk,
    input  logic rst_n,

    // Lane-domain level, high for a few lane clocks once per side reset
    input  logic restart_request,

    output logic eclk_stop,
    output logic divider_reset
);

    localparam int STEP_WIDTH = $clog2(STEP_CYCLES + 1);

    typedef enum logic [1:0] {
        RUN,
        STOP,
        RESET,
        RELEASE
    } restart_state_t;

    restart_state_t        state;
    logic [STEP_WIDTH-1:0] step_count;
    logic                  request_sync;
    logic                  request_last;
    logic                  step_done;

    fe_sync request_synchronizer (
        .clk(clk), .rst_n(rst_n), .d(restart_request), .q(request_sync)
    );

    assign step_done = (step_count == STEP_WIDTH'(STEP_CYCLES - 1));

    // The divider and the DDR cells are released together while the edge
    // clock is stopped, so they start on the same edge clock edge. A reset
    // holds both, and the sequence ends from RESET once the reset is gone.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state         <= RESET;
            step_count    <= '0;
            request_last  <= 1'b0;
            eclk_stop     <= 1'b1;
            divider_reset <= 1'b1;
        end else begin
            request_last <= request_sync;
            step_count   <= step_done ? '0 : step_count + 1'b1;

            case (state)
                RUN: begin
                    step_count <= '0;
                    if (request_sync && !request_last) begin
                        eclk_stop <= 1'b1;
                        state     <= STOP;
                    end
                end

                STOP: begin
                    if (step_done) begin
                        divider_reset <= 1'b1;
                        state         <= RESET;
                    end
                end

                RESET: begin
                    if (step_done) begin
                        divider_reset <= 1'b0;
                        state         <= RELEASE;
                    end
                end

                default: begin
                    if (step_done) begin
                        eclk_stop <= 1'b0;
                        state     <= RUN;
                    end
                end
            endcase
        end
    end

endmodule
