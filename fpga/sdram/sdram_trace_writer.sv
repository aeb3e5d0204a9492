// ============================================================================
// sdram_trace_writer.sv
// Trace staging words into the SDRAM ring
// ============================================================================

module sdram_trace_writer (
    input  logic        clk,
    input  logic        rst_n,

    // Ring, sampled at arm
    input  logic [22:0] ring_base,

    // Core handshake, synchronized by the caller
    input  logic        abort,
    input  logic        arm,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [31:0] push_count,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic        arm_seen,
    output logic        drained,
    output logic        busy,

    // Staging FIFO read side
    input  logic        trace_valid,
    output logic        trace_ready,
    input  logic [31:0] trace_data,

    // Arbiter
    output logic        client_valid,
    input  logic        client_ready,
    output logic [22:0] client_address,
    output logic [31:0] client_data
);

    typedef enum logic [2:0] {
        IDLE,
        ARMED,
        SETTLE,
        CHECK,
        DRAIN
    } state_t;

    localparam logic [22:0] LAST_WORD = 23'h7f_ffff;

    state_t      state;
    logic        accepting;
    logic [22:0] base;
    logic [22:0] address;
    logic        at_top;
    logic [15:0] written;
    // Kept by name, because it takes held data from the core domain
    (* keep *)
    logic [15:0] target;
    logic [15:0] remaining;
    logic        fire;

    assign client_valid   = accepting && trace_valid;
    assign trace_ready    = accepting && client_ready;
    assign client_address = address;
    assign client_data    = trace_data;
    assign fire           = client_valid && client_ready;

    // A flop of its own for the level that crosses to the core, since the
    // state register is re-encoded in synthesis and its decode can glitch
    logic active;

    assign arm_seen = active;
    assign busy     = active;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state     <= IDLE;
            active    <= 1'b0;
            accepting <= 1'b0;
            base      <= '0;
            address   <= '0;
            at_top    <= 1'b0;
            written   <= '0;
            target    <= '0;
            remaining <= '0;
            drained   <= 1'b0;
        end else begin
            // The ring runs to the top of the SDRAM, so a wrap returns to base
            if (fire) begin
                address <= at_top ? base : address + 1'b1;
                at_top  <= !at_top && address == LAST_WORD - 1'b1;
                written <= written + 1'b1;
            end

            // A core reset clears the push count that a drain waits for
            if (abort) begin
                state     <= IDLE;
                active    <= 1'b0;
                accepting <= 1'b0;
                drained   <= 1'b0;
            end else case (state)
                IDLE: begin
                    if (arm) begin
                        state     <= ARMED;
                        active    <= 1'b1;
                        accepting <= 1'b1;
                        base      <= ring_base;
                        address   <= ring_base;
                        at_top    <= 1'b0;
                        written   <= '0;
                        drained   <= 1'b0;
                    end
                end

                // push_count is held by the core from the cycle before arm fell
                ARMED: begin
                    if (!arm) begin
                        state     <= SETTLE;
                        accepting <= 1'b0;
                        target    <= push_count[15:0];
                    end
                end

                // The words left are those in the staging FIFO, far fewer than
                // 2^16, so the low halves of the counts give them exactly.
                SETTLE: begin
                    state     <= CHECK;
                    remaining <= target - written;
                end

                CHECK: begin
                    state     <= DRAIN;
                    accepting <= remaining != '0;
                end

                DRAIN: begin
                    if (fire) begin
                        remaining <= remaining - 1'b1;
                        accepting <= remaining != 16'd1;
                    end
                    if (!accepting) begin
                        state   <= IDLE;
                        active  <= 1'b0;
                        drained <= 1'b1;
                    end
                end

                default: begin
                    state  <= IDLE;
                    active <= 1'b0;
                end
            endcase
        end
    end

endmodule
