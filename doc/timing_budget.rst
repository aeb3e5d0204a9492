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
centred source-synchronous receiver. Every IDDRX2F takes its pad directly,
with no input delay. Its budget is listed in the table below.

=================================================  ==========  ==========
Term                                               Setup (ps)  Hold (ps)
=================================================  ==========  ==========
Half UI                                            1,042       1,042
ADC data-to-DCO skew, jitter included (A)          -200        -200
Board skew, 5 mm at 6.7 ps/mm (A)                  -35         -35
ECP5 receive requirement, GDDRX2 centred           -320        -320
No input delay, 11 taps of 25 ps (A)               275         -275
Margin                                             762         212
=================================================  ==========  ==========

The receive requirement is the setup and hold that the "ECP5 and ECP5-5G
High-Speed I/O Interface" technical note gives for a centred GDDRX2 receiver
at its maximum 400 MHz edge clock (section Receive Centered Interface). It is
used here without scaling, as an assumption until the data
sheet figures (tSUGDDR and tHOGDDR) are checked. That receiver delays each
data input with a DELAYG in DEL_MODE ECLK_CENTERED, which matches the data
path to the insertion delay of DCO through ECLKSYNCB and the edge clock tree,
and nextpnr-ecp5 sets 11 taps for that mode. The design has no such delay, so
the capture edge lies later in each bit by the difference between the edge
clock insertion and the data path. That difference is taken as the 11 taps at
the 25 ps per tap of section 5, an assumption until it is characterized. It
moves margin from hold to setup.

The delay is left out because a common delay of 11 taps on the lanes, FCO and
SCLK_RET would lengthen the clock loop of section 3.2 by 0.13 bit periods, to
at most 4.04, so that a board at the long end of the budget could need a
spread of -2, which the spread rule of section 3.4 fails. FCO and
SCLK_RET pass through the same path and need no budget of their own. Only FCO
is checked on every word, so a bit error on a data lane reaches the
covariance as a wrong sample with no fault or flag.

3 Sample Clock Loop and Window
==============================

3.1 Round Trip
--------------

The round trip D runs from the clk_sample edge that moves the sample count to
the arrival at the receiver of the first bit of the word that carries the
sample the ADC took on that edge. It is counted in bit periods of 2.083 ns. Its
terms are listed in the table below.

=============================================================  ========  ========
Term                                                           Min (ns)  Max (ns)
=============================================================  ========  ========
clk_sample edge to fe_*_sclk pad, ODDRX1F and LVDS driver (A)  1.5       3.5
Trace, device to ADC clock pin (A)                             0.8       1.2
ADC pipeline latency, 8 samples (A)                            200.0     200.0
ADC clock input to first bit of the word (A)                   1.5       4.5
Trace, ADC outputs back to the device (A)                      0.8       1.2
Input buffer and lane clock insertion against clk_sample (A)   0.5       2.0
Jitter and drift (A)                                           -0.25     0.25
Total                                                          204.85    212.65
Total in bit periods                                           98.33     102.07
=============================================================  ========  ========

3.2 Arrival Measurement
-----------------------

The side finds the edge of the returned sample clock (fe_*_sclk_ret) in its
own bit stream, to one bit period, and takes the count change to lie
CLOCK_RETURN_BITS = 3 bit periods before that edge. It then counts the bits
from that point to the first bit of a word, which the aligner finds from FCO.
The loop from the count change at the reading flops (count_sample in fe_side)
to the returned edge is the clock part of the round trip, listed in the table
below.

=============================================================  ========  ========
Term                                                           Min (ns)  Max (ns)
=============================================================  ========  ========
clk_sample edge to fe_*_sclk pad, ODDRX1F and LVDS driver (A)  1.5       3.5
Trace, device to ADC clock pin (A)                             0.8       1.2
Trace, ADC clock pin back to SCLK_RET (A)                      0.8       1.2
Input buffer and lane clock insertion against clk_sample (A)   0.5       2.0
Jitter and drift (A)                                           -0.25     0.25
Routed delay of the count bits, C11, subtracted                -5.1      0.0
Total                                                          -1.75     8.15
Total in bit periods                                           -0.84     3.91
=============================================================  ========  ========

The reading is D rounded to a whole bit period when the loop is exactly 3 bit
periods, and D less the difference otherwise. The clock output, the outgoing
trace and the receiver appear in both the loop and D, so they drop out of the
reading. What is left is the ADC latency, the ADC output delay, the difference
between the data and return traces (5 mm, 0.02 bit periods) and the 3 assumed
bit periods, which gives 99.58 to 101.30 bit periods over the budget. ARRIVAL_x
therefore reads 100 or 101 on a board inside this budget.

3.3 Window and Guard Widths
---------------------------

SCLK_RET gives the arrival only modulo one sample (12 bit periods). The WINDOW
register supplies the whole samples, so its reset value carries the assumed ADC
latency. The window must hold every reading of the budget and every round trip
of section 3.1, each with at least one bit period to spare. The guard bands
take the rest of the sample period, so that an arrival that leaves the window
fails the side instead of being given the tag of the next sample. The fields
are derived in the table below.

=====  =====  ==================================================================
Field  Reset  Derivation
=====  =====  ==================================================================
START  96     8 samples of latency, with readings from 100 and round trips from
              98.3 kept at least 2 bit periods above the window start
WIDTH  8      window 96 to 103, readings up to 101 and round trips up to 102.1
              kept at least 1.9 bit periods below its end
GUARD  2      (12 - WIDTH) / 2, guard bands 94 to 95 and 104 to 105
=====  =====  ==================================================================

The reset value of WINDOW is therefore 0x00020860. A write must keep WIDTH +
2 x GUARD at or below 12, because a wider setting would let one phase unwrap to
two values. A board whose ADC latency or output delay differs from the assumed
figures needs its own WINDOW. ARRIVAL_x keeps the reading of a failed
measurement, so the window can be moved after it has been read.

3.4 Count Read
--------------

The lane domain reads the Gray-coded sample count on every lane clock edge,
which gives three reads 4 bit periods apart in each sample period. While the
side measures its arrival, it compares consecutive reads on a second register
stage and records the phase of the first edge that saw the new count. The
count change therefore lies in the 4 bit periods before that edge. A read
within the aperture of its flop may resolve to either neighbouring count, which
moves the located change by one edge at most.

The tag takes its count on the next edge after the located one. That edge lies
4 to 8 bit periods after the change and 4 to 8 bit periods before the next
change, for any clock loop, because the change is observed by the same flops
that read the count. The routed delay common to the 16 count bits moves the
located change and the read together. The spread of those delays and the flop
aperture must stay below 4 bit periods (8.3 ns), and the bound of crossing C11
in the clock and reset plan (5.1 ns, spread included) keeps it there.

The located change also gives the round trip modulo 12 to a cell of 4 bit
periods. With D' taken from the count change at the reading flops to the
sampling point of the first bit, the cell holds D' from its base b to b + 4.
The side computes the whole-sample offset from the copy of the cell that a
board inside the loop budget would give with the same DELAY. The arithmetic is
listed in the table below.

=========================================================  ==================
Quantity                                                   Bit periods
=========================================================  ==================
Loop from the count change at the reading flops (3.2)      -0.84 to 3.91
Location of the returned edge, first sample after it       0 to 1
D' less DELAY, loop + location - 3                         -3.84 to 1.91
D' less the cell base b                                    0 to 4
DELAY less b, open interval                                -1.91 to 7.84
Whole spreads DELAY - b accepted, modulo 12                -1 to 7
Spreads that fail the side                                 8, 9 and 10
=========================================================  ==================

Nine of the twelve spreads are accepted. They are fewer than twelve, so at
most one copy of the cell meets them, and a board inside the budget always
meets its own copy. A spread of 8 to 10 can only come from a loop outside
the budget, and it fails the side with FAILED_x and GUARD_x set. The offset is
then (copy + 4 x phase - word offset) / 12 samples, where the copy is DELAY
less the spread, or DELAY + 1 for a spread of -1.

3.5 Readings That Cannot Be Resolved
------------------------------------

The side observes the word boundary from FCO, the returned edge from
SCLK_RET and the count change from its three reads. Each of them is known only
modulo one sample. The testbench moves the reading by three means, and the
table below lists what each of them changes.

===========================================  ============  ========  ==============
Varied                                       Round trip D  DELAY     Count change
===========================================  ============  ========  ==============
ADC latency or output delay                  moves         moves     moves
Sample clock trace from the device           moves         fixed     moves
Sample clock trace back on SCLK_RET          fixed         moves     fixed
===========================================  ============  ========  ==============

The tag depends on D alone. Two boards that give the same DELAY and the same
cell look identical to the side, which takes the round trip of the one inside
the loop budget. A board outside the budget whose DELAY and cell match a board
inside it with another round trip is therefore captured one sample off. Two
kinds of board do so:

* A board whose round trip lies a whole sample from that of a board inside the
  budget, with the same loop or a loop a whole sample longer. An ADC latency
  one sample different gives this, and the signals at the device are then
  identical. WINDOW decides, so a reading more than GUARD outside the window
  either fails in a guard band or is aligned one sample off when it falls into
  the window modulo 12.
* A board with a loop of about 5 to 13 bit periods whose round trip lies near
  the edge of the unwrap range. With the reset WINDOW this needs
  D' in the lower guard band and DELAY 102 or 103, or D' from 101 to 106 and
  DELAY at least 5 bit periods lower.

Every other board is aligned on the right sample or fails the side. The
window sweep checks this on both CLKDIVF phases, and its record lists the
boards of both kinds that it met.

4 Sample Clock Output and Transmit Trigger
==========================================

fe_*_sclk is a 40 MHz LVDS clock from an ODDRX1F, with a duty cycle set by the
PLL. Its jitter adds to the ADC aperture jitter. The PLL output jitter of the
ECP5 (A, about 100 ps peak to peak) limits the SNR of a 10 MHz input to about
60 dB, which the prototype accepts because image quality is judged by the
bit-exact model.

fe_*_tx_sync leaves from an ODDRX1F in the I/O cell of its pin, clocked by
clk_sample like the sample clock output. The trigger is put on the D1 half, so
the pin changes on the falling edge of clk_sample, half a sample after the
count edge of N_tx, and the path from the pin register to the pad is fixed by
the cell. The front end samples it on the rising edges of the sample clock it
receives, so it first sees the trigger on the edge of count N_tx + 1. The
budget is listed in the table below, in ns after the count edge of N_tx.

==================================================  ========  ========
Term                                                Min (ns)  Max (ns)
==================================================  ========  ========
Falling edge of clk_sample                          12.5      12.5
ODDRX1F clock to pad, LVCMOS25 (A)                  2.0       5.0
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
cancel. Every bridge pin except usb_clk and usb_reset_n is registered in the
I/O cell of its pin (fpga/usb_pins.sv). usb_data, usb_be, usb_rxf_n and
usb_txe_n pass a DELAYG of 60 taps in front of the input register, and the
outputs and the usb_data and usb_be tristate controls leave from the output
and tristate registers of the cell. The path from the pad to the register is
therefore the same on every build, and nextpnr times only the paths between
the I/O registers and the fabric, at 100 MHz. The flow checks after packing
that every port in flow/io_registers.tsv has its registers and its delay in the
I/O cell.

usb_clk reaches the I/O registers through a primary clock net without a PLL,
so the device has a positive hold requirement at its inputs. The figures for
the I/O registers and the delay step are assumed, because the SDR register
setup, hold and clock-to-output figures of the ECP5 data sheet (speed grade 8,
primary clock) were not found for this budget. The delay is 60 taps of an
assumed 25 ps, about 1.5 ns. The DEL_VALUE field holds 7 bits, so up to 127
taps can be set. The budget is listed in the table below.

=====================================================  ========  ========
Term                                                   Setup     Hold
=====================================================  ========  ========
Bridge to device: output valid 1.0 to 7.0 ns (A)       3.0       1.0
Input register requirement on a primary clock (A)      -0.5      -1.5
DELAYG, 60 taps of 25 ps (A)                           -1.5      1.5
Margin, bridge to device                               1.0       1.0
Device to bridge: clock to pad 2.5 to 5.0 ns (A)       5.0       2.5
Bridge input requirement (A)                           -1.0      0.0
Margin, device to bridge                               4.0       2.5
=====================================================  ========  ========

Without the input delay the hold margin is -0.5 ns with these figures. The delay
must be set from the figures of the chosen bridge and the data sheet before the
board is released. The device drives the bus from the edge at which usb_wr_n
falls to the edge at which it rises, and rule U7 leaves a whole idle cycle
between directions, so the turnaround has about 10 ns less the output enable
and disable times (A).

The pins are split into three groups, in the bottom left, bottom right and top
right corners of the die, while the bridge logic sits in the USB region between
them. The paths from the I/O registers of each group to the fabric are register
to register on usb_clk and are timed by nextpnr, so their margin is the usb_clk
slack of the routed design: 1.30 ns on the committed seed 4 of the release run
of commit 6fc3a75 (115.00 MHz), which is also the worst of its four seeds
(115.02, 120.24 and 122.99 MHz on seeds 2, 3 and 5). The longest routed net
into and out of the I/O registers of each group on seed 4 is listed in the
table below.

============  ==========================================  ========  ========
Pin group     Pins                                        Into      From
============  ==========================================  ========  ========
bottom left   usb_data[8:0]                               4.53 ns   4.04 ns
bottom right  usb_data[22:9]                              3.42 ns   2.39 ns
top right     usb_data[31:23], usb_be, flags and strobes  3.40 ns   4.52 ns
============  ==========================================  ========  ========

usb_rxf_n and usb_txe_n enter in the top right group, and their routed net
from the I/O register into the fabric is the longest part of their paths
(3.35 ns from (107,0) and 3.38 ns from (105,0) to (107,61) on seed 4 of the
release run of commit 6fc3a75). Rules U1, U3, U4 and U5 need both flags in the
cycle after their I/O register, so no register is added in those paths, and
the logic behind the flags is kept short instead. The write burst's yield to a read (rule U6) takes
usb_rxf_n from a fabric register, so usb_rxf_n no longer reaches the enables
of the data register and the resend pointer. The flag depths that the logic
depth check reports with a start filter are listed in the table below.

=========  ===================================  ===================================
Flag       Commit c811910                       Commit 1ebfecd
=========  ===================================  ===================================
usb_rxf_n  6 LUT levels, 66 register inputs     5 LUT levels, 32 register inputs
usb_txe_n  6 LUT levels, 73 register inputs     7 LUT levels, 74 register inputs
=========  ===================================  ===================================

The terms beside usb_txe_n lost usb_rxf_n and the burst count compare, so its
seventh level, on one enable of the bridge state register, comes from the area
recovery of synthesis (see the logic depth check in the flow specification,
section 3).

The registers add one cycle in each direction, so the device answers a flag
three edges after sampling it. The effect on the protocol rules, the receive
margin and the resending of refused words is given in the interface
specification (doc/interface.rst, section 4).

6 SDRAM
=======

6.1 Forwarded Clock
-------------------

sdram_clk leaves through an ODDRX1F with D0 at 0 and D1 at 1, clocked by
CLKOS3 of the PLL (clk_sdram_phase). CLKOS3 divides the same 800 MHz VCO by 6
as clk_sdram and starts at its phase, so at a trim of 0 the rising edge of
sdram_clk falls in the middle of the command and write data launched on
clk_sdram (7.5 ns). Every command, address, DQM and write data output leaves
from a flop in the IOLOGIC of its pin, and every DQ input is taken by a flop
in the IOLOGIC on clk_sdram. Read data are captured on the rising edge of
clk_sdram two cycles after the edge that launched the sdram_clk edge they
follow, which is edge n + CL + 1 for a READ launched on edge n
(doc/sdram.rst).

SDRAM_PHASE moves CLKOS3 by the dynamic phase adjustment of the PLL, and a
positive trim t moves sdram_clk earlier. The read data then arrive earlier by
t, which adds t to the read setup margin and takes it from the read hold
margin, and the part samples commands and write data earlier by t, which
takes t from their setup margin and adds it to their hold margin. One trim
therefore trades the read budget against the command budget. The ODDRX1F
takes only constants, so no fabric path runs between CLKOS3 and clk_sdram.

6.2 Dynamic Phase Adjustment
----------------------------

The behaviour of the PLL that the trim relies on is listed in the table
below. The figures come from the port notes of the Project Trellis PLL
calculator (ecppll) and from usage of the EHXPLLL in open designs. The
"ECP5 and ECP5-5G sysCLOCK PLL/DLL Design and Usage Guide" itself was not
available when this budget was written, so every figure is assumed.

=====================  =======================================================
Item                   Figure
=====================  =======================================================
Step                   one eighth of the VCO period, 156.25 ps at 800 MHz,
                       48 steps per sdram_clk period (A)
Output selection       PHASESEL 10 selects CLKOS3 (A)
Direction              PHASEDIR 1 advances the output, 0 delays it (A)
Step pulse             PHASESTEP high for at least 5 ns, the step taken on
                       its falling edge, PHASESEL and PHASEDIR steady from
                       5 ns before that edge (A)
Load                   PHASELOADREG high for at least 10 ns, the selected
                       output returned to its static phase on the falling
                       edge (A)
PLL reset              RST returns every output to its static phase (A)
Outputs before lock    every output runs from the end of RST, before LOCK
                       rises, and keeps running while LOCK is low (A)
Pins while unlocked    PHASESTEP and PHASELOADREG are ignored while LOCK is
                       low (A)
Loss of lock           the dynamic offset is kept without RST (A)
Feedback output        a step of CLKOS3 leaves CLKOP, the feedback output,
                       and the lock undisturbed (A)
Shape of a step        one half period of CLKOS3 is longer or shorter by one
                       step, and no output edge is lost or added (A)
=====================  =======================================================

PHASELOADREG is the least certain of these. The stepper pulses it once after
configuration, at the first lock, so CLKOS3 starts from its static phase
whether the pin reloads the static phase or does nothing without a step.

The stepper pulses both pins only while LOCK, synchronized to clk_core, is
high, and holds its count while LOCK is low, so APPLIED stays equal to the
phase of CLKOS3 under the assumed behaviour while unlocked and also if the PLL
took the pulses regardless of LOCK. A pulse whose falling edge meets a loss of
lock, a glitch shorter than a clk_core period included, may or may not be
taken, and the stepper then pulses PHASELOADREG again at the next lock and
walks from the static phase (Clock and Reset Plan, section 4.1). Only that
rare case relies on the load reading of the pin after configuration.

A small design with DPHASE_SOURCE ENABLED, the phase pins on fabric flops and
CLKOS3 on an ODDRX1F was synthesized with Yosys, placed and routed with
nextpnr-ecp5 on the pins of the SDRAM clock and packed by ecppack, and its
configuration holds DPHASE_SOURCE ENABLED and the CLKOS3 divider. nextpnr
derived the 133.3 MHz constraint of CLKOS3 and reported no Fmax for it. No
step has been observed on a device.

6.3 Margins
-----------

The budget for a 143 MHz grade part at CL3 is listed in the table below,
with t the trim in ns (steps x 0.15625). The skew between CLKOS3 and clk_sdram
is a term of its own, because sdram_clk and the I/O registers no longer share
one clock net.

=========================================================  ==========  =========
Term                                                       Setup (ns)  Hold (ns)
=========================================================  ==========  =========
Command and write: half period                             3.75        3.75
Output skew between sdram_clk and data (A)                 -0.5        -0.5
Skew between CLKOS3 and clk_sdram at the I/O cells (A)     -0.1        -0.1
Board skew (A)                                             -0.1        -0.1
SDRAM requirement tIS, tIH (A)                             -1.5        -0.8
Trim                                                       -t          +t
Margin, command and write                                  1.55 - t    2.25 + t
Read: data valid at the device, 14.15 to 16.75 ns (A)      0.85        1.75
Device input requirement (A)                               -0.5        -0.5
Skew between CLKOS3 and clk_sdram at the I/O cells (A)     -0.1        -0.1
Trim                                                       +t          -t
Margin, read                                               0.25 + t    1.15 - t
=========================================================  ==========  =========

The read window adds the clock to pad delay of sdram_clk (2.0 to 4.0 ns), an
access time of 5.4 ns, an output hold of 2.5 ns and 0.5 ns of trace each way
(A), and at a trim of 0 the data are captured at 15.0 ns. The DQ output
enable is the one SDRAM output that stays in a fabric flop, because
nextpnr-ecp5 does not pack it into the IOLOGIC. It is raised one cycle before
the write data, so its routed delay is covered by a whole clock period.

6.4 Range and Reset Value
-------------------------

The range of the trim ends where the command and write margin runs out on
the assumed figures. 1.55 - t >= 0 allows at most 9 steps (1.406 ns), and
2.25 + t >= 0 at least -14 steps (-2.188 ns). SDRAM_PHASE refuses a write
outside -14 to 9. Inside the range the read margins are left to the board,
because the read window rests on the least certain figures.

The read window is 2.6 ns wide. The input requirement takes 1.0 ns of it and
the clock skew 0.2 ns, so 1.4 ns is left to share, and a centred capture has
at most 0.7 ns each way. A margin of 1 ns each way cannot be reached on these
figures, because it needs a window of 3.2 ns, 0.6 ns more than the part and
board give. The centre lies at t = 0.45 ns, which the step of 0.156 ns turns
into 3 steps (0.469 ns), and SDRAM_PHASE resets to 3. The margins at the reset
value and at each end of the range are listed in the table below, in ns.

======  =======  ==========  =========  =============  ============
Trim    t        Read setup  Read hold  Command setup  Command hold
======  =======  ==========  =========  =============  ============
-14     -2.188   -1.94       3.34       3.74           0.06
0       0        0.25        1.15       1.55           2.25
3       0.469    0.72        0.68       1.08           2.72
9       1.406    1.66        -0.26      0.14           3.66
======  =======  ==========  =========  =============  ============

The negative read margins at the ends belong to boards whose window lies
away from the assumed one, which section 6.5 covers.

A negative trim also delays the release of DQ by the part after a READ. The
release (tHZ of 5.4 ns, A) reaches the FPGA pins 31.65 + R - t ns after the
edge that launched the READ, with R the return delay of section 6.5. The DQ
output enable of a following WRITE rises on the edge 37.5 ns after it and
reaches the pins after the clock to pad delay, R - 1.0 ns or more, so
4.85 + t ns are left, 2.66 ns at -14 steps.

6.5 Boards at the Ends of the Budget
------------------------------------

A built board has one return delay R, the clock to pad delay of sdram_clk and
the trace both ways, from 3.0 to 5.0 ns on the figures above. Its own read
window is then 4.6 ns wide (tCK - tAC + tOH), and its read margins are
5.25 - R + t for setup and R - t - 1.85 for hold, in ns. The trims that keep
both positive and the best of them are listed in the table below for both
ends of the budget.

=====  ==========  =========  ==========  =========  =============  ============
R      Window      Best trim  Read setup  Read hold  Command setup  Command hold
=====  ==========  =========  ==========  =========  =============  ============
3.0    -14 to 7    -4         1.63        1.78       2.18           1.63
5.0    -1 to 9     9          1.66        1.74       0.14           3.66
=====  ==========  =========  ==========  =========  =============  ============

A board at the slow end is centred only at the end of the range, where the
command setup margin is 0.14 ns. The top-level case sdram_trim reads a block
at every trim of the range on both boards and compares each result with these
windows (Top-Level Testbench, section 2).

6.6 Stepping
------------

The stepper sets PHASEDIR one clk_core cycle (20 ns) before PHASESTEP rises,
holds PHASESTEP high for 20 ns and waits 16 clk_core cycles (320 ns) after
each step, so a step takes about 0.38 us. Each step moves one half period of
sdram_clk by 0.156 ns, so the shortest period while the trim moves is 7.34 ns
and the shortest high or low time 3.59 ns, against 7.0 ns for tCK and 2.5 ns
for tCH and tCL at CL3 (A). Steps lie more than 40 sdram_clk periods apart,
so no period holds two. A step can fall between two commands, so every
minimum interval of the controller counts one step more than the part needs,
and tRCD and tRP (15 ns) take three cycles instead of two. Every position of a walk lies between its start and
its end, so a walk inside the range keeps the command margin, and a read in
flight sees the window of the position at which it is captured.

7 SPI
=====

spi_sclk runs at 6.25 MHz (160 ns) and every SPI signal is driven and sampled
by fabric flops in the control domain. Data change on the falling edge and are
sampled on the rising edge, so each side of the interface has 80 ns less its
delays. With 10 ns clock to pad from a fabric flop (A), 20 ns from the ADC's
clock edge to spi_miso valid (A) and 5 ns of setup and hold at either end (A),
every margin exceeds 40 ns. No closer budget is needed.
