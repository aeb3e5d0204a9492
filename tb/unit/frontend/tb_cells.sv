// ============================================================================
// tb_cells.sv
// Cell library smoke test, ASIC models and prototype wrappers
// ============================================================================

`timescale 1ns / 1ps

module tb_cells;

    logic clk = 1'b0;
    logic rst_n = 1'b0;
    int   errors = 0;

    always #5 clk = ~clk;

    // ------------------------------------------------------------------------
    // Dual-port SRAM
    // ------------------------------------------------------------------------
    logic        a_en, a_we, b_en, b_we;
    logic [9:0]  a_addr, b_addr;
    logic [17:0] a_wdata, b_wdata, a_rdata, b_rdata;

    sram_dp_1024x18 dp (
        .a_clk(clk), .a_en(a_en), .a_we(a_we), .a_addr(a_addr), .a_wdata(a_wdata), .a_rdata(a_rdata),
        .b_clk(clk), .b_en(b_en), .b_we(b_we), .b_addr(b_addr), .b_wdata(b_wdata), .b_rdata(b_rdata)
    );

    // ------------------------------------------------------------------------
    // One-write one-read SRAM
    // ------------------------------------------------------------------------
    logic        w_en, r_en;
    logic [8:0]  w_addr, r_addr;
    logic [35:0] w_data, r_data;

    sram_2p_512x36 tp (
        .w_clk(clk), .w_en(w_en), .w_addr(w_addr), .w_data(w_data),
        .r_clk(clk), .r_en(r_en), .r_addr(r_addr), .r_data(r_data)
    );

    // ------------------------------------------------------------------------
    // Clock gate and dividers with a counter behind each
    // ------------------------------------------------------------------------
    logic enable = 1'b0;
    logic gated_clk, clk_enable;
    int   gate_count = 0;

    clock_gate gate (
        .clk(clk), .enable(enable), .test_enable(1'b0),
        .gated_clk(gated_clk), .clk_enable(clk_enable)
    );

    always_ff @(posedge gated_clk)
        if (clk_enable) gate_count <= gate_count + 1;

    logic div2_clk, div2_enable, div3_clk, div3_enable;
    int   div2_count = 0;
    int   div3_count = 0;

    clock_divider #(.RATIO(2)) div2 (.clk(clk), .rst_n(rst_n), .div_clk(div2_clk), .div_enable(div2_enable));
    clock_divider #(.RATIO(3)) div3 (.clk(clk), .rst_n(rst_n), .div_clk(div3_clk), .div_enable(div3_enable));

    always_ff @(posedge div2_clk)
        if (div2_enable) div2_count <= div2_count + 1;

    always_ff @(posedge div3_clk)
        if (div3_enable) div3_count <= div3_count + 1;

    // Reference counts
    int edges = 0;
    int gate_expected = 0;

    always @(posedge clk) begin
        if (rst_n) edges <= edges + 1;
        if (enable) gate_expected <= gate_expected + 1;
    end

    always @(negedge clk) begin
        if (gate_count != gate_expected) begin
            errors++;
            $display("clock_gate: count %0d, expected %0d at %t", gate_count, gate_expected, $time);
        end
        if (div2_count != edges / 2 || div3_count != edges / 3) begin
            errors++;
            $display("clock_divider: counts %0d %0d after %0d edges at %t", div2_count, div3_count, edges, $time);
        end
    end

    // ------------------------------------------------------------------------
    // Stimulus
    // ------------------------------------------------------------------------
    task automatic check(input string what, input logic [35:0] got, input logic [35:0] want);
        if (got !== want) begin
            errors++;
            $display("%s: got %h, expected %h at %t", what, got, want, $time);
        end
    endtask

    initial begin
        {a_en, a_we, b_en, b_we, w_en, r_en} = '0;
        {a_addr, b_addr, a_wdata, b_wdata, w_addr, r_addr, w_data} = '0;
        repeat (3) @(negedge clk);
        rst_n = 1'b1;

        // Port A writes, port B reads with latency 1
        for (int i = 0; i < 8; i++) begin
            @(negedge clk);
            a_en = 1; a_we = 1; a_addr = 10'(i * 37); a_wdata = 18'(i * 4099 + 5);
        end
        @(negedge clk);
        a_en = 0; a_we = 0;
        for (int i = 0; i < 8; i++) begin
            b_en = 1; b_we = 0; b_addr = 10'(i * 37);
            @(negedge clk);
            check("dp read", 36'(b_rdata), 36'(18'(i * 4099 + 5)));
        end

        // Read data holds with enable low and on a write cycle
        b_en = 0; b_addr = 0;
        @(negedge clk);
        check("dp hold, en low", 36'(b_rdata), 36'(18'(7 * 4099 + 5)));
        b_en = 1; b_we = 1; b_addr = 10'd1000; b_wdata = 18'h2aaaa;
        @(negedge clk);
        check("dp hold, write", 36'(b_rdata), 36'(18'(7 * 4099 + 5)));
        b_we = 0; a_en = 1; a_addr = 10'd1000;
        if ($test$plusargs("plant_fault"))
            dp.mem[1000] = 18'h15555;
        @(negedge clk);
        check("dp port A read", 36'(a_rdata), 36'h2aaaa);
        a_en = 0; b_en = 0;

        // One-write one-read
        for (int i = 0; i < 4; i++) begin
            @(negedge clk);
            w_en = 1; w_addr = 9'(i * 101); w_data = {4'(i), 32'hdead0000 + 32'(i)};
        end
        @(negedge clk);
        w_en = 0;
        for (int i = 0; i < 4; i++) begin
            r_en = 1; r_addr = 9'(i * 101);
            @(negedge clk);
            check("2p read", r_data, {4'(i), 32'hdead0000 + 32'(i)});
        end
        r_en = 0;
        @(negedge clk);
        check("2p hold", r_data, {4'(3), 32'hdead0003});

        // Gate enable pattern
        for (int i = 0; i < 40; i++) begin
            @(negedge clk);
            enable = ((i % 5) < 2) || (i % 7 == 3);
        end
        @(negedge clk);
        enable = 0;
        repeat (4) @(negedge clk);

        if (errors == 0 && gate_expected > 10 && edges > 60)
            $display("PASS tb_cells");
        else
            $display("FAIL tb_cells: %0d errors", errors);
        $finish;
    end

endmodule
