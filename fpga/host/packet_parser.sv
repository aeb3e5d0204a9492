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

    typedef enum logic [3:0] {
        HEADER,
        ADDRESS,
        WRITE_DATA,
        READ_ISSUE,
        DISCARD,
        WAIT_ANSWERS,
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
    logic [7:0]  response_type;
    logic [31:0] error_word;
    logic [1:0]  first_status;
    logic        unsupported;
    logic [7:0]  accepted;
    logic [7:0]  data_words;

    // ========================================================================
    // Access issue
    // ========================================================================

    // pending  issued, response still due from the core
    // lost     issued, response flushed by a reset, answered here as BUSY
    logic [8:0] pending;
    logic [8:0] lost;
    logic       issue_step;
    logic       issue_to_core;
    logic       issue_direct;
    logic [1:0] direct_status;
    logic       address_valid;

    assign issue_step    = (state == WRITE_DATA && remaining != '0 && rx_valid && !rx_malformed)
                        || (state == READ_ISSUE && remaining != '0);
    assign address_valid = !address[16];

    // An access that cannot reach the bus is answered in order behind the
    // accesses still in flight, so the first failing status stays the first.
    assign issue_to_core = issue_step && address_valid && !core_down && req_ready;
    assign issue_direct  = issue_step && (!address_valid || core_down)
                        && pending == '0 && lost == '0;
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

    assign resp_ready = lost == '0;

    always_comb begin
        answer        = 1'b0;
        answer_status = STATUS_OK;
        answer_data   = '0;
        if (lost != '0) begin
            answer        = 1'b1;
            answer_status = STATUS_BUSY;
        end else if (resp_valid) begin
            answer        = 1'b1;
            answer_status = resp_status;
            answer_data   = resp_rdata;
        end else if (issue_direct) begin
            answer        = 1'b1;
            answer_status = direct_status;
        end
    end

    // Read data waits here until the status word is known
    host_fifo #(
        .WIDTH           (32),
        .ADDR_WIDTH      (8),
        .OUTPUT_REGISTER (1'b1)
    ) read_buffer (
        .clk         (clk),
        .rst_n       (rst_n),
        .write_valid (answer && opcode == OP_REG_READ),
        /* verilator lint_off PINCONNECTEMPTY */
        .write_ready (),
        /* verilator lint_on PINCONNECTEMPTY */
        .write_data  (answer_data),
        .read_valid  (buffer_valid),
        .read_ready  (buffer_pop),
        .read_data   (buffer_data),
        /* verilator lint_off PINCONNECTEMPTY */
        .free        (),
        .queued      ()
        /* verilator lint_on PINCONNECTEMPTY */
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending <= '0;
            lost    <= '0;
        end else if (core_down) begin
            pending <= '0;
            lost    <= lost + pending - 9'(lost != '0);
        end else begin
            pending <= pending + 9'(issue_to_core) - 9'(lost == '0 && resp_valid);
            lost    <= lost - 9'(lost != '0);
        end
    end

    // ========================================================================
    // Command state
    // ========================================================================

    logic header_take;
    logic word_take;

    assign header_take = state == HEADER && rx_valid;
    assign word_take   = (state == ADDRESS || state == DISCARD) && rx_valid;

    always_comb begin
        rx_ready = 1'b0;
        case (state)
            HEADER, ADDRESS: rx_ready = 1'b1;
            DISCARD:         rx_ready = remaining != '0;
            WRITE_DATA:      rx_ready = remaining != '0
                                        && (rx_malformed || issue_to_core || issue_direct);
            default:         rx_ready = 1'b0;
        endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state         <= HEADER;
            opcode        <= '0;
            tag           <= '0;
            count         <= '0;
            count_ok      <= 1'b0;
            address       <= '0;
            remaining     <= '0;
            response_type <= TYPE_ACK;
            error_word    <= '0;
            first_status  <= STATUS_OK;
            unsupported   <= 1'b0;
            accepted      <= '0;
            data_words    <= '0;
        end else begin
            // Answer tally
            if (answer) begin
                if (first_status == STATUS_OK)
                    first_status <= answer_status;
                if (answer_status == STATUS_OK)
                    accepted <= accepted + 1'b1;
            end

            case (state)
                HEADER: begin
                    if (header_take) begin
                        opcode        <= rx_data[31:24];
                        tag           <= rx_data[23:16];
                        count         <= rx_data[15:0];
                        count_ok      <= rx_data[15:0] != '0 && rx_data[15:8] == '0;
                        error_word    <= rx_data;
                        first_status  <= STATUS_OK;
                        unsupported   <= 1'b0;
                        accepted      <= '0;
                        data_words    <= '0;
                        response_type <= TYPE_ACK;
                        if (rx_malformed) begin
                            response_type <= TYPE_ERROR;
                            state         <= SEND_HEADER;
                        end else begin
                            case (rx_data[31:24])
                                OP_REG_WRITE, OP_REG_READ: begin
                                    if (rx_data[31:24] == OP_REG_READ)
                                        response_type <= TYPE_DATA;
                                    state <= ADDRESS;
                                end
                                OP_SDRAM_WRITE, OP_SDRAM_READ: begin
                                    first_status <= STATUS_REFUSED;
                                    unsupported  <= 1'b1;
                                    state        <= ADDRESS;
                                end
                                OP_NOP:
                                    state <= SEND_HEADER;
                                default: begin
                                    response_type <= TYPE_ERROR;
                                    state         <= SEND_HEADER;
                                end
                            endcase
                        end
                    end
                end

                ADDRESS: begin
                    if (word_take) begin
                        address   <= {|rx_data[31:16], rx_data[15:0]};
                        remaining <= count;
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
                                        data_words <= count[7:0];
                                        state      <= READ_ISSUE;
                                    end else begin
                                        first_status <= STATUS_REFUSED;
                                        state        <= SEND_HEADER;
                                    end
                                end
                                OP_SDRAM_WRITE:
                                    state <= DISCARD;
                                default:
                                    state <= SEND_HEADER;
                            endcase
                        end
                    end
                end

                WRITE_DATA, READ_ISSUE: begin
                    if (remaining == '0) begin
                        state <= WAIT_ANSWERS;
                    end else if (state == WRITE_DATA && rx_valid && rx_malformed) begin
                        error_word    <= rx_data;
                        tag           <= rx_data[23:16];
                        response_type <= TYPE_ERROR;
                        state         <= WAIT_ANSWERS;
                    end else if (issue_to_core || issue_direct) begin
                        remaining <= remaining - 1'b1;
                        address   <= address + 1'b1;
                    end
                end

                DISCARD: begin
                    if (remaining == '0) begin
                        state <= SEND_HEADER;
                    end else if (word_take) begin
                        remaining <= remaining - 1'b1;
                        if (rx_malformed) begin
                            error_word    <= rx_data;
                            tag           <= rx_data[23:16];
                            response_type <= TYPE_ERROR;
                            state         <= SEND_HEADER;
                        end
                    end
                end

                WAIT_ANSWERS: begin
                    if (pending == '0 && lost == '0 && !answer)
                        state <= SEND_HEADER;
                end

                SEND_HEADER: begin
                    if (out_ready)
                        state <= SEND_WORD;
                end

                SEND_WORD: begin
                    if (out_ready) begin
                        if (response_type == TYPE_DATA && data_words != '0)
                            state <= SEND_DATA;
                        else
                            state <= HEADER;
                    end
                end

                SEND_DATA: begin
                    if (buffer_pop) begin
                        data_words <= data_words - 1'b1;
                        if (data_words == 8'd1)
                            state <= HEADER;
                    end
                end

                default: state <= HEADER;
            endcase
        end
    end

    // ========================================================================
    // Response words
    // ========================================================================

    logic [15:0] header_count;
    logic [31:0] status_word;

    assign header_count = response_type == TYPE_DATA ? 16'(data_words) + 16'd1 : 16'd1;
    assign status_word  = {16'b0, accepted, 5'b0, unsupported, first_status};
    assign buffer_pop   = state == SEND_DATA && out_ready && buffer_valid;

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
                out_last  = !(response_type == TYPE_DATA && data_words != '0);
            end
            SEND_DATA: begin
                out_valid = buffer_valid;
                out_data  = buffer_data;
                out_last  = data_words == 8'd1;
            end
            default: ;
        endcase
    end

endmodule
