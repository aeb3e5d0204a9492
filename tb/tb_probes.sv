// ============================================================================
// tb_probes.sv
// CLKDIVF start-phase probe bound into every divider
// ============================================================================

`timescale 1ps / 1ps

package tb_probes;
    int clkdiv_phase_seen [0:1];
endpackage

module clkdiv_probe (
    input logic eclk,
    input logic rst,
    input logic sclk
);

    int edges = -1;

    // The divider output rises on the first or second eclk edge after release
    always @(negedge rst)
        edges = 0;

    always @(posedge eclk)
        if (edges >= 0)
            edges++;

    always @(posedge sclk)
        if (edges >= 1) begin
            if (edges <= 2)
                tb_probes::clkdiv_phase_seen[edges - 1]++;
            edges = -1;
        end

endmodule

bind io_clk_div2 clkdiv_probe phase_probe (.eclk(eclk), .rst(rst), .sclk(sclk));
