// ============================================================================
// dual_clock_fifo.sv
// Gray-pointer FIFO between two unrelated clocks
// ============================================================================

module dual_clock_fifo #(
    parameter int WIDTH         = 32,
    parameter int ADDR_WIDTH    = 4,
    parameter bit FULL_REGISTER = 1'b0
) (
    input  logic                write_clk,
    input  logic                write_rst_n,
    input  logic                write_valid,
    output logic                write_ready,
    input  logic [WIDTH-1:0]    write_data,
    output logic [ADDR_WIDTH:0] write_free,
    output logic                write_in_reset,
    output logic                write_in_reset_next,

    input  logic                read_clk,
    input  logic                read_rst_n,
    output logic                read_valid,
    input  logic                read_ready,
    output logic [WIDTH-1:0]    read_data,
    output logic                read_in_reset,
    output logic                read_in_reset_next
);

    localparam int DEPTH = 1 << ADDR_WIDTH;
    localparam int PTR   = ADDR_WIDTH + 1;

    // ========================================================================
    // Side resets
    // ========================================================================

    // Each side is reset asynchronously by its own domain alone. The reset of
    // the other domain arrives as a request through two flops of this side's
    // clock and closes the port on an edge. A request stays set until the
    // other side echoes it, so a reset shorter than a period of the far clock
    // is never missed. A side clears the pointer that the other side samples
    // only while that side is held, so no pointer crosses in mid-jump.
    logic write_own_rst_n;
    logic read_own_rst_n;

    reset_synchronizer write_reset (
        .clk    (write_clk),
        .arst_n (write_rst_n),
        .rst_n  (write_own_rst_n)
    );

    reset_synchronizer read_reset (
        .clk    (read_clk),
        .arst_n (read_rst_n),
        .rst_n  (read_own_rst_n)
    );

    // Own requests
    logic write_request;
    logic read_request;
    logic write_echo_seen;
    logic read_echo_seen;

    always_ff @(posedge write_clk or negedge write_own_rst_n) begin
        if (!write_own_rst_n)
            write_request <= 1'b1;
        else if (read_echo_seen)
            write_request <= 1'b0;
    end

    always_ff @(posedge read_clk or negedge read_own_rst_n) begin
        if (!read_own_rst_n)
            read_request <= 1'b1;
        else if (write_echo_seen)
            read_request <= 1'b0;
    end

    // Handshake synchronizers and echoes
    // No reset reaches these flops. They start from configuration with the
    // far side's request set and its echo clear, as both domains then are.
    /* verilator lint_off PROCASSINIT */
    (* async_reg = "true" *) logic [1:0] read_handshake_meta  = 2'b01;
    (* async_reg = "true" *) logic [1:0] write_handshake_meta = 2'b01;
    logic [1:0] read_handshake_seen  = 2'b01;
    logic [1:0] write_handshake_seen = 2'b01;
    logic       write_echo           = 1'b0;
    logic       read_echo            = 1'b0;
    /* verilator lint_on PROCASSINIT */

    logic read_request_seen;
    logic write_request_seen;

    always_ff @(posedge write_clk) begin
        read_handshake_meta <= {read_echo, read_request};
        read_handshake_seen <= read_handshake_meta;
        write_echo          <= read_request_seen;
    end

    always_ff @(posedge read_clk) begin
        write_handshake_meta <= {write_echo, write_request};
        write_handshake_seen <= write_handshake_meta;
        read_echo            <= write_request_seen;
    end

    assign {read_echo_seen, read_request_seen}   = read_handshake_seen;
    assign {write_echo_seen, write_request_seen} = write_handshake_seen;

    // Holds and pointer clears
    // A side holds while its own request or the far side's request is set,
    // and until the far side's echo has fallen. It clears its pointers on the
    // far side's request and on every echo the far side returns. A second
    // reset can end its request on the stale echo of the first, before the
    // far side has seen it. The far side then clears on the short request,
    // and this side must clear again on the new echo even though its own
    // request has already fallen.
    logic write_hold;
    logic read_hold;
    logic write_clear;
    logic read_clear;

    assign write_hold  = write_request || read_request_seen || read_echo_seen;
    assign read_hold   = read_request || write_request_seen || write_echo_seen;
    assign write_clear = read_request_seen || read_echo_seen;
    assign read_clear  = write_request_seen || write_echo_seen;

    // The values the in_reset flags take on the next edge, so that a user can
    // hold the OR of several flags in one flop of its own
    assign write_in_reset_next = read_request_seen;
    assign read_in_reset_next  = write_request_seen;

    // ========================================================================
    // Storage
    // ========================================================================

    logic [WIDTH-1:0] memory [DEPTH];

    // The pointers and their synchronizers take no reset and start empty
    /* verilator lint_off PROCASSINIT */
    logic [PTR-1:0] write_bin       = '0;
    logic [PTR-1:0] write_gray      = '0;
    logic [PTR-1:0] read_gray_meta  = '0;
    logic [PTR-1:0] read_gray_seen  = '0;
    logic [PTR-1:0] read_bin_seen   = '0;
    logic [PTR-1:0] read_gray       = '0;
    logic [PTR-1:0] read_bin_after  = PTR'(1);
    logic [PTR-1:0] read_gray_after = PTR'(1);
    logic [PTR-1:0] write_gray_meta = '0;
    logic [PTR-1:0] write_gray_seen = '0;
    logic [ADDR_WIDTH-1:0] read_address = '0;
    /* verilator lint_on PROCASSINIT */

    logic [PTR-1:0] write_bin_next;
    logic [PTR-1:0] write_gray_next;
    logic           full;
    logic           push;
    logic           fetch;

    // ========================================================================
    // Write side
    // ========================================================================

    // Full compares registered pointers, and the active flag keeps the port
    // closed in reset, while held and in the first cycle after. The free
    // count is taken from registered pointers and leaves one word for the
    // push of the same edge, and it sees a read only after the pointer has
    // crossed, so it never shows more room than the memory has.
    logic           write_active;
    logic [PTR-1:0] read_bin_decoded;
    logic [PTR-1:0] write_used;

    assign write_used = write_bin - read_bin_seen;

    for (genvar bit_index = 0; bit_index < PTR; bit_index++) begin : g_decode
        assign read_bin_decoded[bit_index] = ^read_gray_seen[PTR-1:bit_index];
    end

    // The increment is formed from the registered pointer alone and push only
    // selects it, so the writer's valid never runs through the carry chain.
    logic [PTR-1:0] write_bin_step;
    logic [PTR-1:0] write_gray_step;
    logic           full_now;
    logic           full_next;
    logic           full_held;

    assign full_now        = write_gray == {~read_gray_seen[PTR-1:PTR-2], read_gray_seen[PTR-3:0]};
    assign full_next       = write_gray_next == {~read_gray_seen[PTR-1:PTR-2], read_gray_seen[PTR-3:0]};
    assign full            = FULL_REGISTER ? full_held : full_now;
    assign write_ready     = write_active && !full;
    assign push            = write_valid && write_ready;
    assign write_bin_step  = write_bin + 1'b1;
    assign write_gray_step = (write_bin_step >> 1) ^ write_bin_step;
    assign write_bin_next  = push ? write_bin_step : write_bin;
    assign write_gray_next = push ? write_gray_step : write_gray;

    // Port flags, reset by the own domain alone
    // write_in_reset reports the other domain's reset. After a reset of its
    // own domain the port stays closed without it until the handshake ends,
    // so the writer waits instead of refusing.
    always_ff @(posedge write_clk or negedge write_own_rst_n) begin
        if (!write_own_rst_n) begin
            write_in_reset <= 1'b1;
            write_active   <= 1'b0;
            full_held      <= 1'b0;
            write_free     <= '0;
        end else begin
            write_in_reset <= read_request_seen;
            write_active   <= !write_hold;
            full_held    <= full_next;
            write_free   <= write_active && write_used != PTR'(DEPTH) ? PTR'(DEPTH - 1) - write_used : '0;
        end
    end

    // Write pointer and the read pointer seen
    // No reset reaches them. They are cleared on an edge, and only while the
    // read side holds, because the read side samples write_gray_published.
    always_ff @(posedge write_clk) begin
        if (write_clear) begin
            write_bin  <= '0;
            write_gray <= '0;
        end else begin
            write_bin  <= write_bin_next;
            write_gray <= write_gray_next;
        end
        if (write_hold) begin
            read_gray_meta <= '0;
            read_gray_seen <= '0;
            read_bin_seen  <= '0;
        end else begin
            read_gray_meta <= read_gray;
            read_gray_seen <= read_gray_meta;
            read_bin_seen  <= read_bin_decoded;
        end
    end

    // Write register
    // The word is written a cycle after the push, and the pointer that the
    // reader sees moves on that same edge from the same stage flop, so a push
    // cut by an asynchronous reset either lands whole or not at all. The
    // reader still sees every word at least two of its edges after the write.
    // A push on a clearing edge is not staged, because the edge after the
    // clear would otherwise publish a pointer from before it.
    /* verilator lint_off PROCASSINIT */
    logic                  stage_push           = 1'b0;
    logic [PTR-1:0]        write_gray_published = '0;
    /* verilator lint_on PROCASSINIT */
    logic [ADDR_WIDTH-1:0] stage_address;
    logic [WIDTH-1:0]      stage_data;
    logic [PTR-1:0]        stage_gray;

    always_ff @(posedge write_clk) begin
        stage_push    <= push && !write_clear;
        stage_address <= write_bin[ADDR_WIDTH-1:0];
        stage_data    <= write_data;
        stage_gray    <= write_gray_step;
        if (write_clear)
            write_gray_published <= '0;
        else if (stage_push)
            write_gray_published <= stage_gray;
    end

    always_ff @(posedge write_clk) begin
        if (stage_push)
            memory[stage_address] <= stage_data;
    end

    // ========================================================================
    // Read side
    // ========================================================================

    // The memory read register feeds a fabric output register, so neither the
    // block RAM output delay nor the reader's ready reaches the pointer logic
    // through more than a few LUTs.
    logic [WIDTH-1:0] memory_data;
    logic             memory_valid;
    logic             advance;

    // Fill flag
    // filled is registered from the pointer after this edge's fetch and the
    // write pointer seen before the edge, so the pointer compare stays off
    // fetch. A new write pointer is therefore acted on one read edge later
    // than a plain compare would, and the lag can only hide words, never show
    // one that is not there. The flag is cleared while the side holds, which
    // closes the port in reset, while held and in the first cycle after.
    logic filled;
    logic differs_now;
    logic differs_after;

    assign differs_now   = read_gray != write_gray_seen;
    assign differs_after = read_gray_after != write_gray_seen;
    assign advance       = memory_valid && (!read_valid || read_ready);
    assign fetch         = filled && (!memory_valid || advance);

    // Port flags, reset by the own domain alone, read_in_reset as on the
    // write side
    always_ff @(posedge read_clk or negedge read_own_rst_n) begin
        if (!read_own_rst_n) begin
            read_in_reset <= 1'b1;
            filled        <= 1'b0;
            memory_valid  <= 1'b0;
            read_valid    <= 1'b0;
        end else begin
            read_in_reset <= write_request_seen;
            filled        <= !read_hold && (fetch ? differs_after : differs_now);
            if (read_hold)
                memory_valid <= 1'b0;
            else if (fetch)
                memory_valid <= 1'b1;
            else if (advance)
                memory_valid <= 1'b0;
            if (read_hold)
                read_valid <= 1'b0;
            else if (advance)
                read_valid <= 1'b1;
            else if (read_ready)
                read_valid <= 1'b0;
        end
    end

    // Read pointer and the write pointer seen, cleared as on the write side.
    // The pointer one step ahead is kept beside it, so a fetch only loads
    // registers.
    logic [PTR-1:0] read_bin_ahead;

    assign read_bin_ahead = read_bin_after + 1'b1;

    always_ff @(posedge read_clk) begin
        if (read_clear) begin
            read_address    <= '0;
            read_gray       <= '0;
            read_bin_after  <= PTR'(1);
            read_gray_after <= PTR'(1);
        end else if (fetch) begin
            read_address    <= read_bin_after[ADDR_WIDTH-1:0];
            read_gray       <= read_gray_after;
            read_bin_after  <= read_bin_ahead;
            read_gray_after <= (read_bin_ahead >> 1) ^ read_bin_ahead;
        end
        if (read_hold) begin
            write_gray_meta <= '0;
            write_gray_seen <= '0;
        end else begin
            write_gray_meta <= write_gray_published;
            write_gray_seen <= write_gray_meta;
        end
    end

    always_ff @(posedge read_clk) begin
        if (fetch)
            memory_data <= memory[read_address];
    end

    always_ff @(posedge read_clk) begin
        if (advance)
            read_data <= memory_data;
    end

endmodule
