// ============================================================================
// clock_divider.sv
// Integer clock divider model
// ============================================================================

module clock_divider #(
    parameter int RATIO = 2
) (
    input  logic clk,
    input  logic rst_n,
    output logic div_clk,
    output logic div_enable
);

    localparam int COUNT_WIDTH = (RATIO > 2) ? $clog2(RATIO) : 1;
    localparam int HIGH_COUNT  = (RATIO + 1) / 2;

    assign div_enable = 1'b1;

    generate
        if (RATIO <= 1) begin : g_pass
            assign div_clk = clk;
        end else begin : g_divide
            logic [COUNT_WIDTH-1:0] count;
            logic [COUNT_WIDTH-1:0] count_next;

            // div_clk rises on the clk edge at which the count returns to zero
            assign count_next = (count == COUNT_WIDTH'(RATIO - 1)) ? '0 : count + 1'b1;

            always_ff @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    count   <= '0;
                    div_clk <= 1'b0;
                end else begin
                    count   <= count_next;
                    div_clk <= (count_next == '0) || (div_clk && count_next < COUNT_WIDTH'(HIGH_COUNT));
                end
            end
        end
    endgenerate

endmodule
