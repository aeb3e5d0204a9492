// ============================================================================
// clock_cases.sv
// Clock network cases for the netlist clock check
// ============================================================================

// ----------------------------------------------------------------------------
// Legal clocking
// ----------------------------------------------------------------------------

module clock_case_clean (
    input  logic        clk_ref,
    input  logic        dco,
    input  logic        lane,
    input  logic        enable,
    input  logic [17:0] a,
    input  logic [17:0] b,
    output logic [35:0] product,
    output logic [3:0]  word,
    output logic        sample_clk,
    output logic [3:0]  count
);

    logic clk_core;
    logic clk_sample;
    logic locked;

    (* FREQUENCY_PIN_CLKI = "25", FREQUENCY_PIN_CLKOP = "50", FREQUENCY_PIN_CLKOS = "40", ICP_CURRENT = "12", LPF_RESISTOR = "8" *)
    EHXPLLL #(
        .CLKI_DIV         (1),
        .CLKFB_DIV        (2),
        .CLKOP_DIV        (16),
        .CLKOP_CPHASE     (15),
        .CLKOS_DIV        (20),
        .CLKOS_CPHASE     (19),
        .CLKOS_ENABLE     ("ENABLED"),
        .FEEDBK_PATH      ("CLKOP"),
        .OUTDIVIDER_MUXA  ("DIVA"),
        .OUTDIVIDER_MUXB  ("DIVB")
    ) pll (
        .CLKI(clk_ref), .CLKFB(clk_core), .RST(1'b0), .STDBY(1'b0),
        .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0),
        .PHASELOADREG(1'b0), .PLLWAKESYNC(1'b0),
        .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
        .CLKOP(clk_core), .CLKOS(clk_sample), .LOCK(locked)
    );

    // Edge clock and lane clock
    logic eclk;
    logic clk_lane;

    ECLKSYNCB eclk_sync (.ECLKI(dco), .STOP(1'b0), .ECLKO(eclk));
    CLKDIVF #(.DIV("2.0")) lane_div (.CLKI(eclk), .RST(1'b0), .ALIGNWD(1'b0), .CDIVX(clk_lane));
    IDDRX2F lane_in (
        .D(lane), .SCLK(clk_lane), .ECLK(eclk), .RST(1'b0), .ALIGNWD(1'b0),
        .Q0(word[0]), .Q1(word[1]), .Q2(word[2]), .Q3(word[3])
    );

    // Core logic
    logic [17:0] a_q;
    logic [17:0] b_q;

    always_ff @(posedge clk_core) begin
        if (enable) begin
            a_q     <= a;
            b_q     <= b;
            product <= $signed(a_q) * $signed(b_q);
        end
    end

    ODDRX1F sample_out (.SCLK(clk_sample), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(sample_clk));

    // Reset on a primary network, from logic
    logic [1:0] reset_chain;
    logic       core_down;
    logic       core_down_global;

    always_ff @(posedge clk_core or negedge locked)
        if (!locked) reset_chain <= '0;
        else         reset_chain <= {reset_chain[0], 1'b1};

    assign core_down = !reset_chain[1];

    (* keep *)
    DCCA reset_buffer (.CLKI(core_down), .CE(1'b1), .CLKO(core_down_global));

    always_ff @(posedge clk_core or posedge core_down_global)
        if (core_down_global) count <= '0;
        else                  count <= count + 1'b1;

endmodule

// ----------------------------------------------------------------------------
// Clock gated through a LUT
// ----------------------------------------------------------------------------

module clock_case_gated (
    input  logic       clk,
    input  logic       enable,
    input  logic [7:0] d,
    output logic [7:0] q
);

    logic gated_clk;

    assign gated_clk = clk & enable;

    always_ff @(posedge gated_clk)
        q <= d;

endmodule

// ----------------------------------------------------------------------------
// Clock divided by a flop
// ----------------------------------------------------------------------------

module clock_case_divided (
    input  logic       clk,
    input  logic       rst_n,
    input  logic [7:0] d,
    output logic [7:0] q
);

    logic div_clk;

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) div_clk <= 1'b0;
        else        div_clk <= ~div_clk;

    always_ff @(posedge div_clk)
        q <= d;

endmodule

// ----------------------------------------------------------------------------
// Gated clock on a primary network
// ----------------------------------------------------------------------------

module clock_case_buffered (
    input  logic       clk,
    input  logic       enable,
    input  logic [7:0] d,
    output logic [7:0] q
);

    logic gated_clk;
    logic global_clk;

    assign gated_clk = clk & enable;

    (* keep *)
    DCCA buffer (.CLKI(gated_clk), .CE(1'b1), .CLKO(global_clk));

    always_ff @(posedge global_clk)
        q <= d;

endmodule
