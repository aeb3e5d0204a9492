// ============================================================================
// usb_fifo_bridge.sv
// 32-bit synchronous FIFO bridge master, 245 mode
// ============================================================================

module usb_fifo_bridge (
    input  logic        clk,
    input  logic        rst_n,

    // Bridge pins
    input  logic [31:0] usb_data_in,
    input  logic [3:0]  usb_be_in,
    output logic [31:0] usb_data_out,
    output logic [3:0]  usb_be_out,
    output logic        usb_drive,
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

    // Cycle rules, all on the rising edge of clk:
    //   read   oe_n falls one cycle before rd_n. A word is taken at every edge
    //          where rxf_n, oe_n and rd_n are low. rd_n rises at the edge that
    //          sees rxf_n high, fewer than 8 free words, or 256 words with a
    //          write waiting, and oe_n rises one cycle later.
    //   write  data, be and wr_n go out together. A word is taken at every
    //          edge where wr_n and txe_n are low, otherwise word and wr_n hold.
    //   turn   the bus is driven only while oe_n is high, with one idle cycle
    //          between bursts of opposite direction.
    // rxf_n and txe_n are used at the edge that samples them, not a cycle
    // later, so only a few LUTs may sit between these pins and the flops.

    localparam int RX_MARGIN   = 8;
    localparam int BURST_LIMIT = 256;

    typedef enum logic [2:0] {
        IDLE,
        READ_OE,
        READ,
        READ_END,
        WRITE
    } state_t;

    state_t state;
    logic   prefer_write;
    logic [8:0] burst_words;

    // ========================================================================
    // Receive buffer
    // ========================================================================

    logic        capture_valid;
    logic [31:0] capture_data;
    logic        capture_malformed;
    logic [5:0]  rx_free;
    logic        rx_room;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            capture_valid <= 1'b0;
        else
            capture_valid <= !usb_rxf_n && !usb_oe_n && !usb_rd_n;
    end

    always_ff @(posedge clk) begin
        capture_data      <= usb_data_in;
        capture_malformed <= usb_be_in != 4'b1111;
    end

    // The margin covers the captured word and the two edges after a stop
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
        /* verilator lint_off PINCONNECTEMPTY */
        .write_ready (),
        /* verilator lint_on PINCONNECTEMPTY */
        .write_data  ({capture_malformed, capture_data}),
        .read_valid  (buffer_valid),
        .read_ready  (buffer_ready),
        .read_data   (buffer_data),
        .free        (rx_free),
        /* verilator lint_off PINCONNECTEMPTY */
        .queued      ()
        /* verilator lint_on PINCONNECTEMPTY */
    );

    // A short stage with a registered ready keeps the parser's decode off the
    // receive buffer's counters.
    host_fifo #(
        .WIDTH      (33),
        .ADDR_WIDTH (2)
    ) rx_stage (
        .clk         (clk),
        .rst_n       (rst_n),
        .write_valid (buffer_valid),
        .write_ready (buffer_ready),
        .write_data  (buffer_data),
        .read_valid  (rx_valid),
        .read_ready  (rx_ready),
        .read_data   ({rx_malformed, rx_data}),
        /* verilator lint_off PINCONNECTEMPTY */
        .free        (),
        .queued      ()
        /* verilator lint_on PINCONNECTEMPTY */
    );

    assign rx_room = rx_free >= 6'(RX_MARGIN);

    // ========================================================================
    // Transmit prefetch
    // ========================================================================

    logic        word_valid;
    logic [31:0] word_data;
    logic [2:0]  word_queued;
    logic        word_taken;
    logic        more_words;

    host_fifo #(
        .WIDTH      (32),
        .ADDR_WIDTH (2)
    ) tx_prefetch (
        .clk         (clk),
        .rst_n       (rst_n),
        .write_valid (tx_valid),
        .write_ready (tx_ready),
        .write_data  (tx_data),
        .read_valid  (word_valid),
        .read_ready  (word_taken),
        .read_data   (word_data),
        /* verilator lint_off PINCONNECTEMPTY */
        .free        (),
        /* verilator lint_on PINCONNECTEMPTY */
        .queued      (word_queued)
    );

    assign word_taken   = state == WRITE && !usb_txe_n;
    // A word queued behind the one on the bus is on the bus after the edge
    assign more_words   = word_queued != '0;
    assign usb_data_out = word_data;
    assign usb_be_out   = 4'b1111;

    // ========================================================================
    // Burst control
    // ========================================================================

    logic read_waiting;
    logic write_waiting;
    logic burst_full;
    logic start_read;
    logic start_write;

    assign read_waiting  = !usb_rxf_n && rx_room;
    assign write_waiting = !usb_txe_n && word_valid;
    assign burst_full    = burst_words >= 9'(BURST_LIMIT - 1);
    assign start_read    = read_waiting && !(write_waiting && prefer_write);
    assign start_write   = write_waiting && !start_read;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state        <= IDLE;
            prefer_write <= 1'b0;
            burst_words  <= '0;
            usb_oe_n     <= 1'b1;
            usb_rd_n     <= 1'b1;
            usb_wr_n     <= 1'b1;
            usb_drive    <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    burst_words <= '0;
                    if (start_read) begin
                        state        <= READ_OE;
                        usb_oe_n     <= 1'b0;
                        prefer_write <= 1'b1;
                    end else if (start_write) begin
                        state        <= WRITE;
                        usb_wr_n     <= 1'b0;
                        usb_drive    <= 1'b1;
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
                    if (!usb_rxf_n && !burst_words[8])
                        burst_words <= burst_words + 1'b1;
                    if (!read_waiting || (burst_full && !usb_rxf_n && write_waiting)) begin
                        state    <= READ_END;
                        usb_rd_n <= 1'b1;
                    end
                end

                READ_END: begin
                    state    <= IDLE;
                    usb_oe_n <= 1'b1;
                end

                WRITE: begin
                    if (word_taken) begin
                        if (!burst_words[8])
                            burst_words <= burst_words + 1'b1;
                        if (!more_words || (burst_full && read_waiting)) begin
                            state     <= IDLE;
                            usb_wr_n  <= 1'b1;
                            usb_drive <= 1'b0;
                        end
                    end
                end

                default: state <= IDLE;
            endcase
        end
    end

endmodule
