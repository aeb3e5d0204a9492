// ============================================================================
// reg_bus_master.sv
// Register bus master, one access at a time
// ============================================================================

module reg_bus_master (
    input  logic        reg_clk,
    input  logic        reg_clk_enable,
    input  logic        rst_n,

    // Requests from the host domain
    input  logic        req_valid,
    output logic        req_ready,
    input  logic        req_write,
    input  logic [15:0] req_addr,
    input  logic [31:0] req_wdata,

    // Responses to the host domain
    output logic        resp_valid,
    input  logic        resp_ready,
    output logic [1:0]  resp_status,
    output logic [31:0] resp_rdata,

    // Register bus
    output logic        reg_valid,
    output logic        reg_write,
    output logic [15:0] reg_addr,
    output logic [31:0] reg_wdata,
    input  logic        reg_ready,
    input  logic        reg_resp_valid,
    input  logic [1:0]  reg_resp_status,
    input  logic [31:0] reg_resp_rdata
);

    typedef enum logic [1:0] {
        IDLE,
        REQUEST,
        RESPONSE
    } state_t;

    state_t state;

    // A request is taken only with room for its response, so the response
    // is lost only when the response FIFO is itself in reset.
    assign req_ready   = reg_clk_enable && state == IDLE && resp_ready;
    assign resp_valid  = reg_clk_enable && state == RESPONSE && reg_resp_valid;
    assign resp_status = reg_resp_status;
    assign resp_rdata  = reg_resp_rdata;

    always_ff @(posedge reg_clk or negedge rst_n) begin
        if (!rst_n) begin
            state     <= IDLE;
            reg_valid <= 1'b0;
            reg_write <= 1'b0;
            reg_addr  <= '0;
            reg_wdata <= '0;
        end else if (reg_clk_enable) begin
            case (state)
                IDLE: begin
                    if (req_valid && resp_ready) begin
                        state     <= REQUEST;
                        reg_valid <= 1'b1;
                        reg_write <= req_write;
                        reg_addr  <= req_addr;
                        reg_wdata <= req_wdata;
                    end
                end

                REQUEST: begin
                    if (reg_ready) begin
                        state     <= RESPONSE;
                        reg_valid <= 1'b0;
                    end
                end

                RESPONSE: begin
                    if (reg_resp_valid)
                        state <= IDLE;
                end

                default: state <= IDLE;
            endcase
        end
    end

endmodule
