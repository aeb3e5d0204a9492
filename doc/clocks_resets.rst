.. ============================================================================
.. clocks_resets.rst
.. Clock domains, crossings and reset behaviour
.. ============================================================================

##########################################
MV Beamformer Prototype: Clocks and Resets
##########################################

1 Clocks
========

The prototype has one PLL, fed from the 25 MHz reference, and three clocks that
come from outside: the bit clock of each front end and the clock of the USB
bridge. The clocks are listed in the table below. The net names are those that
fpga/constraints/clocks.lpf constrains, and the top level must keep them.

======================  ==========  ===========================  =======================================
Net                     Frequency   Source                       Logic
======================  ==========  ===========================  =======================================
clk_ref                 25 MHz      pin, GPLL input              PLL reference only
clk_core                50 MHz      PLL CLKOP, VCO 800 MHz / 16  subsystem core
clk_sdram               133.33 MHz  PLL CLKOS, VCO / 6           SDRAM controller (next release)
clk_sample              40 MHz      PLL CLKOS2, VCO / 20         sample count, sample clock out, trigger
eclk_l, eclk_r          240 MHz     DCO pin through ECLKSYNCB    IDDRX2F cells of the side
clk_lane_l, clk_lane_r  120 MHz     CLKDIVF, eclk / 2            receiver, aligner, SRAM port A
clk_host                100 MHz     usb_clk pin                  USB FIFO, packet parser, upstream mux
======================  ==========  ===========================  =======================================

The control logic (register bus, control registers and SPI engine) runs on a
divided clock of 25 MHz in the ASIC. In the prototype it runs on clk_core with
an enable that is high every second cycle (section 2).

The DCO of each side comes from the ADC PLL, which is locked to the sample
clock, so eclk and the lane clock of a side have a fixed frequency ratio to
clk_sample (6 and 3) but an unknown phase. The phase is measured, never
assumed (section 3.2).

2 Clock Gates and Dividers
==========================

Clock gates and dividers in the subsystem are instances of two cells. The
clock_gate cell has the ports clk, enable, test_enable, gated_clk and
clk_enable, and the clock_divider cell (parameter RATIO) has clk, rst_n,
div_clk and div_enable. Their behaviour in the two flows is listed in the table
below.

=============  =============================  =====================================
Cell           ASIC                           Prototype
=============  =============================  =====================================
clock_gate     latch-based ICG, clk_enable 1  gated_clk = clk, clk_enable = enable
                                              or test_enable
clock_divider  divided clock, div_enable 1    div_clk = clk, div_enable high one
                                              cycle in RATIO
=============  =============================  =====================================

A flop behind a gate or divider is clocked by the cell's clock output and
loads only when the cell's enable output is high (``always_ff @(posedge
gated_clk ...) if (clk_enable)``). The same source then serves both flows. In
the prototype every such flop sits on the clk_core net and times at 50 MHz. A
netlist check in the flow fails if any clock net is driven by a LUT or a flop.

The control clock is a clock_divider of RATIO 2 on clk_core. A port on it gets
the divided clock and its phase at the boundary, so the register bus port
carries reg_clk and reg_clk_enable, and the host shell changes and samples the
bus only on enabled edges (doc/interface.rst, section 6).

3 Clock Crossings
=================

3.1 Crossing List
-----------------

Every crossing between clock domains is listed in the table below. All clocks
except the PLL outputs among themselves are asynchronous to each other, and the
PLL outputs are also treated as asynchronous, so every crossing is safe by
construction and no false path or multicycle exception is needed.

====  ==================  =====================================  ======================================  ==================
#     From and to         Signals                                Synchronizer                            Routed-delay bound
====  ==================  =====================================  ======================================  ==================
C1    lane x to core      fill index, 11 bits                    2-flop on Gray code, never wraps        8.3 ns, skew
C2    core to lane x      clear request                          toggle, 2-flop                          8.3 ns
C3    lane x to core      clear acknowledge                      toggle, 2-flop                          20 ns
C4    lane x to core      aligned, failed, fault, arrival        toggle handshake with held data         20 ns
C5    lane x to core      clock-present toggle                   toggle, 2-flop, outside side reset      20 ns
C6    core to lane x      capture start tag                      toggle handshake with held data         8.3 ns
C7    core to lane x      WINDOW fields                          static, written only in side reset      8.3 ns
C8    core to sample      launch request                         toggle, 2-flop                          25 ns
C9    sample to core      N_tx, launch done                      toggle handshake with held data         20 ns
C10   sample to lane x    sample count                           read two bits from its change           3.9 ns
C11   host to core        register request, 49 bits              toggle handshake with held data         20 ns
C12   core to host        register response, 34 bits             toggle handshake with held data         10 ns
C13   core to host        pixel stream, 41 bits                  async FIFO, 16 deep, Gray pointers      10 ns, skew
C14   core to host        domain reset states                    2-flop per level                        10 ns
C15   host to core        host clock-present toggle              toggle, 2-flop, outside host reset      20 ns
====  ==================  =====================================  ======================================  ==================

The crossings C1 to C7 and C10 exist once per side. The sample SRAM is
written on the lane clock and read on the core clock, and its data cross
through the memory. A word is read only after the Gray fill index (C1) shows
it written, and the index is updated on the lane clock edge after the write.

The bound of a 2-flop, toggle or handshake crossing is the routed delay from
the source flop to the first synchronizer flop, at most one destination
period, so the latency of the crossing is known. A bus marked skew must also
keep the spread of its bit delays below the bound, which is one source period:
a Gray index changes at most once in 9 lane clocks (one word of three
samples) and an async FIFO pointer once per source cycle. Held data are stable
for at least three destination cycles before the toggle is seen, so their
delay bound is one destination period.

The bounds are checked on the routed design from the delays that nextpnr
reports for the crossing nets. The check belongs to the release flow and has
not been run on this design yet.

3.2 Sample Count Read
---------------------

The lane domain needs the sample count to tag words, and reads it without a
synchronizer. The count changes on the clk_sample edge. The returned sample
clock (fe_*_sclk_ret) passes through an IDDRX2F like a data lane, so the side
locates the returned edge to one bit period (2.083 ns), and the count change
lies one round-trip delay before it. The side reads the count on the lane
clock edge that falls at least two bit periods (4.17 ns) from a count change
for every delay in the window. The read is then free of metastability if
every count bit reaches the reading flop within 4.17 ns less the setup time,
so C10 is bounded at 3.9 ns. The timing budget (doc/timing_budget.rst,
section 3) derives the margin and the window together.

3.3 Edge and Lane Clocks
------------------------

ECLKSYNCB, CLKDIVF and IDDRX2F form one I/O clock structure per side. eclk and
the lane clock are related by the divider and are not a crossing. The CLKDIVF
phase after a reset is one of two, 4.17 ns apart, and the arrival measurement
includes it, so a reset of the lane domain may move the measured arrival but
never the tag given to a sample.

4 Resets
========

4.1 Reset Domains
-----------------

Each clock domain has its own active-low reset, asserted asynchronously and
released on its own clock through two flops. The reset domains and what
asserts them are listed in the table below. Each reset also has a request input
at the reset block of the top level, which the testbench drives to reset one
domain alone. There is no register that resets a domain.

=============  ===========  ==================================================
Reset          Clock        Asserted by
=============  ===========  ==================================================
rst_lane_l_n   clk_lane_l   PLL unlock, left fault hold, WINDOW write
rst_lane_r_n   clk_lane_r   PLL unlock, right fault hold, WINDOW write
rst_sample_n   clk_sample   PLL unlock
rst_core_n     clk_core     PLL unlock
rst_ctrl_n     clk_core     PLL unlock
rst_host_n     clk_host     configuration, host clock absent for 1 us
rst_sdram_n    clk_sdram    PLL unlock
=============  ===========  ==================================================

A side is held in fault reset when its DCO stops (watchdog on C5), its FCO
pattern breaks, a word tag steps or its arrival falls outside the window. It is
released once its clock has been present for 100 us. The host domain is
watched the same way through C15, because usb_clk stops when the bridge is
unplugged or reset.

4.2 Rules at the Ports
----------------------

No port accepts a transfer while the logic behind it is in reset. The table
below shows how each port meets this rule.

=====================  ==================================================
Port                   While the logic behind it is in reset
=====================  ==================================================
Register bus           reg_ready low, the host shell answers BUSY
Table write port       no write issued, the access is answered BUSY
Pixel vector x         x_ready low
Pixel output           pix_ready low
Sample SRAM port A     write enable low
Sample SRAM port B     enable low
USB FIFO pins          usb_rd_n, usb_oe_n and usb_wr_n high
Async FIFO C13         both sides held in reset while either side is
SPI and ADC reset      spi_cs_n high, reset pins follow FE_RESET reset
=====================  ==================================================

The first access after a reset ends is answered normally. Handshakes (C2 to
C12) restart from their idle state on both sides, because a toggle that
crossed into a domain in reset is lost. The receiving side re-reads the held
level state after its own reset instead.

4.3 Reset of One Domain Alone
-----------------------------

The effect on traffic in flight of a reset of each domain alone is listed in
the table below. The view from the ports and registers is in the interface
specification (doc/interface.rst, section 10).

===========  ==================================================================
Domain       Traffic in flight
===========  ==================================================================
lane x       Lane words and port A writes of the side stop, and the fill index
             reads zero. A capture not yet clean is dropped and re-fired after
             realignment. A clean capture already held in the SRAM is kept and
             its line completes. A clear request in flight is repeated by the
             re-fire.
sample       The sample count restarts and the sample clock outputs stop, so
             both ADCs lose their clock and both sides fault. A launch request
             in flight is lost, the firing is dropped and re-fired once both
             sides have realigned. Tags after the reset match those before,
             because the offset is measured again.
core         The line sequencer, capture control, focus lanes, covariance
             engines, projection and solve restart idle. The pixel FIFO (C13)
             is reset, the host shell completes a LINE packet in flight with
             zero words and sends an ERROR packet. A capture in progress is
             abandoned, and the next fire clears the sides. Tables keep their
             content. Counters clear.
control      The registers take their reset values and an SPI transfer is cut
             (spi_cs_n goes high). The units latch NPIX, DLOAD and
             CAPTURE_DELAY when a line is fired, so a line in progress
             completes, and a frame ends after it.
host         Command and response words in the bridge or the parser are lost.
             A register access already handed to the core completes, and its
             response is dropped. The pixel FIFO is reset and the core stalls
             on pix_ready. After the reset the host shell drops pixels up to
             the next first pixel of a line.
sdram        No effect in this release.
===========  ==================================================================

5 IR Drop
=========

In the ASIC flow the IR-drop limit is shared out between the levels of the
hierarchy, with the top-level grid and each block signed off against their own
part of it so that the drops, which add, stay within the limit at the cells,
and this is not exercised on the FPGA prototype.
