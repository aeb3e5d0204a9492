.. ============================================================================
.. sdram.rst
.. SDRAM domain: controller, arbiter, clients and pins
.. ============================================================================

##########################################
MV Beamformer Prototype: SDRAM Domain
##########################################

1 Design
========

The SDRAM domain holds the replay images and the trace ring in one 256 Mbit
SDR SDRAM. It runs entirely on clk_sdram (133.33 MHz, 7.5 ns) under
rst_sdram_n, and its top module ``sdram_system`` in fpga/sdram contains the
units listed in the table below.

===================  ==========================================================
Unit                 Function
===================  ==========================================================
sdram_ctrl           initialization, refresh, bank and row management, one
                     command per cycle, read return
sdram_phy            clock forwarding, I/O registers, DQ output enable
sdram_arbiter        fixed-priority burst arbiter of four clients
sdram_trace_writer   trace staging words into the ring
sdram_trace_upload   trace record read back as TRACE packets
sdram_replay_reader  one firing image read into the replay FIFO
sdram_host_port      host SDRAM_WRITE and SDRAM_READ commands
sdram_burst          burst start and length of a read client
sdram_read_buffer    32-word landing buffer of the upload and host reads
===================  ==========================================================

Every FIFO toward another clock domain sits in the host shell, and
``sdram_system`` sees the clk_sdram side of each as a valid and ready stream.
The part is assumed (A) to be 8M x 32 with 4 banks of 4,096 rows of 512
columns, of a 143 MHz speed grade and run at CL3 with a burst length of one
word. The word address holds the column in bits 8:0, the bank in bits 10:9 and
the row in bits 22:11.

2 Ports
=======

The ports of ``sdram_system`` are listed in the table below. Every signal is on
clk_sdram except the two reset levels and the four core inputs that the unit
synchronizes itself, and the held data that go with them (section 7).

====================  ======  =====  ==============================================
Port                  Dir     Bits   Function
====================  ======  =====  ==============================================
clk_sdram             in      1      133.33 MHz clock
clk_forward           in      1      clk_sdram moved by SDRAM_PHASE, clocks only
                                     the DDR cell of sdram_clk
rst_sdram_n           in      1      domain reset, active low
core_down             in      1      core domain in reset, raw level
host_down             in      1      host domain in reset, raw level
sdram_clk             out     1      forwarded clock, inverted
sdram_cke             out     1      clock enable, low in reset
sdram_cs_n            out     1      chip select
sdram_ras_n           out     1      command
sdram_cas_n           out     1      command
sdram_we_n            out     1      command
sdram_dqm             out     1      data mask, all four bytes
sdram_ba              out     2      bank
sdram_a               out     12     address
sdram_dq              inout   32     data
ready                 out     1      initialization done
replay_firings        in      7      SDRAM_SPLIT, quasi-static
trace_valid           in      1      staging FIFO not empty
trace_ready           out     1      staging FIFO read
trace_data            in      32     staging FIFO word
trace_arm             in      1      core level, 1 while armed
trace_push_count      in      32     words pushed, held before trace_arm falls
trace_arm_seen        out     1      level, follows trace_arm after the drain
trace_drained         out     1      level, every pushed word handed on
upload_req_toggle     in      1      core toggle, one upload per change
upload_start          in      23     ring index of the first word, held
upload_length         in      23     words to upload, held
upload_done_toggle    out     1      toggles after the last packet word
up_valid              out     1      upload FIFO write
up_ready              in      1      upload FIFO not full
up_data               out     33     TRACE packet word, bit 32 marks a header
replay_req_toggle     in      1      core toggle, one firing per change
replay_slot           in      7      slot of the firing, held
replay_valid          out     1      replay FIFO write
replay_ready          in      1      replay FIFO not full, not used
replay_data           out     32     replay FIFO word
replay_space          in      11     free words of the replay FIFO
hcmd_valid            in      1      command FIFO not empty
hcmd_ready            out     1      command FIFO read
hcmd_write            in      1      1 for SDRAM_WRITE
hcmd_addr             in      23     first word address
hcmd_count            in      8      words, 1 to 255
hst_valid             out     1      status FIFO write
hst_ready             in      1      status FIFO not full
hst_status            out     3      {final, code}
hwr_valid             in      1      write-data FIFO not empty
hwr_ready             out     1      write-data FIFO read
hwr_data              in      32     write word
hrd_valid             out     1      read-data FIFO write
hrd_ready             in      1      read-data FIFO not full
hrd_data              out     32     read word
host_block            in      1      core level, trace or replay in use
====================  ======  =====  ==============================================

core_down and host_down are the unsynchronized active-high levels of the core
and host resets (the inverse of rst_core_n and rst_host_n). Each must come
from a flop or the reset tree, because it sets a synchronizer chain at once.
The release is taken through two flops inside ``sdram_system``.

The parameter IO_CELLS (default 1) selects the I/O registers of section 3.4.
The variant with IO_CELLS at 0 (``sdram_system_ooc``) is used only for
out-of-context timing, because nextpnr packs IOLOGIC only on placed pins.

3 Controller
============

3.1 Timing
----------

Every timing figure of the controller is a local parameter in whole cycles of
7.5 ns. A minimum interval is rounded up after one step of SDRAM_PHASE
(156.25 ps) is added to it, because a step can shorten one sdram_clk period
inside any interval (Timing Budget, section 6.6). The refresh period is a
maximum and is rounded down. The figures are listed in the table below.

=========================  ==========  ======  ==================================
Parameter                  Value       Cycles  Use
=========================  ==========  ======  ==================================
T_POWER_UP                 200 us      26,668  CKE high, CS# high, after reset
T_REFRESH                  11.7 us     1,560   refresh request period
T_RCD                      15 ns       3       ACTIVE to READ or WRITE
T_RP                       15 ns       3       PRECHARGE to ACTIVE or REFRESH
T_RAS                      42 ns       6       ACTIVE to PRECHARGE
T_RC                       63 ns       9       ACTIVE to ACTIVE, same bank
T_RFC                      70 ns       10      REFRESH to any command
T_RRD                      12 ns       2       ACTIVE to ACTIVE, other bank
T_WR                       2 clocks    2       WRITE to PRECHARGE
T_MRD                      2 clocks    2       LOAD MODE REGISTER to command
READ_TO_WRITE              CL + 3      6       READ to WRITE
=========================  ==========  ======  ==================================

The figures are those of the assumed part and were not compared with a data
sheet. The mode register is 0x230 (burst length 1, sequential, CL3, single
location write burst), so a READ or WRITE can be issued on every cycle within
an open row. tRAS max (100 us) needs no timer, because every refresh closes all
rows.

3.2 Initialization and Refresh
------------------------------

After reset the controller raises CKE on the first edge and holds COMMAND
INHIBIT (CS# high) for T_POWER_UP, then issues
PRECHARGE ALL, eight AUTO REFRESH commands T_RFC apart and LOAD MODE REGISTER,
and raises ready T_MRD later. The refresh timer then requests one AUTO REFRESH
every 1,560 cycles. A pending request stops every READ and WRITE at once. The
banks are closed with PRECHARGE ALL once tRAS and tWR allow it, and the REFRESH
follows after tRP. A request is served within 10 cycles (section 5), so two
periodic refreshes are never more than 1,570 cycles (11.8 us) apart. The timer
starts when the controller starts running, T_RFC, LOAD MODE REGISTER and T_MRD
after the last refresh of the power-up sequence, so the first periodic REFRESH
follows that refresh by at most 1,583 cycles (11.9 us). Both lie inside the
limit of 2,083 cycles (15.625 us).

3.3 Commands and Banks
----------------------

Requests from the arbiter enter a two-entry queue. The controller keeps the
row of every bank open until the bank is needed for another row or a refresh
comes. A request whose row is open leaves as a READ or WRITE on the cycle its
timers allow. This path uses only registered flags (hit, tRCD of the head
bank, read-to-write spacing), so a linear stream moves one word per cycle. A
new head in the same bank and row as the head before it is known to hit
without a compare, because the arbiter marks every word whose bank and row
equal those of the word before it. Any other head is compared with the open
row of its bank in the cycle after it arrives. The result is held in a flop
apart from the head state and counts as a hit from the next cycle.

The mark is right only while the controller takes the words in queue order.
A simulation assertion in the controller checks, whenever a marked word
becomes the head on a take, that its bank is open on its row.

PRECHARGE, ACTIVE and REFRESH are chosen one cycle ahead from registered state
and are issued only after a cycle without a command. This costs one cycle on a
row change and keeps the bank timers one gate behind the issue decision. Each
timing constraint has its own down-counter per bank, loaded by one command.

A linear stream moves to the next bank every 512 words. After each READ or
WRITE the controller notes the next bank and the row that follows, and opens
that row in an otherwise idle cycle if the bank is closed and is not the bank
of the head. A bank open for another row is left alone.

3.4 Pins and Read Capture
-------------------------

sdram_clk comes from an ODDRX1F with D0 at 0 and D1 at 1, clocked by
clk_forward. At the top level clk_forward is CLKOS3 of the PLL
(clk_sdram_phase), which runs at the frequency of clk_sdram and is moved
against it by SDRAM_PHASE in steps of 156.25 ps. At a trim of 0 the rising
edge of sdram_clk falls in the middle of each command launched on the rising
edge of clk_sdram, and the reset trim of 3 steps moves it 0.47 ns earlier to
centre the read capture (doc/timing_budget.rst, section 6). The ODDRX1F takes
only constants, so no fabric path runs between the two clocks, and it has no
reset, so the clock keeps running while the SDRAM domain is in reset and CKE
is low. The out-of-context variant and the unit testbench tie clk_forward to
clk_sdram. The command, address, CKE, DQM and write data leave
through two registers, a fabric stage and a flop with syn_useioff that
nextpnr places in the IOLOGIC of the pin. The read data are taken by a flop in
the IOLOGIC of each DQ pin, marked as an input flop because the pin is
bidirectional. A pack of ``sdram_system`` inside tests/cases/flow/sdram_pack_case.sv,
on the SDRAM pins of fpga/constraints/pins.lpf, placed 51 output flops, 32
input flops and the ODDRX1F in 52 SIOLOGIC cells. CKE has had its own I/O
register since it became low in reset, and flow/io_registers.tsv lists it.

nextpnr 0.11 does not pack the DQ output enable into the IOLOGIC (the pack
fails on it), so the enable is one fabric flop with an unknown delay to the
pins. It rises one cycle before the first WRITE reaches the pins and falls
after the last one, so that delay never cuts a write word. The READ_TO_WRITE
spacing has one cycle more than it would need otherwise, because the enable
must not start inside the 5.4 ns of tHZ after the last read word.

The capture cycle follows from the budget. A READ launched on edge n is sampled
by the part on the sdram_clk edge launched with it, its data follow the
sdram_clk edge launched on edge n + CL - 1, and the budget captures them two
edges later, at every trim of the range. The data are therefore captured in the IOLOGIC on edge n + CL + 1
(CAPTURE_EDGE = 4) and taken into the fabric on edge n + CL + 2. Counted from
the cycle in which the controller issues the READ, the word and its client tag
appear on read_valid eight cycles later (READ_PIPE). DQM is high only in the
cycles between a READ and a waiting WRITE that lie two or more cycles after the
READ, because DQM masks read data two cycles later.

4 Arbiter and Clients
=====================

4.1 Priority and Bursts
-----------------------

The arbiter serves trace, replay, upload and host in that order. A grant is
held until its client has moved 64 words, or has dropped valid while another
client waits, so a stream with gaps keeps its grant. The grant follows the
client valids of the cycle before and client_ready is a flop, which costs one
idle cycle per change of grant. Granted words enter a four-entry queue toward
the controller, and ready is given only while the queue holds one word or
less. Each word carries the same-row mark of section 3.3, set when it enters
the queue.

Trace is the only client that writes while the SDRAM is shared, because the
host port answers BUSY whenever another client runs. The bus therefore
changes between writing and reading only where the grant passes between
trace and a read client, after 64 words or when the granted client has
nothing left while the other waits. Each change from reads to writes costs
the READ_TO_WRITE spacing of six cycles.

The read clients reserve room for a whole burst before they start it, in the
replay FIFO for the replay reader and in a 32-word buffer for the upload and
the host port. A burst starts only after three cycles without one, so that the
registered room compare sees the last reservation. The burst lengths are 64
words for replay and 16 for upload and host.

4.2 Trace Writer
----------------

When its synchronized trace_arm rises, the writer takes the ring base
(REPLAY_FIRINGS x 49,152), clears its word count and raises trace_arm_seen.
Word n of the record goes to RING_BASE + (n mod RING_WORDS). The ring ends at
the top of the SDRAM, so the address returns to the base after word 8,388,607.
When trace_arm falls, the writer samples trace_push_count, writes until its
count equals it, then drops trace_arm_seen and raises trace_drained. The words
still to write are those in the staging FIFO, so the low 16 bits of both
counts give their number exactly. A word counts as written once the controller
has taken it. Any later access of any client is queued behind it and sees it.

4.3 Trace Upload
----------------

On a change of upload_req_toggle the upload reads upload_length words of the
ring from index upload_start and sends them as TRACE packets. Its reads are
limited by the room in its own 32-word read buffer, counting the words in
flight, and words leave the buffer only when up_ready is high, so the free
count of the upload FIFO is not needed.

A packet has the header {0x92, seq, count} with bit 32 set, word 0 with the
index in the record of its first trace word, and up to 1,024 trace words
(count = words + 1). seq counts the packets of one upload from 0.
upload_done_toggle changes once the last word has been taken by the upload
FIFO. An upload of length 0 toggles it at once. A request that arrives while
an upload runs is ignored.

4.4 Replay Reader
-----------------

On a change of replay_req_toggle the reader reads words s x 49,152 to
s x 49,152 + 49,151 of slot s in order. It issues a burst only when
replay_space, less the words already reserved and 4 words of slack, holds the
whole burst. The reserved words are the reads in flight and the rest of the
burst not yet issued. The slack covers the cycles by which replay_space may
trail a FIFO write, so replay_space must show a write within 4 cycles.
replay_space is then the only limit and replay_ready is not looked at. A
replay word offered while replay_ready is low is an error in simulation.

4.5 Host Port
-------------

The host port decides the status of a command on its own state and answers on
hst_status with {final, code}. The codes are listed in the table below.

======  =======  ==============================================================
Status  Code     Meaning
======  =======  ==============================================================
0b000   OK       start of a transfer, the data words follow
0b100   OK       final, after the last write word is taken or the last read
                 word has left on hrd
0b110   REFUSED  final, count 0 or address + count beyond 8,388,608
0b111   BUSY     final, trace armed or draining, upload or replay running,
                 host_block, or controller not ready
======  =======  ==============================================================

After a final start status no data word is taken, so the parser must discard
the payload of a refused or busy SDRAM_WRITE. Address bits 31:23 are checked by
the parser.

The range check is registered, so a command is taken on the second edge at
which it stands at the command FIFO output, one clk_sdram cycle later than
the FIFO alone would allow.

5 Latency and Throughput
========================

The worst case of each requester is derived from the terms in the table
below, in clk_sdram cycles.

==============================================================  ======
Term                                                            Cycles
==============================================================  ======
Row miss of a head: compare, PRECHARGE after tRAS, tRP, ACTIVE  11
Refresh stall: PRECHARGE ALL after tRAS, tRP, tRFC, reopening   23
Longest burst of a lower-priority client (replay)               64
Arbiter and queue from a waiting request to the head            5
==============================================================  ======

The latency of each requester, from its request to its command on the part,
is listed in the table below.

========  ======  ===========================================================
Client    Cycles  Worst case
========  ======  ===========================================================
refresh   10      tRAS of an ACTIVE issued just before, PRECHARGE ALL, tRP
trace     114     a replay burst of 64 with one row miss and a refresh, then
                  the arbiter and a row miss of the trace head
replay    117     a trace burst of 64 in its place, and the 3 cycles of the
                  burst gate
upload    117     as replay, below trace and replay
host      39      refresh, a row miss and the arbiter, because the host port
                  is BUSY while any other client runs
========  ======  ===========================================================

Trace words arrive one per 20 ns, so 114 cycles (855 ns) of waiting leave 43
words in the staging FIFO, and the pointer crossing of that FIFO adds about 3.
A trace burst of 64 words drains them in under 64 cycles while 24 more
arrive, so the level does not build up from one wait to the next. The staging
FIFO therefore needs at least 64 words.

With trace at 50 Mwords/s and replay at 50 Mwords/s, the demand is 75 % of the
133.3 Mwords/s peak. The trace ring and replay slot 3 both start in bank 0
with SDRAM_SPLIT at 18, so the two streams meet the same bank at every
switch, which is the worst case of the map. One firing of replay was read
against a running trace capture twice, once with the replay FIFO emptied at
one word per core cycle (50 Mwords/s) and once with every word taken on
arrival, which shows the replay rate left beside trace. The results are
listed in the table below. They come from a testbench run against a model of
the part that checks the command timing of section 3.1, at commit 6e1874f.

===============================================  ==========  ==========
Result                                           Core rate   On arrival
===============================================  ==========  ==========
Replay rate with trace running (Mwords/s)        49.99       69.47
Cycles with a READ or WRITE                      75.0 %      89.6 %
Cycles with a request waiting on a timer         15.3 %      8.7 %
Cycles without a request                         9.7 %       1.7 %
Efficiency, words per cycle with work waiting    0.831       0.911
Largest staging FIFO level (words)               36          37
Longest trace wait at the staging FIFO (cycles)  91          93
===============================================  ==========  ==========

The largest gap between two refreshes was 1,567 cycles in the run at the core
rate.

6 Reset
=======

6.1 SDRAM Reset
---------------

A reset of the SDRAM domain cuts every transfer and restarts the 200 us
initialization. The part gets no refresh during it, so the content of the
SDRAM must be taken as lost. The command register, the DQ output enable and
the forwarded clock have no reset, because the reset net would cross the die
to the pins. The clock keeps running with its trim. From the next edge the
command register of sdram_ctrl (phy_cs_n to phy_we_n, phy_cke) holds COMMAND
INHIBIT (CS# high) with CKE low, while the fabric stage and the I/O register
behind it (section 3.4) still carry the two commands launched before the
reset. The pins therefore show COMMAND INHIBIT with CKE low, and the DQ bus is
released, from the third clk_sdram edge after the reset asserts. CS# stays high until initialization ends. trace_arm_seen falls, which the core reads as the
end of an armed capture without DONE. The core side counts as down during
this reset too (section 6.2), so a request toggle left changed by the core
starts nothing.

6.2 Core Reset
--------------

core_down holds a reset synchronizer at once, and it is released two
clk_sdram cycles after core_down falls. The core side counts as down while
the chain is set and for three cycles after its release, so that core_sync
has been refilled from the reset core. While the core side is down:

* the trace writer stops taking staging words and returns to idle, and
  trace_arm_seen and trace_drained fall, so a drain in progress no longer
  waits for the push count that the core reset cleared
* the replay reader and the upload issue no further read, and drop the words
  of their reads in flight (the replay FIFO and the upload FIFO are reset by
  the host shell)
* upload_done_toggle is not changed for an upload that was cut
* no request is taken from upload_req_toggle or replay_req_toggle

The toggle levels found when the core side comes up are taken as idle, so a
toggle that the core reset returned to 0 is not a request. Words that the
trace writer had already handed on are written. A read client stays busy
until its last read in flight has returned, and the host port answers BUSY
until then.

6.3 Host Reset
--------------

host_down is synchronized in the same way. While the host side is down the
host port takes no command, drops a command in progress with its pending
status and the words in its read buffer, and takes no further write word.
Write words already handed on are written. The port returns to idle once the
reads it issued have come back, so the next command after the host reset
starts clean. A command cut in this way gets no answer, and the host must send
it again.

7 Crossings
===========

The inputs from the core are synchronized inside ``sdram_system`` by one
``fe_sync`` of four bits, and the two reset levels by chains of their own.
The crossings are listed in the table below, for the clock and reset plan
(doc/clocks_resets.rst) and flow/synchronizers.tsv.

====  ================  =====================================================  ==========================================
#     From and to       Signals                                                Method
====  ================  =====================================================  ==========================================
S1    core to sdram     trace_arm to core_sync                                 level, 2-flop
S2    core to sdram     upload_req_toggle to core_sync                         toggle, 2-flop, idle after reset
S3    core to sdram     replay_req_toggle to core_sync                         toggle, 2-flop, idle after reset
S4    core to sdram     host_block to core_sync                                level, 2-flop
S5    core to sdram     trace_push_count, 32 bits                              held data, taken after S1 falls
S6    core to sdram     upload_start and upload_length, 46 bits                held data, taken on the S2 toggle
S7    core to sdram     replay_slot, 7 bits                                    held data, taken on the S3 toggle
S8    core to sdram     replay_firings, 7 bits                                 quasi-static, taken on S1 and S2
S9    core to sdram     core_down to core_down_release                         reset, asserted at once, 2-flop release
S10   host to sdram     host_down to host_down_release                         reset, asserted at once, 2-flop release
====  ================  =====================================================  ==========================================

The outputs toward the core (ready, trace_arm_seen, trace_drained and the
upload_done_toggle) are levels and a toggle from flops, to be synchronized by
the subsystem.
