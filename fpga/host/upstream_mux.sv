// ============================================================================
// upstream_mux.sv
// Packet multiplexer toward the USB bridge
// ============================================================================

module upstream_mux (
    input  logic        clk,
    input  logic        rst_n,

    // Response packets from the parser
    input  logic        rsp_valid,
    output logic        rsp_ready,
    input  logic [31:0] rsp_data,
    input  logic        rsp_last,

    // LINE packet words from the core, start flag in bit 32
    input  logic        line_valid,
    output logic        line_ready,
    input  logic [32:0] line_data,
    input  logic        line_down,

    // Words to the bridge
    output logic        tx_valid,
    input  logic        tx_ready,
    output logic [31:0] tx_data
);

    localparam logic [7:0] TYPE_ERROR = 8'h8F;

    typedef enum logic [2:0] {
        IDLE,
        RESPONSE,
        LINE_HEADER,
        LINE,
        FILL,
        ERROR_HEADER,
        ERROR_CUT_HEADER,
        ERROR_FILLED
    } state_t;

    state_t      state;
    logic        prefer_response;
    logic [31:0] line_header;
    logic [15:0] remaining;
    logic [15:0] sent;
    logic        line_start;
    logic        line_cut;
    logic        pick_line;
    logic        pick_response;
    logic        line_flag;
    logic [31:0] line_word;
    logic [7:0]  line_tag;

    assign line_flag = line_data[32];
    assign line_word = line_data[31:0];
    assign line_tag  = line_header[23:16];

    // A word without the start flag is the tail of a packet whose header was
    // lost to a host reset, and is dropped until the next header.
    assign line_start    = line_valid && line_flag;
    assign pick_line     = line_start && !(rsp_valid && prefer_response);
    assign pick_response = rsp_valid && !pick_line;

    // A core reset flushes the FIFO under a packet in progress. A header
    // arriving before the count is reached is treated the same way.
    assign line_cut = line_down || (line_valid && line_flag);

    always_comb begin
        tx_valid   = 1'b0;
        tx_data    = '0;
        rsp_ready  = 1'b0;
        line_ready = 1'b0;
        case (state)
            IDLE: begin
                line_ready = line_valid && !line_flag;
            end
            RESPONSE: begin
                tx_valid  = rsp_valid;
                tx_data   = rsp_data;
                rsp_ready = tx_ready;
            end
            LINE_HEADER: begin
                tx_valid   = line_valid;
                tx_data    = line_word;
                line_ready = tx_ready;
            end
            LINE: begin
                tx_valid   = line_valid && !line_cut;
                tx_data    = line_word;
                line_ready = tx_ready && !line_cut;
            end
            FILL: begin
                tx_valid = 1'b1;
            end
            ERROR_HEADER: begin
                tx_valid = 1'b1;
                tx_data  = {TYPE_ERROR, line_tag, 16'd2};
            end
            ERROR_CUT_HEADER: begin
                tx_valid = 1'b1;
                tx_data  = line_header;
            end
            ERROR_FILLED: begin
                tx_valid = 1'b1;
                tx_data  = {16'b0, sent};
            end
            default: ;
        endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state           <= IDLE;
            prefer_response <= 1'b0;
            line_header     <= '0;
            remaining       <= '0;
            sent            <= '0;
        end else begin
            case (state)
                IDLE: begin
                    if (pick_line) begin
                        state           <= LINE_HEADER;
                        prefer_response <= 1'b1;
                    end else if (pick_response) begin
                        state           <= RESPONSE;
                        prefer_response <= 1'b0;
                    end
                end

                RESPONSE: begin
                    if (rsp_valid && tx_ready && rsp_last)
                        state <= IDLE;
                end

                LINE_HEADER: begin
                    if (!line_valid) begin
                        state <= IDLE;
                    end else if (tx_ready) begin
                        line_header <= line_word;
                        remaining   <= line_word[15:0];
                        sent        <= '0;
                        if (line_word[15:0] == '0)
                            state <= IDLE;
                        else
                            state <= LINE;
                    end
                end

                LINE: begin
                    if (line_cut) begin
                        state <= FILL;
                    end else if (line_valid && tx_ready) begin
                        remaining <= remaining - 1'b1;
                        sent      <= sent + 1'b1;
                        if (remaining == 16'd1)
                            state <= IDLE;
                    end
                end

                FILL: begin
                    if (tx_ready) begin
                        remaining <= remaining - 1'b1;
                        if (remaining == 16'd1)
                            state <= ERROR_HEADER;
                    end
                end

                ERROR_HEADER: begin
                    if (tx_ready)
                        state <= ERROR_CUT_HEADER;
                end

                ERROR_CUT_HEADER: begin
                    if (tx_ready)
                        state <= ERROR_FILLED;
                end

                ERROR_FILLED: begin
                    if (tx_ready)
                        state <= IDLE;
                end

                default: state <= IDLE;
            endcase
        end
    end

endmodule
