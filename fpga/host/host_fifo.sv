// ============================================================================
// host_fifo.sv
// Single-clock first-word-through FIFO with free count
// ============================================================================

module host_fifo #(
    parameter int WIDTH           = 32,
    parameter int ADDR_WIDTH      = 5,
    parameter bit OUTPUT_REGISTER = 1'b0
) (
    input  logic                clk,
    input  logic                rst_n,

    input  logic                write_valid,
    output logic                write_ready,
    input  logic [WIDTH-1:0]    write_data,

    output logic                read_valid,
    input  logic                read_ready,
    output logic [WIDTH-1:0]    read_data,

    output logic [ADDR_WIDTH:0] free,
    output logic [ADDR_WIDTH:0] queued
);

    localparam int DEPTH = 1 << ADDR_WIDTH;

    logic [WIDTH-1:0]      memory [DEPTH];
    logic [ADDR_WIDTH-1:0] write_addr;
    logic [ADDR_WIDTH-1:0] read_addr;
    logic                  push;
    logic                  fetch;
    logic                  pop;
    logic [WIDTH-1:0]      memory_data;
    logic                  memory_valid;
    logic                  memory_taken;
    logic                  popped;

    // free counts every entry held, in memory or in the output registers. A
    // pop is counted one cycle late, which only understates the room, so the
    // reader's ready stays off the counter.
    assign write_ready = free != '0;
    assign push        = write_valid && write_ready;
    assign fetch       = queued != '0 && (!memory_valid || memory_taken);
    assign pop         = read_valid && read_ready;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_addr   <= '0;
            read_addr    <= '0;
            queued       <= '0;
            free         <= (ADDR_WIDTH + 1)'(DEPTH);
            memory_valid <= 1'b0;
            popped       <= 1'b0;
        end else begin
            popped     <= pop;
            write_addr <= write_addr + ADDR_WIDTH'(push);
            read_addr  <= read_addr + ADDR_WIDTH'(fetch);
            queued     <= queued + (ADDR_WIDTH + 1)'(push) - (ADDR_WIDTH + 1)'(fetch);
            free       <= free - (ADDR_WIDTH + 1)'(push) + (ADDR_WIDTH + 1)'(popped);
            if (fetch)
                memory_valid <= 1'b1;
            else if (memory_taken)
                memory_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (push)
            memory[write_addr] <= write_data;
    end

    always_ff @(posedge clk) begin
        if (fetch)
            memory_data <= memory[read_addr];
    end

    // A fabric register after a block RAM keeps its slow output off the
    // reader's logic.
    generate
        if (OUTPUT_REGISTER) begin : g_output
            assign memory_taken = memory_valid && (!read_valid || read_ready);

            always_ff @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    read_valid <= 1'b0;
                else if (memory_taken)
                    read_valid <= 1'b1;
                else if (read_ready)
                    read_valid <= 1'b0;
            end

            always_ff @(posedge clk) begin
                if (memory_taken)
                    read_data <= memory_data;
            end
        end else begin : g_direct
            assign memory_taken = read_ready;
            assign read_valid   = memory_valid;
            assign read_data    = memory_data;
        end
    endgenerate

endmodule
