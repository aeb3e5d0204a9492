// ============================================================================
// host_fifo.sv
// Single-clock first-word-through FIFO with free count
// ============================================================================

module host_fifo #(
    parameter int WIDTH      = 32,
    parameter int ADDR_WIDTH = 5
) (
    input  logic                clk,
    input  logic                rst_n,

    input  logic                write_valid,
    output logic                write_ready,
    input  logic [WIDTH-1:0]    write_data,

    output logic                read_valid,
    input  logic                read_ready,
    output logic [WIDTH-1:0]    read_data,

    output logic [ADDR_WIDTH:0] free
);

    localparam int DEPTH = 1 << ADDR_WIDTH;

    logic [WIDTH-1:0]      memory [DEPTH];
    logic [ADDR_WIDTH-1:0] write_addr;
    logic [ADDR_WIDTH-1:0] read_addr;
    logic [ADDR_WIDTH:0]   stored;
    logic                  push;
    logic                  fetch;
    logic                  pop;

    // Entries held in memory, not counting the output register
    assign write_ready = free != '0;
    assign push        = write_valid && write_ready;
    assign fetch       = stored != '0 && (!read_valid || read_ready);
    assign pop         = read_valid && read_ready;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_addr <= '0;
            read_addr  <= '0;
            stored     <= '0;
            free       <= (ADDR_WIDTH + 1)'(DEPTH);
            read_valid <= 1'b0;
        end else begin
            write_addr <= write_addr + ADDR_WIDTH'(push);
            read_addr  <= read_addr + ADDR_WIDTH'(fetch);
            stored     <= stored + (ADDR_WIDTH + 1)'(push) - (ADDR_WIDTH + 1)'(fetch);
            free       <= free - (ADDR_WIDTH + 1)'(push) + (ADDR_WIDTH + 1)'(pop);
            if (fetch)
                read_valid <= 1'b1;
            else if (read_ready)
                read_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (push)
            memory[write_addr] <= write_data;
    end

    always_ff @(posedge clk) begin
        if (fetch)
            read_data <= memory[read_addr];
    end

endmodule
