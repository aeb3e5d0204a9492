.. ============================================================================
.. design.rst
.. Units, dataflow, sizes and margins
.. ============================================================================

#########################################
MV Beamformer Prototype: Design
#########################################

1 Design
========

The subsystem is the receive beamformer of the scanner ASIC, written for the
ASIC flow and mapped to an LFE5U-85F-8BG554 for the prototype. Two front ends
deliver 32 channels of 12-bit samples at 40 MS/s. A firing of 3,072 samples
per channel is captured into the channel sample SRAM at the full ADC rate, and
the core then reads it at 50 MHz to form one scanline of 1,000 pixels with a
minimum-variance beamformer. The aperture is M = 32 channels, the subarrays are
L = 16 channels long (17 subarrays), and the weights are solved in a fixed
beamspace of rank 4 ("Real-time Minimum-Variance Adaptive Beamforming ... on
FPGA and GPU", section II). A frame is 127 scanlines.

The sources in rtl/ instantiate SRAM macros, clock gates and clock dividers as
cells. The prototype wrappers in fpga/cells/ map the SRAMs to DP16KD blocks and
turn gates and dividers into clock enables, so no gated or divided clock
reaches a fabric clock net and the core times as one 50 MHz domain. The FPGA
top level adds the pins, the PLL, the I/O cells and the host shell.

2 Units
=======

The units of the subsystem are listed in the table below.

=================  =====  ===================================================
Module             Count  Role
=================  =====  ===================================================
fe_side            2      lane receiver, word aligner, tags, arrival, port A
tx_sequencer       1      sample count, sample clock output, transmit trigger
sample_sram        1      64 blocks of 1,024 x 18, port A per side, port B core
capture_ctrl       1      clear and acknowledge, fill index, clean or dropped
focus_array        1      8 focus and IQ lanes of 4 channels, profile, filter
cov_proj           1      4 covariance engines, tile SRAM, 16-cell projection
solve_unit         1      two LDL^H engines, back-mapping, weighted sum
ctrl_regs          1      register file, register bus slave, table writes
line_sequencer     1      fire, re-fire, replay, frame loop, measurements
trace_capture      1      probe groups, triggers, pre and post depth
replay_writer      1      firing image from the SDRAM into port B
raw_dump           1      port B reads into RAW packets
sram_port_b_mux    1      port B sharing, focus first, then raw, then replay
=================  =====  ===================================================

The host shell (fpga/host/) parses command packets from the USB FIFO bridge,
masters the register bus, serves the SDRAM commands and sends responses, RAW,
TRACE and LINE packets upstream. It also holds every FIFO between the host, core
and SDRAM domains (doc/clocks_resets.rst, section 3.6). The SDRAM system
(fpga/sdram/) on clk_sdram holds the controller, the arbiter and its four users:
the trace writer, the replay reader, the trace upload and the host port.

3 Dataflow
==========

A fire makes each side clear its write index and acknowledge, and the transmit
trigger leaves 64 samples later on the sample clock. Each side receives 16
lanes through IDDRX2F cells at 480 Mb/s, finds the word boundary from the FCO
lane and tags each word with the sample count at which the ADC took it. The
words tagged from N_tx + CAPTURE_DELAY onwards are written into port A of the
sample SRAM, three samples to a 36-bit word.

When both sides have stored 3,072 samples with no fault, the focus lanes start.
For each pixel and channel a lane reads the delay from the focus profile,
fetches 8 samples around it from port B and applies an 8-tap complex filter
selected by the fractional delay (16 phases). The result is the baseband vector
x of 32 complex samples per pixel.

The four covariance engines form the forward-backward averaged subarray
covariance from x, load its diagonal and normalize it by a shift taken from the
largest loaded diagonal entry (Dmax). The 136 distinct entries of the 16 x 16 Hermitian matrix go to the tile
SRAM, one block per lag diagonal. The projection array reads the tiles and
forms R_b = B^H R B for the 4-column basis B in 80 cycles per pixel. Each of
its 16 cells forms a complex product with three multipliers (k1 = c(a + b),
k2 = a(d - c), k3 = b(c + d)). The sum a + b needs 19 bits, so k1 is formed as
2c((a + b) >> 1) plus c times the dropped bit, which keeps every multiplier at
18 x 17 bits.

With axial averaging on (AXIAL.MODE 1), each covariance engine adds the
forward-backward sums of the pixels before and after to those of the pixel
itself, in one stage after the merge of its two streams and ahead of the lag-0
trace, the loading, Dmax and the normalizer (Numerics, section 3.4). The sum of a pixel is complete only once the next
pixel has been formed, so its tile is written on the pass of the next pixel,
and a flush pass after the last pixel of the line writes the tile of the last
pixel. The weights of a pixel are still applied to its own subarray sum.

The solve unit holds two microprogrammed LDL^H engines, each with eight
contexts. An engine factors R_b, finds the
weights against the all-ones steering vector and scales them with the shared
reciprocal. A back-mapping and weighted-sum pipeline maps the weights back
through B and applies them to the subarray sum of x, which a queue holds for
the pixels in flight. The pixel leaves as one complex int16 word.

With the raw dump on, the raw dump reads every word of the firing from port B
while the focus lanes run, in the cycles in which the focus lanes do not read
that channel, and sends it as a RAW packet. A replayed line takes the place of
the capture. The replay reader fetches the firing image from the SDRAM, and the
replay writer fills port B with it, after which the line runs as a live line.
Trace takes one word of a probe group on every core cycle and writes it to a
ring in the SDRAM through a staging buffer.

4 Number Formats
================

The format at each stage is listed in the table below. Every rounding and
saturation is defined in the numerics specification (doc/numerics.rst), which
the bit-exact model and the RTL both follow.

=========================  ===============================  =================
Stage                      Format                           Scale
=========================  ===============================  =================
Sample s                   int12                            ADC LSB
Filter coefficient c       complex int16                    2^-14
Baseband sample x          complex int16, saturated         1/16 ADC LSB
Covariance FA, loaded      exact integer                    x^2, doubled
Tile entry Rn              complex int18, shift from Dmax   normalized
Basis B                    complex int16                    2^-15
R B                        complex int18, saturated         Rn units
A2 = B^H R B               exact, up to 48 bits             2^15 Rn units
Solve and weights          defined in the numerics spec     -
Pixel                      complex int16                    -
=========================  ===============================  =================

Every multiplier operand is at most 18 bits signed, so each product fits one
MULT18X18D.

5 Line Budget
=============

Capture finishes before the first pixel starts, so that no pixel of a dropped
firing can leave. The line period is therefore the sum of the items in the
table below.

===========================================  ==================  ============
Item                                         Arithmetic          Time
===========================================  ==================  ============
Capture of 3,072 samples                     3,072 / 40 MHz      76.8 us
Compute of 1,000 pixels at 80 cycles         80,000 / 50 MHz     1,600.0 us
Trigger lead, handshakes, pipeline fill      64 / 40 MHz + est.  about 4 us
Line period                                                      1.681 ms
Pixel rate                                   1,000 / 1.681 ms    595 kpixel/s
Frame of 127 lines                           127 x 1.681 ms      213.5 ms
===========================================  ==================  ============

The rate meets the required 0.55 Mpixel/s with 8 % margin. A line may take at
most 1,000 / 0.55 Mpixel/s = 1.818 ms, which leaves 137 us, or 5,495 samples,
for CAPTURE_DELAY and re-fire. CAPTURE_DELAY is at most 4,095 samples, so the
rate holds at every setting of it. A dropped firing costs one more capture and
handshake, about 81 us.

The pipeline fill is an estimate. LINE_CYCLES reports the measured line, and
the full-length Verilator run is the check of the rate.

With axial averaging on, a line takes NPIX + 1 passes, because the tile of
each pixel is written one pass later and the flush pass adds one. The
projection result of the first pixel comes one pass (78 to 80 core cycles,
about 1.6 us) later than with the averaging off, and the first pixel leaves on
the 8-cycle issue round of the solve engine (section 6.4). The line grows by
the flush pass, as listed in the table below.

===========================================  ==================  ============
Item                                         Arithmetic          Time
===========================================  ==================  ============
Capture of 3,072 samples                     3,072 / 40 MHz      76.8 us
Compute of 1,000 pixels at 80 cycles         80,000 / 50 MHz     1,600.0 us
Flush pass                                   80 / 50 MHz         1.6 us
Trigger lead, handshakes, pipeline fill      64 / 40 MHz + est.  about 4 us
Line period                                                      1.682 ms
Pixel rate                                   1,000 / 1.682 ms    594 kpixel/s
Frame of 127 lines                           127 x 1.682 ms      213.7 ms
===========================================  ==================  ============

The line grows by 0.1 % and the rate still meets 0.55 Mpixel/s with 8 %
margin. The 1.818 ms limit leaves 136 us, or 5,431 samples, for CAPTURE_DELAY
and re-fire, so the rate holds at every CAPTURE_DELAY in this mode as well.
The flush pass needs no vector and runs after the focus lanes have fetched the
last samples, so in a frame it overlaps the capture of the next line. The table
counts it all the same. The unit testbench of the covariance and projection
unit measured 80.00 cycles per pixel over a line of 400 pixels with the
averaging on, as with it off. No top-level run has measured a line with the
averaging on.

The raw dump runs beside the compute. It reads 1,024 rows of 32 channels and
sends 48 words per row, at most one word per core cycle, so a firing takes at
least 49,152 cycles (0.983 ms) against the 1.6 ms of compute and does not
lengthen a line when the host takes the words.

A replayed line fills the sample SRAM before its first pixel, at one image word
per core cycle, and its period is listed in the table below. The rate applies
to live firing, so replay is slower by design.

=============================================  ==================  ===============
Item                                           Arithmetic          Time
=============================================  ==================  ===============
Fill alone, 49,152 words at 50 Mwords/s        49,152 / 50 MHz     983 us
Fill with trace running, 43 Mwords/s or more   49,152 / 43 MHz     1,143 us
Compute of 1,000 pixels at 80 cycles           80,000 / 50 MHz     1,600.0 us
Replayed line, trace idle                                          about 2.59 ms
Replayed line, trace running                                       2.75 ms or less
Pixel rate of replay                           1,000 / 2.59 ms     386 kpixel/s
=============================================  ==================  ===============

6 Memory Sizes
==============

6.1 Sample SRAM
---------------

A firing holds 32 channels x 3,072 samples x 12 bits = 1,179,648 bits. Each
channel uses two DP16KD blocks of 1,024 x 18 side by side, which form 1,024
words of 36 bits with three samples per word. The 64 blocks hold exactly one
firing, with no spare word. The 512 x 36 mode is not used because it has no
write on the read port, which replay needs. Two more blocks stage the raw dump,
so the unit takes 66 blocks.

Port A of each side writes one 36-bit word per channel every third sample, so
each block sees one write in nine lane clocks. Port B has three users, and a
channel serves one of them in a cycle. The focus lanes come first. An 8-tap
window spans at most 4 words, so a channel needs at most 4 reads per pixel
against 80 cycles, which leaves 76 for the raw dump. The replay writer owns
port B alone while it fills the SRAM, because the focus lanes start only after
the fill.

The raw dump and the replay writer share port B with the focus lanes. The focus
lanes always win, and the raw dump reads a channel only in a cycle in which no
lane reads it, so a pixel still takes 80 cycles. The raw dump reads word w of
all 32 channels into a 1,152-bit buffer and then sends its 48 image words (3
samples x 16 channel pairs), so a firing takes 1,024 x (48 + 3) = 52,224 cycles
when the raw FIFO never fills. That is 1.04 ms, below the 1.6 ms that the
focus lanes need for 1,000 pixels, so the raw dump delays the next fire only
when the host drains the raw FIFO slowly. The replay writer writes a channel
pair on every third image word and takes one word per cycle, so an image of
49,152 words fills the SRAM in 49,155 cycles (0.98 ms) at full FIFO rate.

6.2 Tile SRAM
-------------

The covariance of one pixel has 136 distinct entries, 16 - m on lag diagonal m.
Engine e owns the lags e, 7 - e, 8 + e and 15 - e, which gives every engine 34
entries and 98 complex products per pixel. Each lag diagonal has its own 512 x
36 block. A tile slot takes 8 words of a block, so even the lag-0 block could
hold 64 slots. Four tile slots are used, as a buffer against the projection
array (section 6.4). The axial averaging keeps its state ahead of the
normalizer and takes no tile space. The products are staged in LUT RAM, so the
engines take 16 blocks against the 20 of the estimate.

The projection reads all 256 entries of R per pixel in its 64-cycle phase. The
reads that fall on each engine are listed in the table below.

======  ====================  =========================  =================
Engine  Lags                  Reads per pixel            Busiest block
======  ====================  =========================  =================
0       0, 7, 8, 15           16 + 18 + 16 + 2 = 52      18 in 64 cycles
1       1, 6, 9, 14           30 + 20 + 14 + 4 = 68      30 in 64 cycles
2       2, 5, 10, 13          28 + 22 + 12 + 6 = 68      28 in 64 cycles
3       3, 4, 11, 12          26 + 24 + 10 + 8 = 68      26 in 64 cycles
======  ====================  =========================  =================

One read port per engine would need 68 reads in 64 cycles. With a port per
lag diagonal, no block is read more than 30 times in 64 cycles.

6.3 Profile and Coefficients
----------------------------

The profile holds 16 channels of one aperture half by 1,000 pixels in 18-bit
words, because the unsteered aperture is symmetric. Lanes l and 7 - l share
four blocks through the two ports, so the profile takes 16 blocks.

The filter has K = 8 taps at 16 phases, 128 complex coefficients of 32 bits,
in one 512 x 36 block per mirrored lane pair. These 4 blocks are beyond the
estimate of the requirements. A lane pair needs 4 channel delays x 8 taps = 32
complex coefficients per pixel, against the 80 reads that one 36-bit port gives
in 80 cycles.

The tap count is bounded by the read bandwidth. At 0.55 Mpixel/s a pixel has
50 MHz / 0.55 MHz = 90.9 cycles. With one 18-bit read per cycle a lane pair
needs 4 x K x 2 reads per pixel, so 8K <= 90.9 gives K <= 11. K = 8 is inside
that limit, and the earlier bound of K <= 30 would have needed 240 reads per
pixel.

6.4 Axial Averaging
-------------------

The two streams of an engine never output an F in the same cycle, so one
averaging stage per engine follows the merge of the two streams. It holds two
words for each entry address {block, fold}, 32 addresses of which 18 are used.
P is the F of the previous pass (2 x 38 bits) and Q the sum of F over the two
previous passes (2 x 39 bits), 154 bits in all. In the cycle in which an entry
of a pass leaves the merge, the stage reads P and Q at its address and
registers FA = Q + F for the lag-0 path of engine 0 and the normalizer. At the
same clock edge it writes Q = P + F and P = F back to that address. Every
address is read and written once per pass, and passes start at least 78 cycles
apart, so every read finds the write of the pass before.

The pass cycles in which the streams output F are listed in the table below.
The engine asserts in simulation that its two streams never output in one
cycle, and no unit or top-level run has reported it.

======  =====================  =====================
Engine  Stream A               Stream B
======  =====================  =====================
0       31 to 38 (lag 0), 55   51 to 54, 75 to 79
1       58 to 65, 83           52 to 55, 77 to 81
2       58 to 64, 82, 83       52 to 54, 76 to 81
3       57 to 63, 82, 83       51 to 53, 76 to 81
======  =====================  =====================

The projection unit decides at the start of every pass whether the pass reads
the held words and whether it writes a tile, and hands both to the engines at
pass cycle 20 (held_read and tile_write). Cycle 20 lies after the last held
access and the last tile write of the pass before, at its cycles 83 and 87,
which are at most cycle 9 of the next pass. It also lies before the first of
the pass itself, at cycles 31 and 55. held_read is set for every pass of a
MODE 1 line after the pass of pixel 0, the flush pass included. A core reset
clears both flags.

P and Q sit in LUT RAM with a synchronous write and an asynchronous read. The
32 words map to two halves of 16 words, each of 39 TRELLIS_DPR16X4, so an
engine takes 78 cells and no block RAM. While held_read is clear the read
words are gated to zero, which gives Q = F on pixel 0 and FA = F on every pass
with MODE 0. The held words have no reset, because a word written before a
reset or by an earlier line is never added. The gate was chosen over a spare
address that holds zero, which needs no gate but a zero write. Engine 1 was
synthesized alone with each of them, with the results listed in the table
below.

==========================================  =====  =====  =======  =====
Read of the held words                      LUT4   CCU2C  DPR16X4  FF
==========================================  =====  =====  =======  =====
Gated by held_read, as built                1,500  562    150      1,689
Spare zero word, zero from the write data   1,653  562    150      1,689
Spare zero word, write data registered      1,503  558    150      1,849
==========================================  =====  =====  =======  =====

The gate costs no LUT4 of its own, because the LUT4 that selects between the
two halves of the store takes it as its fourth input. The zero word needs a
select on the 154 bits of write data, or write data registers with a
synchronous reset, which add 160 flops and save 5 LUT4 with each CCU2C
counted as two. Both forms have one LUT level ahead of the LUT RAM address and
one between its read and the carry chain, so neither lengthens the path.

The passes of a line with MODE 1 are listed in the table below. With MODE 0
every pass of pixel t writes the tile of pixel t, as in release 1.0.

=========================  ===============  ====================  =========
Pass                       Vector           Tile written          Tile slot
=========================  ===============  ====================  =========
Pixel 0                    x of pixel 0     none                  none
Pixel t, 1 to NPIX - 1     x of pixel t     pixel t - 1           one
Flush                      zero             pixel NPIX - 1        one
=========================  ===============  ====================  =========

The flush pass starts as soon as the pass of the last pixel and the tile slots
allow, 78 cycles after it at the earliest, and ahead of any vector of the next
line, while the vector hold may already take the first vector of that line.
Its zero vector gives F = 0, so it outputs Q, which is F of the last two
pixels or, in a line of one pixel, F of pixel 0 alone. A slot carries the pixel
number and last flag of the pass before, so the projection and the solve unit
see the pixel whose tile it holds.

The mode is taken from AXIAL at the start of the pass of pixel 0 and kept for
the line, so a line never runs on two modes. A write of AXIAL while a line
runs is refused in any case (interface specification, section 7.5).

The read, the adder and a register stage are present with either mode, so the
pass timing is one schedule and the mode selects data only. Every pass cycle of
the engine after the stream output (trace, loading, Dmax, the lag-0 injection
and the tile completion) moves one cycle later than in release 1.0, in both
modes, and pixels with MODE 0 must equal those of release 1.0 bit for bit.

A tile slot is still taken by the pass that writes the tile and freed by the
projection at its cycle 65. Passes can start every 78 cycles and projections
every 80, so the passes run ahead by 2 cycles a pixel until all four slots are
taken, from about the 84th pixel of a line, and from then on the passes wait
for the projection. This holds in both modes. The extra pixel in flight sits in
the held state and the vector hold, not in a slot.

The eight contexts of a solve engine issue in turn, one per core cycle, from a
count that runs freely from the core reset. A pixel started on an idle engine
waits 0 to 7 cycles for the turn of its context, so the first pixel of a line
leaves on an 8-cycle grid whose phase against the first vector changes from
line to line. The mode moves the projection result of pixel 0 by one pass and
leaves this wait to the phase, so the first pixel with MODE 1 leaves one pass
later give or take the difference of the two waits (interface specification,
section 8.1).

The solve unit queues the subarray sum of a pixel from its vector to the pixel
leaving for the output buffer, and with MODE 1 the projection result of a pixel
comes one pass later. With the four slots full, a vector waits about 433
cycles for its projection result with MODE 0 and about 513 with MODE 1. The
solve unit testbench (``make solve-sim``, seed 1, commit c6ffe36) measured at
most 1,214 cycles from projection result to pixel. On these figures a pixel is
queued for at most about 1,730 cycles, in which 21 more vectors can arrive at
one per 80 cycles, so at most 22 of the 32 entries are in use. The queue cannot
lock up, because the oldest queued pixel waits only for the vector after it,
which is already queued whenever the queue holds two pixels, or for the flush
pass, which needs no vector. While the host stalls the pixels, the queue fills
and holds back the vectors, as in release 1.0.

7 External Bandwidth
====================

7.1 USB
-------

The bridge bus carries 32 bits at 100 MHz (400 MB/s). The sustained USB rate is
assumed to be 300 MB/s for an FT601-class bridge. The upstream traffic is
listed in the table below.

========================  ===============================  ==========
Stream                    Arithmetic                       Rate
========================  ===============================  ==========
Pixels                    595 kpixel/s x 4 bytes           2.4 MB/s
Raw dump                  196,608 bytes / 1.681 ms         117 MB/s
Total                                                      119 MB/s
========================  ===============================  ==========

The total is 40 % of the assumed sustained rate. Commands are small by
comparison. A full profile of 16,000 words is loaded in bursts of 255 words.

7.2 SDRAM
---------

The SDRAM is 32 MB, 32 bits wide at 133.33 MHz, which gives 533 MB/s peak and
373 MB/s at 70 % efficiency. The controller uses a burst length of one and
issues a READ or WRITE on every cycle within an open row, so a transfer of any
length streams at one word per cycle. Trace writes 200 MB/s (50 Mwords/s).
Replay reads one firing of 196,608 bytes per line, 76 MB/s on average at the
2.59 ms replayed line, but its fill runs at up to 200 MB/s while it lasts.
Host transfers while trace is armed would add up to 117 MB/s and exceed the
budget, so they are answered BUSY.

The arbiter serves trace first, then replay, then the trace upload, then the
host. A grant lasts 64 words, or ends earlier when its client has nothing
left while another waits. Trace is the only writer while the SDRAM is shared,
so the bus changes between writing and reading only at these grant changes.
Each change from reads to writes leaves the bus idle for the CAS latency and
the bus turnaround. The worst case of the heaviest load, trace and a replay
fill at once with both streams in the same bank on different rows, is derived
in the table below, in cycles of 7.5 ns.

===========================================  ==========  ==================
Item                                         Cycles      Per 64 words
===========================================  ==========  ==================
64 writes and 64 reads                       128         64
Read to write turnaround, CL 3 and two idle  5           2.5
Grant change in the arbiter, twice           2           1
Row change, compare, tRAS rest, tRP, ACTIVE  up to 11    up to 11 (two rows)
Refresh, tRAS rest, tRP, tRFC, reopening     23          1
Total, derived                                           79.5
Total, measured                                          77.0
Efficiency, measured                         64 / 77.0   83.1 %
===========================================  ==========  ==================

At 83.1 % the SDRAM carries 111 Mwords/s, so trace at 50 Mwords/s leaves at
least 61 Mwords/s for replay, more than the 50 Mwords/s at which the core
takes image words. With the replay words taken as fast as they arrive,
replay reached 69.5 Mwords/s beside trace. The replayed line of section 5
allows for 43 Mwords/s. The worst-case wait of each user is listed in the
table below.

==============  ==================================================  =========
User            Worst case before its next word                     Cycles
==============  ==================================================  =========
Trace writer    64 reads with a row miss and a refresh, row change  114
Replay reader   64 writes in its place, and the burst gate          117
Trace upload    as replay, and while replay reads, behind it        117
Host port       sole user, the others make it BUSY                  39
Refresh         tRAS of the last ACTIVE, precharge of every bank    10
==============  ==================================================  =========

A trace word therefore waits at most 114 cycles (855 ns), or 43 core cycles,
and the staging buffer of 2,048 words covers it many times over. The longest
wait seen was 93 cycles. Refresh is requested every 1,560 cycles and served
within 10, inside the 2,083 cycles that the part allows. The measured figures
come from a testbench run of the SDRAM domain against a timing-checked model
of the part at commit 6e1874f.

The SDRAM split between replay and trace is set by a register, and the
trade-off is listed in the interface specification (doc/interface.rst, section
11.1).

8 Resources
===========

The unit estimates of the requirements are listed in the table below. They are
estimates, neither padded nor cut to match the design.

===================================================  =====  ======  ======  =====
Unit                                                 Count  LUTs    Blocks  Mult
===================================================  =====  ======  ======  =====
Front-end lane receiver and aligner                  2      3,600   0       0
Channel sample SRAM and speed bridge                 1      1,400   66      0
Focus and IQ lane, 4 channels each                   8      10,400  16      24
Filter coefficients, one block per lane pair         4      -       4       -
Forward-backward covariance engine with tile SRAM    4      9,600   20      24
Beamspace projection array, 16 complex MAC cells     1      8,800   12      48
LDL^T solve, back-mapping and weighted sum           1      5,200   4       12
Trace capture and SDRAM spill                        1      3,200   12      0
Host shell, USB, register bus, SDRAM, replay         1      5,600   8       0
Total                                                       47,800  142     108
Device                                                      83,640  208     156
Use                                                         57 %    68 %    69 %
===================================================  =====  ======  ======  =====

The coefficient blocks are the only addition to the estimate. The counts of
the synthesized design are compared with this table, not fitted to it.

The synthesis of the whole design (``make synth`` at commit 57237ef) gives the
counts in the table below. They are from synthesis, not from place and route.
The placed design of commit c32786b fills 61,589 TRELLIS_COMB of 83,640 (74 %).

==========  ======  ======  =====  ========
Resource    Used    Device  Share  Estimate
==========  ======  ======  =====  ========
LUT4        56,660  83,640  68 %   47,800
TRELLIS_FF  55,643  83,640  67 %   -
DP16KD      126     208     61 %   142
MULT18X18D  102     156     65 %   108
IO          149     259     58 %   -
==========  ======  ======  =====  ========

The basis store of the projection maps to two DP16KD since its table write
address is registered (it took 64 TRELLIS_DPR16X4 before), and the registers
that split the long paths of the placement add about 1,000 flops.

The units added with the SDRAM were synthesized out of context as well, and
their counts are listed against their estimates in the table below.

================================  =================  ==================  ============
Unit                              LUT4               DP16KD              Estimate
================================  =================  ==================  ============
trace_capture and trace staging   879                1                   3,200, 12
sdram_system                      2,370              0                   within 5,600
host_shell with all its FIFOs     2,205              11                  within 5,600
replay_writer and raw_dump        164 and 1,212      0                   within 5,600
================================  =================  ==================  ============

The trace staging needs 1 block against the 12 of the estimate, because the
worst wait of a trace word is 114 SDRAM cycles (section 7.2) and 512 words
cover it, while the record itself lives in the SDRAM.

LUT4 counts every LUT4, each CCU2C as two and each TRELLIS_DPR16X4 as four, the
way flow/utilization.py reports them. IO counts top-level port bits, and an
LVDS port takes a second pin, so the design uses 189 pins.

The growth of the covariance engines from release 1.0 is measured by
synthesizing engine 0 and engine 1 alone, from the release 1.0 sources
(commit c811910) and from the current ones, with the synthesis settings of the
flow (``make cov-growth``). Engines 2 and 3 have the structure of engine 1
and are counted as such. Logic sites count each TRELLIS_DPR16X4 as six,
because nextpnr packs it into four RAM cells and two RAMW cells. The results
on the sources of section 6.4 are listed in the table below.

============  ======  ======  ======  ==========
Resource      Engine  1.0     2.0     Growth
============  ======  ======  ======  ==========
LUT4          0       3,202   3,840   638 (20 %)
LUT4          1       2,566   3,224   658 (26 %)
Logic sites   0       3,366   4,160   794 (24 %)
Logic sites   1       2,710   3,524   814 (30 %)
TRELLIS_FF    0       1,879   1,974   95 (5 %)
TRELLIS_FF    1       1,600   1,689   89 (6 %)
DP16KD        each    4       4       0
MULT18X18D    each    6       6       0
============  ======  ======  ======  ==========

The four engines grow from 10,900 to 13,512 LUT4, by 2,612 LUT4 or 24 %,
against the growth of under a tenth that the requirements give. In engine 1
the growth is 78 TRELLIS_DPR16X4 for the held state (312 LUT4), 83 CCU2C,
78 of them for the four 39-bit sums (166 LUT4), and 180 LUT4, of which 154
select between the two halves of the store and gate the read. The
held state alone is 12 % of engine 1 of release 1.0. It is held at full
precision, because FA is an exact sum (numerics specification, section 3.4),
and in LUT RAM, so that no block RAM is added. A store in block RAM would
remove most of the growth but take five DP16KD per engine, and was not built.
The growth is a measured figure and was neither padded nor cut.

The whole design synthesizes (``make synth``, commit c07fc6b) to 59,283 LUT4,
56,108 flops, 126 DP16KD and 102 MULT18X18D, against 56,630 LUT4 and 55,729
flops at commit c811910. The placed design of release 1.0 (commit c811910)
filled 61,626 of 83,640 logic cells (74 %). The four engines add about 3,236
logic sites (794 + 3 x 814), which gives about 64,900 (78 %) before the effect
of placement. Place and route of the whole design has not been run with the
averaging, so closure of every clock at this fill is not shown.

The stage adds one timing path per engine, from the F registers of the two
streams through the address select of the merge (one LUT), the LUT RAM read,
the select between the two halves and the gate (one LUT) and a 39-bit carry
chain (20 CCU2C) into the FA register. The same read and carry end at the
write data of the LUT RAM. Its budget is the 20 ns period of clk_core at 50
MHz. The covariance and projection unit, placed and routed alone at 67 MHz
(``make ooc``, static placer, seed 1), reached 109.35 MHz with no hold
violation. Its critical path (9.15 ns) runs in the pass control, from the
pixel number of the vector hold through the pass start into the pixel tag of
a tile slot, so the path of the averaging stage took less than 9.15 ns of the
20 ns in that run. Engine 0 alone reached 130.23 MHz in the same way, limited
by the bit length of Dmax (7.68 ns).

9 Figures That Differ
=====================

Where the plan and the requirements give different figures, the requirements
hold and the arithmetic is listed in the table below.

===================  ==================  ===================  ===========================
Figure               Requirements        This design          Reason
===================  ==================  ===================  ===========================
Line period          1.6 ms compute      1.681 ms             capture before compute
Pixel rate           0.55 Mpixel/s       595 kpixel/s         met with 8 % margin
Pixels upstream      about 2.5 MB/s      2.4 MB/s             slower line
Raw dump             up to 123 MB/s      117 MB/s             slower line
SDRAM at 70 %        372 MB/s            373 MB/s             133.33 MHz against 133 MHz
Trace depth          about 0.15 s        0.150 s to 43 ms     depends on the replay region
Pins                 about 186           189                  returned sample clock pairs
Block RAMs           138                 142                  coefficient blocks
Filter taps          not given           K = 8, K <= 11       coefficient read bandwidth
===================  ==================  ===================  ===========================

The pin count is 2 x 40 front-end pins (20 LVDS pairs per side with the
returned sample clock), 12 for SPI, reset and trigger, 1 for the reference
clock, 53 for the SDRAM with one shared DQM and 43 for the USB bridge. The
package offers 259 user pins. The pin and bank plan (doc/pins.rst) places them.

10 Limitations
==============

The known limitations of the design are listed in the table below.

==========================  ===================================================
Limitation                  Effect
==========================  ===================================================
Sample clock loop far       The count is read away from its observed change for
outside the timing budget   any loop, and a loop outside the budget fails the
                            side unless its DELAY and count change match a
                            board inside the budget. That needs a loop of about
                            5 to 13 bit periods and a round trip near the edge
                            of the window, and the captures of that side are
                            then one sample off (doc/timing_budget.rst,
                            section 3.5).
ADC figures assumed         The WINDOW reset value carries an assumed ADC
                            latency of 8 samples. Another ADC needs its own
                            WINDOW value.
==========================  ===================================================
