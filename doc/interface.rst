.. ============================================================================
.. interface.rst
.. Ports, host protocol and register map
.. ============================================================================

#########################################
MV Beamformer Prototype: Interface
#########################################

1 Overview
==========

The prototype forms scanlines of a minimum-variance receive beamformer from two
16-channel ultrasound front ends. The host fires a scanline through a register
write, both front ends capture 3,072 samples of all 32 channels into the sample
SRAM, and the core then sends up to 1,000 complex pixels of that line to the
host as one LINE packet. A frame repeats this for scanlines 0 to NLINE-1.

The host reaches the device through a 32-bit USB FIFO bridge. Command packets
carry register reads and writes over the register bus of the subsystem, and the
device returns responses and line packets on the same link. The front ends are
seen as LVDS sample streams, a sample clock and a transmit trigger per side,
and an SPI port per side for their configuration.

This document covers what is seen at the device pins, at the register bus of
the subsystem and in the register map. Pin balls and banks are listed in the
pin plan (doc/pins.rst) and clock domains in the clock and reset plan
(doc/clocks_resets.rst).

2 Ports
=======

The ports of the FPGA top level (module ``mvbf_top``) are listed in the table
below. An LVDS port is declared once as its P pin, and the N pin of the pair is
implied.

=========================  =====  =====  ========================================
Port                       Dir    Width  Standard and use
=========================  =====  =====  ========================================
clk_ref                    in     1      LVCMOS25, 25 MHz reference to the PLL
fe_l_data                  in     16     LVDS, 480 Mb/s sample lanes, terminated
fe_l_dco                   in     1      LVDS, 240 MHz bit clock, terminated
fe_l_fco                   in     1      LVDS, frame clock, terminated
fe_l_sclk_ret              in     1      LVDS, returned sample clock, terminated
fe_l_sclk                  out    1      LVDS, 40 MHz sample clock to the ADC
fe_l_spi_sclk              out    1      LVCMOS25, SPI clock
fe_l_spi_mosi              out    1      LVCMOS25, SPI data to the ADC
fe_l_spi_miso              in     1      LVCMOS25, SPI data from the ADC
fe_l_spi_cs_n              out    1      LVCMOS25, SPI chip select
fe_l_reset_n               out    1      LVCMOS25, ADC reset
fe_l_tx_sync               out    1      LVCMOS25, transmit trigger
fe_r_*                                   as the left side
sdram_clk                  out    1      LVCMOS33, SDRAM clock, 133.33 MHz
sdram_cke                  out    1      LVCMOS33
sdram_cs_n                 out    1      LVCMOS33
sdram_ras_n                out    1      LVCMOS33
sdram_cas_n                out    1      LVCMOS33
sdram_we_n                 out    1      LVCMOS33
sdram_dqm                  out    1      LVCMOS33, one mask for all byte lanes
sdram_ba                   out    2      LVCMOS33
sdram_a                    out    12     LVCMOS33
sdram_dq                   inout  32     LVCMOS33
usb_clk                    in     1      LVCMOS33, 100 MHz bridge clock
usb_data                   inout  32     LVCMOS33
usb_be                     inout  4      LVCMOS33, byte enables
usb_rxf_n                  in     1      LVCMOS33, receive data available
usb_txe_n                  in     1      LVCMOS33, transmit space available
usb_rd_n                   out    1      LVCMOS33
usb_wr_n                   out    1      LVCMOS33
usb_oe_n                   out    1      LVCMOS33
usb_reset_n                out    1      LVCMOS33, bridge reset
=========================  =====  =====  ========================================

The design uses 189 pins: 40 per front end (20 LVDS pairs), 12 for SPI, ADC
reset and transmit trigger, 1 for the reference clock, 53 for the SDRAM and 43
for the USB bridge.

The SDRAM is a 32 MB part of 8M words of 32 bits (section 11). Every SDRAM pin
is driven and sampled by a register in its I/O cell. Until the power-up
sequence starts after the PLL locks, sdram_cke is low and sdram_cs_n high, and
sdram_dq is driven only during write cycles. sdram_dqm is low except in the
cycles between a READ and a waiting WRITE that lie two or more cycles after the
READ, so it never masks a written word.

Every domain is held in reset until the PLL locks (section 10). In that time
fe_*_sclk, fe_*_tx_sync, fe_*_spi_sclk and fe_*_spi_mosi are low,
fe_*_spi_cs_n and fe_*_reset_n are high, usb_rd_n, usb_wr_n and usb_oe_n are
high with usb_data and usb_be released, and usb_reset_n is low.
mvbf_top ties the test_enable input of the subsystem low, because no pin is
left for it.

3 Front-End Interface
=====================

3.1 Sample Lanes
----------------

Each side carries 16 data lanes, a bit clock (DCO) and a frame clock (FCO). DCO
runs at 240 MHz and data are sent on both edges (480 Mb/s). A sample is 12 bits,
two's complement, MSB first. FCO is sent as a lane carrying the pattern
111111000000 for every sample, and its first 1 marks the MSB of the sample on
every data lane. Lane c of the left side is channel c, and lane c of the right
side is channel 16 + c.

3.2 Sample Clock and Transmit Trigger
-------------------------------------

fe_l_sclk and fe_r_sclk carry the 40 MHz sample clock from one register. A
rising edge leaves on each count of the sample counter, from the end of a
sample-domain reset on, whether a line runs or not, so sample count N names the
rising edge that the device launched at count N. The board routes each ADC's
clock input back to fe_*_sclk_ret, which is received exactly like a data lane.

fe_l_tx_sync and fe_r_tx_sync are high for one sample clock period and low
otherwise. They rise on the falling edge of the sample clock that follows the
rising edge of count N_tx, so a front end that samples them on rising edges
first sees them at count N_tx + 1. Both sides pulse at the same count.

Stored sample n of a firing (n = 0 to 3,071) is the sample that the ADC took on
the rising edge of count N_tx + CAPTURE_DELAY + n. This holds on both sides, for
every firing and across resets of any domain, or the side is marked failed.

3.3 Arrival and Window
----------------------

Each side measures the round trip D, from the clk_sample edge that moves the
sample count to the arrival of the first bit of the word that carries the
sample the ADC took on that edge, in bit periods of 2.083 ns. D includes the
sample clock output, the board, the ADC pipeline latency and output delay and
the receiver. The side locates the edge of fe_*_sclk_ret to one bit period and
takes the count change to lie 3 bit periods before it, so the measurement
gives D modulo 12 bit periods (one sample period). It is unwrapped into the
window set by the WINDOW register:

* The window holds the delays from START to START + WIDTH - 1 bit periods.
* A guard band of GUARD bit periods lies on each side of it.
* The unwrapped delay D is the value congruent to the measurement, modulo 12,
  in the range START - GUARD to START - GUARD + 11.

If D lies inside the window, the side is aligned and every word is tagged with
the count of the sample clock edge at which the ADC took it. Otherwise the side
is marked failed (STATUS.FAILED_x), the guard error (ERROR.GUARD_x) is set, and
the side stays failed until a new measurement falls inside the window. The side
measures again after each of its resets and faults, so a side that stays failed
sets GUARD_x again about every 100 us. WIDTH must be at least 1 and WIDTH + 2 x
GUARD must not exceed 12, or the WINDOW write is refused. START is not checked.
With START below 12 the unwrap range reaches below 12, and a measurement whose
D falls there fails the side, because a DELAY below 12 fails it. A D of 12 or
more inside the window aligns the side as usual. DELAY holds bits 7 to 0 of D,
so a window whose unwrap range passes 255 reads DELAY modulo 256. The reset value (START 96, WIDTH 8, GUARD 2)
carries an assumed ADC latency of 8 samples and is derived in the timing budget
(doc/timing_budget.rst, section 3), where D reads 100 or 101 for a board inside
the budget.

The side also locates the change of the sample count between two of its lane
clock edges and reads the count for the tags on the edge farthest from it. A
measurement whose count change no board inside the loop budget can give
together with its DELAY fails the side in the same way, with DELAY holding the
reading (doc/timing_budget.rst, section 3.4). So does a DELAY below 12, which
the offset arithmetic does not cover. A board whose loop lies outside the
budget is therefore aligned on the right sample or failed, except for the
readings listed in section 3.5 of the timing budget, which the side cannot
tell from a board inside the budget.

A WINDOW write that changes the value holds both sides in reset. Each side
realigns and measures again after 100 us of lane clock, and ALIGNED_x reads 0
until then. A core reset does the same. The hold resets the logic of the sides
and not the lane domains, so ARRIVAL_x still answers OK with the kept DELAY and
OFFSET and VALID 0, and FAILED_x keeps its value until the next measurement.

The whole-sample offset is the number of sample periods between the count at
which the ADC took a sample and the count that the side reads when it tags the
word carrying that sample. It follows from D and from the lane clock edge on
which the count is read, and may differ by one between the two phases of the
lane clock divider at the same D. The tags do not change with it. The
arithmetic is given in the timing budget (section 3.4), and OFFSET never
exceeds 63.

3.4 SPI and ADC Reset
---------------------

Each side has its own SPI port, driven by one SPI engine in the control domain.
A transfer is started by a write of SPI_CONTROL with START set. It sends the
LENGTH + 1 least significant bytes of SPI_DATA, most significant of them first
and MSB first, in SPI mode 0 (data change on the falling edge of spi_sclk and are
sampled on its rising edge). spi_sclk runs at 6.25 MHz. spi_cs_n is low from
half a clock before the first edge to half a clock after the last. The bits read
on spi_miso replace the same bytes of SPI_DATA, and the other bytes of SPI_DATA
read as zero after the transfer. LENGTH is 0 to 3 (one to four bytes).

Between transfers spi_sclk and spi_mosi are low and spi_cs_n is high, and the
side not addressed keeps these levels during a transfer. spi_cs_n falls on the
enabled edge of the register bus that takes the SPI_CONTROL write, with the
first bit already on spi_mosi. The first rising edge of spi_sclk follows 80 ns
later, and spi_cs_n rises 80 ns after the last falling edge. START reads 0
from the edge on which spi_cs_n rises, and the next transfer may be started at
once.

fe_l_reset_n and fe_r_reset_n are the inverse of FE_RESET bits 0 and 1. They
are high after configuration and during and after a control-domain reset,
which clears FE_RESET.

4 USB FIFO Bridge Protocol
==========================

The bridge is an FT601-class 32-bit synchronous FIFO in 245 mode. It drives
usb_clk at 100 MHz, and every pin is driven and sampled by the device on the
rising edge of usb_clk. The bus carries one 32-bit word per cycle, with bit i of
the word on usb_data[i] (the first byte on the USB link is bits 7 to 0).

Every bridge pin except usb_clk and usb_reset_n passes one register in the
I/O cell of its pin. A flag sampled at edge n is seen by the bridge logic after
edge n, and a strobe that logic sets at edge n + 1 is on the pin from edge
n + 2. The device therefore answers a flag at the third edge after the one
that sampled it. The rules that the device follows are listed in the table
below. Rules marked assumed describe the bridge and are taken from the
published behaviour of this class of bridge. Setup, hold and output delays are
in the timing budget.

====  ========================================================================
Rule  Behaviour
====  ========================================================================
U1    A read burst starts only when usb_rxf_n was sampled low three edges
      before and no write burst is in progress. The device asserts usb_oe_n
      low first and usb_rd_n low on the next cycle.
U2    A word is taken from the bridge on every rising edge at which
      usb_rxf_n, usb_oe_n and usb_rd_n are all sampled low. The bridge
      presents the next word after each such edge, and an edge with
      usb_rxf_n high takes no word (assumed).
U3    usb_rd_n is deasserted at the third edge after usb_rxf_n is sampled
      high, and also when the receive buffer of 32 words has fewer than 8
      free or after 256 words while a write burst is waiting. usb_oe_n is
      deasserted on the following cycle.
U4    A write burst starts only when usb_txe_n was sampled low three edges
      before and no read burst is in progress. The device drives usb_data
      and usb_be (always 1111) and asserts usb_wr_n low.
U5    A word is given to the bridge on every rising edge at which usb_wr_n
      and usb_txe_n are both sampled low. A word at an edge with usb_txe_n
      high is not taken (assumed). The write burst ends at the third edge
      after usb_txe_n is sampled high, and the next burst starts again from
      the first word not taken. usb_txe_n must stay high for at least three
      edges each time it rises (assumed), so that no word presented in
      those edges is taken ahead of that first word.
U6    The device ends a write burst when it has no more words, or after 256
      words while a read burst is waiting. A packet may span several bursts,
      and no word of another packet enters the gap. The waiting read is taken
      from usb_rxf_n one edge later than in rule U1, so this end can come one
      word late, or once with no read waiting when usb_rxf_n has just risen.
U7    The device drives usb_data and usb_be exactly in the cycles in which
      usb_wr_n is low, and leaves one idle cycle with neither usb_oe_n nor
      usb_wr_n asserted between bursts of opposite direction.
U10   When a read and a write burst may both start, the direction alternates.
      A read goes first after a write burst and after a host reset, and a
      write goes first after a read burst.
U8    A received word whose usb_be is not 1111 is a malformed word (section
      5.5).
U9    usb_reset_n is held low until the device PLL first locks after
      configuration and is high from then on. A reset of the host domain
      does not reset the bridge.
====  ========================================================================

Rules U1, U3, U4 and U5 changed when the pins were registered. The device used
to answer usb_rxf_n and usb_txe_n at the edge that sampled them and to hold a
refused word on the bus, which needed logic between the pins and their flops
that place and route does not time. The receive buffer margin of 8 words
covers the five words that can arrive after the count that kept usb_rd_n low.
A host reset drops the upstream words held for resending, with the rest of
the upstream traffic.

The bridge wake-up and channel pins are not used and are tied on the board.
When usb_clk has stopped for 1 us the host domain is reset, and it leaves reset
0.1 to 0.3 us after usb_clk returns (section 10).

5 Packet Format
===============

5.1 Commands
------------

Every command starts with a header word: opcode in bits 31 to 24, tag in bits
23 to 16 and count in bits 15 to 0. The tag is returned in the header of the
response. Commands are executed in the order received, and each command gets
exactly one response. The parser takes the header of a command only after the
response of the command before it has been formed, so an SDRAM command is never
overtaken. The commands are listed in the table below.

======  ===========  ==========================  =================================
Opcode  Name         Words after the header      Response
======  ===========  ==========================  =================================
0x01    REG_WRITE    address, then count data    ACK
0x02    REG_READ     address                     DATA with count data words
0x03    SDRAM_WRITE  address, then count data    ACK
0x04    SDRAM_READ   address                     DATA with count data words
0x05    NOP          none                        ACK, OK with 0 accepted
======  ===========  ==========================  =================================

REG_WRITE writes count registers from address upwards, and REG_READ reads count
registers from address upwards. Count must be 1 to 255 for both. Every access of
a burst is made even when an earlier one fails. The register address is in bits
15 to 0 of the address word. If any of bits 31 to 16 is set, every access of the
command returns ADDRESS, and a burst that passes 0xFFFF does not wrap, so its
accesses above 0xFFFF return ADDRESS. A REG_WRITE or REG_READ with
count 0 or above 255 makes no access and is answered with status REFUSED and 0
accepted (a DATA packet of count 1 for REG_READ), and the count data words of
such a REG_WRITE are read and discarded.

SDRAM_WRITE writes count words of the SDRAM from the word address upwards, and
SDRAM_READ reads count words. Count must be 1 to 255 and the address word holds
a word address in bits 22 to 0, with bits 31 to 23 zero. The rules of these
two commands are given in section 11.4. The count of NOP is ignored, and NOP
has no data words.

5.2 Responses and Streams
-------------------------

Every packet from the device starts with a header word: type in bits 31 to 24,
tag or line in bits 23 to 16 and count in bits 15 to 0. Count is the number of
words after the header. The packet types are listed in the table below.

====  =====  ======  =========================================================
Type  Name   Count   Payload
====  =====  ======  =========================================================
0x81  ACK    1       status word
0x82  DATA   n + 1   status word, then n read data words
0x8F  ERROR  1 or 2  offending word, or an aborted header and a fill index
0x90  LINE   NPIX+1  line word, then NPIX pixel words
0x91  RAW    49,153  line word, then the 49,152 words of the firing image
0x92  TRACE  n + 1   record index, then n trace words, n from 1 to 1,024
====  =====  ======  =========================================================

The device never interleaves packets. Once a header leaves, the words of that
packet follow before any other header. Responses leave in command order. At a
packet boundary a waiting response leaves first, then a RAW, then a TRACE and
then a LINE packet. The order of a response against the other packets is
therefore not fixed, and the host must accept any.

5.3 Status Word
---------------

The status word of ACK and DATA is laid out as in the table below.

=======  ===========  =========================================================
Bits     Field        Meaning
=======  ===========  =========================================================
1:0      STATUS       status of the first access that was not OK, else 0
7:2      reserved     0
15:8     ACCEPTED     number of accesses that returned OK
31:16    reserved     0
=======  ===========  =========================================================

The status codes are those of the register bus, listed in the table below.

====  ========  ===============================================================
Code  Name      Meaning
====  ========  ===============================================================
0     OK        access made
1     ADDRESS   no register at the address
2     REFUSED   value out of range, access type not allowed or state forbids it
3     BUSY      the logic behind the register is in reset or its resource busy
====  ========  ===============================================================

A failed read returns 0 in its data word, so a DATA packet always has count
n + 1.

5.4 Line Packet
---------------

A LINE packet carries one scanline. Its header has type 0x90, the line index in
bits 23 to 16 and count NPIX + 1, where NPIX is the value when the line was
fired. The payload is laid out as in the table below.

======  =====  ================================================================
Word    Bits   Content
======  =====  ================================================================
0       15:0   line index, 0 to 126
0       31:16  frame count
1..N    15:0   pixel real part, int16
1..N    31:16  pixel imaginary part, int16
======  =====  ================================================================

Pixel words are in pixel order, shallowest first. The frame count is the number
of frames that have ended since the core reset, modulo 65,536, so the lines of
the first frame carry 0. A RUN_FRAME or REPLAY_FRAME counts as ended however it
ends (after its last line, after a STOP, on a control-domain reset or with its
last line abandoned). FIRE_LINE and REPLAY_LINE do not change the count. A line
fired by FIRE_LINE carries the count at the time it is fired. A line is sent
only after both sides have captured its firing cleanly, so a LINE packet never
holds pixels of a dropped firing. Pixels are not dropped when the bridge
applies back-pressure, and the core stalls instead.

5.5 Errors and Resynchronization
--------------------------------

A header word with an unknown opcode is answered with an ERROR packet of count
1 whose payload is the offending word, and whose tag is bits 23 to 16 of it. The
parser takes the next word as a header.

A malformed word (usb_be not 1111) is handled the same way, with the malformed
word as the payload and its bits 23 to 16 as the tag. If it arrives inside a
command, the accesses already made stand, the command gets no ACK or DATA, and
the ERROR packet takes its place. The parser then takes the next word as a
header, so the remaining data words of that command are parsed as headers. This
also holds for a malformed word in a payload that is being discarded, whose
ERROR packet replaces the REFUSED or BUSY answer.

A malformed word inside the payload of an SDRAM_WRITE that has started also
ends the command with an ERROR packet. The rest of its count is written to the
SDRAM as zero words, because the SDRAM side takes the whole count, and the data
words that follow on the link are parsed as headers.

A LINE or RAW packet cut short by a core reset, or a TRACE packet cut short by an
SDRAM-domain reset, is completed by the upstream multiplexer with zero words up
to its header count. An ERROR packet of count 2 follows at once, with bits 23
to 16 of the cut header in its tag field (the line index, or the sequence
number of a TRACE packet). Its word 0 is the header of the cut packet and word 1
the number of payload words that carried data before the zero fill. The count
separates this case from a command error.

The parser has no time-out. A command whose words stop arriving waits until
they come or until the host domain is reset.

5.6 Raw Packet
--------------

A RAW packet carries every sample of one firing. It is sent for each live
firing that both sides have captured cleanly while RAW_CONTROL.ENABLE is set.
A dropped firing and a replayed line send no RAW packet. Its header has type
0x91, the line index in bits 23 to 16 and count 49,153. Word 0 is laid out as
word 0 of the LINE packet (line index and frame count), and words 1 to 49,152
hold the firing image in the layout of the table below.

============  =====  ========================================================
Word          Bits   Content
============  =====  ========================================================
1 + 16n + p   15:0   sample n of channel 2p, sign-extended from 12 bits
1 + 16n + p   31:16  sample n of channel 2p + 1, sign-extended from 12 bits
============  =====  ========================================================

Here n is the stored sample index (0 to 3,071) and p the channel pair (0 to
15). The 49,152 words after word 0 form the firing image that replay reads
(section 11.3), so a dump is stored for replay without change. The RAW packet
of a line leaves before or after its LINE packet, and the host must accept
either order.

5.7 Trace Packet
----------------

A trace record is uploaded in TRACE packets. Each carries up to 1,024 trace
words, and the packets of one upload follow in record order. The header has
type 0x92, the packet sequence number of the upload modulo 256 in bits 23 to 16
and count n + 1. The first packet of every upload has sequence number 0. Word 0
holds, in bits 22 to 0, the index in the record of the first trace word of the
packet, with bits 31 to 23 zero, and words 1 to n are the trace words. Every
packet but the last carries 1,024 words.

A RAW packet cut short by a core reset and a TRACE packet cut short by a reset
of the SDRAM domain are completed with zero words and followed by an ERROR
packet of count 2, exactly like a LINE packet (section 5.5).

6 Subsystem Ports
=================

The subsystem (module ``mvbf_subsystem``) is the part of the design that the
ASIC takes. Its clocks and resets enter as listed in the clock and reset plan
(doc/clocks_resets.rst), and its other ports are listed by interface below.

6.1 Register Bus
----------------

The register bus is the port of the subsystem that the host shell masters. It
runs on clk_core at the phase of the control clock. The subsystem presents the
divided clock and its phase as reg_clk and reg_clk_enable (clk_core and a pulse
high every second cycle in the prototype). Every bus signal changes and is
sampled only on a rising edge of reg_clk at which reg_clk_enable is high, called
an enabled edge below. The signals are listed in the table below.

===================  ===  =====  ==============================================
Signal               Dir  Width  Meaning
===================  ===  =====  ==============================================
reg_clk              out  1      control clock (clk_core in the prototype)
reg_clk_enable       out  1      control clock phase
reg_valid            in   1      request
reg_write            in   1      1 write, 0 read
reg_addr             in   16     word address
reg_wdata            in   32     write data
reg_ready            out  1      request taken
reg_resp_valid       out  1      response, high for one enabled edge
reg_resp_status      out  2      status code (section 5.3)
reg_resp_rdata       out  32     read data, 0 on a write or a failed read
===================  ===  =====  ==============================================

Directions are seen from the subsystem. A request is taken on the enabled edge
at which reg_valid and reg_ready are both high, and reg_valid, reg_write,
reg_addr and reg_wdata must be held until then. reg_resp_valid is high on the
next enabled edge, and the access has taken effect by then. The one exception
is a TRACE_CONTROL write with ARM set, whose response waits until the SDRAM
domain has taken the arm (section 7.9), with reg_ready low meanwhile. One
access is outstanding at a time, so the next request is raised only after the
response.

reg_ready is low while the control domain is in reset and rises on the first
enabled edge after the reset ends, so the first request is taken on the second
enabled edge. The host shell,
which sees the domain resets, answers every access made in that time with BUSY
without using the bus. An access that was taken before the reset and not yet
answered is also answered BUSY, even though it may have taken effect.

6.2 Lane Ports
--------------

Each side's IDDRX2F cells (io_ddr_in_x2) hand the subsystem four bits of every
lane on each edge of its lane clock. The lane ports are listed in the table
below, with x standing for l or r.

================  ===  ======  ==========  ======================================
Port              Dir  Width   Clock       Content
================  ===  ======  ==========  ======================================
lane_q_x          in   16 x 4  clk_lane_x  nibble of each of the 16 data lanes
fco_q_x           in   4       clk_lane_x  nibble of FCO
sclk_ret_q_x      in   4       clk_lane_x  nibble of the returned sample clock
lane_restart_x    out  1       clk_lane_x  restart of the side's I/O clock
                                           structure, high for 16 lane clocks
================  ===  ======  ==========  ======================================

A nibble holds the four bits whose centres lie 4, 3, 2 and 1 UI before a
rising edge of clk_lane_x, with the earliest bit in q[0], and it is shown after
that edge until the next one. The word alignment and the arrival measurement
(timing budget, sections 3.2 and 3.4) count bit positions from this timing, so
a deserializer that replaces the IDDRX2F must show every nibble after the same
edge, with the same bit order.

6.3 Other Ports
---------------

The remaining ports of the subsystem are listed in the table below. A push is
taken on a clk_core edge at which its valid and ready are both high. A toggle
changes once per request, and the data beside it are held until the request is
answered. A level from another domain is synchronized inside the subsystem.

===================  ===  =====  ==========  ============================================
Port                 Dir  Width  Clock       Handshake and content
===================  ===  =====  ==========  ============================================
pix_valid            out  1      clk_core    push of one pixel to the host shell
pix_ready            in   1      clk_core    pixel taken
pix_data             out  32     clk_core    pixel, with the push (section 5.4)
pix_first, pix_last  out  1, 1   clk_core    first and last pixel of a line, with the push
pix_line             out  7      clk_core    scanline of the pixel, with the push
pix_npix, pix_frame  out  10,16  clk_core    NPIX and the frame count, levels
raw_valid            out  1      clk_core    push of one RAW packet word (section 5.6)
raw_ready            in   1      clk_core    word taken
raw_data             out  33     clk_core    word, bit 32 set on the packet header
replay_req_toggle    out  1      clk_core    toggle, one per replayed line
replay_slot          out  7      clk_core    slot of the request, held with the toggle
replay_valid         in   1      clk_core    image word offered from the SDRAM side
replay_ready         out  1      clk_core    image word taken
replay_data          in   32     clk_core    image word (section 11.3)
replay_active        out  1      clk_core    level, a replayed line or frame runs
trace_valid          out  1      clk_core    trace word offered on every edge of a capture
trace_full           in   1      clk_core    staging FIFO full, the word offered is lost
                                             and counted as an overflow
trace_data           out  32     clk_core    trace word (section 7.11)
trace_arm            out  1      clk_core    level, high from the arm until the record
                                             closes
trace_push_count     out  32     clk_core    words pushed, stable once trace_arm is low
trace_arm_seen       in   1      clk_sdram   level, the SDRAM side has taken the arm
trace_drained        in   1      clk_sdram   level, every pushed word is in the SDRAM
upload_req_toggle    out  1      clk_core    toggle, one per trace upload
upload_start         out  23     clk_core    first record word, held with the toggle
upload_length        out  24     clk_core    record words, held with the toggle
upload_done_toggle   in   1      clk_sdram   toggle, the upload has ended
replay_firings       out  7      clk_core    level, SDRAM_SPLIT
sdram_ready          in   1      clk_sdram   level, SDRAM_STATUS.READY
sdram_down           in   1      -           raw reset level of the SDRAM side, asserted
                                             asynchronously and released here through a
                                             reset synchronizer
sdram_host_block     out  1      clk_core    level, host SDRAM commands answered BUSY
sdram_phase          out  8      clk_core    level, SDRAM_PHASE.TRIM, control domain
sdram_phase_applied  in   8      clk_core    level, SDRAM_PHASE.APPLIED from the stepper
sclk_d0, sclk_d1     out  1, 1   clk_sample  data of the sample clock output cell for the
                                             first and second half of each period
tx_sync_d0,          out  1, 1   clk_sample  data of the transmit trigger output cell, as
tx_sync_d1                                   sclk_d0 and sclk_d1
fe_x_spi_sclk,       out  1      clk_core    SPI pins of side x, control domain
fe_x_spi_mosi,                               (section 3.4)
fe_x_spi_cs_n
fe_x_spi_miso        in   1      -           SPI data of side x, sampled by the SPI engine
fe_x_reset_n         out  1      clk_core    FE_RESET of side x, control domain
test_enable          in   1      -           static, forces every clock gate open in scan
===================  ===  =====  ==========  ============================================

7 Register Map
==============

7.1 Summary
-----------

Registers are 32 bits wide at word addresses. Reserved bits read as zero and
are ignored on write. The access types are RO (read only), RW (read and
write), WO (write only) and RW1C (read, and write 1 to clear). A write to an RO
register or a read of a WO register is REFUSED and has no effect, and an
address not in the table below returns ADDRESS. A register whose domain is in
reset answers BUSY to every access before its access type is checked, so a
write of ARRIVAL_L while lane l is in reset returns BUSY.

=============  ================  ======  ===========  ===========================
Address        Name              Access  Reset        Purpose
=============  ================  ======  ===========  ===========================
0x0000         ID                RO      0x4D564246   "MVBF"
0x0001         VERSION           RO      0x00020000   release 2.0
0x0002         CONTROL           WO      -            fire, frame, stop
0x0003         STATUS            RO      0x00000000   state of the sequencer
0x0004         ERROR             RW1C    0x00000000   sticky error flags
0x0005         NPIX              RW      0x000003E8   pixels per line
0x0006         NLINE             RW      0x0000007F   lines per frame
0x0007         LINE_SELECT       RW      0x00000000   scanline for FIRE_LINE
0x0008         DLOAD             RW      0x00000290   diagonal loading
0x0009         CAPTURE_DELAY     RW      0x00000000   capture start after trigger
0x000A         DROP_COUNT        RO      0x00000000   dropped and re-fired firings
0x000B         LINE_COUNT        RO      0x00000000   lines completed
0x000C         AXIAL             RW      0x00000000   axial averaging
0x0010         WINDOW            RW      0x00020860   round-trip window
0x0011         ARRIVAL_L         RO      0x00000000   left arrival
0x0012         ARRIVAL_R         RO      0x00000000   right arrival
0x0013         CYCLES_PER_PIXEL  RO      0x00000000   pixel interval
0x0014         LINE_CYCLES       RO      0x00000000   line duration
0x0020         SPI_CONTROL       RW      0x00000000   SPI transfer control
0x0021         SPI_DATA          RW      0x00000000   SPI data
0x0022         FE_RESET          RW      0x00000000   ADC resets
0x0030         TRACE_CONTROL     WO      -            arm, stop, upload
0x0031         TRACE_STATUS      RO      0x00000000   state of trace
0x0032         TRACE_SELECT      RW      0x00000000   probe group and triggers
0x0033         TRACE_MASK        RW      0x00000000   compare mask
0x0034         TRACE_VALUE       RW      0x00000000   compare value
0x0035         TRACE_PRE         RW      0x00000000   pre-trigger depth
0x0036         TRACE_POST        RW      0x00000001   post-trigger depth
0x0037         TRACE_LENGTH      RO      0x00000000   words in the record
0x0038         TRACE_TRIGGER     RO      0x00000000   trigger word in the record
0x0039         SDRAM_SPLIT       RW      0x00000012   replay firings
0x003A         RAW_CONTROL       RW      0x00000000   raw dump enable
0x003B         SDRAM_STATUS      RO      0x00000000   SDRAM state
0x003C         SDRAM_PHASE       RW      0x00030003   SDRAM clock trim
0x1000-0x103F  BASIS             WO      -            beamspace basis B
0x1100-0x117F  COEF              WO      -            filter coefficients
0x4000-0x7FFF  PROFILE           WO      -            focus profile
=============  ================  ======  ===========  ===========================

The reset column gives the value while the domain of the register is in
reset. From the end of the reset, STATUS.ALIGNED_x and TRACE_STATUS.SDRAM_READY
follow the sides and the SDRAM, so STATUS reads 0x00000006 once both sides are
aligned and TRACE_STATUS reads 0x00000020 once the SDRAM is ready. A range is
checked on the bits of its field, and the reserved bits of a written word are
ignored (an NPIX write of 0x00000401 sets NPIX to 1). SDRAM_SPLIT, AXIAL and the
PROFILE words are the exceptions, and are checked on the whole word.

The COEF and PROFILE tables sit in SRAM and are not cleared by a reset. Their
content after configuration is undefined until the host loads them. BASIS is
held in core-domain registers, so a core reset clears every basis word to zero
and the host must load BASIS again before the next fire. All other
registers take their reset value on a reset of the control domain. The counters
DROP_COUNT, LINE_COUNT and the frame count and the measurements
CYCLES_PER_PIXEL and LINE_CYCLES also clear on a core reset.

VERSION holds the release of the design, with the major number in bits 31 to
16 and the minor number in bits 15 to 0. Release 2.0 adds axial averaging, a
function of the datapath that the host selects, and reads 0x00020000. Every
other register, packet and port of release 1.0 keeps its address, layout and
reset value, and AXIAL resets to release 1.0 behaviour, so a host written for
release 1.0 runs unchanged if it accepts any major number of 1 or above.
Release 1.0 read 0x00010000.

7.2 CONTROL
-----------

A write of CONTROL sets one command bit (bits 4 to 0). The fields are listed in
the table below.

====  ============  ===========================================================
Bit   Name          Action
====  ============  ===========================================================
0     FIRE_LINE     fire scanline LINE_SELECT once
1     RUN_FRAME     fire scanlines 0 to NLINE-1 in order
2     STOP          end the frame after the line in progress
3     REPLAY_LINE   replay scanline LINE_SELECT from replay slot LINE_SELECT
4     REPLAY_FRAME  replay scanlines 0 to NLINE-1 from slots 0 to NLINE-1
====  ============  ===========================================================

A CONTROL access is checked in the order below, and the first check that
applies gives the response:

1. While the core domain is in reset, every CONTROL access returns BUSY.
2. A read, or a write with more than one command bit set, is REFUSED.
3. FIRE_LINE and RUN_FRAME return BUSY while the sample domain is in reset.
4. REPLAY_LINE and REPLAY_FRAME return BUSY while the SDRAM domain is in reset
   or SDRAM_STATUS.READY is 0.
5. FIRE_LINE, RUN_FRAME, REPLAY_LINE and REPLAY_FRAME are REFUSED while
   STATUS.BUSY is set, and set ERROR.FIRE_WHILE_BUSY.
6. REPLAY_LINE and REPLAY_FRAME are REFUSED when a slot they name lies outside
   the replay region (LINE_SELECT or NLINE - 1 not below REPLAY_FIRINGS).

Only check 5 sets an error bit. A write of zero is answered OK and has no
effect. STOP is answered OK and has no effect while idle or during a single
FIRE_LINE or REPLAY_LINE, and it ends a replayed frame after the line in
progress as it does a live one. In a frame STOP fires no further line, and
every line already fired completes, so a line fired while the one before it
computes completes as well. A line in progress always completes, or is
dropped as in section 8.

7.3 STATUS
----------

The fields of STATUS are listed in the table below.

=====  ============  ==========================================================
Bits   Name          Meaning
=====  ============  ==========================================================
0      BUSY          a line or frame is in progress
1      ALIGNED_L     left side aligned, arrival inside the window
2      ALIGNED_R     right side aligned
3      FAILED_L      left arrival outside the window
4      FAILED_R      right arrival outside the window
5      SRAM_OWNED    the sample SRAM holds a firing not yet fully read
6      FRAME_ACTIVE  a frame is in progress
15:8   LINE          line in progress, or the last line fired
=====  ============  ==========================================================

BUSY is set by an accepted fire command before its response is given, so every
later read sees it. It clears when the last pixel of the
last line has been handed to the host shell, or when that line is dropped, and
SRAM_OWNED has cleared. A fire from idle therefore never overtakes a raw dump.
SRAM_OWNED is set when a fire is requested and clears when the focus lanes
have fetched the last samples of the line and, for a line with a raw dump, the
raw dump has read the last word of the firing.

7.4 ERROR
---------

Each bit of ERROR is set by its event and cleared by writing 1 to it. If an
event and the clear fall on the same cycle, the bit stays set. The bit set by a
refused write (PROFILE_RANGE, FIRE_WHILE_BUSY or BASIS_WHILE_BUSY) is set by the
time the response of that write is given. The fields are
listed in the table below.

====  ================  =======================================================
Bit   Name              Set when
====  ================  =======================================================
0     PROFILE_RANGE     a PROFILE word was refused by the range check
1     READY_TIMEOUT     a line waited more than 2 ms for a clean capture
2     LINE_DROPPED      a line was abandoned without its LINE packet
3     GUARD_L           a left arrival fell outside the window
4     GUARD_R           a right arrival fell outside the window
5     SOLVE_ZERO_PIVOT  the reciprocal unit met a zero input
6     FIRE_WHILE_BUSY   FIRE_LINE or RUN_FRAME was refused while busy
7     BASIS_WHILE_BUSY  a BASIS, COEF or PROFILE write was refused while busy
8     REPLAY_ABORT      a replayed line was abandoned by an SDRAM-domain reset
9     TRACE_OVERFLOW    a trace word was lost (TRACE_STATUS.OVERFLOW set)
====  ================  =======================================================

7.5 Line Registers
------------------

The registers that shape a line are listed in the table below. A write outside
the range is REFUSED and leaves the register unchanged. A write of NPIX, NLINE,
DLOAD, AXIAL, CAPTURE_DELAY or WINDOW while STATUS.BUSY is set is REFUSED, sets
no error bit and leaves the register unchanged, so a line never runs on two
settings and a change applies from the next fire. LINE_SELECT can be written
while STATUS.BUSY is set, and the next FIRE_LINE or REPLAY_LINE uses the new
value. Every CAPTURE_DELAY is valid, because the capture start lies at least 64
samples ahead when the sides are armed.

=============  ======  ============================================================
Register       Bits    Field and range
=============  ======  ============================================================
NPIX           9:0     pixels per line, 1 to 1,000
NLINE          6:0     lines per frame, 1 to 127
LINE_SELECT    6:0     scanline fired by FIRE_LINE, 0 to 126
DLOAD          15:0    diagonal loading factor, unsigned, applied as (T x DLOAD) >> 20
AXIAL          0       MODE, 0 off, 1 three-pixel axial averaging of the covariance
CAPTURE_DELAY  11:0    samples from N_tx to stored sample 0, 0 to 4,095
=============  ======  ============================================================

AXIAL is checked on the whole word, and a write of any value above 1 is
REFUSED and leaves it unchanged. With MODE 0 every pixel equals that of
release 1.0 bit for bit. With MODE 1 the covariance of each pixel is summed
with those of the pixels before and after it on the same line, and the pixels
at the two ends of the line take the pixels that exist, two at each end and one
for a line of one pixel (Numerics, section 3.4).
Replayed lines and lines with the raw dump are averaged in the same way.

7.6 Front-End Registers
-----------------------

The front-end registers are listed in the table below. An accepted WINDOW write
that changes the value makes both sides realign and measure their arrival
again (section 3.3). ARRIVAL_L and ARRIVAL_R return BUSY while the lane domain
of their side is in reset.

===========  ======  ===========  =============================================
Register     Bits    Field        Meaning
===========  ======  ===========  =============================================
WINDOW       7:0     START        window start, bit periods
WINDOW       15:8    WIDTH        window width, bit periods, 1 or more
WINDOW       23:16   GUARD        guard band each side, bit periods
ARRIVAL_x    7:0     DELAY        round trip D, unwrapped, bit periods
ARRIVAL_x    23:8    OFFSET       whole-sample offset, unsigned (section 3.3)
ARRIVAL_x    31      VALID        1 while the side is aligned and not held
SPI_CONTROL  0       START        write 1 to start, reads 1 while in progress
SPI_CONTROL  1       SIDE         0 left, 1 right
SPI_CONTROL  7:4     LENGTH       bytes minus one, 0 to 3
SPI_DATA     31:0    DATA         bytes to send, then bytes received
FE_RESET     0       RESET_L      1 drives fe_l_reset_n low
FE_RESET     1       RESET_R      1 drives fe_r_reset_n low
===========  ======  ===========  =============================================

DELAY and OFFSET are updated by every measurement. A measurement outside the
window leaves its D in DELAY and 0 in OFFSET, so the window can be moved from
the value read. Both keep their values while the side is held or realigning,
and they clear with FAILED_x on a core reset. VALID reads 0 while the side is
held, realigning or failed. A write of SPI_CONTROL or SPI_DATA while a transfer
is in progress returns BUSY and has no effect, and a read then returns SPI_DATA
in mid-shift. A SPI_CONTROL write with START set and LENGTH above 3 is REFUSED.
A write with START clear stores SIDE and LENGTH as written, any LENGTH
included, and starts nothing.

7.7 Measurement Registers
-------------------------

CYCLES_PER_PIXEL holds the number of core cycles between the last two pixels
handed to the host shell, and LINE_CYCLES the core cycles of the last completed
line, from its first fire request to its last pixel. LINE_COUNT counts lines
completed since the core reset, and DROP_COUNT counts firings dropped and
re-fired. A line is completed when its last pixel has been handed to the host
shell, so replayed lines count and abandoned lines do not, and LINE_CYCLES
times replayed lines too. LINE_COUNT, CYCLES_PER_PIXEL and LINE_CYCLES are 32
bits wide and DROP_COUNT 16 bits, and all four wrap. During a line that the
host does not stall, CYCLES_PER_PIXEL reads 73 to 87, and 80 on average
(section 8.1). Its first reading of a line is the gap from the last pixel of
the line before.

7.8 Tables
----------

Table words are written one register per word and are checked when written.
The layouts are listed in the table below. The number formats are defined in
the numerics specification (doc/numerics.rst).

=========  =================================  ================================
Table      Address of an entry                Word
=========  =================================  ================================
BASIS      0x1000 + 4k + q, k 0-15, q 0-3     B[k][q], re 15:0, im 31:16
COEF       0x1100 + 8 phase + k, k 0-7        c[phase][k], re 15:0, im 31:16
PROFILE    0x4000 + 1024h + p, p 0-999        delay d, 15:0, in 1/16 sample
=========  =================================  ================================

The profile index h of channel c is 15 - c for c below 16 and c - 16 otherwise.
A PROFILE word is accepted only if bits 31 to 16 are zero and 3 <= (d >> 4) <=
3,067. Otherwise it is REFUSED, not stored, and sets ERROR.PROFILE_RANGE. An
address 0x4000 + 1024h + p with p of 1,000 or more returns ADDRESS.

BASIS and COEF words are stored as written. Any write to BASIS, COEF or PROFILE
while STATUS.BUSY is set is REFUSED, not stored, and sets
ERROR.BASIS_WHILE_BUSY. An address outside the tables returns ADDRESS in every
state. At a table address, BUSY while the core domain is in reset comes first,
then REFUSED for a read, then the check of STATUS.BUSY and then the range
check.

7.9 Trace Registers
-------------------

The trace registers are listed in the table below. TRACE_SELECT, TRACE_MASK,
TRACE_VALUE, TRACE_PRE and TRACE_POST writes are REFUSED while
TRACE_STATUS.ARMED is set.

=============  ======  ============  ==========================================
Register       Bits    Field         Meaning
=============  ======  ============  ==========================================
TRACE_CONTROL  0       ARM           start a record
TRACE_CONTROL  1       STOP          end the record in progress
TRACE_CONTROL  2       UPLOAD        send the record in TRACE packets
TRACE_STATUS   0       ARMED         a record is being taken or written
TRACE_STATUS   1       TRIGGERED     the trigger of the record has occurred
TRACE_STATUS   2       DONE          the record is complete in the SDRAM
TRACE_STATUS   3       UPLOADING     an upload is in progress
TRACE_STATUS   4       OVERFLOW      a word of the record was lost
TRACE_STATUS   5       SDRAM_READY   as SDRAM_STATUS.READY
TRACE_SELECT   2:0     GROUP         probe group, 0 to 7 (section 7.11)
TRACE_SELECT   8       ON_TRANSMIT   trigger on a transmit request
TRACE_SELECT   9       ON_FAULT      trigger on a dropped firing, a dropped
                                     line or a side failing
TRACE_SELECT   10      ON_COMPARE    trigger on the masked compare
TRACE_MASK     31:0    MASK          bits of the probe word compared
TRACE_VALUE    31:0    VALUE         value compared under MASK
TRACE_PRE      22:0    PRE           words kept before the trigger word
TRACE_POST     22:0    POST          words from the trigger word on, 1 or more
TRACE_LENGTH   22:0    LENGTH        words in the last record
TRACE_TRIGGER  22:0    TRIGGER       index of the trigger word in the record
=============  ======  ============  ==========================================

A write of TRACE_CONTROL sets exactly one bit, and a write of zero or of more
than one bit is REFUSED. ARM is REFUSED while ARMED or
UPLOADING is set, while SDRAM_STATUS.READY is 0, and when PRE + POST exceeds
the ring (section 11.1). An accepted ARM clears TRIGGERED, DONE, OVERFLOW,
LENGTH and TRIGGER. Its ACK leaves only after the SDRAM domain has taken the
arm, so every SDRAM command parsed after that ACK is answered BUSY. If the
SDRAM domain is reset before it takes the arm, the ARM write is answered BUSY
and the trace stays idle. STOP while ARMED ends the record at once, and STOP
while not armed has no effect. UPLOAD is REFUSED unless DONE is set, ARMED and
UPLOADING are clear and LENGTH is not 0. UPLOADING clears once the last word of
the upload has left the SDRAM domain, which can be before it has left on the
link, and DONE stays set, so a record can be uploaded again. A POST write of 0
is REFUSED. Trace
takes its settings and the ring at ARM, so a control-domain reset while a
record runs leaves the record unchanged. A control-domain reset during the ARM
handshake answers the write BUSY, but the arm may still take effect, and
TRACE_STATUS then reads ARMED. TRACE_STATUS, TRACE_LENGTH, TRACE_TRIGGER and
SDRAM_STATUS return BUSY while the core domain is in reset. A core reset ends
a record in progress and clears ARMED, DONE, LENGTH and TRIGGER, with no error
bit.

An SDRAM-domain reset loses the ring, so it retires a finished record, whether
or not it is being uploaded. DONE, LENGTH and TRIGGER read 0 from a few core
cycles after the reset asserts, and UPLOAD is REFUSED until another record is
done. TRIGGERED and OVERFLOW keep their values.

ON_COMPARE fires on a probe word w for which (w XOR VALUE) AND MASK is zero, so
a MASK of 0 fires on word 0. ON_TRANSMIT fires in the core cycle after the fire
request leaves toward the sample domain, about 66 sample periods before
tx_sync rises, and ON_FAULT in the cycle in which a firing is dropped, a line
is abandoned or FAILED_x rises. The enabled sources are ORed, and with none
enabled only STOP ends a record.

7.10 SDRAM and Raw Dump Registers
---------------------------------

The registers of the SDRAM split and the raw dump are listed in the table
below.

============  ======  ==============  =========================================
Register      Bits    Field           Meaning
============  ======  ==============  =========================================
SDRAM_SPLIT   6:0     REPLAY_FIRINGS  firing slots in the replay region, 1-127
RAW_CONTROL   0       ENABLE          send a RAW packet for every live firing
SDRAM_STATUS  0       READY           SDRAM initialized and refreshed
SDRAM_STATUS  1       REPLAY_ACTIVE   a replay firing is being read
SDRAM_PHASE   7:0     TRIM            sdram_clk trim in PLL steps, signed,
                                      -14 to 9, reset 3
SDRAM_PHASE   23:16   APPLIED         steps applied to the PLL, signed, RO
============  ======  ==============  =========================================

A SDRAM_SPLIT write is REFUSED while TRACE_STATUS.ARMED or UPLOADING, STATUS.BUSY
or SDRAM_STATUS.REPLAY_ACTIVE is set, and for a value of 0 or above 127. An
accepted write that changes the value clears TRACE_STATUS.DONE, TRACE_LENGTH and
TRACE_TRIGGER, because the ring of the last record has moved. A RAW_CONTROL
write is REFUSED while STATUS.BUSY is set. SDRAM_STATUS.READY is 0 while the
SDRAM domain is in reset and during the power-up sequence that follows every
reset of it. READY rises about 201 us after the reset ends (200 us of NOP,
PRECHARGE ALL, eight refreshes and the mode register), always within 210 us.

SDRAM_PHASE moves the forwarded clock sdram_clk against clk_sdram, which
launches the commands and write data and captures the read data. TRIM counts
steps of 156.25 ps (one eighth of the 1.25 ns VCO period) from the static
phase, and a positive TRIM moves sdram_clk earlier, which moves the read data
earlier and the command sampling point earlier. Bits 7:0 are taken as a
two's complement number, so a write of -5 sign-extended to 32 bits is
accepted. A write with TRIM outside -14 to 9 is REFUSED and changes nothing.
The reset value 3 and the range are derived in the SDRAM budget
(doc/timing_budget.rst, section 6).

A write is taken at any time, also while SDRAM traffic runs. The PLL is then
moved one step at a time towards TRIM, with at least 16 clk_core cycles
(320 ns) between steps, so each sdram_clk period changes by at most one step
(7.34 ns at the shortest, with high and low times of at least 3.59 ns).
APPLIED shows the steps taken so far and equals TRIM once the walk has
ended, about 0.38 us per step. A write that arrives during a walk turns the
walk towards the new value. Reads in flight are captured correctly at every
trim inside the window of the board.

The PLL is assumed to take steps only while it is locked
(doc/timing_budget.rst, section 6.2). The stepper therefore steps, and loads
the static phase, only while LOCK is high, and while LOCK is low the walk stops
and APPLIED keeps its value. APPLIED equals the phase of the PLL at every read
that is answered OK. A step that LOCK falls across may or may not have been
taken, so the PLL is then returned to the static phase at the next lock, and
APPLIED restarts from 0 and walks to TRIM. This holds for a LOCK glitch
shorter than a clk_core period as well, because the stepper keeps a flag that
LOCK sets without a clock (Clock and Reset Plan, section 4.1).

The reset value 0x00030003 in section 7.1 is read once the power-up walk has
ended. Only the PLL reset at configuration returns the phase to the static
value. The stepper then waits for LOCK, starts from APPLIED 0 and reaches 3
about 1.2 us after LOCK rises, long before the SDRAM initialization ends. A
control-domain reset returns TRIM to 3, and the PLL is walked back to it, so a
read in the first microseconds after such a reset can show APPLIED still on
its way (for example 0x00F50003 after a reset at TRIM -14, and 3 about 6.1 us
after the reset asserted). A reset of the core, host, lane, sample or SDRAM
domain alone leaves TRIM unchanged, and a walk in progress goes on through it.
A loss of PLL lock resets every domain and acts on SDRAM_PHASE as a
control-domain reset, with the walk back to 3 starting once LOCK is high again.

7.11 Probe Groups
-----------------

TRACE_SELECT.GROUP chooses the 32-bit core signal word that is traced. Group 0
is a cycle counter kept by the trace unit, and groups 6 and 7 read zero. The
word of the other groups is listed, from bit 31 down, in the table below.

=====  =====  ===================================================================
Group  Bits   Signal
=====  =====  ===================================================================
1      31:16  busy, frame_active, sram_owned, fire_req, capture_clean,
              capture_dropped, line_start, focus_sram_done, pix_valid,
              pix_ready, pix_first, pix_last, x_valid, x_ready, rb_valid,
              rb_ready
1      15:14  zero
1      13:7   line_index
1      6:0    zero
2      31:0   pix_data
3      31:16  x_im of channel 0
3      15:0   x_re of channel 0
4      31:16  aligned_l, aligned_r, failed_l, failed_r, guard_l, guard_r,
              capture_req, window_busy, fire_toggle, capture_clean,
              capture_dropped, side_hold_l, side_hold_r, SDRAM ready, SDRAM
              down, trace drained
4      15:8   ARRIVAL_R.DELAY
4      7:0    ARRIVAL_L.DELAY
5      31:20  replay_mode, replay_req, replay_valid, replay_ready,
              replay_clean, replay_abort, raw_start, raw_valid, raw_ready,
              raw_done, write_pending, write_grant
5      19:10  SRAM word of the last replay pair write
5      9:0    SRAM word read by the raw dump
=====  =====  ===================================================================

The SDRAM ready, SDRAM down and trace drained bits of group 4 are the core-side
copies after their synchronizers. In group 5, write_pending and write_grant are
the pair write of the replay writer and its grant at sample SRAM port B.

8 Operation
===========

8.1 Line Sequence
-----------------

A fire first makes each side clear its write index and acknowledge. The
transmit trigger is then launched at count N_tx, 64 samples after the count at
which the fire request reaches the sample domain, a few core cycles after both
acknowledgements have arrived. Both sides store the samples N_tx +
CAPTURE_DELAY to N_tx + CAPTURE_DELAY + 3,071. Pixels start only when both sides
have stored all 3,072 samples with no fault. The core forms a pixel every 80
core cycles on average, so a line of 1,000 pixels takes about 1.681 ms from
fire to last pixel. The projection results come exactly 80 cycles apart, and
each pixel then waits 0 to 7 cycles for the issue turn of its solve context
(design document, section 6.4), so a single interval between two pixels lies
between 73 and 87 core cycles in a line that the host does not stall.

With AXIAL.MODE 1 the tile of each pixel is written on the pass of the next
pixel, and a flush pass after the last pixel adds one pass, so a line takes
NPIX + 1 passes. The projection result of the first pixel then comes one pass
(78 to 80 core cycles, about 1.6 us) later than with MODE 0. The solve unit
starts a pixel only on the turn of its context, which comes every 8 core
cycles, so in either mode the first pixel waits 0 to 7 cycles more, set by the
phase of the line against that round. Counted from the first pixel vector of
each line, the first pixel of a line with MODE 1 is therefore offered to the
host shell 71 to 87 core cycles later than that of a line with MODE 0. When
both lines meet the round at the same phase, the difference is a whole number
of rounds (72 or 80 cycles).
The first pixel leaves at least 78.6 us plus the pixel pipeline after the
CONTROL write at CAPTURE_DELAY 0, and a line of 1,000 pixels takes about
1.682 ms from fire to last pixel. STOP lets the line in progress finish with
its flush pass, and STATUS.BUSY clears only after the last pixel of that line.

With both sides aligned, the acknowledgements take about 0.26 us, the sample
domain takes the request four to five sample periods after the core sends it,
and tx_sync rises 63.5 sample periods after that. fe_*_tx_sync therefore rises
1.85 to 2.0 us after the register bus takes the CONTROL write.

In a frame the next line is fired as soon as the focus lanes have fetched the
last samples of the line in progress. STOP ends the frame after the line in
progress, and FRAME_ACTIVE and BUSY clear when that line completes.

8.2 Faults and Drops
--------------------

A front end is faulty when its DCO stops, its FCO pattern breaks, a word tag
does not follow the previous tag by one, the edge of fe_*_sclk_ret moves by
more than one bit period or stops, the capture start has already passed when
the side is armed, or its arrival falls outside the window. A stopped DCO is
detected within 32 core cycles (0.64 us), and the other faults within a few
lane clocks. The side is then held in reset and realigned without host action.
From the return of its clock, capture_ctrl releases the hold after 33 levels
of the side's alive toggle, which changes every 8 lane clocks (2.2 us, 2.3 us
with the synchronizers). The clock must then be present for 100 us (12,000
lane clocks), and the alignment and measurement take under 1 us, so the side
is aligned again at most about 104 us after its clock returns.

A fault on either side before both sides have captured the firing cleanly drops
the firing. DROP_COUNT increments and the same line is fired again once both
sides are aligned. A fault after a clean capture does not affect the line,
whose pixels are sent as usual, and only the next fire waits for the
realignment.

A line is abandoned without a LINE packet, and ERROR.LINE_DROPPED set, in two
cases:

* The line has waited 100,000 core cycles (2 ms) from its first fire request,
  re-fires included, without a clean capture. ERROR.READY_TIMEOUT is also set.
* Sixteen firings of the line in a row have been dropped. The sixteenth drop is
  counted in DROP_COUNT.

A frame then goes on with the next line. The host can tell an abandoned line
from the missing line index in the LINE packets.

8.3 Replay
----------

REPLAY_LINE and REPLAY_FRAME fire lines from firing images stored in the
replay region of the SDRAM, with no front-end clock and no transmit trigger.
Line L is replayed from slot L. The image is read from the SDRAM and written
through port B of the sample SRAM, and the line then runs exactly as a live line
after its clean capture, so its LINE packet equals the one formed from the live
firing that produced the image, bit for bit. A replayed line waits for its
image however long the SDRAM takes, is never dropped by the readiness time-out,
and is abandoned only by a reset of the SDRAM domain (ERROR.REPLAY_ABORT and
ERROR.LINE_DROPPED, no LINE packet, the frame goes on with the next line).
A replayed line takes about 2.6 ms for 1,000 pixels, because the image of
49,152 words is written at one word per core cycle (0.98 ms) before the first
pixel starts.

8.4 Raw Dump
------------

With RAW_CONTROL.ENABLE set, every live firing captured cleanly is read from
port B of the sample SRAM and sent in a RAW packet while its pixels are formed.
The next transmit waits until the raw dump has read the whole firing, so a
raw dump never loses a sample. While the host stalls the link, the raw dump
and then the core wait. At the line period of 1.68 ms a raw dump carries
117 MB/s.

8.5 Trace
---------

While armed, trace writes one 32-bit word of the selected probe group on every
core cycle (200 MB/s) into a ring in the trace region of the SDRAM. Word 0 is
taken on the first core cycle after the SDRAM domain has taken the arm. The
trigger word is the word taken on the cycle at which an enabled trigger source
fires, the first such cycle after word 0. The record holds the PRE words before
the trigger word, or all of them if fewer were taken, then POST words from the
trigger word on, so TRIGGER = min(PRE, trigger word index) and LENGTH = TRIGGER
+ POST. Trace ends when the last word of the record has been taken, and ARMED
clears and DONE sets when the last word is in the SDRAM. A STOP before the
trigger keeps the last min(PRE, words taken) words with TRIGGER equal to
LENGTH. A STOP after the trigger cuts the post-trigger part short.

The probe groups are listed in the table below, and their bit layouts in
section 7.11. Group 0 lets a host check a
record word by word, because word k of a record whose first word is word s of
the trace holds s + k.

=====  ==================================================================
Group  Word
=====  ==================================================================
0      count of core cycles, word n of the trace holds n
1      line sequencer and pixel handshakes
2      pixel word handed to the host shell
3      focused sample of channel 0, real part in 15:0
4      front-end state and arrival readings
5      replay and raw-dump handshakes
6, 7   reserved, read as zero
=====  ==================================================================

Trace has priority over every other SDRAM user and its staging buffer covers
the longest wait, so a word is lost only when the SDRAM domain is reset while
trace is armed. That sets TRACE_STATUS.OVERFLOW and ERROR.TRACE_OVERFLOW, ends
the record and clears ARMED with DONE left at 0.

9 Concurrent Requests
=====================

The outcome wherever two requests meet on one address or resource is listed in
the table below. Cases not in the table are ordered by arrival, and commands
are executed in the order received. The order is free, and the host must accept
either, in four places: a response against a LINE packet, the alignment of the
left side against the right, two ERROR bits set by events in the same cycle,
and a register read against a hardware event on the same cycle. A read returns
the value on the enabled edge that takes it.

=======================================  ==========================================
Case                                     Outcome
=======================================  ==========================================
BASIS, COEF or PROFILE write while a     REFUSED, table unchanged,
line or frame runs                       ERROR.BASIS_WHILE_BUSY
NPIX, NLINE, DLOAD, AXIAL,               REFUSED, register unchanged
CAPTURE_DELAY or WINDOW write while
busy
LINE_SELECT write while busy             accepted, used by the next fire
FIRE_LINE or RUN_FRAME while busy,       REFUSED, ERROR.FIRE_WHILE_BUSY, the
including while the SRAM holds a firing  running line or frame is unaffected
Next line of a frame while the SRAM is   the trigger waits until the focus lanes
still being read                         have fetched the last samples
STOP and the end of a frame together     the frame ends once, either order
Error event and RW1C clear together      the bit stays set
Register access while the control        BUSY, no effect
domain is in reset
Core register or table access while the  BUSY, no effect
core domain is in reset
ARRIVAL_x read while side x is in reset  BUSY
FIRE_LINE or RUN_FRAME while the sample  BUSY, no effect
domain is in reset
Fire while a side is failed or           accepted, the trigger waits for the
realigning                               realignment, then section 8.2 applies
Front-end fault before a clean capture   firing dropped and re-fired, no packet
Front-end fault after a clean capture    line completes and is sent
Core reset while a LINE or RAW packet    packet zero-filled, then ERROR count 2
is sent
SDRAM reset while a TRACE packet is      packet zero-filled, then ERROR count 2
sent
Core reset during an upload              TRACE packet zero-filled, then ERROR
                                         count 2, UPLOADING, DONE and LENGTH
                                         cleared
Core reset during a replay line          line ended without error bits,
                                         REPLAY_ACTIVE cleared, replay reads
                                         stopped
Core reset while a line is computed but  no LINE packet, BUSY clears
before its packet has started
Response ready while a packet is being   response follows that packet, ahead of
sent                                     any waiting RAW, TRACE or LINE packet
SPI access while a transfer runs         BUSY, no effect
Host SDRAM access while trace is armed,  BUSY at once, payload read and
uploading or a replay firing is read     discarded, later commands parsed
ARM and an SDRAM command, the command    the command is answered BUSY, because
parsed after the ARM's ACK               the ACK leaves after the arm is taken
Replay fire or UPLOAD and an SDRAM       order free, the command may be served
command right after its ACK              before the replay or upload starts
Trace arm during replay                  accepted, trace keeps its full rate
                                         and replay reads wait
SDRAM_SPLIT write while trace is armed   REFUSED, split unchanged
or uploading, a line runs or a replay
firing is read
Replay fire while the SRAM holds a       REFUSED, ERROR.FIRE_WHILE_BUSY, as
firing or a line runs                    FIRE_LINE
Raw dump while the host stalls the       raw dump and then the core wait, no
link                                     sample or pixel lost, next transmit
                                         waits for the raw dump
RAW and LINE packets of one line         either order
STOP during an upload                    no effect on the upload
SDRAM-domain reset while trace is armed  record ended, OVERFLOW, DONE stays 0
SDRAM-domain reset during a replay line  line abandoned, REPLAY_ABORT and
                                         LINE_DROPPED
SDRAM-domain reset during an upload      TRACE packet zero-filled, then ERROR
                                         count 2, UPLOADING clears
SDRAM-domain reset during a host SDRAM   ACK or DATA with BUSY and ACCEPTED 0,
command                                  read data words 0
Host reset during an SDRAM command       no response, the words of a write
                                         not received are not written
=======================================  ==========================================

10 Resets
=========

Each clock domain has its own reset. The effect of a reset of one domain alone,
as seen at the ports and registers, is listed in the table below. No port
accepts a transfer while the logic behind it is in reset, except a port of
another domain in the few edges before that domain sees the reset (Clock and
Reset Plan, section 4.2). The clock and reset plan (doc/clocks_resets.rst)
gives the effect on traffic inside the design.

==========  ===============================================================
Domain      Seen at the ports and registers
==========  ===============================================================
lane x      side x realigned with ALIGNED_x at 0 until then, a capture not
            yet clean is dropped (DROP_COUNT counts it) and re-fired,
            ARRIVAL_x returns BUSY, DELAY, OFFSET and FAILED_x keep their
            values, and the other side and the sample clock are unaffected
sample      fe_*_sclk and fe_*_tx_sync stop low, both sides realign, a
            capture not yet clean is dropped and re-fired, FIRE_LINE and
            RUN_FRAME return BUSY, a replayed line is unaffected
core        line or frame ended without error bits, a LINE or RAW packet in
            flight is zero-filled and followed by ERROR, core registers and
            tables return BUSY, counters cleared, BASIS cleared to zero,
            both sides realign, a trace record or upload ends as in
            sections 7.9 and 9, fe_*_sclk keeps running and a firing
            already taken by the sample domain still sends its tx_sync
            pulse
control     every register access returns BUSY, registers take their reset
            values, a line in progress completes with the settings it was
            fired with and a frame ends after it, both sides realign if
            WINDOW held another value, an SPI transfer is cut with spi_cs_n
            high, fe_*_reset_n are high, and sdram_clk is walked back to
            the reset trim of SDRAM_PHASE
host        usb_rd_n, usb_wr_n and usb_oe_n high and usb_data and usb_be
            released from the edge the reset asserts, packets in both
            directions are cut, the core stalls on its pixel output, an
            SDRAM command in flight gets no response, a cut SDRAM_WRITE
            writes no word that was not received, and an upload goes on
            after the reset without its cut packet
sdram       sdram_cs_n high and sdram_cke low from the third clk_sdram
            edge with sdram_clk running, the controller runs its power-up
            sequence again, SDRAM_STATUS.READY reads 0 until it ends,
            SDRAM commands and replay fires return BUSY, the SDRAM content
            is lost, trace, uploads and replay lines in progress end as in
            section 9, and a finished trace record is retired (DONE,
            LENGTH and TRIGGER read 0, TRIGGERED and OVERFLOW are kept,
            section 7.9)
==========  ===============================================================

The core registers are CONTROL, STATUS, DROP_COUNT, LINE_COUNT,
CYCLES_PER_PIXEL, LINE_CYCLES, TRACE_CONTROL, TRACE_STATUS, TRACE_LENGTH,
TRACE_TRIGGER and SDRAM_STATUS, and the tables. The other registers stay
accessible while the core domain alone is in reset.

A PLL unlock resets every domain. The host domain is also reset when usb_clk
stops (section 4), and no register resets a domain. The register file answers
BUSY from the cycle in which the core reset asserts and serves the first
enabled edge after it ends. For a reset of the sample domain or of a lane
domain, BUSY starts on the third control clock edge after the reset asserts
(the fourth if the synchronizer resolves late) and lasts two control clock
edges (two clk_core cycles in the prototype) past the end of the reset. An
access on the edges before is answered as if the domain were up, so a FIRE_LINE
or RUN_FRAME taken then is answered OK. Its line is fired once both sides have
realigned and completes as usual. DROP_COUNT counts the firing once if both
sides were still aligned (ALIGNED_L and ALIGNED_R) when the fire reached
capture_ctrl, and not otherwise. The register bus takes the first request after
a control-domain reset on the second enabled edge (section 6.1). The
synchronizers that follow the sample and lane resets are cleared with the
control domain and run on every control clock edge, enabled or not, so for two
control clock edges after a control-domain reset FIRE_LINE, RUN_FRAME and reads
of ARRIVAL_L and ARRIVAL_R return BUSY even when those domains are up. With the
ASIC divider every control clock edge is enabled, so the first request is
answered BUSY if it is one of these. In the prototype the two edges are
clk_core cycles and have passed by the second enabled edge, so the first
request is answered as usual. Seen from the USB port, BUSY answers go on for up
to ten usb_clk cycles after a control-domain reset ends, until the reset
handshake of the register FIFOs of the host shell has ended (three clk_core
cycles and up to four usb_clk cycles).

After a host-domain reset the parser takes the first word it reads as a header,
and the upstream multiplexer starts on a packet boundary. Pixels are dropped
until the next first pixel of a line, so a line whose packet was cut is lost
as a whole. The host discards a packet that was cut and resends any command
that got no response.

An SDRAM_WRITE cut by a host reset writes its first words in order, as many
as had crossed to the SDRAM domain by the second or third clk_sdram edge after
the reset asserts, and the rest of its count keeps the previous SDRAM content.
Each word is written whole or not at all. No zero word is written. The number of words written
is not reported, so the host resends the whole command.

11 SDRAM
========

11.1 Map
--------

The SDRAM holds 8,388,608 words of 32 bits. Word address bits 8 to 0 select the
column, bits 10 to 9 the bank and bits 22 to 11 the row. The command timing at
the pins (mode register 0x230, CAS latency 3, burst length 1, a refresh every
11.7 us) is derived in the SDRAM domain specification, section 3. The replay
region starts at word 0 and holds REPLAY_FIRINGS firing images of 49,152 words,
slot s from word 49,152 s. The trace ring takes the rest of the SDRAM, from
word 49,152 REPLAY_FIRINGS to the last word, so the ring holds 8,388,608 -
49,152 REPLAY_FIRINGS words. The trade-off is listed in the table below.

==============  ===========  ==============  =====================
REPLAY_FIRINGS  Ring words   Ring bytes      Trace at 200 MB/s
==============  ===========  ==============  =====================
1               8,339,456    33,357,824      0.167 s
18 (reset)      7,503,872    30,015,488      0.150 s
127             2,146,304    8,585,216       43 ms
==============  ===========  ==============  =====================

11.2 Sharing
------------

Trace writes, replay reads, trace uploads and host SDRAM commands share the
SDRAM in that order of priority. Trace is never interrupted to serve another
user. While trace is armed or uploading, or while a replay firing is read,
SDRAM_WRITE and SDRAM_READ are answered BUSY at once, so the host and the trace
never meet in the SDRAM.

11.3 Firing Image
-----------------

A firing image is the 49,152 words of a RAW packet after its word 0, in the
layout of section 5.6. A replay reads bits 11 to 0 of each half of every word,
so the host can store a RAW packet's words 1 to 49,152 as a slot without
change.

11.4 Host SDRAM Commands
------------------------

SDRAM_WRITE and SDRAM_READ take a count of 1 to 255 and a word address whose
bits 31 to 23 are zero, and the access must end at or below word 8,388,607.
Otherwise the command is REFUSED with ACCEPTED 0. While the SDRAM domain is in
reset or initializing, and in the cases of section 11.2, the command is
answered BUSY with ACCEPTED 0. A refused or busy SDRAM_WRITE reads and discards
its data words, so the commands behind it are parsed as usual. An accepted
command answers OK with ACCEPTED equal to the count, and SDRAM_READ returns the
words in a DATA packet of count n + 1. The ACK of an SDRAM_WRITE leaves after
the controller has taken its last word, so a replay or read sent after that
ACK returns the new words. A command cut by a reset of the SDRAM
domain is answered BUSY with ACCEPTED 0. The words already written stay
written, and the data words of a cut read are 0. The outcomes are listed in
the table below.

===============================================  =======  ========  ==========
Case                                             STATUS   ACCEPTED  Read words
===============================================  =======  ========  ==========
transfer made                                    OK       count     SDRAM data
count 0 or above 255                             REFUSED  0         none
address bits 31 to 23 set, or address + count    REFUSED  0         zeros
above 8,388,608
trace ARMED or UPLOADING, a replay firing read,  BUSY     0         zeros
SDRAM domain in reset or not READY
transfer cut by an SDRAM-domain reset            BUSY     0         zeros
===============================================  =======  ========  ==========

The DATA header of an SDRAM_READ leaves only once all its words have been
read, so its status word is exact. One SDRAM command is in flight at a time.
