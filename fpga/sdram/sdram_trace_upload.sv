// ============================================================================
// sdram_trace_upload.sv
// Trace record read back as TRACE packets
// ============================================================================

module sdram_trace_upload #(
    parameter int BUFFER_DEPTH = 32,
    parameter int BATCH        = 16
) (
    input  logic        clk,
    input  logic        rst_n,

    // Request, held data taken on start
    input  logic        abort,
    input  logic        start,
    input  logic [22:0] ring_base,
    input  logic [22:0] upload_start,
    input  logic [22:0] upload_length,
    output logic        busy,
    output logic        done_toggle,

    // Arbiter, reads only
    output logic        client_valid,
    input  logic        client_ready,
    output logic [22:0] client_address,

    // Read return
    input  logic        read_valid,
    input  logic [31:0] read_data,

    // Upload FIFO, bit 32 marks a header
    output logic        up_valid,
    input  logic        up_ready,
    output logic [32:0] up_data
);

    localparam logic [7:0]  TYPE_TRACE   = 8'h92;
    localparam int          PACKET_WORDS = 1024;
    localparam logic [22:0] LAST_WORD    = 23'h7f_ffff;
    localparam int          CREDIT_BITS  = $clog2(BUFFER_DEPTH) + 1;

    // ========================================================================
    // Reads
    // ========================================================================

    logic [22:0]            base;
    // Kept by name, because it takes held data from the core domain
    (* keep *)
    logic [22:0]            address;
    logic [22:0]            issue_left;
    logic [CREDIT_BITS-1:0] credit;
    logic                   burst_start;
    logic [$clog2(BATCH+1)-1:0] burst_size;
    logic                   issue;
    logic                   pop;
    logic                   begin_upload;
    logic                   flushing;
    logic [CREDIT_BITS:0]   in_flight;

    assign begin_upload = start && !abort;

    sdram_burst #(
        .LEFT_BITS (23),
        .ROOM_BITS (CREDIT_BITS),
        .BATCH     (BATCH)
    ) burst (
        .clk        (clk),
        .rst_n      (rst_n),
        .clear      (begin_upload || abort),
        .words_left (issue_left),
        .room       (credit),
        .issue      (issue),
        .start      (burst_start),
        .size       (burst_size),
        .active     (client_valid)
    );

    assign client_address = address;
    assign issue          = client_valid && client_ready;

    // The first address is summed a cycle ahead of the reads, so that the
    // top-of-ring flag is known before the first issue.
    logic        at_top;
    logic        loading;
    // Kept by name, because it takes held data from the core domain
    (* keep *)
    logic [22:0] length_held;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            base        <= '0;
            address     <= '0;
            at_top      <= 1'b0;
            loading     <= 1'b0;
            length_held <= '0;
            issue_left  <= '0;
        end else if (flushing) begin
            loading    <= 1'b0;
            issue_left <= '0;
        end else if (begin_upload) begin
            base        <= ring_base;
            address     <= ring_base + upload_start;
            loading     <= 1'b1;
            length_held <= upload_length;
            issue_left  <= '0;
        end else if (loading) begin
            loading    <= 1'b0;
            at_top     <= address == LAST_WORD;
            issue_left <= length_held;
        end else begin
            if (issue) begin
                address    <= at_top ? base : address + 1'b1;
                at_top     <= !at_top && address == LAST_WORD - 1'b1;
                issue_left <= issue_left - 1'b1;
            end
        end
    end

    // Reserved and returned words are counted apart, and the free room is
    // formed a cycle later. The burst gate waits long enough for it.
    logic [CREDIT_BITS:0] reserved_total;
    logic [CREDIT_BITS:0] returned_total;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reserved_total <= '0;
            returned_total <= '0;
            credit         <= CREDIT_BITS'(BUFFER_DEPTH);
        end else if (flushing) begin
            reserved_total <= '0;
            returned_total <= '0;
            credit         <= CREDIT_BITS'(BUFFER_DEPTH);
        end else begin
            if (burst_start)
                reserved_total <= reserved_total + (CREDIT_BITS + 1)'(burst_size);
            if (pop)
                returned_total <= returned_total + 1'b1;
            credit <= CREDIT_BITS'(BUFFER_DEPTH) - CREDIT_BITS'(reserved_total - returned_total);
        end
    end

    // ========================================================================
    // Abort
    // ========================================================================

    // An aborted upload waits for its reads in flight and drops them in the
    // cleared buffer, so the next upload starts on an empty one.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_flight <= '0;
            flushing  <= 1'b0;
        end else begin
            in_flight <= in_flight + (CREDIT_BITS + 1)'(issue) - (CREDIT_BITS + 1)'(read_valid);
            if (abort && busy)
                flushing <= 1'b1;
            else if (!abort && in_flight == '0)
                flushing <= 1'b0;
        end
    end

    // ========================================================================
    // Buffer
    // ========================================================================

    logic        buffer_valid;
    logic [31:0] buffer_data;

    sdram_read_buffer #(
        .DEPTH (BUFFER_DEPTH)
    ) buffer (
        .clk       (clk),
        .rst_n     (rst_n),
        .clear     (flushing),
        .push      (read_valid),
        .push_data (read_data),
        .out_valid (buffer_valid),
        .out_ready (pop),
        .out_data  (buffer_data),
        /* verilator lint_off PINCONNECTEMPTY */
        .level     ()
        /* verilator lint_on PINCONNECTEMPTY */
    );

    // ========================================================================
    // Packets
    // ========================================================================

    typedef enum logic [2:0] {
        IDLE,
        LENGTH,
        SIZE,
        HEADER,
        INDEX,
        WORDS
    } state_t;

    state_t      state;
    logic [22:0] send_left;
    logic [22:0] record_index;
    logic [10:0] packet_size;
    logic [15:0] header_count;
    logic [10:0] packet_left;
    logic [7:0]  sequence_number;
    logic        load;
    logic        source_valid;
    logic [32:0] source_data;
    logic        source_last;
    logic        packet_one;
    logic        send_one;
    logic        up_last;
    logic        skid_valid;
    logic [32:0] skid_data;
    logic        skid_last;
    logic        drain;

    // A two-word output stage takes the packet logic off the upload FIFO's
    // ready. The source is loaded whenever the second word is free, so the
    // FIFO's full compare reaches only the output enables and never the
    // buffer pointers.
    assign load  = !skid_valid;
    assign drain = !up_valid || up_ready;

    always_comb begin
        source_valid = 1'b0;
        source_data  = '0;
        source_last  = 1'b0;
        case (state)
            HEADER: begin
                source_valid = 1'b1;
                source_data  = {1'b1, TYPE_TRACE, sequence_number, header_count};
            end
            INDEX: begin
                source_valid = 1'b1;
                source_data  = {10'b0, record_index};
            end
            WORDS: begin
                source_valid = buffer_valid;
                source_data  = {1'b0, buffer_data};
                source_last  = packet_one && send_one;
            end
            default: ;
        endcase
    end

    assign pop = state == WORDS && buffer_valid && load;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state           <= IDLE;
            send_left       <= '0;
            record_index    <= '0;
            packet_left     <= '0;
            packet_size     <= '0;
            header_count    <= '0;
            packet_one      <= 1'b0;
            send_one        <= 1'b0;
            sequence_number <= '0;
            busy            <= 1'b0;
            done_toggle     <= 1'b0;
            up_valid        <= 1'b0;
            up_last         <= 1'b0;
            skid_valid      <= 1'b0;
            skid_last       <= 1'b0;
        end else begin
            if (drain) begin
                up_valid   <= skid_valid || source_valid;
                up_last    <= skid_valid ? skid_last : source_last;
                skid_valid <= 1'b0;
            end else if (load && source_valid) begin
                skid_valid <= 1'b1;
                skid_last  <= source_last;
            end

            // Done once the last word has entered the upload FIFO
            if (up_valid && up_ready && up_last && !abort && !flushing) begin
                busy        <= 1'b0;
                done_toggle <= !done_toggle;
            end

            // An aborted upload never toggles done
            if (abort || flushing) begin
                state      <= IDLE;
                up_valid   <= 1'b0;
                skid_valid <= 1'b0;
                if (flushing)
                    busy <= abort || in_flight != '0;
            end else case (state)
                IDLE: begin
                    if (begin_upload) begin
                        state           <= LENGTH;
                        busy            <= 1'b1;
                        record_index    <= '0;
                        sequence_number <= '0;
                    end
                end

                // The length is read from its register a cycle after the
                // start, so that the core's held word reaches one flop only
                LENGTH: begin
                    send_left <= length_held;
                    if (length_held != '0) begin
                        state <= SIZE;
                    end else begin
                        state       <= IDLE;
                        busy        <= 1'b0;
                        done_toggle <= !done_toggle;
                    end
                end
                // The size of the next packet is registered before its header
                SIZE: begin
                    state <= HEADER;
                    if (send_left < 23'(PACKET_WORDS)) begin
                        packet_size  <= send_left[10:0];
                        header_count <= 16'(send_left[10:0]) + 16'd1;
                    end else begin
                        packet_size  <= 11'(PACKET_WORDS);
                        header_count <= 16'(PACKET_WORDS + 1);
                    end
                end
                HEADER: begin
                    if (load) begin
                        state       <= INDEX;
                        packet_left <= packet_size;
                        packet_one  <= packet_size == 11'd1;
                        send_one    <= send_left == 23'd1;
                    end
                end
                INDEX: begin
                    if (load)
                        state <= WORDS;
                end
                WORDS: begin
                    if (pop) begin
                        packet_one   <= packet_left == 11'd2;
                        send_one     <= send_left == 23'd2;
                        packet_left  <= packet_left - 1'b1;
                        send_left    <= send_left - 1'b1;
                        record_index <= record_index + 1'b1;
                        if (packet_left == 11'd1) begin
                            sequence_number <= sequence_number + 1'b1;
                            if (send_left == 23'd1)
                                state <= IDLE;
                            else
                                state <= SIZE;
                        end
                    end
                end
                default: state <= IDLE;
            endcase
        end
    end

    always_ff @(posedge clk) begin
        if (drain)
            up_data <= skid_valid ? skid_data : source_data;
        if (!drain && load)
            skid_data <= source_data;
    end

endmodule
