.. ============================================================================
.. timing_budget.rst
.. Timing budgets of the external interfaces
.. ============================================================================

#########################################
MV Beamformer Prototype: Interface Timing
#########################################

1 Basis
=======

Each external interface is budgeted below at the device pins. Figures marked
(A) are assumed. They are typical of the part class (a 16-channel 12-bit
40 MS/s ADC with serial LVDS outputs, an FT601-class USB bridge, a 133 MHz SDR
SDRAM and the ECP5 at speed grade 8), have not been checked against the
datasheet of a chosen part, and must be replaced by that part's figures before
the board is released. Board traces are assumed to be 150 mm of FR-4 at
6.7 ps/mm, matched within 5 mm inside each bus (A).

The internal paths of every interface are timed by nextpnr against
fpga/constraints/clocks.lpf. The figures below cover only what the place and
route tool cannot see.

2 Front-End Data Lanes
======================

Each side sends 16 data lanes and FCO at 480 Mb/s, a unit interval (UI) of
2.083 ns, with DCO at 240 MHz centred in the data eye. The lanes are captured
by IDDRX2F cells on the edge clock of the same bank, so the interface is a
centred source-synchronous receiver. Its budget is listed in the table below.

=================================================  ==========  ==========
Term                                               Setup (ps)  Hold (ps)
=================================================  ==========  ==========
Half UI                                            1,042       1,042
ADC data-to-DCO skew, jitter included (A)          -200        -200
Board skew, 5 mm at 6.7 ps/mm (A)                  -35         -35
ECP5 receive requirement, GDDRX2 centred           -320        -320
Margin                                             487         487
=================================================  ==========  ==========

The receive requirement is the setup and hold that the "ECP5 and ECP5-5G
High-Speed I/O Interface" technical note gives for a centred GDDRX2 receiver
at its maximum 400 MHz edge clock (section Receive Centered Interface). It is
used here without scaling, as an assumption until the data
sheet figures (tSUGDDR and tHOGDDR) are checked. FCO and SCLK_RET pass through
the same path and need no budget of their own.

3 Sample Clock Loop and Window
==============================

3.1 Round-Trip Delay
--------------------

The sample clock leaves through an ODDRX1F on each rising edge of clk_sample
and is returned from the ADC clock pin to fe_*_sclk_ret. The round-trip delay
D runs from the count edge to the returned edge at the receiver, in bit
periods of 2.083 ns. Its terms are listed in the table below.

=============================================================  ========  ========
Term                                                           Min (ns)  Max (ns)
=============================================================  ========  ========
clk_sample edge to fe_*_sclk pad, ODDRX1F and LVDS driver (A)  1.5       3.5
Trace, device to ADC clock pin (A)                             0.8       1.2
Trace, ADC clock pin back to SCLK_RET (A)                      0.8       1.2
Input buffer and lane clock insertion against clk_sample (A)   0.5       2.0
Jitter and drift (A)                                           -0.25     0.25
Total                                                          3.35      8.15
Total in bit periods                                           1.61      3.91
=============================================================  ========  ========

The returned edge is seen in the bit in which it lands, so the measured arrival
is 1, 2 or 3 bit periods. The CLKDIVF phase does not enter, because the
aligner's bit position is counted in the measurement.

3.2 Count Read
--------------

The lane domain reads the sample count on a lane clock edge, which falls every
4 bit periods. The edge is chosen from the measured arrival, R bit periods
after the returned clock edge, so that it lies at least M bit periods from
either count change for every D in the window. With a window from START to
START + WIDTH, the allowed R run from M - START to 12 - M - START - WIDTH, and
at least 4 consecutive values are needed to contain a lane clock edge::

    12 - 2M - WIDTH + 1 >= 4

The margin M must cover the routed delay of the count bits and the setup time
of the reading flop. M = 2 bit periods (4.17 ns) allows a routed delay of
3.9 ns, which is the bound of crossing C10 in the clock and reset plan. This
allows WIDTH up to 5 bit periods. A margin of a quarter sample (M = 3) would
allow only 3 bit periods, which does not cover the budget of section 3.1.

3.3 Window and Guard Widths
---------------------------

The window must hold every measured arrival of the budget with one bit period
to spare, and the guard bands take the rest of the sample period so that any
arrival outside the window fails the side instead of giving a wrong tag. The
WINDOW fields are listed in the table below.

=====  =====  ============  ==================================================
Field  Reset  Bit periods   Derivation
=====  =====  ============  ==================================================
START  1      1             lowest measured arrival
WIDTH  4      1 to 4        arrivals 1 to 3 and one spare bit, at most 5
GUARD  4      -3 to 0,      (12 - WIDTH) / 2
              5 to 8
=====  =====  ============  ==================================================

The reset value of WINDOW is therefore 0x00040401. A board whose arrival falls
in a guard band is outside this budget. Its window can be moved by writing
WINDOW after the arrival has been read from ARRIVAL_x.

4 Sample Clock Output and Transmit Trigger
==========================================

fe_*_sclk is a 40 MHz LVDS clock from an ODDRX1F, with a duty cycle set by the
PLL. Its jitter adds to the ADC aperture jitter. The PLL output jitter of the
ECP5 (A, about 100 ps peak to peak) limits the SNR of a 10 MHz input to about
60 dB, which the prototype accepts because image quality is judged by the
bit-exact model.

fe_*_tx_sync is launched through io_ddr_out so that it changes on the falling
edge of clk_sample, half a sample after the count edge of N_tx. The front end
samples it on the rising edges of the sample clock it receives, so it first
sees the trigger on the edge of count N_tx + 1. The budget is listed in the
table below, in ns after the count edge of N_tx.

==================================================  ========  ========
Term                                                Min (ns)  Max (ns)
==================================================  ========  ========
Falling edge of clk_sample                          12.5      12.5
Clock to pad, LVCMOS25 (A)                          2.0       5.0
Trace to the front end (A)                          0.8       1.2
fe_*_tx_sync change at the front end                15.3      18.7
Sample clock edge N_tx at the front end             2.3       4.7
Sample clock edge N_tx + 1 at the front end         27.3      29.7
==================================================  ========  ========

The front end then has 8.6 ns of setup before edge N_tx + 1 and 10.6 ns of hold
after edge N_tx, against typical requirements of 2 ns each (A). A launch on the
rising edge would arrive between 2.8 and 6.2 ns and overlap edge N_tx, which
would move the trigger by one sample between boards.

5 USB FIFO Bridge
=================

The bridge drives usb_clk at 100 MHz (10 ns) and all its signals are timed
against it at the device pins. Clock and data traces are matched, so they
cancel. usb_clk reaches the I/O registers through a primary clock net without
a PLL, which gives the device a positive hold requirement. The budget is listed
in the table below.

=====================================================  ========  ========
Term                                                   Setup     Hold
=====================================================  ========  ========
Bridge to device: output valid 1.0 to 7.0 ns (A)       3.0       1.0
Device input requirement, I/O register (A)             -0.5      -1.5
Input delay DELAYG, about 1.5 ns                       -1.5      1.5
Margin, bridge to device                               1.0       1.0
Device to bridge: clock to pad 2.0 to 6.0 ns (A)       4.0       2.0
Bridge input requirement (A)                           -1.0      0.0
Margin, device to bridge                               3.0       2.0
=====================================================  ========  ========

Without the input delay the hold margin is -0.5 ns with these figures, so the
host shell registers usb_data, usb_be, usb_rxf_n and usb_txe_n in the I/O cells
behind a DELAYG of about 1.5 ns. The delay must be set from the figures of the
chosen bridge.

6 SDRAM
=======

The SDRAM controller is not built in this release. The budget below fixes the
clocking that it will use. sdram_clk is forwarded through an ODDRX1F inverted,
so its rising edge falls in the middle of the command and write data launched
on clk_sdram (7.5 ns). Read data are captured on the rising edge of clk_sdram
two cycles after the edge that launched the sdram_clk edge they follow. The
budget for a 143 MHz grade part at CL3 is listed in the table below.

=====================================================  ==========  =========
Term                                                   Setup (ns)  Hold (ns)
=====================================================  ==========  =========
Command and write: half period                         3.75        3.75
Output skew between sdram_clk and data (A)             -0.5        -0.5
Board skew (A)                                         -0.1        -0.1
SDRAM requirement tIS, tIH (A)                         -1.5        -0.8
Margin, command and write                              1.65        2.35
Read: data valid at the device, 14.15 to 16.75 ns (A)  0.85        1.75
Device input requirement (A)                           -0.5        -0.5
Margin, read                                           0.35        1.25
=====================================================  ==========  =========

The read window adds the clock to pad delay of sdram_clk (2.0 to 4.0 ns), an
access time of 5.4 ns, an output hold of 2.5 ns and 0.5 ns of trace each way
(A), and the data are captured at 15.0 ns. The setup margin of 0.35 ns is the
smallest of all interfaces, so the next release should capture on a PLL phase
that is set from the measured window.

7 SPI
=====

spi_sclk runs at 6.25 MHz (160 ns) and every SPI signal is driven and sampled
by fabric flops in the control domain. Data change on the falling edge and are
sampled on the rising edge, so each side of the interface has 80 ns less its
delays. With 10 ns clock to pad from a fabric flop (A), 20 ns from the ADC's
clock edge to spi_miso valid (A) and 5 ns of setup and hold at either end (A),
every margin exceeds 40 ns. No closer budget is needed.
