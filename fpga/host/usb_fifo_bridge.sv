// ============================================================================
// usb_fifo_bridge.sv
// 32-bit synchronous FIFO bridge master, 245 mode
// ============================================================================

module usb_fifo_bridge (
    input  logic        clk,
    input  logic        rst_n,

    // Bridge pins, through the I/O registers
    input  logic [31:0] usb_data_in,
    input  logic [3:0]  usb_be_in,
    output logic [31:0] usb_data_out,
    output logic [3:0]  usb_be_out,
    output logic [2:0]  usb_drive,
    input  logic        usb_rxf_n,
    input  logic        usb_txe_n,
    output logic        usb_rd_n,
    output logic        usb_wr_n,
    output logic        usb_oe_n,

    // Words from the host
    output logic        rx_valid,
    input  logic        rx_ready,
    output logic [31:0] rx_data,
    output logic        rx_malformed,

    // Words to the host
    input  logic        tx_valid,
    output logic        tx_ready,
    input  logic [31:0] tx_data
);

    // Every pin passes one register in its IOLOGIC. The flags and data seen
    // here are those the bridge showed at the previous edge, and the strobes
    // set here reach the pins one edge later. The bridge therefore samples at
    // edge n what this logic set two cycles before n, and the outcome of that
    // edge is known here in the cycle after it.

    localparam int RX_MARGIN   = 8;
    localparam int BURST_LIMIT = 256;
    localparam int TX_DEPTH    = 8;
    localparam int TX_BITS     = $clog2(TX_DEPTH);

    typedef enum logic [2:0] {
        IDLE,
        READ_OE,
        READ,
        READ_END,
        WRITE
    } state_t;

    state_t     state;
    logic       prefer_write;
    logic [8:0] burst_words;
    logic       drive_on;
    logic       drive_off;

    // ========================================================================
    // Strobes as the bridge sampled them
    // ========================================================================

    logic [1:0]         rd_line;
    logic [1:0]         oe_line;
    logic [1:0]         wr_line;
    logic [TX_BITS:0]   index_out;
    logic [TX_BITS:0]   index_line [2];

    // The first stage equals the pin register in the I/O cell. Synthesis
    // would merge the two, and nextpnr cannot place a flop that also drives
    // the fabric in the I/O cell, so these are kept apart.
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rd_line <= 2'b11;
            oe_line <= 2'b11;
            wr_line <= 2'b11;
        end else begin
            rd_line <= {rd_line[0], usb_rd_n};
            oe_line <= {oe_line[0], usb_oe_n};
            wr_line <= {wr_line[0], usb_wr_n};
        end
    end

    always_ff @(posedge clk) begin
        index_line[0] <= index_out;
        index_line[1] <= index_line[0];
    end

    // ========================================================================
    // Receive buffer
    // ========================================================================

    logic        capture_valid;
    logic [31:0] capture_data;
    logic        capture_malformed;
    logic [5:0]  rx_free;
    logic        rx_room;
    logic        rx_write_ready;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            capture_valid <= 1'b0;
        else
            capture_valid <= !usb_rxf_n && !oe_line[1] && !rd_line[1];
    end

    always_ff @(posedge clk) begin
        capture_data      <= usb_data_in;
        capture_malformed <= usb_be_in != 4'b1111;
    end

    logic        buffer_valid;
    logic        buffer_ready;
    logic [32:0] buffer_data;

    host_fifo #(
        .WIDTH      (33),
        .ADDR_WIDTH (5)
    ) rx_buffer (
        .clk         (clk),
        .rst_n       (rst_n),
        .write_valid (capture_valid),
        .write_ready (rx_write_ready),
        .write_data  ({capture_malformed, capture_data}),
        .read_valid  (buffer_valid),
        .read_ready  (buffer_ready),
        .read_data   (buffer_data),
        .free        (rx_free),
        /* verilator lint_off PINCONNECTEMPTY */
        .queued      ()
        /* verilator lint_on PINCONNECTEMPTY */
    );

    // The parser's ready reaches only the enables of this skid stage, so its
    // decode stays off the buffer's pointers and counters.
    logic        skid_valid;
    logic [32:0] skid_data;

    assign buffer_ready = !skid_valid;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rx_valid   <= 1'b0;
            skid_valid <= 1'b0;
        end else begin
            if (!rx_valid || rx_ready)
                rx_valid <= skid_valid || buffer_valid;
            if (rx_valid && !rx_ready && !skid_valid && buffer_valid)
                skid_valid <= 1'b1;
            else if (!rx_valid || rx_ready)
                skid_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (!rx_valid || rx_ready)
            {rx_malformed, rx_data} <= skid_valid ? skid_data : buffer_data;
        if (!skid_valid)
            skid_data <= buffer_data;
    end

    // The free count lags the pins by three edges and usb_rd_n takes two
    // more to reach the bridge, so up to five words arrive after the count
    // that kept usb_rd_n low. The margin must be at least five.
    assign rx_room = rx_free >= 6'(RX_MARGIN);

`ifndef SYNTHESIS
    always @(posedge clk)
        if (capture_valid && !rx_write_ready)
            $error("usb_fifo_bridge: receive buffer overrun");
`endif

    // ========================================================================
    // Transmit resend buffer
    // ========================================================================

    // Words stay in the ring until the bridge is seen to take them. issue
    // runs ahead of acked by the words in flight, and a refused word sends
    // issue back to it.
    logic [31:0]      ring [TX_DEPTH];
    logic [TX_BITS:0] tail;
    logic [TX_BITS:0] issue;
    logic [TX_BITS:0] acked;
    logic             sampled_write;
    logic             word_accepted;
    logic             word_refused;
    logic             rewind;
    logic             more_words;
    logic             present;

    // The ready is registered and asks for two free entries, so that a push
    // in the cycle it is formed still leaves one. Acceptances are seen a
    // cycle late, and the ring holds the words in flight with room to spare.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            tx_ready <= 1'b0;
        else
            tx_ready <= (tail - acked) < (TX_BITS + 1)'(TX_DEPTH - 1);
    end

    always_ff @(posedge clk) begin
        if (tx_valid && tx_ready)
            ring[tail[TX_BITS-1:0]] <= tx_data;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            tail <= '0;
        else if (tx_valid && tx_ready)
            tail <= tail + 1'b1;
    end

    assign sampled_write = !wr_line[1];
    assign word_accepted = sampled_write && !usb_txe_n;
    assign word_refused  = sampled_write && usb_txe_n;

    // Refusals of the words behind the first refused one are ignored, since
    // issue already returns to the first.
    assign rewind     = word_refused && index_line[1] == acked;
    assign more_words = issue != tail;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            acked <= '0;
        else if (word_accepted)
            acked <= acked + 1'b1;
    end

`ifndef SYNTHESIS
    always @(posedge clk)
        if (word_accepted && index_line[1] != acked)
            $error("usb_fifo_bridge: word %0d taken while word %0d waits, usb_txe_n was high for too short a time",
                   index_line[1], acked);
`endif

    assign usb_be_out = 4'b1111;

    // ========================================================================
    // Burst control
    // ========================================================================

    logic read_waiting;
    logic read_pending;
    logic write_waiting;
    logic burst_full;
    logic start_read;
    logic start_write;

    // A rewind needs usb_txe_n high, so it is left out of the terms that
    // already need usb_txe_n low. The flags then reach the data register
    // enables through fewer LUTs.
    assign read_waiting  = !usb_rxf_n && rx_room;
    assign write_waiting = !usb_txe_n && more_words;
    assign start_read    = read_waiting && !(write_waiting && prefer_write);
    assign start_write   = write_waiting && !start_read;

    // burst_full is a flop set as burst_words reaches 255, which keeps the
    // count compare off present.
`ifndef SYNTHESIS
    always @(posedge clk or negedge rst_n)
        if (rst_n && burst_full != (burst_words >= 9'(BURST_LIMIT - 1)))
            $error("usb_fifo_bridge: burst_full %0d with %0d words", burst_full, burst_words);
`endif

    // A full write burst gives way to a read from a registered copy of
    // read_waiting, so that usb_rxf_n, which arrives from the top edge, stays
    // off present and the data register enables. No rule times this yield.
    // It can come one word late, or once with no read left when usb_rxf_n
    // has just risen, and the write burst then starts again from IDLE.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            read_pending <= 1'b0;
        else
            read_pending <= read_waiting;
    end

    // The burst ends as soon as usb_txe_n is seen high. The words already on
    // their way are then refused with it, provided it stays high for three
    // edges, and so never overtake the first refused word.
    assign present = state == WRITE && more_words && !usb_txe_n &&
                     !(burst_full && read_pending);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            issue <= '0;
        else if (rewind)
            issue <= acked;
        else if ((state == IDLE && start_write) || present)
            issue <= issue + 1'b1;
    end

    // The data register also loads in IDLE when a read wins, so that
    // usb_rxf_n stays off its enable. usb_wr_n is high and the pins are
    // released then, and the same word is loaded again when the write
    // starts, because issue has not moved.
    always_ff @(posedge clk) begin
        if ((state == IDLE && write_waiting) || present) begin
            usb_data_out <= ring[issue[TX_BITS-1:0]];
            index_out    <= issue;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state        <= IDLE;
            prefer_write <= 1'b0;
            burst_words  <= '0;
            burst_full   <= 1'b0;
            usb_oe_n     <= 1'b1;
            usb_rd_n     <= 1'b1;
            usb_wr_n     <= 1'b1;
        end else begin
            case (state)
                IDLE: begin
                    burst_words <= '0;
                    burst_full  <= 1'b0;
                    if (start_read) begin
                        state        <= READ_OE;
                        usb_oe_n     <= 1'b0;
                        prefer_write <= 1'b1;
                    end else if (start_write) begin
                        state        <= WRITE;
                        usb_wr_n     <= 1'b0;
                        prefer_write <= 1'b0;
                    end
                end

                READ_OE: begin
                    if (read_waiting) begin
                        state    <= READ;
                        usb_rd_n <= 1'b0;
                    end else begin
                        state    <= IDLE;
                        usb_oe_n <= 1'b1;
                    end
                end

                READ: begin
                    if (!usb_rxf_n && !burst_words[8]) begin
                        burst_words <= burst_words + 1'b1;
                        if (burst_words == 9'(BURST_LIMIT - 2))
                            burst_full <= 1'b1;
                    end
                    if (!read_waiting || (burst_full && write_waiting)) begin
                        state    <= READ_END;
                        usb_rd_n <= 1'b1;
                    end
                end

                READ_END: begin
                    state    <= IDLE;
                    usb_oe_n <= 1'b1;
                end

                WRITE: begin
                    if (present) begin
                        if (!burst_words[8]) begin
                            burst_words <= burst_words + 1'b1;
                            if (burst_words == 9'(BURST_LIMIT - 2))
                                burst_full <= 1'b1;
                        end
                    end else begin
                        state     <= IDLE;
                        usb_wr_n  <= 1'b1;
                    end
                end

                default: state <= IDLE;
            endcase
        end
    end

    // ========================================================================
    // Drive enable per pin group
    // ========================================================================

    // The data pins sit in three corners (usb_data[9:0], usb_data[23:10] and
    // usb_data[31:24] with usb_be), and the tristate registers of one group
    // take one copy each. The copies are kept apart, so that each can be
    // placed near its pins.
    assign drive_on  = state == IDLE && !start_read && start_write;
    assign drive_off = state == WRITE && !present;

    for (genvar group = 0; group < 3; group++) begin : g_drive
        logic drive;

        (* keep *)
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n)
                drive <= 1'b0;
            else if (drive_on)
                drive <= 1'b1;
            else if (drive_off)
                drive <= 1'b0;
        end

        assign usb_drive[group] = drive;
    end

endmodule
