// ============================================================================
// packet_parser.sv
// Host command parser and response builder
// ============================================================================

module packet_parser (
    input  logic        clk,
    input  logic        rst_n,

    // Words from the bridge
    input  logic        rx_valid,
    output logic        rx_ready,
    input  logic [31:0] rx_data,
    input  logic        rx_malformed,

    // Register requests toward the core
    output logic        req_valid,
    input  logic        req_ready,
    output logic        req_write,
    output logic [15:0] req_addr,
    output logic [31:0] req_wdata,
    input  logic        core_down,

    // Register responses from the core
    input  logic        resp_valid,
    output logic        resp_ready,
    input  logic [1:0]  resp_status,
    input  logic [31:0] resp_rdata,

    // SDRAM host port, host side of its FIFOs
    output logic        sdram_cmd_valid,
    input  logic        sdram_cmd_ready,
    output logic        sdram_cmd_write,
    output logic [22:0] sdram_cmd_addr,
    output logic [7:0]  sdram_cmd_count,
    input  logic        sdram_status_valid,
    output logic        sdram_status_ready,
    input  logic        sdram_status_final,
    input  logic [1:0]  sdram_status_code,
    output logic        sdram_wr_valid,
    input  logic        sdram_wr_ready,
    output logic [31:0] sdram_wr_data,
    input  logic        sdram_rd_valid,
    output logic        sdram_rd_ready,
    input  logic [31:0] sdram_rd_data,
    input  logic        sdram_down,

    // Response packets
    output logic        out_valid,
    input  logic        out_ready,
    output logic [31:0] out_data,
    output logic        out_last
);

    // ========================================================================
    // Codes
    // ========================================================================

    localparam logic [7:0] OP_REG_WRITE   = 8'h01;
    localparam logic [7:0] OP_REG_READ    = 8'h02;
    localparam logic [7:0] OP_SDRAM_WRITE = 8'h03;
    localparam logic [7:0] OP_SDRAM_READ  = 8'h04;
    localparam logic [7:0] OP_NOP         = 8'h05;

    localparam logic [7:0] TYPE_ACK       = 8'h81;
    localparam logic [7:0] TYPE_DATA      = 8'h82;
    localparam logic [7:0] TYPE_ERROR     = 8'h8F;

    localparam logic [1:0] STATUS_OK      = 2'd0;
    localparam logic [1:0] STATUS_ADDRESS = 2'd1;
    localparam logic [1:0] STATUS_REFUSED = 2'd2;
    localparam logic [1:0] STATUS_BUSY    = 2'd3;

    localparam logic [23:0] SDRAM_WORDS    = 24'h80_0000;

    typedef enum logic [4:0] {
        HEADER,
        DECODE,
        ADDRESS,
        WRITE_DATA,
        READ_ISSUE,
        DISCARD,
        WAIT_ANSWERS,
        SDRAM_CHECK,
        SDRAM_ISSUE,
        SDRAM_START,
        SDRAM_WRITE_DATA,
        SDRAM_PAD,
        SDRAM_READ_DATA,
        SDRAM_FINISH,
        SEND_HEADER,
        SEND_WORD,
        SEND_DATA
    } state_t;

    state_t      state;
    logic [7:0]  opcode;
    logic [7:0]  tag;
    logic [15:0] count;
    logic        count_ok;
    logic [16:0] address;
    logic [15:0] remaining;
    logic        remaining_zero;
    logic [7:0]  response_type;
    logic [31:0] error_word;
    logic [1:0]  first_status;
    logic [7:0]  accepted;
    logic        sdram_accepted;
    logic [7:0]  data_words;
    logic        data_pending;
    logic        data_last;
    logic        sdram_write;
    logic [22:0] sdram_address;
    logic        sdram_address_high;
    logic        sdram_final_seen;
    logic        zero_data;
    logic [8:0]  buffer_count;
    logic        buffer_none;
    logic        header_malformed;
    logic        header_known;
    logic        header_access;
    logic        header_read;

    // ========================================================================
    // Access issue
    // ========================================================================

    // pending  issued, response still due from the core
    // lost     issued, response flushed by a reset, answered here as BUSY
    logic [8:0] pending;
    logic [8:0] lost;
    logic       lost_zero;
    logic       answers_idle;
    logic       issue_step;
    logic       issue_to_core;
    logic       issue_direct;
    logic [1:0] direct_status;
    logic       address_valid;

    assign issue_step    = (state == WRITE_DATA && !remaining_zero && rx_valid && !rx_malformed)
                        || (state == READ_ISSUE && !remaining_zero);
    assign address_valid = !address[16];

    // An access that cannot reach the bus is answered in order behind the
    // accesses still in flight, so the first failing status stays the first.
    assign issue_to_core = issue_step && address_valid && !core_down && req_ready;
    assign issue_direct  = issue_step && (!address_valid || core_down) && answers_idle;
    assign direct_status = core_down ? STATUS_BUSY : STATUS_ADDRESS;

    assign req_valid = issue_step && address_valid && !core_down;
    assign req_write = state == WRITE_DATA;
    assign req_addr  = address[15:0];
    assign req_wdata = rx_data;

    // ========================================================================
    // Answers
    // ========================================================================

    logic        answer;
    logic [1:0]  answer_status;
    logic [31:0] answer_data;
    logic        buffer_valid;
    logic [31:0] buffer_data;
    logic        buffer_pop;
    logic        buffer_push;
    logic        buffer_write;
    logic [31:0] buffer_write_data;

    // A direct answer is tallied one cycle after its issue, which keeps the
    // receive word off the answer tally and the read buffer push. It needs
    // pending and lost at zero, so no core answer can fall in that cycle.
    logic       direct_answer;
    logic [1:0] direct_answer_status;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            direct_answer        <= 1'b0;
            direct_answer_status <= STATUS_OK;
        end else begin
            direct_answer        <= issue_direct;
            direct_answer_status <= direct_status;
        end
    end

    assign resp_ready = lost_zero && !direct_answer;

    always_comb begin
        answer        = 1'b0;
        answer_status = STATUS_OK;
        answer_data   = '0;
        if (direct_answer) begin
            answer        = 1'b1;
            answer_status = direct_answer_status;
        end else if (!lost_zero) begin
            answer        = 1'b1;
            answer_status = STATUS_BUSY;
        end else if (resp_valid) begin
            answer        = 1'b1;
            answer_status = resp_status;
            answer_data   = resp_rdata;
        end
    end

    // ========================================================================
    // SDRAM transfer
    // ========================================================================

    // One SDRAM command is in flight at a time. The SDRAM side answers with a
    // start status, then takes or returns the words, then sends a final OK.
    logic        sdram_address_ok;
    logic        check_settled;
    logic        sdram_status_take;
    logic        sdram_wr_take;
    logic        sdram_rd_take;

    // Range check, registered
    // The add and compare take a cycle of their own after the address word,
    // so SDRAM_CHECK decides on its second cycle. Decided in one, they
    // limited usb_clk.
    always_ff @(posedge clk) begin
        sdram_address_ok <= !sdram_address_high
                         && {1'b0, sdram_address} + 24'(count[7:0]) <= SDRAM_WORDS;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            check_settled <= 1'b0;
        else
            check_settled <= state == SDRAM_CHECK && !check_settled;
    end

    assign sdram_cmd_valid    = state == SDRAM_ISSUE && !sdram_down;
    assign sdram_cmd_write    = sdram_write;
    assign sdram_cmd_addr     = sdram_address;
    assign sdram_cmd_count    = count[7:0];

    // The transfer states decide on a registered copy of sdram_down, which
    // keeps the OR of the four FIFO flags off the state register.
    logic sdram_down_seen;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            sdram_down_seen <= 1'b0;
        else
            sdram_down_seen <= sdram_down;
    end

    // Status stage
    // A status word waits in a register of its own before the state machine
    // acts on it, so the FIFO handshake and the decision on the word take
    // separate cycles. The words of one command come one at a time and in
    // order, and an SDRAM-domain reset empties the stage with the FIFOs.
    logic       status_held;
    logic       status_final;
    logic [1:0] status_code;

    assign sdram_status_ready = !status_held && !sdram_down;
    assign sdram_status_take  = status_held && !sdram_down
                             && (state == SDRAM_START || state == SDRAM_FINISH
                                 || (state == SDRAM_READ_DATA && !sdram_final_seen));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            status_held <= 1'b0;
        else if (sdram_down)
            status_held <= 1'b0;
        else if (sdram_status_valid && sdram_status_ready)
            status_held <= 1'b1;
        else if (sdram_status_take)
            status_held <= 1'b0;
    end

    always_ff @(posedge clk) begin
        if (sdram_status_ready) begin
            status_final <= sdram_status_final;
            status_code  <= sdram_status_code;
        end
    end

    assign sdram_wr_valid = !sdram_down && !remaining_zero
                         && ((state == SDRAM_WRITE_DATA && rx_valid && !rx_malformed) || state == SDRAM_PAD);
    assign sdram_wr_data  = state == SDRAM_PAD ? '0 : rx_data;
    assign sdram_wr_take  = sdram_wr_valid && sdram_wr_ready;

    assign sdram_rd_ready = state == SDRAM_READ_DATA && !remaining_zero && !sdram_down;
    assign sdram_rd_take  = sdram_rd_valid && sdram_rd_ready;

    assign buffer_push = (answer && opcode == OP_REG_READ) || sdram_rd_take;

    // A failed write still has its payload to skip
    state_t sdram_end;
    state_t sdram_transfer;

    always_comb begin
        if (sdram_write) begin
            sdram_end      = DISCARD;
            sdram_transfer = SDRAM_WRITE_DATA;
        end else begin
            sdram_end      = SEND_HEADER;
            sdram_transfer = SDRAM_READ_DATA;
        end
    end

    // Tally stage
    // Each answer is counted a cycle after it arrives, so the answer select
    // and the status compare take separate cycles. WAIT_ANSWERS leaves a
    // cycle after the last answer, and the status word goes out two cycles
    // after that, so the count is complete before it is sent.
    logic       tally;
    logic [1:0] tally_status;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tally        <= 1'b0;
            tally_status <= STATUS_OK;
        end else begin
            tally        <= answer;
            tally_status <= answer_status;
        end
    end

    // A register stage in front of the buffer keeps the answer and SDRAM
    // handshake logic off the buffer counters. The status and first word go
    // out at least two cycles after the last push, so no word is late.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            buffer_write <= 1'b0;
        else
            buffer_write <= buffer_push;
    end

    always_ff @(posedge clk) begin
        if (buffer_push)
            buffer_write_data <= sdram_rd_take ? sdram_rd_data : answer_data;
    end

    // Read data waits here until the status word is known
    host_fifo #(
        .WIDTH           (32),
        .ADDR_WIDTH      (8),
        .OUTPUT_REGISTER (1'b1)
    ) read_buffer (
        .clk         (clk),
        .rst_n       (rst_n),
        .write_valid (buffer_write),
        /* verilator lint_off PINCONNECTEMPTY */
        .write_ready (),
        /* verilator lint_on PINCONNECTEMPTY */
        .write_data  (buffer_write_data),
        .read_valid  (buffer_valid),
        .read_ready  (buffer_pop),
        .read_data   (buffer_data),
        /* verilator lint_off PINCONNECTEMPTY */
        .free        (),
        .queued      ()
        /* verilator lint_on PINCONNECTEMPTY */
    );

    // answers_idle equals pending == 0 and lost == 0, and lost_zero equals
    // lost == 0. Both are formed from the step of this edge and flags of the
    // counters, so the zero tests of the new counts stay off the receive
    // ready and the answer tally.
    logic answer_taken;
    logic pending_zero;
    logic pending_one;
    logic lost_small;

    assign answer_taken = lost_zero && resp_valid && !direct_answer;
    assign pending_zero = pending == '0;
    assign pending_one  = pending == 9'd1;
    assign lost_small   = lost <= 9'd1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending      <= '0;
            lost         <= '0;
            lost_zero    <= 1'b1;
            answers_idle <= 1'b1;
        end else if (core_down) begin
            pending      <= '0;
            lost         <= lost + pending - 9'(!lost_zero);
            lost_zero    <= lost_small && pending_zero;
            answers_idle <= lost_small && pending_zero;
        end else begin
            lost         <= lost - 9'(!lost_zero);
            lost_zero    <= lost_small;
            answers_idle <= lost_small
                         && ((pending_zero && issue_to_core == answer_taken)
                             || (pending_one && !issue_to_core && answer_taken));

            // The step only selects the sum, so it stays off the carry chain
            if (issue_to_core && !answer_taken)
                pending <= pending + 1'b1;
            else if (!issue_to_core && answer_taken)
                pending <= pending - 1'b1;
        end
    end

`ifndef SYNTHESIS
    always @(posedge clk or negedge rst_n)
        if (rst_n && (answers_idle != (pending == '0 && lost == '0) || lost_zero != (lost == '0)))
            $error("packet_parser: answers_idle %0d and lost_zero %0d with %0d pending and %0d lost",
                   answers_idle, lost_zero, pending, lost);
`endif

    // ========================================================================
    // Command state
    // ========================================================================

    logic header_take;
    logic word_take;

    assign header_take = state == HEADER && rx_valid;
    assign word_take   = (state == ADDRESS || state == DISCARD) && rx_valid;

    // The write ready repeats issue_to_core and issue_direct without
    // rx_valid, which the bridge does not need, so that it is formed from
    // registers and the request FIFO room in a few levels.
    logic core_open;
    logic direct_open;

    assign core_open   = address_valid && !core_down && req_ready;
    assign direct_open = (!address_valid || core_down) && answers_idle;

    always_comb begin
        rx_ready = 1'b0;
        case (state)
            HEADER, ADDRESS:  rx_ready = 1'b1;
            DISCARD:          rx_ready = !remaining_zero;
            WRITE_DATA:       rx_ready = !remaining_zero
                                         && (rx_malformed || core_open || direct_open);
            SDRAM_WRITE_DATA: rx_ready = !remaining_zero && !sdram_down
                                         && (rx_malformed || sdram_wr_ready);
            default:          rx_ready = 1'b0;
        endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state              <= HEADER;
            opcode             <= '0;
            tag                <= '0;
            count              <= '0;
            count_ok           <= 1'b0;
            address            <= '0;
            remaining          <= '0;
            remaining_zero     <= 1'b1;
            response_type      <= TYPE_ACK;
            error_word         <= '0;
            first_status       <= STATUS_OK;
            accepted           <= '0;
            sdram_accepted     <= 1'b0;
            data_words         <= '0;
            data_pending       <= 1'b0;
            data_last          <= 1'b0;
            sdram_write        <= 1'b0;
            sdram_address      <= '0;
            sdram_address_high <= 1'b0;
            sdram_final_seen   <= 1'b0;
            zero_data          <= 1'b0;
            buffer_count       <= '0;
            buffer_none        <= 1'b1;
            header_malformed   <= 1'b0;
            header_known       <= 1'b0;
            header_access      <= 1'b0;
            header_read        <= 1'b0;
        end else begin
            buffer_count <= buffer_count + 9'(buffer_write) - 9'(buffer_pop);
            if (buffer_write && !buffer_pop)
                buffer_none <= 1'b0;
            else if (!buffer_write && buffer_pop && buffer_count == 9'd1)
                buffer_none <= 1'b1;

            // Answer tally
            if (tally) begin
                if (first_status == STATUS_OK)
                    first_status <= tally_status;
                if (tally_status == STATUS_OK)
                    accepted <= accepted + 1'b1;
            end

            case (state)
                HEADER: begin
                    if (header_take) begin
                        opcode           <= rx_data[31:24];
                        tag              <= rx_data[23:16];
                        count            <= rx_data[15:0];
                        count_ok         <= rx_data[15:0] != '0 && rx_data[15:8] == '0;
                        error_word       <= rx_data;
                        first_status     <= STATUS_OK;
                        accepted         <= '0;
                        sdram_accepted   <= 1'b0;
                        data_words       <= '0;
                        data_pending     <= 1'b0;
                        data_last        <= 1'b0;
                        response_type    <= TYPE_ACK;
                        sdram_write      <= rx_data[31:24] == OP_SDRAM_WRITE;
                        sdram_final_seen <= 1'b0;
                        zero_data        <= 1'b0;
                        header_malformed <= rx_malformed;
                        header_known     <= rx_data[31:24] >= OP_REG_WRITE && rx_data[31:24] <= OP_NOP;
                        header_access    <= rx_data[31:24] >= OP_REG_WRITE && rx_data[31:24] <= OP_SDRAM_READ;
                        header_read      <= rx_data[31:24] == OP_REG_READ || rx_data[31:24] == OP_SDRAM_READ;
                        state            <= DECODE;
                    end
                end

                // The header is decoded from registers, a cycle after it is
                // taken, so the opcode compare stays off the state register.
                DECODE: begin
                    if (header_malformed || !header_known) begin
                        response_type <= TYPE_ERROR;
                        state         <= SEND_HEADER;
                    end else if (header_access) begin
                        if (header_read)
                            response_type <= TYPE_DATA;
                        state <= ADDRESS;
                    end else begin
                        state <= SEND_HEADER;
                    end
                end

                ADDRESS: begin
                    if (word_take) begin
                        address        <= {|rx_data[31:16], rx_data[15:0]};
                        remaining      <= count;
                        remaining_zero <= count == '0;
                        if (rx_malformed) begin
                            error_word    <= rx_data;
                            tag           <= rx_data[23:16];
                            response_type <= TYPE_ERROR;
                            state         <= SEND_HEADER;
                        end else begin
                            case (opcode)
                                OP_REG_WRITE: begin
                                    if (count_ok) begin
                                        state <= WRITE_DATA;
                                    end else begin
                                        first_status <= STATUS_REFUSED;
                                        state        <= DISCARD;
                                    end
                                end
                                OP_REG_READ: begin
                                    if (count_ok) begin
                                        data_words   <= count[7:0];
                                        data_pending <= 1'b1;
                                        data_last    <= count[7:0] == 8'd1;
                                        state        <= READ_ISSUE;
                                    end else begin
                                        first_status <= STATUS_REFUSED;
                                        state        <= SEND_HEADER;
                                    end
                                end
                                OP_SDRAM_WRITE, OP_SDRAM_READ: begin
                                    sdram_address      <= rx_data[22:0];
                                    sdram_address_high <= rx_data[31:23] != '0;
                                    if (opcode == OP_SDRAM_READ && count_ok) begin
                                        data_words   <= count[7:0];
                                        data_pending <= 1'b1;
                                        data_last    <= count[7:0] == 8'd1;
                                    end
                                    state <= SDRAM_CHECK;
                                end
                                default:
                                    state <= SEND_HEADER;
                            endcase
                        end
                    end
                end

                WRITE_DATA, READ_ISSUE: begin
                    if (remaining_zero) begin
                        state <= WAIT_ANSWERS;
                    end else if (state == WRITE_DATA && rx_valid && rx_malformed) begin
                        error_word    <= rx_data;
                        tag           <= rx_data[23:16];
                        response_type <= TYPE_ERROR;
                        state         <= WAIT_ANSWERS;
                    end else if (issue_to_core || issue_direct) begin
                        remaining      <= remaining - 1'b1;
                        remaining_zero <= remaining == 16'd1;
                        // Bit 16 marks an address above 0xFFFF and stays set
                        address        <= {address[16] | &address[15:0], address[15:0] + 1'b1};
                    end
                end

                DISCARD: begin
                    if (remaining_zero) begin
                        state <= SEND_HEADER;
                    end else if (word_take) begin
                        remaining      <= remaining - 1'b1;
                        remaining_zero <= remaining == 16'd1;
                        if (rx_malformed) begin
                            error_word    <= rx_data;
                            tag           <= rx_data[23:16];
                            response_type <= TYPE_ERROR;
                            state         <= SEND_HEADER;
                        end
                    end
                end

                WAIT_ANSWERS: begin
                    if (answers_idle && !answer)
                        state <= SEND_HEADER;
                end

                SDRAM_CHECK: begin
                    if (!check_settled) begin
                        state <= SDRAM_CHECK;
                    end else if (!count_ok || !sdram_address_ok || sdram_down_seen) begin
                        first_status <= !count_ok || !sdram_address_ok ? STATUS_REFUSED : STATUS_BUSY;
                        zero_data    <= 1'b1;
                        state        <= sdram_end;
                    end else begin
                        state <= SDRAM_ISSUE;
                    end
                end

                // A reset of the SDRAM domain flushes every FIFO of the
                // transfer, so the command ends BUSY with ACCEPTED 0 and the
                // rest of a write payload is discarded. The handshakes stop
                // on sdram_down itself, and the states end on its registered
                // copy a cycle later, so every branch that takes a word or
                // leaves the transfer in that cycle also tests sdram_down.
                SDRAM_ISSUE: begin
                    if (sdram_down_seen) begin
                        first_status <= STATUS_BUSY;
                        zero_data    <= 1'b1;
                        state        <= sdram_end;
                    end else if (sdram_cmd_ready) begin
                        state <= SDRAM_START;
                    end
                end

                SDRAM_START: begin
                    if (sdram_down_seen) begin
                        first_status <= STATUS_BUSY;
                        zero_data    <= 1'b1;
                        state        <= sdram_end;
                    end else if (sdram_status_take) begin
                        if (status_final) begin
                            first_status <= status_code;
                            zero_data    <= 1'b1;
                            state        <= sdram_end;
                        end else begin
                            state <= sdram_transfer;
                        end
                    end
                end

                SDRAM_WRITE_DATA: begin
                    if (sdram_down_seen) begin
                        first_status <= STATUS_BUSY;
                        zero_data    <= 1'b1;
                        state        <= DISCARD;
                    end else if (remaining_zero) begin
                        state <= SDRAM_FINISH;
                    end else if (rx_valid && rx_malformed && !sdram_down) begin
                        error_word    <= rx_data;
                        tag           <= rx_data[23:16];
                        response_type <= TYPE_ERROR;
                        state         <= SDRAM_PAD;
                    end else if (sdram_wr_take) begin
                        remaining      <= remaining - 1'b1;
                        remaining_zero <= remaining == 16'd1;
                    end
                end

                // The SDRAM side waits for the whole count, so a write cut by
                // a malformed word is completed with zero words.
                SDRAM_PAD: begin
                    if (sdram_down_seen) begin
                        state <= SEND_HEADER;
                    end else if (remaining_zero) begin
                        state <= SDRAM_FINISH;
                    end else if (sdram_wr_take) begin
                        remaining      <= remaining - 1'b1;
                        remaining_zero <= remaining == 16'd1;
                    end
                end

                SDRAM_READ_DATA: begin
                    if (sdram_down_seen) begin
                        first_status <= STATUS_BUSY;
                        zero_data    <= 1'b1;
                        state        <= SEND_HEADER;
                    end else begin
                        if (sdram_rd_take) begin
                            remaining      <= remaining - 1'b1;
                            remaining_zero <= remaining == 16'd1;
                        end
                        if (sdram_status_take) begin
                            sdram_final_seen <= 1'b1;
                            first_status     <= status_code;
                            if (status_code != STATUS_OK)
                                zero_data <= 1'b1;
                        end
                        if (remaining_zero && sdram_final_seen && !sdram_down) begin
                            if (first_status == STATUS_OK)
                                sdram_accepted <= 1'b1;
                            state <= SEND_HEADER;
                        end
                    end
                end

                SDRAM_FINISH: begin
                    if (sdram_down_seen) begin
                        if (response_type != TYPE_ERROR)
                            first_status <= STATUS_BUSY;
                        state <= SEND_HEADER;
                    end else if (sdram_status_take) begin
                        first_status <= status_code;
                        if (status_code == STATUS_OK)
                            sdram_accepted <= 1'b1;
                        state <= SEND_HEADER;
                    end
                end

                SEND_HEADER: begin
                    if (out_ready)
                        state <= SEND_WORD;
                end

                SEND_WORD: begin
                    if (out_ready) begin
                        if (response_type == TYPE_DATA && data_pending)
                            state <= SEND_DATA;
                        else
                            state <= HEADER;
                    end
                end

                SEND_DATA: begin
                    if (out_valid && out_ready) begin
                        data_words <= data_words - 1'b1;
                        data_last  <= data_words == 8'd2;
                        if (data_last)
                            state <= HEADER;
                    end
                end

                default: state <= HEADER;
            endcase
        end
    end

`ifndef SYNTHESIS
    always @(posedge clk or negedge rst_n)
        if (rst_n && (data_last != (data_words == 8'd1) || (!data_pending && data_words != '0)))
            $error("packet_parser: data_last %0d and data_pending %0d with %0d data words",
                   data_last, data_pending, data_words);
`endif

    // ========================================================================
    // Response words
    // ========================================================================

    logic [15:0] header_count;
    logic [31:0] status_word;

    assign header_count = response_type == TYPE_DATA ? 16'(data_words) + 16'd1 : 16'd1;
    // An SDRAM command is accepted whole, and only register accesses are
    // counted, so the count is selected here instead of loaded.
    assign status_word  = {16'b0, sdram_accepted ? count[7:0] : accepted, 6'b0, first_status};
    assign buffer_pop   = state == SEND_DATA && out_ready && buffer_valid && !buffer_none;

    always_comb begin
        out_valid = 1'b0;
        out_data  = '0;
        out_last  = 1'b0;
        case (state)
            SEND_HEADER: begin
                out_valid = 1'b1;
                out_data  = {response_type, tag, header_count};
            end
            SEND_WORD: begin
                out_valid = 1'b1;
                out_data  = response_type == TYPE_ERROR ? error_word : status_word;
                out_last  = !(response_type == TYPE_DATA && data_pending);
            end
            // Words of a failed SDRAM read go out as zeros, and those that
            // were never buffered are sent without waiting.
            SEND_DATA: begin
                out_valid = buffer_valid || buffer_none;
                out_data  = !buffer_none && !zero_data ? buffer_data : '0;
                out_last  = data_last;
            end
            default: ;
        endcase
    end

endmodule
