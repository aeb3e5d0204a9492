// ============================================================================
// clock_divider.sv
// Prototype divider, clock passes with one-in-RATIO enable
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

    assign div_clk = clk;

    generate
        if (RATIO <= 1) begin : g_pass
            assign div_enable = 1'b1;
        end else begin : g_divide
            logic [COUNT_WIDTH-1:0] count;

            always_ff @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    count <= '0;
                else if (count == COUNT_WIDTH'(RATIO - 1))
                    count <= '0;
                else
                    count <= count + 1'b1;
            end

            // High in the cycle before the edge at which the ASIC div_clk rises
            assign div_enable = (count == COUNT_WIDTH'(RATIO - 1));
        end
    endgenerate

endmodule
